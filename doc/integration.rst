.. =====================================================================
.. integration.rst
.. Integration datasheet of the TFO estimator
.. =====================================================================

===============================
TFO Estimator Integration Notes
===============================

1. Design
=========

``tfo_top`` is one uplink timing and frequency offset estimator, built
in ASAP7 for a main clock of 1.06 GHz at SS (0.63 V, 100 C). The SoC
places it as a hard macro, once for each estimator. It holds eight
instances of the hardened tile ``tfo_tile`` (``u_tile_0`` to
``u_tile_7``), all five SRAMs, the ingress and result streams and the
pass sequencer. Packets, results and the outcome of every request are
defined in the TFO Estimator Interface Specification, and the floorplan
and clocking in the TFO Estimator Specification.

The two levels are summarized in the following table.

==============  ======================  ===============  =========================
Level           Size (um)               Signal pins      Routing layers
==============  ======================  ===============  =========================
``tfo_top``     664.09 x 175.50         west and east    M2 to M7 signals,
                                        edges, M6        M8 and M9 power only
``tfo_tile``    115.776 x 59.4          south edge, M5   M2 to M6
==============  ======================  ===============  =========================

The abstract of ``tfo_top`` blocks every layer over the whole die, so
no SoC wire may cross the instance. Inside the top, the upper row of
tiles is placed R0 and the lower row MX, so that every tile's pins face
the spine channel between the rows.

2. Ports
========

The ports of ``tfo_top`` are listed in the following table. Every
signal pin is on M6, and the position of each pin is given in
``floorplan/tfo_top_pins.txt``, which is generated from the routed DEF.
``N`` is the number of scan chains, 28.

=====================  =====  =====  ====  =============  ====================================
Port                   Dir    Width  Edge  Clock          Function
=====================  =====  =====  ====  =============  ====================================
``s_axis_aclk``        in     1      west  --             ingress clock, 122.88 MHz
``s_axis_aresetn``     in     1      west  async          ingress reset, active low
``s_axis_tdata``       in     32     west  s_axis_aclk    ingress data
``s_axis_tvalid``      in     1      west  s_axis_aclk    ingress valid
``s_axis_tready``      out    1      west  s_axis_aclk    ingress ready
``s_axis_tlast``       in     1      west  s_axis_aclk    last word of an ingress packet
``clk``                in     1      west  --             main clock, 1.06 GHz
``rst_n``              in     1      west  async          main reset, active low
``scan_en``            in     1      west  static         scan shift enable
``scan_in``            in     N      west  clk / aclk     scan chain inputs
``scan_out``           out    N      west  clk / aclk     scan chain outputs
``mbist_en``           in     1      west  async          memory BIST mode, level
``mbist_start``        in     1      west  async          BIST start, rising edge
``mbist_done``         out    1      west  clk            BIST complete
``mbist_fail``         out    5      west  clk            BIST fail, one bit a memory
``m_axis_tdata``       out    64     east  clk            result data
``m_axis_tvalid``      out    1      east  clk            result valid
``m_axis_tready``      in     1      east  clk            result ready
``m_axis_tlast``       out    1      east  clk            last word of a result packet
``VDD``, ``VSS``       inout  1      --    --             supply, M9 straps (section 9)
=====================  =====  =====  ====  =============  ====================================

``clk`` enters on the west edge level with the spine, where the top's
clock trunk starts. Both streams follow the AXI4-Stream protocol. The
tile's signal pins lie on its south edge on M5, in the spine order of
``floorplan/tile_pin_order.txt``, and ``floorplan/tfo_tile_pins.txt``
gives their positions.

3. Clocks
=========

The clocks are given in the following table. They are asynchronous to
each other in every mode.

===============  ==========  ========  ======================
Clock            Frequency   Period    Modes
===============  ==========  ========  ======================
``clk``          1.06 GHz    943.4 ps  ``func``, ``mbist``
``s_axis_aclk``  122.88 MHz  8.138 ns  ``func``, ``mbist``
both ports       200 MHz     5 ns      ``shift``
===============  ==========  ========  ======================

Timing was signed off with an uncertainty of 28 ps for setup and 8 ps
for hold on every clock, and with 5% OCV. The worst slack of each
level's last whole run is ``setup_slack_ns`` and ``hold_slack_ns`` in
``runs/signoff.csv``. The SRAM cells take a derate
of 10% because their views are typical only. The Liberty views of the
top count every arc from its clock pin, so they include the top's own
clock insertion delay.

