.. =====================================================================
.. eco_top_straps.rst
.. Record of the top's supply strap ECO over the tiles
.. =====================================================================

====================================
Top supply strap ECO over the tiles
====================================

The strapped tile (``build/tfo_tile/straps``) has eight new M6 straps of
each net among its supply pins, but the frozen top had no V6 vias onto
them, and the part of the drop that lies above the tile still peaked
where each instance's bump offset put it over the tile's crowded cells
(``runs/ir_hot_spots.rst``, sections 2 and 9). This ECO adds M7 straps
and vias to the routed top, frozen in ``build/tfo_top/final``, and
changes no cell, pin or outline.

1. Cause
========

The share above the tile is the combined drop over both levels less the
tile's own drop at the same cell, which its sign-off solve gives from
ideal supplies on its M6 pins. It was taken from the frozen top with the
strapped tile in every instance (``make combined-ir-eco-top``) and the
tile's own solve from a sign-off run of that tile. It peaks midway
between bumps of its own rail, and in the checkerboard that point falls
on a different part of each instance. In the four instances where it
falls on the west half of the tile, over the chip delay line and the
lanes, it reached 0.410% to 0.414% on VDD, and in four instances 0.383%
to 0.416% on VSS.

The frozen top joined its M7 straps to the tile only where the grid
generator found a pin, so 670 crossings of a top M7 strap with a tile M6
pin strap of the same net had no vias: 352 on VDD and 318 on VSS, all on
the tile's new straps. The maps in ``doc/pictures/ir_above_tile_before_*.png``
show these straps as rows of higher drop through each peak.

2. Regions
==========

``flow/tfo_top/eco/top_spots.py`` reads the combined solve and the
tile's own, and marks every tile cell whose share above the tile is at
or above 0.7 of its rail's worst over all instances (0.289% on VDD,
0.291% on VSS). Marked cells up to 3 um apart form a region, and regions
of fewer than 10 cells are left out. This gave 9 regions on VDD and 11
on VSS, at least one of each net in every instance, with 11 to 15,488
cells each. The script also draws the share above the tile over the tile
array, on one scale for both rails (red at 0.416%).

3. Straps and vias
==================

``flow/tfo_top/eco/eco_straps.tcl`` starts from the LEFs, with the
strapped tile's abstract, and the frozen top's routed DEF, because the
frozen database holds the old tile master. It reads the SS and FF
Liberty of both levels. Each region, widened by 3.125 um, receives new
M7 straps of its net at the present straps' width (0.544 um), midway
between a present strap of that net and the next one east of it, so
that the straps of each net now stand 3.125 um apart there. A new strap
runs from the M8 strap of its net below the region to the one above it,
inside the instance, and never enters the spine or the bands. The vias
are the grid's own arrays: V6 of the M7-M6 rule at a cut pitch of
0.078 um, and V7 onto the 2 um M8 straps. Where an M7 strap covers only
part of a tile strap's end, a V6 array of the same rule with as many
columns as fit is drawn. The added shapes are given in the following
table.

==================================================  ======  ======
Shape                                               VDD     VSS
==================================================  ======  ======
New M7 straps                                       60      63
New M7 strap length (um)                            2,758   3,101
V6 arrays at present M7 straps                      352     318
V6 arrays on new M7 straps                          751     765
Narrow V6 arrays over the end of a tile strap        2       30
V7 arrays onto M8                                   482     539
==================================================  ======  ======

Six crossings where a strap end overlaps a tile strap by less than one
cut were left without a via. No M8 strap was added, because M8 already
holds each net's third of the layer at the deck's widest strap and
closest spacing. No signal wire lay within spacing of a new shape,
since the top routes no signal on M7 over the tiles. No net was routed
again, and the script left the routers out. The stage reported the
following lines::

    eco straps: 123 new M7 straps, 2218 V6 arrays (670 at present straps, 32 narrow), 1021 V7 arrays, 6 crossings too narrow for a cut
    eco straps: 0 signal nets in the way of the new shapes are routed again, 0 of them clocks
    eco straps: 0 of the nets routed again have no wire, 0 rule violations, 0 antenna violations

