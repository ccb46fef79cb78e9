Top leaf clock slew: top_leaf_trials_11
=======================================

Trials on top_final_10's databases (its build folder, at 8 and 6 threads), to take the top's one leaf clock net over the clock pin slew limit back under it at its cause, in the tree stage. No sign-off was run on any trial; the change that came out of them (3431843) is judged by the next ``make signoff``.

The leaf
--------

top_final_10 missed sign-off's clock pin slew at the typical corner (60 ps) on five register clock pins, all on ``clknet_leaf_70_core_clk_west_1_out10791``. On its tree-stage database (``cts.odb``), with the functional SDC, the sinks of every clock net that drives a register clock pin were measured against their driver. This leaf is the only one with a sink more than 46 um from its buffer::

     94.2 clknet_leaf_70_core_clk_west_1_out10791    14 BUFx16f_ASAP7_75t_SL   17.4 x  129.3
     45.2 clknet_leaf_31_core_clk_east_south_out10801 14 BUFx16f_ASAP7_75t_SL  10.2 x   45.6
     45.2 clknet_leaf_12_core_clk_west_2_out10792    14 BUFx16f_ASAP7_75t_SL    5.5 x   59.1

(farthest sink from the buffer in um, the net, its sinks, the buffer, the sinks' box in um). The leaf buffer stands at (10.9, 290.9) um with nine ``u_cmd_decode`` flops 40 um north of it and five ``u_distribute/queue_entries[0]`` flops 40 to 85 um south. The slew at its clock pins, at the typical corner:

.. list-table::
   :header-rows: 1

   * - parasitics
     - leaf_70 worst
     - next leaf
   * - placement estimate, clock wires on M7
     - 79.4 ps
     - 27.5 ps
   * - routed extraction (``final.spef``)
     - 87.2 ps
     - 29.6 ps

At the slow corner on a global route of the tree-stage database it read 94.0 ps. The sign-off figures were 89.8 ps slow, 87.2 typical and 87.0 fast on the extraction, so the slew is in the wire, and the tree stage, which loads the slow and fast corners, can judge it at the slow one.

First version: a buffer for the far sinks
-----------------------------------------

``flow/hilo_top/leaf_split.tcl`` at 80d0366: a leaf with a register clock pin over 45 ps at the slow corner on a global route (three quarters of 60 ps) has its sinks split at the widest gap along the longer side of their box, and the group farther from the leaf buffer gets a BUFx16f (SLVT) at its centre. Without more, the near flops still read 55 ps, since the leaf buffer drove them through the far group's wire, so the leaf buffer was also moved to the centre of the sinks it keeps. Run as the tree stage on top_final_10's placement::

  leaf_split: worst register clock pin slew 94.0 ps, 2 nets over 45.0 ps
  leaf_split: clknet_leaf_70_core_clk_west_1_out10791, 5 of 14 sinks to hilo_leaf_split10814 at (19.6, 216.5) um, 83.2 um from the leaf buffer, gap 80.0 um
  leaf_split: clkbuf_leaf_70_core_clk_west_1_out10791 moved to (4.6, 331.9) um, the centre of its 9 other sinks
  leaf_split: worst register clock pin slew 42.3 ps, 0 nets over 45.0 ps

The slew was met, but the five far flops then came last in the core tree, after 115 um of wire into their buffer at 159 ps of input slew. Clock arrival at the top's ``clk`` registers at the slow corner, placement estimate, 3,757 registers::

  n 3757 mean 385.3 min 76.8 max 474.6
  late 471.9 u_distribute/queue_entries[0][0]$_DFFE_PP_/CLK
  late 474.6 u_distribute/queue_entries[0][394]$_DFFE_PP_/CLK

On top_final_10's routed database the same flops were at 400 to 408 ps and the latest register at 422.1 ps. 70 ps over the tree's mean would have gone straight into the flat skew (73.7 ps on top_final_10, target 100 ps), so this version was not built further.

Second version: far sinks to a nearer leaf
------------------------------------------

At 3431843 each far sink joins the nearest other leaf net within 30 um whose clocks (as the timer propagates them) are the same as its own and which has fewer than 16 sinks, and so takes that leaf's latency. Only sinks with no such leaf get the buffer above. Every far sink of leaf_70 had a core-tree leaf buffer 4 to 13 um away. The leaf was read again after the first round at 46.8 ps, on its nine north flops 40 um from their buffer, and a second round moved seven of them to leaves beside them::

  leaf_split: clknet_leaf_70_core_clk_west_1_out10791, 5 of 14 sinks split off (gap 80.2 um, group centre 83.2 um from the leaf buffer), 5 moved to nearer leaves, 0 without one
  leaf_split: worst register clock pin slew 46.8 ps, 1 nets over 45.0 ps
  leaf_split: clknet_leaf_70_core_clk_west_1_out10791, 7 of 9 sinks split off (gap 3.4 um, group centre 48.7 um from the leaf buffer), 7 moved to nearer leaves, 0 without one
  leaf_split: worst register clock pin slew 42.3 ps, 0 nets over 45.0 ps

The copied core root's net (``clonenet_1_core_clk_west_0_out10788``, six registers in the south band, 53.3 ps on this global route) was also over 45 ps. Its five far registers have no core leaf within 30 um, so they took the buffer, and the copied root moved to its one remaining register::

  leaf_split: 5 sinks with no leaf within 30 um to hilo_leaf_split10813 at (113.9, 7.4) um
  leaf_split: clone_1_core_clk_west_010789 moved to (191.8, 6.6) um, the centre of its 1 other sinks

After the latency balance and the stage's timing repair, the tree stage reports a worst register clock pin slew of 39.1 ps at the slow corner on the placement estimate, and the clock arrival at the slow corner reads::

  n 3757 mean 385.2 min 76.8 max 404.9
  leaf70 389.5 u_distribute/queue_entries[0][0]$_DFFE_PP_/CLK
  leaf70 391.2 u_distribute/queue_entries[0][394]$_DFFE_PP_/CLK
  leaf70 400.2 u_cmd_decode/input_command[70]$_DFFE_PP_/CLK

The stage's slack after repair was +1.0 ps setup and +4.8 ps hold on its placement estimate, as before the change (+1.0 and +4.7 in the first version's run).

