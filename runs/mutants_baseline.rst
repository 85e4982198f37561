.. =====================================================================
.. mutants_baseline.rst
.. Record of the first mutant run of the top
.. =====================================================================

==========================
Mutants, first top run
==========================

The first ``signoff run signoff/tfo_top.toml --only mutants`` stopped
before drawing a mutant, because the bench failed with no mutant on the
RTL as the sign-off tool's Yosys reads it::

    error run: with no mutant on, run test=estimate of tfo_tb does not
    pass on the RTL as Yosys reads it: BENCH FAIL at 34357.824 ns:
    result word 1 of packet 00: expected 000000820000000a last 0,
    seen 000000000000000a last 0

The word is the first data word of the surface dump, so the magnitude of
hypothesis 1 was lost while hypothesis 0 was kept. Each of the tile,
``tfo_surface_ctrl``, ``tfo_result_tx`` and ``tfo_refine_ctrl`` was
read alone by Yosys, mapped to gates and put back into the bench, and
each passed, so the fault lay in how the flattened word-level reading
was carried into simulation, not in the units' logic. The surface
controller wrote its gathering register through an indexed part-select
with a variable base, ``gather[slot*W +: W]``. It was rewritten as a loop
over constant slots, each enabled by a compare of the slot number, which
every reader elaborates alike.

With that change the run passed, in 614 s with 6 cores:

==========================  =========  ========
Draw                        Caught     Bar
==========================  =========  ========
30 over all modules         29         26
20 in control logic         19         14
==========================  =========  ========

Three mutants survived and are listed as weaknesses of the bench:

* ``u_spine_2.lower_held_hyp[4]`` stuck at 0: no run has the overall
  peak in tile 5 at ``k`` 1 reach the compare node through the held path.
* ``u_tile_7.u_chip_delay.stage_first[2]`` stuck at 0: clearing the
  delay line at a pass start in tile 7 is not seen by any run.
* ``u_spine_0.east_peak_valid`` stuck at 1 in the east select of the
  compare chain: the held and arriving east values agree in every run.