4. Resets
=========

Both resets are asynchronous and active low. Each passes a two-stage
synchronizer in its own domain, and every flip-flop behind it has a
synchronous reset or none. Both clocks must therefore run while either
reset is low. The minimum low times are given in the following table.

==================  ==========================================  =========================
Reset               Minimum low time                            Clears
==================  ==========================================  =========================
``rst_n``           64 ``clk`` cycles and 8 ``s_axis_aclk``     ``clk`` domain and the
                    cycles                                      ingress FIFO
``s_axis_aresetn``  8 ``s_axis_aclk`` cycles and 64 ``clk``     ingress domain and the
                    cycles                                      ingress FIFO
==================  ==========================================  =========================

``rst_n`` keeps the references, since no reset clears the SRAMs.
``s_axis_aresetn`` aborts the packet being received and empties the
ingress FIFO, and every packet with a word there counts as dropped. The
source must begin a new packet after it. ``s_axis_tready`` stays low while
either domain is in reset and for at most 16 ``s_axis_aclk`` cycles
after, and ``m_axis_tvalid`` stays low while the ``clk`` domain is in
reset. The bounds around each reset edge are given in section 6 of the
interface specification.

5. Modes
========

The three modes and the inputs that select them are given in the
following table. Each mode has its own constraints file.

=========  ===========  ============  ========================  =================================
Mode       ``scan_en``  ``mbist_en``  Clocks                    Constraints
=========  ===========  ============  ========================  =================================
``func``   0            0             ``clk``, ``s_axis_aclk``  ``constraints/tfo_top.func.sdc``
``shift``  1            --            both ports at 200 MHz     ``constraints/tfo_top.shift.sdc``
``mbist``  0            1             ``clk``, ``s_axis_aclk``  ``constraints/tfo_top.mbist.sdc``
=========  ===========  ============  ========================  =================================

``scan_en`` is a static input. It is buffered to every tile and spine
stage and never registered, and each mode's constraints hold it by case
analysis, so it must be changed only while the clocks are stopped. In
``shift`` the constraints leave ``mbist_en`` free, because ``scan_en``
selects the scan input of every flip-flop, the synchronizers included.
``mbist_en`` is a level that is synchronized in each domain, and while
it is high the functional logic of both domains is held in reset.

6. Scan
=======

Scan is full, with ``SDFHx1`` flip-flops stitched by location. This
flip-flop has only an inverting output, so the data at ``scan_out`` is
the loaded data inverted once for each flip-flop that it passed. Each
chain holds one clock domain and at most about 2,000 flip-flops, and a
load of 2,000 flip-flops takes 10 us at 200 MHz. The chains are
assigned as the following table shows.

=====================  ===============  =====================================
Chains                 Clock            Flip-flops
=====================  ===============  =====================================
0 to 23                ``clk``          tile ``t`` owns chains ``3t`` to
                                        ``3t+2``, straight to the top's ports
24 to 26               ``clk``          top's own ``clk`` domain
27                     ``s_axis_aclk``  ingress domain
=====================  ===============  =====================================

The length and polarity of every chain are printed by the scan shift
simulation of the routed netlists (``make scan-sim-top``), one line a
chain.

7. Memory BIST
==============

``tfo_mbist`` runs March C- at speed on ``clk`` on all five SRAMs at
once. Its elements are up w0, up r0 w1, up r1 w0, down r0 w1, down r1
w0 and up r0, with words of all zeros and all ones, over 2,048
addresses. The 256-word memories take the first 256 addresses of each
element. A run is made as follows:

#. Run both clocks, with both resets released and ``scan_en`` low.
#. Raise ``mbist_en`` and hold it high. Jobs, windows and results are
   lost, and both streams stop.
#. Raise ``mbist_start``. It passes a two-stage synchronizer, and only a
   rising edge seen while the synchronized ``mbist_en`` is high starts
   a run. The testbench raises it at least 8 ``clk`` cycles after
   ``mbist_en`` and holds it high for 16 ``clk`` cycles.
#. Wait for ``mbist_done``. March C- takes 20,480 ``clk`` cycles (about
   19.3 us), and the controller then waits 16 cycles for the surface
   reads still in the spine, so ``mbist_done`` rises about 20,500
   cycles after the start.
#. Read ``mbist_fail`` while ``mbist_done`` is high. Both hold until
   ``mbist_en`` falls or a new run starts.
