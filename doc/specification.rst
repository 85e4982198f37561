.. =====================================================================
.. specification.rst
.. Design, floorplan and clocking of the TFO estimator
.. =====================================================================

===========================
TFO Estimator Specification
===========================

1. Design
=========

1.1 Function
------------

The TFO estimator finds the uplink timing and frequency offset of one
user by maximum-likelihood grid search. A captured DMRS window of 2,048
samples (12-bit I/Q, 61.44 Msps) is correlated against the user's
2,048-chip reference under every delay and frequency hypothesis of a
coarse grid, and then of a fine grid centred on the coarse peak. One
estimate leaves for each window. Packets, arithmetic and results are
defined in the TFO Estimator Interface Specification, sections 2 to 4.

``tfo_tile`` is a hardened, logic-only partition of about 26,000 cells,
placed eight times. ``tfo_top`` holds the eight tiles, all five SRAMs
and about 18,000 cells of its own. The kit is ASAP7, and ``clk`` runs at
1.06 GHz at SS (0.63 V, 100 C).

1.2 Passes and grids
--------------------

A pass reads the 2,048 samples of one window from the capture buffer,
one per ``clk`` cycle, and evaluates ``16 x LANES`` hypotheses. Each
tile rotates the broadcast sample to two frequency hypotheses and
correlates each one in ``LANES`` delay lanes, so a tile holds
``2 x LANES`` hypotheses and eight tiles cover 16 frequencies.

A job runs 1 to 8 coarse passes, which step the first delay, and then 0
to 2 fine passes around the coarse peak. With ``LANES`` at 7 a pass
covers 112 hypotheses, the coarse grid is 16 frequencies by 56 delays
and the fine grid 16 by 14.

Each capture buffer carries the job descriptor written from its
window's header. At most two windows hold buffers at once, one whose
job runs and one waiting or being captured. The header of a third
window is held by the decoder until a buffer is free. The pass
sequencer copies the descriptor at the start of the job and uses its
own copy until the job summary is sent, because the buffer is released
at the job's last capture-buffer read while the last peak returns
about 27 cycles later.

1.3 Sizing parameter
--------------------

``LANES``, the number of delay lanes per frequency, is 7. Values of 6
to 12 are allowed, each lane adding 16 hypotheses to a pass. It
is set once in the RTL, never overridden at instantiation, and fixed
after the first synthesis to bring the tile nearest 26,000 cells. The
surface stores 32-bit magnitudes up to 8 lanes and 16-bit magnitudes
above, so that eight coarse passes always fit 256 words. The interface
specification is written for 7 lanes.

2. Processing pipeline
======================

2.1 Data flow
-------------

Data flows west to east. Packets enter on the west edge through the
ingress FIFO and the packet decoder, and each window is written into
the ping-pong capture buffer. A pass reads the samples, with the chips
at offset ``tau0``, and the broadcast carries them east along the spine
between the two rows of tiles. At the end of the pass every tile
squares and ranks its results. Its peak returns west on the compare
chain, in which each spine stage keeps the largest of its two tiles'
peaks and the value from the east, to the refinement controller. Coarse
results unload east on the return bus to the correlation surface, and
estimates leave on the east edge.

Each lane accumulates in one cycle at 943 ps. Its term, the sample
times a chip of level -3, -1, +1 or +3, is formed in the cycle before
the add from the sample and three times the sample, which each rotator
computes once.

2.2 Pass turnaround
-------------------

The turnaround runs from a pass's last capture-buffer read to the next
pass's first read within the same job, and must not exceed 40 cycles
across both levels. Only the step from the last coarse pass to the
first fine pass needs the results, but every pass of a job is held to
the bound. The budget is given in the following table.

===================================================  =======  ======
Step                                                 Level    Cycles
===================================================  =======  ======
Capture-buffer read to read register                 top      2
Broadcast source register                            top      1
Spine to the farthest tile column                    top      4
Tile input register                                  tile     1
Rotator (phase, sine table, complex multiply)        tile     4
Lane term and accumulate                             tile     2
Squares of ``2 x LANES`` results and ranking         tile     8
Peak output register                                 tile     1
Compare chain to the west end                        top      4
Running best and fine-grid issue                     top      2
Total                                                         29
===================================================  =======  ======

The total of 29 cycles leaves 11 cycles to the bound. Each spine stage
added for timing costs two cycles, one on the broadcast and one on the
compare chain, so at most five can be added. The tile's share after its
input register is 15 cycles, within the 16 that the interface
specification allows in section 5.1.

The parameters of the next pass take 6 cycles to reach a tile (source
register, spine and input register), while its first sample takes 8,
so they are issued with the first read and stay off the loop. The tile
holds them in shadow registers and applies them with ``bc_first``,
stage by stage, because the last samples of the previous pass are still
in the rotator and lanes.

3. Throughput
=============

A pass makes 2,048 reads, one per cycle, and must end within 2,100
cycles of its first read. A pass starts only on a complete window, and
its reads have priority on the capture and reference SRAMs, so the 52
spare cycles are margin.

A window at 61.44 Msps lasts 33.33 us, or 35,333 ``clk`` cycles. A job
of ten passes takes at most 10 x 2,100 + 9 x 40 = 21,360 cycles and
must end within 35,000 cycles of its window's last sample, as
``window_cycles`` counts it. This leaves 13,640 cycles for the job's
start. The 333 cycles between the bound and the window period free the
job's buffer before the header of the window after next, so that the
next job starts as its own window lands.

