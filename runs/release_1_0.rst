.. =====================================================================
.. release_1_0.rst
.. Record of the clean sign-off run of release 1.0
.. =====================================================================

=================================
Release 1.0: the clean sign-off
=================================

``make signoff`` was run once, in one piece, from a fresh clone of the
landed commit, with an empty build folder. This record gives what was
run, how long each part took, the verdict of each sign-off
configuration, the closing lines of each of the design's own scripts,
and each figure of the README beside the clean run's.

1. What was run
===============

============================  ==============================================
Item                          Value
============================  ==============================================
Commit                        ``ded89c1f0ee29b9376d89ba18e9e3c6104810b22``, the head of ``main``
Checkout                      a fresh clone with no local change;
                              ``build/`` a link to a new, empty folder
Command                       ``make signoff``, detached from the shell,
                              its log beside the build folder
Started                       2026-12-26 00:09:24 UTC
Sign-off command              ``signoff`` 1.6d
Threads, synthesis            4 (``SYNTH_THREADS``)
Threads, layout stages        4 (``PNR_THREADS``); 8 for detailed routing
                              (``ROUTE_THREADS``)
Sign-off runs                 ``-j 4`` each; the three tile configurations
                              side by side, then the two top configurations
                              side by side, each with ``--record``
Own scripts                   one session at a time, the simulator on 4
                              threads (``VERIFY_THREADS``)
Machine                       15 cores, 47 GB; beside it no other layout
                              or sign-off run, only the one-thread timing
                              probes of section 8 and the picture of
                              section 7
============================  ==============================================

The build folder started empty, so every stage ran: synthesis, layout
and views of both frozen levels, the top's bump feed points, the three
ECO stages in order (the tile's straps, its clock cells, the top's
straps and vias) with their GDS and views. No input of the build was
changed while it ran.

2. Build
========

The build took 7 min 43 s, from 00:09:24 to 00:17:07. Its parts, from
the time stamps of their last files:

=====================================================  ==========  ==========
Part                                                   Ended       Took
=====================================================  ==========  ==========
tile: synthesis to routing, GDS, views, slew, picture  00:11:53    2 min 29 s
top: bump points, synthesis to routing, GDS, picture   00:13:58    2 min 05 s
tile straps: ECO, GDS, views                           00:14:45    0 min 47 s
tile clock cells: ECO, GDS, views                      00:15:35    0 min 50 s
top straps and vias: ECO, GDS, views                   00:17:07    1 min 32 s
=====================================================  ==========  ==========

Every result that the earlier working build held was compared by its
SHA-256 with the clean build's: the netlists after synthesis of both
levels, the frozen routed DEF and netlist of each level, the DEF of each
ECO stage, the final netlists, and the final abstracts and timing views.
All fifteen files are identical, so the clean run signs off exactly the
layouts that the earlier whole runs of each configuration read.

3. Tile configurations
======================

``tfo_tile``, ``tfo_tile_straps`` and ``tfo_tile_spread`` ran side by
side at ``-j 4`` each, from 00:17:07. Their verdict lines:

.. code-block:: text

   SIGNOFF PASS tfo_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tfo_tile_straps: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tfo_tile_spread: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

=====================  ========  ============  =========  ====================  =========  =========
Configuration          Ended     Took          Setup SS   Own drop VDD / VSS    Power TT   Mutants
=====================  ========  ============  =========  ====================  =========  =========
``tfo_tile``           01:13:04  55 min 57 s   +59.2 ps   0.305% / 0.330%       15.11 mW   28 of 30
``tfo_tile_straps``    01:14:54  57 min 47 s   +59.0 ps   0.239% / 0.234%       15.13 mW   28 of 30
``tfo_tile_spread``    01:12:11  55 min 04 s   +59.1 ps   0.237% / 0.214%       15.14 mW   28 of 30
=====================  ========  ============  =========  ====================  =========  =========