#. Lower ``mbist_en``, and load the references again before the next
   job, because BIST overwrites every SRAM.

The fail bits are assigned as the following table shows.

=====  ==================  ======================
Bit    Memory              Macro
=====  ==================  ======================
0      ``u_capture_0``     ``fakeram7_2048x39``
1      ``u_capture_1``     ``fakeram7_2048x39``
2      ``u_reference``     ``fakeram_256x128``
3      ``u_surface_0``     ``fakeram_256x128``
4      ``u_surface_1``     ``fakeram_256x128``
=====  ==================  ======================

8. Port budgets
===============

The budgets of the top's ports are given in the following table. Each
is the delay outside ``tfo_top``, counted from the mean arrival of its
clock at the top's own registers. Every minimum is 0. Inputs are driven
by ``BUFx2_ASAP7_75t_R`` and outputs are loaded with 4 fF.

=====================================  ===============  =============  ===========  ============
Ports                                  Clock            Modes          Input max    Output max
=====================================  ===============  =============  ===========  ============
``s_axis_tdata``, ``tvalid``,          ``s_axis_aclk``  func, mbist    3.7 ns
``tlast``
``s_axis_tready``                      ``s_axis_aclk``  func, mbist                 3.7 ns
``m_axis_tdata``, ``tvalid``,          ``clk``          func, mbist                 380 ps
``tlast``
``m_axis_tready``                      ``clk``          func, mbist    380 ps
``mbist_done``, ``mbist_fail``         ``clk``          func, mbist                 40% (377 ps)
``scan_in``, ``scan_out``,             ``clk``          func, mbist    hold only    hold only
chains 0 to 26
``scan_in[27]``, ``scan_out[27]``      ``s_axis_aclk``  func, mbist    hold only    hold only
every data and scan port               both, 5 ns       shift          40% (2 ns)   40% (2 ns)
=====================================  ===============  =============  ===========  ============

The scan ports carry no data outside ``shift``, so their setup checks
are dropped there and only hold is timed. ``rst_n``,
``s_axis_aresetn`` and ``mbist_start`` have no budget, since each
enters a synchronizer. Inside the top their wires to the first stage
are held within one ``clk`` period, so that a reset edge reaches every
synchronizer of its domain in the same cycle.

Every port of ``tfo_tile`` is driven or received by a register of the
top's spine, and the top takes 60% of the period on each side. The
tile's budgets are given in the following table, in ps, counted from
the mean clock arrival at the tile's registers. Tile outputs are held
to a 100 ps transition.

==================================  ==========  ==========  ==========  ==========
Ports                               Input max   Input min   Output max  Output min
==================================  ==========  ==========  ==========  ==========
every data and scan port (func)     566         20          566         0
every data and scan port (shift)    3000        20          3000        0
``scan_en`` (every mode)            not timed   --          --          --
==================================  ==========  ==========  ==========  ==========

9. Power
========

9.1 Supply pins and bumps
-------------------------

The supply pins of both levels are given in the following table.

============  ================  ======  ==========================================
Level         Pins              Layer   Shapes
============  ================  ======  ==========================================
``tfo_top``   ``VDD``, ``VSS``  M9      straps across the full height of the
                                        die, VDD and VSS alternating
``tfo_tile``  ``VDD``, ``VSS``  M6      11 straps of each net across the whole
                                        tile, and 8 shorter ones of each net
                                        over its hot regions, all reached from
                                        the top's M7 straps
============  ================  ======  ==========================================

The tile's shorter straps come from its strap stage (``make
eco-ir-tile``), which adds M5 and M6 straps over the places where the
drop of either level peaks and makes the new M6 straps part of the
supply pins. The top's strap stage (``make eco-straps-top``) places
M7-M6 vias at every crossing of a top M7 strap with a tile M6 pin shape,
and extra M7 straps, at half the pitch, over the regions of each
instance where the drop above the tile peaks. A level above that
places the tile anew must do the same: every M6 pin shape of the tile
must be reached by vias from above.

The IR analysis assumes VDD and VSS bumps in a checkerboard at 50 um
pitch over the whole top, 52 bumps in all, so that bumps of one rail
stand 71 um apart. Each bump is a pad of 20 um, modelled as feed points
2.5 um apart on the M9 straps of its own net under the pad. The points
are listed in ``signoff/tfo_top.bumps.toml``, which
``flow/tfo_top/bumps.py`` writes from the top's grid. The SoC's bumps
must land on the same positions over each instance, or the top's IR
analysis must be repeated with the SoC's positions.