A pass unloads its coarse results on the return bus in 112 cycles,
under the next pass. Ingress carries four samples in three words at
122.88 MHz, so a window sent at the full rate lands in 1,539 words
(about 13,280 cycles).

4. Memories
===========

The five SRAMs are the kit's single-port macros, all held in the top
behind wrappers with a BIST access mux. Read data is valid only in the
cycle after a read with ``ce_in`` high, so each wrapper registers it.
The macros are listed in the following table.

============================  ====================  ==============  ===================================
Instance                      Macro                 Size (um)       Use
============================  ====================  ==============  ===================================
``u_capture_0``,              ``fakeram7_2048x39``  20.33 x 166.6   one sample a word, ``{Q, I}`` in
``u_capture_1``                                                     bits 23:0, bits 38:24 written 0
``u_reference``               ``fakeram_256x128``   16.72 x 84.0    four users of 64 words, 32 chips
                                                                    a word
``u_surface_0``,              ``fakeram_256x128``   16.72 x 84.0    coarse surface of one window,
``u_surface_1``                                                     banks alternating by window
============================  ====================  ==============  ===================================

Ownership follows these rules:

* A capture buffer being filled is never read, and one being read is
  never written. A buffer is released at its job's last capture-buffer
  read.
* A reference write and a pass read can meet on ``u_reference``. The
  read goes first and the write waits at most one cycle, because a pass
  reads one word every 32 cycles.
* Each job's coarse results go to the bank of its window, and every
  result on the return bus is tagged with its bank. A bank being dumped
  is never written. Fine passes return only their peaks and are not
  stored.

The outcome of every case where requests meet is given in section 7 of
the interface specification. The macro models are abstract, so timing
and power on SRAM paths are estimates.

5. Clocks, resets and modes
===========================

5.1 Clocks
----------

The clocks are given in the following table. SDC clock names equal the
port names.

===============  =======================  ======================================
Clock            Frequency                Domain
===============  =======================  ======================================
``clk``          1.06 GHz (943.4 ps)      everything but the ingress write side
``s_axis_aclk``  122.88 MHz (8.138 ns)    ingress port and FIFO write side,
                                          asynchronous to ``clk``
scan shift       200 MHz (5 ns)           both clock ports in mode ``shift``
===============  =======================  ======================================

Uncertainty is 28 ps for setup and 8 ps for hold on every clock in
every mode, with 5% OCV. Setup is timed at SS and TT, and hold at every
corner including FF.

5.2 Top port budgets
--------------------

The top port budgets are given in the following table. Every port is
driven by ``BUFx2_ASAP7_75t_R`` and loaded with 4 fF.

============================================  ===============  ========  ========
Ports                                         Clock            Input     Output
============================================  ===============  ========  ========
``s_axis_tdata``, ``tvalid``, ``tlast``       ``s_axis_aclk``  3.7 ns
``s_axis_tready``                             ``s_axis_aclk``            3.7 ns
``m_axis_tdata``, ``tvalid``, ``tlast``       ``clk``                    380 ps
``m_axis_tready``                             ``clk``          380 ps
============================================  ===============  ========  ========

5.3 Tile port budgets
---------------------

Every tile port except ``scan_en`` is registered inside the tile and
driven or received by a register of the top's spine stage, so each
transfer has one ``clk`` period (943.4 ps) shared by the two levels.
Budgets count from the mean clock arrival at the tile's registers, and
the top's tree is balanced to that arrival.

The top takes 60% of the period in both directions. Its input path is
the spine register's clock-to-output (about 110 ps for SDFHx1 at SS)
and up to 70 um of buffered wire to the farthest pin. Its output path
runs from the pin through the compare node of ``tfo_spine_stage`` into
the spine register. The tile keeps 943.4 - 566 - 28 = 349 ps for the
path from pin to register and from register to pin, which is ample
because the port registers are placed by the pins. The minimum input
delay of 20 ps lies below the spine flop's fastest clock-to-output
(about 35 ps at FF).

The budgets in the following table are in ps. Inputs are driven by
``BUFx2_ASAP7_75t_R``, outputs are loaded with 4 fF and held to a 100 ps
transition.

=====================================  =========  =========  ==========  ==========
Ports                                  Input max  Input min  Output max  Output min
=====================================  =========  =========  ==========  ==========
``rst_n``, ``tile_id``, ``bc_*``,      566        20         566         0
``rt_*``, scan (func)
All data ports (shift, 5 ns)           3000       20         3000        0
``scan_en`` (every mode)               not timed  --         --          --
=====================================  =========  =========  ==========  ==========

5.4 Resets
----------

``rst_n`` resets the ``clk`` domain and ``s_axis_aresetn`` the ingress
domain. Both are asynchronous and active low, and each passes a
two-stage ``tfo_reset_sync`` in its own domain. Every flip-flop has a
synchronous reset or none, because no ASAP7 scan flip-flop has an
asynchronous reset. The synchronizers have no test bypass. Their second
stage is a scan flop, so scan controls each domain's reset, and in shift
the scan enable selects the chain over the reset.

The reset reaches the east logic (surface control and result
transmitter) from the end of the spine's reset pipeline, one register
per column, so no reset net crosses the die in one cycle.

A synchronous reset acts only through a running clock. Reset therefore
forces every clock gate's enable on, and the tile's port registers, its
control and its gate-enable flip-flops run on the ungated clock. The
reset reaches the tiles through the spine stages and is registered
again at the tile port. A reset of either domain also empties the
ingress FIFO through a handshake between the domains. The minimum
length of each reset covers both synchronizers, the spine's reset
pipeline and the opening of every gate, and is given in section 6.1 of
the interface specification.

