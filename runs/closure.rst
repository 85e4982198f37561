.. =====================================================================
.. closure.rst
.. Record of flat-timing closure and the frozen design
.. =====================================================================

===========================================
Closure: flat timing and the frozen design
===========================================

1. Flat timing under the top's pin constants
=============================================

Flat timing of runs 9 and 10 (``runs/second_pass.rst``, section 6) read
-9.5 ps in mode ``mbist`` at SS and +13.0 ps in ``func``, where the
tile's own run read +38.1 ps. The worst path ran in ``u_tile_2`` from
``tile_id_q[1]`` through the 16 x 4 product and the adder of
``f0 + (2t + k) fs`` to ``g_rotator[1].u_rotator.frequency[13]``.

1.1 Mechanism
-------------

The same path was timed in one flat session per mode at SS with the
router's timer, and each arc was read back with ``report_dcalc``. Both
modes show the same cells, loads and input slews, and the same table
values, so no other Liberty arc was picked for these cells. What
differs is a term that the router's timer adds where it takes the
inputs of a gate to carry one signal, and so to switch together. Its
analysis carries constants through registers whose next state is
constant: the strapped ``tile_id`` makes ``tile_id_q`` constant, and
in ``mbist`` the reset that BIST holds makes every reset register of
the spine and the tile constant as well. The product and adder then
collapse so that several inputs of one gate carry the same bit of
``fs``. The timing graph itself still times ``tile_id_q`` as a launch
point, since no constant crosses a register there. The following table
gives the delays of the cells that changed, in ps.

============  =============  ===========  ======  =======  =============  ========
Instance      Cell           Arc          func    mbist    Joint term     Sign-off
============  =============  ===========  ======  =======  =============  ========
``_44976_``   FAx1 (L)       CI to SN     76.40   81.05    3.4 to 4.4     76.36
``_45029_``   AO21x1 (SL)    A1 to Y      23.29   30.67    7.02           23.29
``_45065_``   OA332x1 (L)    C2 to Y      38.77   50.88    11.4 to 13.2   38.76
``_45087_``   MAJx2 (L)      A to Y       31.82   47.39    14.84, 14.95   31.75
``_45088_``   MAJx2 (L)      A to Y       36.13   52.87    15.80, 15.89   36.13
``_45089_``   FAx1 (R)       CI to CON    40.44   54.08    12.7 to 13.7   40.43
============  =============  ===========  ======  =======  =============  ========

The joint terms are those that ``report_dcalc`` printed for each rise
and fall arc (several for a cell with conditional arcs) in ``mbist``.
The six cells add 71.0 ps, the whole of the difference between the
modes. With the joint term turned off (the router's switch is named in
``tools/README.rst``, section 4) the worst path inside the tiles read
+38.1 ps in both modes, exactly the tile's own figure, so nothing else
separates flat timing from the tile's own run. The OA332 takes more of its conditional arcs in
``mbist`` (the sequential constants leave more of its ``when``
conditions open), which adds about 0.1 ps of table delay.

The sign-off timer has no such term. Flat timing of the same netlists
and parasitics in it (OpenSTA) read the same path at +74.0 ps in both
modes, with the table delays of the last column. Neither level's
sign-off run can therefore show this class of miss. It is listed in
``signoff/pending`` with a reason that begins with ``tool:``, and the
tile flow's timing under the top's pin constants and the flat timing
script stand in for it.

1.2 Fix
-------

The tile is now timed and repaired under every set of constants that
the top puts on its pins (``flow/lib/pin_constants.tcl``, sets in
``PIN_CONSTANT_SETS`` of ``flow/tfo_tile/config.mk``). There are
sixteen sets: ``tile_id`` 0 to 7 with ``scan_en`` 0 (``func``), and the
same with ``rst_n`` and the spine's reset broadcast strobes
(``bc_valid``, ``bc_first``, ``bc_last``, ``bc_chip_valid``,
``bc_param_valid``, ``bc_unload``) held at 0 (``mbist``). Mode
``shift`` runs at 5 ns and is left to flat timing. The tree and the
global-route stages repair setup under each set in turn, with a margin
of 30 ps, and hold where a set misses it. The routed stage reports each
set on extracted parasitics. The tile's own run, with its pins free, is
unchanged.

The first trial repaired with the flow's 10 ps margin. The set
``func_0`` then lost 15 ps from global to detailed routes and read
-5.0 ps after routing, while every other set and the free tile gained,
so the margin of the sets was raised to 30 ps. The following table
gives the routed tile (run 11) under each set, from the route stage's
report.

==================  ============  ==========
Set                 Setup WNS     Hold WNS
==================  ============  ==========
pins free           +46.5 ps      +9.9 ps
``func_0``          +16.5 ps      +9.9 ps
``func_1`` to 7     +46.5 ps      +9.9 ps
``mbist_0`` to 7    +44.5 ps      +9.9 ps
==================  ============  ==========

