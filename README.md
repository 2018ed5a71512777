# Masbaton-SEQ

Masbaton-SEQ is the protocol sequencer array of an eight-PHY 3 Gb/s SAS/SATA I/O controller, built flat on IHP SG13G2 at 140 MHz. Three RV32E sequencers run the protocol firmware, a DMA swaps 64-byte command contexts between their scratch memories and a shared context store, a hashed tag table maps tags to contexts, and a crossbar joins them. Frames from the eight PHY link layers pass through four two-port frame buffers, which are also the crossing between the link clock and the core clock. Commands arrive on a 64-bit host port, and the block is controlled over AHB-Lite. It holds about 47,000 logic cells and 13 SRAM macros.

<img src="doc/layout-a2.png" alt="Routed A2 layout" width="560">

The routed A2 layout of run `frame-rings-2-a2`: instruction memories along the north edge, the tiles' logic and scratch memories below them, the hub row with the two store banks and the tag table, and the frame buffers above the PHY pins on the south edge.

## Status

- **Release 1.1**, commit `007ac51`, runs `frame-rings-2-a`, `-b`, `-a2` and `-b2` of one clean `make signoff` ([runs/signoff-frame-rings.rst](runs/signoff-frame-rings.rst)): A2, a new implementation of the release 1.1 sources with the frame ring mend, and B2, the B ECO on it, are signed off, SIGNOFF PASS with `--release`, nothing pending, project checks passed. Release 1.1 as first declared (commit `e36862d`, A2 a functional ECO on A) had the frame ring faults ([runs/frame-ring-reset.rst](runs/frame-ring-reset.rst)); the scripts of that ECO stay in the tree outside the build, and run at that commit.
- **Release 2.0**, not declared. In the same run A3 is SIGNOFF PASS with `--release`, with a workload power of 66.98 mW against at most 80, and B3, whose layout is A3's byte for byte, SIGNOFF OPEN on its frozen check alone (two `tool:` rows). The project's checks fail on both: the idle share is 20.06% against at most 15%, and grid vias under the clock buffers exceed the current density read per um2 of cut.
- **Release 1.0**, commit `a886e56`, runs `release-a` and `release-b` ([runs/release-1.0.rst](runs/release-1.0.rst)): A and B signed off, SIGNOFF PASS with `--release`, and again in run `frame-rings-2` with the same DEF sums and figures. Release 1.0 keeps the frame ring faults.

## Targets

The specification's targets against the sign-off's figures and the project's checks in runs `frame-rings-2-a`, `-b`, `-a2`, `-b2`, `-a3` and `-b3`. Setup is at the slow corner and hold at the fast corner.

| Target | Limit | A | B | A2 | B2 | A3 | B3 |
|---|---|---|---|---|---|---|---|
| Setup slack, func and shift | met, 0.2 ns uncertainty | +0.381, +0.855 ns | +0.380, +0.855 ns | +0.309, +1.041 ns | +0.312, +1.041 ns | +0.212, +1.044 ns | +0.212, +1.044 ns |
| Hold slack | met, 40 ps (A, A2, A3) or 60 ps (B, B2, B3) uncertainty | +0.086 ns | +0.066 ns | +0.077 ns | +0.056 ns | +0.095 ns | +0.075 ns |
| Maximum transition | 1.0 ns (A, A2, A3), 0.75 ns (B, B2, B3) | 0.803 ns | 0.702 ns | 0.758 ns | 0.701 ns | 0.742 ns | 0.742 ns |
| Workload power | at most 80 mW (A3, B3) | 92.16 mW | 92.16 mW | 92.56 mW | 92.57 mW | 66.98 mW | 66.98 mW |
| Static IR drop | 3% per rail | 0.08% | 0.08% | 0.09% | 0.09% | 0.18% | 0.18% |
| Grid current density | within the technology LEF | worst via 63.5% | 63.5% | 73.8% | 73.8% | worst via 171.6%, not met (read per um2 of cut; 6.2% per cut) | the same |
| Swap rate, first window | at least 4.375 M swaps/s | 4.3755 | 4.3755 | 4.3755 | 4.3755 | 4.3755 | 4.3755 |
| Swap rate, contended window | at least 4.375 M swaps/s | 4.1165, not met (release 1.0 RTL, [contended-1.0](runs/contended-1.0.rst)) | the same RTL | 8.002 | 8.002 | 8.002 | 8.002 |
| Idle standard-cell power | at most 15% of full load | 11.03% | 11.03% | 12.61% | 12.61% | 20.06%, not met | 20.06%, not met |
| Die area | 4,237,500 to 4,238,200 um2 | 4,237,868.68 um2 | the same | the same | the same | the same | the same |
| Hold buffers | under 10% of cell area | 1.64% | 1.64% | 1.28% | 1.29% | 1.36% | 1.36% |
| ECO share | at most 4% of the start's cells | | 0.025% | | 0.032% | | 0% (byte comparison; not counted by the sign-off) |
| Netlist proved equal | to its reference | RTL | A | release 1.1 RTL | A2 | release 2.0 RTL | A3 |
| Frozen items | unchanged against the start | | pass | | pass | | not run by the sign-off (`tool:`); DEF equal to A3's |
| Coverage, lines and branches | 90% | 99.7%, 99.3% | the same bench | 99.8%, 99.6% | the same bench | 99.8%, 97.6% | the same bench |
| Mutants caught | 85% (all), 70% (control) | 86.7%, 95% | the same bench | 90%, 100% | the same bench | 86.7%, 100% | the same bench |
| Scan chains, reset domains | 8 chains shifted end to end; no foreign reset clears a live flop | pass | pass | pass | pass | pass | pass |
| DRC (main rules), LVS | clean | 0, clean | 0, clean | 0, clean | 0, clean | 0, clean | 0, clean |
| `core_clk` mean insertion, skew | at most 2.0 ns and 0.3 ns (release 2.0 plan) | 2.59 ns (tree step) | as A | 2.34, 0.27 ns | as A2 | 2.02, 0.26 ns, not met | as A3 |