The router's rule check over the whole top (``drt::check_drc``) found no
violation and the antenna check none. On a copy of the script that put
each new strap 0.4 um short of the next strap of the other net, the
rule check reported 49 shorts and the stage failed, as it must. The
written netlist holds the same lines as the frozen one, in another
order. The whole stage took about 3 minutes on 4 threads.

The M7 track use before and after is given in the following table, with
the spacing on each side of a supply shape counted to the grid.

==========================  ==========  ==========  ==========  ==========
Area                        Grid        Grid        Signal      Signal
                            before      after       before      after
==========================  ==========  ==========  ==========  ==========
Spine                       27.1%       27.1%       0.3%        0.3%
Channels between tiles      25.9%       25.9%       0.0%        0.0%
Over the tiles              26.6%       36.0%       0.0%        0.0%
==========================  ==========  ==========  ==========  ==========

4. Drop and timing
==================

The combined analysis was run again on the ECO's DEF with the same
bumps, cell power and tile (``make eco-straps-ir-top``). The worst drop
of each part is given in the following table, at the virus power, from
``build/tfo_top/combined_ir_top_eco_before`` and
``build/tfo_top/combined_ir_top_eco``.

=================================  =========  =========  =========  =========
Part                               VDD        VDD        VSS        VSS
                                   before     after      before     after
=================================  =========  =========  =========  =========
Combined, top's own cells          0.448%     0.448%     0.392%     0.389%
Combined, u_tile_0                 0.529%     0.495%     0.538%     0.501%
Combined, u_tile_1                 0.525%     0.485%     0.540%     0.515%
Combined, u_tile_2                 0.556%     0.514%     0.528%     0.490%
Combined, u_tile_3                 0.514%     0.494%     0.564%     0.532%
Combined, u_tile_4                 0.535%     0.497%     0.521%     0.504%
Combined, u_tile_5                 0.526%     0.498%     0.562%     0.507%
Combined, u_tile_6                 0.510%     0.489%     0.533%     0.510%
Combined, u_tile_7                 0.553%     0.505%     0.512%     0.486%
Combined, all                      0.556%     0.514%     0.564%     0.532%
Above the tile, worst instance     0.414%     0.362%     0.416%     0.358%
Above the tile, best instance      0.334%     0.285%     0.329%     0.306%
Tile alone                         0.239%     0.239%     0.234%     0.234%
=================================  =========  =========  =========  =========

With the frozen design's thresholds pinned (``HOT_SPOT_THRESHOLD=VDD=0.5744,VSS=0.6053``)
no cell is a hot spot, before or after::

    hot spots: VDD threshold 0.574 % (pinned, worst 0.514 %), 0 cells in 0 hot spots
    hot spots: VSS threshold 0.605 % (pinned, worst 0.532 %), 0 cells in 0 hot spots

The worst cells are now the lanes' term registers
(``g_frequency[0].g_lane[3].u_lane.term_i[12]``, ``term_q[10]``) and
clock leaf buffers, which the clock-buffer spreading of the tile is to
clear. The top's own worst VDD cell is the capture SRAM's clock buffer
at the west edge, which lies outside every tile and was not strapped.

Timing was read in mode ``func`` with the strapped tile's Liberty and
the flow's extraction, read back from a written SPEF, as the following
table shows. The frozen top read +41.5 ps of setup slack with the frozen
tile's views.

===================  ==========  ==========
Figure               Before      After
===================  ==========  ==========
Setup WNS (SS)       +40.9 ps    +40.9 ps
Hold WNS (SS)        +15.7 ps    +15.7 ps
Hold WNS (FF)        +8.5 ps     +8.5 ps
===================  ==========  ==========

5. Placement of the straps
==========================

Three fractions were tried before this run, as the following table
shows. The regions of 0.8 came from the frozen tile's own solve, and
the others from the first strapped tile's (``tfo_tile_straps`` of
``build/tfo_tile/eco_straps``). The share of 0.7 was kept, because 0.6
took half as many straps again for another 0.003%.

