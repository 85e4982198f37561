.. =====================================================================
.. grade_closure.rst
.. Closure and sign-off of the 1.2 GHz grade
.. =====================================================================

===================================================
Closure of the 1.2 GHz Grade (Runs 22 to 24)
===================================================

1. Tile (run 22)
================

The grade's tile was built by ``make route-tile-fast`` and its GDS,
views, clock-slew check and picture targets, and came out equal to run
20: +54.7 ps setup and +9.7 ps hold after routing, every one of the
top's sixteen pin-constant sets at the same figures, 57.7%
utilization, 15.0% SLVT cells. Its whole run passed at the first
attempt.

::

   signoff run signoff/tfo_tile_fast.toml -j 4 --record --out build/signoff/tfo_tile_fast
   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed   (36 of the die's 84 windows)
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed   (survivor 29: u_ctrl.tile_enable stuck at 1)
   SIGNOFF PASS tfo_tile_fast: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

It took 54 minutes, from commit ``b608c3a``. Setup is +58.8 ps at SS,
hold +9.6 ps at FF, the tile's own drop 0.368%, and its power over the
virus window 18.29 mW at TT against release 1.0's 15.11 mW. The sign-off's
``rtl`` check passed with a note that 309 of its 11,281 compare points,
the bits of the rotators' products, rest on 20,000 random cycles rather
than a proof. The ``equiv`` check passed in full.

2. Top (runs 23 and 24)
=======================

The first top (run 23) routed at +12.4 ps. A sign-off run of its timing
checks (``--only slack,electrical,clocks``) passed ``func`` and
``mbist`` and failed one item in ``shift``:

::

   fail setup/shift/SS: -0.031972 ns, mbist_en to u_ingress_mbist_sync.stage1;
   2 of 10839 endpoints miss

The asynchronous inputs are bounded to one ``clk`` period by
``set_max_delay -ignore_clock_latency``, on the wire from the port to
the first synchronizer stage. Their input delays named the clock through
a reference pin at the mean clock arrival, which the timer adds to the
launch, so the bound began 720 ps into the period and left 78 ps for a
wire of 110 ps. Release 1.0 met it by the longer period. The grade's
top constraints give those input delays no reference pin, so the bound
holds the wire alone as intended, and a run of the timing and
constraint checks on the same layout then passed every item (setup
+14.1 ps). The constraint changed the repair after the clock tree, so
the top was built again from the same netlist (run 24): +32.3 ps setup
and +8.8 ps hold at routing.

The whole run of the grade's top, from commit ``0bb351b`` with the
tile's run above, passed every check in 1 h 45 min, most of it in the
DRC deck, which ran beside the CI of the same commits:

::

   signoff run signoff/tfo_top_fast.toml -j 4 --record --out build/signoff/tfo_top_fast
   PASS  slack        54 of 54 items passed   (setup +39.1 ps, hold +8.6 ps)
   PASS  ir           2 of 2 items passed     (1.399% VDD, 1.319% VSS, at most 1.8%)
   PASS  mutants      2 of 2 items passed     (survivor 92: u_spine_0.east_peak_valid stuck at 1)
   PASS  drc          3 of 3 items passed     (245 of the die's 1,224 windows)
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed     (pass 2,048, turnaround 29, window 21,809, run 19,845 cycles)
   SIGNOFF PASS tfo_top_fast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst setup path runs from ``m_axis_tready`` into the output
registers of ``u_result_tx``, under the locked 380 ps input budget, and
the top's power over the virus window is 191.07 mW at TT, with each
tile at its own run's 18.29 mW. ``runs/excerpts/grade_signoff.txt``
holds both runs' verdict lines. The top's surviving mutant changes a
select that the protocol never exercises: the next column's peak
register loads once a pass, so the held and the arriving east values are
equal whenever the held one is read, and no input sequence of the top's
ports separates them. Both survivors stand in ``signoff/pending``.

3. Own scripts
==============

Every script of the design passed on the final layouts of runs 22 and
24, as ``runs/excerpts/grade_final_checks.txt`` gives line by line. The
main figures are in the following table.

=====================================  ==============================================
Script                                 Result
=====================================  ==============================================
Flat timing, 3 modes x 3 corners       worst setup +33.0 ps (mbist SS, inside
                                       u_tile_3), +38.5 ps (func SS, at the top);
                                       worst hold +8.7 ps (FF)
Combined drop, virus power             0.779% VDD, 0.750% VSS (limit 2.4%)
Combined drop, 1.25 times the power    0.973% VDD, 0.937% VSS (limit 3%)
Drop by level                          tile 0.333% / 0.368%, above the tile
                                       0.469% / 0.474%
Hot spots at 0.623% / 0.600%           97 on VDD, 151 on VSS, in every tile
Clock-pin slew, every corner and mode  43.3 ps tile, 59.1 ps top at SS
Scan shift                             3 tile chains of 1,309 bits, 28 top
                                       chains of 1,611 bits
Four-state reset                       tile and top, synthesized and routed
Clock-gate rules                       every run of the bench
Floorplan checks                       both levels, every item
=====================================  ==============================================

Flat timing reads ``mbist`` 25 ps below ``func`` inside the tiles, on
a lane's term into its snapshot, where the router's timer slows gates
under the top's held reset as row S7 of the design review describes.
It passes by +33.0 ps. The top's clock-pin slew of 59.1 ps at SS is on
the buffer that clocks the first capture SRAM, 0.9 ps within the limit.
The clock-gate check was seen to fail with the tile's gate held open
(``tile_enable`` stuck at 1 in a copy of the RTL), which is the tile's
surviving mutant.

The hot spots, with the threshold fixed from this frozen design, are in
``runs/excerpts/grade_hot_spots.tsv`` and
``runs/excerpts/grade_hot_spot_threshold.txt``, both written by
``flow/lib/hot_spots.py`` (``make BLOCK=tfo_top_fast top-hot-spots``).
They lie where release 1.0's frozen design had its own, over the lanes'
logic, the chip delay's last taps, their repair buffers and the clock
buffers, under the other rail's bumps.

4. Release 1.0 unchanged
========================

``make signoff-build`` ran from an empty build folder in a fresh clone
of commit ``0bb351b``, which holds the grade's RTL, settings and
constraints, in 9 minutes. ``runs/probes/release_compare.py`` compared
its results with release 1.0's hand-off manifests and with the clean
release build:

::

   release compare: 10 manifest files, 10 equal
   release compare: equal to the reference build: 58 .v, 15 .def, 4 .lef, 12 .lib
   release compare: PASS

Every netlist, DEF, abstract and timing view of release 1.0, the ECO
stages included, is byte for byte the same. The GDS and SPEF files hold
the time they were written and were not compared. The script was seen
to fail on a copy of the build with one abstract changed.

5. What was not run
===================

The grade has no IR ECO, hand-off or clean release run yet. The
sign-off's DRC deck judged a draw of windows in each run, and no
further draw was made. ``signoff run --release`` was not run on the
grade.
