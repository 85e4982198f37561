.. =====================================================================
.. second_pass.rst
.. Record of the corrected tile outline, both levels' whole sign-off
.. runs and the checks across both levels
.. =====================================================================

=====================================
Second pass: both levels signed off
=====================================

1. Tile outline (run 9)
=======================

The first routed tile (run 6) came out at 54.2% utilization against 58%,
since the tree and repair grew the area less than the outline's
allowance of 1.15. The allowance was set to 1.15 x 54.2 / 58 = 1.075
(``TREE_AREA_FACTOR`` in ``flow/tfo_tile/config.mk``), and the tile was
rebuilt from synthesis (``make route-tile gds-tile views-tile
clock-slew-tile``, 4 threads, 8 for detailed routing, 1 min 40 s).

==============================  ===================  ===================
Figure                          Run 6 (1.15)         Run 9 (1.075)
==============================  ===================  ===================
Outline                         119.232 x 61.56 um   115.776 x 59.4 um
Utilization after routing       54.2%                58.1%
Setup WNS at SS (flow)          +31.8 ps             +34.0 ps
Hold WNS at FF (flow)           +9.3 ps              +9.3 ps
Clock-pin slew, worst (SS)      47.4 ps              37.9 ps
Global-route overflow           0                    0
Router violations               0                    0
Cells                           25,474               25,574
==============================  ===================  ===================

The placed tile passes the floorplan check (aspect 1.95, 56.6% at
placement, chains and scan enable). That check first failed on this
run: repair had put a clock-style inverter (``CKINVDCx20``) into a scan
path, which the chain walker did not pass through; it now passes every
single-input buffer and inverter, clock-style ones included, and the
check of the top the same.

2. Tile, whole sign-off run
===========================

``signoff run signoff/tfo_tile.toml -j 4 --record`` (47 min) passed
every check but ``record``, which failed only because the pending row
``tfo_tile:record`` still stood while nothing failed under it. The row
was removed and the run repeated without ``--record`` (62 min):

::

    SIGNOFF PASS tfo_tile: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults

Its figures: setup +38.1 ps at SS, hold +9.6 ps at FF, 15.58 mW over the
power-virus window at TT, IR drop 0.36% (the tile's share is 0.6%), DRC
and LVS clean, 14,684 timed endpoints. Gatesim passed all 22 items on
the synthesized and final netlists, mutants and coverage passed. The
excerpt is in ``runs/excerpts/tile_signoff.txt``, and the figures in
``runs/signoff.csv``. Five tile mutants survive (notes of the mutants
check): a stuck bit of a lane's first-stage term, the tile enable stuck
at 1, a reset constant of the first-pipe counter, the sample-valid
condition stuck at 1, and one lane's stage-valid bit stuck at 1. The
draw passes the bars, but each is a weakness of the bench that no
output shows.

3. Scan and reset simulations
=============================

On the netlists of runs 9 and 10 (``make scan-sim-tile scan-sim-top
reset-sim-tile reset-sim-top``), every chain of both levels shifted a
pattern through with the inversion of the interface specification, and
no control output was unknown after each reset at its minimum length,
from an unknown state, on the synthesized and the routed netlist of
both levels (``runs/excerpts/verify.txt``).

4. Reproducibility
==================

A clean clone at the commit of the runs above rebuilt the tile's
netlist, placed and routed DEF, its three timing views and the top's
routed DEF byte for byte equal to those that the sign-off runs read.

5. Top (run 10) and its whole sign-off run
==========================================

The top was rebuilt on run 9's views (``make bumps-top route-top gds-top
clock-slew-top final-picture-top``, 4 min). The narrower tile took the
die from 677.92 to 664.09 x 175.50 um, so the bump points were written
again from the new grid. The flow read setup +43.8 ps at SS and hold
+9.7 ps at FF after routing, 0 overflow and 0 router violations; the
worst clock-pin slew rose from 45.1 to 53.8 ps at SS, at the capture
SRAM's clock pin, against 60 ps.

The placed top's landing checks failed at first on the router's warning
that pins held constant on a tile instance may make gates inside its
timing view switch as one. The 32 pins it names are each tile's strapped
id and ``scan_en`` under case analysis; the check now accepts exactly
those (``TIED_MODEL_PINS``), fails on any other, and was seen to fail
with the list cut to the ids.

``signoff run signoff/tfo_top.toml -j 4 --record`` (103 min):

::

    SIGNOFF PASS tfo_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

