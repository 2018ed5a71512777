# Masbaton-SEQ

Masbaton-SEQ is the protocol sequencer array of an eight-PHY 3 Gb/s SAS/SATA I/O controller, built flat on IHP SG13G2 at 140 MHz. Three RV32E sequencers run the protocol firmware, a DMA swaps 64-byte command contexts between their scratch memories and a shared context store, a hashed tag table maps tags to contexts, and a crossbar with per-target round-robin arbiters joins them. Frames from the eight PHY link layers pass through four two-port frame buffers, which are also the crossing between the link clock and the core clock. Commands arrive on a 64-bit host port and the block is controlled over AHB-Lite. It holds about 47,000 logic cells and 13 SRAM macros.

![Routed layout](doc/layout.png)

The picture shows the routed A layout of run `signoff-5` (commit `a50e9b9`): instruction memories along the north edge, scratch memories below the tile logic, the hub row with the two store banks and the tag table, and the receive and transmit frame buffers above the PHY pins on the south edge. `make picture LAYOUT_FOR_PICTURE=build/repaired/masbaton_seq.def` draws it again, and `make placement-picture` draws the cells by unit for the specification's floorplan section.

## Status

**Release 1.1**, the swap DMA's rate under store traffic, is built and signed off in A2, and is not declared, because B2's sign-off stands open on a check that the sign-off cannot run on it. The failing test came first: a second, contended window in the workload run, in which every tile stores to the context store between its swap requests, reads 4.1165 M swaps/s on the release 1.0 RTL and fails ([runs/contended-1.0.rst](runs/contended-1.0.rst)). The change overlaps two swaps in the DMA and gives it every second grant of a store bank. Both stand as patches in `eco/`, which `make eco-tree` applies to a copy, so the release 1.0 sources are untouched. On the patched RTL the bench passes with 4.3755 M swaps/s in the first window and 8.002 in the contended one, the unit-level saturation run gives 17.0 cycles per swap in every row against a bound of 28, the data-checking unit run passes, and coverage (99.8% of lines, 99.5% of branches) and mutants (26 of 30, control 19 of 20) hold their bars. The A2 ECO plan changes 849 cells (1.2% of A) and is proved equal to the patched RTL.

`make a2` builds A2 on a copy of the routed A layout in two stages: the functional ECO (new cells at the median of their connections, 20 new clock leaves for new flops, one full route and five incremental repair rounds that put repeaters at the far end of routes detoured round the store banks) and a last fix (two A buffers cloned larger for the setup path from the tag table, 34 repeaters for loads over 0.72 ns, a buffer for one output port, and, after routing, one more repeater for the one pin left over 0.73 ns), [runs/a2-trials.rst](runs/a2-trials.rst). `make b2` runs the B ECO on a copy of A2: it finds no slew over 0.75 ns and no hold miss at 60 ps, and changes nothing, so B2's layout is A2's byte for byte.

One clean `make signoff` from a fresh clone (run `clean-1.1`, [runs/signoff-1.1.rst](runs/signoff-1.1.rst)) rebuilt all four layouts, A and B with their released DEF sums, and signed them off with their project checks: A, B and A2 end SIGNOFF PASS. A2 (run `clean-a2`, [runs/signoff-a2.rst](runs/signoff-a2.rst)) has setup +0.003 ns, hold +0.079 ns, worst slew 0.730 ns, 94.03 mW, an ECO share of 3.65% and the contended rate at 8.002 M swaps/s, and is proved equal to the patched RTL. B2 (run `clean-b2`, [runs/signoff-b2.rst](runs/signoff-b2.rst)) passes every check under the B limits (hold +0.059 ns at 60 ps, worst slew 0.730 ns against 0.75) but two, and ends SIGNOFF OPEN: the sign-off's `frozen` check stops when the start DEF equals the judged one ("frozen.start is the final layout itself", also for a byte copy in another folder), and the ECO-share goal takes its figures from that check. Both are pending rows whose reasons start with `tool:`; `make check-b2-same`, a byte comparison of the two DEFs that fails on one moved cell, stands in. The `--release` runs and the declaration wait for that row to close. The views of A2 and B2 are built and read back, and the swap-rate record and the integration notes give 1.1 for each stepping.

