Both levels placed at FWD_DEPTH 11
==================================

These runs placed the slice and then the top on the slice's abstract with the RTL of commit b35942b (``make slice`` then ``make top``, eight threads). They settled the forwarding-buffer depth and were the first top placement that the flow finished by itself.

.. image:: slice_place_7.png
   :width: 100%

.. image:: top_place_6.png
   :width: 30%

Depth
-----

The specification sets ``FWD_DEPTH`` to bring the placed total nearest 183,000 cells. Placed cells are counted without taps and macros.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - run
     - ``FWD_DEPTH``
     - slice placed
     - top placed
     - block total
   * - slice_place_6
     - 12
     - 20,360
     - 23,360
     - 186,240
   * - slice_place_7
     - 11
     - 19,691
     - 23,360
     - 180,888

Depth 11 lies 2,112 cells under the target and depth 12 lies 3,240 over it, so the package now holds 11. Clock trees and repair will add cells to both levels, which moves the total towards the target.

Timing at placement
-------------------

The slice meets the slow corner with ideal clocks, 5% derates and 33 ps of uncertainty. The worst path runs from a registered forwarding-buffer hit through the walker's start decision to a buffer valid bit:

.. code-block:: text

    78.6   78.6 ^ u_fwd_buffer/slot_hit[10]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      ...  632.6 v u_walker/_1815_/Y (AOI21x1_ASAP7_75t_SL)
      ... 1014.2 ^ u_fwd_buffer/valid[3]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)
          1049.1   data required time
            35.0   slack (MET)

The walker loop (node bank read data to the next node address) has 199.1 ps to spare. The plan's budget holds 60 ps of hold buffers on the macro address pins, which are not in yet.

The top's own worst path is the asynchronous ``rst_n`` into its synchroniser in the APB domain, with 541.0 ps to spare against its 1,111 ps bound. Paths into and out of the slices are timed against the slice abstract, so they are estimates.

Congestion
----------

The slice placer's estimate ended with 3.74% of its tiles overflowed (``GPL-0042``). A global route of the earlier slice_place_2 database found no overflow on M2 to M6. No global route was run on these databases.

Not run
-------

Clock trees, hold repair, routing, the shift and capture modes, chain stitching and IR drop were not run. The top's figures rest on the abstract of a placed, not routed, slice.
