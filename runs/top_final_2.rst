Top, second pass: own clock trunks
==================================

The second top run from RTL to GDS, on the abstract of slice_final_4. slice_final_4 is a rebuild of the slice from a clean stage history at eight threads, and it gave the same layout and the same sign-off figures as slice_final_3 (setup +4.1 ps, hold +1.5 ps, 16.04 mW, SIGNOFF PASS). The top changed in five ways since top_final_1: its own clock trunks, the power grid, the APB pins, a two-pass ECO and one RTL change.

.. image:: top_final_2.png
   :width: 240

Clock trunks
------------

In top_final_1 the tree builder saw the eight slice clock muxes and the core mux as the sinks of one tree. The muxes stood where placement had left them (the mux of ``u_slice7`` at mid-height, 300 um below its pin) and the core mux near the south end, so the core tree was 640 ps deep and the slice pins were padded to 545 to 585 ps. ``flow/hilo_top/cts_prepare.tcl`` now moves every mux to its slice pin and the core mux and the phase gates to the ``clk`` pin, builds the ``clk``, phase and ``test_clk`` trunks by hand with a repeater about every 95 um, and splits the core flops into three trees (west spine south and north, east spine through the ``u_slice3``/``u_slice4`` channel). ``cts.tcl`` pads each core tree and the phase 0 path to the APB mux until the mean arrival of its registers meets the slices' mean, reading the arrivals after a global route.

.. code-block:: text

   cts_prepare: 1304 core clock sinks in west_south, 935 in west_north, 1451 in east
   cts: pass 1, slice registers at 413.8 ps
   cts: pass 1, west_south core registers at 348.4 ps, 3 pad buffers
   cts: pass 1, west_north core registers at 275.2 ps, 6 pad buffers
   cts: pass 1, east core registers at 317.1 ps, 4 pad buffers
   cts: pass 2, west_south 463.0 ps, west_north 396.3 ps, east 399.1 ps
   cts: pass 2, APB registers on phase 0 at 597.5 ps against 602.8

