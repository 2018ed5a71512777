# Masbaton-SEQ build

TOP := masbaton_seq
SEQUENCERS ?= 3
THREADS ?= 4
# The flow repeats a layout exactly only at one thread count: the released layouts are built at 8.
# THREADS serves the sign-off, the checks, the simulator and CI.
LAYOUT_THREADS := 8
PLATFORM := ihp-sg13g2
PYTHON ?= python3
SIGNOFF ?= signoff
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
SDC_HELPER_DIR ?= /opt/signoff
export PDK_ROOT FLOW_HOME

DESIGN_JSON ?= design.json
RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL = $(RTL_FILES)
BENCH_TOP := $(TOP)_tb
CORE_PERIOD := 7.142
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_CONFIG_B := signoff/$(TOP)_b.toml
SIGNOFF_CONFIG_A2 := signoff/$(TOP)_a2.toml
SIGNOFF_CONFIG_B2 := signoff/$(TOP)_b2.toml

# Synthesis settings
SYNTH_DIR ?= build/synth
CLOCK_GATE_CELL ?= sg13g2_lgcp_1

# Flow settings
FLOW_CONFIG ?= flow/config.mk
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/$(PLATFORM)/$(TOP)/base

STAMPS := build/stamps
STAMP := sh flow/content_stamp.sh

# Layouts exported from the flow: placed, routed, repaired, and the B stepping's ECO
PLACED_DIR ?= build/placed
FINAL_DIR ?= build/final
REPAIRED_DIR ?= build/repaired
B_DIR ?= build/b

include tools/tools.mk
include tools/checks.mk
include tools/views.mk
include tools/eco.mk

# Content stamps
# A stamp's date moves only when the content behind it changes, so a stage is redone when its inputs
# change, not when they are touched or checked out anew.
FLOORPLAN_INPUTS := $(FLOW_CONFIG) flow/outline.tcl flow/tracks.tcl flow/scan_cells.tcl flow/scan_replace.tcl \
	flow/pins.tcl flow/macros.tcl flow/rows.tcl flow/pdn.tcl
PLACE_INPUTS := flow/routing_layers.tcl flow/scan_stitch.tcl
CTS_INPUTS := flow/clock_queries.tcl flow/clock_tree.tcl flow/post_cts.tcl flow/clock_report.tcl
ROUTE_INPUTS := flow/antenna.tcl flow/route.tcl flow/fill.tcl flow/final_report.tcl

$(STAMPS)/synth.sha: FORCE
	@$(STAMP) $@ $(DESIGN_JSON) $(RTL) $(FUNC_SDC) tools/synth.tcl

$(STAMPS)/repair.sha: FORCE
	@$(STAMP) $@ flow/post_route_repair.tcl flow/corner_parasitics.tcl $(FLOW_CONFIG)

$(STAMPS)/b_eco.sha: FORCE
	@$(STAMP) $@ flow/b_eco.tcl flow/corner_parasitics.tcl constraints/flow_b.sdc constraints/func_b.sdc $(FUNC_SDC) $(FLOW_CONFIG)

$(STAMPS)/constraints.sha: FORCE
	@$(STAMP) $@ $(FUNC_SDC) $(SHIFT_SDC) constraints/flow.sdc

# Remove the saved stages behind a changed group of flow inputs
flow-inputs:
	@$(STAMP) $(STAMPS)/floorplan.sha $(FLOORPLAN_INPUTS) | grep -q changed && \
	  rm -f $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_* $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_* || true
	@$(STAMP) $(STAMPS)/place.sha $(PLACE_INPUTS) | grep -q changed && \
	  rm -f $(FLOW_RESULTS)/3_* $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_* || true
	@$(STAMP) $(STAMPS)/cts.sha $(CTS_INPUTS) | grep -q changed && \
	  rm -f $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_* || true
	@$(STAMP) $(STAMPS)/route.sha $(ROUTE_INPUTS) | grep -q changed && \
	  rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_* || true

FORCE:

all: synth

synth: $(SYNTH_DIR)/$(TOP).v

