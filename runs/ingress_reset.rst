.. =====================================================================
.. ingress_reset.rst
.. Record of the ingress reset mend and the new top layouts
.. =====================================================================

=====================================================
Ingress reset: the mend, the new tops and their runs
=====================================================

Two defects at the ingress reset were found in the top level of both
releases, and mended in the RTL that both share. The tile did not
change. The top of each release was laid out again from its new
netlist, its IR ECO stage was applied again, and each release was
signed off by one clean run. This record gives the cause and fix, the
directed tests, the layouts and the clean runs.

1. Defects
==========

A window header held by the decoder for want of a free capture buffer
was discarded uncounted when ``s_axis_aresetn`` restarted the decoder.
The decoder counted a restart as a drop only in its packet states
(reference, window header and window data), while a held header leaves
it in ``HEADER`` with the word unread. In the restart cycle the FIFO's
valid is already low, so nothing showed that a header had waited. The
TFO Estimator Interface Specification, sections 4.1 and 6.2, counts a
packet cut by ``s_axis_aresetn`` as dropped.

Words taken at the two ``s_axis_aclk`` edges after ``s_axis_aresetn``
was first sampled low could complete their packet, which then acted.
The write side of the ingress FIFO is held only by the output of the
two-stage reset synchronizer, so those words were stored and their
pointer published at once. The pointer reached the decoder in about two
``clk`` cycles, and the restart only after it. A window whose last word
came so produced an estimate, and a reference word completed so was
written to the reference SRAM. Section 6.2 of the interface
specification drops the words taken in that time with the aborted
packet.

2. Mend
=======

The decoder remembers, from the cycle before the restart, that a
packet's first word was waiting in ``HUNT`` or ``HEADER``, and counts
it as dropped in the first restart cycle.

The ingress FIFO publishes its write pointer two ``s_axis_aclk`` edges
after the write, and stops publishing while the synchronized reset is
low. The words taken at the two edges after the reset is first sampled
therefore never reach the decoder, whatever they complete. The
published pointer is cleared only once the read side has shown that it
is held, so the clear cannot be read as new words. A packet whose first
word was among the unpublished words never reaches the decoder either,
so the FIFO keeps a flag of it while the reset is seen, and the decoder
counts it in the first restart cycle. The flag is a qualified crossing,
launched at the edge that launches the write reset level and read only
once that level's synchronizer shows it, and is listed so in every top
configuration. The drop count may now rise by two in one cycle.

The cost is two ``s_axis_aclk`` edges from a word's arrival to the
decoder. The locked bench's run figure rose from 19,744 to 19,762
cycles in release 1.0 and from 19,845 to 19,865 in the grade, against
the goal of fewer than 20,000 (``--only
lock,design,bench,coverage,mutants`` on each top). The pass and
turnaround figures are unchanged, and the grade's longest window fell
from 21,809 to 21,804 cycles.
Every bound of section 6 of the interface specification holds:
``s_axis_tready`` still falls two edges after the reset is first
sampled, and returns as before.

3. Directed tests
=================

``tb/tfo_ingress_reset_tb.sv``, beside the locked top-level bench, holds
five cases, run by ``make ingress-reset`` and ``make
ingress-reset-fast`` (clk 943 ps and 833.3 ps, ``s_axis_aclk``
8,138 ps) and by ``make ci``. Each checks the estimates that follow the
reset (count, ``seq``, ``user``, ``dropped``, and values against the
same windows in a run without the reset), that ``s_axis_tready`` is low
at most 3 edges after the reset is first sampled low, and that it
returns within 16 cycles.

======================  ===========================================  ================  ================
Case                    Input                                        Before the mend   After
======================  ===========================================  ================  ================
``held_header``         window C's header held behind A and B, cut   fail: dropped 0   pass: dropped 1
                        8, 40 and 300 ``s_axis_aclk`` cycles later   in all three      in A's estimate
``last_word``           reset falls while a window's last word is    fail: the cut     pass
                        offered; the source keeps ``tvalid`` one     window gave an
                        more edge                                    estimate
``last_two_words``      the same with the last two words             fail, as above    pass
``reference_word``      the fourth payload word of reference word 1  fail: word 1      pass
                        taken after the fall                         written, dropped
                                                                     0
``header_at_fall``      a window header taken at the first edge      pass              pass
                        after the fall
======================  ===========================================  ================  ================