9.2 IR drop share
-----------------

Static drop must stay within 3% per rail at 1.25 times the power-virus
power, which is 2.4% at the virus power that is analyzed. The drops of
the two levels add, and the limit is shared as the following table
shows. The budget starts at the bumps, so drop in the package and on
the board is outside it.

=============  =======  ======================  ==================================
Analysis       Limit    From                    To
=============  =======  ======================  ==================================
tile           0.6%     tile M6 pins            every tile cell
top            1.8%     bumps                   tile M6 pins and the top's cells
both levels    2.4%     bumps                   every cell of every instance
=============  =======  ======================  ==================================

Power is taken over the power window of the ``workload`` run
(``virus_start_ns`` to ``virus_end_ns``). The power of each level over
that window is ``power_mw`` in ``runs/signoff.csv``, per instance for
the tile and with its eight tiles and SRAMs for the top. The drops of
the final layouts are given in the following table, from the whole runs
of ``tfo_tile_spread`` and ``tfo_top_straps`` in the clean sign-off run
of release 1.0 (``runs/queued_header.rst``) and the combined IR script
on them.

=======================================  ==========  ==========  ==========
Analysis                                 VDD         VSS         Limit
=======================================  ==========  ==========  ==========
tile, from its M6 pins                   0.237%      0.214%      0.6%
top, from the bumps                      0.616%      0.604%      1.8%
both levels, from the bumps              0.504%      0.508%      2.4%
both levels, 1.25 times the virus power  0.630%      0.635%      3%
=======================================  ==========  ==========  ==========

10. SRAM estimates
==================

The five SRAMs are the kit's ``fakeram`` macros, which come with an
abstract LEF and a typical-only Liberty view and no layout. The figures
in the following table therefore rest on estimates.

====================  ==========================  ==============  ===========  =========================
Macro                 Instances                   Size (um)       Power        Models used
====================  ==========================  ==============  ===========  =========================
``fakeram7_2048x39``  ``u_capture_0``,            20.33 x 166.6   4 mW each    kit LEF and typical
                      ``u_capture_1``                                          Liberty, project's
                                                                               simulation model
``fakeram_256x128``   ``u_reference``,            16.72 x 84.0    2.5 mW each  kit LEF and typical
                      ``u_surface_0``,                                         Liberty, project's
                      ``u_surface_1``                                          simulation model
====================  ==========================  ==============  ===========  =========================

The 15.5 mW of the five SRAMs enters every IR figure, so every drop is
an estimate. Timing on SRAM paths uses the typical view at every corner
with the 10% derate of section 3, and is an estimate too. The
simulation models are the project's own (``tb/sram/``) and carry a
fault that the testbench can switch on. The GDS of the top holds each
SRAM as an empty cell, and the SoC must merge the real macro layouts.

11. Hand-off files
==================

``make handoff`` packs each level into ``build/handoff/LEVEL/``, with
the files in the following table. The files are those of the final
layouts, after every ECO stage (``build/tfo_tile/spread/`` and
``build/tfo_top/straps/``), with the whole sign-off runs of their
configurations ``tfo_tile_spread`` and ``tfo_top_straps``. It is run
after ``make signoff`` and ``make eco-straps-views-top``, and builds
nothing itself. It fails when a file is
missing, when a view is older than the database it was written from,
when a sign-off run did not read exactly the layout, views and
constraints being packed, or when a pin list differs from the
committed one.

======================  ==================================================  =========================
File                    Content                                             Source
======================  ==================================================  =========================
``LEVEL.gds``           layout, the tiles merged into the top               final layout
``LEVEL.lef``           abstract, every layer blocked but the pins          ``spread-views-tile``,
                                                                            ``eco-straps-views-top``
``LEVEL_ss.lib``,       timing view of each corner, each written alone      ``spread-views-tile``,
``_tt.lib``,            from the ``func`` constraints without driving       ``eco-straps-views-top``
``_ff.lib``             cells, with scan and BIST arcs kept
``LEVEL.v``             routed netlist without fill and tap cells           final layout
``LEVEL_SS.spef``,      parasitics of each corner                           whole sign-off run
``_TT.spef``,
``_FF.spef``
``LEVEL.MODE.sdc``      constraints of each mode (tile: ``func``,           ``constraints/``
                        ``shift``; top: ``func``, ``shift``, ``mbist``)