Setup is now worst for ``tile_id`` 0, whose rotators multiply ``fs``
by 0 and 1, so most of the product collapses. The repair took the
share of SLVT cells from 13.0% to 16.6% and added 169 cells (25,743).
Flat timing of the flow's own netlists and parasitics at SS, before
the whole runs, read +16.5 ps in ``func``, +26.4 ps in ``mbist`` and
+140.9 ps in ``shift``.

2. Test-mode input removed
==========================

``test_mode`` entered the top, ran through every spine stage into every
tile and was read by no logic. It is removed from both levels, the
tile's pin order, the constraints, the sign-off configurations and the
interface specification. The reason is given in the specification
(section 6). The tile has 146 ports and the top 171.

3. Whole runs of the frozen design
==================================

Both levels were run whole with ``--record`` at commit ``99a5fbd``
(RTL, constraints and layout of runs 11 and 12, and the testbench with
the directly driven tile of ``runs/mutants.rst``), side by side, each
with ``-j 4``. The figures are in ``runs/signoff.csv`` and the excerpts
in ``runs/excerpts/tile_signoff.txt`` and ``top_signoff.txt``. An
earlier whole run of the tile at commit ``c4e68fb``, before the bench
change, also ended ``SIGNOFF PASS`` with the same figures.

=========================  =====================  =====================
Figure                     ``tfo_tile`` (run 11)  ``tfo_top`` (run 12)
=========================  =====================  =====================
Verdict                    PASS, 27 checks        PASS, 29 checks
Setup, SS                  +59.2 ps               +51.5 ps
Hold, FF                   +9.8 ps                +8.6 ps
Die area (goal)            6,877 um2 (6,880)      116,548 um2 (116,600)
Power, virus window, TT    15.11 mW               161.65 mW
IR drop VDD / VSS          0.305% / 0.330%        0.989% / 1.187%
IR limit                   0.6%                   1.8%
Mutants, all / control     28/30, 20/20           29/30, 19/20
Run time                   62 min                 104 min
=========================  =====================  =====================

The top's power counts each tile at its own run's power. Both levels
passed DRC, LVS, routing, equivalence, gate-level simulation of the
final netlists and the top's level check on the tile's run.

4. Flat timing before and after
===============================

Flat timing (``make flat-timing-top``) read the netlists and parasitics
of the two whole runs, one mode and corner a session. The following
table gives the worst setup and hold slack in ps, before (runs 9 and
10) and after (runs 11 and 12).

=====  ======  =============  =============  ============  ============
Mode   Corner  Setup before   Setup after    Hold before   Hold after
=====  ======  =============  =============  ============  ============
func   SS      +13.0          +23.5          +26.5         +15.7
func   TT      +220.6         +202.1         +15.3         +11.5
func   FF      +293.4         +281.5         +9.6          +8.6
shift  SS      +129.9         +140.9         +26.5         +15.7
shift  TT      +345.4         +353.6         +15.3         +11.5
shift  FF      +466.6         +472.9         +9.6          +8.6
mbist  SS      **-9.5**       +30.7          +26.5         +15.7
mbist  TT      +220.6         +202.1         +15.3         +11.5
mbist  FF      +293.4         +281.5         +9.6          +8.6
=====  ======  =============  =============  ============  ============

Every mode passes at every corner. The worst flat path at SS in
``func`` now runs inside ``u_tile_0`` from ``param_sel_q[1]`` to a
rotator's frequency register, and in ``mbist`` from ``first_pipe[5]``
to a lane accumulator. Hold inside the tiles reads +9.8 ps at FF, the
tile's own figure, the worst hold path (+8.6 ps) is the top's own, and
no hold path across the boundary came among the 2,590 worst. The clock-pin slew script read 39.1 ps in the
tile and 47.2 ps at the top, at SS, against 60 ps.

5. Scan, reset and combined IR
==============================

Scan shift through every chain and the four-state reset simulations of
the synthesized and routed netlists pass at both levels
(``runs/excerpts/verify.txt``). The combined drop over both levels is
0.718% on VDD and 0.757% on VSS against 2.4%
(``runs/excerpts/combined_ir.txt``); its hot spots and the strap ECO
are recorded in ``runs/ir_hot_spots.rst``, section 9.

6. RTL freeze
=============

The removal of ``test_mode`` changed the RTL, so RTL freeze is declared
again, from commit ``d555247``, with the tile outline (115.776 x
59.4 um) and the top's die (664.09 x 175.50 um) unchanged.

7. Not run or open
==================

* The sign-off timer has no model of gate inputs that switch together,
  so neither level's sign-off shows the class of miss of section 1
  (``signoff/pending``). The tile flow's sets and flat timing stand in.
* Mode ``shift`` is not among the tile flow's pin-constant sets. It runs
  at 5 ns, and flat timing covers it with +140.9 ps.
* Four mutants survive with the arguments of ``runs/mutants.rst``.
* The make target ``signoff`` was not run in one piece from a clean
  checkout. Each of its steps was run on the build of the working
  checkout, whose committed files rebuild the same netlists, routed DEFs
  and views, and the two whole runs ran from clean worktrees of the
  commit named above.