The placement estimate put the long trunk runs about 70 ps late against the global route (a trial on top_final_1's placement gave 537 ps from ``test_clk`` to the slice pins on the estimate and 410 to 421 ps after global routing), so the balance reads routed parasitics. A pad buffer came out at 20 to 38 ps, so two passes leave the west south tree about 50 ps after the slices.

Clock nets route on M6 and M7. Global routing had no overflow (M6 at 0.28%, M7 at 1.27% of their resource), with setup +2.5 ps and hold +4.4 ps. Detailed routing took 21 minutes at eight threads (6,294, 796, 326, 3 and 0 violations by iteration).

ECO
---

The first layout of this run failed every netlist-based sign-off check, because the pad buffers of the tree stage and their nets were named from one counter, so a net could carry a cell's name, which Verilog cannot hold. That sign-off (recorded in runs/signoff.csv) also showed what the functional ECO leaves.

.. code-block:: text

   FAIL  parasitics   13 of 27281 loaded nets have no or partial parasitics: core_clk_west_south10508_pad10514 ...
   OPEN  electrical   slew/func/SS: 72 pins over; worst gen_slice_clock[7].u_clock_mux/_3_/B 1.069 ns (at most 0.25)
   OPEN  slack        hold/shift/SS: -0.062 ns, scan_in[68] to u_distribute/queue_entries[0][155]/SI
                      removal/shift/SS: -0.052 ns, apb_presetn to u_apb_reset_sync/reset_sync_first_n/RESETN
                      output_hold/shift/FF: -0.017 ns, u_slice0/scan_out[4] to scan_out[4]
   PASS  clocks, constrained, drc, lvs, routing, grid, macros, levels

The ECO now runs in two sessions. ``flow/hilo_top/eco_shift.tcl`` reads the shift SDC at both corners and repaired hold from -66.0 ps to +10.0 ps before extraction, with 549 hold buffers and 1,174 nets routed again. Since both corners are loaded, the phases' latency up to their gates is the slow one at the fast corner too, so this pass mends misses that sign-off does not see, and buffers a few paths that shared logic with functional ones. The main session renamed 14 nets away from cell names, its Vt step took setup from -96.0 ps back to +5.9 ps, and its hold repair took hold from -5.5 ps to +5.6 ps with 8 buffers. The top is 13.8% SLVT.

Its slew repair did nothing, because ``repair_design`` has no estimated parasitics once the SPEF is read, so the 1 ns slew on the static ``test_mode`` nets to the moved clock muxes stands. A variant that estimates parasitics for ``repair_design`` and reads the SPEF again for the hold repair was tried on a copy of this database: it buffered 9 nets and kept setup +5.8 ps and hold +5.6 ps. It has not been run through the flow or sign-off.

Sign-off
--------

``signoff run signoff/hilo_top.toml --record`` on the final layout gave 24 passes. Its verdict is FAIL only because the pending rows of gatesim, structure and ir, which now pass, were still listed; they are removed. With them gone, the open checks are these:

.. code-block:: text

   OPEN  electrical   slew/func/SS: 71 pins over; worst gen_slice_clock[7].u_clock_mux/_3_/B 1.027 ns (at most 0.25)
   OPEN  slack        hold/shift/FF: -0.015391 ns, apb_paddr[8] to u_apb_regs/request_word[6]/D; 15 of 8500 endpoints miss
                      hold/capture/FF: -0.015391 ns; 76 of 8501 endpoints miss
                      removal/shift/FF: -0.004439 ns, apb_presetn to u_apb_reset_sync/reset_sync_first_n/RESETN
   PASS  ir           drop/VDD 1.4361 % (at most 2), 10.1 mV at u_slice7; drop/VSS 1.0589 %
   PASS  clocks, constrained, crossings, equiv, rtl, structure, gatesim, bench, coverage, mutants,
         parasitics, corners, grid, power, macros, sdc, exceptions, drc, lvs, routing, levels

Functional setup (+4.0 ps) and hold are met at every corner. The clock figures are a latency of 556 ps, 69 ps of skew and 43 ps of port skew. The shift hold misses are APB inputs whose registers the shift pass left short at the fast corner: it repaired against both corners at once, where the phases take the slow corner's latency up to their gates.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - ``check-final-floorplan``, ``check-final-chains``
     - pass on both levels; 74 chains of 371 to 374 flops, 0.8% apart
   * - ``check-scan-shift``
     - pass, all 74 chains across shift, capture and shift
   * - ``check-reset``
     - pass
   * - ``check-slvt``
     - pass, 28.09% of 209,806 cells
   * - ``check-ir``
     - pass: slice 0.333% functional and 0.280% shift; top 1.632% functional and 1.262% shift (each slice drawn at its own run's figure)
   * - ``check-flat``, ``func``
     - setup +4.1 ps, hold met; insertion 436.8 ps; skew 143.5 ps, a miss
   * - ``check-flat``, ``shift``
     - insertion 828 to 848 ps and skew 198.9 ps at the slow corner, hold -24.3 ps at the fast corner, misses

The functional skew comes from six core sinks, ``frame_toggle`` among them at 293 ps, that were left on a core tree's root net rather than on its leaves. In shift the phase trunks reach the slice pins 415 ps after ``test_clk`` (top-only timing on the routed SPEF), so about 430 ps of the flat figure lies inside the slices, against the slice's 218.5 ps functional tree. The cause has not been traced yet.

Traced after this record was written: the flat script counted a phase's path from ``test_clk`` to its gate twice, because OpenSTA's latency report adds a generated clock's source latency to a network latency that already starts at the master clock's port. With the script corrected, ``check-flat`` in ``shift`` at the slow corner on this run's netlists and SPEF reads 624.5 to 644.5 ps of insertion (met) and 171.1 ps of skew, the earliest register being ``frame_toggle`` on the copied root. The latest ``scan_ph0`` register is a top core flop, ``u_distribute/probe_credits[7]``, at 631.5 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - limit
     - top_final_1
     - top_final_2
   * - ``clk`` to a slice pin, slow corner
     - 350 ps
     - 545 to 585 ps
     - 210 to 212 ps (tree stage)
   * - insertion across the hierarchy, functional
     - 600 ps
     - 802 ps
     - 436.8 ps
   * - insertion across the hierarchy, shift
     - 700 ps
     - 1,049 to 1,194 ps
     - 828 to 848 ps
   * - skew across the hierarchy, functional
     - 100 ps
     - 300 ps
     - 143.5 ps
   * - static drop at the workload
     - 2.0%
     - 2.91% VDD, 2.15% VSS
     - 1.44% VDD, 1.06% VSS