"Before the mend" is the RTL of commit ``a1e41c5`` with the bench and
make targets of ``f731c72``; both releases fail and pass alike. The
last case passed before the mend too, since the old FIFO published the
header and the decoder counted its window; it holds the new flag to the
same outcome. The target fails on a missing bench file, on a simulator
that exits 1 and on an unknown case name. The lines are in
``runs/excerpts/ingress_reset.txt``.

The bench's weaknesses: estimates are compared with a run of the same
RTL without the reset, not with the reference model; no window asks for
a surface dump; the reset always falls in mid-cycle, at one phase of
``s_axis_aclk`` in CI; and the tests run in RTL simulation only.

4. CI's early check of the top
==============================

CI's early sign-off of each top now takes the placed DEF that CI has
just written, not the synthesized netlist, so the top's taps, whether
each exception matches a path and whether scan outputs have a delay are
judged on every landing. On the working build both passed with 5 checks
(30,418 timed endpoints in release 1.0, 32,782 in the grade, 27
exceptions each).

5. New top layouts
==================

Both tops were laid out again from their new netlists by the flow, with
no setting changed, and their strap ECO stage was applied again with its
committed regions. The tiles were rebuilt too, byte for byte as before.
Figures from the flow's own reports, in ps, against the tops of the
earlier clean runs (runs 17 and 29 in ``runs/runs.rst``):

==================================  ==============  ==============  ==============  ==============
Figure                              1.0 before      1.0 now         Grade before    Grade now
==================================  ==============  ==============  ==============  ==============
Cells (without the tiles)           25,438          25,574          27,084          27,269
Routed setup WNS at SS              +41.5           +45.1           +32.3           +54.0
Setup WNS at SS after the straps    +38.6           +42.2           +32.3           +54.0
Hold WNS at FF after the straps     +8.5            +8.7            +8.8            +10.1
Worst clock-pin slew at SS          47.2            53.5            59.1, then      46.4
                                                                    49.0 fixed
Longest scan chain, flops           1,415           1,416           --              1,547
==================================  ==============  ==============  ==============  ==============

The grade's top no longer needs its clock fix. The feed buffer of the
first capture SRAM's clock buffer now sees 44.9 ps at SS, and the
worst clock pin is elsewhere at 46.4 ps. The fix script resized the
buffer as before but lowered no worst slew, so it failed on the new
layout (``FAIL: func ss slew not lower (46.4 to 46.4 ps)`` and the same
for every mode and corner). ``make signoff-fast`` no longer runs it,
the grade's strap stage takes the final top's DEF, and
``tfo_top_fast_straps`` now keeps the base layers like release 1.0's
straps configuration. The script stays in the tree, outside the build
and CI; it runs at commit ``390e4ce``.

The top's pins are placed by the flow, so the new tops' pin lists
changed (``floorplan/tfo_top_pins.txt`` and
``floorplan/tfo_top_fast_pins.txt``, written again by ``make pin-lists``
and ``make pin-lists-fast`` from the final layouts). The hand-off check
failed on the old list before it was written again.

6. Clean run of release 1.0
===========================

``make signoff`` was run once, in one piece, from a fresh clone of
commit ``f731c72`` (``f731c7260c7522acd741a3f19145ace68898eb1b``) with
``build/`` a link to a new, empty folder, detached from the shell with
its log beside the build. It started at 04:14:48 UTC and ended with exit
status 0 at 06:26:08, after 2 h 11 min 20 s: build 7 min 38 s, the three
tile configurations side by side 50 to 51 min from 04:22:26, the two top
configurations side by side 66 min from 05:13:32, and the own scripts
6 min 34 s. The clone's ``git status`` was empty before; after, it
showed only ``runs/signoff.csv``, which the runs' ``--record`` wrote.
Beside it ran CI's trial (below), the grade's clean run from 04:35, and
one-thread probes. Threads: synthesis 4, layout 4, detailed routing 8,
each sign-off run ``-j 4``, the simulator 4. The verdict lines:

.. code-block:: text

   SIGNOFF PASS tfo_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tfo_tile_straps: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tfo_tile_spread: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tfo_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tfo_top_straps: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   signoff checks: every own script passed

The check lines of every run are in
``runs/excerpts/ingress_reset_signoff.txt``. The ``lock`` check was not
applicable in any run, because the clone lay
where the sign-off command finds no lock to compare. ``signoff lock``
passed on the same locked files in the working checkout.

