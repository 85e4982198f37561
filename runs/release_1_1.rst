.. =====================================================================
.. release_1_1.rst
.. Record of the clean sign-off run of release 1.1, the 1.2 GHz grade
.. =====================================================================

=====================================================
Release 1.1: the clean sign-off of the 1.2 GHz grade
=====================================================

``make signoff-fast`` was run once, in one piece, from a fresh clone of
the landed commit, with an empty build folder. This record gives what
was run, how long each part took, the verdict of each sign-off
configuration of the grade, the closing lines of each of the design's
own scripts, the comparison of the clean build with the grade's
hand-off and with the build that the README's figures came from, and
each figure of the README beside the clean run's.

1. What was run
===============

============================  ==============================================
Item                          Value
============================  ==============================================
Commit                        ``390e4ce11efd4b082d4c855a30d31887114a87c3``, the head of ``main``
Checkout                      a fresh clone with no local change;
                              ``build/`` a link to a new, empty folder
Command                       ``make signoff-fast``, detached from the
                              shell, its log beside the build folder
Started                       2026-12-26 16:33:25 UTC, the session's
                              first run
Sign-off command              ``signoff`` 1.6d
Threads, synthesis            4 (``SYNTH_THREADS``)
Threads, layout stages        4 (``PNR_THREADS``); 8 for detailed routing
                              (``ROUTE_THREADS``)
Sign-off runs                 ``-j 4`` each; the three tile configurations
                              side by side, then the two top configurations
                              side by side, each with ``--record``
Own scripts                   one session at a time, the simulator on 4
                              threads (``VERIFY_THREADS``)
Machine                       15 cores, 47 GB
Beside it                     no other layout run; one-thread timing
                              probes (section 8); from 17:46:25 to
                              18:36:47, ``signoff run --release`` on the
                              clean ``tfo_tile_fast_spread`` at ``-j 4``;
                              from 18:50:39, a DRC draw of the final top
                              at ``-j 3`` (section 9)
============================  ==============================================

The build folder started empty, so every stage of the grade ran:
synthesis, layout, GDS and views of both frozen levels, the grade's
bump feed points, and its ECO stages in order (the tile's straps, its
clock cells, the top's clock feed fix, the top's straps and vias), each
with its GDS and views. No input of the build was changed while it ran:
the clone's ``git status`` was empty before and after, the bump file
that ``make`` writes again included.

2. Build
========

The build took 7 min 59 s, from 16:33:25 to 16:41:24. Its parts, from
the time stamps of their last files:

=====================================================  ==========  ==========
Part                                                   Ended       Took
=====================================================  ==========  ==========
tile: synthesis to routing, GDS, views, slew, picture  16:35:31    2 min 06 s
top: bump points, synthesis to routing, GDS, slew,     16:37:37    2 min 06 s
picture
tile straps: ECO, GDS, views                           16:38:21    0 min 44 s
tile clock cells: ECO, GDS, views                      16:39:12    0 min 51 s
top clock feed fix                                     16:39:52    0 min 40 s
top straps and vias: ECO, GDS, views                   16:41:24    1 min 32 s
=====================================================  ==========  ==========

The build's results were compared with the working build from which
the README's figures and the grade's hand-off came
(``runs/probes/release_compare.py --walk build``, after the run): the
10 netlists, abstracts and timing views of the grade's hand-off
manifests (``runs/excerpts/grade_handoff.txt``) have the manifests'
SHA-256, and every one of the clean build's 60 netlists, 15 DEFs,
4 LEFs and 12 Liberty views, of both frozen levels and every ECO stage,
is byte for byte the working build's file of the same path. The working
build also holds 9 files that ``make signoff-fast`` does not make: the
frozen top's own views, and the DEFs of the analyses over both levels
that chose the ECO stages' tables. So the clean run signs off exactly
the layouts that the grade's earlier whole runs read.

3. Tile configurations
======================

``tfo_tile_fast``, ``tfo_tile_fast_straps`` and ``tfo_tile_fast_spread``
ran side by side at ``-j 4`` each, from 16:41:25. Their verdict lines:

.. code-block:: text

   SIGNOFF PASS tfo_tile_fast: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tfo_tile_fast_straps: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tfo_tile_fast_spread: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

