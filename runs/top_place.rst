Top placement with the slice abstracts
=======================================

The top was placed from its synthesis with the slice as a black box (23,243 cells of its own) and the abstract of the placed slice. The die is 216.00 x 708.48 um, with the eight slices at a pitch of 84.24 um and 5.28 um channels between them. Four runs failed before the top was placed, each for a reason of its own.

.. image:: top_place.png
   :width: 40%

Routability mode did not converge
---------------------------------

The first run spent over 2,000 iterations in routability mode and kept reverting to its snapshot. The placer's congestion map read almost two thirds of the die as overflowed, whatever it did:

.. code-block:: text

   [INFO GPL-0041] Total routing overflow: 685.0651
   [INFO GPL-0042] Number of overflowed tiles: 299532 (62.44%)
   [INFO GPL-0087] Routability end iteration: increase inflation and revert back to snapshot.

The slice abstracts block M1 to M6, and the tiles over the slices are 62% of the die, so this map cannot improve by moving the top's cells. The run was stopped, and routability-driven placement is off for the top. Timing-driven placement stays on.

The flow stops after global placement
-------------------------------------

The second run stopped on 4,012 register clock pins that see more than one clock in the functional SDC (``check_setup -multiple_clock``). That check is not one of the flow's stops, so it now only prints, and the SDC's owner has the list. The fifth run stopped on one unconstrained endpoint, which is one of the stops:

.. code-block:: text

   FLOW STOP: check_setup: Warning: There is 1 unconstrained endpoint.
   FLOW STOP: check_setup: u_test_clock/frame_toggle$_DFF_PN0_/D

It stays a stop until the functional SDC constrains that flop.

Legalisation
------------

The third run failed in detailed placement on four wire buffers (``DPL-0036``). ``repair_design`` puts them halfway along long nets, which here is over a slice, up to 80 um from the nearest spine, and the legaliser reaches only 500 sites and 100 rows. The top now allows 120 um across and 60 um up or down.

The fourth run failed the placement check on 294 taps (``DPL-0004``, ``DPL-0033``). The tap step had filled the channel rows with taps, under the channels' placement blockages. The slices' vertical row halo is now 4.32 um, more than half a channel, so the channels keep no rows and no taps.

Placement
---------

To count the top's cells and check its floorplan, the fifth run's database was placed on by hand with the stop switched off. That database is a scratch result, not the flow's ``placed.odb``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - placed cells of the top (without taps)
     - 23,261
   * - taps
     - 11,901
   * - cell area (um\ :sup:`2`)
     - 3,141.7
   * - scan flops
     - 3,740
   * - worst setup slack, top paths only (ps)
     - -7.1
   * - total negative slack (ps)
     - -23.6

The floorplan check passes on orientation, keep-outs, channels (5.28 um), pin sides and layers. It fails on chain length, because 3,740 flops over the package's eight top chains is 468 flops a chain. The top's cells gather at mid-height on both spines, beside the pins, and along the west spine next to each slice's west edge. Timing through the slices rests on the abstract of a placed slice with ideal clocks, so it is an estimate. Hold, the clock trees, global routing and drop were not run.
