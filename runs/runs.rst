.. =====================================================================
.. runs.rst
.. Table of layout runs of both levels
.. =====================================================================

====
Runs
====

Every layout run that decided something is listed in the following
table, newest last. Slack is at SS for setup and at FF for hold, in ps,
from the flow's own reports (``build/LEVEL/reports/*_summary.txt``).
Figures of a sign-off run are marked as such. A dash means that the
stage did not produce the figure.

====  ========  ====================  =======  =======  ======  ========  =====  ========  ====================
Run   Level     Stage reached         WNS      TNS      Hold    Overflow  DRC    Cells     Record
====  ========  ====================  =======  =======  ======  ========  =====  ========  ====================
1     tile      placement             +17.6    0        --      0         --     27,133    sizing (LANES 8)
2     tile      placement             +22.7    0        --      --        --     24,898    sizing (LANES 7)
3     top       placement             -119.3   -2,837   +29.2   --        --     24,015    top_first_placement
4     top       placement             -63.7    -144.8   --      --        --     16,954    top_first_placement
5     top       placement             +21.4    0        --      --        --     17,703    top_first_placement
6     tile      routing               +31.8    0        +9.3    0         0      25,474    tile_first_route
7     top       routing               +46.0    0        +10.6   --        --     27,905    top_first_route
8     top       routing               +56.8    0        +10.2   0         0      24,566    top_first_route
9     tile      routing               +34.0    0        +9.3    0         0      25,574    second_pass
10    top       routing               +43.8    0        +9.7    0         0      25,955    second_pass
11    tile      routing               +46.5    0        +9.9    0         0      25,743    closure
12    top       routing               +41.5    0        +8.5    0         0      25,438    closure
13    tile      ECO, straps           +46.4    0        +9.9    0         0      25,743    eco_tile_straps
14    tile      ECO, clocks           +47.5    0        +9.0    0         0      25,743    eco_clock_spread
15    top       ECO, straps           +38.6    0        +8.5    0         0      25,438    eco_top_straps
16    tile      clean, all ECOs       +47.5    0        +9.0    0         0      25,743    release_1_0
17    top       clean, all ECOs       +38.6    0        +8.5    0         0      25,438    release_1_0
18    tile      routing, 1.2 GHz      +45.0    0        +9.9    0         0      27,337    grade_flow
19    top       placement, 1.2 GHz    +27.5    0        +30.6   --        --     19,967    grade_flow
20    tile      routing, 1.2 GHz      +54.7    0        +9.7    0         0      27,199    grade_first_placement
21    top       placement, 1.2 GHz    +51.7    0        +25.9   --        --     --        grade_first_placement
22    tile      routing, 1.2 GHz      +54.7    0        +9.7    0         0      27,199    grade_closure
23    top       routing, 1.2 GHz      +12.4    0        +10.6   0         0      27,202    grade_closure
24    top       routing, 1.2 GHz      +32.3    0        +8.8    0         0      27,084    grade_closure
25    tile      ECO, straps, 1.2 GHz  +53.8    0        +9.9    0         0      27,199    grade_eco
26    tile      ECO, clocks, 1.2 GHz  +51.9    0        +8.7    0         0      27,199    grade_eco
27    top       ECO, clock, straps,   +32.3    0        +8.8    0         0      27,084    grade_eco
                1.2 GHz
28    tile      clean, all ECOs,      +51.9    0        +8.7    0         0      27,199    release_1_1
                1.2 GHz
29    top       clean, all ECOs,      +32.3    0        +8.8    0         0      27,084    release_1_1
                1.2 GHz
30    tile      clean, all ECOs       +47.5    0        +9.0    0         0      25,743    ingress_reset
31    top       clean, all ECOs       +42.2    0        +8.7    0         0      25,574    ingress_reset
32    tile      clean, all ECOs,      +51.9    0        +8.7    0         0      27,199    ingress_reset
                1.2 GHz
33    top       clean, all ECOs,      +54.0    0        +10.1   0         0      27,269    ingress_reset
                1.2 GHz
34    top       routing               +38.2    0        +8.6    --        --     --        queued_header
35    top       routing, no SRAM      +26.6    0        +9.2    --        --     --        queued_header
                buffers on one feed
36    top       routing, slew aim 44  +37.5    0        +9.5    --        --     --        queued_header
37    top       routing, runs 35      +33.2    0        +8.9    --        --     --        queued_header
                and 36
38    top       routing, 20 sinks a   +46.5    0        +9.9    --        --     24,653    queued_header
                cluster
39    top       routing, tree wires   +30.7    0        +10.6   --        --     --        queued_header
                at most 50 um
40    top       routing, 1.2 GHz      +41.4    0        +10.7   --        --     27,544    queued_header
41    top       routing, 1.2 GHz, 20  +32.0    0        +9.9    --        --     --        queued_header
                sinks a cluster
42    top       routing, 1.2 GHz,     +28.5    0        +10.0   --        --     --        queued_header
                tree wires at most
                50 um
