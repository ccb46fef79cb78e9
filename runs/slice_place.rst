Slice placement at ``FWD_DEPTH`` 8
==================================

This is the first placement of the real slice RTL, with the floorplan from the slice floorplan record. The run takes the slow-corner Liberty, the functional SDC with its derates and uncertainty, ideal clocks and placement parasitics. Timing repair comes after clock tree synthesis, so the slacks below are before any repair other than the placer's own buffering. The two runs differ in the RTL (the slice changed between them, 21,211 and then 21,297 cells after synthesis) and in the pin channels, which went from 10.01 um to 9.9 um.

.. image:: slice_place.png
   :width: 100%

Cells fill the band north of the macro row, the two pin channels and part of the east strip. The 10 um west of ``u_head`` and the south part of the east strip stay almost empty, because the head's pins and the ingress registers sit at the north end.

Walker loop
-----------

The walker loop (node bank read data to the next node address) meets timing with about 160 ps to spare. Its worst path starts at a bank's next-valid bit (``rd_out[63]``) and reaches another bank's address through the walker, the update pipeline and the free list, not only through the two selects of the plan's budget:

.. code-block:: text

     239.8  239.8 v u_node0/u_macro/rd_out[63] (fakeram_256x64)
      ...   459.5 ^ u_walker/_1267_/Y (AO21x1_ASAP7_75t_SL)
      ...   604.9 ^ u_update/_1843_/Y (AO21x1_ASAP7_75t_R)
      ...   656.6 v u_free_list/_471_/Y (AND5x2_ASAP7_75t_SL)
     21.9   860.1 v u_node1/u_macro/addr_in[0] (fakeram_256x64)
           1022.7   data required time
            162.6   slack (MET)

The plan's budget for this loop holds 60 ps for hold buffers on the macro address pins, which are not in the placed slice yet.

Worst paths
-----------

The worst paths miss by up to 136 ps. They start at the probe ingress queue, decide a walk in the walker, pass the update pipeline, and end in the forwarding buffer after its address compare and write select, about 33 cells deep:

.. code-block:: text

     63.0   63.0 v u_probe_ingress/_4541_/QN (SDFHx1_ASAP7_75t_L)
    160.2  270.1 ^ u_probe_ingress/place4319/Y (BUFx5_ASAP7_75t_L)
      ...  620.7 ^ u_walker/_1031_/Y (INVx6_ASAP7_75t_SL)
      ...  816.3 v u_update/_1058_/Y (AO222x2_ASAP7_75t_SL)
      ...  967.7 v u_fwd_buffer/_13046_/Y (AND4x2_ASAP7_75t_SL)
      ... 1189.8 v u_fwd_buffer/data[258]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
           1053.7   data required time
           -136.1   slack (VIOLATED)

Grouped by endpoint, the failing paths end in the forwarding buffer's data (1,024 bits) and key registers (176 bits), the walker's ``search_previous_record`` (102) and ``search_previous`` (20) registers, and the fill ingress entries. The cause is in the RTL. The forwarding buffer compares a new write's address against its entries and selects the entry to write in the same cycle that the walker and the update pipeline decide that write, and the ingress queue's head flop drives the whole chain through 160 ps of fan-out buffers. The slice RTL has to register the decision before the compare. The flow does not work around it.

Congestion
----------

The placer's own estimate marks 3.9% of its tiles as overflowed. A global route of the placed slice on M2 to M6 (``global_route``, layer adjustment 0.25) found no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              245615         69209           28.18%             0 /  0 /  0
   M3              313999         75722           24.12%             0 /  0 /  0
   M4              242788         45788           18.86%             0 /  0 /  0
   M5              269676         19946            7.40%             0 /  0 /  0
   M6              207312         26365           12.72%             0 /  0 /  0
   Total          1279390        237030           18.53%             0 /  0 /  0

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - first run
     - second run
   * - cells after synthesis
     - 21,211
     - 21,297
   * - placed cells (without taps)
     - 19,747
     - 19,753
   * - cell area (um\ :sup:`2`)
     - 2,642.5
     - 2,643.6
   * - worst setup slack (ps)
     - -103.9
     - -136.1
   * - total negative slack (ns)
     - -108.2
     - -214.0
   * - walker loop slack (ps)
     - 186.1
     - 162.6
   * - placer overflowed tiles
     - 3.1%
     - 3.9%
   * - global route overflow
     - not run
     - 0

Hold, the clock tree, detailed routing, DRC and drop were not run. The floorplan check passed on the second run.

Three later runs took the slice RTL as it changed. The write paths into the forwarding buffer no longer dominate, and the worst slack at placement was +2.6 ps, +5.9 ps and then -11.0 ps (19,087 cells, 2,739 flops and 39 clock gates after synthesis). The last of these fails the floorplan check on chain length, with 2,739 flops over the package's six slice chains (457 a chain).
