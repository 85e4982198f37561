.. =====================================================================
.. ir_hot_spots.rst
.. Record of the IR hot spots and the first tile strap ECO
.. =====================================================================

=========================================
IR hot spots and a first tile strap ECO
=========================================

Every figure here comes from the combined analysis over both levels
(``make combined-ir-top``) on runs 9 and 10, the design signed off
before the closure of flat timing (``runs/closure.rst``), read from a
copy of their whole sign-off runs' exports (``SIGNOFF_OUT``) taken
before the next whole runs replaced them. It is a first trial of the
scripts: the threshold that counts is set on the design frozen after
closure, and every figure here is to be taken again on it. The copy reproduces the recorded result exactly:
0.753% on VDD and 0.767% on VSS against 2.4%, over 601,689 cells. The
combined analysis took 45 to 50 s with two threads for each rail.

1. Hot spots
============

A hot spot is a group of cells whose combined drop is at or above 80%
of the worst drop of the frozen design on the same rail, at the power
of the virus window. ``flow/lib/hot_spots.py`` (``make hot-spots-top``)
takes the threshold as 0.8 of each rail's worst, or from
``HOT_SPOT_THRESHOLD``. It writes the thresholds it used to
``threshold.txt``, so that the same ones are applied after an ECO. Cells
are grouped by instance and by place, with cells up to 3 um apart in one
group. Each group is described by the cells it contains: by name where
the netlist keeps one, and otherwise by the unit whose registers it
feeds ("logic to lane"). The frozen design gives the following
thresholds.

======  ==========  ==========  ===========  ==========
Rail    Worst       Threshold   Hot cells    Hot spots
======  ==========  ==========  ===========  ==========
VDD     0.753%      0.6024%     634          60
VSS     0.767%      0.6136%     603          48
======  ==========  ==========  ===========  ==========

The ten worst hot spots are listed in the following table. Places are
in the top's coordinates, and the distance is from the hot spot's centre
to the nearest bump of its own rail. Fill and decap cells, 42% of the
hot cells, are left out of the crowding column.

====  ====  ========  =============  =============  =====  ======  ============  ==================================  ========
Rank  Rail  Instance  x (um)         y (um)         Cells  Worst   Worst cell    Crowding                            Bump
====  ====  ========  =============  =============  =====  ======  ============  ==================================  ========
1     VSS   u_tile_5  383.2--387.1   51.6--53.2     29     0.767%  rebuffer803   logic to lane 10, repair 5          39.7 um
2     VSS   u_tile_0  132.5--135.7   122.3          25     0.753%  rebuffer803   logic to lane 9, repair 5           40.4 um
3     VDD   u_tile_4  377.8--381.3   125.8          22     0.753%  _34802_       repair 6, logic to chip delay 3     36.9 um
4     VSS   u_tile_5  378.3--386.4   40.2--42.9     45     0.752%  rebuffer456   repair 12, logic to lane 9          28.9 um
5     VSS   u_tile_0  127.3--135.4   133.1--135.3   44     0.749%  rebuffer456   repair 11, logic to lane 9          28.7 um
6     VDD   u_tile_4  377.9--385.5   132.8--135.5   35     0.747%  rebuffer456   repair 6, logic to chip delay 4     28.6 um
7     VSS   u_tile_2  252.8--255.6   133.1--135.3   25     0.743%  rebuffer456   repair 7, logic to lane 4           35.2 um
8     VDD   u_tile_4  383.7--386.9   122.0--124.2   18     0.742%  _32914_       logic to lane 9, repair 4           39.9 um
9     VSS   u_tile_3  252.8--260.9   40.2--42.4     39     0.739%  rebuffer456   repair 11, logic to lane 7          31.6 um
10    VDD   u_tile_2  252.4--260.0   135.5          28     0.736%  rebuffer456   repair 4, logic to chip delay 3     34.4 um
====  ====  ========  =============  =============  =====  ======  ============  ==================================  ========

Every instance has hot spots (11 to 17 each), and in the tile's own
coordinates they fall on the same few places: x 24 to 33 um and y 29 to
50 um, with a few smaller ones out to x 60 um. The worst cells are
repair buffers with a fan-out of 25 to 44 (``BUFx5`` and ``BUFx6f``)
and the ``INVx4`` beside them, which carry the chip delay line's taps
(``u_chip_delay.tap_level``) to the lanes' term logic. Under the virus
the references change sign every chip, so these nets switch every cycle.
Over all hot spots the cells are fill 519, repair buffers 265, logic
feeding lanes 218, logic feeding the chip delay line 85, clock buffers and
gates 66, and rotator cells and their logic 32. Most hot cells lie along single
rows between two M5 straps, 5.4 um apart.