43    tile      clean, all ECOs       +47.5    0        +9.0    0         0      25,743    queued_header
44    top       clean, all ECOs       +43.6    0        +9.9    0         0      24,653    queued_header
45    tile      clean, all ECOs,      +51.9    0        +8.7    0         0      27,199    queued_header
                1.2 GHz
46    top       clean, all ECOs,      +41.4    0        +10.7   0         0      27,544    queued_header
                1.2 GHz
====  ========  ====================  =======  =======  ======  ========  =====  ========  ====================

Cell counts of the top leave out the eight tiles. Runs 34 to 46 follow
the count of queued packet headers at the ingress reset. Runs 34 to 42
are the new tops to routing, the release top first as built (its clock
tree failed the 60 ps slew limit at 62.5 ps) and then trials of the
clock tree from the tree stage on, each with its worst clock-pin slew
in ``queued_header``, section 4; release 1.0 took run 38's setting and
the grade run 40's. Runs 43 to 46 are the clean ``make signoff`` and
``make signoff-fast`` from fresh clones of ``cc8b4e8``: the tiles equal
runs 30 and 32, and the tops equal runs 38 and 40 with their straps.
Runs 30 to 33 are
the clean ``make signoff`` of release 1.0 from a fresh clone of
``f731c72`` and the clean ``make signoff-fast`` of the grade from a
fresh clone of ``a662c4a``, after the ingress reset mend: the tiles
equal runs 16 and 28, and the tops are new layouts of the mended RTL,
with the grade's top strapped without its clock fix. Every
configuration of both releases ended ``SIGNOFF PASS`` in those runs
(``ingress_reset``). Runs 28 and 29 are
the clean ``make signoff-fast`` of release 1.1, from a fresh clone of
``390e4ce`` with an empty build folder: the grade's frozen levels and
its ECO stages rebuilt from committed files, with netlists, DEFs and
views identical to those of runs 22 to 27, and their figures are those
of the last ECO stage of each level. All five of the grade's sign-off
configurations ended ``SIGNOFF PASS`` in that run. Runs 25 to 27 are
the grade's ECO stages on its frozen levels, applied in this order: the
tile's straps over run 22, its clock-cell moves over run 25, and the
top's clock fix and straps over run 24 with run 26's views. Their slack
comes from each stage's own report, and each has a whole sign-off run
of its own configuration (``tfo_tile_fast_straps``,
``tfo_tile_fast_spread``, ``tfo_top_fast_straps``), all from one run of
``make signoff-fast`` (``grade_eco``). Runs 20 to 24 are
the 1.2 GHz grade on its own RTL. Run 20 is the grade's tile at
placement (+26.9 ps) and after routing, and run 21 the grade's top at
placement on release 1.0's tile views, which decided that no stage
needed adding. Run 22 is the grade's build of the tile, equal to run
20, and its whole sign-off run ``tfo_tile_fast`` passed (setup
+58.8 ps, hold +9.6 ps). Run 23 is the grade's top on run 22's views,
whose sign-off slack failed in ``shift`` on the bound of ``mbist_en``;
run 24 is the top after that constraint was mended, checked by the
whole run ``tfo_top_fast`` (``grade_closure``). Runs 18 and 19 are
the 1.2 GHz grade's tile and its top on the grade tile's views, built
from release 1.0's RTL at 833.3 ps before the grade's own RTL existed
(``grade_flow``). Runs 16 and 17 are
the clean ``make signoff`` of release 1.0, from a fresh clone of
``ded89c1`` with an empty build folder: both frozen levels and the
three ECO stages rebuilt from committed files, with netlists, DEFs and
views identical to those of runs 11 to 15, and their figures are those
of the last ECO stage of each level. All five sign-off configurations
ended ``SIGNOFF PASS`` in that run. Runs 13 to 15 are the
scripted ECO stages on the frozen design, applied in this order: the
tile's straps over run 11, its clock-cell moves over run 13, and the
top's straps and vias over run 12 with run 14's views, whose abstract is
run 13's. Their slack comes from each stage's own report after it,
which reads the router's timer. Each has a whole sign-off run of its own
configuration (``tfo_tile_straps``, ``tfo_tile_spread``,
``tfo_top_straps``), given in its record. Run 11 is the tile
without ``test_mode`` and timed under the top's pin constants, whose
worst set read +16.5 ps; run 12 is the top on run 11's views. Both are
the design frozen after closure and checked by whole sign-off runs
(``closure``). Run 9 is the tile with
the corrected outline, and its whole sign-off run passed (setup
+38.1 ps, hold +9.6 ps); run 10 is the top on run 9's views, checked by
the top's whole sign-off run and the flat timing and combined IR
scripts (``second_pass``). Run 6 was checked in
full by the sign-off command (setup +32.7 ps, hold +10.0 ps, IR drop
0.36%, DRC and LVS clean). Run 7's whole sign-off run had not finished
when this table was written. Runs 1 to 3 used the
tile's RTL at ``LANES`` 8, later runs ``LANES`` 7. Run 3 used the tile's
views at ``LANES`` 8.
