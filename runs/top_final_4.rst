Own extraction, shift-hold rounds and column repeaters: top_final_4
====================================================================

top_final_4 is the top rebuilt from synthesis on the slice of slice_final_5, whose abstract was written again from the slice's own extraction. It was built at eight threads in the checkout of the previous clean run, from commit 63f7c95, and judged by ``signoff run signoff/hilo_top.toml`` without ``--record``. It took 55 minutes from synthesis to the routed database and 50 minutes for the ECO.

.. image:: top_final_4.png
   :width: 240

Why sign-off and the ECO disagreed
----------------------------------

Sign-off extracts its own parasitics with the cut resistances of the platform's correlation file (17.2 ohm for V1 to V3, 11.8 for V4 and V5, 8.2 for V6 and V7). The technology LEF has none, so the flow's SPEF of the routed stage has every via at zero ohms, and it also predates the ECO. An OpenROAD session on top_final_3's final database with sign-off's own SPEF, sign-off's shift SDC and the fast libraries reproduced sign-off to the picosecond, while the same session with the flow's SPEF had read the ECO's +10 ps.

.. code-block:: text

   session on sign-off's SPEF      hold -14.5 ps  apb_paddr[6] -> u_apb_regs/request_word[4]/D
                                   removal -1.0 ps  apb_presetn -> u_apb_reset_sync/reset_sync_first_n
                                   scan_in[68] -> u_distribute/queue_entries[0][155]/SI  +5.6 ps
   sign-off, top_final_3           hold -14.478 ps, removal -1.016 ps

The same SPEF is what the flat check had read. It left 2,633 drivers without parasitics, the nets that the ECO had routed again among them, which gave the -36.1 ps at ``scan_in[68]``. On the final databases' own extraction that path meets hold, and the flat shift hold of top_final_3 reads -11.4 ps at the APB inputs (-7.7 ps once the clock gates are read without their enable condition, as below).