==========  ========  ===========  ===========
Fraction    Straps    VDD after    VSS after
==========  ========  ===========  ===========
0.8         48        0.531%       0.545%
0.7         121       0.509%       0.532%
0.6         185       0.506%       0.529%
==========  ========  ===========  ===========

6. Sign-off checks
==================

``signoff/tfo_top_straps.toml`` names the views of the clock-spread
tile, which were not ready when these runs were made. A copy pointed at the strapped tile's
views (``build/tfo_tile/straps``) was run with ``--only
frozen,grid,routing,power,ir,goals -j 4``. The frozen check found no
change of logic, pins, pin order, outline, placement or base layers,
and no cell added, removed, resized or moved. It counts 2 nets as
rerouted, although the nets of the two DEFs are identical. The grid and
routing checks passed, with no router violation, open or short::

    PASS  frozen       6 of 6 items passed, 224 s
    PASS  grid         7 of 7 items passed, 636 s
    PASS  routing      6 of 6 items passed, 1008 s

That run's power held only the tiles' Liberty power (40.75 mW in all),
because no sign-off run of the tile on the same GDS had finished, so its
drop is no figure of the design. The power and drop were taken again
with the tile's own power set in the copy (``[power] macro_mw.tfo_tile
= 15.11``, the frozen tile's run), which gave 161.63 mW against the
frozen top's 161.65 mW::

    PASS  ir           2 of 2 items passed, 1266 s
    drop/VDD  0.61486 % (at most 1.8), 4.3 mV at u_tile_1 (160.675, 54.765)
    drop/VSS  0.60257 % (at most 1.8), 4.22 mV at u_tile_6 (537.058, 120.35)

The top's own drop, which sign-off solves with each tile as a load on
its pins, is given in the following table against the frozen top's whole
run. The SRAM power is the specification's estimate.

====  ==========================================  ==========================================
Rail  Frozen top                                  With the straps
====  ==========================================  ==========================================
VDD   0.989% at ``u_tile_0`` (160.656, 121.587)   0.615% at ``u_tile_1`` (160.675, 54.765)
VSS   1.187% at ``u_tile_4`` (411.648, 121.203)   0.603% at ``u_tile_6`` (537.058, 120.35)
====  ==========================================  ==========================================

With the new V6 arrays each tile's current enters the top over 19 pin
straps of each net instead of 11. These runs do not separate that share
of the fall from the share of the new M7 straps. The configuration's
goal holds ``ir_drop_pct`` to at most 0.66%, about 7% above the drop
reached, which leaves room for the power of the spread tile.

The goal was checked with ``--only power,ir,goals`` on the copy with the
tile's power and on ``signoff/tfo_top.toml`` with the same goal added.
It passes on the ECO's top and fails on the frozen one::

    pass ir_drop_pct: 0.61486 (at most 0.66)
    fail ir_drop_pct: 1.1874 (at most 0.66)

In these partial runs the locked goals on the bench figures and the die
area had no figure to judge, as ``--only`` leaves their checks out.

7. Whole sign-off run on the final tile
=======================================

