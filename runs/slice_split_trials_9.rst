Scan enable slew in the slice: slice_split_trials_9
===================================================

Trials on slice_final_8's databases (clean clone at 21e4fe8), in scratch folders at six to eight threads, to find where the 11 pins over the slew limit at FF can be repaired. No sign-off was run on any trial; the change that came out of them (60e0d65) is judged by the next ``make signoff``.

Where the slew comes from
-------------------------

On slice_final_8's global-route database (``5_1_grt.odb``), with the flow SDC, both corners and the global-route estimate, the far loads of ``net4465`` already read 246 ps at the fast corner while its driver, ``place4482`` (BUFx16f, SLVT), gives 37 ps at its own output::

  clone6154/A fast 246.385941 245.924667
  place4482/Y fast 37.881786 20.710875

So the slew builds up along the wire, not at the driver, and the flow's 20% slew margin, which ``repair_design`` applies at the driver, did not reach it. With the limit set to 200 ps for the count, 68 load pins were over on four nets (``net4465`` 23, ``u_fwd_buffer/net4294`` 24, ``net4474`` 18, ``net428`` 3). The fast corner reads more than the slow one here because the kit's fast Liberty gives the loads more input capacitance (1.167 against 1.003 fF on BUFx4f's A pin).

A split in the ECO: dropped
---------------------------

A first version split the nets in the slice's ECO, on the extraction, with the top's incremental reroute. It put one buffer on ``net4465`` for its 11 pins over the limit and stopped in detailed routing::

  slice_eco: net4465 split at 76.5 70.5, 11 loads to slice_split6743
  eco: 2 nets to reroute
      Completing 30% with 138 violations.
  [ERROR DRT-1231] Pin u_fwd_buffer/g_slot\[6\].slot_data\[60\]$_DFF_P_/SE does not have access point

The same error came with two free sites either side of the buffer, with no Vt swap before the split, and with no change at all (``eco: 0 nets to reroute``, 126 violations at 30%, then DRT-1231 on the same pin, whose net was not touched). Calling ``pin_access`` first reached the same 126 violations at 30% before the trial was stopped. The top's ECO reroutes its database this way in every round, but a detailed route started again on the routed slice does not finish, so the slice cannot take a buffer after routing. This was not traced further.

A split after global route: taken
---------------------------------

``flow/hilo_slice/grt_split.tcl`` runs as the slice's post-global-route step, before detailed routing. Each net with a load pin over the flow's margin (200 ps) gets a buffer halfway between its driver and the centroid of those pins, driving them; a net fed through an input that is itself over waits for the next round, up to three. On the same global-route database, routed again in the trial session::

  grt_split: 54 pins over 200 ps, 2 nets to split
  grt_split: round 1, net4465 split at 77.5 71.7 um, 23 loads to slew_split6743
  grt_split: round 1, net4474 split at 77.7 69.9 um, 28 loads to slew_split6744
  grt_split: 3 pins over 200 ps, 0 nets to split
  grt_split: 3 pins over 200 ps, 0 over 250 ps

The three pins left are the outputs of three drivers in ``u_mem_arb`` (between 200 and 250 ps), which this step does not split, since it takes only loads. A fresh session crashed in ``insert_buffer`` (SIGFPE in the legaliser's ``pointOffMacro``) until the placement was legalised once before the first insertion; in the flow the stage has already legalised by then.

ECO floor
---------

In the same change the slice's ECO times the functional SDC on its own extraction with the kit's via resistances, in place of the flow SDC on the flow's SPEF. On slice_final_8's routed database the Vt step then starts from a functional path and moves one cell to SLVT for it, where it had taken the flow-only ``scan_en`` path at -41.3 ps as its floor::

  vt_swap: start 7172 SLVT of 22200 cells (32.3%), setup -6.5 ps, hold 3.7 ps
  vt_swap: round 0, 1 cells to SLVT, setup 4.5 ps
  vt_swap: 800 cells to LVT, 6373 SLVT of 22200 cells (28.7%), setup 4.5 ps, hold 3.7 ps
