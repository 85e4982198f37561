.. =====================================================================
.. queued_header.rst
.. Record of the queued-header count and the new top layouts
.. =====================================================================

===========================================================
Ingress reset: queued packet headers, the new tops and runs
===========================================================

A packet whose header lay in the ingress FIFO behind other unread words
was not counted as dropped when ``s_axis_aresetn`` restarted the
decoder. The count was mended in the RTL that both releases share, and
the tile did not change. The top of each release was laid out again from
its new netlist, its IR ECO stage was applied again, and each release
was signed off by one clean run. This record gives the cause and fix,
the directed tests, the layouts and the clean runs.

1. Defect
=========

A restart counted the packet that the decoder was reading (its state),
a header waiting unread at the head of the FIFO (a flag registered in
the cycle before the restart), and a packet whose header was among the
words that the FIFO took after the reset fell and never published (a
flag kept by the FIFO). A header already published to the decoder but
queued behind other unread words was discarded by the restart and
counted by none of the three. At the rated clocks the decoder reads
faster than words arrive, so words queue only behind a window header
held for want of a capture buffer, and another packet's header lies
among them only when that window ends early.

The input of the TFO Estimator Interface Specification, sections 2.2,
4.1 and 7, shows it: windows A and B take both capture buffers, window
C is cut short after one or two more header words and its header is
held, and window D's header and next words fill the FIFO behind it.
When ``s_axis_aresetn`` then falls, C and D are both lost, but the
estimates after the cut carried ``dropped`` summing to 1, not 2.

Two further gaps of the same kind were found while the mend was
written. The FIFO's flag of unpublished packet starts was one bit, so a
one-word packet and the next header, taken at the two edges after the
fall, counted once. A header at the head of the FIFO behind the fourth
sample of a window's last group was not remembered, because the waiting
flag was set only in ``HUNT`` and ``HEADER``.

2. Mend
=======

The FIFO's read side counts, each ``clk`` cycle, the packet starts among
the published words behind the word being read, from the synchronized
write pointer and the stored first-word bits, and registers the count
(0 to 7). Only published words are counted, and their entries are
stable. The count of unpublished packet starts became a 2-bit count
(``cut_starts``, 0 to 2), launched and held as the flag was, and its
qualified crossing is renamed in the four top configurations. The
decoder's waiting-header flag is now set in any state in which a first
word waits unread at the head.

In the first restart cycle the decoder adds the packet being read, the
waiting header, the registered queued count of the cycle before, and
the unpublished count. A word popped in the cycle before the restart is
no longer at the head, so the queued count of that cycle holds exactly
the rest of the FIFO. The last change of the published pointer comes one
``s_axis_aclk`` period before the write reset level rises, so the
pointer seen by the read side has settled several ``clk`` cycles before
the restart. The drop count may rise by up to 11 in one cycle and still
saturates at 255.

No latency, bound or figure changes. The locked bench's figures of both
tops are those of the earlier clean runs (run 19,762 cycles in release
1.0 and 19,865 in the grade; ``--only lock,design,bench,coverage,mutants``
on ``tfo_top`` and ``tfo_top_fast``, all five ``PASS``, survivors 0 and
91, and 92, as before).

3. Directed tests
=================

Three cases were added to ``tb/tfo_ingress_reset_tb.sv`` beside the
five of the earlier mend, run by ``make ingress-reset`` and ``make
ingress-reset-fast`` and by ``make ci``. Each proves that it ran before
it judges: the reset must fall during a run of refused words of D with
D's header taken and A's estimate not yet out, or exactly the two words
named must be taken after the fall. The expected estimates come from a
run of the same windows without the reset.

======================  ===========================================  ====================  ================
Case                    Input                                        Before the mend       After
======================  ===========================================  ====================  ================
``queued_header``       A, B, C cut after 1 or 2 more header words   fail: dropped 1 in    pass: dropped 2
                        and held, D queued behind it; reset 8, 40    all six phases
                        and 300 ``s_axis_aclk`` cycles after D is
                        refused; then a whole window