Hold at FF is +9.8 ps in each. DRC found 0 violations in each, LVS 0
shorts and 0 missing wires, vias or pins. The frozen check of
``tfo_tile_straps`` found no cell added, removed, resized or moved and
947 nets rerouted; that of ``tfo_tile_spread`` the 67 moved cells that
its configuration lists, and 108 nets rerouted. The goals of the ECO
configurations hold: own drop 0.23871% against 0.25% and 0.23686%
against 0.24%. The mutants that survive in each are 28 (the tile clock
gate stuck open) and 30 (a constant bit in the reset of
``u_ctrl.first_pipe``), as in the earlier whole runs of these
configurations (``runs/mutants.rst``). The sign-off's DRC deck ran on
36 of the tile's 72 windows of 10 um in each run, the share that the
command draws; section 7 gives the further draws.

4. Top configurations
=====================

``tfo_top`` and ``tfo_top_straps`` ran side by side at ``-j 4`` each,
from 01:15:04, once the three tile runs had ended, so that the top's
power check took each tile at its own run's power and the level check
read the tile runs. Their verdict lines:

.. code-block:: text

   SIGNOFF PASS tfo_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tfo_top_straps: 30 passed; not applicable: antenna, rebuilt, faults, record

=====================  ========  ============  =========  =========  ====================  =========
Configuration          Ended     Took          Setup SS   Hold FF    Own drop VDD / VSS    Power TT
=====================  ========  ============  =========  =========  ====================  =========
``tfo_top``            02:33:25  78 min 21 s   +51.5 ps   +8.6 ps    0.989% / 1.187%       161.65 mW
``tfo_top_straps``     02:35:09  80 min 05 s   +48.7 ps   +8.6 ps    0.616% / 0.604%       161.85 mW
=====================  ========  ============  =========  =========  ====================  =========

Hold is +8.6 ps at FF in each of ``func``, ``shift`` and ``mbist``. The
level check of ``tfo_top`` read the run of ``tfo_tile`` and that of
``tfo_top_straps`` the run of ``tfo_tile_spread``, both ``PASS``. The
frozen check of ``tfo_top_straps`` found no change of logic, pins, pin
order, outline, placement or base layers, and 2 nets rerouted; its goal
holds (own drop 0.61586% against 0.66%). DRC found 0 violations on 242
of the top's 1,206 windows in each run, LVS 0 shorts and 0 of 26,839
nets open, with the tiles traced to their pins and the SRAMs taken as
their LEF pins. The gate-level runs, including the BIST runs with and
without the planted SRAM fault, passed on the final netlists. The
mutants that survive are 0 and 91 in each (29 of 30 and 19 of 20),
as in the earlier top runs.

5. Own scripts
==============

``make signoff-checks`` ran the design's own scripts on the final
layouts (``build/tfo_tile/spread`` and ``build/tfo_top/straps``) and the
final runs (``tfo_tile_spread`` and ``tfo_top_straps``), from 02:35:09
to 02:42:00 (6 min 51 s); make then ended with exit status 0 after
2 h 32 min 36 s in all. The closing lines of every script:

