# Hilo-RMAP

Hilo-RMAP is the stage-2 invalidation reverse mapper of a server SMMU. For every stage-2 leaf that the TLB has used, it keeps the list of combined stage-1/stage-2 entries built from that leaf. A stage-2 TLBI by IPA then invalidates just those entries instead of the whole VMID, and each CMD_SYNC completes only after they have left the block. It is built in ASAP7 at 900 MHz as eight hardened slices (`hilo_slice`, five 256x64 SRAM macros each) stacked in one column under a top level (`hilo_top`), with staggered-clock scan in functional, shift and capture modes.

![Routed slice](runs/slice_final_12.png) ![Routed top](runs/top_final_14.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), what an integrator needs is in [doc/integration.rst](doc/integration.rst), and the review table is [doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/).

**Current build.** top_final_14 (runs/top_final_14.rst) is one `make signoff THREADS=8` in a clean clone of 658ae4f into an empty build folder, without a restart, in 300 minutes. The clone was fast-forwarded to 2cb8416 before the sign-off runs, which changes only the testbench, documents and models, so no stage ran again. The make's record runs give SIGNOFF PASS on both levels (27 checks on `hilo_slice`, 28 on `hilo_top`, the lock not applicable in the build's clone), and every own check passes. `signoff run --release` gives SIGNOFF PASS on `hilo_slice` (29 checks with the lock), and the top's release run did not finish in this build. One item stays open and is listed in `signoff/pending`: the slice's own clock tree, 202.6 ps against the plan's 200 ps. The testbench gained two checks after that build (the scan run's changes of `scan_en` at each edge of a frame and the `commands` run's merge turns), with the RTL unchanged. Its record runs therefore read the bench before them, and only `signoff run --only lock,design,bench,coverage,mutants` on `hilo_top`, which passes, and CI have run the new bench; the netlist simulations of sign-off have not. Release 1.0 is the earlier build top_final_13 of commit 087e24e (runs/release_1.0.rst), of the RTL before the changes below.

**RTL freeze.** The RTL of both levels was frozen at commit e17f992, and changed since for the DR-20 fix (66f41b1) and at 658ae4f: the overflow flag holds until the next initialisation, a probe in a slice's boundary register can be taken early on a registered stamp compare, and the macros are disabled while `scan_en` is high. Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Figures come from the runs named beside them, all at `FWD_DEPTH` 11. Slice and top figures are from top_final_14 (its slice is slice_final_12), from `signoff run --record` in that build (`runs/signoff.csv`) and its own checks, where that build gave them, and from earlier runs otherwise, which the run column names.

