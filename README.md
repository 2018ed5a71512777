# Masbaton-SEQ

Masbaton-SEQ is the protocol sequencer array of an eight-PHY 3 Gb/s SAS/SATA I/O controller, built flat on IHP SG13G2 at 140 MHz. Three RV32E sequencers run the protocol firmware, a DMA swaps 64-byte command contexts between their scratch memories and a shared context store, a hashed tag table maps tags to contexts, and a crossbar with per-target round-robin arbiters joins them. Frames from the eight PHY link layers pass through four two-port frame buffers, which are also the crossing between the link clock and the core clock. Commands arrive on a 64-bit host port and the block is controlled over AHB-Lite. It holds about 46,000 logic cells and 13 SRAM macros.

![Placed layout](doc/layout.png)

The picture shows the first placement of the full RTL (run `first-place`, commit `a1f72b0`): instruction memories along the north edge, scratch memories below the tile logic, the hub row with the two store banks and the tag table, and the receive and transmit frame buffers above the PHY pins on the south edge. `make picture` draws it again from the latest placed layout.

## Status

The design is not signed off. The RTL is frozen at commit `f6b1211`; since then an RTL change needs a reason from a report, a review or a failing test. A whole sign-off (run `signoff-1`, commit `ad744e7`) passes timing in both modes at every corner, gate-level simulation, equivalence, crossings, power, IR drop, routing, antennas, DRC and LVS. What is still open stands in `signoff/pending` with its figure.

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, slow corner, func and shift | met with 0.2 ns (core_clk) uncertainty | +0.143 ns | signoff-1, `ad744e7` |
| Hold, every corner | met with 40 ps uncertainty | +0.052 ns (fast) | signoff-1, `ad744e7` |
| Maximum transition | 1.0 ns (A) | 1.027 ns on one net | signoff-1, `ad744e7` |
| Static IR drop | 3% per rail | 0.15% (1.84 mV) | signoff-1, `ad744e7` |
| DC current density of the grid | within the technology LEF | 144% on two-cut rail stacks; stacks widened to four cuts | signoff-1, `ad744e7` |
| Sustained swap rate | at least 4.375 M swaps/s | 4.3755, no tile waits | signoff-1, `ad744e7` |
| Starting utilization | 52% | 52.02% | first-place, `a1f72b0` |
| Outline | about 2:1 | core 2,889.12 x 1,443.96 um, die 2,904.48 x 1,459.08 um | signoff-1, `ad744e7` |
| Scan chains | 8: six core_clk, one link_clk, one hclk | 8 chains of 1,278 to 1,932 flops, each shifted end to end | signoff-1, `ad744e7` |
| Idle standard-cell power | at most 15% of full load | 12.3% (estimate, placed layout) | project check on first-place |
| Hold buffers | under 10% of cell area (B stepping) | 0.97% | first-route, `6aeea33` |
| Coverage | 90% of lines and branches | 99.6% lines, 99.0% branches | signoff-1, `ad744e7` |
| Mutants | 85% caught | 76.7% (23 of 30) | testbench at `7728739` |
| DRC, LVS | clean | 0 markers (main rules), LVS clean | signoff-1, `ad744e7` |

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
