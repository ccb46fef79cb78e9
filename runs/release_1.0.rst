Release 1.0
===========

Release 1.0 is the build top_final_13 (runs/top_final_13.rst): one ``make signoff THREADS=8`` in a clean clone of commit 087e24e into an empty build folder, without a restart, which ended with exit 0 after 235 minutes. The RTL is that of the freeze at 66f41b1. ``signoff run CONFIG --release -j 4`` was then run on each level of that build, each into its own folder.

Verdicts
--------

::

  SIGNOFF PASS hilo_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS hilo_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's release run, check by check::

  PASS  lock         2 of 2      PASS  macros       7 of 7      PASS  clocks       18 of 18
  PASS  size         2 of 2      PASS  electrical  19 of 19     PASS  constrained  26 of 26
  PASS  design      14 of 14     PASS  parasitics   3 of 3      PASS  exceptions    3 of 3
  PASS  structure    7 of 7      PASS  corners     14 of 14     PASS  sdc          31 of 31
  PASS  equiv        6 of 6      PASS  slack       60 of 60     PASS  routing       6 of 6
  PASS  placement    4 of 4      PASS  ir           2 of 2      PASS  mutants       2 of 2
  PASS  bench       16 of 16     PASS  grid         7 of 7      PASS  drc           3 of 3
  PASS  coverage     3 of 3      PASS  lvs          7 of 7      PASS  levels        1 of 1
  PASS  gatesim     22 of 22     PASS  rtl          6 of 6      PASS  goals         4 of 4
  PASS  power        4 of 4      PASS  crossings   10 of 10     PASS  record       21 of 21

Own checks
----------

Every own check of the make passed on this build: the floorplan and chain checks of both final databases, scan shift through all 74 chains, the four-state reset simulation, memory BIST through APB over all 40 macros, DR-14 from three random starts, flat timing in every mode at the slow and fast corners, the SLVT share and the IR maps of both peaks at both levels. The bad case of the memory test, ``tests/cases/checks/netlist_sim_bad.sh`` with a model that holds bit 37 of word 90 at 0 in one macro of ``u_slice5``, was run on this build's netlists after the make and failed as it must::

  bist_stuck_bit: failed as it must (BIST FAIL cycles 2590 BIST_RESULT 0x0000ff20 STATUS 0x00000018: fail flag of slice 5, STATUS BIST_FAIL 1)

The figures are in runs/top_final_13.rst.

What was not checked or stays open
----------------------------------

- The slice's own clock tree reads 207.0 ps from its pin at the slow corner against the 200 ps of the plan. It is listed in ``signoff/pending`` after three attempts, and the release runs do not judge it. Insertion and skew across the hierarchy are within their limits.
- The kit has no LVS deck, so LVS traces the GDS's metal and vias to the cells' pins and extracts no device. The kit has no antenna rules.
- ``fakeram_256x64`` has no layout, so both GDS files hold the 40 macros as empty cells, and the macro views rest on a typical-only model.
- The ECO reads no violation count from the detailed router (runs/top_final_13.rst).
- Sign-off reads the slices at the top through their Liberty views. The flat timing of the own checks covers the boundary, and the top's functional IR map drew the top's own cells at the power of the previous record (138.763 mW against this build's 138.725 mW).