A reset of one domain alone behaves as follows:

* ``rst_n`` clears every job, buffer, descriptor, surface bank and
  result of the ``clk`` domain and keeps the references, since the
  SRAMs are not cleared.
* ``s_axis_aresetn`` aborts the window or reference load being
  received. Jobs already queued and windows already captured continue.
  The ingress FIFO publishes a word to the decoder two ``s_axis_aclk``
  edges after taking it and stops publishing while the synchronized
  reset is low, so the words taken after the reset falls never reach
  the decoder. Every packet of which the FIFO holds a word when the
  reset restarts the decoder counts once as dropped, whether the
  decoder was reading it, held its header for want of a capture
  buffer, had its header queued behind other words, or never saw its
  header. The decoder adds them in the first restart cycle, from its
  own state, a header waiting at the head of the FIFO, and two counts
  kept by the FIFO (the packet starts among the published words behind
  the head, and those among the words never published).

No port accepts a transfer while the logic behind it is in reset. The
bounds on ``s_axis_tready`` and ``m_axis_tvalid`` around each reset,
and on the words accepted after ``rst_n`` falls, are in section 6.2 of
the interface specification.

The write side of the FIFO keeps a packet-position flag that follows
every accepted word, and marks the first word of each packet with an
extra FIFO bit. Only ``s_axis_aresetn`` sets the flag to the first
word, so the source must begin a new packet after that reset. The flag
survives ``rst_n`` and memory BIST because ``s_axis_tready`` is low
during both. After any reset the decoder drops words until a marked
one, so the rest of an interrupted packet is never decoded as a header.

5.5 Modes
---------

The three modes each have their own SDC, with the case analysis given
in the following table. The tile has the modes ``func`` and ``shift``
only.

==============  =========  ==============================  ========================
Mode            Name       Case analysis                   Clocks
==============  =========  ==============================  ========================
functional      ``func``   ``scan_en`` 0, ``mbist_en`` 0   ``clk``, ``s_axis_aclk``
scan shift      ``shift``  ``scan_en`` 1                   both ports at 5 ns
memory BIST     ``mbist``  ``mbist_en`` 1, ``scan_en`` 0   ``clk``, ``s_axis_aclk``
==============  =========  ==============================  ========================

``scan_en`` is static in every mode. It is buffered from its port to
every tile and spine stage and never registered, because in ``shift``
every flip-flop shifts chain data. Every mode's constraints hold it by
case analysis, so it is not timed, and it must be changed only while
the clocks are stopped. The synchronized ``mbist_en`` holds the
functional logic of both domains in reset.

6. Scan
=======

Scan is full. ``SDFHx1`` flip-flops are swapped in after the floorplan
and stitched by location after a first global placement. The flop has
only an inverting output, so the data at ``scan_out`` is the loaded
data inverted once for each flop that it passed. Each chain holds one
clock domain and at most about 2,000 flops, and never ends on the first
stage of a synchronizer. Clock gates take ``scan_en`` on their test
enable.

The design has no test-mode input. Full scan needs none here, because
no flip-flop has an asynchronous reset (the second stages of the reset
synchronizers are scan flops that the chains control), there is no
clock mux to bypass, and the clock gates take ``scan_en`` as their test
enable. A ``test_mode`` pin entered the top, ran through every spine
stage into every tile and was read by no logic. It was removed from
both levels, the tile's pin order and the constraints, because it was a
port and wires without a function.

There are 28 chains. Each tile has three on ``clk``, which run straight
to top scan ports, and the top has three on ``clk`` and one on
``s_axis_aclk``. Their port numbers are in section 1 of the interface
specification. Three chains hold up to 6,000 tile flops, and a load of
2,000 flops takes 10 us at 200 MHz.

7. Memory BIST
==============

``tfo_mbist`` runs March C- at speed on ``clk`` in mode ``mbist``, on
all five SRAMs at once through the wrappers' muxes, writing and reading
words of all zeros and all ones. March C- makes 10 operations a word, so
the capture macros set the length at 20,480 cycles (about 19.3 us).
Ports and result bits are in section 6.3 of the interface
specification. BIST overwrites every SRAM, so the references and jobs
are loaded again after it. The design's own SRAM models carry a fault
that the testbench can switch on, so that a failing memory is seen to
fail. BIST must pass on the final netlist.

8. Floorplan
============

The die areas of both levels are goals fixed at RTL freeze and held by
the locked limits. They are given in the following table.

=======  ===================  ==========  ===============
Level    Outline (um)         Area (um2)  Goal (um2)
=======  ===================  ==========  ===============
tile     115.776 x 59.4       6,877       at most 6,880
top      664.09 x 175.50      116,548     at most 116,600
=======  ===================  ==========  ===============

8.1 Tile
--------

The tile is a rectangle of about 2:1 at 58% utilization after routing.
Scan flops add about 7% to the synthesized area and the clock tree and
repair about 7.5%, so the core is sized as the synthesized area x 1.07
x 1.075 / 0.58, which is 1.98 times that area. The height is rounded up
to an even number of rows, so that a mirrored tile keeps its rails in
step, and the width up to a multiple of eight sites. A margin of four rows (1.08 um) on every side keeps the
pins clear of the grid's straps. The allowance of 1.075 comes from the
first routed tile, which read 54.2% with an allowance of 1.15, as
1.15 x 54.2 / 58.

