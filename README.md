# Masbaton-SEQ

Masbaton-SEQ is the protocol sequencer array of an eight-PHY 3 Gb/s SAS/SATA I/O controller, built flat on IHP SG13G2 at 140 MHz. Three RV32E sequencers run the protocol firmware, a DMA swaps 64-byte command contexts between their scratch memories and a shared context store, a hashed tag table maps tags to contexts, and a crossbar with per-target round-robin arbiters joins them. Frames from the eight PHY link layers pass through four two-port frame buffers, which are also the crossing between the link clock and the core clock. Commands arrive on a 64-bit host port and the block is controlled over AHB-Lite. It holds about 46,000 logic cells and 13 SRAM macros.

![Placed layout](doc/layout.png)

The picture shows the first placement of the full RTL (run `first-place`, commit `a1f72b0`): instruction memories along the north edge, scratch memories below the tile logic, the hub row with the two store banks and the tag table, and the receive and transmit frame buffers above the PHY pins on the south edge. `make picture` draws it again from the latest placed layout.

## Status

The design is not signed off. The RTL, testbench, constraints and flow through placement are in place, and the placed design meets the specification's pre-freeze timing. The flow after placement (clock trees, routing, GDS) and the first whole sign-off run are still to come, and the twelve testbench runs do not yet pass in the sign-off's simulator (they pass in the four-state simulator). Open items with their figures are in `signoff/pending` once a whole run has been made.

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner, placed, ideal clocks | worst slack above -0.36 ns before RTL freeze | +0.31 ns | first-place, `a1f72b0` |
| Starting utilization | 52% | 52.02% | first-place, `a1f72b0` |
| Outline | about 2:1 | 2,888.6 x 1,444.0 um core (0.500) | first-place, `a1f72b0` |
| Scan chains | 8: six core_clk, one link_clk, one hclk | 8 chains, 1,278 to 1,924 flops | first-place, `a1f72b0` |
| Placed netlist equal to the RTL | proved | equivalent | first-place, `a1f72b0` |
| Sustained swap rate | at least 4.375 M swaps/s | 4.3755 in the four-state simulator; not yet in the sign-off's | testbench, `workload` run |
| Setup and hold, both corners, routed | met with the specification's uncertainty | not run | |
| Idle standard-cell power | at most 15% of full load | not run | |
| Static IR drop | 3% per rail | not run | |
| Maximum transition | 1.0 ns (A), 0.75 ns (B) | not run | |
| Hold buffers after the B ECO | under 10% of cell area | not run | |
| DRC, LVS | clean | not run | |

## Building

You need the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator and the sign-off command `signoff`, which judges the design and which the project needs as a tool. The synthesis, layout, simulation and equivalence tools, and which of them runs each step, are described in [tools/README.rst](tools/README.rst). Make `build/` a link to a folder with room for the layout databases, for example under `/var/cache`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design and testbench checks, synthesis and placement, equivalence of the placed netlist with the RTL, the early sign-off of the placed layout, and the floorplan check |
| `make synth` | synthesis into `build/synth` |
| `make place` | the flow through detailed placement, and the placed DEF in `build/placed` |
| `make cell-counts` | synthesis with two, three and four tiles, and their cell counts |
| `make model` | the Murphi models of context residency and the swap pipeline (needs the Debian package `rumur`; not run in CI) |
| `make signoff` | every stage from a clean build, then the whole sign-off |

A stage is redone when the content of its inputs changes, not their dates.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the floorplan, clocking, budgets and sizing
- [doc/interface.rst](doc/interface.rst): ports, registers, firmware address map and reset behaviour
- [doc/design_review.rst](doc/design_review.rst): the review of the plan and what covers each finding
- [doc/verification.rst](doc/verification.rst): the testbench and its runs
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/README.rst](runs/README.rst): the table of flow runs and their records
