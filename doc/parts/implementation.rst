Scan, clock trees, routing and sign-off
=======================================

This part covers the flow from global placement to the hand-off views. Figures quoted here come from the run records in ``runs/``, which name the run that made them.

Scan chains
-----------

The chains are stitched right after global placement by ``flow/common/scan_stitch.tcl``, before repair and legalisation, so that the later stages buffer and repair the chain nets like any other. Stitching after the I/O placement pass instead scattered the chains (11.3 mm of chain wire in a slice against 5.1 mm).

Every ``SDF`` flop goes on exactly one chain. The script finds each flop's phase by tracing its clock back through buffers, clock gates and clock muxes to one of the nets in ``SCAN_PHASE_CLOCKS`` (at the top ``scan_ph0`` to ``scan_ph3``). In a slice there is one clock, so every chain is on the slice's phase. At the top every flop traces to ``scan_ph0``, since the core and APB clock muxes both select it in test mode. The flops of each phase are cut by position into the level's chain count from ``hilo_pkg`` and balanced within one flop, and each chain runs in narrow columns from the end nearest its ``scan_in`` pin. A synchroniser's first stage is always followed on its chain by its own second stage, so no chain ends on a first stage.

A chain may leave one phase for another only from a later phase to an earlier one, through a ``DLLx1`` lockup latch on the launching flop's clock. ``DLLx1`` is transparent while its clock is low, so it is closed during the launching phase's 625 ps pulse and passes the new bit when the pulse ends, which adds 625 ps of hold at the receiving flop. With the current chain map no chain crosses phases, and the script puts in no lockup latch. The case is exercised by a bad-input test that moves part of a slice onto a second clock.

The slice's chains end on its ``scan_out`` pins directly. The top's ten chains end on ``scan_out[64]`` to ``scan_out[73]`` through an ``AND2`` with ``test_mode``, so the ports stay low in functional mode. The script writes the chain and phase list (``scan/hilo_slice_chains.txt`` and ``scan/hilo_top_chains.txt``). These are generated files, copied from the flow's results by the placement stage, and say so in their first line.

``scripts/check_chains.tcl`` traces every chain on a database from its ``scan_in`` pin to its ``scan_out`` pin and fails on a chain over 400 flops, an imbalance over 10%, a scan flop on no chain or on two, a phase crossing without a lockup or in the wrong direction, a chain ending on a synchroniser's first stage, a trace that does not reach its port, and any difference from the chain list. ``tests/cases/scan/run.sh`` edits a stitched database in ten ways and shows the check failing on each.

Clock trees
-----------

The slice's tree is built by the tree builder with ``BUFx16f`` at a spacing of 200 um. Before it runs, each clock gate is sized by its sinks (``ICGx3`` up to 24, ``ICGx4`` up to 64, ``ICGx5`` above) and taken to SLVT, because synthesis leaves every gate at ``ICGx1`` and the tree builder pads every other branch to the slowest gated one. The macros' clock pins are taken off the clock before the tree is built and each gets its own leaf buffer afterwards, fed from the net that feeds the nearest register leaf, and placed in the rows north of its macro. Every clock buffer is then swapped to SLVT. A gated branch has six stages from the pin, and the LVT leaf buffers alone were 30 to 67 ps each.

The insertion delay of the slice's own tree is read at the slow corner, with the 5% late derate, as the latest register clock arrival less the arrival at the slice's ``clk`` pin. The 40 to 53 ps ahead of the pin is the port's driving cell in the slice's SDC, which stands for the top's tree.

At the top the trunks are built by ``flow/hilo_top/cts_prepare.tcl`` and the tree builder only makes the leaf trees below them. The clock muxes, with their ``test_mode`` inverters, are moved next to the slices' ``clk`` pins, and the core clock mux and the four phase gates next to the ``clk`` pin at mid-height on the west edge. From that pin ``clk`` runs through a root buffer to one buffer at the middle of each half of the column and then to one buffer between the two slices of each pair, with a repeater about every 95 um on the long runs, so that every slice pin is the same distance from the root. Phase *k* clocks slices 2\ *k* and 2\ *k* + 1, and its trunk follows the ``clk`` trunk's path to its pair, so the four phases reach their slice pins together in capture mode. ``test_clk`` enters at the south-west corner and runs up the west spine to the phase gates through four repeaters. Phase 0 also feeds the core clock mux beside it and runs down the spine to the APB clock mux.