``queued_two_headers``  the same with C and a cut D both of 2        fail: dropped 1 in    pass: dropped 3
                        words, and a whole window queued behind      all three phases
``two_starts_at_fall``  a one-word packet and the next header taken  fail: dropped 1       pass: dropped 2
                        at the two edges after the fall; and a
                        window's last word with the next header
======================  ===========================================  ====================  ================

"Before the mend" is the bench and make targets of ``5f5f0d4`` with the
RTL of ``c281b51``. Both releases fail and pass alike, and the five
earlier cases pass before and after. The second part of
``two_starts_at_fall`` (a last word and a header) passed before the
mend too, since the decoder counted the window it was reading and the
one-bit flag the header. The ``did not run`` guards were seen to fail
on changed copies of the bench (a hold of 3,000 edges, C cut to 8 words,
``tvalid`` kept for one edge only). The lines are in
``runs/excerpts/queued_header.txt``.

The cases' weaknesses: they check the sum of ``dropped``, not which
packets were counted, so a design that counted C twice and D never
would pass; no case places a header behind the fourth sample of a last
group, so that part of the mend has no directed test; the reset falls at
one phase of ``s_axis_aclk`` in mid-cycle; and the tests run in RTL
simulation only.

4. New top layouts
==================

Both tops were laid out again from their new netlists. The tiles were
rebuilt too, byte for byte as before.

The release top's first layout failed the clock-slew check of the build
(62.5 ps at SS against 60 ps, at the inputs of both capture SRAMs'
clock buffers and two leaf buffers). The new netlist has three more
registers on the west tap, and the tree builder gave the west tree one
level fewer than before. One net above the leaves, driven by the
largest buffer, fed 19 leaf buffers and the three west SRAM clock
buffers, where the earlier tree had at most 16 loads on the capture
SRAMs' feed. Trials from the clock tree stage on (about 80 s each),
each with a reason:

=============================================  ==============  ===========  =============================
Trial                                          Worst slew SS   Setup WNS    Reading
=============================================  ==============  ===========  =============================
Release, as built (24 sinks a cluster)         62.5 ps         +38.2 ps     one feed, 22 loads
No two SRAMs on one feed net                   60.4 ps         +26.6 ps     a capture buffer 112.5 um
                                                                            from its leaf
Slew aim 44 ps in place of 48 ps               63.0 ps         +37.5 ps     aim is at register pins only
Both of the above                              60.7 ps         +33.2 ps
20 sinks a cluster                             55.2 ps         +46.5 ps     the level is kept, the
                                                                            capture feed has 14 loads
Tree wires at most 50 um                       50.3 ps         +30.7 ps     deeper tree, setup lost
Grade as built (24)                            48.7 ps         +41.4 ps
Grade, 20 sinks a cluster                      54.5 ps         +32.0 ps
Grade, tree wires at most 50 um                49.9 ps         +28.5 ps
=============================================  ==============  ===========  =============================

Release 1.0's top now takes 20 sinks a cluster, which keeps the level
at the cause and gives the best setup, and the grade keeps 24, with
which it meets the limit with more margin than at either other setting
(``flow/tfo_top/config.mk``, ``flow/tfo_top_fast/config.mk``). The
strap ECO stage of each top was applied again with its committed
regions. Figures from the flow's own reports, against the tops of the
earlier clean runs (runs 31 and 33 in ``runs/runs.rst``):

==================================  ==============  ==============  ==============  ==============
Figure                              1.0 before      1.0 now         Grade before    Grade now
==================================  ==============  ==============  ==============  ==============
Cells (without the tiles)           25,574          24,653          27,269          27,544
Flip-flops                          4,556           4,560           4,950           4,954
Routed setup WNS at SS              +45.1           +46.5           +54.0           +41.4
Setup WNS at SS after the straps    +42.2           +43.6           +54.0           +41.4
Hold WNS at FF after the straps     +8.7            +9.9            +10.1           +10.7
Worst clock-pin slew at SS          53.5            55.2            46.4            48.7
==================================  ==============  ==============  ==============  ==============