**Release 1.0** rests on commit `a886e56` and runs `release-a` and `release-b`: from a clean clone, `make signoff` rebuilt both steppings and both sign-offs ran with `--release`, ending SIGNOFF PASS with nothing pending, and the project's checks passed on both layouts ([runs/release-1.0.rst](runs/release-1.0.rst)).

Both steppings are signed off. The A stepping's whole sign-off, run `signoff-5`, and the B stepping's, run `signoff-b1`, both end SIGNOFF PASS on the layouts of commit `a50e9b9`, and the project's own checks all pass on both layouts. A clean checkout rebuilds both layouts bit for bit (the same DEF).

The B stepping is a timing ECO on the routed A database: 60 ps hold uncertainty and a 0.75 ns transition limit on every clock, setup and port budgets unchanged. It added 17 buffers to mend four long nets over 0.75 ns, and changed no A cell. Its netlist is proved equal to the A netlist.

| Target (the specification's) | Limit | A stepping | B stepping |
|---|---|---|---|
| Setup, slow corner | met, 0.2 ns uncertainty (core_clk) | +0.381 ns (func), +0.855 ns (shift) | +0.380 ns, +0.855 ns |
| Hold, every corner | met, 40 ps (A), 60 ps (B) uncertainty | +0.086 ns (fast) | +0.066 ns (fast) |
| Maximum transition | 1.0 ns (A), 0.75 ns (B) | worst 0.803 ns | worst 0.702 ns |
| Static IR drop | 3% per rail | 0.08% (0.96 mV, VSS) | 0.08% (0.95 mV, VSS) |
| DC current density of the grid | within the technology LEF | worst via 63.5% (read per um2 of cut) | worst via 63.5% |
| Sustained swap rate | at least 4.375 M swaps/s | 4.3755 (RTL, and both netlists in the gate simulation) | 4.3755 |
| Idle standard-cell power | at most 15% of full load | 11.03% | 11.03% |
| Starting utilization | 52% | 52.02% at RTL freeze (run first-place), which fixed the outline | the same outline |
| Die area | 4,237,500 to 4,238,200 um2 (frozen at RTL freeze) | 4,237,868.68 um2 (2,904.48 x 1,459.08 um) | the same |
| Scan chains | 8: six core_clk, one link_clk, one hclk | 8 chains of 94 to 1,950 flops, each shifted end to end | the same 8 chains, each shifted end to end |
| Reset domains | no foreign reset clears a live flop | 0 crossings | 0 crossings in the B netlist |
| Hold buffers | under 10% of cell area | 1.64% | 1.64% (the ECO added no hold cell) |
| ECO share | at most 4% of the A instances changed | | 0.025% (17 added, 0 removed, resized or moved) |
| B netlist equal to A | proved | | equivalent, register by register, every mode |
| Coverage | 90% of lines and branches | 99.7% lines, 99.3% branches | the same bench |
| Mutants | 85% caught | 86.7% (26 of 30), control 95% | the same |
| DRC, LVS | clean | 0 markers (main rules), LVS clean | 0 markers, LVS clean |

Runs: A is `signoff-5` and B is `signoff-b1`, both on commit `a50e9b9`; their records are in [runs/](runs/README.rst), with the swap-rate measurement in [runs/swap-rate.rst](runs/swap-rate.rst) and the hand-off views and reports in [runs/handoff.rst](runs/handoff.rst). The B ECO's misses before and its changes are in [runs/signoff-b1.rst](runs/signoff-b1.rst).

| Release 1.1 target | Limit | A2 stepping | B2 stepping |
|---|---|---|---|
| Setup, slow corner | met, 0.2 ns uncertainty (core_clk) | +0.003 ns (func), +0.293 ns (shift) | +0.003 ns, +0.293 ns |
| Hold, every corner | met, 40 ps (A2), 60 ps (B2) uncertainty | +0.079 ns (fast) | +0.059 ns (fast) |
| Maximum transition | 1.0 ns (A2), 0.75 ns (B2) | worst 0.730 ns | worst 0.730 ns |
| Static IR drop | 3% per rail | 0.09% (1.11 mV, VSS) | 0.09% (1.11 mV, VSS) |
| Sustained swap rate, first window | at least 4.375 M swaps/s | 4.3755 (RTL, and the synthesized and final netlists) | 4.3755 |
| Swap rate, contended window | at least 4.375 M swaps/s | 8.002 | 8.002 |
| Idle standard-cell power | at most 15% of full load | 10.91% | 10.91% |
| Hold buffers | under 10% of cell area | 1.94% | 1.94% |
| ECO share | at most 4% of the start's instances | 3.65% of A (2,260 added, 230 removed) | 0% of A2 (the byte comparison; the sign-off's count does not run on B2) |
| Netlist equal to its reference | proved | equivalent to the patched RTL | equivalent to A2, register by register |
| Frozen items | unchanged against the start | ports, pins, pin order, outline, placement, clock tree (with the listed exceptions) | DEF equal to A2's byte for byte; the sign-off's check stops (pending, `tool:`) |
| DRC, LVS | clean | 0 markers (main rules), LVS clean | 0 markers, LVS clean |

