.. =====================================================================
.. tile_first_route.rst
.. Record of the tile's first routed layout and sign-off run
.. =====================================================================

==============================
Tile, first routed layout
==============================

The tile at ``LANES`` 7 was taken from placement through the clock tree,
repair at SS and FF, routing on M2 to M6, fill, GDS, views and the
clock-slew check (``make route-tile gds-tile views-tile
clock-slew-tile``, 4 threads, 8 for detailed routing), and then through
one whole sign-off run (``signoff run signoff/tfo_tile.toml -j 4``,
about 80 minutes).

The tree builder left setup at -93.7 ps and hold at -228.9 ps before
repair, and repair closed both. The flow's figures per stage were as
follows.

=================================  ===============  ===============
Stage                              Setup WNS (SS)   Hold WNS (FF)
=================================  ===============  ===============
Detailed placement                 +26.5 ps         --
Clock tree, before repair          -93.7 ps         -228.9 ps
Clock tree and repair              +23.4 ps         +10.0 ps
Global route and repair            +20.1 ps         +10.2 ps
Routed and extracted               +31.8 ps         +9.3 ps
Sign-off run                       +32.7 ps         +10.0 ps
=================================  ===============  ===============

Global routing had no overflow and used 16% of the capacity; detailed
routing ended with no violation, and the kit's DRC deck found none. The
worst clock-pin slew, measured by ``flow/lib/clock_slew.tcl`` on the
extracted layout, was 47.4 ps at SS, 35.4 ps at TT and 30.0 ps at FF,
against 60 ps. The sign-off run gave these figures::

    placed_cells = 25525
    utilisation_pct = 54.20181985910769
    power_mw = 15.56828738565397
    ir_drop_pct = 0.35628571428571376
    setup_slack_func_SS_ns = 0.032745
    hold_slack_func_FF_ns = 0.010035

It passed lock, design, size, structure, crossings, equiv, rtl,
placement, grid, routing, power, ir, drc, lvs, corners, parasitics,
slack, clocks, constrained and exceptions. It failed these items:

* ``bench``, ``coverage``, ``mutants`` and ``gatesim``: run
  ``reset_core`` still held the old bound of 3 cycles for
  ``m_axis_tvalid`` after ``rst_n``, while the RTL had moved to 8. The
  bench and the interface specification were brought to 8; the tile's
  bench and mutant checks pass since, and gatesim was not run again.
* ``electrical``: four inputs (``bc_param_valid``, ``bc_unload``,
  ``bc_valid``, ``rst_n``) met logic before their port registers with no
  buffer. Input port buffers were added at placement, and electrical
  then passed 13 of 13 in a run of its own.
* ``sdc``: the configuration named no port budget for the tile. The
  budgets derived in the specification (section 5.3) were added.
* ``record``: no row yet in ``runs/signoff.csv``.

Utilization came out at 54%, not 58%, because the tree and repair grew
the area less than the outline's allowance of 1.15; the outline is to
be corrected from this run. The ECO stage read the sign-off parasitics
and found nothing to change at its margin of 0 ps. The whole run was not
repeated after the fixes above.
