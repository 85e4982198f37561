.. =====================================================================
.. mutants.rst
.. Record of the surviving mutants of both levels
.. =====================================================================

=================================
Mutant survivors of both levels
=================================

1. Survivors
============

The whole sign-off runs of both levels (``runs/second_pass.rst``)
passed the mutant bars but left the seven survivors in the following
table. Numbers are those of that draw.

=====  ======  =========================================  ===========================================
Level  Number  Place                                      Change
=====  ======  =========================================  ===========================================
tile   14      ``tfo_lane.sv`` line 114, lane ``k`` 1,    bit 1 of the first-stage term stuck at 1
               ``d`` 6
tile   28      ``tfo_tile_ctrl.sv`` line 186              ``tile_enable`` stuck at 1
tile   30      ``tfo_tile_ctrl.sv`` line 107              bit 2 of the reset value of
                                                          ``first_pipe`` inverted
tile   91      ``tfo_tile_ctrl.sv`` line 86               ``first || pass_open`` stuck at 1 in
                                                          ``sample_valid``
tile   93      ``tfo_lane.sv`` line 118, lane ``k`` 1,    ``stage_valid[5]`` stuck at 1 as the
               ``d`` 6                                    accumulator's load condition
top    0       ``tfo_spine_stage.sv`` line 173,           ``lower_held_hyp[4]`` stuck at 0
               ``u_spine_2``
top    91      ``tfo_spine_stage.sv`` line 239,           ``east_peak_valid`` stuck at 1 in the east
               ``u_spine_0``                              select of the compare chain
=====  ======  =========================================  ===========================================

The top never stalls a pass, never sends samples outside a pass and
resets its broadcast source together with the tiles, so mutants 91 and
93 of the tile cannot show at the top's ports. Mutant 14 adds 2 to one
lane's sum, which changes a magnitude only when the sum lies one or two
units below a multiple of 4096, and no case had one there.

2. Tile driven at its own ports
===============================

The testbench now holds a second tile, ``direct_tile``, which the bench
drives at its own ports. Its clock runs only in the ``corners`` run, so
the other runs do not pay for it. There it is first reset from its
random start state and then goes through the four passes of the
following table, beside the top's traffic. ``tile_id`` is drawn from the
run's seed.

====  ===================================================================
Pass  Content
====  ===================================================================
A     Random full-scale samples and chips, random ``f0``, ``fs``, step
      code and ``tau0``, and about 32 stalls of 1 to 3 cycles. It starts
      after a second reset, taken after 32 idle cycles with every clock
      gate closed, with its first parameter word in the first cycle after
      that reset. The words of B arrive under it.
B     Straight after A's ``bc_last``. All samples are 0 but one, which
      is (-1, 0), at a frequency of 0 against chips of +1 - j, so that
      every result has AI = AQ = -1, one unit below the step of the 12-bit
      truncation, and all 14 magnitudes are equal. A is unloaded under it.
C     Random. A reset of 8 cycles (the minimum) cuts it at a random
      sample, while the broadcast runs on to ``bc_last`` without a new
      ``bc_first``. The words of D follow the reset at once.
D     Straight after C's ``bc_last``, random, with stalls.
====  ===================================================================

The bench computes each expected magnitude from the formulas of the
interface specification (sections 3.1 and 3.2), with the sine and cosine
tables built from their definition. The checks, which hold from the
end of the first reset, are listed in the following table.

============================================================  =========
Check                                                         Interface
============================================================  =========
``rt_peak_`` and ``rt_res_`` outputs 0 while their valid is   5
low, and the valids known
``rt_peak_valid`` once for each pass that began with          5.1
``bc_first``, within 16 cycles of ``bc_last`` leaving the
input register, and never otherwise
Peak magnitude and ``h``, the first of equal magnitudes       3.2, 5
Result ``i`` exactly in its cycle of the interface            5.1
specification, with its ``h`` and magnitude, and no result
word outside its turn
3 peaks and 42 results seen by the end                        --
============================================================  =========