Setup +53.3 ps at SS and hold +9.6 ps at FF over every mode, 30,340
timed endpoints, power 165.4 mW over the virus window with each tile at
the 15.58 mW of its own run, IR drop 1.02% VDD and 1.22% VSS against
1.8%, DRC (242 of 1,206 windows drawn) and LVS clean, ``levels`` passed
on the tile's run, and gatesim passed ``mbist``, ``mbist_fault`` and
``mbist_traffic`` on the final netlist. Two top mutants survive: a
held hypothesis bit of spine stage 2 stuck at 0, and the east-valid
select of spine stage 0 stuck at 1. The excerpt is in
``runs/excerpts/top_signoff.txt`` and the figures in
``runs/signoff.csv``.

The top's IR check now counts each tile's power, which it did not in
run 8; it puts that power on the tile's supply pins, so its figure is
the top's share with the tile's current at its M6 pins.

6. Flat timing across both levels
=================================

``make flat-timing-top`` links both routed netlists exported by the two
whole runs, reads the tile's parasitics onto all eight instances and the
top's own, and times each mode at each corner in a session of its own
(``flow/lib/flat_timing.tcl``, 4 min in all). Every driven net carried
parasitics. The excerpt is in ``runs/excerpts/flat_timing.txt``.

=====  ======  ===========  ==========
Mode   Corner  Setup WNS    Hold WNS
=====  ======  ===========  ==========
func   SS      +13.0 ps     +26.5 ps
func   TT      +220.6 ps    +15.3 ps
func   FF      +293.4 ps    +9.6 ps
shift  SS      +129.9 ps    +26.5 ps
shift  TT      +345.4 ps    +15.3 ps
shift  FF      +466.6 ps    +9.6 ps
mbist  SS      **-9.5 ps**  +26.5 ps
mbist  TT      +220.6 ps    +15.3 ps
mbist  FF      +293.4 ps    +9.6 ps
=====  ======  ===========  ==========

Hold inside the tiles read +9.8 ps at FF, as in the tile's own run
(+9.6 ps), and no hold path across the boundary came among the 2,590
worst. Setup inside the tiles is worse than in the tile's own run
(+38.1 ps): the worst path runs from the tile-id register through the
rotator's frequency adders. With the tile's ``tile_id`` pins held at a
constant in the tile alone, the same path of ``u_tile_0`` read +13.0 ps,
as it does flat, against +84.9 ps with the pins free: the adders' arcs
are slower under the constants. BIST mode holds more of the tile's pins
constant, and the path of ``u_tile_2`` reads +61.5 ps in ``func`` but
-9.5 ps in ``mbist`` at SS, with the full adders, majority and
AND-OR gates on it 7 to 16 ps slower each. The check therefore fails
in ``mbist`` at SS; it stands as ``flat_timing_slack_ns`` in
``signoff/pending``. The tile-id register holds a strapped constant,
but no exception is declared without a proof; the fix is to close the
tile with the pin constants of each of the top's modes, which needs a
new tile run.

The script was seen to fail on a bad input: with a required slack of
20 ps it failed func SS on setup (+13.0 ps).

7. Combined IR drop and the split of the limit
==============================================

``make combined-ir-top`` puts each tile's own rails, vias and M1 to M6
straps into the top at every instance, as placed and flipped, with every
cell's power over the virus window from the two whole runs (tiles
124.6 mW, top cells 10.4 mW, SRAMs 15.5 mW by the specification's
estimate, 150.5 mW in all), and solves each net from the 702 bump
points a rail through the top's own M7-M6 vias onto the tiles' straps
(``flow/lib/flat_grid.py``, ``combined_ir.tcl``, ``ir_report.py``;
40 s). Every shape of both nets joined.

=================  =========  =========  ======
Analysis           VDD        VSS        Limit
=================  =========  =========  ======
tile alone         0.36%      0.36%      0.6%
top alone          1.02%      1.22%      1.8%
both levels        0.753%     0.767%     2.4%
=================  =========  =========  ======

The tile's and the top's figures come from the whole sign-off runs, the
combined one from the script (``runs/excerpts/combined_ir.txt``). The
split of 0.6% and 1.8% holds with margin at both levels. The combined
drop is less than the sum of the two (1.38% and 1.58%) because the
top's check puts each tile's current on its pins, while the flat grid
spreads it over the tile's own straps and every M7-M6 via. The worst
cells lie in the tiles, over the rotators and input registers, and the
hot spot moves from instance to instance with the bumps' offset (maps
in ``doc/pictures/``). No ECO was needed for drop, so there are no
before and after maps.

The script was seen to fail on a bad input: on the rebuilt layouts with
a uniform trial power of 154 mW and a single feed point, it read 84%
drop.

8. RTL freeze
=============

No run above called for an RTL change. RTL freeze is declared from
commit ``26a9cec``, the last commit that changed ``rtl/``, with the tile
outline (115.776 x 59.4 um) and the top die (664.09 x 175.50 um) fixed.
Coverage at both levels is now part of CI.