The tile as built has a core of 113.616 x 57.24 um (212 rows) and an
outline of 115.776 x 59.4 um, with an aspect of 1.95. It routes at
58.1% utilization with 25,574 cells. The routed tile must lie within 2
points of 58% utilization and within 5% of 2:1.

All 146 ports lie on the south edge on M5, in the middle half of the
edge, in the spine's pin order of section 5 of the interface
specification. The order is kept in one file that the tile's pin
placement and the top's spine both read. Inside, the input registers
and rotators sit by the pins, the lanes fill the middle, and the
squarers, ranker and output registers return to the pins. The tile
routes on M1 to M6, and its power pins are M6 straps over its whole
area. The routed tile is shown in Figure 1.

.. figure:: pictures/tfo_tile_routed.png
   :alt: Routed tfo_tile

   Figure 1. The routed tile of the final run.

8.2 Top
-------

The top is arranged by the data flow. Its regions are given in the
following table from west to east.

===============  ==========  ===============================  ===================================
Region           Width (um)  Derivation                       Contents
===============  ==========  ===============================  ===================================
West SRAMs       66.02       2 x 20.33 + 16.72, and two       ``u_capture_0``, ``u_capture_1``,
                             channels of 4.32                 ``u_reference``, pins facing east
West logic       32.40                                        ingress, decoder, capture and
                                                              reference control, refinement,
                                                              BIST, broadcast source
Tile array       492.26      4 x 115.776 + 3 x 9.72           four columns of two tiles
East logic       27.00                                        surface control, result transmitter
East SRAMs       37.76       2 x 16.72 + 4.32                 ``u_surface_0``, ``u_surface_1``,
                                                              pins facing west
===============  ==========  ===============================  ===================================

The regions add to 655.44 um, which is rounded up to whole sites as a
core width of 655.45 um. The core height is set by the 166.6 um capture
macros and rounded up to 618 rows (166.86 um). A core margin of 4.32 um
on every side gives the die of 664.09 x 175.50 um (116,548 um2).

The capture macros stand in the south-west corner of the core, flush
with its west and south edges. The reference and the two surfaces are
centred on the spine, where the broadcast starts and the return bus
ends, and ``u_surface_1`` is flush with the east core edge. The west
macros are mirrored (MY), so that their pins face the logic east of
them. Two surfaces stacked would need 168 um, so they stand side by
side.

The upper row of tiles is placed R0 and the lower row MX, so that all
pins face the spine. The spine is the channel between the rows, 9.72 um
(36 rows) high, and holds the four spine stages, each in a region along
its own column. Two rows of 59.4 um and the spine take 128.52 um of the
166.86 um core, which leaves bands of 19.17 um (71 rows) above and
below the tile rows. A fence keeps logic out of these bands and out of
the gaps between columns, because logic there could reach the spine
only across the tiles. They hold only taps, fill, decap and the grid.

The columns are 9.72 um apart, which gives a column pitch of
115.776 + 9.72 = 125.50 um. Each tile is snapped to the 48 nm track
grid of its M5 pins, which moves a column by up to 28 nm. The tiles
stand at x = 102.768, 228.240, 353.760 and 479.232 um, with the lower
row at y = 23.49 um and the upper row at y = 92.61 um, and the channels
between columns measure 9.70 to 9.74 um against the limit of 10 um.

At the routed tile's cell area (about 0.15 um2 a cell) and 58%
utilization, the top's planned 18,000 cells need about 4,600 um2,
against about 14,700 um2 in the two logic regions and the spine alone.
As routed, the top's own cells take 3,705 um2. Top signals route up to
M7, and M8 and M9 carry power only. Ingress and result ports route over
the SRAMs on M5 to M7. The routed top is shown in Figure 2.

.. figure:: pictures/tfo_top_routed.png
   :alt: Routed tfo_top with its eight tiles

   Figure 2. The routed top level of the final run, with the capture
   and reference SRAMs on the west edge, the surfaces on the east edge
   and the two rows of tiles facing the spine.

9. Clock tree
=============

``clk`` enters on the west edge and runs as a trunk along the spine,
with a tap at each column for the two tile clock pins and the spine
stage. Each tile builds its own tree behind its tile clock gate and one
gate per lane. The top's tree is balanced against the tile's insertion
delay from the tile's Liberty view. The SRAM clock pins hang on the
register tree with the wrappers' registers, not on a separate macro
tree. ``s_axis_aclk`` has a small tree in the west logic.

The slew at every clock-tree pin (buffers, clock gates and clock pins)
must not exceed 60 ps at every corner and in every mode. The tree is
built to meet this at SS, the slowest corner.

9.1 Clock gates
---------------

Each tile has one clock gate in front of its datapath (the rotators, the
chip delay line, the squarers and the ranker) and one in front of each
lane. The port registers, the tile control and every gate-enable
flip-flop run on the ungated clock. Each enable is a register, so a gate
opens one cycle after the activity that needs it, and reset opens every
gate because a synchronous reset acts only through a running clock.