``LEVEL_pins.txt``      signal pins with edge, layer and position           ``make pin-lists``
``MANIFEST.txt``        size and sha256 of every file, its source, the      ``make handoff``
                        checkout's commit and the sign-off run's verdict
======================  ==================================================  =========================

``make pin-lists`` writes ``floorplan/tfo_tile_pins.txt`` and
``floorplan/tfo_top_pins.txt`` from the routed DEFs, and fails when the
tile's pins leave the order of ``floorplan/tile_pin_order.txt``.

12. 1.2 GHz grade
=================

12.1 Differences from release 1.0
---------------------------------

The 1.2 GHz grade, release 1.1, is the same estimator with ``clk`` at
833.3 ps at SS (TFO Estimator Specification, section 12). Its RTL is
selected by the define ``TFO_GRADE_FAST`` and its sign-off configurations are
``tfo_tile_fast`` and ``tfo_top_fast``. The items in which it differs
from release 1.0 are given in the following table.

===================================  ==========================  ==========================
Item                                 Release 1.0                 1.2 GHz grade
===================================  ==========================  ==========================
``clk`` at SS                        1.06 GHz, 943.4 ps          1.2 GHz, 833.3 ps
``tfo_tile`` outline (um)            115.776 x 59.4              118.8 x 61.02
``tfo_top`` die (um)                 664.09 x 175.50             676.188 x 175.50
Bumps over the top                   52                          56
Tile ports, input and output max     566 ps                      500 ps
(``func``)
``mbist_done``, ``mbist_fail``       40% (377 ps)                40% (333 ps)
output max
Compare chain at the top             4 cycles                    5 cycles
Pass turnaround, measured            28 cycles                   29 cycles
March C- run                         19.3 us                     17.1 us
Virus case                           ``tests/cases``, one        ``tests/cases_fast``, one
                                     coarse and one fine pass,   coarse pass, 19,865
                                     19,762 cycles               cycles
Power over the virus window, TT      15.14 mW tile,              18.33 mW tile,
                                     161.95 mW top               191.39 mW top
``fs`` word at the tile              by ``bc_first``             one cycle before
                                                                 ``bc_first``
===================================  ==========================  ==========================

The tile keeps its 15-cycle peak latency after its input register, so
``rt_peak_valid`` still rises within the 16 cycles of section 5.1 of
the interface specification. Each spine stage registers its tiles'
peaks, which adds the one cycle on the compare chain, and the turnaround
stays well within the bound of 40 cycles. The result stream has a skid
register, so that ``m_axis_tready`` drives only the output registers.
The AXI4-Stream protocol and the budgets of the stream ports are
unchanged. The ``fs`` rule of section 5.1 of the interface
specification concerns only a level that drives the tile itself. The
grade's top sends ``fs`` three cycles ahead of a pass's first sample.

The virus case keeps every hypothesis live, with full-scale random
samples and a reference that changes sign every chip. It has a single
coarse pass, because a second pass would take the run over 20,000
cycles at 833.3 ps, and the power window is that pass. The tile's power
is given per instance, and the top's with its eight tiles and SRAMs.
The grade's power figures come from the whole runs of its final
layouts, ``tfo_tile_fast_spread`` and ``tfo_top_fast_straps``, in the
clean run of ``make signoff-fast`` that signed off release 1.1
(``runs/release_1_1.rst``); they equal those of the grade's earlier
run (``runs/grade_eco.rst``).

12.2 What stays the same
------------------------

The ports, their widths, edges and layers are those of section 2, and
the tile's pins keep the spine order of ``floorplan/tile_pin_order.txt``.
Pin positions follow the grade's larger outlines. They are listed in
``floorplan/tfo_tile_fast_pins.txt`` and ``floorplan/tfo_top_fast_pins.txt``,
and the top's pins lie in an order of their own along each edge. The
packets and results of the interface specification, the clocks other
than ``clk``, the resets and their minimum lengths in cycles, the three
modes, the 28 scan chains and their assignment, and the memory BIST
procedure and fail bits are as in sections 3 to 7. The March C- run
still takes 20,480 ``clk`` cycles.

The supplies are as in section 9.1. The tile's supply pins are M6
straps over the whole tile and the top's are M9 straps. The bumps form
the same checkerboard at 50 um pitch with pads of 20 um, and their
feed points are listed in ``signoff/tfo_top_fast.bumps.toml``, which
``make bumps-top-fast`` writes from the grade's floorplan. The drop
limits and their split by level are those of section 9.2. The SRAM
estimates of section 10 apply unchanged.