2. Drop by level
================

The tile alone is taken from the tile's own sign-off IR check, which
holds its M6 straps at the supply. The share above the tile is the
combined drop less the tile's own drop at the same cell, for every cell
of every instance; the top's own cells keep their combined drop
(``make ir-levels-top``, maps in ``levels/``). The worst of each part is
given in the following table.

===============================  ===================  ===================
Part                             VDD                  VSS
===============================  ===================  ===================
Tile alone                       0.377%               0.351%
Above the tile, worst instance   0.450% (u_tile_4)    0.460% (u_tile_5)
Above the tile, best instance    0.363% (u_tile_5)    0.338% (u_tile_4)
Top's own cells                  0.439%               0.356%
===============================  ===================  ===================

The tile's part peaks at the chip-tap buffers above, and it is the same
in every instance. The part above the tile peaks midway between bumps
and falls on a different part of each instance, so an instance ranks
high where its bump offset puts that peak over the tile's own hot
spots. The combined maps show this before and after the ECO; both were
drawn on one scale (red at 0.767%) with ``ir_report.py report
--map-scale 0.767``.

3. Drop at 1.25 times the virus power
=====================================

``make combined-ir-scaled-top`` scales every cell's and SRAM's power by
``IR_POWER_SCALE`` (1.25) in ``flow/lib/flat_grid.py`` and judges the
result against 3%. The solve is linear, and the figures are exactly 1.25
times those at the virus power.

===========  ===============  ===============  ======
Rail         Frozen design    With the ECO     Limit
===========  ===============  ===============  ======
VDD          0.941%           0.734%           3%
VSS          0.959%           0.736%           3%
===========  ===============  ===============  ======

4. Tile strap ECO
=================

``flow/tfo_tile/eco/eco_ir.tcl`` (``make eco-ir-tile``) reads the routed
tile and the hot-spot table, maps every hot spot of every instance into
the tile's coordinates and merges spots closer than 2.7 um into regions
(108 spots gave 14). Each region, widened by 2.7 um, receives a new M5
and M6 strap of each net halfway between the present ones, which stand
at 5.4 um. The new straps have the present straps' widths and run to
the next present cross strap of their net. Each new strap is joined to
every crossing strap of its net, and each new M5 strap to the M2 rails
by the grid's own stacked vias. The run was made on a copy of the
routed database from which the frozen sign-off was exported.

The first version of the script drew the via stacks without the M3 fill
that the grid generator puts where the M2-M3 and M3-M4 vias meet in a
cross. The router's rule check found 1,208 shapes on M3 that were not
rectangles, two at each new stack. The script now adds that fill, and
it fails on any rule violation, as was seen on a copy without the fill.

The ECO added the shapes in the following table, all inside the strap
area of (21.4, 15.7) to (62.4, 52.7) um.

======================================  =========
Shape                                   Count
======================================  =========
M5 strap pieces (7 per net)             14
M6 strap pieces (9 per net)             18
M5-M6 vias                              200
M2-M5 via stacks with their M3 fill     604
======================================  =========

Signal nets with a wire within spacing of a new shape were stripped and
routed again with the incremental global route and the detailed router:
584 nets, 33 of them clock nets. Afterwards every one had a wire again,
and the router's rule check over the whole tile found no violation. No
cell moved. The components with their placement, the pins, the outline
and the written netlist are identical to the input's. The whole script
took about 20 s on 4 threads. Timing was read the same way before and after,
in mode ``func`` at SS and FF with the flow's extraction, as the
following table shows.

=========================  ==========  ==========
Figure                     Before      After
=========================  ==========  ==========
Setup WNS (SS)             +34.0 ps    +34.0 ps
Hold WNS (FF)              +9.3 ps     +9.6 ps
Worst setup skew           192.71 ps   192.81 ps
=========================  ==========  ==========

5. Drop with the ECO
====================

The combined analysis was run again with the ECO's tile DEF in place of
the frozen one (``make combined-ir-eco-top IR_ECO_DEF=...``); the top,
the bumps and every cell's power are unchanged. The worst drop of each
part is given in the following table.

==========  =========  =========  =========  =========
Part        VDD        VDD        VSS        VSS
            before     after      before     after
