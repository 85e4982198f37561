.. =====================================================================
.. grade_eco.rst
.. Record of the 1.2 GHz grade's ECO stages and final sign-off
.. =====================================================================

======================================
1.2 GHz grade, ECO stages and sign-off
======================================

The grade's RTL is frozen from ``96bef07``, and its frozen levels are
runs 22 and 24, signed off by the whole runs ``tfo_tile_fast`` and
``tfo_top_fast``. Over both levels the frozen grade drops 0.779% on VDD
and 0.750% on VSS at its virus power, and at 80% of those worsts
(0.623% and 0.600%) it has 97 hot spots of 1,109 cells on VDD and 151
of 2,377 cells on VSS, in every instance, over the lanes' logic, the
chip delay's taps and the tile's clock buffers. The three ECO stages of
release 1.0 were run on the grade with its own inputs, in this order,
each in a folder of the grade's build: the tile's straps
(``make eco-ir-tile-fast``, ``build/tfo_tile_fast/straps``), its clock
cells (``make spread-clocks-tile-fast``, ``build/tfo_tile_fast/spread``),
and the top's clock fix and straps over the final tile
(``make eco-clock-top-fast eco-straps-top-fast``,
``build/tfo_top_fast/clock`` and ``build/tfo_top_fast/straps``). The
scripts are release 1.0's, apart from the top's clock fix
(``flow/tfo_top/eco/clock_fix.tcl``), and the grade's targets are in
``flow/eco_fast.mk``. Every hot spot below is judged at the frozen
grade's thresholds.

1. Tile straps
==============

The strap stage reads two tables, committed with their generators in
``floorplan/eco/``: the 248 combined hot spots of the frozen grade
(``tfo_tile_fast_combined_spots.tsv``) and the 17 groups of the tile's
own cells at or above 0.8 of each rail's worst in run 22
(``tfo_tile_fast_own_spots.tsv``). The grade's spots lie elsewhere than
release 1.0's. They spread over most of the tile, from the chip delay's
last taps at x 20 to 35 um to the lanes' logic and clock buffers up to
x 92 um, and reach the tile's top rows, so the 31 merged regions span
(0.68, 6.48) to (94.18, 61.02) um where release 1.0's 17 regions
spanned (11.91, 10.53) to (115.78, 51.03) um. The stage drew 37 M5 and
27 M6 strap pieces with 5,010 vias, made the 27 new M6 straps supply
pins of the tile's abstract (25 VDD and 24 VSS pin shapes on M6), and
routed 1,202 signal nets again (58 of them clocks) with no rule
violation, in 33 s.

2. Tile clock cells
===================

With the strapped tile over both levels, 3 VDD and 38 VSS cells were
still hot, all at clock buffers of the tile's top rows
(``clkbuf_leaf_1__03739_`` at 52.3, 58.6 um and its neighbours, and
``clkbuf_leaf_2__03748_``). ``clock_cells.py`` listed the 67 clock-tree
cells at or above 0.8 of either rail's worst
(``floorplan/eco/tfo_tile_fast_clock_cells.tsv``), and the spreading
stage moved 59 of them by up to 3.2 um and 4 rows to rail segments that
carry less current, with none resized. The worst one,
``clkbuf_leaf_1__03739_``, fell from 2.42 to 0.82 mV of its own
level's share. The stage removed 107 fill cells, filled the sites left,
and routed 86 nets again (82 clocks) with no rule or antenna violation.
It timed the tile under the top's sixteen pin-constant sets, each at
+51.9 ps setup and +8.7 ps hold.

3. Top clock fix and straps
===========================

The grade's top read 59.1 ps of clock-pin slew at SS at the input of
``clk_ram_u_capture_0_u_macro``, the buffer that clocks the first
capture SRAM, where release 1.0 read 41.5 ps on the same pin. That
buffer is the same cell at the same place against the SRAM's clock pin
in both. The cause is its feed net ``clknet_3_2__f_clk_tap_west_net``,
whose 16 loads (14 leaf buffers and both capture SRAMs' buffers, which
load it most, one at its far end 55 um away) the tree builder gave a
BUFx8 in the grade and a BUFx12f in release 1.0. Its load, length
(105.7 um against 107.3 um) and input slew were the same in both.
Moving the driver to the middle of its loads lowered the estimate only
from 67.9 to 62.0 ps, so the clock fix resizes it in place to BUFx12f,
as release 1.0 has it, and routes its two nets again. The slew at that
pin then reads 45.0 ps at SS, and the worst of the top is 49.0 ps at
another pin. The clock under the 14 leaf buffers and the SRAM arrives
about 13 to 15 ps earlier.

