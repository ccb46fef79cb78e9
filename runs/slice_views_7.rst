Slice timing views against flat timing: slice_views_7
=====================================================

Flat timing of top_final_7 missed setup by 91.0 ps on a path out of a slice, where the top alone, timed against the slice views, met every path with +9.8 ps. These runs compare the two on that build (slice_final_6 and the routed top of top_final_7) with OpenSTA sessions read by hand. They changed no database.

What the views held
-------------------

The worst flat path at the slow corner in func starts at ``u_slice0/status[1]`` and ends at ``u_ctrl/response_rdata[1]``. Flat timing puts the slice's output 317.4 ps after its clock pin::

     2.1  214.7 ^ u_slice0/clk (top-only, the same pin)
    71.2  475.2 ^ u_slice0/status[1]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)    flat, clock at 404.0
    39.2  532.1 v u_slice0/output479/Y (BUFx2_ASAP7_75t_L)                  flat
   124.3  339.0 v u_slice0/status[1] (hilo_slice)                           top-only, old view

The view's clock-to-output arc was 124.3 ps, so it held the register's clock-to-Q and the output buffer but none of the slice's own clock insertion. The slice views were written on ideal clocks: the mode SDC sets no propagated clock, and ``write_timing_model`` then takes the registers' clock arrival as zero. Each clock-to-output arc came out about 180 ps short at the slow corner, and each input's hold constraint as much too small (``fill_valid`` hold -114.2 ps instead of +63.4 ps). The clock-tree arcs, which the top's tree is balanced to, were computed on the propagated network and were right apart from the pin's slew.

So the top read setup out of a slice and hold into a slice about one slice insertion too well, and hold out of a slice and setup into one as much too badly. The 150 ps of hold cells on the path above (``hold11915``, ``hold10941``) were harmless to the top alone and cost flat timing the 91.0 ps.

Fix
---

``flow/common/abstract.tcl`` now propagates the clocks before it writes a view, and sets the clock port's input slew to what the top delivers, since the arcs are scalars. top_final_7's clock mux drives each slice's ``clk`` at 96 to 99 ps slow, 67 to 69 ps typical and 51 to 53 ps fast, and the views are written at 100, 70 and 55 ps. The same script writes the top's own hand-off views.

Before and after
----------------

Top-only sessions on top_final_7 with each set of views, against the flat check of the same build:

.. list-table::
   :header-rows: 1

   * - path
     - old views
     - propagated clocks
     - and clock slew
     - flat
   * - setup, ``u_slice0/status[1]`` to ``u_ctrl/response_rdata[1]``, SS
     - +109.0 ps
     - -81.8 ps
     - -94.7 ps
     - -91.0 ps
   * - hold, ``u_distribute/queue_entries[0][341]`` to ``u_slice1`` ``fill_data[21]``, FF
     - not reported (no miss)
     - -10.0 ps
     - -16.9 ps
     - -13.8 ps

The third column's views had the pin at 105 ps at both corners. The committed figures (100 and 55 ps) were not timed against flat on this build.

The clock-tree arcs of slice_final_6 at the pin's slew, from the new views of the same database:

.. list-table::
   :header-rows: 1

   * - corner
     - min and max, old views (zero slew)
     - min and max, new views
   * - slow
     - 153.1 and 203.6 ps
     - 162.0 and 215.6 ps
   * - typical
     - 123.4 and 169.3 ps
     - 128.3 and 176.4 ps
   * - fast
     - 108.0 and 153.2 ps
     - 111.3 and 158.0 ps

Not checked here
----------------

No build has yet run on the new views. The top's tree is balanced to the new clock-tree arcs, so its padding grows by about 10 ps, and the flow's own repairs will now see hold into the slices. The first build on the new views is the next record's.