floorplan: flow-floorplan

place: flow-place $(PLACED_DIR)/$(TOP).def

cts: flow-cts

route: flow-route

final: flow-final $(FINAL_DIR)/$(TOP).def

repair: final $(REPAIRED_DIR)/$(TOP).def

b-eco: repair $(B_DIR)/$(TOP).def

# Floorplan and scan targets of the placed design
floorplan-check: $(PLACED_DIR)/$(TOP).def
	PLACED_DEF=$(PLACED_DIR)/$(TOP).def SYNTH_NETLIST=$(SYNTH_DIR)/$(TOP).v FLOW_CONFIG=$(FLOW_CONFIG) \
	  openroad -exit -no_init -no_splash checks/floorplan_check.tcl

# Sign-off on the placed layout: constraints, then macros and supplies
early: build/placed/$(TOP).def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --early build/placed/$(TOP).def
	$(SIGNOFF) run $(SIGNOFF_CONFIG_B) -j $(THREADS) --early build/placed/$(TOP).def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --only macros,grid -D layout=placed --out build/signoff/placed

# Sign-off of the patched copy's bench, its frame ring benches with their bad input, the tag event bench,
# and A2 and B2 on its synthesized netlist
early-eco: eco-synth
	$(MAKE) --no-print-directory frame-check frame-check-bad
	$(MAKE) --no-print-directory tag-event-check TAG_EVENT_DESIGN=$(ECO_DESIGN)
	$(SIGNOFF) run $(SIGNOFF_CONFIG_A2) -j $(THREADS) --only lock,design,bench --out build/signoff/bench-a2
	$(SIGNOFF) run $(SIGNOFF_CONFIG_A2) -j $(THREADS) --early $(ECO_SYNTH_DIR)/$(TOP).v
	$(SIGNOFF) run $(SIGNOFF_CONFIG_B2) -j $(THREADS) --early $(ECO_SYNTH_DIR)/$(TOP).v

# Release 2.0 copy: its bench, the unit benches of the fetch rule and the residency table with their bad
# inputs, the frame ring benches, the tag event bench, and A3 and B3 on its netlist
early-r20: r20-synth
	$(MAKE) --no-print-directory fetch-check fetch-check-bad residency-check residency-check-bad
	$(MAKE) --no-print-directory frame-check FRAME_ROOT=$(R20_TREE)
	$(MAKE) --no-print-directory tag-event-check TAG_EVENT_DESIGN=$(R20_DESIGN)
	$(SIGNOFF) run $(SIGNOFF_CONFIG_A3) -j $(THREADS) --only lock,design,bench --out build/signoff/bench-a3
	$(SIGNOFF) run $(SIGNOFF_CONFIG_A3) -j $(THREADS) --early $(R20_SYNTH_DIR)/$(TOP).v
	$(SIGNOFF) run $(SIGNOFF_CONFIG_B3) -j $(THREADS) --early $(R20_SYNTH_DIR)/$(TOP).v

# Layout picture for the README, from the latest layout
LAYOUT_FOR_PICTURE ?= build/placed/$(TOP).def
LAYOUT_PICTURE ?= doc/layout.png
picture: $(LAYOUT_FOR_PICTURE)
	LAYOUT_DEF=$(LAYOUT_FOR_PICTURE) LAYOUT_PICTURE=$(abspath $(LAYOUT_PICTURE)) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash flow/layout_picture.tcl

# Placement picture for the specification, cells coloured by unit
PLACEMENT_LAYOUT ?= build/placed/$(TOP).def
placement-picture: $(PLACEMENT_LAYOUT)
	LAYOUT_DEF=$(PLACEMENT_LAYOUT) PLACEMENT_PICTURE=$(CURDIR)/doc/placement.png \
	  $(PYTHON) flow/placement_picture.py

# Supply sources of the IR analysis, from the signed-off layout's straps
power-sources: build/repaired/$(TOP).def
	LAYOUT_DEF=build/repaired/$(TOP).def SOURCES_FILE=$(CURDIR)/signoff/power_sources.toml \
	  openroad -exit -no_init -no_splash flow/power_sources.tcl

