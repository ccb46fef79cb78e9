Slice of the DR-20 fix with wider repair margins: slice_final_8
===============================================================

The clean clone of slice_final_7 was brought to 21e4fe8, which repairs slew with a 20% margin and hold to 8 ps in the slice flow, and ``make slice THREADS=8`` rebuilt the slice from its floorplan (synthesis was unchanged) in about an hour. The slice was then judged alone by ``signoff run signoff/hilo_slice.toml -j 8`` (13 minutes). The top was not built on it.

::

  FAIL  electrical   13 of 19 items passed
        fail slew/func/FF: 11 pins over; worst clone6154/A 0.2682 ns (at most 0.25), clone6155/A 0.2677 ns (at most 0.25)
        fail slew/func/TT: 5 pins over; worst clone6154/A 0.254 ns (at most 0.25), clone6155/A 0.2536 ns (at most 0.25)
  PASS  slack        54 of 54 items passed
  SIGNOFF FAIL hilo_slice (not signed off): 28 passed; failed: electrical

Setup is +4.5 ps and hold +3.7 ps at sign-off. No pin is over the limit at SS.

What is left
------------

The eleven pins are all on the scan enable's tree into the forwarding buffer, the same branches as in slice_final_7: the inputs of ``place4480``, ``place4481``, ``clone6154`` and ``clone6155``, and the ``SE`` pins of the ``slot_data[50]`` and ``[51]`` flops of slots 7 to 10 and of ``head_stage_data[35]``. Four of them are inputs on one net, ``net4465``, which ``place4482`` (BUFx16f) drives to 43 loads. The margin took the worst pin from 0.307 to 0.268 ns and the count from 59 to 11, but the branch is still sized on an estimate. The flow's SDC leaves ``scan_en`` free, and its 700 ps budget plus this deeper tree now gives the ECO a -41.3 ps flow-only setup path (``scan_en`` to ``u_walker/u_history_gate``). The Vt step takes that path as its floor, so it moved 800 cells to LVT on the strength of it. Sign-off does not time those paths, since every mode holds ``scan_en`` constant, and its setup is met, but a floor set by a path that sign-off does not judge is a weakness of the slice ECO.

The next changes are a repeated distribution of ``scan_en`` in the slice, sized on the extraction in the ECO as the top does for ``test_mode``, and a Vt step in the slice that times the functional SDC.

.. list-table::
   :header-rows: 1

   * - figure
     - slice_final_7
     - slice_final_8
   * - pins over the slew limit
     - 59 at SS, 38 at FF (worst 0.307 ns)
     - 0 at SS, 11 at FF (worst 0.268 ns)
   * - sign-off setup, worst
     - +3.3 ps
     - +4.5 ps
   * - sign-off hold, worst
     - -0.25 ps
     - +3.7 ps
   * - hold buffers placed at global route
     - not counted
     - 562
   * - ECO floor (flow SDC, ``scan_en``)
     - -18.4 ps
     - -41.3 ps
