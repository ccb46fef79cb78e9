Release build: top_final_13
===========================

``make signoff THREADS=8`` in a clean clone of 087e24e into an empty build folder, from 19:32 UTC to 23:27 UTC (235 minutes), without a restart. It repeats top_final_12, whose machine was replaced before its sign-off was read, and it is the build of release 1.0 (runs/release_1.0.rst). The slice, slice_final_11, reached its final database at 20:24 with the figures and the layout picture of slice_final_10, byte for byte in the picture. The top reached its routed database at 21:10 and its final database at 22:33.

![Routed top](top_final_13.png)

The tree stage
--------------

4569c00's leaf split ran as on top_final_12 and left the copied core root where the tree builder put it::

  leaf_split: worst register clock pin slew 94.0 ps, 2 nets over 45.0 ps
  leaf_split: clonenet_1_core_clk_west_0_out10788, 5 of 6 sinks split off (gap 77.3 um, group centre 39.6 um from the leaf buffer), 0 moved to nearer leaves, 5 without one
  leaf_split: clknet_leaf_70_core_clk_west_1_out10791, 5 of 14 sinks split off (gap 80.2 um, group centre 83.2 um from the leaf buffer), 5 moved to nearer leaves, 0 without one
  leaf_split: worst register clock pin slew 46.8 ps, 2 nets over 45.0 ps
  leaf_split: clonenet_1_core_clk_west_0_out10788 has 1 sinks and one driver, left alone

The ECO
-------

One round, 83 minutes, with the same lines as top_final_12. The functional pass met the pin without an access point again (``u_merge/queue_entries[0][125]/SE``), and the retry that clears that cell's nets routed on. The retry ended with 45 violations, which the shift pass's route cleared::

  eco: detailed route attempt 1 stopped on 1 pins without access, 5 nets of their cells cleared, routing again
  eco: setup 18.2 ps and hold -12.4 ps on the extraction of rerouted
  eco: setup 18.2 ps and hold 5.0 ps on the extraction of rerouted_hold
  eco_test_hold: hold -50.7 ps in shift at FF before the repair
  eco_test_hold: hold 10.0 ps in shift at FF after the repair, before extraction
  eco_ports: stream inputs' setup 18.1 ps on the SDC's 450 ps budget, 16.8 ps at 15 ps more; block setup 16.8 ps, hold 9.9 ps
  eco_check: func SS setup 24.3 hold 29.6 slew_violations 0 clock_pin_slew 33.4
  eco_check: func FF setup 217.9 hold 8.8 slew_violations 0 clock_pin_slew 28.3
  eco_check: shift FF setup 618.5 hold 9.4 slew_violations 0 clock_pin_slew 28.3
  eco_check: capture TT setup 858.4 hold 16.9 slew_violations 0 clock_pin_slew 29.5

Sign-off
--------