The contended window is release 1.1's test, which A's and B's bench does not hold: release 1.0 meets 4.375 M swaps/s only with firmware that does not store to the context store while it swaps.

## Gaps

- B3's frozen check and ECO-share goal do not run on a layout equal to its start; `make check-b3-same` stands in ([Masbaton-SEQ checks](doc/checks.rst)).
- The top-level bench checks the store banks' grant bound among tiles only; a tile's turns behind the DMA are checked at unit level (`make dma-check`) ([runs/store-arbiter-mutant.rst](runs/store-arbiter-mutant.rst)).
- Three mutants survive release 1.1's draw and four release 2.0's; the residency table's is caught only by `make residency-check` (Masbaton-SEQ verification, Mutants).
- The table access term of the tag unit's clock gate enable has no test that can fail: without it a write is only held to the next opened edge, before any read ([runs/tag-event.rst](runs/tag-event.rst)).
- The kit's extra DRC rules (over 10,000 cells) and density rules are not run; the block carries no metal fill ([runs/release-1.0.rst](runs/release-1.0.rst)).
- Via current density is read per um2 of cut, the stricter reading of the technology LEF ([runs/grid-cuts.rst](runs/grid-cuts.rst)).
- The A flow's post-route repair extracts with a lower via resistance than the sign-off; the B ECO mends the four nets over 0.75 ns ([runs/signoff-b1.rst](runs/signoff-b1.rst)).
- `rx_ready` falls at the third link edge after `core_rst_n`, not in the same cycle (Masbaton-SEQ design review, finding R14).
- The built floorplan departs from the plan for the tag table's logic and the host's completion registers (the Masbaton-SEQ specification, Floorplan).
- Release 2.0 is not declared: A3 and B3 miss the idle share (20.06%) and the grid's via current density ([runs/signoff-frame-rings.rst](runs/signoff-frame-rings.rst)).
- A3's mean `core_clk` insertion is 2.02 ns at the slow corner against the plan's aim of at most 2.0 ns, and global routing leaves about 2,600 tracks of overflow in tile 1's band and the south strip, which detailed routing clears ([runs/a3-trials.rst](runs/a3-trials.rst)).
- The frame ring benches force nets inside the frame paths and cover the rings of `u_rx0` and `u_tx0` only ([runs/frame-ring-reset.rst](runs/frame-ring-reset.rst)).
- Duplicated code is left: the target staging in `frame_rx` and `frame_tx`, the two round-robin arbiters, and the repair and ECO make rules ([runs/release-1.1.rst](runs/release-1.1.rst)).

## Building

You need the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator and the sign-off command `signoff`, which judges the design and which the project needs as a tool. The synthesis, layout, simulation and equivalence tools, and which of them runs each step, are in [tools/README.rst](tools/README.rst). Make `build/` a link to a folder with room for the layout databases, for example under `/var/cache`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks, the tag event bench with its bad input, synthesis, placement, equivalence of the placed netlist, the early sign-offs, and the release 1.1 and 2.0 copies' benches and unit benches |
| `make signoff` | A, B, A2, B2, A3 and B3 from a clean build, each with its whole sign-off and project checks; `SIGNOFF_ARGS` (or `SIGNOFF_ARGS_A`, `_B`, `_A2`, `_B2`, `_A3`, `_B3`) takes `--record` or `--release` |
| `make repair`, `make b-eco` | the A layout in `build/repaired`, and the B ECO on it in `build/b` |
| `make eco-tree`, `make a2`, `make b2` | the release 1.1 sources (`eco/*.patch` on a copy), A2 from them through the whole flow with A's settings, and the B ECO on A2 |
| `make r20-tree`, `make a3`, `make b3` | the release 2.0 sources (`eco/*.patch` on a copy), A3 from them through the whole flow, and the B ECO on A3 |
| `make fetch-check`, `make residency-check` | the unit benches of the fetch rule and the residency table, each with a bad input (`-bad`) |
| `make frame-check`, `make frame-check-bad` | the frame ring benches across resets, and their run on the release 1.1 sources without the frame ring patch |
| `make tag-event-check`, `make tag-event-check-bad` | the tag event bench at the block's ports (`TAG_EVENT_DESIGN` picks a release's sources), and its run on each release with a tag unit mutant |
| `make power-breakdown` | A2's workload power by kind, unit and register |
| `make signoff-a`, `-b`, `-a2`, `-b2`, `-a3`, `-b3` | one stepping's equivalence, whole sign-off and project checks |
| `make check-b2-same`, `make check-b3-same` | a B stepping's DEF against its A's byte for byte, where the B ECO changed nothing and the sign-off's frozen check cannot run |
| `make views` | the hand-off views of every stepping in `build/views` |
| `make layout-sums`, `make picture` | the layouts' DEF sums, and the layout picture |

The layouts are built at 8 threads (`LAYOUT_THREADS`), with which they repeat exactly; `THREADS` sets the rest. A stage is redone when the content of its inputs changes. The Makefile gives every other command.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the floorplan, clocking, budgets and sizing
- [doc/interface.rst](doc/interface.rst): ports, registers, firmware address map and reset behaviour
- [doc/design_review.rst](doc/design_review.rst): the review of the plan and what covers each finding
- [doc/verification.rst](doc/verification.rst): the testbench, its runs, the surviving mutants and the known misses
- [doc/integration.rst](doc/integration.rst): notes for chip integration, for every stepping
- [runs/README.rst](runs/README.rst): the flow runs and their records
