Stream-input pass of the ECO: top_eco_trials_10
===============================================

The pass of ``flow/hilo_top/eco_ports.tcl`` (beb61d3) was run by hand on top_final_9's own ECO database, ``round1_vt``, which is the database that run's final came from, with its extraction and slice_final_6's views. It ran at six threads in a scratch folder, beside a build at eight, so its routing is not the one that ``make signoff`` would give. The full ``make signoff`` at beb61d3 was stopped in its ECO, before this pass, when DR-20 was found and the machine was given to the build of the fixed RTL. No sign-off was run on the trial.

Cause
-----

top_final_9's flat timing missed setup by 1.0 ps from ``fill_valid`` to ``u_distribute/fill_ready`` while the top alone met it. Timed as the ECO times it, the top's reference register for the stream inputs (``u_merge/queue_entries[1][57]``) is clocked at 390.7 ps at SS, and the flat session's at 398.2 ps, since the mean there counts the slices' registers too. The path carries the shift pass's two hold cells on the port (63.3 and 23.6 ps at SS), and every cell on it was already SLVT, so the Vt pass could not take their cost back::

  top alone   390.7  clock network delay (propagated)  ...  6.5  slack (MET)
  flat        398.2  clock network delay (propagated)  ... -1.0  slack (VIOLATED)

The pass
--------

With the stream inputs' budget 15 ps later than the SDC's 450 ps, one endpoint missed. Sizing alone took it back, with two cells made larger and four nets rerouted::

  eco_ports: stream inputs' setup 5.0 ps on the SDC's 450 ps budget, -7.4 ps at 15 ps more; block setup -7.4 ps, hold 6.9 ps
         0* |  0 |  0 | ... |   -7.380 | ... | u_distribute/fill_ready$_SDFF_PN0_/D
      final |  0 |  2 | ... |    4.987 | ... | u_distribute/queue_entries\[0\]\[159\]$_DFFE_PP_/D
  eco: 4 nets to reroute
  eco: setup 3.9 ps and hold 6.9 ps on the extraction of round1_ports_rerouted
  eco_ports: stream inputs' setup 3.9 ps at 15 ps more after the repair; block setup 3.9 ps, hold 6.9 ps

The ECO's checks on a fresh extraction of the result, and the flat check of its netlist with slice_final_6::

  eco_check: func SS setup 5.1 hold 31.7 slew_violations 0 clock_pin_slew 40.3
  eco_check: shift FF setup 606.8 hold 10.0 slew_violations 0 clock_pin_slew 35.9
  eco_check: capture FF setup 923.0 hold 10.0 slew_violations 0 clock_pin_slew 35.9
  FLAT_TIMING setup worst slack                                   3.2 ps  limit >= 0.0  met
  FLAT_TIMING PASS func slow

.. list-table::
   :header-rows: 1

   * - figure
     - top_final_9
     - after the pass
   * - flat setup, func SS
     - -1.0 ps (``fill_valid``)
     - +3.2 ps (inside ``u_slice6``), ``fill_valid`` no longer among the worst paths
   * - top setup, func SS (ECO check)
     - +5.0 ps
     - +5.1 ps
   * - hold, shift and capture FF (ECO check)
     - +10.0 ps
     - +10.0 ps
   * - flat skew, func SS
     - 81.7 ps
     - 81.7 ps

Not run
-------

The ECO checks in ``func`` at FF and in ``shift`` and ``capture`` at TT, flat timing in the other modes and at the fast corner, sign-off and the own checks were not run on the trial. The pass first goes through ``make signoff`` in the build of the fixed RTL.