The ``corners`` run grew from 2.3 s to 3.4 s of Verilator CPU time (the
mean of three runs of each), and the other runs by no more than a few
percent.

3. Each new check seen to fail
==============================

Each mutant of the following table was planted by hand in a copy of the
RTL under the build area, selected by a plusarg, and the eleven runs
were repeated on it. The first three are the survivors of section 1,
the others show the remaining checks failing.

=================================================  ===========  ================================================
Mutant                                             Runs failed  First failing line
=================================================  ===========  ================================================
tile 14, lane ``k`` 1, ``d`` 6 term bit 1 at 1     corners      "tile result 13 of pass 1: expected hyp 76 mag
                                                                2, seen valid 1 hyp 76 mag 1"
tile 91, ``sample_valid`` ignores pass framing     corners      "tile rt_peak_valid with no pass ended"
tile 93, lane ``k`` 1, ``d`` 6 loads without       corners      "tile result 13 of pass 0: expected hyp 76 mag
``stage_valid[5]``                                              1444, seen valid 1 hyp 76 mag 1453"
``rt_res_mag`` not cleared while not valid         corners      "tile rt_res_hyp 00 rt_res_mag 00000a12 while
                                                                rt_res_valid is low"
unload turn one cycle late                         corners      "tile result 0 of pass 0: expected hyp 60 mag
                                                                2578, seen valid 0 hyp 00 mag 0"
``rt_peak_valid`` never raised                     corners      "tile peak of pass 0 not out 16 cycles after
                                                                bc_last"
=================================================  ===========  ================================================

For the last three only ``corners`` was run. The mutant that never
raises ``rt_peak_valid`` still sends the peak's magnitude and ``h``, so
it fails the check of outputs while not valid one cycle before the line
shown. The eleven runs passed on the copy with no mutant selected.

4. Survivors that no test can catch
===================================

The four mutants below were planted the same way and all eleven runs
passed on each, as the arguments predict. They stay listed as survivors.
The same copy also counted, over the eleven runs with no mutant, the
events that each argument rules out, with the results given below.

Tile 28, ``tile_enable`` stuck at 1. Every register behind the tile
clock gate loads only under its own enable: the stage flags in the
rotators and the chip delay line, and the square, sum and rank steps.
The gate enable is registered from ``bc_valid`` at the port, from
``stage_valid[2:0]``, ``snapshot_taken`` and rank steps 0 to
``GROUPS + 2``, each one cycle ahead of the loads that it covers, so the
gate is open in every cycle in which a register behind it loads. A gate
that never closes therefore clocks only registers that hold, and only
the clock power changes. The interface specification says that reset
opens every gate but not when a gate must close, and the bench sees
ports only, so no check of the bench applies. Over the eleven runs the
tile gates were closed for 3.33 million tile cycles, and in none of them
was a load enable high.

Tile 30, reset value of ``first_pipe``. The inverted bit is
``first_pipe[3]``, which reaches ``lane_first`` two cycles after the
reset ends. ``valid_pipe`` is reset in the same step, so
``stage_valid[5]`` stays low until five cycles after the first sample
that follows the reset. A lane loads its accumulator and snapshot only
with ``stage_valid[5]``, so the pulse is never used, for any start state
and any reset length.

Top 0, ``u_spine_2.lower_held_hyp[4]`` stuck at 0. The held registers of
a compare node serve two tiles whose peaks arrive in different cycles.
Both tiles of a column take the same broadcast and the same reset from
their spine stage, so their peaks always arrive together and the pair
is compared in that cycle. In every other cycle both tiles' outputs are
0, so the held registers stay 0, and a bit of them stuck at 0 changes
nothing. Over the eleven runs the nodes made 336
compares, none with a held peak.

