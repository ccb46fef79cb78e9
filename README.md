# Hilo-RMAP

Hilo-RMAP is the stage-2 invalidation reverse mapper of a server SMMU. For every stage-2 leaf that the TLB has used, it keeps the list of combined stage-1/stage-2 entries built from that leaf. A stage-2 TLBI by IPA then invalidates just those entries instead of the whole VMID, and each CMD_SYNC completes only after they have left the block. It is built in ASAP7 at 900 MHz as eight hardened slices (`hilo_slice`, five 256x64 SRAM macros each) stacked in one column under a top level (`hilo_top`), with staggered-clock scan in functional, shift and capture modes.

![Routed slice](runs/slice_final_5.png) ![Routed top](runs/top_final_3.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review table is [doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/).

**The design is not signed off.** `make signoff` has taken both levels from RTL to GDS in a clean checkout and judged them with `signoff` in `func`, `shift` and `capture` (slice_final_5 and top_final_3). The slice gives SIGNOFF PASS. The top meets functional setup and hold, DRC, LVS, routing, scan through every chain and the static drop, and its sign-off stays open on slew of the static `test_mode` nets and on shift and capture hold at the APB inputs. Flat timing misses the 100 ps skew target. Each miss is listed in `signoff/pending` with its figure and cause.

**RTL freeze.** The RTL of both levels is frozen at commit e17f992, the last RTL change (test mode takes the reset out of the output handshake, from the shift-mode path `rst_n` to `inv_valid` in top_final_1's sign-off). Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Figures come from the runs named beside them, all at `FWD_DEPTH` 11. The bench, slice and top figures are from `signoff run --record` on slice_final_5 and top_final_3 (`runs/signoff.csv`), and the rest from the run records in `runs/`. slice_final_5 has byte for byte the netlist of slice_final_4.

| target | specification | measured | run |
|---|---|---|---|
| first invalidation, uncontended TLBI | at most 12 cycles | 12 | bench `latency`, top_final_3 |
| nodes walked per slice | at least 98 per 100 cycles | 98.6 | bench `workload`, top_final_3 |
| fills alone into one slice | at least 495 per 1,000 cycles | 500 | bench `fill_rate`, top_final_3 |
| fill-with-evict pairs into one slice | stated | 170.7 per 1,000 cycles | bench `fill_rate`, top_final_3 |
| placed cells, eight slices and the top | about 183,000 | 182,448 at placement (8 x 19,886 + 23,360); 209,652 in the final block with hold and tree buffers | slice_place_8, top_place_6, top_final_3 (`check-slvt`) |
| slice setup and hold, every mode and corner | met | setup +4.1 ps, hold +1.5 ps | slice_final_5 (signoff) |
| slice's own clock tree | at most 200 ps | 218.5 ps from the pin, skew 34.5 ps | slice_final_3 |
| slice static drop at the workload | 0.4% | 0.398% | slice_final_5 (signoff) |
| slice static drop, own map | 0.4% | functional peak 0.333%, shift peak 0.280% | slice_final_5 (`check-ir`) |
| slice DRC, LVS, routing | clean | clean (LVS traces metal to the cells' pins; the kit has no LVS deck) | slice_final_5 (signoff) |
| scan chains | at most 400 flops, within 10% | 371 to 372 in a slice, 374 at the top, 0.8% apart over all 74 | top_final_3 (`check-final-chains`) |
| scan shift through every chain, final netlists | all chains | all 74 pass | top_final_3 (`check-scan-shift`) |
| four-state reset simulation, final netlists | no control output unknown | passes | top_final_3 (`check-reset`) |
| slice starting utilisation | 53% | 53.3% | top_final_3 (`check-final-floorplan`) |
| channels between slices | at most 10 um | 5.15 um | top_final_3 (`check-final-floorplan`) |
| top die | | 220.32 x 725.76 um | top_final_3 |
| `clk` to a slice clock pin | at most 350 ps | 212 ps (tree stage estimate) | top_final_3 |
| `test_clk` to a slice clock pin | at most 450 ps | 415 ps to `u_slice7` (routed, top only) | top_final_2 |
| top setup and hold, functional | met | setup +17.0 ps, hold met at every corner | top_final_3 (signoff) |
| top hold in shift and capture | met | -14.5 ps at the APB inputs (FF), -8.1 ps (TT), removal -1.0 ps | top_final_3 (signoff) |
| insertion delay across the hierarchy | 600 ps func, 700 ps shift | 436.5 ps func; 632.2 to 647.2 ps shift and capture | top_final_3 (flat timing) |
| clock skew across the hierarchy | at most 100 ps | 124.7 ps func, 152.5 ps shift, 155.6 ps capture | top_final_3 (flat timing) |
| SLVT share over the block | at most 32% | 28.09% (30.1% in the slice, 14.3% at the top) | top_final_3 (`check-slvt`) |
| top static drop at the workload | 2.0% | 1.44% VDD (own map: 1.63% functional, 1.25% shift) | top_final_3 (signoff) |
| top DRC, LVS, routing | clean | clean | top_final_3 (signoff) |
| mutants caught | 85% of 30, 70% of 20 in control | top 86.7% and 90%; slice 90% and 85% | top_final_3, slice_final_5 (signoff) |
| coverage | 90% of lines and branches | passes on both levels | top_final_3, slice_final_5 (signoff) |

## Closed and open

Closed in this state of the design:

- The specification, the interface and the review table (DR-1 to DR-19), and the two Murphi models (`make model`).
- The RTL of both levels at full size, frozen; all eleven bench runs pass on the RTL and on the final slice netlist.
- Scan stitching after global placement at both levels; all 74 chains shift, capture and shift on the final netlists.
- The slice from RTL to GDS with SIGNOFF PASS in all three modes, reproduced byte for byte by `make signoff` in a clean checkout (slice_final_5).
- The whole `make signoff` on both levels from an empty build folder (top_final_3).
- The top's own clock trunks (slice pins 210 ps from `clk` and 415 ps from `test_clk`), the east branch through the channel between `u_slice3` and `u_slice4`, and the stronger top grid.

Open, each listed in `signoff/pending`:

- The slice's own clock tree, 218.5 ps against 200 ps.
- Slew on the static `test_mode` nets to the clock muxes at the slice pins, up to 1.083 ns on 84 pins. The ECO's slew repair runs on the placement estimate, with `test_mode` held by case analysis.
- Shift and capture hold at the APB inputs (-14.5 ps at FF, -8.1 ps at TT) and removal at the APB reset synchroniser (-1.0 ps).
- Flat timing: skew of 124.7 ps in `func` and about 155 ps in the test modes, and hold of -36.1 ps from `scan_in[68]` in shift at the fast corner, not yet traced.
- Four forwarding-buffer mutants survive through the top; the bench passes the bar with one to spare.

## Building and testing

Required tools: `signoff` (the project's sign-off command, which judges every check), OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and KLayout. `make model` also needs Debian's `rumur`.

The test command, which CI runs through `.ci/run`:

    make ci

It checks the lock, runs the testbench and the mutants through `signoff run --only lock,design,bench,mutants` on both levels, takes the slice through global placement (stopping on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), holds the placed slice to the floorplan and scan targets, and runs `signoff run --early` on both levels.

Other targets:

| target | what it builds |
|---|---|
| `make slice` | the slice to GDS (`slice-synth`, `-floorplan`, `-place`, `-cts`, `-route`, `-final`) and its abstract |
| `make top` | the top to GDS on the slice abstract (`top-synth` to `top-final`) |
| `make signoff` | both levels to GDS, `signoff run --record` on each, then the project's own checks |
| `make views` | the hand-off views of both levels in `build/views/` |
| `make model` | the two Murphi models and their deliberate-fault variants |
| `make check-floorplan LEVEL=hilo_slice` | the floorplan and scan target check on a placed database |

`build/` holds every result and is never committed. Stages are rebuilt when the content of their inputs changes, and the thread count (`THREADS`, 8 by default) is one of those inputs, since the placer and router give other results with other counts: call the flow targets with one count throughout. The own-check targets read what is built and build nothing.