==========================  ========  ============  =========  =======  ====================  =========  =========
Configuration               Ended     Took          Setup SS   Hold FF  Own drop VDD / VSS    Power TT   Mutants
==========================  ========  ============  =========  =======  ====================  =========  =========
``tfo_tile_fast``           17:28:29  47 min 04 s   +58.8 ps   +9.6 ps  0.333% / 0.368%       18.29 mW   29 of 30
``tfo_tile_fast_straps``    17:29:27  48 min 02 s   +58.1 ps   +9.6 ps  0.255% / 0.257%       18.32 mW   29 of 30
``tfo_tile_fast_spread``    17:29:46  48 min 21 s   +56.2 ps   +8.5 ps  0.217% / 0.224%       18.33 mW   29 of 30
==========================  ========  ============  =========  =======  ====================  =========  =========

DRC found 0 violations in each, on 36 of the tile's 84 windows of about
10 um, the command's own draw; LVS 0 shorts and 0 of 29,394 nets open.
The frozen check of ``tfo_tile_fast_straps`` found no change of logic,
pins, pin order, outline, placement or base layers; that of
``tfo_tile_fast_spread`` the 59 moved cells that its configuration
lists and no other change. The goals hold: die area 7,249.2 um2 against
7,250 um2 in each, own drop 0.257% against 0.27% and 0.224% against
0.235%. The one mutant that survives each draw is 29
(``u_ctrl.tile_enable`` stuck at 1, a tile clock gate held open), as in
every earlier run of these configurations; the control draws caught 20
of 20.

``runs/probes/report_compare.py`` compared each run's ``report.json``
with that of the same configuration in the working build, from which
the README's figures came: the verdict, the status of each of the 34
checks and every figure but run times (97, 102 and 102 figures) are the
same. ``--record`` wrote each run's figures into ``runs/signoff.csv``
of the clone, which stayed unchanged, since they repeat.

4. Top configurations
=====================

``tfo_top_fast`` and ``tfo_top_fast_straps`` ran side by side at
``-j 4`` each, from 17:29:54, once the three tile runs had ended, so
that the top's power check took each tile at its own run's power and
the level check read the tile runs. Their verdict lines:

.. code-block:: text

   SIGNOFF PASS tfo_top_fast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tfo_top_fast_straps: 30 passed; not applicable: antenna, rebuilt, faults, record

=========================  ========  ============  =========  =======  ====================  ==========
Configuration              Ended     Took          Setup SS   Hold FF  Own drop VDD / VSS    Power TT
=========================  ========  ============  =========  =======  ====================  ==========
``tfo_top_fast``           18:55:03  85 min 09 s   +39.1 ps   +8.6 ps  1.399% / 1.319%       191.07 mW
``tfo_top_fast_straps``    18:56:32  86 min 38 s   +39.3 ps   +8.6 ps  0.614% / 0.553%       191.39 mW
=========================  ========  ============  =========  =======  ====================  ==========

Hold is +8.6 ps at FF in each of ``func``, ``shift`` and ``mbist``. The
level check of ``tfo_top_fast`` read the run of ``tfo_tile_fast`` and
that of ``tfo_top_fast_straps`` the run of ``tfo_tile_fast_spread``,
both ``PASS``, and the power check counted each tile with its own run's
power (18.29 mW and 18.33 mW). The frozen check of
``tfo_top_fast_straps`` found no change of logic, pins, pin order,
outline or placement, one cell resized in place (the clock feed) and 4
nets rerouted; its goal holds (own drop 0.61371% against 1.25%). The
goals of the grade's bench hold in both: 2,048 cycles a pass, 29 of
turnaround, 21,809 a window and 19,845 for the virus run, and die area
118,671 um2 against 118,700 um2. DRC found 0 violations on 245 of the
top's 1,224 windows in each run, LVS 0 shorts and 0 of 28,463 nets
open, with the tiles traced to their pins and the SRAMs taken as their
LEF pins. The gate-level runs passed on the synthesized and final
netlists, 22 of 22 in each; the BIST runs on the final top's netlist
give the same lines as the grade's earlier run, with ``mbist_fail
00100`` (``u_reference``) from every start of the fault run
(``runs/probes/bist_excerpt.py``). The mutant draws caught 30 of 30,
and 19 of 20 in the control draw, whose survivor is 92 in each.

As for the tiles, ``runs/probes/report_compare.py`` found the verdict,
the status of each of the 34 checks and every figure (117 and 122) the
same as in the working build's runs, and ``runs/signoff.csv`` of the
clone stayed unchanged after ``--record``: the clone's ``git status``
was empty when ``make`` ended.

5. Own scripts
==============

