The top with its crossings on M6 and an ECO that repairs capture hold: top_final_6
===================================================================================

top_final_6 was built in a fresh clone with an empty build folder, at eight threads. ``make slice`` ran at e656fbc (69 minutes beside other runs). Its netlist, LEF and three Liberty views came out byte for byte equal to slice_final_6's, so slice_final_6's record stands for the slice. ``make signoff`` then ran at 81034cc through the top's tree stage and was stopped in global routing, and was started again at 99ecfdc, which changed only the channel script and the ECO's reroute. Each stage therefore ran once, from the files of the commit it ran at, but the build is not one ``make signoff`` from one commit. The top took 25 minutes from the tree to the routed database and 166 minutes for three ECO rounds.

.. image:: top_final_6.png
   :width: 240

Crossings on M6
---------------

In top_final_5, 36 of the 54 wires between the spines crossed the column on M2, the first free horizontal layer, at about 46 ohm/um. The worst read 6.9 kohm, 47 fF and 0.60 ns of slew at sign-off, against 3.5 kohm and 0.37 ns for one on M4. ``flow/hilo_top/channels.tcl`` now closes M2 and M4 in each channel, two microns into the slices on either side, before every global route of the top. A trial on top_final_5's tree database with M4 only halved still put 48 crossings on M4, and with a one-micron margin nine crossings ran along the unobstructed top edge of a slice. In this run the global route put all 53 crossings on M6, with no overflow, setup +2.1 ps and hold +5.0 ps. Detailed routing converged in five iterations (6,298, 668, 310, 5 and 0 violations).

On the routed database, before the ECO, the worst data slew at the typical corner was 313 ps on ``place10156/A``, a net along the west spine, and the crossings read 261 ps at most, against 593 ps in top_final_5.

The ECO's first capture pass stopped with GRT-0116 on one M2 overflow. Its reroute had taken ``u_distribute/net11575``, which the full route had laid along the top edge of ``u_slice6`` on M2 under the one-micron margin of 81034cc, and found the row closed. The margin became two microns, and the ECO's incremental routes now allow a residual overflow, which the detailed router clears and sign-off's DRC judges.

ECO rounds
----------

Each round ran the shift and then the capture pass at FF and TT, the functional pass, and six checks, each on its own extraction:

.. code-block:: text

   round 1  shift FF -42.3 -> +10.0 ps (448 hold buffers); shift TT +13.6
            capture FF -31.5 -> +10.0 ps (116 hold buffers); capture TT +13.2
            functional pass: setup -135.7 -> +3.6 ps by Vt swap, 7 drivers up, 54 slew buffers
            func SS setup -30.5  func FF hold +10.0  shift FF/TT hold +4.5/+12.2  capture FF/TT hold +4.5/+12.2
   round 2  shift FF +4.5 -> +10.0 (2 buffers); capture FF +6.6 -> +10.0 (5 buffers)
            func SS setup -19.4  every hold +10.0 or better  slew 13 pins at SS
   round 3  no hold pass needed
            func SS setup +2.1   func FF hold +9.9   shift and capture hold +10.0 (FF), +12.2 (TT)
            slew 14 pins at SS

The capture pass repaired the slice-to-core paths on the phase clocks that top_final_5 had left at -3.1 ps. The hold buffers of the first round took functional setup to -135.7 ps, and the Vt swap and sizing of three rounds brought it to +2.1 ps. The path that was still short in round 2 ran from ``u_merge/read_pointer[15]`` in the east spine across the column to ``u_cmd_decode/beat_count[2]``. Its capture clock arrives 72 ps before its launch clock once the 5% derates are applied to about 380 ps of tree that the two spines do not share. Every check of the last round met setup and hold.

Clock pin slew at the typical corner
------------------------------------