Runs: A2 is `clean-a2` and B2 is `clean-b2`, both from the clean `make signoff` of run `clean-1.1` ([runs/signoff-1.1.rst](runs/signoff-1.1.rst)).

### Known gaps

- The kit's extra DRC rules are left out above 10,000 cells, as at a release; the main rules run in full.
- The technology LEF's via current density is read per um2 of cut, the stricter of its two possible readings (the other gives under 3%).
- The A flow's post-route repair extracts with the platform's via resistance (2 ohm, a tenth of the technology LEF's), so it judged slew lower than the sign-off. A's limit is met, and the B ECO, which extracts as the sign-off does, mends the four nets over 0.75 ns.
- Release 1.0's swap DMA falls short of one swap per 32 cycles under saturating store traffic: 44.05 cycles per swap with every tile storing in every cycle, 36.6 to 37.3 with the tiles' own hold rule (`make dma-saturation`), and 4.1165 M swaps/s in the workload's contended window. Release 1.1 mends it (8.002 M swaps/s in the contended window); A2 is signed off, and B2 passes every check that the sign-off could run on it.
- B2's layout equals A2's, and the sign-off's `frozen` check and the ECO-share goal do not run on a layout equal to its start; they stand as pending `tool:` rows, with the byte comparison of `make check-b2-same` in their place.
- A2 meets setup by 3 ps, and the router's timer, which writes the views, reads that path at -0.005 ns, so the A2 and B2 setup reports in the views show it as violated: the routes that the change needs across the row of the store banks and the tag table do not fit the channels between them, so A2 routes every net once and some A nets go round a bank; the last of them, from the tag table to its entry registers, is mended by cloned buffers with little room left ([runs/a2-trials.rst](runs/a2-trials.rst)).
- A store arbiter mutant (`store_arbiter.sv`, tile 2 left out of the masked candidates) survives the top-level bench in the sign-off's draw of the patched copy. The unit data check (`make dma-check`) catches it, but the sign-off's mutant check runs only the top-level bench.
- The kit's density rules are not run, because the block carries no metal fill; a run on the A layout gave every layer below its minimum ([runs/release-1.0.rst](runs/release-1.0.rst)).
- `rx_ready` falls at the third link edge after `core_rst_n` is asserted, not in the same cycle as the plan said, because a port that changes off its own clock edge can split a transfer (design review R14).
- Four mutants survive: two clock-gate enables held on, which only move timing that the interface specification leaves open, and two that change nothing at the ports; the verification guide gives each.
- The built floorplan departs from the plan in places: the tag table's logic lies south of the hub row while its pins face north, and the host's completion registers sit 290 to 490 um from their pins. Timing is met, and the specification's floorplan section lists these.
- Duplicated code is left as it is: the core-side target staging in `frame_rx` and `frame_tx`, the two round-robin arbiters (`hub_arbiter`, `round_robin_arbiter`), the make rules of the post-route repair and B ECO variants, and the macro LEF readers of the placement picture and the grid current check.
- Two tiles come nearer the planned 31,000 cells than three (36,653 against 46,173 logic cells), but cannot reach the swap rate, so three are built (see the specification's Sizing).
- The planned size is the first synthesis's count with three tiles, 46,173 logic cells (the specification's Sizing). The limits' `cells` of 62,000 is not that plan: the sign-off reads it as its size setting and lets the synthesized netlist hold up to 1.5 times it, buffers and ties aside.

## Building

You need the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator and the sign-off command `signoff`, which judges the design and which the project needs as a tool. The synthesis, layout, simulation and equivalence tools, and which of them runs each step, are described in [tools/README.rst](tools/README.rst). Make `build/` a link to a folder with room for the layout databases, for example under `/var/cache`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design and testbench checks, synthesis and placement, the reset-domain check, equivalence of the placed netlist with the RTL, the early sign-off of both steppings on the placed layout, the floorplan check, and the patched copy's bench with the early sign-off of A2 and B2 on its synthesized netlist |
| `make synth` | synthesis into `build/synth` |
| `make place` | the flow through detailed placement, and the placed DEF in `build/placed` |
| `make repair` | the A flow to GDS and its post-route repair stage, with the A layout in `build/repaired` |
| `make b-eco` | the B ECO on a copy of the repaired A database, with the B layout in `build/b` |
| `make equivalence-b` | the proof that the B netlist equals the A netlist |
| `make check-all`, `make check-all-b` | the project's own checks on the A or the B layout: scan shift, four-state reset, idle power, grid current density, hold-buffer share, reset domains |
| `make views` | the hand-off views of every stepping (GDS, LEF, Liberty and SPEF at three corners, netlist, SDC by mode, timing reports) in `build/views/a`, `b`, `a2` and `b2` |
| `make signoff` | A, B, A2 and B2 from a clean build, then the whole sign-offs, A and B side by side and then A2 and B2 (`signoff-a`, `signoff-b`, `signoff-a2`, `signoff-b2`, each with its project checks); `SIGNOFF_ARGS=--record` or `--release` passes on |
| `make dma-saturation` | the swap DMA's rate under saturating store traffic, at unit level; `DMA_ROOT=build/eco/src DMA_LIMIT=28` judges the patched copy |
| `make dma-check DMA_ROOT=build/eco/src` | the swap DMA's data, ordering and arbiter bounds against a reference model, at unit level |
| `make eco-tree`, `make eco-synth` | the patched copy of the sources (`eco/*.patch` applied in name order) in `build/eco/src`, and its synthesis |
| `make eco-plan`, `make eco-equivalence` | the A2 change worked out from the repaired A netlist, and its netlist proved equal to the patched RTL |
| `make a2`, `make b2` | the A2 functional ECO on a copy of the repaired A database, and the B ECO on a copy of A2 |
| `make signoff-a2`, `make signoff-b2` | their equivalence, whole sign-off and project checks |
| `make check-b2-same`, `make check-b2-same-bad` | B2's DEF against A2's, byte for byte, where the sign-off's frozen check cannot run; and the same on B2's DEF with one cell moved, which must fail |
| `make layout-sums`, `make layout-compare` | the layouts' DEF sums, and a rebuilt GDS against a released copy by an XOR of the two |
| `make cell-counts` | synthesis with two, three and four tiles, and their cell counts |
| `make model` | the Murphi models of context residency and the swap pipeline (needs the Debian package `rumur`; not run in CI) |

The layouts are built at 8 threads (`LAYOUT_THREADS`, fixed in the Makefile), with which they repeat exactly; `THREADS` sets the sign-off's, the checks' and CI's, and `SIGNOFF_THREADS` the whole sign-off's own.
A stage is redone when the content of its inputs changes, not their dates.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the floorplan, clocking, budgets and sizing
- [doc/interface.rst](doc/interface.rst): ports, registers, firmware address map and reset behaviour
- [doc/design_review.rst](doc/design_review.rst): the review of the plan and what covers each finding
- [doc/verification.rst](doc/verification.rst): the testbench and its runs
- [doc/integration.rst](doc/integration.rst): notes for chip integration, for both steppings
- [runs/README.rst](runs/README.rst): the table of flow runs and their records