Before the clean runs, ``--only crossings,slack,electrical,power,ir`` on
``tfo_top_straps`` and ``tfo_top_fast_straps`` of the working build
passed (sign-off setup +53.2 ps and +53.3 ps), the crossing check with
the renamed ``cut_starts`` and the new count among its 13 items.

The top's pins are placed by the flow, so the pin lists were written
again from the final layouts (section 8).

5. Clean run of release 1.0
===========================

``make signoff`` was run once, in one piece, from a fresh clone of
commit ``cc8b4e8`` (``cc8b4e8cc37d1fa1838800943d62b5dfc4e0bbe0``) with
``build/`` a link to a new, empty folder, detached from the shell with
its log beside the build. The clone lay beside the working checkout,
where the sign-off command finds the lock, so every run's ``lock``
check ran and passed. It started at 09:46:27 UTC and ended with exit
status 0 at 11:51:05, after 2 h 4 min 38 s: build about 6.5 min, the
three tile configurations side by side from 09:53 to 10:42, the two top
configurations side by side to 11:44, and the own scripts to the end.
The clone's ``git status`` was empty before; after, it showed only
``runs/signoff.csv``, which the runs' ``--record`` wrote. Beside it ran
CI's trial (section 9) and the grade's clean run. Threads: synthesis 4,
layout 4, detailed routing 8, each sign-off run ``-j 4``, the simulator
4. The verdict lines:

.. code-block:: text

   SIGNOFF PASS tfo_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tfo_tile_straps: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tfo_tile_spread: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tfo_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tfo_top_straps: 30 passed; not applicable: antenna, rebuilt, faults, record
   signoff checks: every own script passed

The check lines of every run are in
``runs/excerpts/queued_header_signoff.txt``.

=======================  ===========  ==========  ====================  ===========  ===========
Configuration            Setup SS     Hold FF     Own drop VDD / VSS    Power TT     Mutants
=======================  ===========  ==========  ====================  ===========  ===========
``tfo_tile``             +59.2 ps     +9.8 ps     0.305% / 0.330%       15.11 mW     28 of 30
``tfo_tile_straps``      +59.0 ps     +9.8 ps     0.239% / 0.234%       15.13 mW     28 of 30
``tfo_tile_spread``      +59.1 ps     +9.8 ps     0.237% / 0.214%       15.14 mW     28 of 30
``tfo_top``              +56.1 ps     +9.9 ps     0.988% / 1.188%       161.76 mW    29 of 30
``tfo_top_straps``       +53.2 ps     +9.9 ps     0.616% / 0.604%       161.95 mW    29 of 30
=======================  ===========  ==========  ====================  ===========  ===========

The tiles' figures are those of their earlier clean run. The top's
goals hold in ``tfo_top_straps``: own drop 0.616% against 0.66%, die
area 116,548 um2 against 116,600 um2, turnaround 28 against 39 cycles,
run 19,762 against 19,999. DRC found 0 violations on the command's own
draw, 36 of the tile's 72 windows and 242 of the top's 1,206; LVS passed
at both levels. The frozen check of ``tfo_top_straps`` found no change
of logic, pins, pin order, outline, placement or base layers. The top's
mutant survivors are 0 and 91, the two argued in ``runs/mutants.rst``,
section 4; coverage passed. The ``rtl`` check noted that 9 of 14,764
compare points rest on 20,000 random cycles (running-best frequencies of
``u_refine_ctrl``, as before).

The own scripts on the final layouts:

=========================================  ==============================================
Script                                     Result
=========================================  ==============================================
Flat timing, 3 modes x 3 corners           worst setup +24.3 ps (func SS, inside a tile),
                                           worst hold +9.8 ps (FF)
