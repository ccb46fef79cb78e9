ECO trial for the far loads of multi-load nets: top_eco_trials_8
================================================================

top_final_8 ended its ECO with three pins over the 250 ps slew limit at every corner, all on the ``test_mode`` branch ``net10372`` (see top_final_8). This trial ran the ECO's functional pass once more, by hand at four threads, on a copy of that build's last ECO database (``round2_vt``), with ``flow/hilo_top/crossings.tcl`` changed so that a multi-load net's far loads over 0.2 ns share one buffer halfway to their centre. It went no further than the ECO's own checks.

The pass found 80 long nets, 84 loads over 0.2 ns, and split 46 nets. ``net10372`` got one buffer for its three test clock flops and the clock mux input 109 um away. After its reroute and settling, the ECO's checks read on the pass's own extraction:

.. list-table::
   :header-rows: 1

   * - check
     - top_final_8
     - trial
   * - func SS setup
     - +5.3 ps
     - +4.7 ps
   * - func FF hold
     - +7.0 ps
     - +7.4 ps
   * - shift FF hold
     - +10.0 ps
     - +9.8 ps
   * - capture FF hold
     - +10.0 ps
     - +9.8 ps
   * - pins over the slew limit
     - 3 (0.266 ns)
     - 0

The typical-corner checks and sign-off were not run on the trial database.
