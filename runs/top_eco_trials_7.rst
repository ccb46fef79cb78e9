ECO trials for the crossings, the long nets and the copied root: top_eco_trials_7
===============================================================================

These trials ran on the routed top of 56f79cd in a second checkout, whose slice is slice_final_6. Its tree and global-route reports are byte for byte those of top_final_7, so the trials stand for that run's routed database. They were run by hand from the ECO's own scripts, one pass at a time, at eight threads. None of them went to sign-off.

What the routed database showed
-------------------------------

A query of every net with its driver on one side of the column and a load on the other found 52 crossings besides the east clock branch. All but one ran between two ``wire`` buffers of ``repair_design``, and in top_final_6 those buffers stood 35 to 50 um north or south of the channel that the router took. On ``u_distribute/net12625`` the jogs were 34 um of M3 and 42 um of M5 beside 163 um of M6. At the platform's 36, 19 and 12 ohm/um they carry about half of the 4.3 kohm that sign-off's SPEF gave the net, and 0.352 ns of slew.

The spine nets over the limit were single-load runs of 100 to 160 um, mostly on M3 (``net3276``, 153 um, 0.313 ns). The placement estimate lumps such a wire into one load, so ``repair_design`` passed them.

The routed database of 56f79cd added one clock net: ``core_clk_west_0_run_2`` feeds both the pad of the ``core_clk_west_0`` root, 73 um away, and the pad of its copy in the south band (``clone_1_core_clk_west_0``), 361 um away, which read 0.361 ns.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - a
     - mouths after ``repair_design``
     - stopped with DPL-0033: 13 moved buffers were held in place as unchanged cells, since only their master was compared (fixed in bf0961d)
   * - b
     - a, with moved cells legalised
     - ``repair_design`` had already split all 52 crossings halfway, so only 7 got mouths; func SS setup +6.8 ps, hold +16.5 ps; slew 10 pins over at SS, worst 0.359 ns on the copied root's pad and 0.302 ns on a crossing; shift and capture hold +9.3 and +3.9 ps at FF
   * - c
     - mouths before ``repair_design``, the mouth-to-mouth runs dont-touch, clock buffer halfway to the copied root
     - 52 crossings with 103 cells moved to mouths and one inserted; slew 1 pin over (``scan_out[36]``, 0.280 ns, left unsplit by a pattern match on its name, fixed in c2f26cd); setup -39.2 ps on the rerouted extraction, +3.3 ps after the Vt swap; hold -21.2 ps at SS and -18.7 ps at FF
   * - d
     - c, then hold repaired on the rerouted extraction
     - 5 hold buffers and 10 nets rerouted: func hold +12.1 ps at SS and +6.5 ps at FF, setup +3.2 ps; shift and capture hold -9.9 ps at FF

The hold miss of trial c comes from the clock buffer. With the 361 um branch off its net, ``core_clk_west_0_run_2`` drives a lighter load, and the ``core_clk_west_0`` registers are clocked about 20 ps earlier than those of ``core_clk_west_1``. The worst path ran from ``u_distribute/queue_entries[0][369]`` to the scan input of ``[368]`` (launch clock 196.1 ps, capture clock 249.0 ps at FF).

The rerouted database of trial b read -4.7 ps of setup on its own extraction, and the Vt swap on that extraction took it to +6.8 ps, which the check then read too.

What was kept
-------------

The ECO (7d80750) now runs the functional pass first in each round: Vt swap, stronger drivers, mouths for the crossings, ``repair_design`` with the mouth-to-mouth runs kept out of it, halfway buffers on the long nets and the clock branch, setup by sizing and hold, then one extraction of the rerouted database with a Vt swap and, where hold misses, one more hold repair and reroute. The shift and capture hold passes follow, since trial d showed the functional pass moving test-mode hold, and a closing Vt pass takes back functional setup without new routing.

Not run
-------

The trials did not run sign-off, the flat check or the shift and capture passes after trial d, and DRC was not read on any of their databases.