Routed, second version
----------------------

The trial database was then routed by the flow's global and detailed routing and final steps (ORFS ``do-grt do-route do-finish`` at 6 threads, no ECO), extracted with ``flow/common/extract.tcl`` and timed with the kit's typical Liberty and the slice's typical view. Worst register clock pin slew a clock net, at the typical corner, the same in the functional and shift SDC::

  29.2 clknet_leaf_46_core_clk_west_1_out10791 u_distribute/queue_entries[0][585]$_DFFE_PP_/CLK
  28.6 clonenet_1_core_clk_west_0_out10788 frame_toggle$_SDFF_PN0_/CLK
  28.1 clknet_leaf_12_core_clk_west_2_out10792 u_distribute/queue_entries[1][119]$_DFFE_PP_/CLK

against 87.2 ps on top_final_10. Arrival at the ``clk`` registers, slow corner, on that extraction::

  n 3757 mean 384.9 min 75.5 max 411.6
  leaf70 384.5 u_distribute/queue_entries[0][394]$_DFFE_PP_/CLK
  leaf70 390.9 u_distribute/queue_entries[0][0]$_DFFE_PP_/CLK

where top_final_10's final database read a mean of 389.0 ps and a latest register at 422.1 ps. The ECO, sign-off and flat timing were not run on the trial.

What is not known from these trials
-----------------------------------

The placement of the next build differs, and the ECO adds hold buffers, so its sign-off decides. The threshold of 45 ps and the reach of 30 um are taken from this one database, where the next-worst leaf read 30 ps or less.

Third version: the driver stays
-------------------------------

top_final_11, built at 116c151 with the second version, missed the slew limit on one pin: ``clone_1_core_clk_west_010789/A``, the input of the copied core root, at 416.6 ps at SS on the ECO's last extraction. The leaf split had moved that copy from (152.6, 7.3) um to its one remaining register at (191.2, 6.5) um, so the trunk net that feeds it from a repeater at (20.0, 242.7) um in the west spine ran about 407 um. The ECO's long-net split buffered a pad on that net (368 um, 0.266 ns at ``clone_1_core_clk_west_010789_pad10833/A``) but not the copy's own input. The driver now stays where the tree builder put it. The tree stage run again on top_final_10's placement (6 threads) with that change::

  leaf_split: clonenet_1_core_clk_west_0_out10788, 5 of 6 sinks split off (gap 77.3 um, group centre 39.6 um from the leaf buffer), 0 moved to nearer leaves, 5 without one
  leaf_split: 5 sinks with no leaf within 30 um to hilo_leaf_split10813 at (113.9, 7.4) um
  leaf_split: clknet_leaf_70_core_clk_west_1_out10791, 5 of 14 sinks split off (gap 80.2 um, group centre 83.2 um from the leaf buffer), 5 moved to nearer leaves, 0 without one
  leaf_split: clonenet_1_core_clk_west_0_out10788 has 1 sinks and one driver, left alone
  leaf_split: clonenet_1_core_clk_west_0_out10788 still at 45.7 ps after 3 rounds

The copy stays at (152.6, 7.3) um with its pads beside it, as on the builds before the leaf split, and its one remaining register, 38 um away, reads 45.7 ps at the slow corner on the global route (31.5 ps worst register clock pin on the placement estimate after the stage's repair). The latest ``clk`` register reads 404.9 ps at the slow corner against a 385 ps mean, as with the second version. This version has not been routed or signed off.