.. code-block:: text

   clock slew (tile): worst 39.5 ps at SS (func and shift), 31.2 ps TT, 28.3 ps FF, limit 60 ps
   gates: PASS, every run
   scan: PASS, 3 chains shifted 1272 bits each
   scan: PASS, 28 chains shifted 1479 bits each
   reset: PASS, tfo_tile outputs known for 400 cycles after a reset of 8 cycles   (synthesized)
   reset: PASS, tfo_tile outputs known for 400 cycles after a reset of 8 cycles   (final)
   reset: PASS, tfo_top control outputs known for 500 clk cycles after resets of 64 clk and 8 s_axis_aclk cycles   (synthesized)
   reset: PASS, tfo_top control outputs known for 500 clk cycles after resets of 64 clk and 8 s_axis_aclk cycles   (final)
   clock slew (top): worst 47.2 ps at SS (func, shift and mbist), 35.9 ps TT, 32.7 ps FF, limit 60 ps
   flat timing: func SS setup WNS +24.3 ps, hold WNS +15.7 ps: PASS
   flat timing: func TT setup WNS +198.5 ps, hold WNS +11.5 ps: PASS
   flat timing: func FF setup WNS +277.9 ps, hold WNS +8.6 ps: PASS
   flat timing: shift SS setup WNS +137.2 ps, hold WNS +15.7 ps: PASS
   flat timing: shift TT setup WNS +350.0 ps, hold WNS +11.5 ps: PASS
   flat timing: shift FF setup WNS +469.3 ps, hold WNS +8.6 ps: PASS
   flat timing: mbist SS setup WNS +30.1 ps, hold WNS +15.7 ps: PASS
   flat timing: mbist TT setup WNS +198.5 ps, hold WNS +11.5 ps: PASS
   flat timing: mbist FF setup WNS +277.9 ps, hold WNS +8.6 ps: PASS
   combined ir: VDD worst 0.504 % of 0.70 V over 607073 cells (at most 2.40 %)
   combined ir: VSS worst 0.508 % of 0.70 V over 607073 cells (at most 2.40 %)
   combined ir: PASS
   hot spots: VDD threshold 0.574 % (pinned, worst 0.504 %), 0 cells in 0 hot spots
   hot spots: VSS threshold 0.605 % (pinned, worst 0.508 %), 0 cells in 0 hot spots
   combined ir: VDD worst 0.630 % of 0.70 V over 607073 cells (at most 3.00 %)   (1.25 times the power)
   combined ir: VSS worst 0.635 % of 0.70 V over 607073 cells (at most 3.00 %)   (1.25 times the power)
   combined ir: PASS
   ir levels: VDD block alone worst 0.237 % (its own sign-off solve, at most 0.60 %)
   ir levels: VDD above the block worst 0.448 % (at most 1.80 %)
   ir levels: VSS block alone worst 0.214 % (its own sign-off solve, at most 0.60 %)
   ir levels: VSS above the block worst 0.390 % (at most 1.80 %)
   ir levels: PASS
   signoff checks: every own script passed

The clock-slew and flat-timing lines are condensed here, one a mode and
corner; the lines as printed are in ``runs/excerpts/release_1_0.txt``.
The worst flat setup path in ``func`` at SS runs inside ``u_tile_0``
from ``param_sel_q[1]`` to ``g_rotator[0].u_rotator.frequency[15]``, the
path of section 8.

6. The README's figures beside the clean run's
===============================================

The README gave the figures of the earlier whole runs of the same
configurations, made at commits ``c42699b``, ``bb5cb13`` and
``667098d`` from worktrees over a build that had grown stage by stage,
and of the own scripts on them. Every figure is the same in the clean
run, as the identical netlists, DEFs and views of section 2 lead one to
expect, so no figure moved and none needs a cause.

=========================================  ==================================  ==================================
Figure                                     Earlier runs (README before)        Clean run
=========================================  ==================================  ==================================
Setup at SS, tile (``tfo_tile_spread``)    +59.1 ps                            +59.1 ps (0.059146 ns)
Hold at FF, tile                           +9.8 ps                             +9.8 ps (0.009798 ns)
Setup at SS, top (``tfo_top_straps``)      +48.7 ps                            +48.7 ps (0.048667 ns)
Hold at FF, top, every mode                +8.6 ps                             +8.6 ps (0.008556 ns)
Flat timing, setup func SS / hold FF       +24.3 ps / +8.6 ps                  +24.3 ps / +8.6 ps
Flat timing, setup mbist SS                +30.1 ps                            +30.1 ps
Tile under the pin constants, worst set    +17.7 ps                            +17.7 ps (``func_0``)
Clock-pin slew at SS, tile / top           39.5 ps / 47.2 ps                   39.5 ps / 47.2 ps
IR drop, tile alone, VDD / VSS             0.237% / 0.214%                     0.23686% / 0.21443%
IR drop, top alone, VDD / VSS              0.616% / 0.604%                     0.61586% / 0.60357%
IR drop, both levels, VDD / VSS            0.504% / 0.508%                     0.504% / 0.508%
Hot cells at 0.574% / 0.605%               none                                none
IR drop at 1.25 times power, VDD / VSS     0.630% / 0.635%                     0.630% / 0.635%
Split by level, tile / above, VDD          0.237% / 0.448%                     0.237% / 0.448%
Split by level, tile / above, VSS          0.214% / 0.390%                     0.214% / 0.390%
Power over the virus window, tile / top    15.14 mW / 161.85 mW                15.137 mW / 161.846 mW
Die area, tile / top                       6,877 um2 / 116,548 um2             6,877.09 um2 / 116,548 um2
Tile utilization, SLVT tile / top          57.9%, 16.6% / 8.1%                 57.9%, 16.6% / 8.1%
Longest scan chain, tile / top             1,208 / 1,415                       1,208 / 1,415
=========================================  ==================================  ==================================

