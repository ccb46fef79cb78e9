# Hilo-RMAP

Hilo-RMAP is the stage-2 invalidation reverse mapper of a server SMMU. For every stage-2 leaf that the TLB has used, it keeps the list of combined stage-1/stage-2 entries built from that leaf. A stage-2 TLBI by IPA then invalidates just those entries instead of the whole VMID, and each CMD_SYNC completes only after they have left the block. It is built in ASAP7 at 900 MHz as eight hardened slices (`hilo_slice`, five 256x64 SRAM macros each) stacked in one column under a top level (`hilo_top`), with staggered-clock scan in functional, shift and capture modes.

![Routed slice](runs/slice_final_6.png) ![Routed top](runs/top_final_8.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), what an integrator needs is in [doc/integration.rst](doc/integration.rst), and the review table is [doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/).

**The design is not signed off.** The latest build is top_final_8 (runs/top_final_8.rst), one `make signoff THREADS=8` from a clean clone of commit 7b6dba1 into an empty build folder. Its slice is byte for byte slice_final_6 and gives SIGNOFF PASS, and `signoff run --release` on the slice passed too. The top fails one sign-off check, electrical: three pins of the `test_mode` branch to the test clock unit at 0.266 ns against 0.25 ns. Every other check of the top passes, setup +5.3 ps and hold +7.0 ps among them. The ECO now buffers such a net's far loads, and a trial of it on this build's database left no pin over the limit with timing met (runs/top_eco_trials_8.rst), but no full build has run with it. With the slice views now written on propagated clocks, flat timing across the hierarchy meets the boundary in every mode (setup +89.3 ps out of a slice, hold +9.3 ps into one, skew 85.0 ps). Flat timing still reads -2.6 ps of setup on the `fill_valid` port path, which the top alone meets, because the port budgets' reference register differs between the two sessions. The misses are listed in `signoff/pending` with their figures.