``make signoff-fast-checks`` ran the design's own scripts on the final
layouts (``build/tfo_tile_fast/spread`` and ``build/tfo_top_fast/straps``)
and the final runs (``tfo_tile_fast_spread`` and ``tfo_top_fast_straps``),
from 18:56:32 to 19:03:07 (6 min 35 s); ``make`` then ended with exit
status 0 after 2 h 29 min 41 s in all, at 19:03:07. Its last line is
``signoff-fast checks: every own script passed``. The 190 closing lines
of the scripts (clock slew of both levels at every mode and corner,
clock-gate rules, scan shift, four-state reset, flat timing, the drop
over both levels, its hot spots, the drop at 1.25 times the power, and
the split by level) are line for line those of the grade's earlier run
of ``make signoff-fast``; they are in ``runs/excerpts/release_1_1.txt``.
Condensed, one a check:

.. code-block:: text

   clock slew (tile): worst 44.9 ps at SS (func and shift), 33.9 ps TT, 29.2 ps FF, limit 60 ps
   gates: PASS, every run
   scan: PASS, 3 chains shifted 1309 bits each
   scan: PASS, 28 chains shifted 1611 bits each
   reset: PASS, tfo_tile outputs known for 400 cycles after a reset of 8 cycles   (synthesized)
   reset: PASS, tfo_tile outputs known for 400 cycles after a reset of 8 cycles   (final)
   reset: PASS, tfo_top control outputs known for 500 clk cycles after resets of 64 clk and 8 s_axis_aclk cycles   (synthesized)
   reset: PASS, tfo_top control outputs known for 500 clk cycles after resets of 64 clk and 8 s_axis_aclk cycles   (final)
   clock slew (top): worst 49.0 ps at SS (func, shift and mbist), 37.6 ps TT, 35.1 ps FF, limit 60 ps
   flat timing: func SS setup WNS +35.7 ps, hold WNS +24.0 ps: PASS
   flat timing: func TT setup WNS +150.4 ps, hold WNS +14.6 ps: PASS
   flat timing: func FF setup WNS +209.4 ps, hold WNS +8.5 ps: PASS
   flat timing: shift SS setup WNS +186.1 ps, hold WNS +24.0 ps: PASS
   flat timing: shift TT setup WNS +386.8 ps, hold WNS +14.6 ps: PASS
   flat timing: shift FF setup WNS +493.1 ps, hold WNS +8.5 ps: PASS
   flat timing: mbist SS setup WNS +32.2 ps, hold WNS +24.0 ps: PASS
   flat timing: mbist TT setup WNS +150.4 ps, hold WNS +14.6 ps: PASS
   flat timing: mbist FF setup WNS +209.4 ps, hold WNS +8.5 ps: PASS
   combined ir: VDD worst 0.508 % of 0.70 V over 636753 cells (at most 2.40 %)
   combined ir: VSS worst 0.507 % of 0.70 V over 636753 cells (at most 2.40 %)
   hot spots: VDD threshold 0.623 % (pinned, worst 0.508 %), 0 cells in 0 hot spots
   hot spots: VSS threshold 0.600 % (pinned, worst 0.507 %), 0 cells in 0 hot spots
   combined ir: VDD worst 0.635 % of 0.70 V over 636753 cells (at most 3.00 %)   (1.25 times the power)
   combined ir: VSS worst 0.634 % of 0.70 V over 636753 cells (at most 3.00 %)   (1.25 times the power)
   ir levels: VDD block alone worst 0.217 % (its own sign-off solve, at most 0.60 %)
   ir levels: VDD above the block worst 0.434 % (at most 1.80 %)
   ir levels: VSS block alone worst 0.224 % (its own sign-off solve, at most 0.60 %)
   ir levels: VSS above the block worst 0.460 % (at most 1.80 %)
   signoff-fast checks: every own script passed

The step also ran the landing checks of the grade's tile
(``ci-tile-fast``) and the top's floorplan script (``check-top-fast``)
on the placed DEFs, which no ECO stage changes; every item passed.

6. The README's figures beside the clean run's
===============================================

Before this run, the README gave the figures of the grade's earlier
whole run of ``make signoff-fast`` on the working build folder at
commit ``eb2109a`` (``runs/grade_eco.rst``, section 5), and of the own
scripts and analyses on its final layouts. Every figure is the same in
the clean run, as the identical netlists, DEFs and views of section 2
lead one to expect, so no figure moved and none needs a cause.

