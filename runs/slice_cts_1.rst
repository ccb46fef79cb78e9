Slice clock tree
================

This is the first clock tree of the slice, built by ``make slice-cts`` from the placed slice at the slow corner (functional SDC, placement parasitics, clock wires estimated on M5). The tree builder runs with the macros' clock pins taken off ``clk``. The stage then hangs each macro on the register tree, reads the SDC again against the built tree, repairs setup and hold and legalises. Its own report is ``build/hilo_slice/cts_paths.txt``.

Two runs are recorded here. The RTL changed between them (``hilo_update.sv``), so synthesis, floorplan and placement ran again before the second one.

Tree and macros
---------------

The 2,975 flops sit behind 42 clock gates (2,386 flops) or directly on ``clk`` (589). The tree builder makes one tree for the gates, a second for the free registers, and a tree below each gate. It balances the free registers against the deepest gated branch, and it does that with delay buffers at the root.

In the first run the tree used ``BUFx12`` in LVT with the stock buffer spacing, and each macro was joined to the nearest leaf of the tree that feeds the clock gates. Those leaves are 100 ps ahead of the flops, so the macros were clocked about 100 ps early (170 to 229 ps, against 309 ps for the median flop). The deepest branch had seven stages from the port.

The second run makes three changes. The tree uses ``BUFx16f`` with a spacing of 200 um, and every buffer that drives only clock buffers or clock gates is then swapped to SLVT (74 buffers). Each macro gets a leaf buffer of its own, fed from the net that feeds the nearest leaf of the free register tree, so it is clocked at the depth of the flops around it. Hold is repaired to a 5 ps margin, because repair to zero left the write data of ``u_node2`` 0.5 ps short.

.. code-block:: text

   == clock arrival at the tree's roots, from the port's driving cell
   delaybuf_13_clk/A          40.2
   clkbuf_0_clk/A             53.2
   == clock latency at the register clock pins
     211.6   281.6 latency
              69.9 skew
   == clock latency at the macro clock pins
   u_head/u_macro/clk       min  240.8  max  280.3
   u_node0/u_macro/clk      min  234.6  max  271.6
   u_node3/u_macro/clk      min  241.3  max  279.7

Insertion delay
---------------

The slice's own tree is counted from the root buffers' inputs, because the 40 ps ahead of them is the top's driving cell that the SDC models at the port. The tree is then 241 ps at its latest flop and 223 ps on the mean (late) arrival, against the specification's 200 ps. It misses by 41 ps.

The worst branch goes through the root, two more levels to a clock gate, the gate, and two levels below it, each stage 30 to 50 ps. The free register tree is padded with four delay buffers (about 90 ps) to match it. The following were tried with the tree builder alone on the first run's placed database, without repair, and read at the port:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - clock buffers
     - latest flop (ps)
   * - ``BUFx12`` LVT, stock spacing
     - 320.1
   * - ``BUFx12`` SLVT, stock spacing
     - 290.8
   * - ``BUFx12`` SLVT, spacing 200 um
     - 274.6
   * - ``BUFx16f`` SLVT, spacing 200 um
     - 267.2
   * - ``BUFx16f`` LVT, spacing 200 um
     - 302.2
   * - ``BUFx16f`` LVT, spacing 200 um, upper tree in SLVT
     - 273.0

Larger sink and macro clusters and ``-balance_levels`` changed nothing or made it worse. Removing the root buffer below each gate, with the gates upsized to ``ICGx4``, gave 274.6 ps, because the gate of the walker history (137 flops) then drove 16 leaf buffers itself. An all-SLVT tree saves only 6 ps more than the upper tree alone, for about 270 more SLVT cells. Meeting 200 ps needs one level fewer, most likely above the gates, which are fed through three levels in a slice 162 um wide.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - first run
     - second run
   * - root input arrival from the port (ps)
     - 47.2
     - 40.2
   * - register latency, early to late (ps)
     - 169.6 to 344.9
     - 211.6 to 281.6
   * - skew at the registers (ps)
     - 175.2
     - 69.9
   * - macro clock pins, late (ps)
     - 191.8 to 229.2
     - 271.5 to 281.1
   * - worst setup slack (ps)
     - 5.0
     - 0.4
   * - total negative slack (ps)
     - 0.0
     - 0.0
   * - worst hold slack (ps)
     - 0.2
     - 4.0
   * - walker loop slack (ps)
     - 160.8
     - 146.7
   * - cells (without taps)
     - 20,770
     - 20,757
   * - clock buffers
     - 381
     - 368
   * - hold buffers
     - 230
     - 267
   * - standard cell area (um\ :sup:`2`)
     - not read
     - 3,001.1

In the second run the placed slice had 19,891 cells and 2,834.5 um\ :sup:`2`. Its SLVT share went from 36.1% at placement to 35.5% after the tree, since hold buffers and clock leaves are LVT. The skew in the table is from ``report_clock_latency``. ``report_clock_skew`` gives 180.5 ps for setup, because it pairs a free flop with a clock gate's own clock pin (128 ps), which is no register.

The walker loop still meets with 147 ps to spare, with both banks now clocked from the register tree:

.. code-block:: text

    277.2 ^ u_node2/clkbuf_macro_34162/Y (BUFx16f_ASAP7_75t_L)
    281.1 ^ u_node2/u_macro/clk (fakeram_256x64)
    520.9 v u_node2/u_macro/rd_out[63] (fakeram_256x64)
   1131.8 ^ u_node0/u_macro/addr_in[1] (fakeram_256x64)
   1345.6 ^ u_node0/u_macro/clk (fakeram_256x64)
          146.7   slack (MET)

Not checked
-----------

The flow loads the slow corner only, so hold was repaired and read at the slow corner. Hold at the fast corner needs ``CORNERS = slow fast`` with both Liberty sets, which was not tried. Clock slew at the typical corner (the sign-off limit is 60 ps), routing, the floorplan check on this database and sign-off were not run.