==========  =========  =========  =========  =========
top         0.439%     0.439%     0.356%     0.355%
u_tile_0    0.663%     0.543%     0.753%     0.564%
u_tile_1    0.726%     0.573%     0.675%     0.553%
u_tile_2    0.736%     0.580%     0.743%     0.589%
u_tile_3    0.723%     0.559%     0.739%     0.557%
u_tile_4    0.753%     0.588%     0.669%     0.548%
u_tile_5    0.689%     0.556%     0.767%     0.580%
u_tile_6    0.733%     0.558%     0.724%     0.561%
u_tile_7    0.734%     0.575%     0.733%     0.578%
All         0.753%     0.588%     0.767%     0.589%
==========  =========  =========  =========  =========

With the frozen thresholds pinned (``HOT_SPOT_THRESHOLD=VDD=0.6024,
VSS=0.6136``), no cell on either rail is a hot spot after the ECO::

    hot spots: VDD threshold 0.602 % (pinned, worst 0.588 %), 0 cells in 0 hot spots
    hot spots: VSS threshold 0.614 % (pinned, worst 0.589 %), 0 cells in 0 hot spots

The worst cells are now clock leaf buffers (``clkbuf_leaf_26__03623_``,
``clkbuf_leaf_4_clk``, ``clkbuf_leaf_39__03623_``) beside the rotators
and the lanes, outside the strap area. At 0.8 of the new worst (0.470%
and 0.471%) there are 155 and 174 groups, mostly beside those buffers.
They are what spreading the clock buffers is to clear.

A second run kept the clock wires in place (``ECO_IR_KEEP_CLOCKS=1``).
It cut 13 strap pieces around clock wires and left out 37 vias, routed
535 nets again and left timing as it was. Its drop came out at 0.652%
on VDD and 0.610% on VSS, and four VDD hot spots of 11 cells remained
at the root buffer ``clkbuf_0__03626_``. Rerouting the 33 clock nets
moved neither slack nor skew by more than 0.1 ps, so the default routes
them again.

6. Congestion in the strap area
===============================

The strap area holds the tile's tightest routing. The script reports
the track use of the routed wires in the area before and after, and
then strips every signal wire and routes the whole tile globally, once
with the straps and once without them. The following table gives the
shares of the area's track length taken by the grid and the free share,
from the routed wires.

=====  ==========  ==========  ==========  ==========
Layer  Grid        Grid        Free        Free
       before      after       before      after
=====  ==========  ==========  ==========  ==========
M2     54.2%       54.5%       26.6%       25.9%
M3     1.0%        1.5%        73.5%       72.9%
M4     1.4%        2.1%        69.0%       68.7%
M5     8.5%        13.2%       71.8%       67.2%
M6     14.8%       23.3%       66.2%       57.7%
=====  ==========  ==========  ==========  ==========

The global router's figures are given in the following table. The
straps take the resource counts of the whole tile, and the guide length
is summed over the strap area.

=====  ==================  ==================  ===============  ===============
Layer  Resources without   Resources with      Guides in area   Guides in area
       straps              straps              without (um)     with (um)
=====  ==================  ==================  ===============  ===============
M2     211,714             211,714             25,842           26,413
M3     319,223             317,641             35,156           35,768
M4     241,472             240,250             19,950           20,062
M5     228,236             225,300             8,546            7,828
M6     158,256             153,930             6,388            5,574
=====  ==================  ==================  ===============  ===============

Neither global route overflowed, and usage over the whole tile rose from
17.57% to 17.73%. The strap area is 22% of the tile, so the M6
resources lost there are about 12% of the area's M6 tracks. Routes moved
off M5 and M6 in the area and onto M2 to M4.

7. Not run or not checked
=========================

* The ECO is a script to be evaluated and was not signed off. No sign-off
  run, DRC deck, LVS or sign-off timing was run on the ECO's tile; the
  rule check is the router's own.
* Timing was read in mode ``func`` only, at SS and FF, with the flow's
  extraction. The modes ``shift`` and ``mbist``, the clock-slew check and
  flat timing were not run again.
* The new M6 straps are not pins of the tile, and the top has no M7 vias
  onto them, since neither the tile's views nor the top were rebuilt. The
  combined figures after the ECO therefore count the new M6 straps only
  inside the tile.
* No map of each level after the ECO was made, because that needs the
  tile alone solved again from its straps.
* Cell power is the frozen sign-off's; the rerouted nets' new
  capacitance is not in it.