============================================  ============================  ==============================
Figure                                        Earlier run (README before)   Clean run
============================================  ============================  ==============================
Setup at SS, tile (``tfo_tile_fast_spread``)  +56.2 ps                      +56.2 ps (0.056194 ns)
Hold at FF, tile                              +8.5 ps                       +8.5 ps (0.008521 ns)
Setup at SS, top (``tfo_top_fast_straps``)    +39.3 ps                      +39.3 ps (0.039305 ns)
Hold at FF, top, every mode                   +8.6 ps                       +8.6 ps (0.008647 ns)
Flat timing, setup mbist SS / hold FF         +32.2 ps / +8.5 ps            +32.2 ps / +8.5 ps
Flat timing, setup func SS                    +35.7 ps                      +35.7 ps
Tile under the pin constants, worst set       +51.9 ps                      +51.9 ps, +8.7 ps hold, all 16
                                                                            sets (clock-cell stage's log)
Clock-pin slew at SS, tile / top              44.9 ps / 49.0 ps             44.9 ps / 49.0 ps
IR drop, tile alone, VDD / VSS                0.217% / 0.224%               0.21671% / 0.22414%
IR drop, top alone, VDD / VSS                 0.614% / 0.553%               0.61371% / 0.553%
IR drop, both levels, VDD / VSS               0.508% / 0.507%               0.508% / 0.507%
Hot cells at 0.623% / 0.600%                  none                          none
IR drop at 1.25 times power, VDD / VSS        0.635% / 0.634%               0.635% / 0.634%
Split by level, tile / above, VDD             0.217% / 0.434%               0.217% / 0.434%
Split by level, tile / above, VSS             0.224% / 0.460%               0.224% / 0.460%
Power over the virus window, tile / top       18.33 mW / 191.39 mW          18.33 mW / 191.39 mW
Pass, turnaround, job, virus run (cycles)     2,048 / 29 / 21,809 / 19,845  2,048 / 29 / 21,809 / 19,845
Die area, tile / top                          7,249.2 um2 / 118,671 um2     7,249.2 um2 / 118,671 um2
Tile utilization, SLVT tile / top             57.7%, 15.0% / 7.4%           57.7%, 15.0% / 7.4%
Channels, columns / spine                     9.74 um / 9.72 um             9.74 um / 9.72 um
============================================  ============================  ==============================

The rows of the table of runs (``runs/runs.rst``) for the clean run are
28 and 29; their figures equal those of runs 26 and 27, from the same
stage reports.

7. Hand-off
===========

``make handoff-fast`` ran on the clean build at 19:14, after the own
scripts, and passed: 12 files for the tile and 13 for the top, each run
having read exactly the packed layout, views and constraints, and both
pin lists equal to the committed ones. Its manifests are
``runs/excerpts/release_1_1_handoff.txt``; the hand-off of release 1.1
is that of this clean build. Against the grade's manifests committed
before (``runs/excerpts/grade_handoff.txt``), every netlist, abstract,
timing view, constraint file and pin list has the same SHA-256 and
size. The SPEF files differ only in their ``*DATE`` line, and the GDS
files only in the time stamps that GDS records for the library and each
structure: ``runs/probes/gds_compare.py`` found the 4,083,900 records
of the tile and the 10,339,395 of the top equal but for those.

8. The ``tool:`` row probed again
=================================

``signoff/pending`` holds one row whose reason begins with ``tool:``,
``tile_pin_constant_timing``, which is release 1.0's: the sign-off timer
has no model of gate inputs that switch together, which the router's
timer adds where the top's pin constants leave several inputs of a gate
on one signal. The sign-off command is still version 1.6d. The probe of
``runs/release_1_0.rst``, section 8, was run again in this session on
release 1.0's final tile in the working build (the whole run
``tfo_tile_spread``), with the commands of ``tools/README.rst``,
section 4, one thread each, beside the clean run (its build and its top runs), with the
pins free and under set ``func_0`` (``runs/excerpts/tool_row_probe_1_1.txt``).
Its figures, in ps, are those of release 1.0's record to the hundredth:

=================================================  ==========  ==========  ==========  ==========
Path                                               Router,     Router,     OpenROAD,   OpenROAD,
                                                   free        ``func_0``  free        ``func_0``
=================================================  ==========  ==========  ==========  ==========
worst setup path of the tile                       +56.76      +24.32      +59.15      +59.15
``param_sel_q[1]`` to rotator 0, frequency bit 15  +79.76      +24.32      +80.59      +80.59
``tile_id_q[1]`` to rotator 1, frequency bit 13    +123.11     +107.82     +123.83     +123.83
=================================================  ==========  ==========  ==========  ==========

