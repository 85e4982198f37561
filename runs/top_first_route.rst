.. =====================================================================
.. top_first_route.rst
.. Record of the top's first routed layout
.. =====================================================================

=============================
Top level, first routed layout
=============================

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

The whole sign-off run of the top, its IR drop against the top's share
of 1.8%, and the drop across both levels were still running or not
built when this record was written.
