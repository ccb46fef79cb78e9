The top with repeaters at the channel mouths: top_final_7
=========================================================

top_final_7 was meant as the release build: ``make signoff`` at eight threads in a fresh clone with an empty build folder, started at c2026fa. It did not get there in one piece. Four commits were pulled into the clone while it ran, each before the first stage that reads the files it changed: bf0961d (the ECO's reroute) during the slice's detailed routing, and 0e107d3 and c2f26cd (the ECO's crossing script and the flat check) during the top's tree and global route. At the ECO's first shift pass the run was stopped, and ``make signoff`` was started again in the same folder at 7d80750, which reorders the ECO's rounds. Every stage before the ECO was taken from the first invocation's results. 06ae642, which changes only when a test-mode hold pass starts a repair, was pulled in during the second round's functional pass. The build is therefore not one ``make signoff`` from one commit.

Slice and routed top
--------------------

The slice's netlist and its three Liberty views came out byte for byte equal to slice_final_6's, so slice_final_6's record stands for the slice. Its detailed routing took 64 minutes beside the trials. The top's tree and global-route reports are byte for byte those of the routed top of 56f79cd on which the trials of top_eco_trials_7 ran.

ECO, first round
----------------

The functional pass now comes first. On the routed database it found 52 crossings, moved 103 of their end buffers to the channel mouths and inserted one, and ``repair_design`` then added 7 buffers on 4 nets. Halfway buffers went on 63 long signal nets and on the copied core root's clock branch (361 um, 0.361 ns). It added 214 hold buffers, rerouted 729 nets, and read the rerouted database on its own extraction:

.. code-block:: text

   eco: setup -28.8 ps and hold -21.2 ps on the extraction of rerouted
   vt_swap: ... setup 11.0 ps, hold -21.2 ps
   eco: 22 nets to reroute                           (11 hold buffers)
   eco: setup 11.0 ps and hold 5.1 ps on the extraction of rerouted_hold
   vt_swap: 0 pins over their slew limit
   eco_test_hold: hold -33.4 ps in shift at FF before the repair      -> +10.0 (76 hold buffers)
   eco_test_hold: hold 15.5 ps in shift at TT before the repair
   eco_test_hold: hold 3.0 ps in capture at FF before the repair      -> +10.0 (3 hold buffers)
   eco_test_hold: hold 15.7 ps in capture at TT before the repair
   vt_swap: ... setup -24.0 ps, hold 9.6 ps
   eco_check: func SS setup -19.0 hold 24.2 slew_violations 0 clock_pin_slew 44.2
   eco_check: func FF setup 185.0 hold 9.6 slew_violations 0 clock_pin_slew 39.4
   eco_check: shift FF setup 657.8 hold 9.6 slew_violations 0 clock_pin_slew 39.4
   eco_check: shift TT setup 541.3 hold 15.7 slew_violations 0 clock_pin_slew 40.5
   eco_check: capture FF setup 930.3 hold 9.6 slew_violations 0 clock_pin_slew 39.4
   eco_check: capture TT setup 849.1 hold 15.7 slew_violations 0 clock_pin_slew 40.5

After one round no pin is over its slew limit at any corner in any mode, against 14 pins up to 0.352 ns in top_final_6, and the clock pin slew at the typical corner is 40.5 ps against 60. Hold is met everywhere. Functional setup misses by 19.0 ps at SS on one path, from the ``fill_valid`` input through ``u_distribute`` to ``fill_ready``. The shift pass put a 62 ps delay cell (``hold12067``, ``HB4xp67``) on that input for its own hold, and the closing Vt pass found the path's cells already in SLVT. A second round therefore started, whose functional pass can size the path. So that a later test-mode pass does not add that delay back for a path that is met, a test-mode pass now repairs only a miss (06ae642).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - top_final_6 (sign-off)
     - top_final_7, first round (ECO checks)
     - top_final_7, final (ECO checks)
   * - slew over 250 ps at SS
     - 14 pins, worst 0.352 ns
     - none
     - none
   * - clock pin slew at TT
     - 122.2 ps
     - 40.5 ps
     - 40.5 ps
   * - func setup at SS
     - +2.1 ps
     - -19.0 ps
     - +9.8 ps
   * - hold, worst mode and corner
     - +9.9 ps
     - +9.6 ps
     - +2.8 ps (shift and capture at FF)

ECO, second round
-----------------

.. code-block:: text

   functional pass: 2 cells sized up on the fill_valid path, 2 nets buffered, 23 nets rerouted
   eco: setup -8.6 ps and hold 9.6 ps on the extraction of rerouted
   eco_test_hold: hold 6.3 ps in shift at FF before the repair      (no repair: met)
   eco_test_hold: hold 6.3 ps in capture at FF before the repair    (no repair: met)
   eco_check: func SS setup -3.5 hold 24.3 slew_violations 0 clock_pin_slew 44.2
   eco_check: func FF setup 189.9 hold 9.6 slew_violations 0 clock_pin_slew 39.4
   eco_check: shift FF setup 658.1 hold 6.3    shift TT setup 541.6 hold 12.3
   eco_check: capture FF setup 934.1 hold 6.3  capture TT setup 855.5 hold 12.3

Sizing took the ``fill_valid`` path from -19.0 to -3.5 ps, and with 06ae642 the test-mode passes left the met hold alone, so nothing gave the setup back. The path still carries the shift pass's 62 ps delay cell at the port, which serves every load of ``fill_valid`` while the setup miss is on one of them (``u_distribute/fill_ready``, whose clock arrives 61.6 ps before the port budget's reference). A delay on the branch to the hold-critical load alone would serve both modes. A third round started.

ECO, third round
----------------

.. code-block:: text

   functional pass: 3 cells sized up, 4 nets rerouted
   eco_test_hold: hold 2.8 ps in shift at FF, 9.2 ps at TT; 2.8 ps in capture at FF, 9.2 ps at TT (no repair: met)
   eco_check: func SS setup 9.8 hold 24.3 slew_violations 0 clock_pin_slew 44.2
   eco_check: func FF setup 200.3 hold 7.7 slew_violations 0 clock_pin_slew 39.4
   eco_check: shift FF setup 683.1 hold 2.8    shift TT setup 564.2 hold 9.2
   eco_check: capture FF setup 934.1 hold 2.8  capture TT setup 855.5 hold 9.2
   eco: final database from round3_vt

Every check of the third round meets setup and hold with no slew miss. The ECO took 145 minutes for the three rounds at eight threads, against 166 minutes in top_final_6.

.. image:: top_final_7.png
   :width: 240

The round's checks are the ECO's own, on its own extraction, which matched sign-off to the picosecond on top_final_4 and top_final_6.

Sign-off
--------

``make signoff`` ran ``signoff run --record`` on both levels beside the own checks. The slice gave SIGNOFF PASS again (27 checks passed). The top's recorded run had not finished when this record was written. A run of the top's timing groups alone (``--only timing``, into a folder of its own, 15 minutes) read:

.. code-block:: text

   PASS  slack        60 of 60 items passed
   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row hilo_top:electrical: remove the row
   FAIL  clocks       18 of 19 items passed
           fail pending/*: nothing fails under the pending row hilo_top:clocks: remove the row
   PASS  parasitics, corners, exceptions, constrained, sdc
   figures: setup_slack_ns=0.009835 hold_slack_ns=0.002848

The only failing items are the two pending rows themselves: sign-off finds no slew, capacitance or clock pin slew miss at the top, so both rows leave ``signoff/pending``. Setup (+9.8 ps) and hold (+2.8 ps) equal the ECO's last checks. The recorded run of the whole top, which read the pending list before those rows were removed, ended:

.. code-block:: text

   PASS  design, bench, coverage, gatesim, rtl, crossings, mutants, lvs, parasitics, corners, slack,
         grid, placement, macros, power, exceptions, constrained, sdc, drc, ir, routing, levels, goals ...
   FAIL  electrical   fail pending/*: nothing fails under the pending row hilo_top:electrical: remove the row
   FAIL  clocks       fail pending/*: nothing fails under the pending row hilo_top:clocks: remove the row
   SIGNOFF FAIL hilo_top (not signed off): 26 passed; failed: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

So every check of sign-off passes on top_final_7 but for the stale rows, which are gone from the list now; a run with the list as committed has not been made. Its figures are in ``runs/signoff.csv``.

Own checks
----------

.. code-block:: text

   check-final-floorplan, check-final-chains   pass on both levels
   SCAN SHIFT PASS: 74 chains
   RESET_SIM PASS
   BIST PASS cycles 2590 BIST_RESULT 0x0000ff00 STATUS 0x00000008
   DR14 PASS seeds 1 2 3
   FLAT_TIMING setup slack out of a slice        -91.0 ps  MISSED   (func, slow)
   FLAT_TIMING clock skew over clk              100.2 ps  MISSED   (late arrivals; early 87.9 ps)
   FLAT_TIMING hold slack into a slice          -13.8 ps  MISSED   (func, fast)
   FLAT_TIMING hold slack out of a slice        133.5 ps  met      (func, fast)

Flat timing parts from the top's own sign-off at the slice boundary. The worst setup path runs from ``u_slice0/status[1]`` across the column to ``u_ctrl/response_rdata[1]`` and carries two hold cells before its endpoint (``hold11915``, an ``HB4xp67`` of 113 ps, and ``hold10941``, 37 ps), which the functional pass added against the slice's fast view. Flat timing at the fast corner gives that side of the boundary 133.5 ps of hold to spare, so the cells were not needed there. The other side misses: from ``u_distribute`` into ``u_slice1``'s fill input, flat hold is -13.8 ps where the top alone meets it. Both point the same way. The slice's views give its clock-tree arcs at zero input slew and without derate (see the integration notes), so they put the slice's registers earlier than flat timing does (15.8 ps at the slow corner on top_final_6). The top then sees data leave a slice too early and arrive at one too late, and repairs hold on the wrong side. In top_final_6 the shift and capture passes ran before the functional pass, and the functional pass added only 3 hold buffers; here it came first and added 214, so the error now shows. Writing the slice views with the clock slew that the slice pin sees from its mux, and checking them against flat timing, comes next. That reading of the cause was short of the whole error. slice_views_7 traced it further: the views were written on ideal clocks, so their clock-to-output arcs and hold constraints left out the slice's whole insertion (about 180 ps at the slow corner), and the pin's slew adds a few picoseconds more. The flat skew of 100.2 ps comes from the copied root's clock buffer, which took about 20 ps off the ``core_clk_west_0`` registers.

In ``shift`` flat setup is met (+132.6 ps) and the skew is 89.8 ps, but flat hold at the fast corner misses into a slice (-6.8 ps) where out of a slice it has 109.5 ps; in ``capture`` at the slow corner setup is met (+713.2 ps) with 89.8 ps of skew. Flat timing of ``capture`` at the fast corner, the SLVT share and the IR maps had not run when this record was written.

What was not done
-----------------

Flat timing of ``capture`` at the fast corner, the SLVT share, the top's IR maps and the cell count were still running at the end of the session, and their results are not recorded here. The slice's IR map at the functional peak read 0.162% against 0.40%. The top's sign-off ran with the pending list of its start, so no run has yet read the committed list.
