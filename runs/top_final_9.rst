Release build: top_final_9
==========================

``make signoff THREADS=8`` ran once from a clean clone of c45cec7 into an empty build folder, without a restart or a pull, from 16:38 to 20:37 UTC (239 minutes). The slice took 63 minutes to its views, the top 63 more to detailed route, the ECO one round in 68, and sign-off with the own checks side by side the rest. The slice came out byte for byte as slice_final_6 (netlist, abstract LEF and the slow and fast views).

Sign-off
--------

``hilo_slice`` gives SIGNOFF PASS (28 checks). ``hilo_top`` passes every check but one, and that one fails on the pending list, not on the design::

  FAIL  electrical   19 of 20 items passed, 748 s
        fail pending/*: nothing fails under the pending row hilo_top:electrical: remove the row
  SIGNOFF FAIL hilo_top (not signed off): 28 passed; failed: electrical

With the split of a multi-load net's far loads (45339b9), no pin of the top is over its slew limit at any corner in any mode. The worst is ``u_merge/wire10419/A`` at 0.2217 ns at SS against 0.25 ns, where top_final_8 had three pins of the ``test_mode`` branch at 0.266 ns. The row was taken off the list in 3b570ec, which changes nothing else, and the release runs below were made at that commit on this build.

.. list-table::
   :header-rows: 1

   * - figure
     - top_final_8
     - top_final_9
   * - pins over the slew limit, top
     - 3 (0.266 ns)
     - 0 (worst 0.2217 ns)
   * - top setup, sign-off's figure
     - +5.3 ps
     - +5.0 ps
   * - top hold, sign-off's figure
     - +7.0 ps
     - +6.9 ps
   * - ECO rounds
     - 2 (108 min)
     - 1 (68 min)
   * - hold cells at the top
     - 1,072
     - 1,074

The ECO
-------

The functional pass split 102 nets, moved 107 repeaters to the channel mouths and sized 9 drivers, and settled at setup +4.8 ps and hold +4.2 ps on its rerouted extraction. The checks after the first round left nothing to do::

  eco_check: func SS setup 5.0 hold 31.4 slew_violations 0 clock_pin_slew 40.3
  eco_check: func FF setup 200.6 hold 6.9 slew_violations 0 clock_pin_slew 35.9
  eco_check: shift FF setup 607.0 hold 10.0 slew_violations 0 clock_pin_slew 35.9
  eco_check: capture FF setup 919.8 hold 10.0 slew_violations 0 clock_pin_slew 35.9

The shift pass at the fast corner again put in 512 hold buffers (511 on top_final_8). The cause was traced on top_final_8's database, timed as the pass times it. Its real misses are few: 22 endpoints at or below zero (the APB inputs, the two reset synchronisers, ``apb_pwrite`` and ``scan_in[66]`` to ``scan_in[70]``), worst -45.7 ps. The pass then repairs every endpoint to its 10 ps margin, and 542 endpoints lie under it, 409 of them scan inputs of neighbouring flops inside ``u_distribute``, ``u_merge`` and ``u_cmd_decode``. Those links read 5 to 10 ps of hold at the fast corner, for example::

  u_distribute/queue_entries[1][236] -> queue_entries[1][241]/SI   clock to QN 30.6 ps
  clock uncertainty 10.0 ps, library hold time 5.5 ps, leaf buffers 10 ps apart    slack +5.1 ps

So the 500 or so buffers buy margin on met scan links and do not repair misses. Repairing only the misses, or a smaller margin on scan inputs, would save them, and neither was tried in this build.

Flat timing
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - top_final_8
     - top_final_9
   * - setup out of a slice, func SS
     - +89.3 ps
     - +88.8 ps
   * - setup into a slice, func SS
     - +183.1 ps
     - +217.9 ps
   * - hold into a slice, func FF
     - +9.3 ps
     - +9.1 ps
   * - hold into a slice, shift and capture FF
     - +13.1 ps
     - +13.2 ps
   * - worst hold, every mode at FF
     - +0.4 ps
     - +0.5 ps
   * - skew, func SS (late arrivals)
     - 85.0 ps
     - 81.7 ps
   * - skew, shift and capture SS
     - 79.1 ps
     - 75.5 ps
   * - insertion, func SS
     - 430.9 ps
     - 431.4 ps
   * - insertion, shift SS (latest phase)
     - not run
     - 639.5 ps

One flat figure misses, as on top_final_8: setup -1.0 ps at the slow corner in func on the port path from ``fill_valid`` to ``u_distribute/fill_ready``::

  398.2  398.2   clock network delay (propagated)
  450.0  848.2 v input external delay
   63.3  913.9 v hold11577/Y (HB4xp67_ASAP7_75t_SL)
  ...
  348.0 1459.0   clock network delay (propagated)
               -1.0   slack (VIOLATED)

The input budget is set against ``at_mean_arrival clk``, whose register arrives at 398.2 ps in the flat session, where every register inside the slices counts, while the endpoint's clock arrives at 348.0 ps. The top alone meets the path (sign-off's setup +5.0 ps). The port still carries the 63 ps hold cell of the shift pass. The row ``flat_setup`` stays in ``signoff/pending``.

Other own checks
----------------

All pass on the final netlists: the floorplan and chain checks (74 chains, 371 to 374 flops, 0.8% apart), scan shift through all 74 chains, reset simulation, memory BIST (``BIST_RESULT`` 0x0000ff00 after 2,590 cycles), DR-14 with seeds 1 to 3, and the SLVT share, 28.99% over the block. The own IR maps read the slice at 0.162% (functional peak, VDD) and 0.062% (shift peak, VSS) against 0.4%, and the top at 1.629% (functional peak, VDD) and 1.223% (shift peak, VDD) against 2.0%. At 1.25 times the power, which is printed and not judged, the top's functional peak reads 2.037%. The maps of the worse rail at each peak are committed beside this record (``top_final_9_ir_*.png``).

Cells added after placement
---------------------------

``make signoff`` stops on the top's failed check before its cell count, which was run by hand on this build (``make report-cells``)::

  CELLS hilo_slice clock        0      582     +582
  CELLS hilo_slice hold         0     1832    +1832   (1360 to scan inputs, 472 to data, 0 to macros)
  CELLS hilo_top   clock        0      434     +434
  CELLS hilo_top   hold         0     1074    +1074   (649 to scan inputs, 425 to data, 0 to macros)
  CELLS hilo_top   total    36348    38053    +1705

Release runs
------------

Both release runs were made on this build at 3b570ec, which differs from c45cec7 in the bench (a head and bank pressure phase in the ``ordering`` run), the cover check, the documents, the records and the pending list, and in nothing that the layout reads::

  signoff run signoff/hilo_top.toml --release -j 8     SIGNOFF PASS hilo_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults     (36 min)
  signoff run signoff/hilo_slice.toml --release -j 6   SIGNOFF PASS hilo_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults     (13 min)

Their record checks compared every figure with ``runs/signoff.csv`` as ``make signoff`` wrote it (21 of 21 at the top, 20 of 20 in the slice). The draw of mutants through the top catches 28 of 30 general mutants (93.3%) and 19 of 20 control mutants (95%), the slice's 28 of 30 and 18 of 20 (90%). The top's survivors are mutant 27 (slot 0's key bit in the bank-0 drain word) and the walker's inverted taint, and mutant 28 is the head-slot compare proved equivalent. A first slice release run at c45cec7, during the top's build, also gave SIGNOFF PASS with 29 checks.

Sign-off reads the slices through their Liberty views at the top (the slack check's note), so flat timing is the project's own check, and its one miss above is not judged by the release runs.

Not run or not recorded
-----------------------

The make ended with status 2, from the top's sign-off (the stale pending row) and the flat setup check, after every own check had run. The flat check of the top's own port paths against the tool's reference register is not changed here, so that miss stays listed.