=======================  ===========  ==========  ====================  ===========  ===========
Configuration            Setup SS     Hold FF     Own drop VDD / VSS    Power TT     Mutants
=======================  ===========  ==========  ====================  ===========  ===========
``tfo_tile``             +59.2 ps     +9.8 ps     0.305% / 0.330%       15.11 mW     28 of 30
``tfo_tile_straps``      +59.0 ps     +9.8 ps     0.239% / 0.234%       15.13 mW     28 of 30
``tfo_tile_spread``      +59.1 ps     +9.8 ps     0.237% / 0.214%       15.14 mW     28 of 30
``tfo_top``              +53.0 ps     +9.4 ps     0.988% / 1.188%       161.69 mW    29 of 30
``tfo_top_straps``       +50.1 ps     +9.4 ps     0.615% / 0.604%       161.89 mW    29 of 30
=======================  ===========  ==========  ====================  ===========  ===========

The tiles' figures are their earlier clean run's, but for the bench's
figures, which come from the top's bench (run 19,762 cycles, was
19,744), and the power over the virus window, which moved with it by
less than 0.01%. The top's goals hold in ``tfo_top_straps``: own drop
0.615% against 0.66%, die area 116,548 um2 against 116,600 um2,
turnaround 28 against 39 cycles, run 19,762 against 19,999. DRC found
0 violations on the command's own draw, 36 of the tile's 72 windows and
242 of the top's 1,206; LVS passed at both levels. The frozen check of
``tfo_top_straps`` found no change of logic, pins, pin order, outline,
placement or base layers. The top's mutant survivors are 0 and 91, the
two argued in ``runs/mutants.rst``, section 4 (0 now at line 209 of
``tfo_spine_stage.sv``); coverage reached 99.622% of lines and 98.874%
of branches. The ``rtl`` check noted that 8 of 14,752 compare points
rest on 20,000 random cycles.

The own scripts on the final layouts:

=========================================  ==============================================
Script                                     Result
=========================================  ==============================================
Flat timing, 3 modes x 3 corners           worst setup +24.3 ps (func SS, inside a tile),
                                           worst hold +9.4 ps (FF)
Combined drop over both levels             0.504% VDD, 0.508% VSS; no cell at or above
                                           0.574% and 0.605%
Combined drop at 1.25 times the power      0.630% VDD, 0.635% VSS
Split by level                             tile 0.237% / 0.214%, above it 0.419% / 0.358%
Clock-pin slew at SS                       39.5 ps tile, 53.5 ps top
Scan shift                                 3 tile and 28 top chains
Four-state reset                           tile and top pass
Clock-gate rules                           every bench run passes
=========================================  ==============================================

The clean build's 59 netlists, 15 DEFs, 4 LEFs and 12 Liberty views
equal the working build's byte for byte
(``runs/probes/release_compare.py --walk build``), and its tile's
netlist, abstract and views have the SHA-256 of release 1.0's earlier
hand-off.

7. Clean run of the 1.2 GHz grade
=================================

``make signoff-fast`` was run once, in one piece, from a fresh clone of
commit ``a662c4a`` (``a662c4ab557903ab81d26b42927fed54aef13fa7``, which
changes only documents after ``f731c72``) in the same way. It started at
04:35:06 UTC and ended with exit status 0 at 06:51:30, after 2 h 16 min
24 s: build 5 min 55 s, the three tile configurations 53 to 54 min from
04:41:01, the two top configurations 71 to 72 min from 05:34:47, and the
own scripts 5 min 4 s. ``git status`` of the clone was empty before and
showed only ``runs/signoff.csv`` after. The verdict lines:

.. code-block:: text

   SIGNOFF PASS tfo_tile_fast: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tfo_tile_fast_straps: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tfo_tile_fast_spread: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tfo_top_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tfo_top_fast_straps: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   signoff-fast checks: every own script passed

==========================  ===========  ==========  ====================  ===========  ===========
Configuration               Setup SS     Hold FF     Own drop VDD / VSS    Power TT     Mutants
==========================  ===========  ==========  ====================  ===========  ===========
``tfo_tile_fast``           +58.8 ps     +9.6 ps     0.333% / 0.368%       18.29 mW     29 of 30
``tfo_tile_fast_straps``    +58.1 ps     +9.6 ps     0.255% / 0.257%       18.32 mW     29 of 30
``tfo_tile_fast_spread``    +56.2 ps     +8.5 ps     0.217% / 0.224%       18.33 mW     29 of 30
``tfo_top_fast``            +64.3 ps     +9.7 ps     1.399% / 1.319%       191.30 mW    30 of 30
``tfo_top_fast_straps``     +64.3 ps     +9.7 ps     0.614% / 0.553%       191.61 mW    30 of 30
==========================  ===========  ==========  ====================  ===========  ===========

