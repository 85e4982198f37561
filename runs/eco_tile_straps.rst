.. =====================================================================
.. eco_tile_straps.rst
.. Run record of the tile's final strap stage
.. =====================================================================

====================
Tile straps, joined
====================

1. Cause and fix
================

Two strap placements were tried on the frozen tile (``runs/ir_hot_spots.rst``,
section 9). Straps over the hot spots of the drop over both levels cleared
every combined hot spot but left the tile's own worst VDD cell, on the east
edge, outside them. Straps over the tile's own worst cells covered the east
half and left combined hot cells in the west half. Neither alone serves
both drops, so the shipped stage joins them.

The strap stage (``flow/tfo_tile/eco/eco_ir.tcl``) now reads several
hot-spot tables and merges their spots into one set of regions. The two
tables are committed with their generators in ``floorplan/eco/``: the
combined hot spots of the frozen design at the pinned thresholds (0.574%
VDD, 0.605% VSS) and the tile's own cells at or above 0.8 of each rail's
worst in run 11. The stage is run on the frozen tile by::

    make eco-ir-tile ECO_IR_OUTPUT=build/tfo_tile/straps \
      "ECO_IR_SPOTS=floorplan/eco/tfo_tile_combined_spots.tsv floorplan/eco/tfo_tile_own_spots.tsv"

It drew 22 M5 and 16 M6 strap pieces with 3,247 vias over 17 regions, and
routed 754 signal nets again (45 of them clocks) with no rule violation,
in 14 s. Each new M6 piece is added to its net's supply pin, so the
abstract carries 19 M6 shapes for VDD and for VSS where the frozen tile
had 11, and the top can place vias onto them.

2. Results
==========

The following table compares the frozen tile with the strapped one. Drops
over both levels come from ``make combined-ir-eco-top`` with the frozen
top (run 12); the tile's own drop from a sign-off run of ``tfo_tile_straps``
with ``--only frozen,power,ir``; timing from the stage's own reports (the
router's timer, func at SS and FF); slew from the clock-slew script.

==========================================  =============  =============
Figure                                      Frozen tile    Strapped tile
==========================================  =============  =============
Drop over both levels, VDD                  0.718%         0.556%
Drop over both levels, VSS                  0.757%         0.564%
Hot cells at the frozen thresholds          64 and 44      none
Tile's own drop, VDD                        0.305%         0.239%
Tile's own drop, VSS                        0.330%         0.234%
Setup WNS, func, SS (stage report)          +46.5 ps       +46.4 ps
Hold WNS, func, FF (stage report)           +9.9 ps        +9.9 ps
Clock-pin slew, worst, SS                   39.1 ps        39.8 ps
Free M5 track in the strap area             77.7%          75.1%
Free M6 track in the strap area             73.7%          69.0%
Global-route usage, all layers              17.85%         18.00%
==========================================  =============  =============

The tile's own worst VDD cell is now the root buffer of the ``_03627_``
branch (``clkbuf_0__03627_`` at 63.4, 44.0 um), and its worst VSS cell
lies on the east edge. The strap area spans (11.91, 10.53) to
(115.78, 51.03) um, and its global route has no overflow with or without
the straps. The maps over both levels, drawn red at the frozen worst of
0.757%, are ``doc/pictures/combined_ir_straps_vdd.png`` and
``combined_ir_straps_vss.png``; the frozen design's are
``combined_ir_vdd.png`` and ``combined_ir_vss.png``.

Note that sign-off takes every M6 shape of a supply pin as an ideal
source, so the new pin shapes feed the tile's own analysis as well. This
matches the top, where each is joined to the M7 straps by vias.

3. Sign-off
===========

The whole run of ``tfo_tile_straps`` ended ``SIGNOFF PASS`` with 28
checks, in 67 min at commit ``c42699b`` with ``--record``
(``runs/excerpts/tile_straps_signoff.txt``). The frozen check found no
change of logic, pins, pin order, outline, placement or base layers.
Setup read +59.0 ps at SS and hold +9.8 ps at FF, power 15.13 mW, and
DRC and LVS were clean::

    PASS  ir           2 of 2 items passed, 3096 s
      ir: drop/VDD 0.23871 % (at most 0.6), 1.67 mV at clkbuf_0__03627_ (63.396, 44.01)
      ir: drop/VSS 0.23371 % (at most 0.6), 1.64 mV at _27218_ (113.886, 11.34)
      goals: ir_drop_pct 0.23871 (at most 0.25)
    SIGNOFF PASS tfo_tile_straps: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

The goal of 0.25% fails on the frozen tile, whose own drop is 0.330%
(run 11). This run replaces the one of the same configuration at commit
``3a2d5fe``, which signed off the combined-table straps alone.

4. Not run
==========

The pin-constant sets were not timed on this stage, which moves no cell.
They are timed on the final tile after the clock-cell stage
(``runs/eco_clock_spread.rst``).
