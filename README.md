# Masbaton-SEQ

Masbaton-SEQ is the protocol sequencer array of an eight-PHY 3 Gb/s SAS/SATA I/O controller, built flat on IHP SG13G2 at 140 MHz. Three RV32E sequencers run the protocol firmware, a DMA swaps 64-byte command contexts between their scratch memories and a shared context store, a hashed tag table maps tags to contexts, and a crossbar with per-target round-robin arbiters joins them. Frames from the eight PHY link layers pass through four two-port frame buffers, which are also the crossing between the link clock and the core clock. Commands arrive on a 64-bit host port and the block is controlled over AHB-Lite. It holds about 46,000 logic cells and 13 SRAM macros.

![Routed layout](doc/layout.png)

The picture shows the routed layout of run `signoff-4` (commit `1664aa1`): instruction memories along the north edge, scratch memories below the tile logic, the hub row with the two store banks and the tag table, and the receive and transmit frame buffers above the PHY pins on the south edge. `make picture LAYOUT_FOR_PICTURE=build/repaired/masbaton_seq.def` draws it again.

## Status

The A stepping is signed off: the whole sign-off of run `signoff-4` (commit `1664aa1`) ends SIGNOFF PASS, and the project's own checks all pass on the same layout. The RTL was frozen at commit `f6b1211`; three changes have gone in since, each with a failing test behind it, and the specification lists them. The B stepping's ECO has not been started.

| Target (the specification's) | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, slow corner | met with 0.2 ns uncertainty (core_clk) | +0.245 ns (func), +1.190 ns (shift) | signoff-4, `1664aa1` |
| Hold, every corner | met with 40 ps uncertainty | +0.078 ns (fast) | signoff-4, `1664aa1` |
| Maximum transition | 1.0 ns (A) | worst 0.791 ns, no pin over | signoff-4, `1664aa1` |
| Static IR drop | 3% per rail | 0.09% (1.07 mV) | signoff-4, `1664aa1` |
| DC current density of the grid | within the technology LEF | worst via 76.4% (read per um2 of cut) | signoff-4, `1664aa1` |
| Sustained swap rate | at least 4.375 M swaps/s | 4.3755, no tile waits | signoff-4, `1664aa1` |
| Idle standard-cell power | at most 15% of full load | 10.92% (typical, extracted, clock tree included) | signoff-4, `1664aa1` |
| Starting utilization | 52% | 52.02% at the freeze; 52.21% with the frozen outline today | first-place, `a1f72b0`; signoff-4 |
| Outline | about 2:1, frozen at RTL freeze | core 2,889.12 x 1,443.96 um, die 2,904.48 x 1,459.08 um | signoff-4, `1664aa1` |
| Scan chains | 8: six core_clk, one link_clk, one hclk | 8 chains of 94 to 1,950 flops, each shifted end to end | signoff-4, `1664aa1` |
| Reset domains | no foreign reset clears a live flop | 0 crossings (7,027 on the frozen RTL) | signoff-4, `1664aa1` |
| Hold buffers | under 10% of cell area | 1.33% | signoff-4, `1664aa1` |
| Coverage | 90% of lines and branches | 99.7% lines, 99.3% branches | signoff-4, `1664aa1` |
| Mutants | 85% caught | 86.7% (26 of 30), control 95% | signoff-4, `1664aa1` |
| DRC, LVS | clean | 0 markers (main rules), LVS clean | signoff-4, `1664aa1` |

### Known gaps

- The kit's extra DRC rules are left out above 10,000 cells, as at a release; the main rules run in full.
- The technology LEF's via current density is read per um2 of cut, the stricter of its two possible readings (the other gives under 3%).
- The B stepping's ECO (60 ps hold uncertainty, 0.75 ns transition) has not been started. The A flow now leaves +0.078 ns of hold slack, 38 ps above A's uncertainty, so B's 20 ps more are covered on most paths before its ECO.
- Under saturating store traffic from every tile the DMA slows to about 38.6 cycles per swap; the workload does not reach that case.
- `rx_ready` now falls at the third link edge after `core_rst_n` is asserted, not in the same cycle as the plan said, because a port that changes off its own clock edge can split a transfer (design review R14).
- Four mutants survive: two clock-gate enables held on, which only move timing that the interface specification leaves open, and two that change nothing at the ports; the verification guide gives each.
- Two tiles come nearer the planned 31,000 cells than three (36,653 against 46,173 logic cells), but cannot reach the swap rate, so three are built (see the specification's Sizing).
- The planned size is the first synthesis's count with three tiles, 46,173 logic cells (the specification's Sizing). The limits' `cells` of 62,000 is not that plan: the sign-off reads it as its size setting and lets the synthesized netlist hold up to 1.5 times it, buffers and ties aside.

## Building

You need the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator and the sign-off command `signoff`, which judges the design and which the project needs as a tool. The synthesis, layout, simulation and equivalence tools, and which of them runs each step, are described in [tools/README.rst](tools/README.rst). Make `build/` a link to a folder with room for the layout databases, for example under `/var/cache`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design and testbench checks, synthesis and placement, the reset-domain check, equivalence of the placed netlist with the RTL, the early sign-off of the placed layout, and the floorplan check |
| `make synth` | synthesis into `build/synth` |
| `make place` | the flow through detailed placement, and the placed DEF in `build/placed` |
| `make repair` | the flow to GDS and its post-route repair stage, with the signed-off layout in `build/repaired` |
| `make check-all` | the project's own checks: scan shift, four-state reset, idle power, grid current density, hold-buffer share, reset domains |
| `make cell-counts` | synthesis with two, three and four tiles, and their cell counts |
| `make model` | the Murphi models of context residency and the swap pipeline (needs the Debian package `rumur`; not run in CI) |
| `make signoff` | every stage from a clean build, then the whole sign-off and the project's checks |

A stage is redone when the content of its inputs changes, not their dates.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the floorplan, clocking, budgets and sizing
- [doc/interface.rst](doc/interface.rst): ports, registers, firmware address map and reset behaviour
- [doc/design_review.rst](doc/design_review.rst): the review of the plan and what covers each finding
- [doc/verification.rst](doc/verification.rst): the testbench and its runs
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/README.rst](runs/README.rst): the table of flow runs and their records
