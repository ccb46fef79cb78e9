Slice of the DR-20 RTL with the split after global route: slice_final_9
=====================================================================

The slice of the build recorded in top_final_10: ``make signoff THREADS=8`` in a clean clone of 60e0d65 into an empty build folder, which stopped at the slice's global route on a fault of the new step (below) and was resumed in the same folder at 29678bf. Synthesis, floorplan, placement and the clock tree had then been built at 60e0d65, and 29678bf changes only ``flow/hilo_slice/grt_split.tcl``, which none of them reads. The slice reached its views at 06:08 UTC. While the top was built, ``signoff run signoff/hilo_slice.toml -j 4`` was run on it in a folder of its own.

The step after global route
---------------------------

At 60e0d65 the step stopped the global route::

  Error: global_route.tcl, 121 can't read "::slew_limit": no such variable

The flow sources the step inside a procedure, so a name set at the file's outer level is local there, and a procedure that read it as a global found nothing. The trial on slice_final_8 had sourced it at the outer level. 29678bf passes the limit as an argument and was tried inside a procedure first. In the build::

  grt_split: 81 pins over 200 ps, 3 nets to split
  grt_split: round 1, u_fill_ingress/net3074 split at 17.9 61.3 um, 46 loads to u_fill_ingress/slew_split6878
  grt_split: round 1, net4465 split at 77.7 71.3 um, 22 loads to slew_split6879
  grt_split: round 1, u_fwd_buffer/net4294 split at 73.3 61.5 um, 13 loads to u_fwd_buffer/slew_split6880
  grt_split: 0 pins over 200 ps, 0 over 250 ps

Detailed routing then ended with no violation, in 2,417 s.

The ECO
-------

The ECO timed the functional SDC on its own extraction. It moved two cells to SLVT for setup and 800 to LVT, and met the SLVT target::

  vt_swap: start 7178 SLVT of 22335 cells (32.1%), setup -6.2 ps, hold 0.4 ps
  vt_swap: round 0, 2 cells to SLVT, setup 4.5 ps
  vt_swap: 0 pins over their slew limit
  vt_swap: 800 cells to LVT, 6380 SLVT of 22335 cells (28.6%), setup 4.9 ps, hold 1.7 ps

Sign-off
--------

The first run failed only on the pending list, since nothing failed under the row ``hilo_slice:electrical`` any more::

  FAIL  electrical   19 of 20 items passed, 247 s
        fail pending/*: nothing fails under the pending row hilo_slice:electrical: remove the row
  SIGNOFF FAIL hilo_slice (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The row was removed in f012c77, which changes nothing that the layout reads, and the clone was brought to that commit. The release run on it gave::

  PASS  electrical   19 of 19 items passed
  PASS  slack        54 of 54 items passed
  SIGNOFF PASS hilo_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

That run had no lock to compare, since the build folder's parent held none. With the limits put beside the clone, the release run was made again and gave ``SIGNOFF PASS hilo_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, and the make's own record run later gave SIGNOFF PASS with 28 checks (its record check has nothing to compare on a first record).

Worst paths, at sign-off::

  setup, func SS   u_init/active -> u_fwd_buffer/valid[5]                        +4.9 ps
  hold, func FF    status[0] -> u_fwd_buffer/g_slot[8].slot_key[2]               +1.7 ps
  slew, func SS    u_mem_arb/_3026_/A2   0.2265 ns against 0.25 ns
  slew, func FF    u_fwd_buffer/_19169_/C   0.1988 ns against 0.25 ns

.. list-table::
   :header-rows: 1

   * - figure
     - slice_final_8
     - slice_final_9
   * - pins over the slew limit
     - 0 at SS, 11 at FF (worst 0.268 ns)
     - none (worst 0.2265 ns at SS, 0.1988 ns at FF)
   * - sign-off setup, worst
     - +4.5 ps
     - +4.9 ps
   * - sign-off hold, worst
     - +3.7 ps
     - +1.7 ps
   * - ECO floor
     - -41.3 ps (flow SDC, ``scan_en``)
     - -6.2 ps (functional SDC)
   * - static drop at the workload
     - not recorded here
     - 0.179%
   * - clock latency in sign-off's figures, SS
     - not recorded here
     - 209.6 ps

Hold is met with 1.7 ps, less than slice_final_8's 3.7 ps; the flow repairs hold to 8 ps on the global-route estimate, and the extraction takes part of that back. The picture is ``slice_final_9.png``.