The tree stage at 0e8af75 held the sink clusters to a 30 um diameter, aimed at top_final_5's 65.7 ps. It made the slew worse. The tree builder hung the east spine's few flops south of ``u_slice2`` (the ``u_ctrl`` request synchroniser at y 131, a credit register and the APB reset synchroniser) on one leaf with ``u_merge`` flops at y 281. That leaf had 165 um of wire, and its four ``u_ctrl`` pins read 122.2 ps on the routed database at the typical corner (5 pins over 60 ps). A scripted ECO trial gave each outlying group a buffer at the group. It took the outliers off but left the leaf's wire as long, and the remaining ``u_merge`` pins rose from 58.7 to 60.9 ps. That step was therefore not kept.

The tree was corrected instead (56f79cd). The builder now uses clusters of 14 sinks at its default diameter, and the east spine's flops south of ``u_slice2`` get a tree of their own (``east_0``), balanced like the others (398.7 ps against 402.5). On the same placement, in a second checkout, the tree stage's placement estimate at the typical corner reads 38.7 ps at worst. After routing, on the project's own extraction, it reads 40.6 ps, with no pin over 54 ps. That routed database has not yet been through the ECO or sign-off.

Cells
-----

.. code-block:: text

   CELLS hilo_top   repair  3532 -> 3751 (+219)   clock 0 -> 265   hold 0 -> 1681 (555 to scan inputs, 1126 to data, 0 to macros)

Sign-off
--------

``signoff run signoff/hilo_top.toml`` on the final database, into a folder of its own while ``make signoff`` went on with the slice (which again gave SIGNOFF PASS, 27 checks passed), read:

.. code-block:: text

   FAIL  slack        60 of 61 items passed
           fail pending/*: nothing fails under the pending row hilo_top:slack: remove the row
   OPEN  electrical   slew/func/SS: 14 pins over; worst u_distribute/wire10304/A 0.3518 ns (at most 0.25),
                      u_merge/_09728_/A 0.3233 ns
   OPEN  clocks       slew/func/TT: 122.21 ps (at most 60), u_ctrl/request_seen/CLK; 5 of 3753 pins over
   PASS  lvs, grid, power, crossings, macros, mutants, coverage, bench, gatesim, equiv, sdc, exceptions

The one failing item of ``slack`` is the pending row itself: setup, hold, recovery and removal are met in ``func``, ``shift`` and ``capture`` at every corner, for the first time at the top, so the ``hilo_top:slack`` row leaves ``signoff/pending``. The worst slew is now on crossings that do run on M6: ``u_distribute/wire10304/A`` has 163 um of M6, 43 um of M5 and 34 um of M3, and in sign-off's slow SPEF that net reads 4.3 kohm and 47 fF, of which 33 fF is coupling, so a run across the column still reaches 0.32 to 0.35 ns on M6. The third worst, ``place10156/A``, is a net along the west spine with 153 um of M3. Wider wires on the crossings and a repeater on that net come next.

DRC and IR then passed too (the IR check is static, at the 675 VSS and 504 VDD points of the bumps). The checks that come after them (routing, levels and the record) had not finished when this record was written, so the run has no verdict line here, and ``make signoff``'s own recorded top run was still going.

The project's own checks on this build, run from the same folder:

.. code-block:: text

   check-final-floorplan, check-final-chains   pass on both levels
   SCAN SHIFT PASS: 74 chains
   RESET_SIM PASS
   BIST PASS cycles 2590 BIST_RESULT 0x0000ff00 STATUS 0x00000008   (40 macros, March C-)
   DR14 PASS seeds 1 2 3
   FLAT_TIMING setup worst slack                   2.1 ps  limit >= 0.0  met
   FLAT_TIMING insertion delay of clk            429.3 ps  limit <= 600.0  met
   FLAT_TIMING clock skew over clk               139.0 ps  limit <= 100.0  MISSED
   FLAT_TIMING clock spread over clk without derates 103.3 ps (not judged)

Flat setup now equals the top's own figure. The flat skew got worse than top_final_5's (127.6 ps, 91.2 ps without derates). The earliest register is ``u_ctrl/access_word[9]`` on a core tree and the latest ``u_slice0/u_bist/fail`` on the slice's free tree. Flat timing in ``shift`` and ``capture``, the SLVT share and the IR maps had not run when this record was written.
