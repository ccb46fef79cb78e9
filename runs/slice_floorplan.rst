Slice floorplan: margin, aspect ratio and pin channels
=======================================================

The first floorplans of the slice came from the stock settings of a 1.08 um core margin and a core aspect ratio of 0.5, with the pin channels set to 10 um. Three things were wrong with the result.

The macros did not sit on the core edge. ``place_macro`` moved them to the next M4 track, so they stood 24 nm above the core (on a stand-in netlist):

.. code-block:: text

   [INFO IFP-0101] Core BBox: (  1.080  1.080 ) ( 163.134 82.080 ) um
   [INFO MPL-0035] Macro u_head/u_macro placed. Bounding box (11.070um, 1.104um), (27.790um, 43.104um). Orientation R0

The macro pins are 0.06 um above the macro's lower edge, and the M4 tracks start at 0.012 um with a 0.048 um pitch, so the lower edge must be on a multiple of 0.048 um. The rows need a multiple of 0.27 um. A 2.16 um margin meets both, and the macros now sit exactly on the core edge.

The outline was not 2:1. With the real netlist the core came out at 0.5, but the margins added to both sides made the die 157.27 x 80.79 um (1.95:1). Solving (H + 4.32) x 2 = W + 4.32 with W x H = 11,685 um\ :sup:`2` gives a core aspect ratio of 0.486, and the die is now 159.53 x 79.75 um.

The pin channels were 10.01 um, over the 10 um limit of the floorplan check, because each macro origin is rounded to the 0.054 um site grid. They are now set to 9.9 um.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before
     - after
   * - core margin (um)
     - 1.08
     - 2.16
   * - core aspect ratio
     - 0.5
     - 0.486
   * - die (um)
     - 157.27 x 80.79
     - 159.53 x 79.75
   * - width over height
     - 1.95
     - 2.00
   * - macro lower edge above the core (um)
     - 0.024
     - 0
   * - pin channels (um)
     - 10.01
     - 9.90
   * - utilisation at the start
     - 53.1%
     - 53.2%

The floorplan check passes on the floorplan and on the placed slice. The M5 straps that pass within the keep-out of ``u_node2`` lose their M2 vias there (``PDN-0195``, three vias each). This was not analysed for drop, because the drop analysis runs only on the routed slice.