# Power breakdown of the A2 sign-off's workload power by kind, unit and register, with the estimates of the
# release 2.0 changes; it reads the sign-off's power and activity folders and the A2 netlist and DEF
POWER_BREAKDOWN_SIGNOFF ?= build/signoff/$(TOP)_a2
POWER_BREAKDOWN_POWER ?= $(POWER_BREAKDOWN_SIGNOFF)/power
POWER_BREAKDOWN_LAYOUT ?= build/a2
POWER_BREAKDOWN_DIR ?= build/power-breakdown
POWER_BREAKDOWN_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
power-breakdown:
	@mkdir -p $(POWER_BREAKDOWN_DIR)
	$(PYTHON) checks/power_breakdown.py --power $(POWER_BREAKDOWN_POWER) \
	  --activity $(POWER_BREAKDOWN_SIGNOFF)/activity/activity.tcl --report $(POWER_BREAKDOWN_SIGNOFF)/report.json \
	  --netlist $(POWER_BREAKDOWN_LAYOUT)/$(TOP).v --def $(POWER_BREAKDOWN_LAYOUT)/$(TOP).def \
	  $(addprefix --liberty ,$(POWER_BREAKDOWN_LIBS)) --output $(POWER_BREAKDOWN_DIR)/power_breakdown.rst

# Its bad input is instances.tsv cut after 100,000 lines, so that instances of the netlist are missing from it
power-breakdown-bad:
	@mkdir -p $(POWER_BREAKDOWN_DIR)/bad
	head -n 100000 $(POWER_BREAKDOWN_SIGNOFF)/power/instances.tsv > $(POWER_BREAKDOWN_DIR)/bad/instances.tsv
	cp $(POWER_BREAKDOWN_SIGNOFF)/power/clocks.log $(POWER_BREAKDOWN_DIR)/bad/
	tests/cases/expect_failure.sh $(POWER_BREAKDOWN_DIR)/bad/power_breakdown.log instances \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) power-breakdown POWER_BREAKDOWN_POWER=$(POWER_BREAKDOWN_DIR)/bad \
	  POWER_BREAKDOWN_DIR=$(POWER_BREAKDOWN_DIR)/bad

# Late change after release 1.0: the patches in eco/ applied, in name order, to a copy of the RTL,
# testbench and tests, which the release's own files never see
RELEASE_11_PATCHES := eco/10-contended-window.patch eco/20-swap-overlap.patch eco/30-store-grant-bound.patch \
	eco/35-frame-ring-reset.patch eco/36-link-reset-stopped-core.patch
ECO_PATCHES ?= $(RELEASE_11_PATCHES)
ECO_DIR ?= build/eco
ECO_TREE := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_SYNTH_DIR := $(ECO_DIR)/synth

eco-tree:
	$(PYTHON) flow/eco_tree.py --tree $(ECO_TREE) --design $(ECO_DESIGN) $(ECO_PATCHES)

# Synthesis of the patched copy, with its own stamps
eco-synth: eco-tree
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO_DESIGN) SYNTH_DIR=$(ECO_SYNTH_DIR) STAMPS=$(ECO_DIR)/stamps