Top 91, ``u_spine_0.east_peak_valid`` stuck at 1 in the east select.
The east value reaches a column at least one cycle after the column's
own winner, so ``east_peak_valid`` is high at every compare of the chain
and the held east value is never selected. The register behind
``east_peak_mag`` also loads only in the cycle that raises its valid,
so it equals the held copy whenever the valid is low. Over the eleven
runs no chain compare used a held east value.

5. Sign-off runs
================

Both levels were run with ``--only lock,design,bench,coverage,mutants
-j 4`` after the change. Their figures against the whole runs before it
are given in the following table.

==========================  ===============  ===============  ===============  ===============
Figure                      Tile before      Tile after       Top before       Top after
==========================  ===============  ===============  ===============  ===============
Mutants over all modules    27 of 30         28 of 30         29 of 30         29 of 30
Mutants in control logic    18 of 20         20 of 20         19 of 20         19 of 20
Survivors                   14, 28, 30, 91,  28, 30           0, 91            0, 91
                            93
Coverage of lines           99.592%          99.592%          99.423%          99.423%
Coverage of branches        99.167%          99.167%          98.674%          98.674%
Bench runs passed           11 of 11         11 of 11         11 of 11         11 of 11
==========================  ===============  ===============  ===============  ===============

Both draws were the same as before. The tile's run caught mutants 14, 91
and 93 in the ``corners`` run, each with the line of section 3, and its
two survivors and the top's two are those argued in section 4. The
reports read::

    tfo_tile
    PASS  mutants      2 of 2 items passed, 1106 s
            note: survivor 28 (all): rtl/tile/tfo_tile_ctrl.sv:186:
            u_ctrl.tile_enable stuck at 1
            note: survivor 30 (all): rtl/tile/tfo_tile_ctrl.sv:107: bit 2
            of a constant inverted in 'if (!rst_n) begin', in the logic of
            u_ctrl.first_pipe ...

    tfo_top
    PASS  mutants      2 of 2 items passed, 1130 s
            note: survivor 0 (all): rtl/top/tfo_spine_stage.sv:173:
            u_spine_2.lower_held_hyp[4] stuck at 0 ...
            note: survivor 91 (control): rtl/top/tfo_spine_stage.sv:239:
            u_spine_0.east_peak_valid stuck at 1 ...

The tile's bench check now finds ``tfo_tb.direct_tile`` beside
``tfo_tb.dut.u_tile_0`` to ``u_tile_7``, and reads its ``rst_n`` as low
for up to 100% of a run, from the runs in which the second tile stays in
reset with its clock stopped. The eleven runs took 22.5 s (tile) and
27.2 s (top) of wall time in the two sign-off runs, which ran side by
side on a loaded machine. The ``corners`` run also passes in the
four-state simulator.

6. Clock gate rules
===================

Section 9.1 of the specification now states when each clock gate must
be closed and when it must be open. The tile gate must be closed in
every cycle that follows 14 cycles with ``bc_valid`` low and ``rst_n``
high at the tile's ports, because the last register behind it, the
ranker's best at ranking step ``GROUPS + 3``, loads 14 cycles after the
last sample stood at the ports. A lane gate must be closed after 6 such
cycles, because the lane's accumulator loads in stage 5. Every gate must
be open in the second cycle after ``rst_n`` is low at the ports and in
every cycle in which a register behind it loads.

The rules are checked by ``tb/tfo_gate_check.sv``. It binds a port
monitor to every ``tfo_tile``, a checker to every ``ICGx1_ASAP7_75t_R``
cell and a load check to ``tfo_tile_ctrl`` and to every ``tfo_lane``.
Each gate cell finds its tile's monitor by instance path, because a lane
does not see the tile's ports. A failure goes through the bench's own
failure task, so the run ends with its usual verdict. The checks start
two cycles after ``rst_n`` is first low at a tile's ports and skip every
cycle in which ``scan_en`` is high or was high in the cycle before.
Through a reset and in memory BIST, in which the tiles are held in
reset, they require every gate to be open. At the end of a run the file
prints the share of checked cycles in which the gates were closed. Over
the eleven runs in the four-state simulator the tile gates were closed
in 3,330,952 of 5,245,182 checked cycles (63.5%) and the lane gates in
46,737,040 of 73,432,548 (63.6%).

