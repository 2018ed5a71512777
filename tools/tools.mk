# Tool invocations, included by the Makefile

GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
EQCHECK ?= eqcheck
POPPY ?= poppy

STDCELL_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS := $(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
SRAM_MODELS := $(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(macro).v)
STDCELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# Synthesis
$(SYNTH_DIR)/$(TOP).v: $(STAMPS)/synth.sha
	@echo "synth: $(TOP), SEQUENCERS=$(SEQUENCERS), into $(SYNTH_DIR)"
	@mkdir -p $(SYNTH_DIR)
	DESIGN_JSON=$(DESIGN_JSON) SYNTH_TOP=$(TOP) SEQUENCERS=$(SEQUENCERS) SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_DIR=$(SYNTH_DIR) SDC_HELPER_DIR=$(SDC_HELPER_DIR) SYNTH_THREADS=$(THREADS) \
	CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) PDK_ROOT=$(PDK_ROOT) \
	$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|OUT-012|MAP-008|SEQ-011" $(SYNTH_DIR)/synth.log || true

# Logic cells for each size, buffers and ties left out
cell-counts:
	@for count in 2 3 4; do \
	  $(MAKE) --no-print-directory synth SEQUENCERS=$$count SYNTH_DIR=build/synth-$$count || exit 1; \
	done
	@for count in 2 3 4; do \
	  awk -v count=$$count ' \
	    $$3 ~ /^sg13g2_/ { cells += $$1; \
	      if ($$3 ~ /^sg13g2_buf_/) buffers += $$1; \
	      else if ($$3 ~ /^sg13g2_tie(hi|lo)$$/) ties += $$1; \
	      else if ($$3 ~ /^sg13g2_s?df/) registers += $$1 } \
	    $$3 ~ /^RM_IHPSG13_/ { macros += $$1 } \
	    END { printf "SEQUENCERS=%d: %d logic cells (%d registers), %d buffers and %d ties left out, %d macros\n", \
	      count, cells - buffers - ties, registers, buffers, ties, macros }' \
	    build/synth-$$count/reports/cells.txt; \
	done

# Flow steps, with laypnr standing in for OpenROAD
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(FLOW_WORK) FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(LAYOUT_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR)/$(TOP).v) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# Hand the netlist to the flow. The flow's own synthesis step would run again on every call, so the
# netlist and constraints are copied here, make is told they are old, and the flow's first database is
# removed so that a new netlist is read.
$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/$(TOP).v $(STAMPS)/constraints.sha
	@mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_DIR)/$(TOP).v $@
	cp constraints/flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	rm -f $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc

flow-floorplan: $(FLOW_RESULTS)/1_2_yosys.v flow-inputs
	$(FLOW_MAKE) floorplan

flow-place: $(FLOW_RESULTS)/1_2_yosys.v flow-inputs
	$(FLOW_MAKE) place

flow-cts: $(FLOW_RESULTS)/1_2_yosys.v flow-inputs
	$(FLOW_MAKE) cts

flow-grt: $(FLOW_RESULTS)/1_2_yosys.v flow-inputs
	$(FLOW_MAKE) grt

flow-route: $(FLOW_RESULTS)/1_2_yosys.v flow-inputs
	$(FLOW_MAKE) route

flow-final: $(FLOW_RESULTS)/1_2_yosys.v flow-inputs
	$(FLOW_MAKE) finish

# Layout export as DEF and netlist
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_MAKE) place

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_MAKE) finish

$(PLACED_DIR)/$(TOP).def: $(FLOW_RESULTS)/3_place.odb tools/export_layout.tcl
	@mkdir -p $(PLACED_DIR)
	LAYOUT_DB=$(FLOW_RESULTS)/3_place.odb LAYOUT_DEF=$(PLACED_DIR)/$(TOP).def LAYOUT_NETLIST=$(PLACED_DIR)/$(TOP).v \
	$(LAYPNR) -exit -no_splash -threads $(LAYOUT_THREADS) -log $(PLACED_DIR)/export.log tools/export_layout.tcl

$(FINAL_DIR)/$(TOP).def: $(FLOW_RESULTS)/6_final.odb tools/export_layout.tcl
	@mkdir -p $(FINAL_DIR)
	LAYOUT_DB=$(FLOW_RESULTS)/6_final.odb LAYOUT_DEF=$(FINAL_DIR)/$(TOP).def LAYOUT_NETLIST=$(FINAL_DIR)/$(TOP).v \
	$(LAYPNR) -exit -no_splash -threads $(LAYOUT_THREADS) -log $(FINAL_DIR)/export.log tools/export_layout.tcl
	cp $(FLOW_RESULTS)/6_final.gds $(FINAL_DIR)/$(TOP).gds