The top's strap regions come from the share of the drop above the tile
(the combined drop less the tile's own at each cell), with the spread
tile in every instance and the tile's own drop from a trial run of
``tfo_tile_fast_spread``. Cells at or above 0.7 of each rail's worst
(0.464% VDD, 0.467% VSS) gave 15 VDD and 14 VSS regions, at least one
of each net in every instance (``floorplan/eco/tfo_top_fast_spots.tsv``).
The strap stage drew 204 new M7 straps, 3,697 V6 arrays (1,140 of them
at present straps, 58 narrow) and 1,591 V7 arrays, with 18 crossings
too narrow for a cut. No signal net was in the way.

4. Before and after
===================

The figures of each stage are given in the following table. Drops over
both levels come from the combined IR script with the frozen top's
power (``make combined-ir-eco-top-fast``); the tile's own drop from
trial runs with ``--only frozen,power,ir``; timing from each stage's
own report with the router's timer (func, SS setup and FF hold); slew
from the clock-slew script at SS.

=======================================  ================  ================  ================  ================
Figure                                   Frozen grade      Tile straps       Tile clocks       Top ECO
=======================================  ================  ================  ================  ================
Drop over both levels, VDD               0.779%            0.637%            0.590%            0.506%
Drop over both levels, VSS               0.750%            0.638%            0.574%            0.507%
Hot cells at 0.623% / 0.600%             1,109 / 2,377     3 / 38            0 / 0             0 / 0
Drop above the tile, VDD / VSS           0.469 / 0.474     --                0.464 / 0.467     0.375 / 0.383
Tile's own drop, VDD / VSS               0.333 / 0.368     0.255 / 0.257     0.217 / 0.224     --
Tile setup, func SS (ps)                 +54.7             +53.8             +51.9             --
Tile hold, func FF (ps)                  +9.7              +9.9              +8.7              --
Tile setup skew, func (ps)               181.5             181.5             182.1             --
Tile clock-pin slew, SS (ps)             43.3              43.8              44.9              --
Tile free M5 / M6 track, strap area      81.0 / 76.9%      77.2 / 70.0%      --                --
Top setup, func SS (ps)                  +32.3             --                --                +32.3
Top hold, func FF (ps)                   +8.8              --                --                +8.8
Top clock-pin slew, SS / TT / FF (ps)    59.1/47.0/42.2    --                --                49.0/37.6/35.1
Top free M7 track, tiles                 73.4%             --                --                59.5%
Top free M7 track, spine / channels      72.5 / 74.0%      --                --                72.5 / 74.0%
=======================================  ================  ================  ================  ================

The drop above the tile of the frozen grade is the split by level of
run 24, and that before the top ECO was taken with the spread tile. The
top's clock fix left setup and hold of every mode as they were, apart
from FF setup in ``func`` and ``mbist`` (+218.4 to +216.5 ps). The maps
over both levels, drawn red at the frozen grade's worst of 0.779%, are
``doc/pictures/combined_ir_fast_straps_*.png`` (tile straps),
``combined_ir_fast_spread_*.png`` (tile clocks) and
``combined_ir_fast_final_*.png`` (final layouts); the frozen grade's
are ``combined_ir_fast_vdd.png`` and ``combined_ir_fast_vss.png``. The
share above the tile before and after the top's straps, red at 0.467%,
is ``ir_above_tile_fast_before_*.png`` and ``ir_above_tile_fast_after_*.png``.

5. Sign-off
===========

``make signoff-fast`` was run once whole on the working build folder at
commit ``eb2109a``, from 11:31 to 14:24 (172 min), and exited 0.
Its build step found every frozen stage of both levels up to date and applied the ECO stages
again, which wrote DEFs, netlists and views byte for byte equal to
those of the stages' first runs above. It then ran the five grade
configurations whole with ``--record``, the tiles side by side and then
the tops, and the own scripts on the final layouts (section 6). The
whole runs' verdicts and main figures are given in the following table
(``runs/excerpts/grade_eco_signoff.txt``).

========================  ========  ========  =======  ==============  =========  ===================
Configuration             Verdict   Setup SS  Hold FF  Own drop        Power      Goals
========================  ========  ========  =======  ==============  =========  ===================
``tfo_tile_fast``         PASS, 27  +58.8 ps  +9.6 ps  0.333 / 0.368%  18.29 mW   area 7,249.2
``tfo_tile_fast_straps``  PASS, 28  +58.1 ps  +9.6 ps  0.255 / 0.257%  18.32 mW   drop 0.257 <= 0.27
``tfo_tile_fast_spread``  PASS, 28  +56.2 ps  +8.5 ps  0.217 / 0.224%  18.33 mW   drop 0.224 <= 0.235
``tfo_top_fast``          PASS, 29  +39.1 ps  +8.6 ps  1.399 / 1.319%  191.07 mW  area 118,671
``tfo_top_fast_straps``   PASS, 30  +39.3 ps  +8.6 ps  0.614 / 0.553%  191.39 mW  drop 0.614 <= 1.25
========================  ========  ========  =======  ==============  =========  ===================

Each tile configuration's frozen check found no change of logic, pins,
pin order or outline; the straps' no change of placement or base
layers, and the spread's only the 59 listed moves (90 nets rerouted,
no cell added, removed or resized). DRC and LVS were clean, and the
mutant draws caught 29 of 30 at each tile level, with mutant 29
(``tile_enable`` stuck at 1) the survivor as in run 22.

