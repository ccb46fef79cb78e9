# Hilo-RMAP

Hilo-RMAP is the stage-2 invalidation reverse mapper of a server SMMU. For every stage-2 leaf that the TLB has used, it keeps the list of combined stage-1/stage-2 entries built from that leaf. A stage-2 TLBI by IPA then invalidates just those entries instead of the whole VMID, and each CMD_SYNC completes only after they have left the block. It is built in ASAP7 at 900 MHz as eight hardened slices (`hilo_slice`, five 256x64 SRAM macros each) stacked in one column under a top level (`hilo_top`), with staggered-clock scan in functional, shift and capture modes.

![Placed slice](runs/slice_place_7.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review table is [doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/).

**The design is not signed off.** Both levels are placed; clock trees, routing, GDS and full sign-off have not been run at either level yet.

## Targets and results

Figures come from the runs named beside them, all at `FWD_DEPTH` 11. The bench figures are from `signoff run signoff/hilo_top.toml --only lock,design,bench` at commit b35942b and again after the head-merge change; the placement and clock-tree figures are from the run records in `runs/` (runs.csv names each run's RTL). Placement timing uses ideal clocks, the slow corner, 5% derates and the setup uncertainty, and the top is timed on the abstract of the placed slice, so its figures are estimates.

| target | specification | measured | run |
|---|---|---|---|
| first invalidation, uncontended TLBI | at most 12 cycles | 12 | bench `latency` |
| nodes walked per slice | at least 98 per 100 cycles | 98.6 | bench `workload` |
| fills alone into one slice | at least 495 per 1,000 cycles | 500 | bench `fill_rate` |
| fill-with-evict pairs into one slice | stated | 170.7 per 1,000 cycles | bench `fill_rate` |
| placed cells, eight slices and the top | about 183,000 | 182,448 (8 x 19,886 + 23,360) | slice_place_8, top_place_6 |
| slice worst setup slack at placement | no worse than -56 ps | +6.9 ps | slice_place_8 |
| walker loop (bank data to next address) | one cycle | +158.2 ps of slack | slice_place_8 |
| slice after its clock tree, slow corner | setup and hold met | setup +0.4 ps, hold +4.0 ps | slice_cts_1 |
| slice's own clock tree | at most 200 ps | 241.4 ps, skew 69.9 ps | slice_cts_1 |
| top worst setup slack at placement | no worse than -56 ps | +541.0 ps (estimate) | top_place_6 |
| slice starting utilisation | 53% | 53.2% | CI floorplan check |
| slice outline | 2:1 | 162.36 x 81.13 um | CI floorplan check |
| channels between slices | at most 10 um | 5.27 um | top_place_6 |
| scan chains | at most 400 flops, within 10% | 372 a chain in a slice, 375 at the top | floorplan check |
| top die | | 220.32 x 725.76 um | top_place_6 |
| setup and hold in every mode, skew and insertion across the hierarchy | 100 ps skew, 600 ps and 700 ps | not run | |
| SLVT share of cells | at most 32% | 33.5% over the block (36.1% in a slice, 15.2% at the top), at placement | slice_place_8, top_place_6 |
| mutants caught | 85% of 30, 70% of 20 in control | top 76.7% and 85%; slice 90% and 85% | `signoff run --only mutants` |
| static IR drop | 0.4% slice, 2.0% top | not run | |
| DRC, LVS, GDS | clean | not run | |

## Closed and open

Closed in this state of the design:

- The specification (`doc/plan.rst`), the interface (`doc/interface.rst`) and the review table (`doc/design_review.rst`, DR-1 to DR-19).
- The Murphi models of the message protocol and of the slice pipeline (`make model`, 3.2 and 4.4 million states, under two minutes each, with ten deliberate faults each caught).
- The RTL of both levels at full size and the reference model; all eleven bench runs pass on both levels.
- Constraints by mode for both levels; `signoff run --early` gives SIGNOFF PARTIAL on the placed slice and on the top's netlist.
- Both levels placed on their designed floorplans, timing met at placement on both; the slice's clock tree built with setup and hold met at the slow corner.
- Mutants through the slice's own configuration: 90% and 85%.

Open, each listed in `signoff/pending` where `signoff` judges it:

- Mutants through the top: 23 of 30 general mutants caught, against 26. Five survivors sit in the forwarding buffer's slot choice and key compares, which need nearly all eleven slots full at once, and three in test-mode clock and reset paths that a zero-delay bench cannot show at the ports.
- The SLVT share, 33.5% over the block at placement against 32%, because the flow has no Vt-swap step yet.
- The slice's own clock tree, 241.4 ps against 200 ps: one buffer level too many above the clock gates.
- Scan stitching, the top's clock trees, fast-corner hold repair, routing, GDS, the slice's routed abstract, IR drop, and every `signoff` check after placement.
- The project's own scripts for flat timing, skew and insertion delay, scan shift simulation through every chain, the four-state reset simulation and the shift IR map.
- Coverage, which joins CI at RTL freeze. The RTL is not frozen.

## Building and testing

Required tools: `signoff` (the project's sign-off command, which judges every check), OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and KLayout. `make model` also needs Debian's `rumur`.

The test command, which CI runs through `.ci/run`:

    make ci

It checks the lock, runs the testbench and the mutants through `signoff run --only lock,design,bench,mutants` on both levels, takes the slice through global placement (stopping on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), holds the placed slice to the floorplan and scan targets, and runs `signoff run --early` on both levels.

Other targets:

| target | what it builds |
|---|---|
| `make slice` | slice synthesis, floorplan, placement and its abstract |
| `make slice-cts` | the slice's clock tree and timing repair |
| `make top` | top synthesis, floorplan and placement on the slice abstract |
| `make model` | the two Murphi models and their deliberate-fault variants |
| `make check-floorplan LEVEL=hilo_slice` | the floorplan and scan target check on a placed database |

`build/` holds every result and is never committed. Stages are rebuilt when the content of their inputs changes.