# Release 2.0 sources: the release 1.1 copy with the later patches of eco/ on top, in a copy of their own
R20_PATCHES := $(RELEASE_11_PATCHES) $(sort $(filter-out $(RELEASE_11_PATCHES),$(wildcard eco/*.patch)))
R20_DIR ?= build/r20
R20_TREE := $(R20_DIR)/src
R20_DESIGN := $(R20_DIR)/design.json
R20_SYNTH_DIR := $(R20_DIR)/synth

r20-tree:
	$(PYTHON) flow/eco_tree.py --tree $(R20_TREE) --design $(R20_DESIGN) $(R20_PATCHES)

r20-synth: r20-tree
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(R20_DESIGN) SYNTH_DIR=$(R20_SYNTH_DIR) STAMPS=$(R20_DIR)/stamps

r20-bench: r20-tree
	$(MAKE) --no-print-directory bench DESIGN_JSON=$(R20_DESIGN) BENCH_DIR=$(R20_DIR)/bench

# Release 1.1: A2, a new implementation of the release 1.1 sources with A's settings, and B2, the B
# stepping's ECO script, unchanged, on the routed A2. Their layouts and stages keep folders of their own.
A2_FLOW = FLOW_WORK=$(CURDIR)/build/flow-a2 DESIGN_JSON=$(ECO_DESIGN) SYNTH_DIR=$(ECO_SYNTH_DIR) STAMPS=$(ECO_DIR)/stamps \
	PLACED_DIR=build/a2-placed FINAL_DIR=build/a2-final REPAIRED_DIR=build/a2 B_DIR=build/b2

a2-place: eco-synth
	$(MAKE) --no-print-directory place $(A2_FLOW)

a2: eco-synth
	$(MAKE) --no-print-directory repair $(A2_FLOW)

b2: a2
	$(MAKE) --no-print-directory b-eco $(A2_FLOW)

a2-floorplan-check:
	$(MAKE) --no-print-directory floorplan-check $(A2_FLOW)

# Checks of every landing
ci:
	@echo "ci: lock, design and bench"
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/bench
	@echo "ci: synthesis and placement"
	$(MAKE) --no-print-directory place
	@echo "ci: tag_done at the block's ports, and the tag unit mutant that the bench must catch"
	$(MAKE) --no-print-directory tag-event-check tag-event-check-bad
	@echo "ci: reset domains of the synthesized netlist"
	$(MAKE) --no-print-directory check-reset-domains
	$(MAKE) --no-print-directory check-reset-domains-bad
	@echo "ci: equivalence of the placed netlist"
	$(MAKE) --no-print-directory equivalence
	@echo "ci: constraints, macros and supplies of the placed layout"
	$(MAKE) --no-print-directory early
	@echo "ci: floorplan and scan targets"
	$(MAKE) --no-print-directory floorplan-check
	@echo "ci: the patched copy of the late change, its bench and the constraints of A2 and B2 on its netlist"
	$(MAKE) --no-print-directory early-eco
	@echo "ci: the release 2.0 copy, its bench and unit bench, and the constraints of A3 and B3 on its netlist"
	$(MAKE) --no-print-directory early-r20

# Project checks on the B layout, with the B sign-off's current files
check-all-b:
	$(MAKE) --no-print-directory check-all CHECK_LAYOUT=b CHECK_WORK=build/checks-b \
	  RESET_DOMAINS_NETLIST=build/b/$(TOP).v \
	  EM_CURRENTS="VDD=build/signoff/$(TOP)_b/ir/VDD.current.csv VSS=build/signoff/$(TOP)_b/ir/VSS.current.csv"

# Whole sign-off of each stepping and its project checks; SIGNOFF_ARGS takes --record or --release, and
# SIGNOFF_ARGS_A, _B, _A2 and _B2 set one stepping's own
SIGNOFF_ARGS ?=
SIGNOFF_ARGS_A ?= $(SIGNOFF_ARGS)
SIGNOFF_ARGS_B ?= $(SIGNOFF_ARGS)
SIGNOFF_ARGS_A2 ?= $(SIGNOFF_ARGS)
SIGNOFF_ARGS_B2 ?= $(SIGNOFF_ARGS)
SIGNOFF_THREADS ?= $(THREADS)
signoff-a:
	status=0; \
	  $(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS_A) || status=1; \
	  $(MAKE) --no-print-directory check-all || status=1; \
	  exit $$status

signoff-b:
	status=0; \
	  $(MAKE) --no-print-directory equivalence-b || status=1; \
	  $(SIGNOFF) run $(SIGNOFF_CONFIG_B) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS_B) || status=1; \
	  $(MAKE) --no-print-directory check-all-b || status=1; \
	  exit $$status

# A2 and B2: equivalence with the patched RTL and with A2, the sign-off, and the project checks on the
# patched copy's RTL and bench
A2_CHECKS = DESIGN_JSON=$(ECO_DESIGN) CHECK_LAYOUT=a2 CHECK_WORK=build/checks-a2 RESET_DOMAINS_NETLIST=build/a2/$(TOP).v \
	EM_CURRENTS="VDD=build/signoff/$(TOP)_a2/ir/VDD.current.csv VSS=build/signoff/$(TOP)_a2/ir/VSS.current.csv"
B2_CHECKS = DESIGN_JSON=$(ECO_DESIGN) CHECK_LAYOUT=b2 CHECK_WORK=build/checks-b2 RESET_DOMAINS_NETLIST=build/b2/$(TOP).v \
	EM_CURRENTS="VDD=build/signoff/$(TOP)_b2/ir/VDD.current.csv VSS=build/signoff/$(TOP)_b2/ir/VSS.current.csv"

equivalence-a2:
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory equivalence $(A2_FLOW) EQUIVALENCE_LAYOUT=a2 EQUIVALENCE_DIR=build/equivalence-a2

equivalence-b2:
	$(MAKE) --no-print-directory equivalence-b $(A2_FLOW) EQUIVALENCE_B_START=a2 EQUIVALENCE_B_LAYOUT=b2 \
	  EQUIVALENCE_B_DIR=build/equivalence-b2

# Stand-in for the sign-off's frozen check on B2 while the B ECO leaves A2 unchanged: that check stops
# when the start DEF's content equals the judged DEF's; this one compares them byte for byte, and its bad
# input is B2's DEF with one cell moved
B2_SAME_DEF ?= build/b2/$(TOP).def
check-b2-same:
	$(PYTHON) checks/same_layout.py build/a2/$(TOP).def $(B2_SAME_DEF)

check-b2-same-bad:
	@mkdir -p build/checks-b2/cases
	$(PYTHON) tests/cases/move_first_cell.py build/b2/$(TOP).def build/checks-b2/cases/moved.def
	tests/cases/expect_failure.sh build/checks-b2/cases/same_layout.log "same layout" \
	  $(MAKE) --no-print-directory check-b2-same B2_SAME_DEF=build/checks-b2/cases/moved.def

check-all-a2:
	$(MAKE) --no-print-directory check-all $(A2_CHECKS)

check-all-b2:
	$(MAKE) --no-print-directory check-all $(B2_CHECKS)

signoff-a2:
	status=0; \
	  $(MAKE) --no-print-directory equivalence-a2 || status=1; \
	  $(SIGNOFF) run $(SIGNOFF_CONFIG_A2) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS_A2) || status=1; \
	  $(MAKE) --no-print-directory check-all-a2 || status=1; \
	  exit $$status

# The byte comparison stands in only while B2's DEF equals A2's; otherwise the frozen check judges B2
signoff-b2:
	status=0; \
	  $(MAKE) --no-print-directory equivalence-b2 || status=1; \
	  if cmp -s build/a2/$(TOP).def build/b2/$(TOP).def; then \
	    $(MAKE) --no-print-directory check-b2-same check-b2-same-bad || status=1; \
	  else echo "signoff-b2: B2 differs from A2, so the frozen check judges it"; fi; \
	  $(SIGNOFF) run $(SIGNOFF_CONFIG_B2) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS_B2) || status=1; \
	  $(MAKE) --no-print-directory check-all-b2 || status=1; \
	  exit $$status

# Release 2.0: A3, a new implementation of the release 2.0 sources with settings of its own, and B3, the B
# stepping's ECO script, unchanged, on the routed A3. Their layouts and stages keep folders of their own.
A3_CONFIG := flow/config_a3.mk
A3_FLOORPLAN_INPUTS = $(A3_CONFIG) $(FLOORPLAN_INPUTS)
A3_PLACE_INPUTS = $(PLACE_INPUTS) flow/regions.tcl
A3_CTS_INPUTS = $(CTS_INPUTS) flow/clock_tree_a3.tcl flow/clock_queries_a3.tcl flow/post_cts_a3.tcl flow/corner_parasitics.tcl
A3_ROUTE_INPUTS = $(ROUTE_INPUTS) flow/global_route_a3.tcl
A3_FLOW = FLOW_CONFIG=$(A3_CONFIG) FLOW_WORK=$(CURDIR)/build/flow-a3 DESIGN_JSON=$(R20_DESIGN) \
	SYNTH_DIR=$(R20_SYNTH_DIR) STAMPS=$(R20_DIR)/stamps PLACED_DIR=build/a3-placed FINAL_DIR=build/a3-final \
	REPAIRED_DIR=build/a3 B_DIR=build/b3 FLOORPLAN_INPUTS="$(A3_FLOORPLAN_INPUTS)" \
	PLACE_INPUTS="$(A3_PLACE_INPUTS)" CTS_INPUTS="$(A3_CTS_INPUTS)" ROUTE_INPUTS="$(A3_ROUTE_INPUTS)"

a3-place: r20-synth
	$(MAKE) --no-print-directory place $(A3_FLOW)

a3-cts: r20-synth
	$(MAKE) --no-print-directory cts $(A3_FLOW)

a3-grt: r20-synth
	$(MAKE) --no-print-directory flow-grt $(A3_FLOW)

a3: r20-synth
	$(MAKE) --no-print-directory repair $(A3_FLOW)

b3: a3
	$(MAKE) --no-print-directory b-eco $(A3_FLOW)

a3-floorplan-check:
	$(MAKE) --no-print-directory floorplan-check $(A3_FLOW)

equivalence-a3:
	$(MAKE) --no-print-directory r20-synth
	$(MAKE) --no-print-directory equivalence $(A3_FLOW) EQUIVALENCE_LAYOUT=a3 EQUIVALENCE_DIR=build/equivalence-a3

equivalence-b3:
	$(MAKE) --no-print-directory equivalence-b $(A3_FLOW) EQUIVALENCE_B_START=a3 EQUIVALENCE_B_LAYOUT=b3 \
	  EQUIVALENCE_B_DIR=build/equivalence-b3

# Stand-in for the frozen check on B3 while the B ECO leaves A3 unchanged, as for B2
B3_SAME_DEF ?= build/b3/$(TOP).def
check-b3-same:
	$(PYTHON) checks/same_layout.py build/a3/$(TOP).def $(B3_SAME_DEF)

check-b3-same-bad:
	@mkdir -p build/checks-b3/cases
	$(PYTHON) tests/cases/move_first_cell.py build/b3/$(TOP).def build/checks-b3/cases/moved.def
	tests/cases/expect_failure.sh build/checks-b3/cases/same_layout.log "same layout" \
	  $(MAKE) --no-print-directory check-b3-same B3_SAME_DEF=build/checks-b3/cases/moved.def

A3_CHECKS = DESIGN_JSON=$(R20_DESIGN) CHECK_LAYOUT=a3 CHECK_WORK=build/checks-a3 RESET_DOMAINS_NETLIST=build/a3/$(TOP).v \
	EM_CURRENTS="VDD=build/signoff/$(TOP)_a3/ir/VDD.current.csv VSS=build/signoff/$(TOP)_a3/ir/VSS.current.csv"
B3_CHECKS = DESIGN_JSON=$(R20_DESIGN) CHECK_LAYOUT=b3 CHECK_WORK=build/checks-b3 RESET_DOMAINS_NETLIST=build/b3/$(TOP).v \
	EM_CURRENTS="VDD=build/signoff/$(TOP)_b3/ir/VDD.current.csv VSS=build/signoff/$(TOP)_b3/ir/VSS.current.csv"

check-all-a3:
	$(MAKE) --no-print-directory check-all $(A3_CHECKS)

check-all-b3:
	$(MAKE) --no-print-directory check-all $(B3_CHECKS)

SIGNOFF_CONFIG_A3 := signoff/$(TOP)_a3.toml
SIGNOFF_CONFIG_B3 := signoff/$(TOP)_b3.toml
SIGNOFF_ARGS_A3 ?= $(SIGNOFF_ARGS)
SIGNOFF_ARGS_B3 ?= $(SIGNOFF_ARGS)
signoff-a3:
	status=0; \
	  $(MAKE) --no-print-directory equivalence-a3 || status=1; \
	  $(SIGNOFF) run $(SIGNOFF_CONFIG_A3) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS_A3) || status=1; \
	  $(MAKE) --no-print-directory check-all-a3 || status=1; \
	  exit $$status

# The byte comparison stands in only while B3's DEF equals A3's; otherwise the frozen check judges B3
signoff-b3:
	status=0; \
	  $(MAKE) --no-print-directory equivalence-b3 || status=1; \
	  if cmp -s build/a3/$(TOP).def build/b3/$(TOP).def; then \
	    $(MAKE) --no-print-directory check-b3-same check-b3-same-bad || status=1; \
	  else echo "signoff-b3: B3 differs from A3, so the frozen check judges it"; fi; \
	  $(SIGNOFF) run $(SIGNOFF_CONFIG_B3) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS_B3) || status=1; \
	  $(MAKE) --no-print-directory check-all-b3 || status=1; \
	  exit $$status

# Every stepping from a clean build: A and B, A2 and B2, then A3 and B3, each pair's sign-offs side by side
signoff:
	rm -rf build/synth build/flow build/placed build/final build/repaired build/b
	rm -rf $(ECO_DIR) build/flow-a2 build/a2-placed build/a2-final build/a2 build/b2
	rm -rf $(R20_DIR) build/flow-a3 build/a3-placed build/a3-final build/a3 build/b3
	$(MAKE) --no-print-directory repair b-eco
	$(MAKE) --no-print-directory b2
	$(MAKE) --no-print-directory b3
	$(MAKE) --no-print-directory -k -j2 signoff-a signoff-b
	$(MAKE) --no-print-directory -k -j2 signoff-a2 signoff-b2
	$(MAKE) --no-print-directory -k -j2 signoff-a3 signoff-b3

# Layout sums, and a comparison of rebuilt GDS with released copies by an XOR of their contents.
# The GDS writer puts the write time into the file, so a rebuilt GDS is compared by content, not by its sum.
COMPARED_LAYOUTS ?= repaired b
LAYOUT_REFERENCE ?=
layout-sums:
	@for layout in $(COMPARED_LAYOUTS); do sha256sum build/$$layout/$(TOP).def || exit 1; done

layout-compare: layout-sums
	@test -n "$(LAYOUT_REFERENCE)" || { echo "layout-compare: give LAYOUT_REFERENCE, a folder of LAYOUT/$(TOP).gds"; exit 1; }
	@for layout in $(COMPARED_LAYOUTS); do \
	  echo "layout-compare: build/$$layout/$(TOP).gds against $(LAYOUT_REFERENCE)/$$layout/$(TOP).gds"; \
	  strmxor --threads=$(THREADS) $(LAYOUT_REFERENCE)/$$layout/$(TOP).gds build/$$layout/$(TOP).gds || exit 1; \
	done

# Protocol models, outside CI
model:
	sh model/run_models.sh

clean:
	rm -rf build/synth build/synth-* build/flow build/placed build/final build/repaired build/b build/views build/equivalence build/bench build/model

PHONY_ECO := a3-grt early-r20 power-breakdown power-breakdown-bad a3-place a3-cts a3 b3 a3-floorplan-check equivalence-a3 equivalence-b3 check-b3-same check-b3-same-bad check-all-a3 check-all-b3 signoff-a3 signoff-b3 r20-tree r20-synth r20-bench check-b2-same check-b2-same-bad a2-place a2 b2 a2-floorplan-check early-eco equivalence-a2 equivalence-b2 check-all-a2 check-all-b2 signoff-a2 signoff-b2
.PHONY: $(PHONY_ECO) layout-sums layout-compare eco-tree eco-synth all synth floorplan place cts route final repair b-eco check-all-b floorplan-check early ci signoff signoff-a signoff-b model clean flow-inputs picture placement-picture power-sources FORCE