# Equivalence of the placed netlist with the RTL, scan held off
# The RTL and the synthesis hints may be another design's (the patched copy's for A2): they have names of
# their own, since overriding DESIGN_JSON or SYNTH_DIR would rebuild the layout chain from that design.
EQUIVALENCE_DIR ?= build/equivalence
EQCHECK_DIR = $(EQUIVALENCE_DIR)
EQUIVALENCE_LAYOUT ?= placed
EQUIVALENCE_DESIGN ?= $(DESIGN_JSON)
EQUIVALENCE_SYNTH_DIR ?= $(SYNTH_DIR)
EQUIVALENCE_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(EQUIVALENCE_DESIGN)"))["files"]))')

equivalence: build/$(EQUIVALENCE_LAYOUT)/$(TOP).def $(EQUIVALENCE_SYNTH_DIR)/$(TOP).v tools/eqcheck_job.py
	@echo "equivalence: $(EQUIVALENCE_LAYOUT) netlist against the RTL of $(EQUIVALENCE_DESIGN)"
	rm -rf $(EQCHECK_DIR) && mkdir -p $(EQCHECK_DIR)/in
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(STDCELL_LIB) $(SRAM_LIBS)) --ignore-assertions \
	  --remove-port scan_out -G SEQUENCERS=$(SEQUENCERS) --findings $(EQCHECK_DIR)/in/ref.findings \
	  -o $(EQCHECK_DIR)/in/ref.v $(EQUIVALENCE_RTL) > $(EQCHECK_DIR)/ref.log 2>&1 || { cat $(EQCHECK_DIR)/ref.log; exit 1; }
	$(PYTHON) tools/eqcheck_job.py --work $(EQCHECK_DIR) --netlist build/$(EQUIVALENCE_LAYOUT)/$(TOP).v \
	  --hints $(EQUIVALENCE_SYNTH_DIR)/hints --findings $(EQCHECK_DIR)/in/ref.findings --top $(TOP) $(addprefix --lib ,$(STDCELL_LIB) $(SRAM_LIBS)) \
	  --clock core_clk --clock link_clk --clock hclk --constant scan_en=0 --remove-port scan_out \
	  --threads $(THREADS)
	cd $$(realpath $(EQCHECK_DIR)) && { $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" run.log | cut -c1-400; exit $$status; }

# Testbench runs in the simulator, one for each entry of the bench's plusargs
BENCH_DIR ?= build/bench
bench:
	@mkdir -p $(BENCH_DIR)
	$(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_JSON)")); \
	  print("\n".join(d["files"] + d["bench"]["files"]))' > $(BENCH_DIR)/files.f
	@$(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_JSON)")); \
	  print("\n".join(d["bench"]["plusargs"] or [""]))' > $(BENCH_DIR)/runs.txt
	@failed=0; run=0; while read -r plusargs; do \
	  run=$$((run + 1)); echo "bench: run $$run '$$plusargs'"; \
	  $(POPPY) sim --threads $(THREADS) +define+FUNCTIONAL -f $(BENCH_DIR)/files.f $(CHECK_MODELS) --top $(BENCH_TOP) \
	    $$plusargs +period_ns=$(CORE_PERIOD) > $(BENCH_DIR)/run$$run.log 2>&1 || failed=1; \
	  tail -3 $(BENCH_DIR)/run$$run.log; \
	done < $(BENCH_DIR)/runs.txt; exit $$failed

.PHONY: cell-counts flow-floorplan flow-place flow-cts flow-grt flow-route flow-final equivalence bench

# Post-route repair of the last slew and hold misses, as a flow variant of its own
REPAIR_RESULTS := $(FLOW_WORK)/results/$(PLATFORM)/$(TOP)/repair

$(FLOW_RESULTS)/6_final.sdc: $(FLOW_RESULTS)/6_final.odb
	test -f $@

# The flow's run target pipes its log through tee, so a failing script shows only as a missing database
$(REPAIR_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(STAMPS)/repair.sha
	@mkdir -p $(REPAIR_RESULTS)
	rm -f $@
	cp $(FLOW_RESULTS)/6_final.odb $(REPAIR_RESULTS)/6_0_routed.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(REPAIR_RESULTS)/6_0_routed.sdc
	$(FLOW_MAKE) FLOW_VARIANT=repair RUN_SCRIPT=$(CURDIR)/flow/post_route_repair.tcl RUN_LOG_NAME_STEM=6_0_repair run
	test -f $@

$(REPAIR_RESULTS)/6_final.odb: $(REPAIR_RESULTS)/6_1_fill.odb
	$(FLOW_MAKE) FLOW_VARIANT=repair do-6_report do-gds

$(REPAIRED_DIR)/$(TOP).def: $(REPAIR_RESULTS)/6_final.odb tools/export_layout.tcl
	@mkdir -p $(REPAIRED_DIR)
	LAYOUT_DB=$(REPAIR_RESULTS)/6_final.odb LAYOUT_DEF=$(REPAIRED_DIR)/$(TOP).def LAYOUT_NETLIST=$(REPAIRED_DIR)/$(TOP).v \
	$(LAYPNR) -exit -no_splash -threads $(LAYOUT_THREADS) -log $(REPAIRED_DIR)/export.log tools/export_layout.tcl
	cp $(REPAIR_RESULTS)/6_final.gds $(REPAIRED_DIR)/$(TOP).gds


# B stepping ECO on a copy of the routed A layout, as a flow variant of its own
B_RESULTS := $(FLOW_WORK)/results/$(PLATFORM)/$(TOP)/b_eco

$(B_RESULTS)/6_1_fill.odb: $(REPAIR_RESULTS)/6_final.odb $(STAMPS)/b_eco.sha
	@mkdir -p $(B_RESULTS)
	rm -f $@
	cp $(REPAIR_RESULTS)/6_final.odb $(B_RESULTS)/6_0_a.odb
	$(FLOW_MAKE) FLOW_VARIANT=b_eco RUN_SCRIPT=$(CURDIR)/flow/b_eco.tcl RUN_LOG_NAME_STEM=6_0_b_eco run
	test -f $@

$(B_RESULTS)/6_final.odb: $(B_RESULTS)/6_1_fill.odb
	$(FLOW_MAKE) FLOW_VARIANT=b_eco do-6_report do-gds

$(B_DIR)/$(TOP).def: $(B_RESULTS)/6_final.odb tools/export_layout.tcl
	@mkdir -p $(B_DIR)
	LAYOUT_DB=$(B_RESULTS)/6_final.odb LAYOUT_DEF=$(B_DIR)/$(TOP).def LAYOUT_NETLIST=$(B_DIR)/$(TOP).v \
	$(LAYPNR) -exit -no_splash -threads $(LAYOUT_THREADS) -log $(B_DIR)/export.log tools/export_layout.tcl
	cp $(B_RESULTS)/6_final.gds $(B_DIR)/$(TOP).gds

# The merged GDS of each layout comes with its export
$(REPAIRED_DIR)/$(TOP).gds: $(REPAIRED_DIR)/$(TOP).def
	test -f $@

$(B_DIR)/$(TOP).gds: $(B_DIR)/$(TOP).def
	test -f $@

# B netlist against the A netlist, register by register in every mode, macros compared at their pins
EQUIVALENCE_B_DIR ?= build/equivalence-b
EQCHECK_B_DIR = $(EQUIVALENCE_B_DIR)
EQCHECK_B_LIBS = $(foreach lib,$(STDCELL_LIB) $(SRAM_LIBS),'$(lib)')
EQUIVALENCE_B_START ?= repaired
EQUIVALENCE_B_LAYOUT ?= b
equivalence-b: build/$(EQUIVALENCE_B_START)/$(TOP).def build/$(EQUIVALENCE_B_LAYOUT)/$(TOP).def
	@echo "equivalence-b: $(EQUIVALENCE_B_LAYOUT) netlist against the $(EQUIVALENCE_B_START) netlist"
	rm -rf $(EQCHECK_B_DIR) && mkdir -p $(EQCHECK_B_DIR)/in
	cp build/$(EQUIVALENCE_B_START)/$(TOP).v $(EQCHECK_B_DIR)/in/a.v
	cp build/$(EQUIVALENCE_B_LAYOUT)/$(TOP).v $(EQCHECK_B_DIR)/in/b.v
	printf '%s\n' "input_paths: ['in/a.v', 'in/b.v']" "verilog_design1_top: $(TOP)" "verilog_design2_top: $(TOP)" \
	  "liberty_files: [$(shell echo $(EQCHECK_B_LIBS) | sed 's/ /, /g')]" \
	  "registers: paired" "mode: strict" "clock: [core_clk, link_clk, hclk]" "control_rule: off" \
	  "report_json: 'report.json'" "log_file: 'eqcheck.log'" "budget_wall_s: 1800" "threads: $(THREADS)" \
	  > $(EQCHECK_B_DIR)/job.yaml
	cd $$(realpath $(EQCHECK_B_DIR)) && { $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" run.log | cut -c1-400; exit $$status; }

.PHONY: equivalence-b
