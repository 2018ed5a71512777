# Equivalence of a planned ECO, included by the Makefile after tools/tools.mk

# The planner writes the A netlist with its plan applied, which is proved equal to the patched RTL
ECO_PLAN_DIR ?= $(ECO_DIR)/plan
ECO_NETLIST ?= $(ECO_PLAN_DIR)/a2_expected.v
ECO_EQCHECK_DIR ?= $(ECO_DIR)/equivalence
ECO_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

eco-equivalence: tools/eqcheck_job.py
	@echo "eco-equivalence: $(ECO_NETLIST) against the RTL of $(ECO_DESIGN)"
	test -f $(ECO_NETLIST) && test -f $(ECO_DESIGN) && test -d $(ECO_SYNTH_DIR)/hints
	rm -rf $(ECO_EQCHECK_DIR) && mkdir -p $(ECO_EQCHECK_DIR)/in
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(STDCELL_LIB) $(SRAM_LIBS)) --ignore-assertions \
	  --remove-port scan_out -G SEQUENCERS=$(SEQUENCERS) --findings $(ECO_EQCHECK_DIR)/in/ref.findings \
	  -o $(ECO_EQCHECK_DIR)/in/ref.v $(ECO_RTL_FILES) > $(ECO_EQCHECK_DIR)/ref.log 2>&1 || { cat $(ECO_EQCHECK_DIR)/ref.log; exit 1; }
	$(PYTHON) tools/eqcheck_job.py --work $(ECO_EQCHECK_DIR) --netlist $(ECO_NETLIST) \
	  --hints $(ECO_SYNTH_DIR)/hints --findings $(ECO_EQCHECK_DIR)/in/ref.findings --top $(TOP) \
	  $(addprefix --lib ,$(STDCELL_LIB) $(SRAM_LIBS)) \
	  --clock core_clk --clock link_clk --clock hclk --constant scan_en=0 --remove-port scan_out \
	  --threads $(THREADS)
	cd $$(realpath $(ECO_EQCHECK_DIR)) && { $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" run.log | cut -c1-400; exit $$status; }

.PHONY: eco-equivalence
