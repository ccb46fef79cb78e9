Build of the DR-20 RTL: top_final_10
====================================

``make signoff THREADS=8`` in a clean clone of 60e0d65 into an empty build folder, from 04:34 UTC. It stopped at 05:10 in the slice's global route on a scripting fault of the new post-global-route step (slice_final_9), and was resumed in the same folder at 29678bf at 05:12, which changes only that step. The slice reached its views at 06:08, the top its routed database at 06:51 and its final database at 08:22, after one ECO round. The clone was then brought to ad027ca, which changes only the pending list, before the sign-off runs started. So this is one build of the current RTL and flow, but not one uninterrupted make from an empty folder: it had one restart, and the stages before the restart were made at 60e0d65 from the same inputs.

Sign-off
--------

``hilo_slice``: SIGNOFF PASS in the make's record run (28 checks) and in the release run (29 checks with the lock).

``hilo_top`` in the make's record run::

  FAIL  clocks       15 of 18 items passed
        fail slew/func/TT: 87.236 ps (at most 60), u_distribute/queue_entries[0][0]$_DFFE_PP_/CLK; 5 of 3753 pins over [open: ...]
        fail slew/shift/TT: 87.236 ps (at most 60), ...; 5 of 3753 pins over [open: ...]
        fail slew/capture/TT: 87.236 ps (at most 60), ...; 5 of 3753 pins over [open: ...]
  SIGNOFF OPEN hilo_top (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +24.7 ps at SS and hold +9.8 ps at FF (every mode and corner), the worst slew 0.2391 ns at SS on ``u_merge/wire10452/A``, and the static drop 1.430% at the workload against 2.0%.

The top meets setup and hold in every mode and corner at sign-off, and no pin is over its slew limit; what it misses is the clock pin slew at the typical corner on one leaf net of the core tree's west branch, found on the ECO's last check and listed in ``signoff/pending`` (``hilo_top:clocks``) before the sign-off runs::

  eco_check: func SS setup 24.7 hold 26.9 slew_violations 0 clock_pin_slew 89.8
  eco_check: shift TT setup 530.9 hold 16.3 slew_violations 0 clock_pin_slew 87.2

  CLKSLEW {u_distribute/queue_entries[0][0]$_DFFE_PP_/CLK} 87.235657      (shift, TT, on the ECO's extraction)
  CLKSLEW {u_distribute/queue_entries[0][193]$_DFFE_PP_/CLK} 87.231842
  CLKSLEW {u_distribute/queue_entries[0][3]$_DFFE_PP_/CLK} 86.964012
  CLKSLEW {u_distribute/queue_entries[0][62]$_DFFE_PP_/CLK} 86.354424
  CLKSLEW {u_distribute/queue_entries[0][394]$_DFFE_PP_/CLK} 66.303925
  CLKSLEW net clknet_leaf_70_core_clk_west_1_out10791 driver clkbuf_leaf_70_core_clk_west_1_out10791/Y loads 14

The leaf's BUFx16f stands at (11, 291) um on the west spine and drives 14 flops: ten in ``u_cmd_decode`` at y 330 to 335 um and four ``u_distribute/queue_entries[0]`` flops at y 205 to 212 um, with 21.0 fF of wire. The tree stage put sinks 130 um apart on one leaf; top_final_9's worst clock pin was 37.0 ps. The top's placement differs from top_final_9's because the slice's views differ, and the tree's clustering followed. A clock buffer for a leaf's far sinks, in the tree stage or in the ECO as the long-net split already does for clock loads that are not register pins, is the next change. It was not tried in this session.

The ECO
-------

One round. The functional pass split 81 long nets, moved 105 repeaters to the channel mouths and inserted one, sized 8 drivers and rerouted 385 nets, then repaired hold on the extraction (18 nets). The shift pass at FF put in 465 hold buffers (hold -42.1 ps before). The stream-input pass then ran in a whole build for the first time::

  eco_ports: stream inputs' setup 4.2 ps on the SDC's 450 ps budget, -13.3 ps at 15 ps more; block setup -13.3 ps, hold 9.8 ps
  eco: 6 nets to reroute
  eco: setup -1.8 ps and hold 9.8 ps on the extraction of round1_ports_rerouted
  eco_ports: stream inputs' setup 11.4 ps at 15 ps more after the repair; block setup 11.4 ps, hold 9.8 ps

  eco_check: func SS setup 24.7 hold 26.9 slew_violations 0 clock_pin_slew 89.8
  eco_check: func FF setup 232.7 hold 9.8 slew_violations 0 clock_pin_slew 87.0
  eco_check: shift FF setup 640.8 hold 9.9 slew_violations 0 clock_pin_slew 87.0
  eco_check: shift TT setup 530.9 hold 16.3 slew_violations 0 clock_pin_slew 87.2
  eco_check: capture FF setup 936.8 hold 9.9 slew_violations 0 clock_pin_slew 87.0
  eco_check: capture TT setup 859.0 hold 16.3 slew_violations 0 clock_pin_slew 87.2

The ECO's checks read clock pin slew but decide rounds on setup and hold only, so the leaf above started no second round.

Flat timing
-----------

Every flat check passes. The worst functional setup, now inside a slice, is +3.5 ps, and the ``fill_valid`` port path that missed by 1.0 ps on top_final_9 is no longer the worst::

  FLAT_TIMING worst setup path from u_slice0/u_init/active$_SDFF_PN0_/QN to u_slice0/u_fwd_buffer/valid[5]$_SDFFE_PN0P_/D
  FLAT_TIMING setup worst slack                                   3.5 ps  limit >= 0.0  met
  FLAT_TIMING setup slack into a slice                          154.3 ps  limit >= 0.0  met
  FLAT_TIMING setup slack out of a slice                        128.6 ps  limit >= 0.0  met
  FLAT_TIMING hold worst slack                                    1.6 ps  limit >= 0.0  met
  FLAT_TIMING clock skew over clk                                73.7 ps  limit <= 100.0  met
  FLAT_TIMING insertion delay of clk                            422.6 ps  limit <= 600.0  met
  FLAT_TIMING clock skew over scan_ph0 scan_ph1 scan_ph2 scan_ph3       73.1 ps  limit <= 100.0  met
  FLAT_TIMING insertion delay of scan_ph0                       614.2 ps  limit <= 700.0  met

The worst hold, +1.6 ps, is the slice's own scan link from ``status[0]`` to ``u_fwd_buffer/g_slot[8].slot_key[2]/SI`` (+1.7 ps in the slice's sign-off). The row ``flat_setup`` is removed from ``signoff/pending``.

Other own checks
----------------

The floorplan and chain checks pass (74 chains, 371 to 374 flops, 0.8% apart), memory BIST passes on the final netlists (``BIST_RESULT`` 0x0000ff00 after 2,590 cycles), and the SLVT share is 27.91% over the block (29.7% in the slice, 15.3% at the top). Scan shift passes through all 74 chains, the four-state reset simulation passes, DR-14 passes from seeds 1 to 3, and the slice's own IR map reads 0.166% at the functional peak (VDD) against 0.4%. The own IR maps read the slice at 0.166% (functional peak, VDD) and 0.102% (shift peak, VSS) against 0.4%, and the top at 1.625% (functional peak, VDD) and 1.212% (shift peak) against 2.0%. The map pictures of this build were not committed.

Cells added after placement
---------------------------

``make signoff`` ended with its cell count::

  CELLS hilo_slice clock        0      586     +586
  CELLS hilo_slice hold         0     2304    +2304   (1636 to scan inputs, 668 to data, 0 to macros)
  CELLS hilo_slice total    21757    24681    +2924
  CELLS hilo_top   clock        0      440     +440
  CELLS hilo_top   hold         0      899     +899   (609 to scan inputs, 290 to data, 0 to macros)
  CELLS hilo_top   total    36396    37919    +1523

The slice carries 472 more hold cells than top_final_9's (1,832), from the 8 ps hold margin of 21e4fe8, and the top 175 fewer (1,074).

Release runs
------------

Both release runs were made on this build's folder, the slice's at f012c77 and the top's at ad027ca, which differ from 29678bf only in the pending list and the records::

  signoff run signoff/hilo_slice.toml --release -j 4   SIGNOFF PASS hilo_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff run signoff/hilo_top.toml --release -j 6     FAIL  clocks  15 of 18 items passed (the leaf above)
                                                       SIGNOFF FAIL hilo_top (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults     (63 min, beside the make's own runs)

A release run takes no pending row, so the listed leaf fails it. Its record check compared every figure with ``runs/signoff.csv`` as the make wrote it (21 of 21).

The draw of mutants through the top catches 28 of 30 general mutants (93.3%) and 19 of 20 control mutants (95%). The survivors are mutant 27 (slot 0's key bit in the bank-0 drain word), mutant 28 (the head-slot compare, proved equivalent) and mutant 108 (the walker's inverted taint), as on top_final_9.

Not run or not recorded
-----------------------

The top's clock pin slew was not repaired in this session. No ``make signoff`` of the current RTL has run without a restart.
