.. =====================================================================
.. grade_first_placement.rst
.. First placed and routed layouts of the 1.2 GHz grade
.. =====================================================================

====================================================
First Placement of the 1.2 GHz Grade (Runs 20 to 22)
====================================================

1. A pipeline with more stages (failed)
=======================================

The first grade RTL added stages where each class of the re-timing
missed: a parameter stage and a split multiply in the rotator, an
operand stage in the lanes and a select stage in the squarers, four
cycles in the tile in all, and a peak register in each spine stage. The
locked testbench rejected it before any layout, in ``corners``:

::

   BENCH FAIL at 1873.164 ns: tile peak of pass 0 not out 16 cycles after bc_last

The interface specification (section 5.1) allows the tile 16 cycles
from ``bc_last`` to its peak, and release 1.0 uses 15. So the grade had
to close at most one cycle above release 1.0 inside the tile, and the
classes were fixed at their causes without stages (TFO Estimator
Specification, sections 12.1 and 12.2).

2. The grade's RTL at placement (runs 20 and 21)
================================================

The second RTL keeps the tile's stage count and latency. Synthesized at
833.3 ps, the tile gave 25,308 cells with 3,733 registers and 3,452 um2
(release 1.0: 23,524 cells, 3,274 um2). The following table gives the
flow's slack at SS with scan flops, clock gates, 5% OCV and 28 ps of
uncertainty, from each stage's summary report.

=====  =====  ==================  =======  =====  =======  ========  ======
Run    Level  Stage               WNS ps   TNS    Hold ps  Cells     SLVT
=====  =====  ==================  =======  =====  =======  ========  ======
20     tile   placement           +26.9    0      +27.1    26,585    9.8%
20     tile   clock tree          +38.2    0      +10.0    --        --
20     tile   routing             +54.7    0      +9.7     27,199    15.0%
21     top    placement           +51.7    0      +25.9    --        --
=====  =====  ==================  =======  =====  =======  ========  ======

Run 21 placed the grade's top RTL, before its skid register on
``m_axis``, on release 1.0's tile views, whose clock-to-output matches
the grade's within a few ps, to judge the top's classes. Both levels
are within 5% of 833.3 ps at placement with margin, so detailed routing
went ahead and no fallback of section 12.8 was needed. The routed tile
reads 57.7% utilization on a core of 6,865 um2 (outline 118.8 x
61.02 um).

3. The grade's build (run 22)
=============================

The grade's own build (``make route-tile-fast``, and the top's stages
on its views) repeated run 20 exactly: placement +26.9 ps, routing
+54.7 ps and +9.7 ps hold, and every one of the tile's sixteen
pin-constant sets at +54.7 ps setup and +9.7 ps hold. The grade's top
die is 676.188 x 175.50 um with 56 bumps, against release 1.0's
664.092 x 175.50 um, because each tile is 3.02 um wider.