The bench's failure task now prints its verdict once. Checks that fail
in the same step as the twentieth are dropped, where before each of them
printed the verdict again.

6.1 Binds inside the bench
--------------------------

The binds were first placed in ``tb/tfo_tb.sv``. The sign-off's design
check then failed at both levels, because its bench may not reach inside
the design::

    FAIL  design       13 of 14 items passed, 34 s
            fail bench/inside: 4 places where the bench reaches inside the
            design: tb/tfo_tb.sv:2374 bind tfo_tile, tb/tfo_tb.sv:2381 bind
            ICGx1_ASAP7_75t_R, tb/tfo_tb.sv:2387 bind tfo_tile_ctrl,
            tb/tfo_tb.sv:2395 bind tfo_lane

The other checks of those runs went on, and the tile's mutant check
caught mutant 28 in the ``workload`` run, with the line::

    BENCH FAIL at 79.768 ns: clock gate tfo_tb.dut.u_tile_0.u_clock_gate.
    u_icg enable 1 after 14 cycles without bc_valid at the tile's ports,
    expected closed

The mutant runs replace the tile by a flattened copy in which only the
tile's ports and the gate cells keep their names, which is why the
checker sits on the gate cells and not on the RTL's enable registers.
The binds were then moved into their own file, which ``tb/bench.f``
lists after the bench and the sign-off's bench sources do not.

6.2 Each rule seen to fail
--------------------------

Each mutant of the following table was planted in a copy of the RTL
under the build area, selected by a plusarg, and the eleven runs were
repeated on it with the bench and ``tb/tfo_gate_check.sv``, in the
four-state simulator and in the sign-off's two-state simulator. Both
gave the same first failing line, except for the mutant that drives an
unknown, which only the four-state simulator can show, and the reset
value, which fails earlier from the two-state simulator's random start
(2.360 ns). The first mutant is tile mutant 28. The late tile gate
takes rank step ``GROUPS + 3`` into its enable, the late lane gate adds
``stage_valid[5]``, and the early tile gate leaves out rank step
``GROUPS + 2``.

=================================================  ===========  ================================================
Mutant                                             Runs failed  First failing line
=================================================  ===========  ================================================
``tile_enable`` stuck at 1                         11 of 11     "84.488 ns: clock gate tfo_tb.dut.u_tile_0.
                                                                u_clock_gate.u_icg enable 1 after 14 cycles
                                                                without bc_valid at the tile's ports, expected
                                                                closed"
lane ``clock_enable`` stuck at 1                   11 of 11     "76.936 ns: clock gate tfo_tb.dut.u_tile_0.
                                                                g_frequency[0].g_lane[0].u_lane.u_clock_gate.
                                                                u_icg enable 1 after 6 cycles without bc_valid
                                                                at the tile's ports, expected closed"
tile gate one cycle late                           10 of 11     "16686.616 ns: clock gate tfo_tb.dut.u_tile_0.
                                                                u_clock_gate.u_icg enable 1 after 14 cycles
                                                                without bc_valid at the tile's ports, expected
                                                                closed"
lane gate one cycle late                           10 of 11     "16679.064 ns: clock gate tfo_tb.dut.u_tile_0.
                                                                g_frequency[0].g_lane[0].u_lane.u_clock_gate.
                                                                u_icg enable 1 after 6 cycles without bc_valid
                                                                at the tile's ports, expected closed"
tile gate one cycle early                          10 of 11     "16685.672 ns: clock gate of tfo_tb.dut.
                                                                u_tile_0.u_ctrl enable 0 while a register
                                                                behind it loads"