* The ECO ran on the routed tile of the frozen sign-off, not on the
  tile rebuilt since.
* In an earlier version of the script the global route "with the
  straps" was read in the same session after the incremental route. That
  route covered only the 584 rerouted nets and reported 272 tracks of
  overflow on M6, so both global routes were moved to the end of the
  script, where every net is routed afresh.
* A first timing read taken from the extraction alone gave +73.9 ps of
  setup slack before the ECO. The figures above read back the written
  SPEF, as the routing stage does, and agree with the frozen sign-off
  (+38.1 ps at SS).

8. ECO on the frozen tile
=========================

The strap ECO was run on the tile frozen in run 11, whose whole sign-off
run passed. The combined hot spots of this tile need the top's whole
run, so the places were taken from the tile's own drop in that run
instead. ``flow/tfo_tile/eco/tile_spots.py`` applies the rule of
section 1 to the tile alone: every cell at or above 0.8 of its rail's
worst drop is hot, and hot cells up to 3 um apart form one spot. A
table of combined hot spots, given as ``ECO_IR_SPOTS``, takes the place
of this rule. The stage is reproduced by the following commands, none
of which reads a layout stage's stamp::

    make eco-ir-tile ECO_IR_INPUT=build/tfo_tile/final/tfo_tile.odb ECO_IR_OUTPUT=build/tfo_tile/eco_ir
    make eco-ir-gds-tile eco-ir-views-tile
    signoff run signoff/tfo_tile_ir.toml --only frozen,placement,grid,routing,antenna,ir,slack,electrical -j 4

The rule found 11 spots on VDD (115 cells at or above 0.244%) and 4 on
VSS (60 cells at or above 0.264%). The largest lie at x 20 to 33 um and
y 19 to 32 um, around the chip delay line's tap registers and their
repair buffers, with smaller ones at x 46 to 64 um and at the east edge
(x 111 to 115 um, y 17 to 22 um). They merged into 9 regions.

The tile's last M5 straps stand at x = 109.38 and 109.57 um, 5.1 um
short of the core's east edge, so the rails beyond them are fed from one
side only. The second worst spot lay there, and the script placed no
strap beyond the outermost present one, so that spot received only a
short M6 strap west of it. The script now places such a strap while it
lies inside the core. That run added one M5 strap of each net at
x = 112.08 and 112.27 um and 194 more vias, and stayed free of rule
violations. The strap area, which the congestion figures cover, is now
also clipped to the die.

8.1 Straps and routes
---------------------

The ECO added the shapes in the following table, inside the strap area
of (17.95, 11.88) to (115.78, 51.03) um, which is 56% of the tile.

======================================  =========
Shape                                   Count
======================================  =========
M5 strap pieces (7 per net)             14
M6 strap pieces (9 per net)             18
M5-M6 vias                              144
M2-M5 via stacks with their M3 fill     434
======================================  =========

The script routed 368 signal nets again, 22 of them clock nets, and the
router's rule check over the whole tile found no violation. The sign-off
frozen check counts 483 nets whose wires differ, because the detailed
router also moves wires of nets next to those it reroutes. Signal wire
grew from 118,205 um to 118,276 um and vias from 259,074 to 259,598.
The shares of the strap area's track length taken by the grid and left
free, from the routed wires, are given in the following table.

=====  ==========  ==========  ==========  ==========
Layer  Grid        Grid        Free        Free
       before      after       before      after
=====  ==========  ==========  ==========  ==========
M2     53.6%       53.6%       29.4%       29.1%
M3     0.9%        1.0%        76.3%       76.0%
M4     1.2%        1.4%        75.7%       75.4%
M5     7.6%        9.0%        78.1%       76.8%
M6     15.7%       18.6%       72.6%       70.2%
=====  ==========  ==========  ==========  ==========

The global router's figures, with every signal wire stripped and the
whole tile routed afresh, are given in the following table. Resources
are those of the whole tile, and guide length is summed over the strap
area.

=====  ==================  ==================  ===============  ===============
Layer  Resources without   Resources with      Guides in area   Guides in area
       straps              straps              without (um)     with (um)
=====  ==================  ==================  ===============  ===============
M2     211,525             211,525             54,844           55,216
M3     319,223             318,123             77,076           77,370
M4     241,472             240,561             44,454           44,687
M5     228,236             226,124             18,290           17,919
M6     158,256             154,989             12,584           11,873
=====  ==================  ==================  ===============  ===============

