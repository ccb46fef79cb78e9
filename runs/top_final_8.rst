One make signoff on the propagated slice views: top_final_8
===========================================================

``make signoff THREADS=8`` ran once from a clean clone of 7b6dba1 into an empty build folder, without a restart or a pull. The slice came out byte for byte as slice_final_6 (netlist and abstract LEF), and its three timing views equal those of slice_views_7. The build took from 10:35 to about 15:45 UTC: the slice to its views in 80 minutes, the top to detailed route in 70, the ECO in two rounds in 108, and sign-off with the own checks side by side after that.

Sign-off
--------

``hilo_slice`` gives SIGNOFF PASS (28 checks), and a separate ``signoff run --release`` on the same build gave SIGNOFF PASS with 29 checks, the record among them.

``hilo_top`` fails one check, electrical, on three pins at every corner and in every mode::

  FAIL  electrical   10 of 19 items passed
        fail slew/func/SS: 3 pins over; worst u_test_clock/scan_en_retimed$_DFFE_PN1P_/SETN 0.2664 ns (at most 0.25),
        u_test_clock/phase_hold$_DFFE_PN0P_/RESETN 0.2663 ns (at most 0.25)
  PASS  slack        60 of 60 items passed

The three pins are the asynchronous set and resets of ``scan_en_retimed``, ``phase_hold`` and ``phase_count[1]``, which the placer put 140 um north of the rest of the test clock unit. They hang on the ``test_mode`` branch ``net10372``, whose twelve loads run from its driver up to them. The ECO's halfway split took only single-load nets, and sizing the driver up did not help, so 0.266 ns stood through both rounds. ``flow/hilo_top/crossings.tcl`` now gives a multi-load net one buffer halfway to its far loads. No full build has run with it.

Flat timing
-----------

With the slice views on propagated clocks, the top and flat timing now agree at the boundary, and the three flat misses of top_final_7 close:

.. list-table::
   :header-rows: 1

   * - figure
     - top_final_7
     - top_final_8
   * - setup out of a slice, func SS
     - -91.0 ps
     - +89.3 ps
   * - setup into a slice, func SS
     - not listed
     - +183.1 ps
   * - hold into a slice, func FF
     - -13.8 ps
     - +9.3 ps
   * - hold into a slice, shift FF
     - -6.8 ps
     - +13.1 ps
   * - hold out of a slice, func FF
     - +133.5 ps
     - +55.8 ps
   * - skew, func SS (late arrivals)
     - 100.2 ps
     - 85.0 ps
   * - skew, shift SS
     - 89.8 ps
     - 79.1 ps

The top's trees were balanced to the new clock-tree arcs (412.3 ps at the slow corner, the slices' mean with the pin's slew), so the top's registers moved later by about 12 ps and the spread fell.

One flat figure misses: setup -2.6 ps at the slow corner in func on the port path from ``fill_valid`` to ``u_distribute/fill_ready``, which the top alone meets with +5.3 ps. The port budgets are set against ``at_mean_arrival clk``, and that reference register differs with the netlist read: the top alone takes ``u_cmd_decode/stage[2]`` at 391.0 ps, and the flat session, which also counts every register inside the slices, one at 398.9 ps. The boundary and register-to-register paths are met. Whether the flat check should judge the top's own port paths, which sign-off judges with the top's reference, is open.

Other own checks
----------------

Scan shift through all 74 chains, reset simulation, memory BIST (``BIST_RESULT`` 0x0000ff00 after 2,590 cycles), DR-14 with seeds 1 to 3, and the floorplan and chain checks pass on the final netlists. The SLVT share is 29.00% over the block (31.0% in the slice, 15.2% at the top). The own IR maps pass: the slice 0.162% at the functional peak and 0.062% at the shift peak against 0.4%, the top 1.629% at the functional peak against 2.0%.

The ECO
-------

The routed top read setup -5.2 ps and hold -1.9 ps. The first round's functional pass settled at +6.5 and +4.1 ps. Its shift pass at the fast corner then started from -45.7 ps (removal at the APB reset synchroniser, and the APB inputs) and put in 511 hold buffers to reach the 10 ps margin, against 76 on top_final_7. Of the 400 worst endpoints of the pass's starting database at the fast corner in shift, 246 were in the queues of ``u_distribute`` and ``u_merge`` and in ``u_cmd_decode``'s input registers, 206 of them scan inputs. Why so many more fell inside the margin than on top_final_7 was not traced. Those buffers cost functional setup (-77.8 ps before the Vt pass, -1.0 ps after), and the second round's functional pass took setup to +5.3 ps with hold +7.0 ps. The hold buffers of the tree stage fell from 786 on top_final_7 to 393, since the views no longer make the slices' outputs look early.

Cells added after placement
---------------------------

``make signoff`` stopped on the top's failed check before its cell count, which was then run by hand on the same build (``make report-cells``)::

  CELLS hilo_slice clock                 0      582     +582
  CELLS hilo_slice hold                  0     1832    +1832   (1360 to scan inputs, 472 to data, 0 to macros)
  CELLS hilo_top   clock                 0      434     +434
  CELLS hilo_top   hold                  0     1072    +1072   (647 to scan inputs, 425 to data, 0 to macros)

The top's hold cells fell from 1,681 on top_final_6 to 1,072.

Not run or not recorded
-----------------------

``signoff run --release`` was not run on the top, which fails electrical. The top's IR map at the shift peak reads 1.223% against 2.0%. The maps of the worse rail at each peak were committed with this record, and top_final_9's maps, which read the same figures, have replaced them (``top_final_9_ir_*.png``). At 1.25 times the power, which the script prints and does not judge, the top's functional peak reads 2.037%. The make ended with status 2, from the top's sign-off and the flat setup check, after every own check had run.