Combined drop over both levels             0.504% VDD, 0.508% VSS; no cell at or above
                                           0.574% and 0.605%
Combined drop at 1.25 times the power      0.630% VDD, 0.635% VSS
Split by level                             tile 0.237% / 0.214%, above it 0.428% / 0.358%
Clock-pin slew at SS                       39.5 ps tile, 55.2 ps top
Scan shift                                 3 tile and 28 top chains (longest 1,417)
Four-state reset                           tile and top pass
Clock-gate rules                           every bench run passes
=========================================  ==============================================

The clean build's netlists, DEFs, LEFs and Liberty views (90 files of
both levels) equal the working build's byte for byte, and its tile's
netlist, abstract and views have the SHA-256 of the earlier hand-off.

6. Clean run of the 1.2 GHz grade
=================================

``make signoff-fast`` was run once, in one piece, from a fresh clone of
the same commit ``cc8b4e8`` in the same way. A first attempt, started
five minutes after release 1.0's run and beside CI's trial, was stopped
at 09:56 in its build by the kernel, which ended the grade top's strap
stage for want of memory (21 GB resident, beside three tile sign-off
runs and CI's builds); it produced no sign-off run. The run that counts
started at 11:12:04 UTC, once release 1.0's tile runs had ended, and
ended with exit status 0 at 13:23:07, after 2 h 11 min 4 s: build about
6 min, the three tile configurations from 11:18 to 12:08, the two top
configurations to 13:17, and the own scripts to the end. ``git status``
of the clone was empty before and showed only ``runs/signoff.csv``
after. The verdict lines:

.. code-block:: text

   SIGNOFF PASS tfo_tile_fast: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tfo_tile_fast_straps: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tfo_tile_fast_spread: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tfo_top_fast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tfo_top_fast_straps: 30 passed; not applicable: antenna, rebuilt, faults, record
   signoff-fast checks: every own script passed

==========================  ===========  ==========  ====================  ===========  ===========
Configuration               Setup SS     Hold FF     Own drop VDD / VSS    Power TT     Mutants
==========================  ===========  ==========  ====================  ===========  ===========
``tfo_tile_fast``           +58.8 ps     +9.6 ps     0.333% / 0.368%       18.29 mW     29 of 30
``tfo_tile_fast_straps``    +58.1 ps     +9.6 ps     0.255% / 0.257%       18.32 mW     29 of 30
``tfo_tile_fast_spread``    +56.2 ps     +8.5 ps     0.217% / 0.224%       18.33 mW     29 of 30
``tfo_top_fast``            +53.3 ps     +10.4 ps    1.398% / 1.319%       191.07 mW    30 of 30
``tfo_top_fast_straps``     +53.3 ps     +10.4 ps    0.614% / 0.553%       191.39 mW    30 of 30
==========================  ===========  ==========  ====================  ===========  ===========

The goals hold in ``tfo_top_fast_straps``: own drop 0.614% against
1.25%, die area 118,671 um2 against 118,700 um2, turnaround 29 against
39 cycles, window 21,804 against 35,000, run 19,865 against 19,999. DRC
found 0 violations on 36 of the tile's 84 windows and 245 of the top's
1,224; LVS passed. The frozen check of ``tfo_top_fast_straps`` found no
change of logic, pins, pin order, outline, placement or base layers.
The control draw of the top leaves survivor 92, the one in
``signoff/pending``; the tile's leaves 29. The ``rtl`` check noted that
10 of the top's 15,946 compare points rest on 20,000 random cycles.

=========================================  ==============================================
Script                                     Result
=========================================  ==============================================
Flat timing, 3 modes x 3 corners           worst setup +32.2 ps (mbist SS), worst hold
                                           +8.5 ps (FF)
Combined drop over both levels             0.507% VDD, 0.508% VSS; no cell at or above
                                           0.623% and 0.600%
Combined drop at 1.25 times the power      0.634% VDD, 0.635% VSS
Split by level                             tile 0.217% / 0.224%, above it 0.434% / 0.405%
Clock-pin slew at SS                       44.9 ps tile, 48.7 ps top
Scan shift                                 3 tile and 28 top chains (longest 1,548)
Four-state reset                           tile and top pass
Clock-gate rules                           every bench run passes
=========================================  ==============================================

The clean build's netlists, DEFs, LEFs and Liberty views (89 files of
both levels) equal the working build's byte for byte.