**RTL freeze.** The RTL of both levels is frozen at commit e17f992, the last RTL change (test mode takes the reset out of the output handshake, from the shift-mode path `rst_n` to `inv_valid` in top_final_1's sign-off). Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Figures come from the runs named beside them, all at `FWD_DEPTH` 11. Slice figures are from `signoff run --record` on slice_final_6, which top_final_8 reproduced (`runs/signoff.csv`), the top's from top_final_8 (`make signoff` at 7b6dba1) where that run gave them and from earlier runs otherwise, the bench figures from the top's sign-off runs, and the rest from the run records in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| first invalidation, uncontended TLBI | at most 12 cycles | 12 | bench `latency`, top_final_4 |
| nodes walked per slice | at least 98 per 100 cycles | 98.6 | bench `workload`, top_final_4 |
| fills alone into one slice | at least 495 per 1,000 cycles | 500 | bench `fill_rate`, top_final_4 |
| fill-with-evict pairs into one slice | stated | 170.7 per 1,000 cycles | bench `fill_rate`, top_final_4 |
| placed cells, eight slices and the top | about 183,000 | 182,448 at placement (8 x 19,886 + 23,360); in the final block 1,832 hold and 582 clock cells a slice and 1,072 hold and 434 clock cells at the top | slice_place_8, top_place_6, slice_final_6 and top_final_8 (`report-cells`) |
| slice setup and hold, every mode and corner | met | setup +3.2 ps, hold +0.7 ps | slice_final_6 (signoff) |
| slice's own clock tree | at most 200 ps | 203.6 ps from the pin at the slow corner at zero pin slew, 215.6 ps with the pin at 100 ps (abstract's clock-tree path) | slice_final_6, top_final_8 |
| slice static drop at the workload | 0.4% | 0.187% | slice_final_6 (signoff) |
| slice DRC, LVS, routing | clean | clean (LVS traces metal to the cells' pins; the kit has no LVS deck) | slice_final_6 (signoff) |
| scan chains | at most 400 flops, within 10% | 371 to 372 in a slice, 374 at the top, 0.8% apart over all 74 | top_final_3 (`check-final-chains`) |
| scan shift through every chain, final netlists | all chains | all 74 pass | top_final_8 (`check-scan-shift`) |
| memory BIST through APB, final netlists | passes, fails on a stuck bit | March C- over all 40 macros passes in 2,590 cycles (top_final_8); the stuck-bit case fails (top_final_3) | top_final_8 and top_final_3 netlists (`check-bist`) |
| functional mode with `test_clk` stopped, random start (DR-14) | works | passes from three seeds, every SE net low | top_final_8 netlists (`check-dr14`) |
| four-state reset simulation, final netlists | no control output unknown | passes | top_final_8 (`check-reset`) |
| slice starting utilisation | 53% | 53.3% | top_final_3 (`check-final-floorplan`) |
| channels between slices | at most 10 um | 5.15 um | top_final_3 (`check-final-floorplan`) |
| top die | at most 160,000 um2 | 220.32 x 725.76 um (159,899 um2) | top_final_4 |
| `clk` to a slice clock pin | at most 350 ps | 212 ps (tree stage estimate) | top_final_3 |
| `test_clk` to a slice clock pin | at most 450 ps | 415 ps to `u_slice7` (routed, top only) | top_final_2 |
| top setup, functional | met | +5.3 ps at SS (ECO check; sign-off's slack passes); flat timing +89.3 ps out of a slice and +183.1 ps into one, -2.6 ps on the `fill_valid` port path | top_final_8 (signoff; flat timing) |
| top hold and removal, every mode | met | +7.0 ps func and +10.0 ps shift and capture at FF (ECO checks; sign-off's slack passes); flat timing +0.4 ps worst, +9.3 ps into a slice in func and +13.1 ps in shift and capture | top_final_8 (signoff; flat timing) |
| slew at the top | 250 ps | 3 pins at 266 ps on the `test_mode` branch (no pin over on top_final_7); none over in the ECO trial with far loads buffered | top_final_8 (signoff), top_eco_trials_8 |
| clock pin slew at the typical corner | 60 ps | met, 37.0 ps on the ECO's check | top_final_8 (signoff) |
| insertion delay across the hierarchy | 600 ps func, 700 ps shift | 430.9 ps func (top_final_8); 623.2 to 627.6 ps shift (top_final_4) | top_final_8, top_final_4 (flat timing) |
| clock skew across the hierarchy | at most 100 ps | 85.0 ps func, 79.1 ps shift and capture (spread of one analysis's arrivals) | top_final_8 (flat timing) |
| SLVT share over the block | at most 32% | 29.00% (31.0% in the slice, 15.2% at the top) | top_final_8 (`check-slvt`) |
| top static drop at the workload | 2.0% | 1.44% VDD (top_final_4); passes on top_final_8; own map 1.629% functional and 1.223% shift | top_final_4, top_final_8 (signoff, `check-ir`) |
| top DRC, LVS, routing | clean | DRC and LVS clean (top_final_8); routing clean (top_final_4) | top_final_8, top_final_4 (signoff) |
| mutants caught | 85% of 30, 70% of 20 in control | top 90% (27 of 30) and 95% with the bench's bank pressure phase (86.7% and 95% in top_final_8, before it); slice 90% and 85% | signoff --only mutants on the RTL, top_final_8 and slice_final_6 (signoff) |
| coverage | 90% of lines and branches | passes on both levels | top_final_4, slice_final_6 (signoff) |

## Closed and open

Closed in this state of the design:

- The specification, the interface and the review table (DR-1 to DR-19), and the two Murphi models (`make model`).
- The RTL of both levels at full size, frozen; all eleven bench runs pass on the RTL and on the final slice netlist.
- Scan stitching after global placement at both levels; all 74 chains shift, capture and shift on the final netlists.
- The slice from RTL to GDS with SIGNOFF PASS in all three modes, reproduced byte for byte by `make signoff` in a clean checkout (slice_final_5).
- The whole `make signoff` on both levels from an empty build folder (top_final_3).
- The top's own clock trunks (slice pins 210 ps from `clk` and 415 ps from `test_clk`), the east branch through the channel between `u_slice3` and `u_slice4`, and the stronger top grid.
- The slice's drop margin: 0.187% against 0.4% with M5 straps at 2.7 um (slice_final_6).
- Shift and capture hold and removal at the top at every corner: every ECO pass now times the database on its own extraction with the kit's via resistances, which reproduces sign-off's figures (top_final_4).
- The static `test_mode` nets, now repeated at every slice band (worst 0.285 ns, from 1.083 ns).
- Flat hold in shift and capture (+1.7 ps): the -36.1 ps of top_final_3 came from a SPEF that predated the ECO.
- Memory BIST and functional mode with `test_clk` stopped (DR-14), simulated on the final netlists of the whole block.
- Setup and hold at the top in every mode and corner (top_final_6). The ECO now repairs capture hold as well as shift hold.
- The crossings between the spines route on M6, with M2 and M4 closed in the channels (`flow/hilo_top/channels.tcl`).
- The equivalence proof of the surviving head-slot mutant runs in CI (`make proofs`).
- Slew and clock pin slew at the top: the crossings' end cells stand at the channel mouths, long nets and the copied core root's clock branch are buffered halfway, and sign-off's timing groups found no miss on top_final_7 (`flow/hilo_top/crossings.tcl`). top_final_8 has three pins over on another net, listed below.
- The ECO settles setup and hold on the extraction of its own rerouted database (two rounds, 108 minutes on top_final_8).
- One `make signoff` from one commit into an empty build folder, without a restart (top_final_8 at 7b6dba1).
- Flat timing at the slice boundary and flat skew: the slice views are written on propagated clocks at the pin's slew (runs/slice_views_7.rst), and top_final_8 meets setup, hold and skew across the boundary in every mode.

Open, each listed in `signoff/pending`:

- Slew at the top on top_final_8: three pins at 0.266 ns on the `test_mode` branch to the test clock unit. The ECO now buffers a multi-load net's far loads halfway; the trial on this build passed, and no full build has run with it.
- Flat setup -2.6 ps on the `fill_valid` port path on top_final_8, met by the top alone (+5.3 ps). The port budgets are set against `at_mean_arrival clk`, whose register lies 7.9 ps later in the flat session, which counts the slices' registers too. Whether the flat check should judge the top's own port paths is open.
- The slice's own clock tree, 203.6 ps against 200 ps at zero pin slew, and 215.6 ps with the pin at the 100 ps that the top delivers.
- Two forwarding-buffer mutants and one walker mutant survive through the top, besides the head-slot mutant proved equivalent. Each needs a state that no run has reached (see the verification notes), and none is proved unreachable.
- Release 1.0: `signoff run --release` passed on the slice of top_final_8 and was not run on the top, which fails electrical.

Changed in the checks: the flat skew is now the spread of the late arrivals and of the early ones, each from one analysis, over every register of the clocks that reach the slices. The old figure, the earliest register's early arrival against the latest one's late arrival, counted the 5% derates and the Liberty's min-max capacitance range as skew, and is still printed beside it.

## Building and testing

Required tools: `signoff` (the project's sign-off command, which judges every check), OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and KLayout. `make model` also needs Debian's `rumur`.

The test command, which CI runs through `.ci/run`:

    make ci

It checks the lock, runs the testbench, coverage and the mutants through `signoff run --only lock,design,bench,coverage,mutants` on both levels, runs the head-slot proof and the forwarding buffer's occupancy check, takes the slice through global placement (stopping on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), holds the placed slice to the floorplan and scan targets, and runs `signoff run --early` on both levels.

Other targets:

| target | what it builds |
|---|---|
| `make slice` | the slice to GDS (`slice-synth`, `-floorplan`, `-place`, `-cts`, `-route`, `-final`) and its abstract |
| `make top` | the top to GDS on the slice abstract (`top-synth` to `top-final`) |
| `make signoff` | both levels to GDS, `signoff run --record` on each, then the project's own checks, the IR maps into the views and the cell count |
| `make views` | the hand-off views of both levels in `build/views/` (LEF, Liberty per corner, netlists, SPEF, GDS, SDC per mode, chain lists) |
| `make report-cells` | cells added after placement, per level and kind |
| `make model` | the two Murphi models and their deliberate-fault variants |
| `make proofs` | the head-slot proof of the forwarding buffer, its cover and its bad case |
| `make cover` | the forwarding buffer's occupancy in the `ordering` run, and its bad case |
| `make check-floorplan LEVEL=hilo_slice` | the floorplan and scan target check on a placed database |

`build/` holds every result and is never committed. Stages are rebuilt when the content of their inputs changes, and the thread count (`THREADS`, 8 by default) is one of those inputs, since the placer and router give other results with other counts: call the flow targets with one count throughout. The own-check targets read what is built and build nothing.