The core flops are split by place into six trees below a root buffer after the core clock mux: four in the west spine, each about two slices high and fed by repeaters to the middle of its flops, and two in the east spine, north and south of the channel between ``u_slice3`` and ``u_slice4`` through which they are fed (DR-11). With three trees, each half a column high, a tree spread its own registers over 100 ps (top_final_3). The APB pins take the west half of the south edge, so the APB registers and the core side of their crossing sit in the south band, which the south tree of the west spine reaches (in top_final_2 the register file stands near the middle of the band). Clock nets route on M6 and M7 (``MIN_CLK_ROUTING_LAYER``). The tree builder makes clusters of at most 14 sinks, since the spines are only 26 um wide and clusters of 20 ran 44 um tall (65.7 ps of clock pin slew at the typical corner in top_final_5). The few core flops of the east spine south of ``u_slice2`` get a tree of their own (``east_0``), because the builder otherwise hangs them on a leaf 150 um away (122 ps in top_final_6).

The tree builder may copy a core tree's root buffer for a few outlying registers and leave the copy's net without a tree, since that net is not on its list. In top_final_2 six registers in the south band, ``frame_toggle`` among them, were clocked so at 293 ps against 437 ps for the rest, which set the flat functional skew of 143.5 ps. Hung on the nearest leaf of their tree they would be 195 ps late, since that tree's leaves all stand in the west spine, so ``flow/hilo_top/cts.tcl`` keeps each copy where the tree builder put it and pads it like a tree root.

A leaf can still take registers from two places. In top_final_10 one leaf buffer in the west spine drove nine ``u_cmd_decode`` flops 40 um north of it and five ``u_distribute`` flops 40 to 85 um south, and those clock pins read 87.2 ps at the typical corner against the 60 ps that sign-off allows; every other leaf read 30 ps or less. Before the balance, ``flow/hilo_top/leaf_split.tcl`` reads every register clock pin at the slow corner on a global route, which gives nearly the typical figure since the slew is in the wire (94.0 ps there for that leaf). A leaf over 45 ps has its sinks split at the widest gap along the longer side of their box, and each sink of the group farther from the leaf buffer joins the nearest other leaf of the same clocks within 30 um that has fewer than 16 sinks, so it takes that leaf's latency. Only sinks with no such leaf get a clock buffer of their own at their centre. The leaf is read again after each round, up to three. The driver stays where the tree builder put it: the build of top_final_11 moved it to the sinks it kept, which took the copied core root 38 um along the south band and left its input at 416.6 ps of slew, and that build was made before this change. With the driver left in place, top_final_13 reads 239.2 ps on its worst pin at the slow corner and 29.5 ps on its worst register clock pin at the typical one. A first version gave every far group its own buffer, which met the slew but clocked those flops 70 ps after the tree's mean (runs/top_leaf_trials_11.rst).

After the tree builder, ``cts.tcl`` balances the trees against the slices. A slice's registers are taken to be clocked at its pin arrival plus the mean of its abstract's ``min_clock_tree_path`` and ``max_clock_tree_path``. Each core tree, and each copied root, is padded with ``BUFx2`` cells ahead of its root until the mean arrival of its registers at the slow corner meets the slices', with ``test_mode`` held low, and the phase 0 path to the APB clock mux is padded the same way with ``test_mode`` high. Arrivals are read after a global route, because the placement estimate put the long runs about 70 ps late. The balance takes three passes (``flow/common/clock_pads.tcl``). A pad's delay depends on the slew into the root, so the first pass places 60% of the estimate and each later pass counts with the delay that the root's own pads gave. The core trees are also padded on the phase 0 leg of the core clock mux against slices 0 and 1 in test mode, where that leg is not already late. Timing repair from the tree on then reads the functional SDC, because with the phase clocks loaded at both corners the repair chased hold failures into the slices that neither corner has alone.

The same script repeats the static nets along the column. A net that the functional mode holds constant gets no repair from the flow, whose repair constraints hold ``test_mode`` low, and in top_final_3 the ``test_mode`` nets ran the height of the column from one buffer to 1.08 ns of slew. Each such net that spans more than 150 um, found by case analysis in the tree stage, gets a ``BUFx4`` repeater in the west spine at every slice band, and its sinks east of the slices one in the east spine.

Routing and corners
-------------------

From placement on the flow loads the slow and the fast corner, repairs setup at the first and hold at the second with a 5 ps hold margin, aims 20% inside the slew and capacitance limits at the top, and routes with signal layers M2 to M6 in the slice and M2 to M7 at the top.

The slices block M1 to M6 and M7 runs north to south, so every wire between the two spines crosses the column in a channel, about 162 um without a row for a repeater. Left to itself the global router took the first free horizontal layer, and in top_final_5 36 of the 54 crossings ran on M2 at about 46 ohm/um, up to 6.9 kohm and 0.60 ns of slew at sign-off. ``flow/hilo_top/channels.tcl`` therefore closes M2 and M4 in every channel, two microns into the slices on either side, before each global route of the top and each ECO reroute, so the crossings take M6 at about 12 ohm/um. The channels are found from the placed slices. In the global route of top_final_6 all 53 crossings ran on M6, and the worst slew at sign-off fell from 0.60 to 0.35 ns.