``hilo_slice`` gives SIGNOFF PASS in the make's record run (28 checks) and in the release run (29 with the lock). ``hilo_top`` gives SIGNOFF PASS in the make's record run (29 checks) and in the release run (30 with the lock)::

  PASS  electrical   19 of 19 items passed
  PASS  slack        60 of 60 items passed
  PASS  clocks       18 of 18 items passed
  SIGNOFF PASS hilo_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top_final_11
     - top_final_13
   * - top setup, SS
     - +24.2 ps
     - +24.3 ps
   * - top hold, every mode and corner
     - +5.9 ps
     - +8.8 ps
   * - worst slew, SS
     - 416.6 ps (copied core root's input)
     - 239.2 ps (``u_merge/wire10468/A``)
   * - worst register clock pin slew, TT
     - 31.1 ps
     - 29.5 ps
   * - top static drop (sign-off)
     - 1.430%
     - 1.430%
   * - verdict
     - SIGNOFF OPEN (electrical)
     - SIGNOFF PASS

The worst setup path is inside the merge queue, from ``u_merge/read_pointer[3]`` to ``u_merge/queue_count[30]`` on the east core tree (+24.3 ps). The mutant draw through the top catches 28 of 30 general mutants and 19 of 20 control mutants (survivors 27, 28 and 108), as on top_final_11.

Flat timing
-----------

Every flat check passes::

  FLAT_TIMING setup worst slack                                   2.9 ps  limit >= 0.0  met      (func, slow)
  FLAT_TIMING setup slack into a slice                          180.5 ps
  FLAT_TIMING setup slack out of a slice                         85.7 ps
  FLAT_TIMING hold worst slack                                    1.6 ps  limit >= 0.0  met      (every mode, fast)
  FLAT_TIMING insertion delay of clk                            422.1 ps  limit <= 600.0  met
  FLAT_TIMING clock skew over clk                                69.1 ps  limit <= 100.0  met      (73.8 ps fast)
  FLAT_TIMING insertion delay of scan_ph0                       611.9 ps  limit <= 700.0  met      (shift, slow)
  FLAT_TIMING clock skew over scan_ph0 scan_ph1 scan_ph2 scan_ph3       66.2 ps  limit <= 100.0  met      (71.6 ps fast)

The functional skew fell from 86.7 ps (top_final_11) to 69.1 ps at the slow corner, and ``frame_toggle``, the register on the copied root that top_final_11 had moved, is no longer the earliest. The earliest register of ``clk`` is ``u_distribute/queue_entries[1][88]`` and the latest ``u_slice1/u_walker/last_record[0]``.

Other own checks
----------------

All pass: the floorplan checks (53.3% starting utilisation, channels 5.19 um at the top and 9.90 um in the slice), the chains (74 at the ports, 371 to 374 flops, 0.8% apart), scan shift through all 74 chains on the final netlists, the four-state reset simulation, memory BIST (``BIST_RESULT`` 0x0000ff00, ``STATUS`` 0x00000008 after 2,590 cycles, 40 macros in March C- order), the memory test's stuck-bit case (run on the same netlists after the make, where it fails as it must with ``BIST_RESULT`` 0x0000ff20, the fail flag of slice 5 alone), DR-14 from seeds 1 to 3, the SLVT share (27.91% over the block, 29.7% in the slice and 15.3% at the top) and the IR maps:

.. list-table::
   :header-rows: 1

   * - map
     - worst drop
     - limit
   * - slice, functional peak (VDD)
     - 0.166%
     - 0.4%
   * - slice, shift peak (VSS)
     - 0.102%
     - 0.4%
   * - top, functional peak (VDD)
     - 1.625%
     - 2.0%
   * - top, shift peak (VDD)
     - 1.214%
     - 2.0%

The pictures are ``top_final_13_ir_slice_functional_vdd.png``, ``top_final_13_ir_slice_shift_vss.png``, ``top_final_13_ir_top_functional_vdd.png`` and ``top_final_13_ir_top_shift_vdd.png`` beside this record. The IR check runs beside the record runs, so the top's functional map drew the top's own cells at the 138.763 mW of the committed ``runs/signoff.csv`` (top_final_11), while this build's record run wrote 138.725 mW.

Cells added after placement
---------------------------

::

  CELLS hilo_slice clock        0      586     +586
  CELLS hilo_slice hold         0     2304    +2304   (1636 to scan inputs, 668 to data, 0 to macros)
  CELLS hilo_slice total    21757    24681    +2924
  CELLS hilo_top   clock        0      441     +441
  CELLS hilo_top   hold         0      922     +922   (610 to scan inputs, 312 to data, 0 to macros)
  CELLS hilo_top   total    36396    37939    +1543

The final block holds 207,310 cells (8 x 24,681 + 37,939, tap cells included).

Not run or not recorded
-----------------------

- The ECO still reads no violation count from the detailed router. Here the functional pass's retry left 45 violations that the shift pass's route cleared, and sign-off's DRC passed, but a last pass that left some would reach sign-off unseen.
- The slice's own clock tree is unchanged at 207.0 ps against 200 ps (listed in ``signoff/pending``).