A sample that stands at the tile's ports in cycle ``t`` is in the input
register (stage 0) in cycle ``t + 1`` and in stage 5 in cycle ``t + 6``.
A lane loads its term in stage 4 and its accumulator in stage 5, so it
needs its clock up to cycle ``t + 6``. The rotators and the chip delay
line load up to stage 3. After the last sample of a pass the lanes'
snapshot is taken in stage 5, and the ranking steps 0 to ``GROUPS + 3``
follow in cycles ``t + 7`` to ``t + GROUPS + 10``, where ``GROUPS`` is
``2 x LANES / 4`` rounded up. The last step loads the ranker's best, so
the tile gate is needed up to cycle ``t + GROUPS + 10``, which is
``t + 14`` for 7 or 8 lanes. ``bc_unload`` needs no gate, because the
results are read from the ranker's registers without loading any.

The gates must follow the rules in the following table, in which ``c``
counts ``clk`` cycles at the tile's ports. The rules hold from the
second cycle after ``rst_n`` is first low at the ports, whatever the
start state, and only while ``scan_en`` is low, because in shift the
enable flip-flops shift chain data and ``scan_en`` opens every gate
through its test enable. The rule for a closed gate also needs
``scan_en`` low in each of the cycles that it counts. In memory BIST the
tiles are held in reset, so every gate stays open.

=====  ====================================  ==========================================
Gate   Open in cycle ``c`` if                Closed in cycle ``c`` if
=====  ====================================  ==========================================
tile   ``rst_n`` low in cycle ``c - 2``, or  ``bc_valid`` low and ``rst_n`` high in
       a register behind the gate loads in   every cycle from ``c - 14`` to ``c - 1``
       cycle ``c``                           (``c - GROUPS - 10`` in general)
lane   ``rst_n`` low in cycle ``c - 2``, or  ``bc_valid`` low and ``rst_n`` high in
       the lane's term or accumulator loads  every cycle from ``c - 6`` to ``c - 1``
       in cycle ``c``
=====  ====================================  ==========================================

In the cycles that neither column covers a gate may be open or closed.

10. Power grid and IR drop
==========================

10.1 Grid
---------

VDD and VSS bumps form a checkerboard at 50 um pitch over the whole
top, centred on the die. Each bump is a pad of 20 um that must lie
wholly on the die. The die of 664.09 x 175.50 um therefore holds 13
columns and 4 rows, one more than (664.09 - 20) / 50 and
(175.50 - 20) / 50 rounded down, which gives 52 bumps, 26 a rail. Their
centres lie at x = 32.05 to 632.05 um and y = 12.75 to 162.75 um, and
bumps of one rail stand 71 um apart on the diagonal.

M7, M8 and M9 repeat a VDD and VSS pair of straps every 6.25 um, an
eighth of the bump pitch, with a pair centred on the die's middle, so
that every bump column meets the same straps. Each pad therefore covers
three M9 straps of its own net. A bump is modelled as feed points along
those straps under its footprint, nine on each strap at 2.5 um, which
makes 27 points a bump and 702 a rail. A single point per bump would
overstate the drop about twofold, because M9 is thin (0.4 ohm a
square).

M8 and M9 carry only power. Their straps are 2 um wide, the widest that
the deck allows, with 1.125 um between them, so each net takes about a
third of each layer. M7 straps reach down to the tiles' M6 straps and to
the top's own M5 and M6 grid. SRAM power pins are M4 stripes, reached by M5
straps over each macro. Standard-cell rails are M1 and M2 at both
levels. The tile's first grid leaves room on M5 and M6 for the straps
that ECOs add over hot spots.

10.2 Drop budget
----------------

Static drop must stay within 3% per rail at 1.25 times the power-virus
power. Static drop is linear in current, so the limit is 2.4% at the
virus power that is measured. The drops of the two levels add, and the
limit is shared out as the following table shows.

=============  =======  =====================  ============================
Analysis       Limit    From                   To
=============  =======  =====================  ============================
tile           0.6%     tile M6 pins           every tile cell
top            1.8%     bumps                  tile M6 pins, top cells
both levels    2.4%     bumps                  every cell of every
                                               instance
=============  =======  =====================  ============================

The top takes the larger share because most of the drop lies in
spreading current from sparse bumps through M9, M8 and M7. The first
routed grid at both levels confirms the split. Power is taken over the
power window of the ``workload`` run, with 4 mW for each 2048x39 and
2.5 mW for each 256x128 (both estimates).

The tile's analysis holds its M6 pins at the supply, and the top's
analysis ends where M7 meets them, so the drop along the tile's M6
straps between M7 crossings is in neither figure. The combined drop is
therefore the rule for sign-off. The tile grid with its cell currents is
solved together with the top grid, joined through each instance's
actual M7-M6 vias, and the drop at every cell of every instance must
stay within 2.4% per rail.

Hot spots are expected where lanes and their clock buffers crowd, and
they differ by instance. One row of bumps crosses each row of tiles.
The column pitch of 125.50 um is two and a half bump pitches, so,
counting columns from the west, two bump columns cross the tiles of
columns 0 and 2 and three cross those of columns 1 and 3. Columns 2 and
3 see the bumps within 1 um of where columns 0 and 1 see them, but with
the rails swapped. ECOs on the routed databases clear them with added
straps and vias and by spreading clock buffers. IR maps are kept before
and after each ECO.

A hot spot is a group of cells whose combined drop, at the power of
the virus window, is at or above a fixed threshold on its rail: 80% of
the worst combined drop of that rail in the design frozen after
closure (runs 11 and 12). The threshold is set once, written with the
analysis, and applied unchanged after every ECO, so an ECO clears a
hot spot only by lowering the drop of its cells below it.

11. Verification and sign-off
=============================

11.1 Testbench
--------------

