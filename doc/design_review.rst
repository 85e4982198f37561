.. =====================================================================
.. design_review.rst
.. Review findings on the plan and their fixes
.. =====================================================================

=============
Design Review
=============

The following table lists every fault found in the plan, with its
failing case, severity, fix and the run or script that covers it. Rows
R1 to R12 come from the review of the first plan, rows S1 to S5 from
the review of the revised plan, rows S6 to S9 from the design as built,
and rows G1 to G9 from the review of the 1.2 GHz grade's plan (TFO
Estimator Specification, section 12).

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - The virus run spends about 15,500 of its 19,750 cycles loading
       the reference and the window while the tiles idle. Power averaged
       over the whole run puts tile current at about a fifth of the
       virus load, so IR drop would pass at a quarter of the real load.
     - The testbench prints ``virus_start_ns`` at the coarse pass's first
       read and ``virus_end_ns`` at the fine pass's last read, and the
       locked limits of both levels take power over that window.
     - ``workload``; sign-off power and IR drop at both levels; a run
       record in ``runs/`` comparing the window's power with the whole
       run's
   * - R2
     - high
     - The split gave the top 0.8% and the tile 1.6%. An ASAP7 mesh to
       M9 at 50 um per rail reads about 2.7% with one feed point per
       bump and 1.3% with points under the pad, and here bumps of one
       rail stand 71 um apart, so the top alone exceeds its share.
     - The split is 0.6% for the tile and 1.8% for the top. Each bump
       is a 20 um pad modelled as feed points along its net's M9
       straps. M8 and M9 are wide, close to half of each layer per net.
       As built, the deck caps their straps at 2 um, so each net takes
       about a third of those layers, and the drop still meets the
       split.
     - First routed grid of both levels with IR maps; a run record in
       ``runs/`` on the split; combined IR drop script
   * - R3
     - high
     - ``scan_en`` and ``test_mode`` were registered at the tile ports
       and in the spine. In shift those registers are scan flops, so the
       tiles' scan enables follow chain data and every tile's chains
       break.
     - Neither is registered. ``scan_en`` is static and buffered from
       its port to every tile, and every mode's constraints hold it by
       case analysis, so it is not timed and must be changed only while
       the clocks are stopped. ``test_mode`` is removed (row S6).
     - Scan shift simulation through every chain of both levels on the
       routed netlists
   * - R4
     - high
     - The tile's gate-enable flop and its registered ``rst_n`` sat
       behind the tile clock gate. From a random start with the enable
       at 0 the gate never opens, no tile flop sees the reset, and the
       tile hangs.
     - Port registers, tile control and gate-enable flops run on the
       ungated clock. Reset forces every gate's enable on, and the
       minimum reset length includes the gate opening.
     - ``reset_core`` with every gate closed, from random starts on RTL
       and netlists; four-state reset simulation
   * - R5
     - medium
     - ``rst_n`` alone at word 700 of a window. The decoder restarts
       expecting a header, takes packed samples for one, and can write
       sample data into a reference that survives the reset. A few words
       are also accepted after ``rst_n`` falls.
     - The FIFO write side marks the first word of every packet, and
       after any reset the decoder drops words until a marked one. The
       words accepted after ``rst_n`` falls are bounded and dropped with
       their packet.
     - ``reset_core`` and ``reset_ingress`` in mid-packet, each followed
       by a reference check
   * - R6
     - medium
     - ``mbist_en`` raised during a job with both clocks running. Tiles
       correlate March patterns, a dump sends BIST data on ``m_axis``,
       ingress words are lost, and BIST wipes references that the
       decoder still holds as loaded.
     - The synchronized ``mbist_en`` holds the functional logic of both
       domains in reset with ``s_axis_tready`` and ``m_axis_tvalid``
       low. References and jobs are loaded again after BIST.
     - ``mbist_traffic``
   * - R7
     - medium
     - Measured as the largest gap between any two passes, the
       turnaround reads about 14,000 cycles between jobs at line rate,
       and the window time grows without bound under back-pressure. Two
       locked limits would fail on correct RTL.
     - The turnaround is counted between passes of one job. The window
       time runs from the window's last sample written to the job's last
       read, without waits on either stream.
     - ``sustained``; ``backpressure``
   * - R8
     - medium
     - Throughput was measured only on the two-pass virus job, so
       ``window_cycles`` could not fail, and no run landed a window
       during a ten-pass job.
     - A sustained run lands three windows 35,333 cycles apart, each
       with a ten-pass job.
     - ``sustained``
   * - R9
     - medium
     - Job parameters lived in one register set in the decoder. The
       next window's header, decoded while a job runs, changes that
       job's user and pass count at its next pass.
     - Each capture buffer carries the descriptor written from its own
       window's header, released with the buffer.
     - ``sustained`` with a different user per window; ``corners`` with
       back-to-back jobs of different pass counts
   * - R10
     - medium
     - The tile outline was sized from the synthesized area at 58%. Scan
       flops add about 7% and the clock tree and repair 8 to 24%, so the
       routed tile lands at 67 to 77%.
     - The outline is the synthesized area x 1.07 x 1.15 / 0.58, about
       128 x 64 um, corrected from the first routed tile and fixed at
       RTL freeze. The first routed tile read 54.2%; with the allowance
       corrected to 1.075 the tile is 115.776 x 59.4 um at 58.1%.
     - Floorplan check on the placed and routed tile
   * - R11
     - low
     - New pass parameters reach the tile while the previous pass's last
       samples are still in the rotator and lanes. Loading them on
       arrival corrupts up to 8 samples of that pass.
     - Shadow registers, applied with ``bc_first`` stage by stage.
     - ``estimate`` and ``sustained``, with back-to-back passes checked
       bit-exactly against the model
   * - R12
     - low
     - The two surfaces stacked need 168 um, more than the 166.6 um of
       the capture macros, and fine results written to the surface
       would overflow a 256-word bank.
     - The surfaces stand side by side at the east edge. Fine passes
       return only their peaks, and the surface holds the coarse passes.
     - Floorplan check; ``corners`` with a dump after eight coarse
       passes
   * - S1
     - medium
     - A buffer is released at its job's last capture-buffer read, while
       the last peak returns about 27 cycles later. The next window's
       header can overwrite the descriptor of the job that is finishing.
     - The pass sequencer copies the descriptor at the start of the job
       and uses its copy until the job summary is sent.
     - ``sustained`` with a held third header; ``corners``
   * - S2
     - medium
     - With no fine pass the job summary can meet or pass the coarse
       results on the return bus, and the surface controller dumps or
       changes bank before the results are in.
     - The summary follows the job's last coarse result for every pass
       count, and every result carries its bank.
     - ``corners`` with 1 coarse and 0 fine passes and a dump
   * - S3
     - medium
     - The drop along the tile's M6 straps between the top's M7
       crossings is in neither level's figure.
     - The combined script solves the tile grid with its cell currents
       together with the top grid, joined through each instance's M7-M6
       vias, and holds the sum to 2.4% per rail.
     - Combined IR drop script (``flow/lib/flat_grid.py``,
       ``combined_ir.tcl``, ``ir_report.py``; 0.767% worst, record in
       ``runs/second_pass.rst``)
   * - S4
     - medium
     - After BIST or an ``rst_n`` reset, the rest of an interrupted
       packet could be decoded as a header.
     - The packet-position flag follows every accepted word, and only
       ``s_axis_aresetn`` sets it to the first word, after which the
       source must begin a new packet. ``s_axis_tready`` is low during
       ``rst_n`` and BIST, so the position stays right.
     - ``mbist_traffic``; ``reset_core``
   * - S5
     - low
     - The clock-pin slew limit was stated at TT, while the tree must be
       built to meet it at the slow corner.
     - 60 ps at every corner and mode, with the tree built for SS. The
       slew script fails on any pin above the limit.
     - Clock-slew script (``flow/lib/clock_slew.tcl``; 55.2 ps worst
       at the top, 39.5 ps in the tile)
   * - S6
     - low
     - ``test_mode`` entered the top, ran through every spine stage into
       every tile and was read by no logic. No flip-flop has an
       asynchronous reset, there is no clock mux, and the clock gates
       take ``scan_en``, so the pin had no function.
     - ``test_mode`` is removed from both levels, the tile's pin order,
       the constraints and the interface specification. The modes keep
       their names, with ``scan_en`` and ``mbist_en`` alone under case
       analysis.
     - The testbench's runs, the scan shift simulation and the
       four-state reset simulation, at both levels
   * - S7
     - high
     - Flat timing missed by 9.5 ps in ``mbist`` at SS inside every
       tile, where the tile's own run read +38.1 ps. The router's timer
       slows gates whose inputs carry one signal, and the top's strapped
       tile ids and held reset leave such gates in each tile, which the
       tile's run with free pins never sees. The sign-off timer has no
       such model at either level.
     - The tile flow times and repairs the tile under each of the top's
       sixteen pin-constant sets (``tile_id`` 0 to 7 in ``func`` and in
       ``mbist``) and reports each set after routing.
     - Flat timing script in every mode and corner (+23.5 ps worst
       setup, runs 11 and 12); pin-constant report of the tile's route
       stage (+16.5 ps worst set)
   * - S8
     - medium
     - Over both levels the frozen design's drop peaked at 0.718% VDD
       and 0.757% VSS in 64 and 44 hot spots in every tile, over the
       chip delay line's last taps, its repair buffers and the clock
       buffers, where an instance lies under the other rail's bumps. The
       top reached each tile through 11 M6 straps of each net only.
     - Three ECO stages on the frozen databases, in order: tile straps
       over both levels' hot spots and the tile's own worst cells, with
       the new M6 straps made supply pins; clock cells moved off crowded
       rail segments; the top's vias onto every tile M6 strap and M7
       straps over each instance where the drop above the tile peaks.
     - Combined IR script with the pinned thresholds on the final
       layouts, and the whole runs of ``tfo_tile_straps``,
       ``tfo_tile_spread`` and ``tfo_top_straps`` (runs 13 to 15)
   * - S9
     - low
     - No rule said when a tile or lane clock gate must close, so a gate
       stuck open (tile mutant 28) passed every bench run. The
       sign-off's testbench may not reach inside the design, and no
       port shows a gate's enable.
     - Specification section 9.1 states when each gate must be closed
       and open. Checkers bound to every gate cell and load, kept out
       of the sign-off's testbench sources, check it in RTL simulation.
     - ``make gate-check`` over the eleven runs, in CI; seven planted
       gate mutants fail it. Mutant 28 stays a survivor of the
       sign-off's draw.
   * - G1
     - high
     - The grade's tile outline of 118.8 x 61.02 um (7,249 um2) exceeds
       release 1.0's tile goal of 6,880 um2, and eight such tiles widen
       the top beyond its goal of 116,600 um2, change the bump columns
       and the column pitch against the bumps.
     - The grade has goals of its own, fixed at its RTL freeze. Its top
       floorplan and bump map are derived by the release's rules from
       the grade's tile, and the grade's IR figures are measured on
       them.
     - Floorplan checks of both grade levels; the grade's whole sign-off
       runs with the goals added at freeze
   * - G2
     - high
     - The scaled frequency step arrives three cycles before
       ``bc_first``, when the tile's clock gate is shut after any idle
       time, for example before the first fine pass. A register behind
       the gate would keep the coarse step.
     - The scaled step is held in the tile control on the ungated clock
       (section 12.6).
     - ``estimate`` and ``sustained`` (coarse and fine steps differ) on
       the grade's RTL and netlists; ``make gate-check-fast``
   * - G3
     - high
     - At 833.3 ps the release's virus of one coarse and one fine pass
       runs about 21,800 cycles, over the bound of 20,000, and section
       12 said nothing of the virus.
     - The grade's virus case has one coarse pass and no fine pass, and
       the power window is that pass (section 12.7).
     - ``workload`` on the grade (``bench_run_cycles``) and the grade's
       power and IR checks
   * - G4
     - medium
     - The plan left open where ``f0`` and the scaled step are added. A
       sum taken when ``f0`` arrives, which may be as early as the
       previous pass's ``bc_first``, would add an old step.
     - The frequency is summed at ``bc_first`` from the scaled step and
       ``f0``, bypassed from the port register (section 12.6). The top
       sends ``fs`` in the setup cycle and ``f0`` with the first read,
       as in release 1.0, so the turnaround gains no cycle.
     - ``estimate``, ``sustained`` and ``corners`` on the grade; the
       grade's bench figure ``bench_turnaround_cycles``
   * - G5
     - medium
     - Flat timing read -85.8 ps in ``func`` where the tile alone read
       -30.2 ps on the same path, and ``mbist`` at -80.0 ps was not
       classed.
     - Both are the pin-constant slowdown of row S7 (the router's timer
       slows gates whose inputs carry one strapped signal), on the
       paths of T7 and T8. Their fixes shorten those paths, and the
       tile flow keeps timing each tile under the top's pin-constant
       sets with its wider margin.
     - Flat timing in every mode and corner on the grade's final
       layouts
   * - G6
     - medium
     - The one-step best of a group chains two 32-bit compares if built
       as the release's pair and merge, which would not fit 833.3 ps,
       and splitting it would take the tile to its 16-cycle limit.
     - Six compares side by side with a one-hot select, ties to the
       lower index (section 12.2).
     - Timing of the grade tile at placement and sign-off; ``corners``
       (a silent window in which every hypothesis ties)
   * - G7
     - medium
     - Classes fixed only by synthesis at 833.3 ps had no fallback, and
       closing about 50 ps on hundreds of endpoints could push SLVT
       cells over 25%.
     - Fallbacks with their cycle costs (section 12.8), and the SLVT
       share reported at every stage.
     - Placed timing of both grade levels by class; floorplan check's
       SLVT count
   * - G8
     - medium
     - The drop estimate checked only the combined figure, and the
       hot-spot threshold came from release 1.0's frozen design.
     - Estimates by level (section 12.5), and the grade's threshold set
       from its own frozen design.
     - Tile and top IR of the grade's whole runs; combined IR script on
       the grade's layouts; the grade's ECO stages judged at 0.623% and
       0.600%, pinned from its frozen design, and their whole runs
       ``tfo_tile_fast_straps``, ``tfo_tile_fast_spread`` and
       ``tfo_top_fast_straps`` (``runs/grade_eco.rst``)
   * - G9
     - low
     - A skid register whose valid ignores ``m_axis_tready`` would repeat
       or lose a word, and one held by an added reset stage could break
       the reset rule of the interface specification, section 6.
     - The skid fills only when the output holds a word that
       ``m_axis_tready`` has not taken, it empties before the state
       machine moves on, and it is cleared by the same reset as the
       output registers.
     - ``backpressure``, ``reset_core`` and ``reset_both`` on the grade