The goals hold in ``tfo_top_fast_straps``: own drop 0.614% against
1.25%, die area 118,671 um2 against 118,700 um2, turnaround 29 against
39 cycles, window 21,804 against 35,000, run 19,865 against 19,999. DRC
found 0 violations on 36 of the tile's 84 windows and 245 of the top's
1,224; LVS passed. The frozen check of ``tfo_top_fast_straps`` found no
change of logic, pins, pin order, outline, placement or base layers.
The control draw of the top leaves survivor 92, the one in
``signoff/pending``; the tile's leaves 29. The ``rtl`` check noted that
16 of the top's 15,934 compare points rest on 20,000 random cycles.

=========================================  ==============================================
Script                                     Result
=========================================  ==============================================
Flat timing, 3 modes x 3 corners           worst setup +32.2 ps (mbist SS), worst hold
                                           +8.5 ps (FF)
Combined drop over both levels             0.508% VDD, 0.508% VSS; no cell at or above
                                           0.623% and 0.600%
Combined drop at 1.25 times the power      0.635% VDD, 0.635% VSS
Split by level                             tile 0.217% / 0.224%, above it 0.393% / 0.402%
Clock-pin slew at SS                       44.9 ps tile, 46.4 ps top
Scan shift                                 3 tile and 28 top chains (longest 1,547)
Four-state reset                           tile and top pass
Clock-gate rules                           every bench run passes
=========================================  ==============================================

The clean build's 59 netlists, 14 DEFs, 4 LEFs and 12 Liberty views
equal the working build's byte for byte; the working build also holds
the clock fix's DEF and netlist, which the clean build no longer makes.
The grade tile's netlist, abstract and views have the SHA-256 of
release 1.1's hand-off.

8. The ``tool:`` row probed again
=================================

The probe of ``runs/release_1_0.rst``, section 8, was run again on the
final tile of release 1.0's clean run (``tfo_tile_spread``), one thread
in each program, with the pins free and under ``tile_id`` 0. The
figures are those of the earlier probes to the hundredth: the router's
timer reads the rotator path at +79.76 ps free and +24.32 ps under the
constants, the sign-off timer +80.59 ps both ways, so the row stays open
(``runs/excerpts/tool_row_probe_ingress.txt``).

9. Further DRC draws of the new tops
====================================

The sign-off's DRC deck runs on a draw of windows of about 10 um. One
further draw of each new top was run on the clean builds after the
runs, with ``signoff run CONFIG --only drc --seed 1 -j 3 --out
build/signoff/drc_LEVEL_seed1``, side by side. Both ended ``PASS`` with
0 violations (2,948 s and 2,919 s). ``runs/probes/drc_windows.py``
counted the windows judged by the whole run's draw and this one
together. In each draw it placed one window on a grid place that
another window of the same draw held (its ``FAIL`` line), so the union
is given as a range.

=========================  ==============  =================================
Configuration              Each draw       Windows judged, both draws
=========================  ==============  =================================
``tfo_top_straps``         242 of 1,206    348 to 350 of 1,206 (about 29%)
``tfo_top_fast_straps``    245 of 1,224    352 to 353 of 1,224 (about 29%)
=========================  ==============  =================================

The rest of each top was not judged by that deck.

10. Hand-off
============

``make handoff`` and ``make handoff-fast`` ran on the clean builds after
the runs. ``make handoff`` first failed on the committed pin list of the
top and passed once ``make pin-lists`` had written the new one;
``make handoff-fast`` ran after ``make pin-lists-fast``. Each packed 13
files for each level. Against the hand-off manifests of
the earlier clean runs, every file of the tiles has the same SHA-256
but the GDS (time stamps) and, in the grade, the SPEF (its ``*DATE``
line), and every file of the tops is new. The manifests are in
``runs/excerpts/ingress_reset_handoff.txt``.

11. CI
======

``make ci`` passed on a fresh clone with an empty home folder three
times: at ``f731c72`` in 18 min 10 s, beside the clean run of release
1.0, at ``c07d80c`` in 18 min 24 s, beside the two DRC draws of section
9, and at ``7c4ec02`` in 12 min 30 s with nothing else running, each
ending ``ci: every check passed``. The directed cases passed in
both releases (``ingress-reset: PASS, every case``), and both tops'
early checks on their placed DEFs passed with 5 checks each.

12. Not run
===========

``signoff run --release`` was not run on the new tops. No DRC draw of
the new tops was run beyond those of section 9, so about 71% of each
top's windows were not judged by the sign-off's deck. The directed
tests run in RTL simulation only, not on the netlists.