``tile_enable`` reset to 0                         11 of 11     "5.192 ns: clock gate tfo_tb.dut.u_tile_0.
                                                                u_clock_gate.u_icg enable 0 two cycles after
                                                                rst_n low at the tile's ports, expected open"
``tile_enable`` unknown after ``bc_valid``         10 of 11     "14741.032 ns: clock gate of tfo_tb.dut.
                                                                u_tile_0.u_ctrl enable x while a register
                                                                behind it loads", then "clock gate tfo_tb.
                                                                dut.u_tile_0.u_clock_gate.u_icg enable x"
=================================================  ===========  ================================================

The run that passed on the mutants marked 10 of 11 is ``mbist_fault``,
which sends no pass. The two late gates show that the counts of 14 and
6 cycles are exact. The early tile gate also fails the direct tile's
peak check in the ``corners`` run. A copy of the bench with the tile
gate's cell name misspelled failed at 0.010 ns with
"tfo_tb.dut.u_tile_0: 14 clock gate cells and 15 load checks found,
expected 15 of each". The eleven runs passed on the copy with no mutant
selected and on the RTL itself, in both simulators.

6.3 Sign-off runs
-----------------

Both levels were run with ``--only lock,design,bench,coverage,mutants
-j 4``, once with the binds in the bench and once in their final form.
The figures are given in the following table against those of
section 5.

=================================  ===============  ===============  ===============
Figure                             Section 5        Binds in bench   Final
=================================  ===============  ===============  ===============
Tile design check                  pass             fail             pass
Tile mutants over all modules      28 of 30         29 of 30         28 of 30
Tile mutants in control logic      20 of 20         20 of 20         20 of 20
Tile survivors                     28, 30           30               28, 30
Tile coverage of lines             99.592%          99.592%          99.592%
Tile coverage of branches          99.167%          99.167%          99.167%
Top design check                   pass             fail             pass
Top mutants over all modules       29 of 30         29 of 30         29 of 30
Top mutants in control logic       19 of 20         19 of 20         19 of 20
Top survivors                      0, 91            0, 91            0, 91
Top coverage of lines              99.423%          99.423%          99.423%
Top coverage of branches           98.674%          98.674%          98.674%
Bench runs passed at each level    11 of 11         11 of 11         11 of 11
=================================  ===============  ===============  ===============

Both draws were those of section 5. Tile mutant 28 still survives in the
final form, because the sign-off's bench may not reach inside the design
and no port shows a gate's enable. The runs with ``tb/tfo_gate_check.sv``
catch it, as section 6.2 shows. The top's mutant runs flatten the top,
so even with the binds in the bench its gate cells lay in no tile module
there, and only the direct tile was checked. With the binds in the bench
the eleven runs took 41.0 s (tile) and 40.2 s (top) of simulation in
all, on a machine loaded by other runs, and the sign-off noted that over
40 s its gate-level and mutant checks slow down. The final runs, which
do not compile the checks, took 17.1 s and 20.3 s.

7. Open points
==============

The clock-gate rules are checked only in RTL simulation, with
``tb/tfo_gate_check.sv`` added to the bench's sources, by ``make
gate-check`` over the eleven runs (in CI and in ``make signoff``). Each
run must end in the bench's pass line with no failure line; on the copy
with ``tile_enable`` stuck at 1 the target failed in the ``estimate`` and
``workload`` runs at 84.488 ns and 79.768 ns. The sign-off's bench cannot check them
(section 6.1), so tile mutant 28 stays a survivor of the sign-off's
draw. No run raises ``scan_en``, and in RTL ``scan_en`` changes no
enable, so the checks' exemption in shift has not been exercised.

The tile's gate-level check (``--only gatesim``) passed after the
change, with 22 of 22 items in 1,583 s: the eleven runs on the
synthesized and on the routed netlist, each from three random starts and
from all ones. It compiles the bench without ``tb/tfo_gate_check.sv``,
so it shows that the change to the bench leaves the netlist runs intact,
not that the gate rules hold on the netlists. The top's gate-level check
was not run.