The table of runs (``runs/runs.rst``) had given the hold slack of
run 14, the clock-cell stage, as +9.9 ps, the figure before the stage.
The stage's own report reads +9.0 ps after it, in the clean build as in
the earlier one: the flow times ``scan_in[0]`` into a scan input at FF
with ``scan_en`` free, and that path lost 1.1 ps to the moved clock
cells (+10.1 ps before). The row now gives +9.0 ps, and the new rows 16
and 17 give the clean run's stage figures. The sign-off command reads
hold at FF at +9.8 ps in ``func`` and ``shift`` on the same layout.

``runs/signoff.csv`` now holds the clean run's figures of all five
configurations (``--record``). They equal the committed rows, and the
rows of ``tfo_tile_spread``, which the committed file had lost when the
top's run of ``667098d`` wrote its file from a worktree made before
them, are back with the same values as first recorded.

7. Hand-off, layouts and picture
================================

``make handoff`` ran on the clean build after the own scripts and
passed: 13 files for each level, each run having read exactly the
layout, views and constraints packed, and both pin lists equal to the
committed ones. Its manifests are in ``runs/excerpts/handoff.txt``.
Against the manifests committed before, every netlist, abstract,
timing view, constraint file and pin list has the same SHA-256. The
SPEF files differ only in their ``*DATE`` line, and the GDS files only
in the time stamps that GDS records for the library and each structure:
``runs/probes/gds_compare.py``, which compares two GDS files record by
record leaving those out, found the 3,919,340 records of the tile and
the 10,064,573 of the top equal (it fails on a GDS of another stage and
on a cut file).

The sign-off's DRC deck runs on a draw of windows of about 10 um: 36 of
the tile's 72 and 242 of the top's 1,206 in each whole run, the same
draw each time, which favours the windows with more signal wires.
Further draws of the final layouts were run after the clean run on the
same build, each with ``signoff run CONFIG --only drc --seed N --out
build/signoff/drc_LEVEL_seedN`` (``-j`` 3 or 4, one to three side by
side). Every draw ended ``PASS`` with 0 violations:

========================  =============  ==============  ==================================
Configuration             Seeds          Each draw       Windows checked, all draws
========================  =============  ==============  ==================================
``tfo_tile_spread``       1 to 11        36 of 72        72 of 72, the whole tile
``tfo_top_straps``        1 and 2        242 of 1,206    435 to 439 of 1,206 (about 36%)
========================  =============  ==============  ==================================

With the whole run's draw, twelve draws of the tile checked every one
of its windows with 0 violations, so the tile's layout, which each of
the eight instances repeats, has been through the sign-off deck whole.
``runs/probes/drc_windows.py`` finds where each drawn window lies from
the shapes that its file holds and counts the union of the draws; on
the tile it places every window of every draw on its own place of the
grid. On the top it places 241, 241 and 240 of the 242 windows of the
whole run and the two draws on places of their own: two windows of one
draw fall on one place, so the union lies between 435 and 439, and the script marks those
runs FAIL. It also fails on a folder that holds no window. The
other windows of the top, about 64%, were not checked by the sign-off
deck: each draw took about 54 min at ``-j 4``, and covering the whole
top by draws was not attempted in this session.

