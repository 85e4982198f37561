.. =====================================================================
.. sizing.rst
.. Record of the LANES sizing run
.. =====================================================================

======================
Sizing of ``LANES``
======================

``LANES`` was set from the first synthesis and placement of the tile, to
bring the placed tile nearest 26,000 cells (TFO Estimator Specification,
section 1.3). The tile was taken through synthesis and placement at
``LANES`` 8 and 7 with the same flow and settings (``make place-tile``,
4 threads). Other values were counted after synthesis only.

The counts in the following table are cells without taps, from
``build/tfo_tile/reports/place_summary.txt`` of each run.

=======  ===========  ==========  =======  ==============  ==========
LANES    Synthesis    Placed      Taps     Distance to     Placed WNS
                                           26,000          at SS
=======  ===========  ==========  =======  ==============  ==========
6        21,590       --          --       --              --
7        23,465       24,898      884      -1,102          +22.7 ps
8        25,609       27,133      924      +1,133          +17.6 ps
9        28,375       --          --       --              --
10       30,601       --          --       --              --
=======  ===========  ==========  =======  ==============  ==========

The two nearest values lie almost equally far from the target before
the clock tree. The clock tree, hold repair and routing add cells, which
moves ``LANES`` 7 towards 26,000 and ``LANES`` 8 away from it, so
``LANES`` is set to 7. A pass then covers 112 hypotheses, the coarse
grid is 16 frequencies by 56 delays, and a coarse pass fills 28 surface
words.

After the change the model's cases were generated again, and the bench
passed every run in the sign-off bench check at ``LANES`` 7.