| target | specification | measured | run |
|---|---|---|---|
| first invalidation, uncontended TLBI | at most 12 cycles | 12 (10, 11 and 12 for a 4 KB, 2 MB and 1 GB match, over 120 placements of the TLBI's probes) | bench `latency`, top_final_14 (signoff) |
| nodes walked per slice | at least 98 per 100 cycles | 98.6 | bench `workload`, top_final_14 (signoff) |
| fills alone into one slice | at least 495 per 1,000 cycles | 500 | bench `fill_rate`, top_final_14 (signoff) |
| fill-with-evict pairs into one slice | stated | 170.7 per 1,000 cycles | bench `fill_rate`, top_final_14 (signoff) |
| placed cells, eight slices and the top | about 183,000 | 183,278 at placement (8 x 19,900 + 24,078); in the final block 2,204 hold and 598 clock cells a slice and 854 hold and 433 clock cells at the top, 207,396 cells without taps and ties | top_final_14 (`report-cells`) |
| slice setup and hold, every mode and corner | met | setup +3.5 ps, hold +5.2 ps | slice_final_12 (signoff) |
| slice's own clock tree | at most 200 ps | **missed**: 202.6 ps from the pin at the slow corner with the pin at 100 ps (abstract's clock-tree path; listed in `signoff/pending`) | slice_final_12 |
| slice static drop at the workload | 0.4% | 0.165% (own map 0.160% functional, 0.074% shift) | slice_final_12 (signoff, `check-ir`) |
| slice DRC, LVS, routing | clean | clean (LVS traces metal to the cells' pins; the kit has no LVS deck) | slice_final_12 (signoff) |
| scan chains | at most 400 flops, within 10% | 372 in a slice, 374 at the top, 0.5% apart over all 74 | top_final_14 (`check-final-chains`) |
| scan shift through every chain, final netlists | all chains | all 74 pass | top_final_14 (`check-scan-shift`) |
| memory BIST through APB, final netlists | passes, fails on a stuck bit | March C- over all 40 macros passes in 2,590 cycles; the stuck-bit case fails with slice 5's flag alone | top_final_14 netlists (`check-bist`, `tests/cases/checks/netlist_sim_bad.sh`) |
| functional mode with `test_clk` stopped, random start (DR-14) | works | passes from three seeds | top_final_14 netlists (`check-dr14`) |
| four-state reset simulation, final netlists | no control output unknown | passes | top_final_14 (`check-reset`) |
| slice starting utilisation | 53% | 53.2% | top_final_14 (`check-final-floorplan`) |
| channels between slices | at most 10 um | 5.00 um | top_final_14 (`check-final-floorplan`) |
| top die | at most 160,000 um2 | 220.32 x 725.76 um (159,899 um2) | top_final_14 (signoff) |
| `clk` to a slice clock pin | at most 350 ps | 212 ps (tree stage estimate) | top_final_3 |
| `test_clk` to a slice clock pin | at most 450 ps | 415 ps to `u_slice7` (routed, top only) | top_final_2 |
| top setup, functional | met | +16.1 ps at SS (sign-off); flat timing +3.5 ps worst, +68.1 ps out of a slice and +78.3 ps into one | top_final_14 (signoff; flat timing) |
| top hold and removal, every mode | met | +5.1 ps (sign-off, every mode and corner); flat timing +5.2 ps worst | top_final_14 (signoff; flat timing) |
| slew at the top | 250 ps | 234.6 ps worst, at SS on `u_merge/wire10456/A`; no pin over | top_final_14 (signoff) |
| clock pin slew at the typical corner | 60 ps | 27.2 ps | top_final_14 (signoff) |
| insertion delay across the hierarchy | 600 ps func, 700 ps shift | 419.1 ps func, 622.9 ps shift (latest phase) | top_final_14 (flat timing) |
| clock skew across the hierarchy | at most 100 ps | 96.6 ps func and shift at the slow corner, 63.2 ps and 61.9 ps at the fast one (spread of one analysis's arrivals); 69.1 ps on top_final_13 | top_final_14 (flat timing) |
| SLVT share over the block | at most 32% | 27.83% (29.6% in the slice, 15.3% at the top) | top_final_14 (`check-slvt`) |
| top static drop at the workload | 2.0% | 1.545% at the workload (sign-off); own map 1.753% functional, 1.311% shift, fed from one bump array at a 50 um pitch | top_final_14 (signoff, `check-ir`) |
| top DRC, LVS, routing | clean | clean (LVS traces metal to the cells' pins; the kit has no LVS deck) | top_final_14 (signoff) |
| mutants caught | 85% of 30, 70% of 20 in control | top 93.3% (28 of 30) and 100% (20 of 20); slice 100% (30 of 30) and 100% (20 of 20) | top_final_14 (signoff) |
| coverage | 90% of lines and branches | top 98.0% and 95.9%, slice 97.0% and 94.3% | top_final_14 (signoff) |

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
- Slew and clock pin slew at the top: the crossings' end cells stand at the channel mouths, long nets, a multi-load net's far loads and the copied core root's clock branch are buffered halfway (`flow/hilo_top/crossings.tcl`), and no pin is over on top_final_9 (worst 0.2217 ns). Clock pin slew was missed again on top_final_10, on one leaf whose registers lay in two places; the tree stage now moves a leaf's far registers to a nearer leaf of the same clocks (`flow/hilo_top/leaf_split.tcl`, runs/top_leaf_trials_11.rst), and top_final_11 reads 31.1 ps at sign-off.
- The ECO settles setup and hold on the extraction of its own rerouted database (one round, 68 minutes on top_final_9).
- One `make signoff` from one commit into an empty build folder, without a restart (top_final_9 at c45cec7, 239 minutes).
- Flat timing at the slice boundary and flat skew: the slice views are written on propagated clocks at the pin's slew (runs/slice_views_7.rst), and top_final_9 meets setup, hold and skew across the boundary in every mode.
- `signoff run --release` gave SIGNOFF PASS on both levels of top_final_9 at 3b570ec, and every own check passed but the flat setup check. That build is of the RTL before the DR-20 fix.
- DR-20 in the RTL, with an unbounded proof that nothing leaves the fill queue and the walker starts nothing from the rise of `ENABLE` until the initialiser has run, and a slice simulation of a fill, probe and evict at each cycle around the rise (`make proofs`, `make enable-window`).
- The slice of the fixed RTL at sign-off (slice_final_9): SIGNOFF PASS, with no pin over its slew limit. The scan enable's far loads are split after global route (`flow/hilo_slice/grt_split.tcl`), where the flow's 20% margin at the driver had left the wire at 246 ps, and the slice's ECO takes its Vt floor from the functional SDC on its own extraction.
- Flat setup: +3.5 ps on top_final_10 with the ECO's stream-input pass, where top_final_9 missed by 1.0 ps on the `fill_valid` port path; every flat check passes in every mode.
- Slew at the top on every pin: the leaf split leaves the copied core root where the tree builder put it (4569c00), and top_final_13 reads 239.2 ps worst at SS, where top_final_11 had the copied root's input at 416.6 ps.
- Release 1.0: one `make signoff` from a clean clone of 087e24e into an empty build folder without a restart (top_final_13, 235 minutes), SIGNOFF PASS on both levels in the make's record runs and in `signoff run --release`, and every own check passing (runs/release_1.0.rst).
- The overflow flag holds until the next initialisation, so evicts of entries filled before it can no longer clear the flag while a dropped entry is alive. The `overflow` run checks it after five ways of emptying the map, and the message model has a fault for the old rule.
- The first invalidation is at most 12 cycles for every placement of a TLBI's three probes: the `latency` run measures 10, 11 and 12 cycles for a 4 KB, 2 MB and 1 GB match over 120 placements, where a 1 GB match whose 2 MB probe shared its slice took 13.
- The shift-peak drop analyses draw the macros at 0.2 mW, which is now true: the macro wrapper disables every macro while `scan_en` is high.
- The top is fed from one bump array at a 50 um pitch, the rails alternating, with a VSS and a VDD M9 strap under each column. top_final_14 meets the top's 2.0% share with it (1.545% at sign-off, 1.753% on the functional-peak map).
- The bench's scan run changes `scan_en` before each of the four edges of a frame, and the `commands` run checks the merge's round-robin pointer and the decoder's turn while all eight slices stream entries; a phase generator that retimes `scan_en` away from the frame's last edge and a merge pointer that stands still while beats go out now fail them (Verification, Faults that passed the tests).

Open:

- The ECO reads no violation count from the detailed router. In top_final_11 and top_final_13 its functional pass ended with 45 routing violations, which the next pass's route cleared, and in top_final_14 both passes ended with none; a last pass that left some would reach sign-off's DRC unseen. A check that reads the router's report after each pass was written and tried on a slice's global-route database, not on the ECO. It was lost with top_final_12's machine and is not in the flow.
- A routed slice cannot be rerouted: a detailed route started again on slice_final_8's routed database stopped on a pin without an access point (DRT-1231) even with nothing changed, and the cause was not traced (runs/slice_split_trials_9.rst). The slice's ECO therefore changes only Vt, and any repair that needs a new cell must come before detailed routing.
- The slice's own clock tree, 202.6 ps against 200 ps with the pin at the 100 ps that the top delivers (slice_final_12, the slow abstract's clock-tree path; 207.0 ps on slice_final_10 and slice_final_11), listed in `signoff/pending` after three attempts (SLVT clock gates, a smaller sink cluster diameter, padding each clock gate). slice_final_6 read 203.6 ps at zero pin slew.
- Flat skew on top_final_14 is 96.6 ps at the slow corner in every mode, 3.4 ps inside the limit, from `frame_toggle` to a merge queue register of the east spine (69.1 ps on top_final_13). The cause was not traced.
- `signoff run --release` on the top of top_final_14 did not finish (25 checks passed, none failed, when it was ended); the make's record run gives SIGNOFF PASS on the same build.

Open in the bench, and not sign-off items:

- Two mutants survive the draw through the top. Mutant 28, the head-slot compare, is proved equivalent (`make proofs`). Mutant 27, a key bit of forwarding-buffer slot 0, changes an output only if a node write enters slot 0 with every other slot taken, which the occupancy proof shows never happens with `ENABLE` free in every cycle. That proof runs on gated copies of the slice's pipeline with a cut model, and sign-off's own analysis does not decide the mutant, so it stays a survivor. The testbench after the release commit catches the other survivors of the release runs' draw (8, 31, 102 and 104 in the slice, 108 at the top) with the pair period, search turn, stale slot key and `ENABLE`-during-test checks (doc/parts/verification.rst).
- The enable-window proof runs with the initialiser's counter cut, so it says nothing about how long the initialiser runs. That a fill sent after the `CTRL` write completes cannot reach a slice before it holds was read from the RTL, not simulated.
- The stale slot key phase reaches its state in every slice at seed 4, which sign-off and `make cover` run, but misses it in one slice at each of the seeds 1, 12 and 28 (seeds 1 to 41 tried). The state was found with a monitor in a scratch copy of the RTL, so a change of the buffer's slot choice could move it without the bench noticing anything but the cover check. The count of a head write into slot 4 beside a node write into slot 5 lost its own bad case with that phase (the `ordering` run at seed 30 no longer misses it), so `make cover` now shows it failing only on the `latency` run, which misses every state.
- No test checks that a memory test leaves the overflow flags and counts as they were, and none reaches a drop count saturated at 2,047. Both Murphi models start after an initialisation, so their flags never clear once set, and only the message model has evicts of entries filled before the initialisation.
- The shift pass of the ECO puts about 500 hold buffers on met scan links inside `u_distribute`, `u_merge` and `u_cmd_decode` to reach its 10 ps margin (runs/top_final_9.rst). It repairs no miss there, and a smaller margin on scan inputs was not tried.

Changed in the checks: the flat skew is now the spread of the late arrivals and of the early ones, each from one analysis, over every register of the clocks that reach the slices. The old figure, the earliest register's early arrival against the latest one's late arrival, counted the 5% derates and the Liberty's min-max capacitance range as skew, and is still printed beside it.

## Building and testing

Required tools: `signoff` (the project's sign-off command, which judges every check), OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and KLayout. `make model` also needs Debian's `rumur`.

The test command, which CI runs through `.ci/run`:

    make ci

It checks the lock, runs the testbench, coverage and the mutants through `signoff run --only lock,design,bench,coverage,mutants` on both levels, runs the slice proofs (head slot, occupancy, the enable window) with their covers and bad cases, the enable-window simulation and its planted copy, the forwarding buffer's occupancy check, takes the slice through global placement (stopping on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), holds the placed slice to the floorplan and scan targets, and runs `signoff run --early` on both levels.

Other targets:

| target | what it builds |
|---|---|
| `make slice` | the slice to GDS (`slice-synth`, `-floorplan`, `-place`, `-cts`, `-route`, `-final`) and its abstract |
| `make top` | the top to GDS on the slice abstract (`top-synth` to `top-final`) |
| `make signoff` | both levels to GDS, `signoff run --record` on each, then the project's own checks, the IR maps into the views and the cell count |
| `make views` | the hand-off views of both levels in `build/views/` (LEF, Liberty per corner, netlists, SPEF, GDS, SDC per mode, chain lists) |
| `make report-cells` | cells added after placement, per level and kind |
| `make model` | the two Murphi models and their deliberate-fault variants |
| `make proofs` | the slice proofs (head slot, occupancy with `ENABLE` free, the enable window), their covers and their bad cases |
| `make enable-window` | the slice simulation of a fill, probe and evict at each cycle around the rise of `ENABLE`, then on a planted copy that must fail |
| `make cover` | the forwarding buffer's occupancy in the `ordering` run, and its bad case |
| `make check-floorplan LEVEL=hilo_slice` | the floorplan and scan target check on a placed database |

`build/` holds every result and is never committed. Stages are rebuilt when the content of their inputs changes, and the thread count (`THREADS`, 8 by default) is one of those inputs, since the placer and router give other results with other counts: call the flow targets with one count throughout. The own-check targets read what is built and build nothing.
