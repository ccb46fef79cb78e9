Build with the leaf split: top_final_11
=======================================

``make signoff THREADS=8`` in a clean clone of 3431843 into an empty build folder, from 10:40 UTC, the first build with the tree stage's leaf split (runs/top_leaf_trials_11.rst). The slice (slice_final_10) reached its final database at 11:38 and the top its routed database at 12:33. The top's ECO then stopped in its first functional pass on a pin without an access point::

  eco: 404 nets to reroute
  [ERROR DRT-1231] Pin u_merge/queue_entries\[0\]\[125\]$_DFFE_PP_/SE does not have access point

The pin's net had not been touched by the pass, and no cell near the flop had moved or changed between the routed database and the pass's. 116c151 makes the ECO's detailed route clear the wires of the named cell's nets and route again. The clone was brought to 116c151, which changes only the ECO, and the make was started again in the same folder at 13:04; it redid the ECO alone. The clone was brought to f2e89b4 before the sign-off runs started, which changes only the pending list and the records. So this build had one restart, at the top's ECO.

The ECO
-------

One round, 90 minutes. The functional pass found 157 long nets over 0.2 ns, moved 105 repeaters to the channel mouths and inserted one, sized 4 drivers, split 88 long nets, put in 29 hold buffers and rerouted 404 nets. Its detailed route stopped as above, and the second attempt ran to its end with 45 violations left (25 M2 and 11 M1 spacing, 2 M3 spacing, 5 shorts), which 60 iterations had not cleared; the first attempt had reached the same 45 before it stopped. The shift pass at FF (hold -53.0 ps before, 452 hold buffers, 919 nets rerouted) then routed the whole level again to no violation, and the ports pass's route ended at none too. Nothing in the ECO reads the router's violation count, so a last pass that left violations would go to sign-off's DRC unseen; that is listed as a weakness below.

::

  eco_ports: stream inputs' setup 17.1 ps on the SDC's 450 ps budget, -2.5 ps at 15 ps more; block setup -2.5 ps, hold 10.0 ps
  eco_ports: stream inputs' setup 6.2 ps at 15 ps more after the repair; block setup 6.2 ps, hold 10.0 ps
  eco_check: func SS setup 24.2 hold 20.8 slew_violations 1 clock_pin_slew 36.2
  eco_check: func FF setup 217.5 hold 10.0 slew_violations 1 clock_pin_slew 29.4
  eco_check: shift FF setup 645.0 hold 5.9 slew_violations 1 clock_pin_slew 29.4
  eco_check: shift TT setup 523.8 hold 16.4 slew_violations 1 clock_pin_slew 29.1
  eco_check: capture FF setup 929.2 hold 5.9 slew_violations 1 clock_pin_slew 29.4
  eco_check: capture TT setup 851.2 hold 16.4 slew_violations 1 clock_pin_slew 29.1

The worst register clock pin slew at the typical corner fell from 87.2 ps (top_final_10) to 29.1 ps on the ECO's extraction. The one slew violation is new::

  Pin                                     Limit     Slew    Slack
  clone_1_core_clk_west_010789/A        250.000  416.642 -166.642 (VIOLATED)     (func, SS)

It is the input of the copied core root in the south band, which the leaf split had moved from (152.6, 7.3) um to its one remaining register at (191.2, 6.5) um, so the trunk net that feeds it from a repeater at (20.0, 242.7) um in the west spine ran about 407 um. The ECO's long-net split buffered a pad on that net but not the copy's input. It is listed in ``signoff/pending`` as ``hilo_top:electrical``, and 4569c00 leaves the driver in place (the tree stage run again on top_final_10's placement keeps the copy at (152.6, 7.3) um; not yet routed).

Sign-off
--------

``hilo_slice``: SIGNOFF PASS in the make's record run (28 checks), and in the release run at 116c151 (29 checks with the lock)::

  SIGNOFF PASS hilo_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Slice setup +4.9 ps and hold +1.7 ps, the Vt step at 28.6% SLVT, and the post-global-route split took two nets (``net4465``, 22 loads, and ``u_fwd_buffer/net4294``, 13 loads) and left no load pin over 200 ps. The slice's clock tree reads 207.0 ps from the pin at the slow corner with the pin at 100 ps (the slow view's ``max_clock_tree_path``; 165.1 ps to the earliest register), against the plan's 200 ps, listed in ``signoff/pending``.

