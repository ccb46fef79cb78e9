Build with the copied core root left in place: top_final_12 (cut)
=================================================================

``make signoff THREADS=8`` in a clean clone of 087e24e into an empty build folder, from 15:53 UTC, the first build of 4569c00's tree stage (the leaf split leaves the copied core root where the tree builder put it). The machine it ran on was replaced at about 19:40 UTC, while the make was in its own checks after the sign-off record runs; its databases, reports and logs went with the machine. Nothing from it is signed off, and the figures below are the lines read from its logs while it ran. top_final_13 repeats it from a clean clone of the same commit.

What it showed
--------------

The slice reached its final database at 16:49 with the same figures as slice_final_10 (setup +4.9 ps, hold +1.7 ps): the slice flow repeats exactly at eight threads.

The top's tree stage left the copied core root in place. The leaf split moved 7 registers off one leaf (``clknet_leaf_70_core_clk_west_1``) to a nearer leaf of the same clocks; the worst leaf on the tree stage's estimate was 45.7 ps, on a one-sink clone net that the split leaves alone.

The ECO ran without a restart. Its functional pass renamed 27 nets, sized 6 drivers, split 82 long nets and rerouted 403 nets; the detailed route met the same pin without an access point as top_final_11 (DRT-1231 on ``u_merge/queue_entries[0][125]/SE``), and 116c151's retry cleared that cell's nets and routed to its end with 45 violations left. A settle step rerouted 16 nets for hold (5.0 ps after). The shift pass at FF (hold -50.7 ps before) put in 492 hold buffers and rerouted 985 nets to no violation. The ECO's last check::

  eco_check: func SS setup 24.3 hold 29.6 slew_violations 0 clock_pin_slew 33.4
  eco_check: func FF setup 217.9 hold 8.8 slew_violations 0
  eco_check: shift FF setup 618.5 hold 9.4 slew_violations 0
  eco_check: shift TT setup 505.4 hold 16.9 slew_violations 0
  eco_check: capture FF setup 936.7 hold 9.4 slew_violations 0
  eco_check: capture TT setup 858.4 hold 16.9 slew_violations 0
  eco_ports: block setup 16.8 ps, hold 9.9 ps

No pin over the slew limit on the ECO's own extraction, where top_final_11 had the copied root's input at 416.6 ps: the change of 4569c00 did what it was made for, on the ECO's timing. The release run of the slice, ``signoff run signoff/hilo_slice.toml --release``, gave ``SIGNOFF PASS hilo_slice: 29 passed``.

Not run or not recorded
-----------------------

- The make's sign-off record runs had ended and its own checks had begun (the four-state reset simulation passed; memory BIST was running), but the record runs' verdict lines and the flat timing were not read before the machine went. The release run of the top, started at 19:13, did not finish.
- No layout picture of this build exists, and none is committed.