The stage was run again on the final tile's views
(``build/tfo_tile/spread``, whose abstract equals the strapped tile's)
from the committed region table, and gave the same DEF and netlist. The
GDS merges the final tile. The whole run of ``tfo_top_straps`` ended
``SIGNOFF PASS`` with 30 checks, in 84 min at commit ``667098d`` with
``--record`` (``runs/excerpts/top_straps_signoff.txt``), after the final
tile's own whole run had passed, so that each tile counts with the
15.14 mW of that run and the level check reads it. A first whole run,
started beside the tile's, was stopped once its power check had taken
the tiles at their Liberty power alone, since the tile's run had not
ended.

The frozen check found no change of logic, pins, pin order, outline,
placement or base layers. Setup read +48.7 ps at SS and hold +8.6 ps at FF
in every mode, power 161.85 mW, and DRC, LVS, the gate-level runs
(``mbist``, ``mbist_fault`` and ``mbist_traffic`` among them, on the
post-ECO netlist) and the level check passed::

    PASS  frozen       6 of 6 items passed, 311 s
    PASS  lvs          7 of 7 items passed, 865 s
    PASS  slack        54 of 54 items passed, 1131 s
    PASS  ir           2 of 2 items passed, 2305 s
    PASS  gatesim      22 of 22 items passed, 2434 s
    PASS  drc          3 of 3 items passed, 4924 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS tfo_top_straps: 30 passed; not applicable: antenna, rebuilt, faults, record
    ir: drop/VDD 0.61586 % (at most 1.8), 4.31 mV at u_tile_1 (160.675, 54.765)
    ir: drop/VSS 0.60357 % (at most 1.8), 4.22 mV at u_tile_6 (537.058, 120.35)
    goals: ir_drop_pct 0.61586 (at most 0.66)

The goal of 0.66% fails on the frozen top's 1.187%. The frozen check
counts 2 nets as rerouted (``nets_rerouted=2``), with no cell added,
removed, resized or moved. Setup fell from the frozen top's +51.5 ps to
+48.7 ps with the final tile's timing views. The memory BIST runs of the
gate-level check passed on the routed netlist from three random starts
and all ones, and the fault run reported ``mbist_fail 00100``
(``u_reference``) from every start (``runs/excerpts/top_mbist_final.txt``).
The mutant check drew as before: 29 of 30 and 19 of 20, with the
survivors 0 and 91.

The release bars were run on this configuration with ``--release`` at
the same commit, and on ``tfo_tile_spread`` at ``bb5cb13``. Both ended
``SIGNOFF PASS``, the top with 31 checks, its record check comparing 21
figures with ``runs/signoff.csv``, and the tile with 29
(``runs/excerpts/top_straps_release.txt``, ``tile_spread_release.txt``)::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tfo_top_straps: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS tfo_tile_spread: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

8. Own checks on the final layouts
==================================

Every own script was run on the final layouts (runs 14 and 15), as
``make signoff-checks`` runs them. Their closing figures are given in
the following table.

=======================================  ==========================================  =========
Check                                    Figure                                      Verdict
=======================================  ==========================================  =========
Flat timing, 3 modes at SS, TT, FF       setup +24.3 ps (func SS), +30.1 ps (mbist   pass, 9
                                         SS), hold +8.6 ps (FF)                      of 9
Drop over both levels                    0.504% VDD, 0.508% VSS (limit 2.4%)         pass
Hot cells at 0.574% VDD, 0.605% VSS      none on either rail                         pass
Drop at 1.25 times the virus power       0.630% VDD, 0.635% VSS (limit 3%)           pass
Split by level                           tile 0.237%/0.214% (0.6%), above it         pass
                                         0.448%/0.390% (1.8%)
Clock-pin slew, every mode and corner    47.2 ps top, 39.5 ps tile (60 ps)           pass
Scan shift, every chain                  3 tile chains of 1,272 bits, 28 top chains  pass
                                         of 1,479 bits
Four-state reset, final netlists         tile 400 cycles, top 500 cycles known       pass
Clock-gate rules, RTL                    11 of 11 runs                               pass
=======================================  ==========================================  =========

Over both levels the drop fell from the frozen design's 0.718% VDD and
0.757% VSS to 0.504% and 0.508%, and the share above the tile in the
worst instance from 0.414% (VDD) and 0.416% (VSS) with the strapped tile
to 0.357% and 0.358%. The maps are ``doc/pictures/combined_ir_final_*.png``.

9. Not run or not checked
=========================

* The regions come from the frozen top with the strapped tile; they
  were not derived again from the final tile, whose abstract is the
  same.
* These runs do not separate the share of the fall that comes from the
  new V6 arrays on the tile's new pin straps from that of the new M7
  straps.
* The SRAM power is the specification's estimate, so every drop here is
  an estimate.
