Full sign-off from a clean checkout: slice_final_5 and top_final_3
=================================================================

This is the first ``make signoff THREADS=8`` on both levels into an empty build folder, in a fresh clone with no link to earlier results. The clone was taken at 3bef45c and fast-forwarded twice while the slice was being built, to d2be03a and then to 376b04e. Neither commit changes a slice input, so every slice stage ran once and ``make`` at 376b04e found them current. The top's stages from the tree on ran at 376b04e, since an intermediate version of the tree stage (d2be03a) was replaced before its layout was used. The slice took 55 minutes to its abstract, the top 78 minutes from the tree stage to GDS, the two sign-off runs 39 minutes and the own checks 48 minutes, all at eight threads.

.. image:: top_final_3.png
   :width: 240

.. image:: slice_final_5.png
   :width: 320

Slice
-----

slice_final_5 is the same slice as slice_final_4. Its netlist and its three abstract views are byte for byte those of slice_final_4. ``signoff run signoff/hilo_slice.toml --record`` gave SIGNOFF PASS (26 checks), with setup +4.1 ps, hold +1.5 ps, 16.04 mW and a drop of 0.398%.

Top changes since top_final_2
-----------------------------

The tree builder had copied the south-west core root for six registers in the south band, 90 to 170 um east of the west spine, and left the copy's net without a tree. In top_final_2 those registers were clocked at 293 ps against 437 ps. A first fix moved them to the nearest leaf of their tree, but that tree's leaves all stand in the west spine, and the first ECO pass of that trial read shift hold of -254.4 ps on a chain into one of them, whose clock now came 195 ps late. The layout was dropped. The copy now stays where the tree builder put it and is padded like a tree root:

.. code-block:: text

   cts: 1 copied core roots
   cts: pass 1, core registers below clone_1_core_clk_west_south10508 at 375.0 ps, 2 pad buffers
   cts: pass 2, slice registers at 413.8 ps
   cts: pass 2, core registers below core_clk_west_south10508 at 449.1 ps, 0 pad buffers
   cts: pass 2, core registers below clone_1_core_clk_west_south10508 at 459.8 ps, 0 pad buffers

The shift ECO pass now loads the fast corner alone. It read -59.5 ps before its repair and +10.0 ps after it, with 97 hold buffers and 1,099 nets routed again. The main pass repairs slew on the placement estimate before it reads the SPEF for hold. It inserted 9 slew buffers and 18 hold buffers, and its Vt step took setup from -102.5 ps to +13.2 ps with 24 cells to SLVT.

Global routing had no overflow (M6 0.35%, M7 1.38% of their resource), with setup -1.2 ps and hold +4.0 ps. Detailed routing converged in five iterations (6,246, 706, 344, 12 and 0 violations).

Sign-off
--------

``signoff run signoff/hilo_top.toml --record`` gave SIGNOFF OPEN: 26 checks pass, and slack and electrical are open, both on the pending list.

.. code-block:: text

   OPEN  slack       hold/shift/FF: -0.014478 ns, apb_paddr[6] to u_apb_regs/request_word[4]/D; 14 of 8500 endpoints miss
                     hold/shift/TT: -0.008133 ns; 9 endpoints.  hold/capture/FF: -0.014478 ns; 62 of 8501 endpoints
                     removal/shift/FF: -0.001016 ns, apb_presetn to u_apb_reset_sync/reset_sync_first_n/RESETN
   OPEN  electrical  slew/func/SS: 84 pins over; worst gen_slice_clock[7].u_clock_mux/_3_/B 1.083 ns (at most 0.25)
   PASS  drc, lvs, routing, grid, ir, clocks, crossings, equiv, gatesim, bench, coverage, mutants, and the rest

Functional setup (+17.0 ps) and hold are met at every corner. The clock figures are a latency of 560.7 ps, 64.1 ps of skew and 27.1 ps of port skew, and the drop is 1.436% (10.1 mV).

The fast-only shift pass did not close hold at the APB inputs, though it reported +10.0 ps after its repair. The nets it changed are timed in that session without extracted parasitics. An OpenROAD session on the final database with the shift SDC at the fast corner reads -36.1 ps at ``scan_in[68]`` to ``u_distribute/queue_entries[0][155]/SI`` (-39.7 ps with the SPEF read before the SDC), the same path and figure as flat timing, while sign-off meets that path and finds its worst at ``apb_paddr[6]``. That difference is not yet explained. The typical corner is not repaired by any step. The slew repair buffered 9 nets, but the static ``test_mode`` nets are held by case analysis in the functional SDC, and the placement estimate understates the routed slew of nets that run the height of the column, so the slew misses grew from 71 to 84 pins.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - ``check-final-floorplan``, ``check-final-chains``
     - pass on both levels; 74 chains of 371 to 374 flops
   * - ``check-scan-shift``
     - pass, all 74 chains across shift, capture and shift
   * - ``check-reset``
     - pass
   * - ``check-slvt``
     - pass, 28.09% of 209,652 cells
   * - ``check-ir``
     - pass: slice 0.333% functional and 0.280% shift; top 1.632% functional and 1.254% shift
   * - ``check-flat``, ``func``
     - setup +3.7 ps and hold +1.6 ps met; insertion 436.5 ps met; skew 124.7 ps, a miss
   * - ``check-flat``, ``shift`` and ``capture``
     - insertion 632.2 to 647.2 ps met; skew 152.5 ps (shift) and 155.6 ps (capture); hold -36.1 ps (shift) and -27.9 ps (capture) at the fast corner, misses

The flat check now counts a generated clock's path to its gate once. The functional skew runs from ``u_merge/queue_entries[1][76]`` at 311.8 ps, on a core tree, to a register in ``u_slice1`` at 436.5 ps. The flat hold miss is from ``scan_in[68]`` to the scan input of ``u_distribute/queue_entries[0][155]``, a path that top-only sign-off meets. It has not been traced.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - limit
     - top_final_2
     - top_final_3
   * - functional setup, top sign-off
     - 0
     - +4.0 ps
     - +17.0 ps
   * - shift hold at the fast corner, top sign-off
     - 0
     - -15.4 ps
     - -14.5 ps
   * - slew misses, slow corner
     - 0.25 ns
     - 71 pins, 1.027 ns
     - 84 pins, 1.083 ns
   * - insertion across the hierarchy, shift
     - 700 ps
     - 624.5 to 644.5 ps (corrected script)
     - 632.2 to 647.2 ps
   * - skew across the hierarchy, functional
     - 100 ps
     - 143.5 ps
     - 124.7 ps
   * - static drop at the workload
     - 2.0%
     - 1.44% VDD
     - 1.44% VDD