A Python reference model gives bit-exact expected estimates. One
self-checking testbench at the top tests both levels, and the tile's
configuration names ``u_tile_0`` as its instance. Its runs are selected
with ``+test=NAME`` and are listed in the following table.

==================  ==========================================================
Run                 Content
==================  ==========================================================
``estimate``        one ten-pass job against the model, estimate and dump
``sustained``       three windows at the real rate, 35,333 cycles apart, each
                    with a ten-pass job for a different user, the third
                    header held until a buffer is free
``corners``         every coarse and fine pass count (1 coarse and 0 fine with
                    a dump included), step codes, delays at 0, short and long
                    packets, unknown types, reference writes to a running
                    user, back-to-back jobs with different pass counts
``backpressure``    random and long stalls on both streams, nothing lost
``reset_core``      ``rst_n`` alone in mid-packet and with every clock gate
                    closed, then a reference check
``reset_ingress``   ``s_axis_aresetn`` alone in a window and in a reference
                    load, queued jobs completing
``reset_both``      both resets together, in each cycle of a FIFO transfer
``mbist``           BIST on all five SRAMs, expecting no fail
``mbist_fault``     one SRAM model faulted, expecting its fail bit alone
``mbist_traffic``   ``mbist_en`` raised mid-traffic, then reload and a job
``workload``        the power virus
==================  ==========================================================

Every reset run applies each reset at its minimum length from a random
start state, and makes an access in the first cycle after the reset
ends.

The clock-gate rules of section 9.1 are checked on every tile instance
when the testbench runs in RTL simulation together with
``tb/tfo_gate_check.sv``, which ``tb/bench.f`` lists after it. Its
checkers are bound into the design, which the sign-off's testbench may
not do, so the file is not among the sign-off's testbench sources, and
the sign-off's own runs on the RTL, its mutants and the netlists do not
check the gates. A checker at each gate
cell compares the cell's enable with a monitor of its tile's ports, and
a checker at the tile control and at each lane fails a load behind a
closed gate. A tile that does not show all ``1 + 2 x LANES`` gate cells
and load checks also fails the run.

The ``workload`` run loads one reference whose chips change sign every
chip, streams full-scale random samples with every lane live, and keeps
streaming the next window while the passes run. The reference (257
words) and the window (1,539 words) take about 15,500 cycles at the
ingress rate, and a job of one coarse and one fine pass about 4,130,
so the run ends near 19,750 cycles. The tiles idle during the fill, so
power is taken between ``virus_start_ns`` and ``virus_end_ns`` only.

The testbench prints the figures in the following table. The first
three are defined in section 3.4 of the interface specification. Each
is the largest in its run, and the limit holds the largest over all
runs.

=====================  ====================================  ======================================
Figure                 Meaning                               Limit
=====================  ====================================  ======================================
``pass_cycles``        longest pass                          2,100
``turnaround_cycles``  longest turnaround within a job       39 (40 from read to read, section 2.2)
``window_cycles``      longest window time                   35,000
``run_cycles``         ``clk`` cycles of the run             under 20,000
                                                             (``workload``)
``virus_start_ns``     coarse pass's first read (workload)   power window
``virus_end_ns``       fine pass's last read (workload)      power window
=====================  ====================================  ======================================

11.2 Sign-off
-------------

Sign-off is the command ``signoff``, configured in ``signoff/`` for
``tfo_tile`` and for ``tfo_top``. Each configuration includes the
level's locked limits, with the modes ``func`` and ``shift`` for the
tile and ``func``, ``shift`` and ``mbist`` for the top. The design is
signed off when one ``make signoff`` from a clean checkout gives
SIGNOFF PASS at both levels and the scripts below pass. Each open miss
stands in ``signoff/pending`` with its figure.

The design's own scripts check what the command does not measure, as
the following table shows.

===========================  ===============================================
Script                       Check
===========================  ===============================================
scan shift simulation        a pattern through every chain of both levels
                             on the routed netlists, with the inversion of
                             section 6
four-state reset             no control output unknown after each reset at
simulation                   its minimum length, from an unknown state
flat timing                  setup and hold across both levels, in every
                             mode at the corners of section 5.1
clock-pin slew               60 ps at every clock-tree pin, corner and mode
combined IR drop             2.4% per rail over both levels (section 10.2)
floorplan check              tile outline, utilization and pin edge,
                             channels, keep-outs, macro orientation, routing
                             layers, chains, and at most 25% SLVT cells at
                             each level
===========================  ===============================================

12. Speed grade at 1.2 GHz
==========================

The 1.2 GHz grade runs ``clk`` at 833.3 ps at SS (0.63 V, 100 C). Every
other target of this specification holds unchanged, and the grade keeps
the ports, packets and results of the interface specification. Its RTL
is selected by the define ``TFO_GRADE_FAST``, which only the grade's
design files set, so release 1.0 elaborates to the same logic as
before. The grade's configurations are ``tfo_tile_fast`` and
``tfo_top_fast``. The die areas of section 8 are release 1.0's goals,
and the grade's own goals are fixed at its RTL freeze.

12.1 Release 1.0 at 833.3 ps
----------------------------

The final layouts of release 1.0 were timed again at 833.3 ps with the
sign-off's 5% OCV and 28 ps setup uncertainty, in every mode, at each
level and flat. The misses are given in the following table. Shift at
5 ns and every corner but SS pass.

==============  ========  =========  =========  ==========
Analysis        Mode      WNS (ps)   Endpoints  TNS (ns)
==============  ========  =========  =========  ==========
tile            func      -50.9      313        -6.7
top             func      -58.6      359        -7.1
top             mbist     -58.6      359        -7.1
flat            func      -85.8      --         --
flat            mbist     -80.0      --         --
==============  ========  =========  =========  ==========