The top's frozen check found no change of logic, pins, pin order,
outline or placement, with one cell resized (the clock feed) and 4 nets
rerouted. A first trial listed the resized buffer under ``except``,
and failed because a resize in place is no placement change, so the
configuration lists none. The ``levels`` check of ``tfo_top_fast_straps``
read the final tile's run ``tfo_tile_fast_spread``, and that of
``tfo_top_fast`` the frozen tile's. The top's own drop fell from 1.399%
to 0.614% on VDD and from 1.319% to 0.553% on VSS, far below the goal of
1.25%, which was set without a trial that could count the tiles' power
(the configuration gives the reason). The top's mutant draws caught 30
of 30, and 19 of 20 in the control draw, whose survivor is 92 as in run
24. The memory BIST runs of the gate-level check passed on the routed
netlist of the final top at 833.3 ps from three random starts and all
ones, and the fault run reported ``mbist_fail 00100`` (``u_reference``)
from every start (``runs/excerpts/grade_mbist_final.txt``, written by
``runs/probes/bist_excerpt.py``, which fails on a fault run that
reports no SRAM).

6. Own checks on the final layouts
==================================

The check step of ``make signoff-fast`` ran every own script on the
final layouts and passed (``runs/excerpts/grade_eco_final_checks.txt``).
Its closing figures are given in the following table.

=======================================  ==========================================  =========
Check                                    Figure                                      Verdict
=======================================  ==========================================  =========
Flat timing, 3 modes at SS, TT, FF       setup +35.7 ps (func SS), +32.2 ps (mbist   pass, 9
                                         SS), hold +8.5 ps (FF)                      of 9
Drop over both levels                    0.508% VDD, 0.507% VSS (limit 2.4%)         pass
Hot cells at 0.623% / 0.600%             none on either rail                         pass
Drop at 1.25 times the virus power       0.635% VDD, 0.634% VSS (limit 3%)           pass
Split by level                           tile 0.217 / 0.224%, above it 0.434 /       pass
                                         0.460% (limits 0.6% and 1.8%)
Clock-pin slew, every mode and corner    tile 44.9 ps, top 49.0 ps at SS (60 ps)     pass
Tile under the top's 16 pin-constant     +51.9 ps setup, +8.7 ps hold (clock-cell    pass
sets                                     stage, router's timer)
Scan shift                               3 tile chains, 28 top chains                pass
Four-state reset                         tile and top, synthesized and routed        pass
Clock-gate rules                         every run of the bench                      pass
Landing and floorplan checks             both levels, every item                     pass
=======================================  ==========================================  =========

