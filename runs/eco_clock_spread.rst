.. =====================================================================
.. eco_clock_spread.rst
.. Record of the clock-cell spreading ECO on the strapped tile
.. =====================================================================

==========================================
Clock-cell spreading on the strapped tile
==========================================

The strap ECO brought every cell of every instance below the frozen
hot-spot thresholds (``runs/ir_hot_spots.rst``, section 9). Over both
levels the strapped tile reads 0.556% on VDD and 0.564% on VSS, and the
worst cells are now the clock tree's buffers and gates beside the
rotators and the lanes. This ECO moves those cells apart on the routed,
strapped tile. The tree keeps its structure, its cells and its sinks.

1. Cause
========

``flow/tfo_tile/eco/clock_cells.py`` finds the tree from the tile's DEF
as every cell that drives a clock net (261 cells: one root, 44 branch
buffers, 201 leaf buffers and 15 clock gates) and reads each one's
drop in every instance from a combined IR folder. Of the 261, 100 are
at or above 0.8 of a rail's worst in at least one instance. Most lie
at x 48 to 73 um and y 14 to 44 um, where the lane clock gates, the
``clkbuf_0__036xx_`` branch buffers and their leaf buffers stand in
rows 56 to 159. Nine pairs share a row within 4 um (three cells in
row 85 within 1.6 um: ``clkbuf_2_0_0_clk``, ``clkbuf_2_1__f_clk`` and
the tile clock gate ``u_clock_gate.u_icg``), and 36 pairs stand less
than 2 um apart in neighbouring rows. A second group lies at x 2 to
26 um and y 14 to 43 um, among the leaf buffers of ``_03623_``.

Each cell's current reaches the grid along its M1 and M2 rails and up
the V2 to V4 stack under the nearest M5 strap of its net. The combined
analysis gives the rails 46 ohm/um on M2 alone and the stack about
20 ohm, so a BUFx12f (20 uA in the virus window) that shares a rail
segment and its two stacks with other tree cells sees about 2 mV of its
own level's drop, or 0.3% of 0.7 V. Moving such a cell to a row whose
segment carries less current, or nearer a stack, lowers that share.
The part above the tile varies over tens of microns and does not move
with a cell.

2. Method
=========

``flow/tfo_tile/eco/spread_clocks.tcl`` (``make spread-clocks-tile``)
reads the strapped tile and the list, committed with its generator as
``floorplan/eco/tfo_tile_clock_cells.tsv`` beside the frozen tile's
sign-off power (``tfo_tile_power.tsv.gz``), so that the stage rebuilds
from committed files (``make spread-cells-tile`` lists the cells again
from a combined IR folder). It models every rail segment
between two stacks with the sign-off power of each cell on it. Each
listed cell, worst first, is offered every free place within 3 um and
1 to 4 rows of its own, at least 2 um from every other listed cell, and
takes the place with the least modelled drop if that gains at least 10%
over staying. Its old and new place update the model before the next
cell is placed. Fill under the new places is removed, every other cell
is locked, and detailed placement legalizes the moved cells with one
site of padding. A moved buffer whose loads would see more than 48 ps
of slew, and more than before, takes the next larger tree buffer. The
sites left behind are filled again, the nets of the moved cells are
stripped and routed again incrementally, and placement, antennas and
the router's rule check must be clean.

Setup and hold are read with the flow's extraction before and after,
in ``func`` and ``shift`` at SS and FF, with the sixteen pin-constant
sets. The moves, the removed fill and the rerouted nets are written to
``moves.tsv``, ``removed_fill.txt`` and ``rerouted_nets.txt`` beside
the results. The whole stage takes about 35 s on 4 threads.

3. Runs
=======

