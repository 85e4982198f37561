.. =====================================================================
.. top_first_route.rst
.. Record of the top's first routed layout
.. =====================================================================

==============================
Top level, first routed layout
==============================

The top was taken from placement through its clock trunk and tree,
repair at SS and FF, and routing on M2 to M7 with the tile's routed
views (``make route-top gds-top``). The flow's figures per stage were as
follows.

=================================  ===============  ===============
Stage                              Setup WNS (SS)   Hold WNS (FF)
=================================  ===============  ===============
Detailed placement                 +24.8 ps         --
Clock tree and repair              +12.3 ps         +10.3 ps
Routed and extracted               +46.0 ps         +10.6 ps
=================================  ===============  ===============

The first global route showed 2,846 tracks short on 2,127 gcell edges,
with the tightest area at (458, 86) um in the spine channel at 116%.
The router resolved them: the final congestion report shows no overflow
on any layer, and detailed routing converged from 2,170 violations to
none in six passes::

    [INFO DRT-0199]   Number of violations = 2170.
    [INFO DRT-0199]   Number of violations = 73.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The first whole sign-off run of the top (``signoff run
signoff/tfo_top.toml -j 4``) ended in FAIL. It passed design, coverage,
mutants, size, equiv, rtl, structure, placement, macros, grid, routing,
power (40.8 mW, of which 30.4 mW in the SRAM macros), drc, lvs, corners,
parasitics, clocks, electrical, sdc and constrained. Setup slack was
+62.2 ps at SS and hold +9.9 ps at FF in func and mbist. It failed on:

* ``ir``: ``power.sources: ['M9', 29.014, 2.75] lies on no wire of VDD``.
  The feed points in ``signoff/tfo_top.bumps.toml`` were generated from
  an earlier grid and must be generated again (``make bumps-top``).
* ``slack``: hold in shift, -53.9 ps at SS, from ``rst_n`` into
  ``u_clk_reset_sync.stage1``. The shift constraints now bound the
  asynchronous inputs with a maximum delay and no hold check, as func
  does.
* ``crossings``: 15,430 crossings with no entry. The entries are now
  listed in the configuration with their schemes.
* ``exceptions``: two case-analysis lines of the shift constraints
  without a reason, now given.
* ``bench`` and ``gatesim``: the run read a bench between two edits;
  the ``reset_ingress`` check of the dropped count was later made exact,
  and the SRAM models' fault switch did not find the macro under its
  flattened netlist name, which is fixed. The bench passes every run in
  the sign-off bench check since.
* ``levels``: the tile's only whole run was not a pass; ``record``: no
  row in ``runs/signoff.csv``.

After these fixes, and with the spine placement kept inside its
columns (no cells added while the spine regions are in force), the
second whole run (run 8) gave setup +56.8 ps at SS, hold +10.2 ps at FF
in every mode, skew 22.1 ps and clock-pin slew 45.1 ps at worst. Every
check passed but ``levels`` (the tile's whole run is not a pass) and
``record``. Its IR drop of 0.34% VDD and 0.37% VSS carries no current on
the tile instances; with each tile's own virus power forced in, a
scratch run read 1.21% VDD and 1.20% VSS (``runs/excerpts/top_ir.txt``).