The combined drop, its hot spots and the split by level read the final
runs' power and layouts (``tfo_tile_fast_spread``,
``tfo_top_fast_straps``), so their figures differ from section 4's by
the power of the top's own run. The landing and floorplan checks read
the placed DEFs, which no ECO stage changes. The top's clock-pin slew
at every corner and mode is given in the following table, before and
after its clock fix.

=======  ======================  ======================
Corner   Frozen grade top (ps)   Final grade top (ps)
=======  ======================  ======================
SS       59.1                    49.0
TT       47.0                    37.6
FF       42.2                    35.1
=======  ======================  ======================

The figures are the same in ``func``, ``shift`` and ``mbist``. Before
the fix the worst pin was the capture SRAM buffer's input at every
corner; after it, that pin reads 45.0 ps at SS, and the worst at SS is
``clkbuf_8_0__f_clk_tap_col2_net/A``.

7. DRC draws and release bars
=============================

The sign-off's DRC deck judges a draw of windows of about 10 um: 36 of
the grade tile's 84 and 245 of the grade top's 1,224 in a whole run.
Eleven further draws of the final tile (``--only drc --seed`` 1 to 11,
``-j 3``) judged every one of its 84 windows with the whole run's draw,
all with 0 violations (``runs/excerpts/grade_drc_draws.txt``, union by
``runs/probes/drc_windows.py``). Seeds 1 and 2 read the GDS of the
stage's first run, and the others the GDS that ``make signoff-fast``
wrote again from the same DEF. Three further draws of the final top
(``--only drc --seed`` 1 to 3, ``-j 3``, about 75 minutes each beside
the other runs) judged, with the whole run's draw, 517 to 519 of the
top's 1,224 places (42.2% to 42.4%), all with 0 violations, more than
the 36% of release 1.0's top. Two windows of seeds 1 and 2 each fall on
one place of the grid, which ``drc_windows.py`` marks as a failure of
its count, hence the range. The rest of the top was not judged by the
deck.

``signoff run --release`` on ``tfo_tile_fast_spread``, after its whole
run had recorded its row, ended ``SIGNOFF PASS`` with 29 checks, its
record check comparing 20 figures with ``runs/signoff.csv``
(``runs/excerpts/grade_release.txt``). The same run on
``tfo_top_fast_straps``, after its whole run, ended ``SIGNOFF PASS``
with 31 checks, its record check comparing 21 figures::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tfo_top_fast_straps: 31 passed; not applicable: antenna, rebuilt, faults

8. Hand-off
===========

``make handoff-fast`` packed both final grade levels into
``build/handoff_fast/`` (12 files for the tile and 13 for the top, each
with a SHA-256 manifest), after checking that each whole run read
exactly the packed layout, views and constraints and that the pin lists
equal the committed ``floorplan/tfo_tile_fast_pins.txt`` and
``tfo_top_fast_pins.txt`` (``runs/excerpts/grade_handoff.txt``).

9. Release 1.0 unchanged
========================

``make signoff-build`` ran from an empty build folder in a fresh clone
of commit ``7cc3690``, which holds the grade's ECO targets and the
parametrized release ECO targets, in 10 minutes.
``runs/probes/release_compare.py`` compared its results with release
1.0's hand-off manifests and with the clean release build::

   release compare: 10 manifest files, 10 equal
   release compare: equal to the reference build: 58 .v, 15 .def, 4 .lef, 12 .lib
   release compare: PASS

Every netlist, DEF, abstract and timing view of release 1.0, its ECO
stages included, is byte for byte the same. The GDS and SPEF files hold
the time they were written and were not compared. The commands of
every release target that the grade's changes touch were also compared
with ``make -n`` before and after, and are equal.

10. Not run
===========

``make signoff-fast`` ran on the working build folder, not from a fresh
clone with an empty one. The top's straps goal is loose, as section 5
says. The top's strap regions took the tile's own drop from a trial run of
the spread tile, which read the same 0.217% and 0.224% as its whole
run. The section 4 figures of each stage come from the stages' own
reports and analyses, not from whole runs; the whole runs are section 5.
About 58% of the final top's DRC windows were not judged by the
sign-off's deck (section 7).