The first run modelled each rail as held at its stacks and let a cell
move whenever a better place existed. It moved 87 cells and lowered the
worst clock cell to 0.543% VDD, but several moved cells rose instead,
by up to 0.037% (``clkbuf_3_0__f__03623_``, moved into a segment whose
stack already fed two leaf buffers). The stack resistance was then
added to the model, each stack carrying the current of both its
segments, and a move now needs a 10% gain. The second run, kept here,
moved 67 cells (52 BUFx8, 8 BUFx12f, 5 BUFx4, 2 clock gates) by 1.8 um
on average and 3.2 um at most, 1 to 4 rows, removed 111 fill cells,
routed 94 nets again (90 of them clocks) and resized none::

    spread: 67 of 100 cells get a new place (moves.tsv)
    spread: 67 cells moved, 0 resized, 111 fill cells removed, 94 nets routed again, 90 of them clocks
    spread: 0 nets without a wire, 0 antenna violations, 0 rule violations

In both runs the first timing read after the move showed -2,749 ps of
setup at the tile clock gate's enable. Reading the shift constraints
over the functional ones leaves the 3 ns input delay on ``scan_en``,
which the functional file does not set. The script now removes that
delay when it returns to ``func``, and the figures below are read that
way.

4. Results
==========

The combined analysis was run with the spread tile's DEF (``make
combined-ir-eco-top``). The top, the bumps and every cell's power are
those of the frozen design, and the new fill cells are added to the
tile's power table at zero power (``make spread-power-table``). The
following table gives the drop before and after the move.

=============================================  ===========  =================
Figure                                         Strapped     Spread
=============================================  ===========  =================
Worst drop, VDD                                0.556%       0.548%
Worst drop, VSS                                0.564%       0.562%
Worst clock-tree cell, VDD                     0.556%       0.548%
Worst clock-tree cell, VSS                     0.556%       0.545%
Tree cells at 0.445% VDD or 0.451% VSS         100          50
Mean change of the 67 moved cells, VDD, VSS    --           -0.056%, -0.057%
Mean change of the 33 that stayed, VDD, VSS    --           -0.010%, -0.007%
Hot cells at 0.5744% VDD or 0.6053% VSS        0            0
=============================================  ===========  =================

The two thresholds of the fifth row are 0.8 of the strapped tile's
worst, and those of the last row are the frozen design's, pinned.
The hot-spot script finds none at the pinned thresholds::

    hot spots: VDD threshold 0.574 % (pinned, worst 0.548 %), 0 cells in 0 hot spots
    hot spots: VSS threshold 0.605 % (pinned, worst 0.562 %), 0 cells in 0 hot spots

The largest falls were 0.13% VDD and 0.20% VSS
(``clkbuf_leaf_3__03637_``, ``clkbuf_leaf_55__03623_``). Two moved
cells rose, ``clkbuf_leaf_34__03623_`` by 0.037% VSS and
``clkbuf_leaf_2__03624_`` by 0.019% VDD, and the clock gates of lane 1
rose by up to 0.049% VDD because leaf buffers moved into their
segments. The worst VSS cell is still ``_32963_`` in ``u_tile_5``, which
is not a tree cell. The worst VDD cell is ``clkbuf_0__03636_``, which
stayed because no free place within the box gained 10% in the model.
The first run had moved it and read 0.543% there.

Timing, skew and clock slew were read before and after as the
following table shows. Slack and skew come from the flow's extraction,
and clock slew, the worst of ``func`` and ``shift``, from
``flow/lib/clock_slew.tcl`` against 60 ps (``make spread-clock-slew-tile``).

==========================================  ===========  ===========
Figure                                      Strapped     Spread
==========================================  ===========  ===========
Setup WNS, func, SS                         +46.4 ps     +47.5 ps
Setup WNS, func, FF                         +253.5 ps    +250.3 ps
Hold WNS, func, SS                          +16.1 ps     +18.3 ps
Hold WNS, func, FF                          +9.9 ps      +9.9 ps
Setup WNS, shift, SS                        +1768.1 ps   +1761.7 ps
Setup WNS, shift, FF                        +1876.1 ps   +1873.0 ps
Hold WNS, shift, SS                         +16.1 ps     +18.3 ps
Hold WNS, shift, FF                         +9.9 ps      +9.9 ps
Setup skew, func                            184.96 ps    186.87 ps
Hold skew, func                             129.19 ps    130.36 ps
Clock-pin slew, SS                          39.8 ps      39.5 ps
Clock-pin slew, TT                          31.2 ps      31.2 ps
Clock-pin slew, FF                          27.7 ps      28.3 ps
==========================================  ===========  ===========