Neither route overflowed, and usage over the whole tile rose from 17.75%
to 17.87%. As on the earlier tile, routes moved off M5 and M6 in the
area and onto M2 to M4.

8.2 Sign-off of the strapped tile
---------------------------------

``signoff/tfo_tile_ir.toml`` carries the frozen tile's settings with the
ECO's DEF and GDS, and a ``[frozen]`` table against the frozen tile's
DEF. The run passed every check that it was given, as follows::

    PASS  placement    4 of 4 items passed, 24 s
    PASS  frozen       6 of 6 items passed, 132 s
    PASS  grid         7 of 7 items passed, 176 s
    PASS  electrical   13 of 13 items passed, 359 s
    PASS  slack        30 of 30 items passed, 360 s
    PASS  routing      6 of 6 items passed, 416 s
    PASS  ir           2 of 2 items passed, 1117 s

The frozen check found no change in logic, pins, pin order, outline,
placement or base layers, and no cell added, removed, resized or moved.
The tile's own drop, from its M6 pins, is given in the following table
for the frozen tile's whole run and for the run above.

====  ===================================  ===================================  ======
Rail  Frozen tile                          With the straps                      Limit
====  ===================================  ===================================  ======
VDD   0.305% at ``_27163_`` (113.9, 22.4)  0.241% at ``clkbuf_0__03627_``       0.6%
                                           (63.4, 44.0)
VSS   0.330% at a chip delay tap           0.261% at ``_27218_`` (113.9, 11.3)  0.6%
      register (30.3, 29.2)
====  ===================================  ===================================  ======

Both rails fell by 21%. The worst VSS cell is now at the east edge,
0.9 um south of where the new VSS strap ends. Its place read 0.262%
before the ECO, just under the threshold of 0.264%.

The configuration's goal holds ``ir_drop_pct`` to at most 0.28%. That
is about 7% above the drop reached, which leaves room for the change in
cell power that the rerouted nets bring, and below the frozen tile's
0.330%, so the goal fails when the straps are missing.
A run of ``placement,ir,goals`` read the same drop and passed the goal,
and the same run with the frozen tile's DEF and GDS in place of the
ECO's failed it::

    fail ir_drop_pct: 0.32971 (at most 0.28)

The worst slack of each mode at the slow and fast corners is given in
the following table, from the frozen tile's whole run and from the run
above.

=====  ======  =============  =============  ============  ============
Mode   Corner  Setup before   Setup after    Hold before   Hold after
=====  ======  =============  =============  ============  ============
func   SS      +59.2 ps       +58.7 ps       +14.7 ps      +15.1 ps
func   FF      +263.7 ps      +263.6 ps      +9.8 ps       +9.8 ps
shift  SS      +1787.2 ps     +1787.0 ps     +14.7 ps      +15.1 ps
shift  FF      +1886.4 ps     +1886.3 ps     +9.8 ps       +9.8 ps
=====  ======  =============  =============  ============  ============

The flow's own extraction read the worst setup skew as 184.66 ps before
and 185.07 ps after. The abstract of the strapped tile equals the frozen
one. Its timing views differ at the ports whose nets were rerouted, by
at most 0.35 fF of pin capacitance (``bc_sample[22]``, 5.84 to 6.19 fF
at SS), so the top must be timed again with them.

8.3 Not run or not checked
--------------------------

* When this section was written, no whole run of ``tfo_tile_ir`` had
  been made and the combined analysis had not been run with the
  strapped tile. Both are now done (section 9).
* The new M6 straps are still not pins of the tile, and the top's views
  are not rebuilt from the strapped tile.
* The clock-slew script and flat timing were not run on the strapped
  tile.

9. Hot spots of the frozen design
=================================

The design frozen after closure is runs 11 and 12 (``runs/closure.rst``),
and every figure of this section comes from their whole sign-off runs'
exports. The combined drop is 0.718% on VDD and 0.757% on VSS
(``make combined-ir-top``), which sets the hot-spot thresholds at
0.574% and 0.605% (``build/tfo_top/combined_ir/hot_spots/threshold.txt``,
``make hot-spots-top``).

======  =========  ==========  ==========  ===========
Rail    Worst      Threshold   Hot cells   Hot spots
======  =========  ==========  ==========  ===========
VDD     0.718%     0.574%      1,285       64
VSS     0.757%     0.605%      681         44
======  =========  ==========  ==========  ===========

