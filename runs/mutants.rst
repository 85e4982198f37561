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

6. Open points
==============

The clock-gate enables per lane and per tile are not checked by the
bench, for the reasons given under tile 28 in section 4. Their effect is
on power alone.

The runs on the synthesized and routed netlists (gatesim) were not
repeated for this change. The new tile is replaced by the netlist there
as the other eight are.