The picture at the head of the README was drawn from the clean run's
final top DEF by ``flow/tfo_top/picture.tcl``, which ``make`` runs for
the frozen top, with the final tile's abstract::

    P=$FLOW_HOME/platforms/asap7   # PLATFORM_DIR of the Makefile
    mkdir -p pic/final && ln -s $PWD/build/tfo_top/straps/tfo_top.def pic/final/
    QT_QPA_PLATFORM=offscreen PICTURE_STAGE=final RESULTS_DIR=pic DESIGN_NAME=tfo_top \
      TECH_LEF=$P/lef/asap7_tech_1x_201209.lef \
      SC_LEF="$P/lef/asap7sc7p5t_28_R_1x_220121a.lef $P/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $P/lef/asap7sc7p5t_28_SL_1x_220121a.lef $P/lef/fakeram7_2048x39.lef \
              $P/lef/fakeram_256x128.lef $PWD/build/tfo_tile/spread/views/tfo_tile.lef" \
      openroad -no_init -no_splash -exit flow/tfo_top/picture.tcl

The pictures of the frozen tile and top that ``make`` draws in the clean
build are byte for byte those committed before
(``doc/pictures/tfo_tile_routed.png``, ``tfo_top_routed.png``).

8. The ``tool:`` row probed again
=================================

``signoff/pending`` holds one row, ``tile_pin_constant_timing``, whose
reason begins with ``tool:``: the sign-off timer has no model of gate
inputs that switch together, which the router's timer adds where the
top's pin constants leave several inputs of a gate on one signal
(``runs/closure.rst``, section 1). Its earlier probe ran in OpenSTA on
its own. The sign-off command times each mode and corner in OpenROAD
sessions, so the probe was made again in OpenROAD, on the clean run's
final tile: ``runs/probes/pin_constant_probe.tcl`` reads the database
and SS parasitics of ``tfo_tile_spread``'s whole run and the ``func``
constraints, times the tile with its pins free, and again under the
top's constants of set ``func_0`` (``tile_id`` 0, ``scan_en`` 0), the
worst of the sixteen sets in the tile flow's own report. The same script
ran in the router's timer on the router's database of the same DEF
(commands in ``tools/README.rst``, section 4). Figures in ps:

=================================================  ==========  ==========  ==========  ==========
Path                                               Router,     Router,     OpenROAD,   OpenROAD,
                                                   free        ``func_0``  free        ``func_0``
=================================================  ==========  ==========  ==========  ==========
worst setup path of the tile                       +56.76      +24.32      +59.15      +59.15
``param_sel_q[1]`` to rotator 0, frequency bit 15  +79.76      +24.32      +80.59      +80.59
``tile_id_q[1]`` to rotator 1, frequency bit 13    +123.11     +107.82     +123.83     +123.83
=================================================  ==========  ==========  ==========  ==========

With its pins free, the probe gives the tile's sign-off figure exactly
(+59.15 ps, ``setup/func/SS`` of ``tfo_tile_spread``). Under the
constants the router's timer loses 55.4 ps on the frequency path, where
the sign-off timer's figure does not move at all, so the sign-off
command still cannot show this class of miss and the row stays open
with its reason. The stand-ins hold: the router's +24.3 ps under
``func_0`` is the tile flow's own worst set (+17.7 ps on its routed
parasitics), and flat timing on the final layouts reads +24.3 ps in
``func`` at SS.

9. Not run, and open
====================

* ``signoff run --release`` was not run again on the clean build. It
  was run on the same final configurations before
  (``runs/excerpts/tile_spread_release.txt``, ``top_straps_release.txt``)
  and ended ``SIGNOFF PASS``; the layouts it read are byte for byte
  those of the clean run (section 2), but no release run of this build
  exists.
* The ``tool:`` row of ``signoff/pending`` stays open, for the reason
  that section 8 confirms; the row's text was left as it stood, so that
  the release commit signs off with the pending list that the clean run
  read.
* The mutants that survive the sign-off's draw (tile 28 and 30, top 0
  and 91) stay listed in ``runs/mutants.rst``.
* The SRAMs' power, and so every IR figure, and their timing rest on
  the specification's estimates and the typical view.
* The DRC deck of the sign-off command judges the windows it draws, not
  the whole die. With further draws every window of the tile has been
  checked, but only about 36% of the top's (section 7). The kit has no
  antenna rules.
