The top on slice_final_6, with ECO rounds that repair setup: top_final_5
=========================================================================

top_final_5 is the top rebuilt from synthesis on slice_final_6's abstract, in the checkout that built that slice, at 39b39fd: the flow of top_final_4 with the pad procedures in ``flow/common/clock_pads.tcl`` and the ECO's setup and slew steps. It was built at eight threads with ``make top-final`` beside other runs, 57 minutes to the routed database and 86 minutes for three ECO rounds.

.. image:: top_final_5.png
   :width: 240

Tree and routing
----------------

Three static nets got ten repeaters, and the six core trees came within 16 ps of their target:

.. code-block:: text

   cts: func pass 3, core_clk_west_010677 at 395.3 ps against 402.5, 19.7 ps a pad, 0 pads
   cts: func pass 3, core_clk_east_north10688 at 394.5 ps against 402.5, 18.5 ps a pad, 0 pads
   cts: func pass 3, clone_1_core_clk_west_010677 at 387.0 ps against 402.5, 19.3 ps a pad, 1 pads
   cts: apb pass 3, u_apb_clock_mux/phase0_apb_foot10663 at 576.4 ps against 590.0, 18.6 ps a pad, 1 pads

Global routing had no overflow (M7 1.25%), with setup +0.7 ps and hold +5.1 ps. Detailed routing converged in five iterations (6,368, 675, 367, 19 and 0 violations).

ECO rounds
----------

Each round ran the shift passes at FF and TT, the functional pass, and the four checks, each on its own extraction:

.. code-block:: text

   round 1  eco_shift FF -41.6 -> +10.0 ps (440 hold buffers); TT -20.4 -> +11.3 ps
            func SS setup -59.9  func FF hold -1.4  shift FF hold -4.3  shift TT hold +7.3  slew 30 pins
   round 2  func SS setup -15.7  func FF hold +8.4  shift FF hold +8.4  shift TT hold +11.6  slew 26 pins
   round 3  func SS setup -4.6   func FF hold +7.3  shift FF hold +10.0 shift TT hold +11.6  slew 27 pins

The first round's setup miss was a path from ``u_ctrl/bist_start`` to ``u_slice7`` with 253 ps on one repair buffer's net between the spines. Sizing in the later rounds took it back. The last miss is again the ``fill_valid`` port path to ``u_distribute/fill_ready``. The worst slew is 604 ps at ``u_merge/wire10385/A``, on a net between the spines like those of top_final_4. Three rounds is the limit, so the ECO stopped with setup missed.

Cells
-----

.. code-block:: text

   CELLS hilo_top   repair  3532 -> 3819 (+287)   clock 0 -> 393   hold 0 -> 1574 (541 to scan inputs, 1033 to data, 0 to macros)

Sign-off
--------

``signoff run signoff/hilo_top.toml --record`` read the same setup as the ECO's last check, and two misses that the ECO does not look for:

.. code-block:: text

   OPEN  slack       setup/func/SS: -0.004572 ns, fill_valid to u_distribute/fill_ready/D; 2 of 8490 endpoints
                     hold/capture/FF: -0.003088 ns, u_slice4/out_vmid[12] to u_merge/queue_entries[1][102]/D; 34 endpoints
   FAIL  clocks      slew/func/TT: 65.651 ps (at most 60), u_distribute/queue_count[10]/CLK; 9 of 3753 pins
   OPEN  electrical  slew on the nets between the spines, as in top_final_4

The ECO repairs and checks shift hold but not capture, where the slices' outputs reach the core registers on different phases, so the capture SDC needs a pass of its own. The clock pin slew at the typical corner was met in top_final_4, so the leaf clusters of the core trees need margin there. The run ended SIGNOFF FAIL, with 20 checks passing. DRC, LVS, power, IR and levels could not run: they read the slice's GDS from ``build/views``, and ``make views`` had not been run in that checkout, so they were not judged on top_final_5. The own checks other than flat timing were not run on it either.

Flat timing on both levels' own extraction:

.. code-block:: text

   func slow    setup -22.7 ps (fill_valid); insertion 429.9 ps; skew 127.6 ps, 91.2 ps without derates
                earliest u_ctrl/access_word[8], latest u_slice1/u_bist/fail
   shift fast   hold +0.5 ps; skew 125.6 ps, 87.6 ps without derates
   shift slow   setup +181.3 ps; insertion 628.4 ps; skew 150.7 ps, 95.6 ps without derates

Without derates the spread across the hierarchy is under 100 ps in both modes. The judged figure takes the early derate on the earliest register and the late one on the latest, which adds about 5% of 430 to 630 ps at each end. top_final_4 remains the better top on its own (one setup endpoint at -11.0 ps, no capture or clock slew miss), while top_final_5 carries the better slice.
