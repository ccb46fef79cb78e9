SLVT clock gates and denser M5 straps: slice_final_6
=====================================================

slice_final_6 is the slice rebuilt from synthesis at eight threads with two changes, in a checkout of its own at fb70bfa: every clock gate that drives more than four sinks is sized and taken to SLVT, and the M5 straps stand 2.7 um apart instead of 5.4 um. It took 75 minutes to the abstract, beside a top run at eight threads. ``signoff run signoff/hilo_slice.toml`` gave SIGNOFF PASS (28 checks).

.. image:: slice_final_6.png
   :width: 320

Why
---

slice_final_5's drop peaked at 0.398% against 0.4%, at (105.2, 37.0) um, on the M1 rails of a short row beside the pin edge of the third macro, where the memory arbiter and the macro's hold buffers sit. The own map shows the drop in streaks along the rows rather than around the straps, so we took the rails between straps to carry most of it. Halving the strap pitch halves each rail segment.

The tree from the pin was 212.1 ps at the slow corner in slice_final_5's abstract (clock-tree path of the slow Liberty view), against the plan's 200 ps. A trial at the tree stage had shown SLVT gates taking the estimate from 271.4 to 256.0 ps.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - limit
     - slice_final_5
     - slice_final_6
   * - static drop at the workload (sign-off)
     - 0.4%
     - 0.398%
     - 0.187%
   * - setup, every mode and corner
     - 0
     - +4.1 ps
     - +3.2 ps
   * - hold, every mode and corner
     - 0
     - +1.5 ps
     - +0.7 ps
   * - tree from the pin, slow corner, abstract's clock-tree path
     - 200 ps
     - 166.8 to 212.1 ps
     - 153.1 to 203.6 ps
   * - tree stage estimate, latest register
     -
     - 271.4 ps
     - 258.4 ps
   * - hold buffers
     -
     - 2,203
     - 1,832
   * - clock buffers and dummy loads
     -
     - 594
     - 582

Global routing had no overflow, with setup +1.9 ps and hold +4.9 ps. Detailed routing needed more iterations than before (11,195, 2,315, 1,871, 90, 12, 11, 11, 11 and then 0 violations), all on M2 to M4 and none on M5. The Vt ECO took setup from -13.2 ps to +3.2 ps.

Hold margin is thinner than slice_final_5's (+0.7 ps against +1.5 ps), and flat timing reads hold inside a slice a few picoseconds worse than the slice alone, so flat hold must be read on every top built on this slice.

The tree still ends 3.6 ps over 200 ps. Its latest register is ``u_bist/fail`` on the free tree, whose leaf buffer stands 58 um from it. A trial at the tree stage with a sink cluster diameter of 20 or 30 um, and another that padded each clock gate to the latest branch, changed the spread at global route by under 5 ps either way (72.5 ps as built, 69.6 to 77.6 ps with the changes), so neither was taken.
