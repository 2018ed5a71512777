# Masbaton-SEQ layout settings, release 2.0 (A3)

BLOCK_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BLOCK_FLOW := $(BLOCK_ROOT)/flow
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME     = masbaton_seq
export DESIGN_NICKNAME = masbaton_seq
export PLATFORM        = ihp-sg13g2

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(BLOCK_ROOT)/build/synth/masbaton_seq.v
export SDC_FILE            ?= $(BLOCK_ROOT)/constraints/flow.sdc

# SRAM views
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist \
              RM_IHPSG13_1P_256x32_c2_bm_bist \
              RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_VIEWS)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MACROS),$(SRAM_VIEWS)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# Floorplan
# The outline hook sizes the core from these two and the scan flops' area, and then takes the
# core that the RTL freeze fixed at 52% of the frozen netlist.
export CORE_UTILIZATION  = 52
export CORE_ASPECT_RATIO = 0.5
export FROZEN_CORE_SIZE  = 2889.12 1443.96
export PRE_FLOORPLAN_TCL  = $(BLOCK_FLOW)/outline.tcl
export MAKE_TRACKS        = $(BLOCK_FLOW)/tracks.tcl
export FASTROUTE_TCL      = $(BLOCK_FLOW)/routing_layers.tcl
export POST_FLOORPLAN_TCL = $(BLOCK_FLOW)/scan_replace.tcl
export IO_CONSTRAINTS     = $(BLOCK_FLOW)/pins.tcl

# Macros, rows and grid
# The hub row's channels are 200 um wide, in place of release 1.0's 80 um, because the routes that
# cross the row between the hub band and the frame band overflowed the narrower channels.
export MACRO_PLACE_HALO    = 10 10
export MACRO_PLACEMENT_TCL = $(BLOCK_FLOW)/macros.tcl
export HUB_CHANNEL         = 200
export TAPCELL_TCL         = $(BLOCK_FLOW)/rows.tcl
export PDN_TCL             = $(BLOCK_FLOW)/pdn.tcl

# Placement
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(BLOCK_FLOW)/scan_stitch.tcl

# Placement bounds
# Each tile's FIFOs, the tag unit and the host's port registers are held in their bands, and the
# mouths of the hub row's channels are kept thin. The bounds are fences for their members only.
export PRE_GLOBAL_PLACE_TCL = $(BLOCK_FLOW)/regions.tcl

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Repair margins
# Hold is repaired 0.1 ns beyond the 40 ps uncertainty, so the B stepping's 60 ps reopens few SRAM inputs.
# Slew and capacitance are repaired 40% and 25% inside the limits. The flow's wire estimate read a
# worst slew of 0.85 ns where the sign-off's extraction read 1.08 ns, so a 0.6 ns aim keeps the 1.0 ns
# limit and leaves the B stepping's 0.75 ns to few pins.
export HOLD_SLACK_MARGIN = 0.1
export SLEW_MARGIN       = 40
export CAP_MARGIN        = 25

# Every repair extracts or estimates with the technology LEF's 20 ohm per via, as the sign-off does
export REPAIR_KIT_VIAS   = 1

# The post-route repair also mends setup on the extracted wires, 0.1 ns inside the limit, because the
# tree's groups meet within 0.3 ns of each other and the last paths inside a tile close after routing
export REPAIR_SETUP_MARGIN = 0.1

# Clock trees
# Every unit gate stands beside its clock's pin and every finer gate at its loads, and the groups are
# balanced with buffers alone, no delay cells. clock_tree_a3.tcl appends the list of nets to build on.
# The fanout limit of 8 binds the clock pins too.
export PRE_CTS_TCL            = $(BLOCK_FLOW)/clock_tree_a3.tcl
export CTS_ARGS               = -sink_clustering_size 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(BLOCK_FLOW)/post_cts_a3.tcl
export BLOCK_SDC             ?= $(BLOCK_ROOT)/constraints/flow.sdc
export BLOCK_ROOT

# Global routing
# Hold is repaired again on the global routes: the repair after the tree left SRAM inputs up to
# 0.08 ns short once the wires were extracted.
export PRE_GLOBAL_ROUTE_TCL    = $(BLOCK_FLOW)/global_route_a3.tcl
export SKIP_ANTENNA_REPAIR     = 1
export POST_GLOBAL_ROUTE_TCL   = $(BLOCK_FLOW)/antenna.tcl

# Detailed routing
export POST_DETAIL_ROUTE_TCL = $(BLOCK_FLOW)/route.tcl

# Fill
# Decap cells break the Metal1 spacing rule M1.b, so the rows get plain fill alone.
export FILL_CELLS        = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export POST_FILLCELL_TCL = $(BLOCK_FLOW)/fill.tcl

# Final report
export POST_FINAL_REPORT_TCL = $(BLOCK_FLOW)/final_report.tcl