Three further differences between the ECO session and sign-off were found on the way. Removal checks are off in an OpenROAD session until ``sta::set_recovery_removal_checks_enabled`` turns them on, so no pass had ever seen the APB reset synchroniser. Sign-off reads a SPEF whose divider is ``|``, and a pad inserted by path name had been named with its module's path twice, so no timer found the APB clock pads in a SPEF with ``/``. And sign-off reads the clock gates' CLK to GCLK arcs without their ``when`` condition, which matters where the test modes hold SE at 1 (the slice's gated flops in flat shift timing), not at the top alone, where both readings gave the same slack.

Changes
-------

- ``flow/common/extract.tcl`` extracts a database with the platform's cut resistances. The top ECO (``flow/hilo_top/eco.sh``) times every pass on a fresh extraction. A round repairs shift hold at the fast corner and then at the typical one, each in a session of its own, then runs the functional pass, and checks both modes at SS, FF and TT.
- The slice abstract, the flat check, the IR maps and the views read ``final.spef`` of each level, extracted the same way.
- The test_mode inverter of each clock mux now stands beside its mux at the slice pin. Static nets over 150 um, found by case analysis of test_mode in the tree stage, get a BUFx4 repeater in the spine at each slice band (four nets, twelve repeaters).
- The core clock is cut into six trees of about two slices' height (four in the west spine, two in the east), each padded in three passes to the slices' mean arrival from the abstract's clock-tree path. The APB tree and the core trees on phase 0 are padded the same way.
- Repairs aim 20% inside the slew and capacitance limits.

The tree stage brought every tree within 14 ps of its target:

.. code-block:: text

   cts: func pass 3, core_clk_west_010615 at 414.8 ps against 413.4, 19.9 ps a pad, 0 pads
   cts: func pass 3, core_clk_west_110618 at 400.1 ps against 413.4, 19.6 ps a pad, 1 pads
   cts: func pass 3, core_clk_east_north10626 at 412.5 ps against 413.4, 19.0 ps a pad, 0 pads
   cts: apb pass 3, u_apb_clock_mux/phase0_apb_foot10601 at 598.7 ps against 600.9, 19.0 ps a pad, 0 pads
   cts: phase0_core pass 3, u_core_clock_mux/_3_ at 614.0 ps against 600.9, 22.0 ps a pad, 0 pads

Global routing had no overflow (M7 1.78%), with setup +2.9 ps and hold -6.5 ps. Detailed routing ended with 0 violations.

ECO
---

.. code-block:: text

   eco_shift: hold -37.4 ps in shift at FF before the repair        (176 hold buffers, 948 nets routed again)
   eco_shift: hold 13.3 ps in shift at TT before the repair         (no repair needed)
   vt_swap: start 3707 SLVT of 26122 cells (14.2%), setup -125.1 ps; after 32 cells to SLVT, -3.4 ps
   eco: 52 slew buffers, 5 hold buffers, 112 nets routed again
   eco_check: func SS setup -11.0 hold 19.2 slew_violations 32
   eco_check: func FF setup 176.2 hold 7.9 slew_violations 25
   eco_check: shift FF setup 596.7 hold 8.6 slew_violations 25
   eco_check: shift TT setup 474.5 hold 13.2 slew_violations 28

Sign-off
--------

Sign-off read exactly what the ECO's last check read: setup -11.032 ps at SS on one endpoint, and 32 pins over the slew limit with the worst at 0.5494 ns. Shift and capture hold are met at every corner, and so is removal.

.. code-block:: text

   OPEN  slack       setup/func/SS: -0.011032 ns, fill_valid to u_distribute/fill_ready/D; 1 of 8490 endpoints
   OPEN  electrical  slew/func/SS: 32 pins over; worst wire10556/A 0.5494 ns, u_distribute/wire10345/A 0.4732 ns
   FAIL  record      setup_slack_ns -0.011032, recorded as 0.017024 (no --record in this run)
   PASS  26 others, DRC, LVS, routing, IR, clocks, crossings, equivalence and gate-level scan among them

The remaining slew misses are no longer the test_mode nets (the worst of those is now 0.285 ns, at slice 3's mux, inside the driver's own band). They are nets between the west and the east spine. The slices block M1 to M6 and M7 runs north to south, so a net between the spines crosses in a 5.15 um channel between two slices, on M2 to M4, with no rows there for a repeater. net10556 has 7.5 kohm and 41 fF on 210 um. A stronger driver does not help such a net. Rows or wider channels at the crossings, or these nets on M6, are the next change.

The setup miss is the fill_valid port path to ``u_distribute/fill_ready``. Its budget counts from the registers' mean arrival, 389.6 ps, and the capturing register is clocked at 350.4 ps, while three BUFx2 and BUFx3 repair buffers drive long wires on the way (105.6 and 120.6 ps each). The functional pass now repairs setup by sizing on the extracted parasitics, and sizes up the drivers of pins over the slew limit, for top_final_5.

Flat timing
-----------

On both levels' own extraction (the checks of this commit, not ``make``):

.. code-block:: text

   func slow     setup -29.3 ps (fill_valid); insertion 436.9 ps; skew 130.0 ps,
                 earliest frame_toggle at 306.9 ps, latest u_slice1/u_walker/last_record[33] at 436.9 ps
   shift fast    hold +1.7 ps (inside u_slice5, to a scan input); skew 119.1 ps
   shift slow    setup +218.6 ps; insertion 623.2 to 627.6 ps; skew 152.1 ps
   capture fast  hold +1.7 ps

Flat hold in shift and capture is met. The skew is still missed. The earliest register is one of five in the south band that the tree builder hangs on a copy of the south-west root. A top-only session reads ``frame_toggle`` at 352.0 ps where the flat check reads 306.9 ps, and that 45 ps difference is not yet explained. The skew judged here takes the earliest arrival with the early derate and the latest with the late one, 5% each way on a 400 ps tree. The check now also prints the spread without derates, which is not judged.

Cells added after placement
---------------------------

.. code-block:: text

   CELLS hilo_top   repair  3483 -> 3695 (+212)   clock 0 -> 398   hold 0 -> 1621 (539 to scan inputs, 1082 to data, 0 to macros)
   CELLS hilo_slice repair  1774 -> 1783 (+9)     clock 0 -> 594   hold 0 -> 2203 (1521 to scan inputs, 674 to data, 8 to macros)

The slice figures are slice_final_5's. Only 8 of the slice's 2,203 hold buffers end on a macro input, so an earlier macro clock would save little. Two thirds end on scan inputs, where chain neighbours have no logic between them. The macro clocks stay where they are, and this is recorded in the implementation part. top_final_3 had 2,402 hold buffers at the top, against 1,621 here with the balanced trees.

Not run
-------

The own checks other than flat timing were not run on top_final_4, and sign-off ran without ``--record``.
