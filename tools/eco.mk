# Late functional change of the A and B steppings, included by the Makefile after tools.mk

A2_ECO_RESULTS := $(FLOW_WORK)/results/$(PLATFORM)/$(TOP)/a2_eco
A2_RESULTS := $(FLOW_WORK)/results/$(PLATFORM)/$(TOP)/a2
B2_RESULTS := $(FLOW_WORK)/results/$(PLATFORM)/$(TOP)/b2_eco
A2_PLAN ?= build/eco/plan/plan.tcl

# Content stamp of the plan, the script and what it reads
$(STAMPS)/a2_eco.sha: $(A2_PLAN) FORCE
	@$(STAMP) $@ $(A2_PLAN) flow/a2_eco.tcl flow/corner_parasitics.tcl constraints/flow.sdc $(FUNC_SDC) $(FLOW_CONFIG)

# A2 ECO on a copy of the repaired A layout, as a flow variant of its own
$(A2_ECO_RESULTS)/6_1_fill.odb: $(REPAIR_RESULTS)/6_final.odb $(STAMPS)/a2_eco.sha
	@mkdir -p $(A2_ECO_RESULTS)
	rm -f $@
	cp $(REPAIR_RESULTS)/6_final.odb $(A2_ECO_RESULTS)/6_0_a.odb
	ECO_PLAN=$(abspath $(A2_PLAN)) \
	$(FLOW_MAKE) FLOW_VARIANT=a2_eco RUN_SCRIPT=$(CURDIR)/flow/a2_eco.tcl RUN_LOG_NAME_STEM=6_0_a2_eco run
	test -f $@

# The last fix of A2's setup paths on a copy of the ECO's layout, with the A cells named by the A layout
$(STAMPS)/a2_fix.sha: FORCE
	@$(STAMP) $@ flow/a2_fix.tcl flow/corner_parasitics.tcl flow/routing_layers.tcl constraints/flow.sdc $(FLOW_CONFIG)

$(A2_RESULTS)/6_1_fill.odb: $(A2_ECO_RESULTS)/6_1_fill.odb $(STAMPS)/a2_fix.sha build/repaired/$(TOP).def
	@mkdir -p $(A2_RESULTS)
	rm -f $@
	cp $(A2_ECO_RESULTS)/6_1_fill.odb $(A2_RESULTS)/6_0_a2.odb
	awk '/^COMPONENTS/ { inside = 1; next } /^END COMPONENTS/ { inside = 0 } inside && $$1 == "-" { print $$2 }' \
	  build/repaired/$(TOP).def > $(A2_RESULTS)/a_cells.txt
	A_CELLS=$(A2_RESULTS)/a_cells.txt \
	$(FLOW_MAKE) FLOW_VARIANT=a2 RUN_SCRIPT=$(CURDIR)/flow/a2_fix.tcl RUN_LOG_NAME_STEM=6_0_a2_fix run
	test -f $@

$(A2_RESULTS)/6_final.odb: $(A2_RESULTS)/6_1_fill.odb
	$(FLOW_MAKE) FLOW_VARIANT=a2 do-6_report do-gds

build/a2/$(TOP).def: $(A2_RESULTS)/6_final.odb tools/export_layout.tcl
	@mkdir -p build/a2
	LAYOUT_DB=$(A2_RESULTS)/6_final.odb LAYOUT_DEF=build/a2/$(TOP).def LAYOUT_NETLIST=build/a2/$(TOP).v \
	$(LAYPNR) -exit -no_splash -threads $(LAYOUT_THREADS) -log build/a2/export.log tools/export_layout.tcl
	cp $(A2_RESULTS)/6_final.gds build/a2/$(TOP).gds

# B2: the B stepping's ECO script, unchanged, on a copy of the A2 layout
# The start database keeps the B stepping's name, 6_0_a.odb, which the script reads.
$(B2_RESULTS)/6_1_fill.odb: $(A2_RESULTS)/6_final.odb $(STAMPS)/b_eco.sha
	@mkdir -p $(B2_RESULTS)
	rm -f $@
	cp $(A2_RESULTS)/6_final.odb $(B2_RESULTS)/6_0_a.odb
	$(FLOW_MAKE) FLOW_VARIANT=b2_eco RUN_SCRIPT=$(CURDIR)/flow/b_eco.tcl RUN_LOG_NAME_STEM=6_0_b_eco run
	test -f $@

$(B2_RESULTS)/6_final.odb: $(B2_RESULTS)/6_1_fill.odb
	$(FLOW_MAKE) FLOW_VARIANT=b2_eco do-6_report do-gds

build/b2/$(TOP).def: $(B2_RESULTS)/6_final.odb tools/export_layout.tcl
	@mkdir -p build/b2
	LAYOUT_DB=$(B2_RESULTS)/6_final.odb LAYOUT_DEF=build/b2/$(TOP).def LAYOUT_NETLIST=build/b2/$(TOP).v \
	$(LAYPNR) -exit -no_splash -threads $(LAYOUT_THREADS) -log build/b2/export.log tools/export_layout.tcl
	cp $(B2_RESULTS)/6_final.gds build/b2/$(TOP).gds

# The netlist and merged GDS of each layout come with its export
build/a2/$(TOP).v build/a2/$(TOP).gds: build/a2/$(TOP).def
	test -f $@

build/b2/$(TOP).v build/b2/$(TOP).gds: build/b2/$(TOP).def
	test -f $@

# The plan is made first, and is redone only when its inputs' content changes
a2:
	$(MAKE) --no-print-directory eco-plan
	$(MAKE) --no-print-directory eco-equivalence
	$(MAKE) --no-print-directory build/a2/$(TOP).def

b2: a2
	$(MAKE) --no-print-directory build/b2/$(TOP).def

.PHONY: a2 b2

# Hand-off views of A2 and B2, beside those of A and B
VIEW_A2_DB ?= $(A2_RESULTS)/6_final.odb
VIEW_A2_GDS ?= build/a2/$(TOP).gds
VIEW_B2_DB ?= $(B2_RESULTS)/6_final.odb
VIEW_B2_GDS ?= build/b2/$(TOP).gds

$(eval $(call VIEW_STEPPING,a2,$(VIEW_A2_DB),$(VIEW_A2_GDS),$(VIEW_A_FUNC_SDC),$(VIEW_A_SHIFT_SDC)))
$(eval $(call VIEW_STEPPING,b2,$(VIEW_B2_DB),$(VIEW_B2_GDS),$(VIEW_B_FUNC_SDC),$(VIEW_B_SHIFT_SDC)))

views: views-a2 views-b2

.PHONY: views-a2 views-b2

# Hand-off views of A3 and B3, from the databases of their own work folder
A3_WORK_RESULTS := $(CURDIR)/build/flow-a3/results/$(PLATFORM)/$(TOP)
VIEW_A3_DB ?= $(A3_WORK_RESULTS)/repair/6_final.odb
VIEW_A3_GDS ?= build/a3/$(TOP).gds
VIEW_B3_DB ?= $(A3_WORK_RESULTS)/b_eco/6_final.odb
VIEW_B3_GDS ?= build/b3/$(TOP).gds

$(eval $(call VIEW_STEPPING,a3,$(VIEW_A3_DB),$(VIEW_A3_GDS),$(VIEW_A_FUNC_SDC),$(VIEW_A_SHIFT_SDC)))
$(eval $(call VIEW_STEPPING,b3,$(VIEW_B3_DB),$(VIEW_B3_GDS),$(VIEW_B_FUNC_SDC),$(VIEW_B_SHIFT_SDC)))

views: views-a3 views-b3

.PHONY: views-a3 views-b3