7. The ``tool:`` row probed again
=================================

The probe of ``runs/release_1_0.rst``, section 8, was run again on the
final tile of release 1.0's clean run (``tfo_tile_spread``), one thread
in each program, with the pins free and under ``tile_id`` 0. The
figures are those of the earlier probes to the hundredth: the router's
timer reads the rotator path at +79.76 ps free and +24.32 ps under the
constants, the sign-off timer +80.59 ps both ways, so the row stays open
(``runs/excerpts/tool_row_probe_queued.txt``).

8. Pin lists, pictures and hand-off
===================================

``make pin-lists`` and ``make pin-lists-fast`` wrote the new tops' pin
lists from the final layouts of the clean builds (171 pins each, on the
east and west edges), and ``make handoff`` and ``make handoff-fast``
then packed 13 files for each level. Against the manifests of the
earlier clean runs, every file of the tiles has the same SHA-256 but the
GDS (time stamps; ``runs/probes/gds_compare.py`` found 3,919,340 and
4,083,900 records equal) and the SPEF (its ``*DATE`` line alone); the
tops' netlists, abstracts, views, pin lists, GDS and SPEF are new, and
their constraints unchanged. The manifests are in
``runs/excerpts/queued_header_handoff.txt``. The pictures of both final
tops and the maps of the combined drop in ``doc/pictures/`` were drawn
again from the clean builds, with the commands of ``runs/release_1_0.rst``,
section 7, and ``flow/lib/ir_report.py report --map-scale`` at the
frozen designs' worst (0.757% and 0.779%).

9. CI
=====

``make ci`` passed on a fresh clone with an empty home folder twice:
at ``cc8b4e8`` in 28 min 20 s, beside both clean runs' sign-off runs,
and at ``83f128f`` in 16 min 22 s, beside the two runs of section 10 on
the grade, each ending ``ci: every check passed``. The eight directed
ingress reset cases passed in both releases, and both tops' early
checks passed on their new placed DEFs.

10. Release bars and further DRC draws
======================================

``signoff run signoff/tfo_top_straps.toml --release`` ran on release
1.0's clean build after its run and ended ``SIGNOFF PASS`` with 31
checks, its ``record`` check comparing 21 of 21 figures with those that
the whole run wrote. One further DRC draw of the release top, ``--only
drc --seed 1 -j 3``, found 0 violations. ``runs/probes/drc_windows.py``
counted 351 of the top's 1,206 grid places judged by the whole run's
draw, the ``--release`` run's (the same draw) and this one (29.1%); in
each draw one window lay on a place that another window of the same
draw held, as before.

On the grade's clean build one further draw of ``tfo_top_fast_straps``
(``--seed 1``) found 0 violations, and with the whole run's draw 353 of
its 1,224 grid places were judged (28.8%). ``signoff run
signoff/tfo_top_fast_straps.toml --release`` was started there after
the run. It had passed 26 checks, up to ``gatesim``, with its mutant and
DRC checks still running, when the work was landed, so it gave no
verdict and counts as not run.

11. Not run, and open
=====================

About 71% of each new top's DRC windows were not judged by the sign-off
deck. The tiles are unchanged and every tile window was judged before.
``signoff run --release`` has no verdict on the grade's new top
(section 10).
The directed tests run in RTL simulation only, at one phase of
``s_axis_aclk``, and judge the sum of ``dropped``; no case places a
header behind the fourth sample of a window's last group.