The failing endpoints fall into the classes of the following table,
with the fix chosen at each cause. Classes T are inside the tile, P at
the top and F in flat timing. No class needs a cycle of the tile's
latency, and P1 adds one to the compare chain.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 8 45

   * - Class
     - Paths
     - Ends
     - Worst (ps)
     - Fix
   * - T1
     - ``u_ctrl.rank_step`` and the snapshots into the squarers (select
       fan-out and 4:1 mux ahead of the byte products)
     - 59
     - -50.9
     - Register the selected group of snapshots, and find the group's
       best in one compare step, so that the select cycle is paid back
       in the ranker.
   * - T2
     - Squarer outputs into ``u_magnitude.magnitude`` (three-word sum)
     - 9
     - -49.6
     - Sum the cross and lower products with the squares, so that the
       last step adds two words.
   * - T3
     - ``phase`` into ``cosine``, ``sine`` and itself (subtract, table,
       negate; phase add)
     - 13
     - -49.4
     - Look up both halves of the quarter wave at once and carry the
       sign beside the magnitude.
   * - T4
     - Samples and table into the four products
     - 64
     - -48.3
     - Fold the sign into the multiply as (~s) x m + m, and synthesize
       at 833.3 ps, which maps faster adders than the release's chains
       of full adders.
   * - T5
     - Products into ``tripled_*`` (two adds in series)
     - 15
     - -45.8
     - As T4. The product I sin enters negated, so both sums are
       additions.
   * - T6
     - Rotator outputs and chip taps into the lane terms
     - 87
     - -44.3
     - A copy of the chip taps for the lanes of the second frequency
       halves the taps' fan-out.
   * - T7
     - ``param_sel_q`` and ``tile_id_q`` into ``frequency`` (decode,
       16 x 4 multiply, add)
     - 7
     - -30.2
     - Scale the frequency step by 2t + k when its word arrives (section
       12.6).
   * - T8
     - ``u_ctrl.first_pipe`` into the accumulators and snapshots (fan-out
       to 14 lanes)
     - 59
     - -22.2
     - Each lane registers its own pass flags from one stage earlier.
   * - P1
     - Tile peak into ``u_spine_*.local_*``
     - 91
     - -58.6
     - Register the tiles' peaks in the spine stage.
   * - P2
     - Compare chain between the spine stages
     - 97
     - -43.8
     - Synthesize at 833.3 ps. The release mapped the 32-bit compares as
       chains of about 20 gates.
   * - P3
     - ``m_axis_tready`` into ``u_result_tx``
     - 64
     - -48.8
     - A skid register, so that the ready drives only the output
       registers.
   * - P4
     - ``u_refine_ctrl`` figures and running best
     - 98
     - -38.5
     - Synthesize at 833.3 ps, and judge the class again at placement.
   * - P5
     - BIST and reference addresses into the SRAMs
     - 9
     - -19.5
     - As P4.
   * - F1
     - Flat, inside each tile under the top's pin constants
       (``param_sel_q`` into ``frequency``, ``first_pipe`` into the
       accumulators)
     - --
     - -85.8
     - T7 and T8, with the tile flow's timing under each of the top's
       pin-constant sets kept.

The classes were found by grouping each failing endpoint by the register
families of its start and end in the sign-off's timing tables. The release's synthesis met 943.4 ps
with ripple adders and comparators of full-adder chains, which are 450
to 530 ps of the worst paths, so the grade is synthesized at 833.3 ps
and its classes are judged again at placement before any further stage
is added.

12.2 Latency
------------

The tile keeps its stage count. The sample path of the rotator and the
lanes is unchanged, and the ranking gains the select cycle of T1 and
loses the pair step. Group g of four results is selected at step g,
squared at g + 1, summed at g + 2, and written with its best taken at
g + 3. The best of the group is found by six compares side by side,
each candidate winning when it is larger than every earlier one and no
later one is larger, so ties keep the lower index as before. The pass's
best follows at g + 4, as in release 1.0, whose five steps were
square, sum, write and pair, merge and best. The following table counts
cycles from the last sample in the input register.

===================================================  =======  =======
Step                                                 Release  Grade
===================================================  =======  =======
Rotator and lanes, to the snapshots                  6        6
Five steps of a group, the groups one cycle apart    8        8
Peak output register                                 1        1
Tile share after the input register                  15       15
===================================================  =======  =======

The tile's peak therefore still leaves within the 16 cycles of section
5.1 of the interface specification. At the top the peak register of P1
adds one cycle on the compare chain, so the turnaround of section 2.2
becomes 30 cycles against the bound of 40, and up to four spine stages
can still be added for timing. The top sends the parameter words in the
same cycles as in release 1.0, so they still arrive ahead of the next
pass's first sample as section 2.2 says.

12.3 Tile port budgets
----------------------

The rule of section 5.3 holds at the grade's period. The top takes 60%
of 833.3 ps, or 500 ps, in each direction, and the tile keeps
833.3 - 500 - 28 = 305 ps. The top's output path now ends at the peak
register of P1 next to the pins, which is shorter than the compare node
it replaces.

=====================================  =========  =========  ==========  ==========
Ports                                  Input max  Input min  Output max  Output min
=====================================  =========  =========  ==========  ==========
``rst_n``, ``tile_id``, ``bc_*``,      500        20         500         0
``rt_*``, scan (func)
All data ports (shift, 5 ns)           3000       20         3000        0
=====================================  =========  =========  ==========  ==========

