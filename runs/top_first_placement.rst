.. =====================================================================
.. top_first_placement.rst
.. Record of the top's first placements
.. =====================================================================

=============================
Top level, first placements
=============================

The first placement of ``tfo_top`` (``make place-top``, 4 threads, the
tile's views from a placed tile) missed setup at SS by 119 ps, and the
paths showed four causes in the RTL rather than in the floorplan.

* ``u_mbist`` drives all five SRAMs, so the placer spread its flops
  between the west and east SRAMs, about 600 um apart. The status ports
  on the west edge then missed by 119 ps (``mbist_fail[3]``) and 92 ps
  (``mbist_done``), and the BIST address missed at the wrappers' input
  registers by 41 to 45 ps.
* The reset synchronizer's test bypass (``test_mode ? rst_n : stage2``)
  was mapped into one OA222 that used ``stage2`` twice, so case analysis
  on ``test_mode`` no longer cut the raw port off. ``rst_n`` reached 709
  endpoints, and its input delay bound them all.
* The functional reset crossed the die from the west synchronizer to the
  surface controller and result transmitter in one cycle.
* The cross-tile compare met by only 19 ps.

The fixes went into the RTL. The surfaces' BIST command and error bits
now hop through a register in each spine stage, and the status ports
have their own register. The synchronizers lost their bypass, because
their second stage is a scan flop and the design has no capture mode, so
``test_mode`` is reserved. The east logic takes its reset from the end
of the spine's reset pipeline. Each spine stage compares its own two
tiles in the cycle the later peak arrives, and the east value in the
next, which adds no cycle to the chain.

The run before the fix was repeated on the same flow and tile views, so
that the two columns of the following table differ only in the RTL.

=========================================  ===============  ===============
At placement, SS, ideal clocks             Before           After
=========================================  ===============  ===============
Setup WNS / TNS                            -63.7 / -144.8   +21.4 / 0
BIST fail flags to port register           -63.7            +357
BIST command into wrappers                 -29.1            +572
Compare node, first cycle                  --               +89 to +140
``rst_n`` endpoints                        709              1
Top cells (tiles aside)                    16,954           17,703
Pass turnaround (bench, cycles)            28               28
=========================================  ===============  ===============

The visible change is that ``m_axis_tvalid`` now falls within 8 cycles
of ``rst_n``, not 3, because the east reset is five registers later; the
interface specification and the bench were changed with it. The clock
tree, routing and hold were not run in either case.