Both skews are set by the tile clock gate's early clock pin against
``u_ctrl.tile_enable``, and rose by 1.9 ps and 1.2 ps. All sixteen
pin-constant sets pass before and after. Every ``mbist_`` set and every
``func_`` set but ``func_0`` reads the tile's own worst setup slack
(``mbist_1`` and ``mbist_5`` read +45.5 ps after), and hold is +9.9 ps in
every set. ``func_0`` reads +17.5 ps before and +17.7 ps after.

5. Views and sign-off
=====================

``make spread-gds-tile spread-views-tile`` writes the GDS and, in
``build/tfo_tile/spread/views/``, the abstract and the timing views at
SS, TT and FF, each corner in a session of its own.
``signoff/tfo_tile_spread.toml`` keeps logic, pins, pin order, outline
and placement of the strapped tile, except the 67 moved cells, and
leaves the base layers out, since cells and fill under the routes
change. Its goal holds the tile's own drop at 0.24%, the strapped
tile's 0.239% rounded up, because the tile's own worst VDD cell, the
root buffer ``clkbuf_0__03627_``, found no better place and stays.
A first check also listed the fill under ``except`` and failed,
because the placement check leaves fill out and that entry matched no
change::

    fail listed: 1 frozen.except names that match no change: FILLER_*

Without that entry the frozen check passed, and the placement and
routing checks passed as well::

    PASS  placement    4 of 4 items passed, 22 s
    PASS  routing      6 of 6 items passed, 202 s
    PASS  frozen       6 of 6 items passed, 106 s

6. Whole sign-off run
=====================

The whole run of ``tfo_tile_spread`` ended ``SIGNOFF PASS`` with 28
checks, in 53 min at commit ``bb5cb13`` with ``--record``
(``runs/excerpts/tile_spread_signoff.txt``). The frozen check found no
change of logic, pins, pin order, outline or placement beyond the 67
listed cells, and no cell added, removed or resized (108 nets routed
again, fill left out). Setup read +59.1 ps at SS and hold +9.8 ps at FF,
the shift setup +1,788.6 ps, power 15.14 mW, and DRC, LVS, the gate-level
runs and the equivalence proof passed::

    ir: drop/VDD 0.23686 % (at most 0.6), 1.66 mV at clkbuf_0__03627_ (63.396, 44.01)
    ir: drop/VSS 0.21443 % (at most 0.6), 1.5 mV at u_ranker.results[27]$_DFFE_PP_ (113.913, 29.7)
    goals: ir_drop_pct 0.23686 (at most 0.24)
    frozen figures: cells_added=0, cells_removed=0, cells_resized=0, cells_moved=67, nets_rerouted=108
    SIGNOFF PASS tfo_tile_spread: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

The drop at every one of the 261 tree cells, in its worst instance,
is listed in ``runs/excerpts/clock_cells_drop.tsv`` for the strapped
tile, the spread tile and the final layouts (``clock_cells.py --all``
on each analysis, joined by ``flow/tfo_tile/eco/clock_compare.py``,
which fails when the tables list other cells). The worst tree cell
reads 0.556% VDD and 0.556% VSS with the strapped tile, 0.548% and
0.545% with the spread tile, and 0.504% and 0.500% on the final layouts
with the top's straps.

The tile's own drop fell from 0.239% to 0.237% on VDD and from 0.234%
to 0.214% on VSS against the strapped tile. The mutant check gave 28 of
30 and 20 of 20 with the survivors 28 and 30 (``runs/mutants.rst``).

7. Not run or not checked
=========================

* The cell power of the analysis before the run is the frozen tile's.
  The figures over both levels on the final layouts, with this run's
  power, are in ``runs/eco_top_straps.rst``.
* Mode ``mbist`` is timed at the tile only through the pin-constant
  sets.
* The root buffer ``clkbuf_0__03627_``, the tile's own worst VDD cell,
  found no place that gained 10% in the model and stays.