The worst hot spots lie in every instance at the same places of the
tile: around x 20 to 35 um and y 20 to 34 um in the tile's own
coordinates, over the chip delay line's last tap register
(``u_chip_delay.tap_level[27]``), the repair buffers that carry its taps
to the lanes (``rebuffer491``, ``rebuffer3075``) and the tile's clock
buffers. The worst of them sit 3 to 11 um from a bump of the other
rail and 40 to 50 um from the nearest bump of their own, so in the
checkerboard each rail's drop peaks under the other rail's bumps, and
the instance that ranks worst changes with the bumps' offset. At 1.25 times
the virus power the combined drop is 0.898% on VDD and 0.946% on VSS
against 3% (``make combined-ir-scaled-top``). Split by level
(``make ir-levels-top``), the tile's own share is 0.305% and 0.330%,
and the share above it at most 0.448% and 0.440%.

9.1 Two strap placements
------------------------

The strap ECO was run on the frozen tile twice, with the straps placed
by two rules, and each result was solved over both levels with the
frozen thresholds (``make combined-ir-eco-top``). The following table
gives the worst combined drop.

===========================================  ==========  ==========  ===========
Strap placement                              VDD         VSS         Hot spots
===========================================  ==========  ==========  ===========
none (frozen)                                0.718%      0.757%      64 and 44
tile's own drop (``tfo_tile_ir``, sec. 8)    0.618%      0.645%      left on both
combined hot spots (``ECO_IR_SPOTS``)        0.557%      0.565%      none
===========================================  ==========  ==========  ===========

Straps placed from the tile's own drop cover the east half of the tile,
where its own worst cells lie, and miss much of the combined hot spots
in the west half, so hot cells remain on both rails. Straps placed from
the combined hot-spot table (``make eco-ir-tile
ECO_IR_SPOTS=build/tfo_top/combined_ir/hot_spots/hot_spots.tsv``; 18 M5
and 10 M6 pieces, 2,903 vias, 676 nets routed again, 44 of them clocks,
0 rule violations) bring every cell of every instance below the frozen
thresholds. In the strap area, free M6 track fell from 69.7% to 58.5%
and free M5 from 72.0% to 65.9%. The maps before and after, drawn to
the same scale (red at 0.757%), are ``doc/pictures/combined_ir_*.png``
and ``combined_ir_eco_*.png``; the split by level is in
``tile_ir_*.png`` and ``above_tile_ir_*.png``.

9.2 Sign-off of the first placement
-----------------------------------

The whole run of ``tfo_tile_ir`` (straps from the tile's own drop) ended
``SIGNOFF PASS`` with 28 checks, in 62 min at commit ``b3a469f``
(``runs/excerpts/tile_ir_signoff.txt``): the frozen check found no
change of logic, pins, pin order, outline, placement or base layers,
the goal of 0.28% on the tile's own drop passed at 0.261%, setup read
+58.7 ps at SS and hold +9.8 ps at FF, and DRC and LVS were clean.

The placement that clears the hot spots (combined table, written to
``build/tfo_tile/eco_straps/``) has its own configuration,
``tfo_tile_straps``, whose goal holds the tile's own drop at or below
the frozen tile's. Its whole run ended ``SIGNOFF PASS`` with 28 checks,
in 50 min at commit ``3a2d5fe`` (``runs/excerpts/tile_straps_signoff.txt``):
no change of logic, pins, pin order, outline, placement or base layers,
the tile's own drop 0.279% VDD and 0.236% VSS (goal 0.33%), setup
+58.8 ps at SS, hold +9.8 ps at FF, DRC and LVS clean. Its tile's own
worst cell on VDD lies on the east edge, outside these straps.

9.3 Not run or open
-------------------

The items below were open when this record was written. The joined
straps, the clock-cell stage, the top's straps and the top's sign-off
on the final tile followed, and are recorded in
``runs/eco_tile_straps.rst``, ``runs/eco_clock_spread.rst`` and
``runs/eco_top_straps.rst``.

* The top has not been run on the views of either strapped tile, so the
  combined figures of 9.1 are not yet signed off at the top, and flat
  timing and the clock-slew script have not been run on them. The
  straps of the two placements can be joined, so that the tile's own
  drop falls as well.
* Neither the clock-buffer spreading of the tile nor the top's straps
  and vias has been written; the second placement above shows that the
  tile's straps alone bring every cell below the frozen thresholds.
* The top has not been timed or checked with any strapped tile, and no
  IR figure of this section is signed off at the top.

