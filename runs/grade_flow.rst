.. =====================================================================
.. grade_flow.rst
.. Record of the 1.2 GHz grade's first flow runs
.. =====================================================================

==============================================
1.2 GHz grade: first flow runs and release 1.0
==============================================

The 1.2 GHz grade was added to the flow as settings that include those
of release 1.0 and run its stage scripts (README, section 3). This
record gives the check that release 1.0 builds byte for byte as before,
the grade's first tile and top on release 1.0's RTL, and the time of
CI with both grades. The grade's own RTL and design descriptions were
not yet on the branch, so the define ``TFO_GRADE_FAST`` changed no
logic in these runs, and every grade figure below is that of release
1.0's RTL at 833.3 ps.

1. Release 1.0 unchanged
========================

``make signoff-build`` ran in a work tree of commit ``f5f0c3a``, with an
empty build folder and the default thread counts, in 593 s. Its
results were compared by SHA-256 in two ways, as the following table
shows. The GDS and SPEF files were not compared, since they record the
time they were written.

=========================================  =========  ==================================
Compared with                              Files      Result
=========================================  =========  ==================================
The hand-off manifests of release 1.0      10         all equal: both final netlists,
(``runs/excerpts/handoff.txt``)                       abstracts and timing views
A build of ``7186c67``, the commit before  112        all equal: 58 netlists, 15 DEFs,
the grade, from an empty folder                       15 databases, 4 abstracts, 12
                                                      timing views, 5 tables, 3 pictures
=========================================  =========  ==================================

The second set holds every stage of both levels, the synthesized
netlists and each ECO stage included. The bump file
``signoff/tfo_top.bumps.toml``, which the build writes again, came out
unchanged. ``make -n`` of the whole build, the own checks and CI gave
the same commands before and after the change, but for the stamp
contents and an option of the bump script whose default is the old
text.

2. The grade on release 1.0's RTL
=================================

The grade's tile was sized from its own synthesized area by the
release tile's rule, and the top from the grade tile's abstract. The
figures are given in the following table.

================================  ==========================  ==========================
Figure                            Release 1.0                 1.2 GHz grade
================================  ==========================  ==========================
Tile, synthesized cells, area     23,524, 3,273.8 um2         25,224, 3,430.8 um2
Tile core (rows)                  113.616 x 57.24 um (212)    115.776 x 58.86 um (218)
Tile outline, aspect              115.776 x 59.40 um, 1.95    117.936 x 61.02 um, 1.93
Tile, routed                      +46.5 ps, hold +9.9 ps      +45.0 ps, hold +9.9 ps
                                  (943.4 ps)                  (833.3 ps)
Tile, routed cells, utilization   25,743, 57.9%               27,337, 57.8%
Tile SLVT share                   16.6%                       18.6%
Tile clock-pin slew at SS         39.1 ps                     48.0 ps
Top die                           664.09 x 175.50 um          672.73 x 175.50 um
Bands above and below the tiles   19.17 um                    17.55 um
Channels, columns and spine       9.74 um, 9.72 um            9.74 um, 9.72 um
Bumps                             52                          56
Top placement                     +16.6 ps, hold +23.7 ps     +27.5 ps, hold +30.6 ps
================================  ==========================  ==========================

The tile routed with no DRC violation or overflow, and its landing
checks and floorplan script passed, as did the scan shift through its
three chains and its four-state reset simulations
(``make scan-sim-tile-fast reset-sim-tile-fast``). The top's landing checks passed in
``func``, ``shift`` and ``mbist``, and every item of its floorplan
script passed: eight tiles, the upper row R0 and the lower MX with
their pins facing the spine, signal nets up to M7, M8 and M9 power
only, and the bump array over the whole die. Early sign-off runs of
both levels ended ``SIGNOFF PARTIAL`` with every check passed, using
design descriptions made for the run outside the repository
(``sdc`` 20 of 20 at the tile, with port budgets of 0.5 ns, and 30 of
30 at the top).

The clock-gate check in RTL simulation (``make gate-check-fast``), run
at the grade's period, failed one run of eleven::

   BENCH FAIL at 18238.329 ns: workload ran 21792 cycles, limit 20000

The ingress stream keeps its 122.88 MHz clock, so filling the window
and the reference takes about 13% more ``clk`` cycles at 833.3 ps, and
the virus run passes its limit of 20,000 cycles. The sign-off bench of
the grade fails on the same run (section 3). The grade's clock-gate
check is not part of CI.

3. CI with both grades
======================

``.ci/run`` ran twice from a fresh clone of the branch with an empty
home folder, on 15 cores that other work shared (a load of 9 to 23).
The grade's design descriptions were added to each clone for the run
and not committed: in the first with ``clk`` at 0.8333 ns, as the
grade's will be, and in the second at release 1.0's 0.9434 ns, so that
its bench passes and its mutant checks run whole, as they will once
the grade passes. The runs are compared in the following table.

=====================================  ======================  ======================
Item                                   Grade at 0.8333 ns      Grade at 0.9434 ns
=====================================  ======================  ======================
Wall time of ``.ci/run``               14 min 51 s             20 min 24 s
Verdict                                exit 2                  exit 0, every check
                                                               passed
Release 1.0's checks                   all passed              all passed
Grade's flows, landing checks,         all passed              all passed
equivalence and early checks
Grade's lock and design                passed (lock N/A)       passed (lock N/A)
Grade's bench, coverage, mutants       bench failed on         passed
                                       ``workload``; coverage
                                       and mutants could not
                                       run
Longest sign-off run                   ``tfo_top``, 886 s      ``tfo_top_fast``,
                                                               1,219 s
=====================================  ======================  ======================

The flows, landing checks, equivalence proofs and the four early runs
had all ended after 8 min in the second run; the rest was the four
sign-off runs of lock, design, bench, coverage and mutants, each on 4
threads, whose mutant checks took about 10 min side by side. The lock
check is not applicable in a clone outside the work tree, which has no
locked folder beside it; in the work tree both grade configurations
passed it, and ``design`` passed on copies of the design descriptions
under ``build/``.

4. Not run
==========

* The grade's routed top, its GDS and views, the top's scan and reset
  simulations and every whole sign-off run, which wait for the grade's
  RTL and design descriptions.
* The GDS of release 1.0, which was not compared.