A crossing on M6 still read 4.3 kohm and 47 fF in sign-off's slow SPEF, and about half of that resistance was in the jogs at its ends. The placement estimate sees a crossing as a straight wire, so ``repair_design`` put a buffer halfway along each one, over the column, and legalisation took it to a spine 35 to 50 um from the channel that the router then used. The ECO therefore puts a cell at both mouths of the channel nearest each crossing (``flow/hilo_top/crossings.tcl``). A buffer that drives the crossing alone, or receives it alone, is moved there, and otherwise a buffer is inserted. The mouth-to-mouth runs are then kept out of ``repair_design``, and their slew is judged on the extraction. M6 has only the widths 0.032 and 0.16 um in the technology, so a wider rule would take five tracks a crossing, and the mouths were tried first.

The placement estimate also lumps a long net's wire into one load, which hides the slew that builds up along it. A single-load net on one side of the column that is at least 60 um long and reads over 0.2 ns on the extraction therefore gets a buffer halfway along. A clock net gets a clock buffer halfway to such a load when the load is not a register clock pin, such as the copied core root in the south band, which the trunk fed over 361 um (0.361 ns on the routed database of 56f79cd).

In the slice the same build-up sits on the scan enable's distribution: on slice_final_8's global route the far loads of a BUFx16f's 43-load net read 246 ps at the fast corner with 37 ps at the driver, past the 20% margin that ``repair_design`` keeps at the driver, and 11 pins ended over 250 ps at FF on the extraction. A routed slice cannot take a buffer afterwards, since a detailed route started again on it stops on a pin without an access point (DRT-1231) even with nothing changed (runs/slice_split_trials_9.rst). The slice's post-global-route step, ``flow/hilo_slice/grt_split.tcl``, therefore gives each net with a load pin over the margin a buffer halfway between its driver and the centroid of those pins, which then drives them, and reroutes the new nets globally before detailed routing. A net fed through an input that is itself over the margin waits for the next round, up to three. In the trial on slice_final_8's global route it split two nets and left no load pin over 200 ps.

After global routing ``flow/common/report_route.tcl`` writes the walker loop, the worst paths and the slack at each corner.

ECO
---

``flow/common/eco.tcl`` is the last stage on the routed database, run as a script from the extracted SPEF at both corners. It first changes Vt only, since ASAP7's flavours share one footprint and a swap needs no new placement or routing. Cells on failing setup paths go to SLVT first. Then SLVT cells with at least 30 ps of setup slack go to LVT in batches of up to 400, most slack first, and a batch that takes setup below the slack left after the first step is undone, until 30% of the cells are SLVT. The level's own changes, if any, are in ``flow/LEVEL/eco.tcl``. The slice's ECO times the functional SDC, the mode in which its sign-off setup is tightest, on its own extraction: with the flow SDC, in which ``scan_en`` is free, the Vt step took a ``scan_en`` path that sign-off never times (-41.3 ps on slice_final_8) as its floor. The stage writes the final database, DEF and netlist, and the GDS is streamed from that DEF.

Every ECO session reads parasitics extracted from the database it starts from by ``flow/common/extract.tcl``, which sets the platform's cut resistances first (17.2 ohm for V1 to V3, 11.8 for V4 and V5, 8.2 for V6 and V7, 6.3 for V8). The technology LEF has none, so an extraction without them has every via at zero ohms. With the flow's own SPEF of the routed stage, which also predates the ECO, the top's shift hold at the APB inputs read 25 ps better than at sign-off (top_final_3), and a session on sign-off's own SPEF reproduced sign-off to the picosecond.

The top's ECO is driven by ``flow/hilo_top/eco.sh`` in rounds, each timed on a fresh extraction. A round starts with the functional pass, ``flow/common/eco.tcl`` with the top's own ``eco.tcl``, because its clock and crossing buffers move test-mode hold too. That pass runs the Vt step, renames any net that carries a cell's name, takes the driver of each pin over its slew limit on the extracted parasitics to a stronger size, repairs slew on the placement estimate (``repair_design`` buffers nothing once a SPEF is read), and then setup by sizing alone and hold on the extracted parasitics. Each repair is placed with the other cells held still, and the nets of new, moved or resized cells are routed again incrementally (``eco_reroute.tcl``). The new nets carry no extracted parasitics in that session, so its setup reads better than the rerouted database does (+7.0 ps against -30.5 ps in top_final_6's first round). The pass therefore extracts the rerouted database and runs the Vt step once more on that extraction, which needs no new routing (``eco_settle.tcl``).