``hilo_top`` in the make's record run (at f2e89b4's pending list)::

  OPEN  electrical   10 of 19 items passed
        fail slew/func/SS: 1 pins over; worst clone_1_core_clk_west_010789/A 0.4166 ns (at most 0.25) [open: ...]
        fail slew/func/TT: 1 pins over; worst clone_1_core_clk_west_010789/A 0.4119 ns (at most 0.25) [open: ...]
        (the same pin in shift and capture at every corner)
  PASS  slack        60 of 60 items passed
  PASS  clocks       18 of 18 items passed
  PASS  ir           2 of 2 items passed      drop/VDD 1.4297 % (at most 2), 10 mV at u_slice7 (109.323, 678.057)
  PASS  drc          3 of 3 items passed
  PASS  routing      6 of 6 items passed
  SIGNOFF OPEN hilo_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +24.2 ps at SS and hold +5.9 ps (every mode and corner), the worst register clock pin slew 31.1 ps at the typical corner against 60 ps (87.2 ps on top_final_10), and the static drop 1.430% against 2.0%. The ``clocks`` check passes, and ``hilo_top:clocks`` is no longer listed. No release run of the top was made, since a release run takes no pending row and the electrical item above would fail it.

The draw of mutants through the top catches 28 of 30 general mutants (93.3%) and 19 of 20 control mutants (95%); the survivors are mutant 28 (the head-slot compare, proved equivalent) and mutant 108 (the walker's inverted taint). Coverage at the top is 98.0% of lines and 95.9% of branches.

Flat timing
-----------

Every flat check passes::

  FLAT_TIMING setup worst slack                                   2.6 ps  limit >= 0.0  met      (func, slow)
  FLAT_TIMING setup slack into a slice                          160.9 ps
  FLAT_TIMING setup slack out of a slice                        114.0 ps
  FLAT_TIMING hold worst slack                                    1.4 ps  limit >= 0.0  met
  FLAT_TIMING insertion delay of clk                            422.6 ps  limit <= 600.0  met
  FLAT_TIMING clock skew over clk                                86.7 ps  limit <= 100.0  met
  FLAT_TIMING clk earliest frame_toggle$_SDFF_PN0_/CLK, latest u_slice1/u_walker/last_record[0]$_DFF_P_/CLK
  FLAT_TIMING insertion delay of scan_ph0                       610.0 ps  limit <= 700.0  met      (shift, slow)
  FLAT_TIMING clock skew over scan_ph0 scan_ph1 scan_ph2 scan_ph3       81.1 ps  limit <= 100.0  met

The functional skew rose from 73.7 ps (top_final_10) to 86.7 ps, and its earliest register is ``frame_toggle``, the one register left on the copied core root that the leaf split moved and whose input is the slew miss above. The worst setup path is the slice's own, from ``u_slice0/u_init/active`` to ``u_slice0/u_fwd_buffer/valid[5]``, as on top_final_10.

Other own checks
----------------

All pass: the floorplan checks (53.3% starting utilisation, channels 5.19 um), the chains (74 at the ports, 371 to 374 flops, 0.8% apart, two synchroniser first stages on chains, none at a chain's end), scan shift through all 74 chains on the final netlists, the four-state reset simulation, memory BIST (``BIST_RESULT`` 0x0000ff00 after 2,590 cycles), DR-14 from seeds 1 to 3, the SLVT share (27.91% over the block: 29.7% in the slice, 15.3% at the top), and the IR maps (slice 0.166% functional and 0.102% shift against 0.4%; top 1.625% functional against 2.0%).

Cells added after placement
---------------------------

``make signoff`` ended (exit 0) with its cell count::

  CELLS hilo_slice clock        0      586     +586
  CELLS hilo_slice hold         0     2304    +2304   (1636 to scan inputs, 668 to data, 0 to macros)
  CELLS hilo_slice total    21757    24681    +2924
  CELLS hilo_top   clock        0      438     +438
  CELLS hilo_top   hold         0      904     +904   (610 to scan inputs, 294 to data, 0 to macros)
  CELLS hilo_top   total    36396    37926    +1530

Not run or not recorded
-----------------------

- No release run of the top (see above), and no sign-off of 4569c00's tree stage, which is not built.
- The ECO reads no violation count from the router: here the functional pass left 45 violations that a later pass cleared. A check of the router's report after each pass was written and tried on its parser alone, and is not in the flow.
- The IR map pictures of this build were not committed.
