Slice of the DR-20 fix: slice_final_7
=====================================

``make signoff THREADS=8`` was started from a clean clone of 66f41b1, the RTL with the DR-20 fix, and stopped by hand in the top's first stages, after the slice had its views, so that the slice's repair margins could be changed before the top was built on it. The slice was then judged alone by ``signoff run signoff/hilo_slice.toml -j 6`` (13 minutes). The fix changes two lines of ``hilo_slice.sv``, and synthesis gave 22,065 cells against 22,203 (sign-off's count), so placement and routing came out different from slice_final_6's throughout.

::

  FAIL  electrical   10 of 19 items passed
        fail slew/func/FF: 38 pins over; worst u_fwd_buffer/g_slot[7].slot_data[50]$_DFF_P_/SE 0.3068 ns (at most 0.25)
        fail slew/func/SS: 59 pins over; worst u_fwd_buffer/g_slot[7].slot_data[50]$_DFF_P_/SE 0.2902 ns (at most 0.25)
  FAIL  slack        51 of 54 items passed
        fail hold/func/FF: -0.00025 ns (at least 0), u_fwd_buffer/g_slot[6].slot_key[10]$_DFF_P_/QN to u_out_queue/g_entry[7].beat[5]$_DFF_P_/SI
  SIGNOFF FAIL hilo_slice (not signed off): 27 passed; failed: slack, electrical

Everything else passed, among it DRC, LVS, IR, the bench, coverage, gate-level simulation and the mutants. Setup is +3.3 ps.

Cause
-----

The pins over the slew limit are the scan enable's leaves in the forwarding buffer, the same pins in every mode, since a static net keeps its slew limit under case analysis. The flow repairs slew only on estimates, at placement and at global route, with no margin, and the routed branches came out up to 57 ps slower than the 250 ps that the repair aimed at. In the flow's own SDC, where ``scan_en`` is left free, the same branches carry the ECO's worst setup path (``scan_en`` through ``place4489`` and ``place4480``, 297 ps of buffers, -18.4 ps), which sign-off does not time because every mode holds ``scan_en`` constant.

Hold was repaired to 5 ps at global route, and 1.3 ps was left at the ECO's start. The ECO's Vt step put seven cells on those ``scan_en`` paths to SLVT, and one scan link ended 0.25 ps short at FF.

Fix for the next run
--------------------

``flow/hilo_slice/config.mk`` now repairs slew with a 20% margin (``SLEW_MARGIN``) and hold to 8 ps (21e4fe8). That run is slice_final_8.

.. list-table::
   :header-rows: 1

   * - figure
     - slice_final_6 (RTL before DR-20)
     - slice_final_7 (66f41b1)
   * - cells after synthesis
     - 22,203
     - 22,065
   * - sign-off setup, worst
     - +3.2 ps
     - +3.3 ps
   * - sign-off hold, worst
     - +0.7 ps
     - -0.25 ps
   * - pins over the slew limit
     - 0
     - 59 at SS, 38 at FF (worst 0.307 ns)