12.3 IR drop
------------

The drops of the final grade are given in the following table, from the
whole runs ``tfo_tile_fast_spread`` and ``tfo_top_fast_straps`` and the
combined IR script on them. As in release 1.0 the final tile has its
strap stage's M5 and M6 straps over its hot spots, the new M6 straps
among its supply pins (25 VDD and 24 VSS pin shapes), and its clock
cells moved off crowded rails, and the top has M7 straps with V6 and V7
arrays over every tile (``runs/grade_eco.rst``).

=======================================  ==========  ==========  ==========
Analysis                                 VDD         VSS         Limit
=======================================  ==========  ==========  ==========
tile, from its M6 pins                   0.217%      0.224%      0.6%
top, from the bumps                      0.614%      0.553%      1.8%
both levels, from the bumps              0.507%      0.508%      2.4%
both levels, 1.25 times the virus power  0.634%      0.635%      3%
=======================================  ==========  ==========  ==========

The top's worst clock-pin slew in the final grade is 48.7 ps at SS.

12.4 Hand-off files
-------------------

``make handoff-fast`` packs each level of the grade into
``build/handoff_fast/LEVEL/``, with the files and checks of section 11.
The layouts are the grade's final ones, after its ECO stages
(``build/tfo_tile_fast/spread/`` and ``build/tfo_top_fast/straps/``,
each with its ``views/`` folder), and the parasitics come from the whole
sign-off runs ``tfo_tile_fast_spread`` and ``tfo_top_fast_straps``. The
names that differ from release 1.0 are given in the following table.
The grade's tile is timed in ``shift`` by the release tile's own file.

=============  =================================  ======================================
Level          Constraints                        Pin list
=============  =================================  ======================================
``tfo_tile``   ``tfo_tile_fast.func.sdc``,        ``tfo_tile_fast_pins.txt``
               ``tfo_tile.shift.sdc``
``tfo_top``    ``tfo_top_fast.func.sdc``,         ``tfo_top_fast_pins.txt``
               ``tfo_top_fast.shift.sdc``,
               ``tfo_top_fast.mbist.sdc``
=============  =================================  ======================================

``make handoff-tile-fast`` and ``make handoff-top-fast`` pack one level
each. ``make pin-lists-fast`` writes both pin lists into ``floorplan/``.
The folders and runs can be set on the command line through
``HANDOFF_FAST_DIR``, ``HANDOFF_TILE_FAST_LAYOUT``,
``HANDOFF_TILE_FAST_VIEWS``, ``HANDOFF_TILE_FAST_RUN``,
``HANDOFF_TOP_FAST_LAYOUT``, ``HANDOFF_TOP_FAST_VIEWS`` and
``HANDOFF_TOP_FAST_RUN``. The package fails until the grade's final
layouts and their whole runs exist, and a GDS written again after its
run fails too, because its header carries the time at which it was
written.

13. What was not checked
========================

The following were not checked, or rest on assumptions:

* The views of ``tfo_top`` have not been read by a level above it. The
  timing views leave out path exceptions given with ``-through`` or
  ``-to``, so arcs near those exceptions may be tighter than the top's
  own timing.
* The kit's extraction rules have a single corner, so the SS, TT and FF
  parasitics are the same file content, as the equal hashes in the
  manifest show.
* The SRAM figures of section 10 are estimates, and the GDS has no SRAM
  layout.
* Scan shift is simulated through every chain on the routed netlists.
  Capture is timed in ``func`` but not simulated, and no test patterns
  or fault coverage exist.
* IR drop is static only. Dynamic drop and electromigration were not
  analyzed, since the kit gives no current limits, and the package is
  not modelled.
* DRC was run with the flow's deck for the kit, which is not a
  sign-off deck, and antennas were not checked, since the kit has no
  antenna rules. The sign-off command runs that deck on a draw of
  10 um windows, not the whole die: 36 of the tile's 72 and 242 of the
  top's 1,206 in each whole run. Further draws checked every window of
  the tile and about 36% of the top's (``runs/release_1_0.rst``,
  section 7).
* Misses that the sign-off command does not judge stand in
  ``signoff/pending`` with their figures, and the verdict of each
  level's run is in its hand-off manifest.