12.4 Tile outline
-----------------

The first synthesis of the grade's tile gave 25,308 cells with 3,733
registers and 3,452 um2, against 23,524 cells and 3,274 um2 for release
1.0. The rule of section 8.1 (area x 1.07 x 1.075 / 0.58) then gives a
core of 6,865 um2, which with the margin of four rows is an outline of
118.8 x 61.02 um at an aspect of 1.95. The first placed and routed tile
read 57.7% utilization with 27,199 cells. The outline is fixed at the
grade's RTL freeze.

12.5 Drop budget
----------------

The split of section 10.2 holds at the grade: 0.6% for the tile, 1.8%
for the top and 2.4% over both levels at the virus power, which is 3%
at 1.25 times that power. Dynamic power scales with the clock, and the
grade's tile has about 3% more cells, so the tile's virus power is
about 1.17 times the release's and the top's about 1.13 times. Release
1.0's frozen design, before its IR ECOs, gives the estimates in the
following table, each well within its share.

=============  ============================  ============================  =======
Analysis       Release 1.0 frozen VDD / VSS  Grade estimate VDD / VSS      Limit
=============  ============================  ============================  =======
tile           0.305% / 0.330%               0.36% / 0.39%                 0.6%
top            0.989% / 1.187%               1.12% / 1.34%                 1.8%
both levels    0.718% / 0.757%               0.84% / 0.89%                 2.4%
=============  ============================  ============================  =======

The grade's own figures are measured on its frozen layouts. Its hot
spots are judged at 80% of its own frozen design's worst combined drop
on each rail, set once as in section 10.2, and its IR ECOs follow.

12.6 Parameter words
--------------------

The grade's tile scales the frequency step by 2t + k in the cycle after
its word arrives, so the ``fs`` word of a pass must reach the tile's
input register at least one cycle before the pass's ``bc_first``. The
scaled step is held in the tile control on the ungated clock, beside
the shadow registers, because the tile's clock gate is shut while no
sample flows. The frequency is summed at ``bc_first`` from the scaled
step and ``f0``, which is taken from the port register when it arrives
with ``bc_first``. The
top sends ``fs`` in the setup cycle before the first read, which brings
it to every tile three cycles ahead of the first sample, and ``f0``
with the first read, two cycles ahead. ``f0`` and the step code may
still arrive with ``bc_first``, as in release 1.0.

12.7 Virus run
--------------

At 833.3 ps the reference and the window take about 15,000 cycles of
``clk`` to arrive at 122.88 MHz, so the release's virus of one coarse
and one fine pass runs about 21,800 cycles, over the bound of 20,000.
The grade's virus case keeps every hypothesis live, the reference
changing sign every chip and full-scale random samples, with one coarse
pass and no fine pass, which is as many passes as fit. The power window
is that pass, from its first read to its last.

12.8 Fallbacks
--------------

Where a class still misses at placement, its fallback costs cycles as
the following table shows, within the turnaround's 10 spare cycles.

=======  ==============================================  ==============
Class    Fallback                                        Cycles
=======  ==============================================  ==============
P2       a register on each hop of the compare chain     3
P4       a register ahead of the running best            1
P5       a register on the SRAM address, with the read   1
         data aligned in the reference and BIST paths
T4, T5   a stage between products and sum in the         1 (tile share
         rotator, which the tile's 16 cycles allow       16)
=======  ==============================================  ==============

The SLVT share is reported at every stage and must stay within 25% of
cells at each level.

12.9 RTL freeze
---------------

The grade's RTL is frozen from the commit that the README names, once
both grade levels passed their whole sign-off runs at 833.3 ps. Its die
areas, which become the grade's goals, are given in the following
table.

=======  ===================  ==========  ===============
Level    Outline (um)         Area (um2)  Goal (um2)
=======  ===================  ==========  ===============
tile     118.8 x 61.02        7,249.2     at most 7,250
top      676.188 x 175.50     118,671     at most 118,700
=======  ===================  ==========  ===============

The top's outline follows from the tile's by the rules of section 8.2,
with channels of 9.74 um between columns and 9.72 um at the spine, and
its 56 bumps keep the pitch and pads of section 10.1.

12.10 IR ECOs
-------------

The grade's hot spots are judged at 80% of its frozen design's worst
drop over both levels, 0.623% on VDD and 0.600% on VSS, pinned as the
thresholds of every later analysis. The frozen grade has 1,109 VDD and
2,377 VSS cells at or above them. The grade takes release 1.0's three
IR ECO stages in the same order, each on the stage before it, with the
drop it aims at given in the following table.

==================  ========================================  =================================
Stage               Change                                    Aim
==================  ========================================  =================================
tile straps         M5 and M6 straps over the grade's         no hot cell over both levels
                    combined and own hot spots, the new M6    but at clock cells; tile's own
                    straps as supply pins                     drop at most 0.27%
tile clock cells    clock buffers and gates moved off         no hot cell over both levels;
                    crowded rail segments, resized only       tile's own drop at most 0.235%
                    where a move costs slew
top straps          M7 straps and V6 and V7 arrays over       top's own drop at most 1.25%
                    every tile
==================  ========================================  =================================

The aims of the tile stages come from trial runs of each stage, and the
top's from the analysis over both levels, since a trial of the top
without the final tile's own run cannot count the tiles' power.
