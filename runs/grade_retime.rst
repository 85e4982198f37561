.. =====================================================================
.. grade_retime.rst
.. Release 1.0 timed at the 1.2 GHz grade's period
.. =====================================================================

================================
Release 1.0 Re-timed at 833.3 ps
================================

1. What was run
===============

The final layouts of release 1.0 (tile and top as frozen, the same
netlists and parasitics as the clean release run) were timed by the
sign-off command at 833.3 ps, with the grade's locked limits and its
constraints by mode, which differ from release 1.0's only in the clock
period. The configurations were copies of ``signoff/tfo_tile.toml`` and
``signoff/tfo_top.toml`` with the grade's limits, SDCs and tile port
budgets of 500 ps, run with ``--only timing``. Flat timing ran the
project's script on the final layouts (``tfo_tile_spread`` and
``tfo_top_straps``) with the grade's top SDCs, one mode and corner a
session.

2. Results
==========

Every check of the timing group passed except slack, as the excerpts
show.

::

   tile: FAIL  slack  29 of 30 items passed
     fail setup/func/SS: -0.050931 ns, u_ctrl.rank_step[1] to u_magnitude.middle[15];
     313 of 7259 endpoints miss, by 6.703 ns in all
   top:  FAIL  slack  50 of 54 items passed
     fail setup/func/SS: -0.058553 ns, u_tile_3/rt_peak_mag[1] to u_spine_1.local_mag[19];
     359 of 10021 endpoints miss, by 7.107 ns in all
     fail min_period/func/SS: -0.063654 ns, u_tile_0/clk (the tile view's own paths)
     (mbist as func)
   flat: func SS setup WNS -85.8 ps (inside u_tile_0, param_sel_q[1] to frequency[15])
         func SS crossing -63.0 ps (u_tile_2/rt_peak_mag[8] to u_spine_1.local_mag[19])
         func SS top -61.4 ps (m_axis_tready to u_result_tx.state[2])
         mbist SS setup WNS -80.0 ps (inside u_tile_0, first_pipe[5] to an accumulator)
         shift, TT and FF pass in every mode

The failing endpoints were grouped by the register families of their
start and end with ``runs/probes/grade_classes.py`` on the timing
tables (``timing/func/SS/sta.tsv``) of both runs. The classes, their
counts and the fix chosen for each are in the TFO Estimator
Specification, section 12.1. Two causes dominate. Synthesis for 943.4
ps had mapped the adders, multipliers and 32-bit compares as chains of
full adders and AO/OA gates, 450 to 530 ps of each worst path, and the
control flags (``rank_step``, ``first_pipe``) fanned out to every lane
or squarer through buffer trees and a select mux.

3. What was not run
===================

Hold was read in the same runs and passed everywhere. Power, IR drop and
the decks were not run, since the layouts are release 1.0's.