Under the constants of set ``func_0`` the router's timer loses 55.4 ps
on the frequency path and the sign-off timer's figure does not move, so
the row stays open with its reason and its stand-ins. The grade's tile
has no multiply on that path, and there the two timers agreed within
1 ps under every set (``runs/grade_closure.rst``); the grade has no
``tool:`` row.

9. Release bars and further DRC draws
=====================================

``signoff run signoff/tfo_tile_fast_spread.toml --release -j 4 --out
build/signoff/tfo_tile_fast_spread_release`` ran on the clean build
from 17:46:25 to 18:36:47, after the tile's whole run had recorded its
row, beside the top runs. It ended ``SIGNOFF PASS`` with 29 checks, its
record check comparing 20 of 20 figures with ``runs/signoff.csv``::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tfo_tile_fast_spread: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

The same run on ``tfo_top_fast_straps`` (``--out
build/signoff/tfo_top_fast_straps_release``) ran from 19:14:11, after
``make`` had ended, to 21:00:42, beside the DRC draw of seed 5 and a CI
run of the project. It ended ``SIGNOFF PASS`` with 31 checks, its level
check reading the tile's release run above
(``build/signoff/tfo_tile_fast_spread_release``, ``PASS``) and its record
check comparing 21 of 21 figures::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tfo_top_fast_straps: 31 passed; not applicable: antenna, rebuilt, faults

So both final levels of release 1.1 pass the release bars on the clean
build, with nothing open in their runs.

Two further DRC draws of the final top ran on the clean build,
``signoff run signoff/tfo_top_fast_straps.toml --only drc --seed N -j 3
--out build/signoff/drc_top_fast_seedN``: seed 4 from 18:50:39 to
20:18:18, beside the end of the top runs and the own scripts, and seed
5 from 19:14:11 to 20:43:56, after ``make`` had ended. Each judged 245
windows and found 0 violations. ``runs/probes/drc_windows.py`` counted
the union of the clean whole run's draw, the draws of seeds 1 to 3 on
the working build's identical layout (``runs/grade_eco.rst``, section
7) and these two: 639 of the top's 1,224 places (52.2%), or up to 641,
since two windows of seeds 1 and 2 each fall on a place already taken,
which the script marks as a failure of its count. Before these draws
517 to 519 (about 42%) had been judged. About 48% of the grade top's
windows remain unjudged by the sign-off's deck; the tile's were all
judged before.

10. Not run, and open
=====================

Release 1.1 leaves open what the grade's records list, each with its
reason; the clean run changed none of it, and its further DRC draws
only the share of the top's windows judged:

* The goal of ``tfo_top_fast_straps`` on the top's own drop (1.25%) is
  loose against the measured 0.614%, because a trial of the top before
  the final tile's whole run cannot count the tiles' power; it was set
  from the analysis over both levels and fails on the frozen grade's
  1.399% (``runs/grade_eco.rst``, section 5).
* Mutant 29 of the tile's draw (``u_ctrl.tile_enable`` stuck at 1)
  survives in each tile configuration, and mutant 92 of the top's
  control draw (a stuck select in the compare chain of ``u_spine_0``)
  in each top configuration, both in ``signoff/pending`` with their
  causes; ``make gate-check-fast`` catches the first, and no sequence
  of the top's ports can show the second.
* The ``rtl`` check passed with its note that 309 of the tile's 11,281
  compare points and 4 of the top's rest on 20,000 random cycles, not
  on a proof; the equivalence check of the synthesized and routed
  netlists passed in full at both levels.
* The locked bench's ``sustained`` run spaces its windows 35,333 cycles
  apart, faster than the grade's line rate; the grade's virus run has
  one coarse pass, since a second would take it over 20,000 cycles.
* The SRAMs' power and timing are the specification's estimates and the
  typical view, so every IR figure is an estimate.
* The sign-off's DRC deck judges a draw of windows of about 10 um, not
  the whole die: 36 of the grade tile's 84 and 245 of the grade top's
  1,224 in each whole run. With the eleven further draws of the tile,
  every one of its windows has been judged, and with five further
  draws of the top, two of them on the clean build, 639 to 641 of its
  windows (about 52%), all with 0 violations (section 9); the rest of
  the top was not judged by that deck.
* The ``tool:`` row of ``signoff/pending`` is release 1.0's and stays
  open (section 8).