``eco_test_hold.tcl`` then reads the shift SDC and then the capture SDC, with removal checks on, and repairs hold and removal to a 10 ps margin in each mode where one is missed, first at the fast corner and then at the typical one, each in a session of its own. The tree stage repairs against the functional SDC, in which the chains and the scan ports are held still, and with two corners loaded the phases' latency up to their gates is taken from the slow corner at the fast one too. ``eco_vt.tcl`` takes back by Vt alone the functional setup that the hold cells cost.

The last pass, ``eco_ports.tcl``, times the stream inputs 15 ps later than the functional SDC. Their budgets count from the register nearest the mean clock arrival, and this level, like its sign-off, sees only its own registers, since the slices are known by their views. Over the whole block, with the slices' registers counted, the mean lies later (398.2 ps against 390.7 ps at the slow corner on top_final_9), and flat timing there missed setup by 1.0 ps from ``fill_valid`` to ``u_distribute/fill_ready`` through the 63 ps hold cell that the shift pass had put on the port. The pass resizes cells on the paths that miss at the later budget, reroutes them and settles on the extraction as the functional pass does. ``eco_check.tcl`` then times the result in ``func`` at SS and FF and in ``shift`` and ``capture`` at FF and TT, and another round follows, up to three, while setup or hold is missed. In top_final_4 its figures equalled sign-off's.

Cells added after placement are counted by ``make report-cells`` (``scripts/cell_breakdown.tcl``), by kind and, for hold buffers, by what their chain ends on. In slice_final_5 only 8 of 2,203 hold buffers ended on a macro input and 1,521 on scan inputs, so the macro clock pins stay on the register tree's leaves rather than being taken earlier.

Hand-off views
--------------

``make views`` collects in ``build/views`` for each level the GDS (the top's with the slices merged in), the final netlists, each level's own extraction and the three SDC files. The slice has its LEF and Liberty views at the slow, typical and fast corners, and the top its LEF and views at the slow and fast corners, written by ``flow/common/abstract.tcl``. Each Liberty view is written in a session of its own from the functional SDC with the driving cells muted, so that the fast view keeps the fast clock-to-output and the level above sees hold as it is. The chain lists go to ``scan/``, and after the own checks ``make views-ir`` adds the drop maps of both levels at the functional and the shift peak, as data and picture. The SRAM has only a typical view, so the slice's slow and fast views are estimates for the paths through its macros.

The project's own checks
------------------------

``make signoff`` runs ``signoff`` on both levels and then these scripts, each of which fails when it cannot run. The bad-input cases are in ``tests/cases/``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - target
     - what it checks
   * - ``check-final-floorplan``
     - utilisation, outline, macro orientation and row, keep-outs, channels, pin sides, routing layers and scan flops on both final databases
   * - ``check-final-chains``
     - every chain traced on both final databases against its chain list, with the balance across the block
   * - ``check-scan-shift``
     - shift, capture and shift through all 74 chains on the final netlists of the top and its slices, driven from ``test_clk`` through the phase gates
   * - ``check-reset``
     - four-state Icarus simulation from an unknown start, each reset at its minimum length, no control output unknown afterwards
   * - ``check-bist``
     - the memory test started and read through APB on the final netlists of the top and its slices, with a monitor at every macro's pins
   * - ``check-dr14``
     - functional mode on the final netlists with ``test_clk`` stopped, from three random start states of every flop, with every SE net watched
   * - ``check-flat``
     - flat timing of the top and its eight slices with each level's own extraction, setup at the slow and hold at the fast corner in every mode, skew (100 ps, the spread of the late arrivals and that of the early ones over every register of the clocks that reach the slices, each taken in one analysis, the larger judged; the earliest early arrival against the latest late one is reported beside it) and insertion delay (600 ps functional, 700 ps shift), a phase's insertion counted from ``test_clk``. It fails on a loaded driver without parasitics, names the earliest and latest register of each clock, and reads the clock gates without their ``when`` condition, which OpenSTA applies wrongly where SE is held at 1
   * - ``check-slvt``
     - SLVT share of the cells over the block, at most 32%
   * - ``check-ir``
     - static drop at the functional peak (the cells at the toggle rate that gives the workload's sign-off power, each macro at 3 mW) and at the shift peak (every register at 0.5, each macro at 0.2 mW), 0.4% in a slice and 2.0% at the top, with a map of each rail. The top is fed at the sign-off bump points and draws each slice as one block at its own run's figure
