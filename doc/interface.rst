.. =====================================================================
.. interface.rst
.. Ports, packets, registers and outcomes of the TFO estimator
.. =====================================================================

=====================================
TFO Estimator Interface Specification
=====================================

1. Top-level ports
==================

The top level ``tfo_top`` has the ports in the following table. All
inputs except the clocks and the two resets are sampled on the rising
edge of the clock named in the table. ``N`` is the number of scan
chains, 28.

=====================  ====  =======  =============  =====================================
Port                   Dir   Width    Clock          Function
=====================  ====  =======  =============  =====================================
``s_axis_aclk``        in    1        --             ingress clock, 122.88 MHz
``s_axis_aresetn``     in    1        async          ingress reset, active low
``s_axis_tdata``       in    32       s_axis_aclk    ingress data
``s_axis_tvalid``      in    1        s_axis_aclk    ingress valid
``s_axis_tready``      out   1        s_axis_aclk    ingress ready
``s_axis_tlast``       in    1        s_axis_aclk    last word of an ingress packet
``clk``                in    1        --             main clock, 1.06 GHz
``rst_n``              in    1        async          main reset, active low
``scan_en``            in    1        static         scan shift enable
``scan_in``            in    N        clk / aclk     scan chain inputs
``scan_out``           out   N        clk / aclk     scan chain outputs
``mbist_en``           in    1        async          memory BIST mode, level
``mbist_start``        in    1        async          BIST start, rising edge
``mbist_done``         out   1        clk            BIST complete
``mbist_fail``         out   5        clk            BIST fail, one bit a memory
``m_axis_tdata``       out   64       clk            result data
``m_axis_tvalid``      out   1        clk            result valid
``m_axis_tready``      in    1        clk            result ready
``m_axis_tlast``       out   1        clk            last word of a result packet
=====================  ====  =======  =============  =====================================

Chains 0 to 23 belong to the tiles (tile ``t`` owns chains ``3t`` to
``3t+2``), chains 24 to 26 to the top's ``clk`` domain and chain 27 to
the ``s_axis_aclk`` domain. Until scan is stitched every ``scan_out``
bit is driven low.

Both AXI4-Stream ports follow the AXI4-Stream protocol: a word is
transferred in a cycle in which ``tvalid`` and ``tready`` are both high,
and ``tvalid`` never waits for ``tready``. ``m_axis_tvalid``,
``m_axis_tdata`` and ``m_axis_tlast`` are held while ``m_axis_tready``
is low.

2. Ingress packets
==================

Every ingress packet starts with a header word, whose bits 31 to 28 give
its type, and ends with ``s_axis_tlast`` on its last word. Header bits
shown as 0 are ignored by the decoder. The types are listed in the
following table.

======  =================  =====================  ============================
Type    Name               Length (words)         Payload
======  =================  =====================  ============================
4'h1    reference load     1 + 4 x ``count``      chips of one user
4'h2    window             3 + 1536               job descriptor, 2,048 samples
others  --                 any                    dropped up to ``tlast``
======  =================  =====================  ============================

2.1 Reference load
------------------

A reference word holds 32 chips of one user in 128 bits. Chip ``j`` of a
word lies in bits ``4j+3`` to ``4j``, as ``{Q[1:0], I[1:0]}``. Each 2-bit
code gives the level ``2 x code - 3``, so that 0, 1, 2 and 3 stand for
-3, -1, +1 and +3. Chip ``m`` of a user (0 to 2047) is chip ``m mod 32``
of the user's word ``m / 32``.

The header word is laid out as the following table shows.

=======  ==========  ====================================================
Bits     Field       Meaning
=======  ==========  ====================================================
31:28    type        4'h1
27:26    user        user 0 to 3
25:22    --          0
21:16    first       first reference word written, 0 to 63
15:14    --          0
13:8     count_m1    number of reference words minus one (1 to 64 words)
7:0      --          0
=======  ==========  ====================================================

Each reference word follows as four payload words, bits 31 to 0 first.
Word ``w`` of the packet (0 to ``count_m1``) is written to the user's
word ``(first + w) mod 64``. A reference word is written once all four of
its payload words have arrived. If ``tlast`` comes early, the complete
words already written stay written and the rest is dropped, and the
packet counts as dropped. If ``tlast`` has not come on the last expected
word, every reference word of the packet is written, the words after the
last expected one up to ``tlast`` are dropped, and the packet counts as
dropped. A user's chips are unknown until they are loaded, because no
reset clears the SRAM.

2.2 Window
----------

A window packet carries a job descriptor in three header words and then
2,048 samples, packed four to three words. The header words are laid out
as the following table shows. Bits not listed are 0.

=====  =======  =============  ==============================================
Word   Bits     Field          Meaning
=====  =======  =============  ==============================================
0      31:28    type           4'h2
0      27:26    user           reference of user 0 to 3
0      25:23    coarse_m1      coarse passes minus one (1 to 8 passes)
0      22:21    fine           fine passes, 0 to 2 (3 is taken as 2)
0      20:19    coarse_step    coarse delay step code, step ``1 << code``
0      18:17    fine_step      fine delay step code, step ``1 << code``
0      16       dump           send the coarse surface after the estimate
0      10:0     tau_base       first coarse delay, 0 to 2047 samples
1      31:16    f_base         first coarse frequency, signed
1      15:0     f_step         coarse frequency step, signed
2      15:0     f_step_fine    fine frequency step, signed
=====  =======  =============  ==============================================

Frequencies are phase increments in units of 2^-16 of a turn per
sample, as 16-bit two's complement numbers.

Each group of three payload words ``w0``, ``w1``, ``w2`` forms the 96-bit
value ``{w2, w1, w0}``, which holds four samples. Sample ``k`` of the
group lies in bits ``24k+23`` to ``24k``, as ``{Q[11:0], I[11:0]}`` in
two's complement. Sample ``n`` of the window (0 to 2047) is sample
``n mod 4`` of group ``n / 4``.

A window is accepted only when ``tlast`` arrives exactly on its
1,539th word, counting the header. A window whose ``tlast`` comes early,
or not on that word, is discarded with its buffer released, and counts
as dropped. Words after the 1,539th up to ``tlast`` are dropped.

2.3 Packet start after a reset
------------------------------

The write side of the ingress FIFO marks the first word of every packet.
After ``s_axis_aresetn`` the next accepted word is taken as the first
word of a packet, so the source must begin a new packet after that reset.
The packet position survives ``rst_n`` and memory BIST, because the
ingress port accepts no word while either is active. After any reset the
decoder drops words until a marked word.

3. Processing
=============

3.1 Hypotheses and correlation
------------------------------

A pass reads the 2,048 samples ``x[n]`` of one window once and evaluates
``16 x LANES`` hypotheses ``h = fi x LANES + d``, for the frequency index
``fi`` (0 to 15) and the delay index ``d`` (0 to ``LANES-1``). ``LANES``
is 7. Tile ``t`` holds ``fi = 2t + k`` for ``k`` 0 and 1. Each
hypothesis has the frequency ``f = f0 + fi x fs`` and the delay
``tau = tau0 + d x s``, from the pass parameters ``f0``, ``fs``, ``tau0``
and ``s``. All frequency sums wrap at 16 bits.

The rotator multiplies each sample by ``exp(-j phi)``. The phase of
sample ``n`` is ``p[n] = n x f mod 2^16``, and its top eight bits
``a = p[n] >> 8`` select

* ``C[a] = round(2047 x cos(2 pi a / 256))`` and
* ``S[a] = round(2047 x sin(2 pi a / 256))``,

where ``round`` takes halves away from zero. The rotated sample is

* ``rI[n] = (xI x C + xQ x S) >>> 11`` and
* ``rQ[n] = (xQ x C - xI x S) >>> 11``,

where ``>>>`` is an arithmetic shift (floor). Both are 13-bit signed.

Chip ``m`` of the user is ``c[m] = cI + j cQ`` for ``m`` of 0 to 2047 and
0 otherwise. The accumulators of a hypothesis are

* ``AI = sum over n of (rI[n] x cI[n-tau] + rQ[n] x cQ[n-tau])`` and
* ``AQ = sum over n of (rQ[n] x cI[n-tau] - rI[n] x cQ[n-tau])``,

over ``n`` of 0 to 2047, held as 28-bit signed numbers, which cannot
overflow. The magnitude of a hypothesis is the 32-bit unsigned number
``M = (AI >>> 12)^2 + (AQ >>> 12)^2``, from 16-bit signed operands.

3.2 Peaks
---------

The peak of a set of hypotheses is the one with the largest ``M``. Among
equal magnitudes the first wins: the lower pass, then the lower ``h``.

3.3 Grids
---------

A job runs ``Nc`` coarse passes (1 to 8) and then ``Nf`` fine passes (0
to 2) on the window of its descriptor. Coarse pass ``p`` uses

* ``f0 = f_base``, ``fs = f_step``, ``s = 1 << coarse_step`` and
* ``tau0 = tau_base + p x LANES x s``.

Let the coarse peak have the delay ``tau_c`` and the frequency ``f_c``.
Fine pass ``q`` uses

* ``f0 = f_c - 8 x f_step_fine``, ``fs = f_step_fine``,
  ``s = 1 << fine_step`` and
* ``tau0 = max(0, tau_c - ((LANES x Nf) >> 1) x s) + q x LANES x s``.

Delays are 12-bit unsigned numbers, so every ``tau`` above lies within 0
to 4095. The estimate is the fine peak if ``Nf`` is not 0, and the coarse
peak otherwise.

3.4 Job summary figures
-----------------------

The design counts ``clk`` cycles on a 32-bit timestamp that is 0 while
the ``clk`` domain is in reset and increases by one at every rising edge
after. A capture-buffer read is timed at the cycle in which the SRAM
sees its address with ``ce_in`` high, and a sample is written in the
cycle in which its write is on the SRAM's pins. Each job records the
figures in the following table.

=====================  ====================================================
Figure                 Definition
=====================  ====================================================
``start_ts``           timestamp of the job's first capture-buffer read
``end_ts``             timestamp of the job's last capture-buffer read
``pass_cycles``        largest, over the job's passes, of last read minus
                       first read plus one
``turnaround_cycles``  largest, over consecutive passes of the job, of the
                       next pass's first read minus the last read, minus
                       one; 0 for a job of one pass
``window_cycles``      ``end_ts`` minus the timestamp at which the window's
                       last sample was written, less every cycle in which
                       ``m_axis`` held a word that was not taken
=====================  ====================================================

4. Result packets
=================

Each job sends an estimate packet on ``m_axis``, and, if its descriptor
asks for it, a surface dump right after it. Estimates leave in the order
of their windows.

4.1 Estimate packet
-------------------

The estimate packet has five 64-bit words, with ``tlast`` on the last,
laid out as the following table shows. Bits not listed are 0.

=====  =======  ==================  ===========================================
Word   Bits     Field               Meaning
=====  =======  ==================  ===========================================
0      63:56    type                8'hE5
0      55:48    seq                 job number since reset, mod 256
0      47:46    user                user of the job
0      45:42    coarse              coarse passes run
0      41:40    fine                fine passes run
0      39:32    dropped             ingress packets dropped since the previous
                                    estimate, saturating at 255
0      31:0     mag                 magnitude of the estimate
1      63:48    f                   frequency of the estimate
1      43:32    tau                 delay of the estimate
1      31:0     coarse_mag          magnitude of the coarse peak
2      63:48    coarse_f            frequency of the coarse peak
2      43:32    coarse_tau          delay of the coarse peak
2      31:0     window_cycles       see section 3.4
3      63:48    pass_cycles         see section 3.4, saturating at 65535
3      47:32    turnaround_cycles   see section 3.4, saturating at 65535
3      11:0     hyp                 ``h`` of the estimate in bits 7:0, its
                                    pass within the job in bits 11:8, fine
                                    pass ``q`` counting as pass ``Nc + q``
4      63:32    start_ts            see section 3.4
4      31:0     end_ts              see section 3.4
=====  =======  ==================  ===========================================

``seq`` is 0 for the first job after ``rst_n`` or memory BIST.
``dropped`` also counts afresh after ``rst_n`` or memory BIST, and the
rest of a packet that either one cut is not counted. A packet is counted
in ``dropped`` when the decoder drops it, and the count is read when the
job summary is formed, so a drop during a running job can land in that
job's estimate or the next one. A packet cut by ``s_axis_aresetn``
counts as dropped, and so does every other packet of which the ingress
FIFO holds a word when the reset empties it.

4.2 Surface dump
----------------

The dump has a header word and then the data words, with ``tlast`` on
the last. The header holds 8'hD5 in bits 63:56, ``seq`` in 55:48,
``user`` in 47:46 and ``Nc`` in 45:42, and its other bits are 0. The
surface stores each magnitude in ``W`` bits, 32 for ``LANES`` up to 8
and otherwise its upper 16 bits, so that a 128-bit surface word holds
``P = 128 / W`` of them and a pass fills ``Q = 16 x LANES / P`` words
(28 for ``LANES`` 7). Coarse pass ``p`` fills surface words ``Qp`` to
``Qp + Q - 1``, and hypothesis ``h`` lies in bits ``W(h mod P) + W - 1``
to ``W(h mod P)`` of word ``Qp + h / P``. Each surface word leaves as two
data words, bits 63:0 first, so the dump has ``2 x Q x Nc`` data words
(``56 x Nc``).

5. Tile ports
=============

``tfo_tile`` has the ports in the following table, in the order in which
their pins lie along the tile's spine edge, from west to east in the
unmirrored tile. Every port except ``scan_en`` is registered inside
the tile, and every output comes from a register.

====================  ====  =====  ==================================================
Port                  Dir   Width  Function
====================  ====  =====  ==================================================
``clk``               in    1      main clock
``rst_n``             in    1      synchronous reset, active low
``tile_id``           in    3      tile number, tied in the top
``scan_en``           in    1      scan shift enable, not registered
``scan_in``           in    3      scan chain inputs
``bc_valid``          in    1      broadcast sample valid
``bc_first``          in    1      first sample of a pass
``bc_last``           in    1      last sample of a pass
``bc_sample``         in    24     sample ``{Q, I}``
``bc_chip``           in    4      chip ``{Q, I}`` codes for delay ``tau0``
``bc_chip_valid``     in    1      chip present (0 outside chips 0 to 2047)
``bc_param_valid``    in    1      parameter word valid
``bc_param_sel``      in    2      0: ``f0``, 1: ``fs``, 2: ``s`` code in bits 1:0
``bc_param_data``     in    16     parameter word
``bc_unload``         in    1      unload request, one cycle
``rt_peak_valid``     out   1      peak of the last pass valid, one cycle
``rt_peak_mag``       out   32     its magnitude
``rt_peak_hyp``       out   8      its ``h`` within the pass, ``{tile, k, d}``
``rt_res_valid``      out   1      result word valid
``rt_res_hyp``        out   8      its ``h`` within the pass
``rt_res_mag``        out   32     its magnitude
``scan_out``          out   3      scan chain outputs, low until stitched
====================  ====  =====  ==================================================

``rt_peak_hyp`` and ``rt_res_hyp`` hold ``tile_id`` in bits 7:5, ``k`` in
bit 4 and ``d`` in bits 3:0. The top forms ``h = (2 x tile + k) x LANES +
d`` from them. The outputs are 0 while not valid, so that the spine can
merge them by OR.

5.1 Broadcast protocol
----------------------

A pass is a run of 2,048 cycles with ``bc_valid`` high, or fewer
consecutive ones if stalls drop ``bc_valid``, with ``bc_first`` on its
first sample and ``bc_last`` on its last. Each cycle carries sample
``x[n]`` and chip ``c[n - tau0]``. The three parameter words of a pass
arrive in any order, no earlier than the previous pass's ``bc_first``
and no later than its own ``bc_first``, and are applied with
``bc_first``. The rotator and lanes of the previous pass are not
disturbed by them.

In the 1.2 GHz grade the ``fs`` word of a pass must arrive at least one
cycle before the pass's ``bc_first``, because the tile scales it as it
arrives (TFO Estimator Specification, section 12.6). The other words
keep the rule above.

``rt_peak_valid`` rises once per pass, at most 16 cycles after the pass's
``bc_last`` left the tile's input register. ``bc_unload`` asks for the
results of the last pass. If it stands in the tile's input register in
cycle ``U``, result ``i`` of the tile (``i = k x LANES + d``) stands on
the ``rt_res_`` outputs in cycle ``U + 2 x LANES x tile_id + i + 2``, so
that the tiles take turns on the return bus in the order of ``h``. The top sends ``bc_unload`` only
after every tile's peak of that pass has arrived, and at most once a
pass.

5.2 Reset and clock gates
-------------------------

``rst_n`` must be low for at least 8 cycles. The tile's port registers,
its control and its gate-enable flip-flops run on the ungated clock, and
reset opens every clock gate.

6. Resets and modes
===================

6.1 Reset lengths
-----------------

The minimum lengths in the following table cover the synchronizers of
both domains, the spine's reset pipeline and the opening of every clock
gate.

==================  ==========================================  ================
Reset               Minimum time asserted                       Clears
==================  ==========================================  ================
``rst_n``           low for 64 ``clk`` cycles and 8             ``clk`` domain,
                    ``s_axis_aclk`` cycles                      ingress FIFO
``s_axis_aresetn``  low for 8 ``s_axis_aclk`` cycles and 64     ingress domain,
                    ``clk`` cycles                              ingress FIFO
``mbist_en``        high for 64 ``clk`` cycles and 8            ``clk`` domain,
                    ``s_axis_aclk`` cycles                      ingress FIFO
==================  ==========================================  ================

6.2 What each reset does
------------------------

``rst_n`` alone clears every job, buffer, descriptor, surface, result and
timestamp, and empties the ingress FIFO. The references are kept, since
the SRAMs are not cleared. ``m_axis_tvalid`` is low from at most 8
``clk`` cycles after ``rst_n`` falls until the reset ends. Between the
fall of ``rst_n`` and the fall of ``s_axis_tready``, at most 4 ingress
words are accepted, and they are dropped with the packet that they
belong to. A packet cut by the reset is dropped whole. A rise of
``mbist_en`` has the bounds that a fall of ``rst_n`` has on
``m_axis_tvalid``, ``s_axis_tready`` and the words accepted.

``s_axis_aresetn`` alone empties the ingress FIFO and aborts the window
or reference load being received. Jobs already queued, and windows
already captured, continue, and ``seq`` and ``dropped`` carry on.
``s_axis_tready`` falls at most 3 ``s_axis_aclk`` edges after the reset
is first sampled low, and words taken in that time are dropped with the
packets that they belong to.

``s_axis_tready`` is low while either domain is in reset, while memory
BIST is enabled, and for at most 16 ``s_axis_aclk`` cycles after the last
of these ends, while the FIFO is reinitialized. Those cycles count from
the first ``s_axis_aclk`` edge after the last reset input is released or
``mbist_en`` falls. ``m_axis_tvalid`` is low while the ``clk`` domain is
in reset and while memory BIST is enabled.

A packet whose last words are still in the ingress FIFO when either reset
begins may take effect or be dropped.

6.3 Memory BIST
---------------

While ``mbist_en`` is high the functional logic of both domains is held
in reset. A rising edge of ``mbist_start`` runs March C- (solid
backgrounds of all zeros and all ones) on all five SRAMs at once.
``mbist_done`` rises when all are tested, and ``mbist_fail`` bit ``i``
is set if memory ``i`` returned a wrong word. The bits are numbered
``u_capture_0``, ``u_capture_1``, ``u_reference``, ``u_surface_0`` and
``u_surface_1``. Both outputs hold until ``mbist_en`` falls or BIST
starts again, and both are 0 while ``mbist_en`` is low, from at most 8
``clk`` cycles after it falls. BIST overwrites every SRAM, so the
references must be loaded again after it. ``mbist_en`` without a run
keeps the references, as ``rst_n`` does.

7. Where requests meet
======================

The outcome wherever two requests meet on one address or resource is
given in the following table.

==============================================  ===========================================
Case                                            Outcome
==============================================  ===========================================
Reference write against a pass read of          The read goes first; the write waits at
``u_reference``                                 most one cycle.
Reference write to the user of a running job    The write goes ahead. Reads of that job
                                                after it see the new chips, so that job's
                                                estimate is not defined. Later jobs see
                                                only the new reference.
Window header with no free capture buffer       The decoder holds the header and
                                                ``s_axis_tready`` stays low until a
                                                buffer is free. No word is lost.
Capture buffer being read                       Never written. A buffer is released at its
                                                job's last capture-buffer read, and its
                                                descriptor stays copied in the pass
                                                sequencer until the estimate is sent.
Surface bank being dumped                       Never written. The coarse passes of the
                                                job after next wait until the dump ends.
Job summary against coarse results on the       The summary follows the job's last coarse
return bus                                      result, for every pass count.
``m_axis_tready`` low                           Results wait, then the surface banks,
                                                then the jobs, then the capture buffers,
                                                and finally ``s_axis_tready`` falls.
                                                Nothing is lost.
``s_axis_tvalid`` low within a window           Capture waits. A pass never starts on a
                                                window that is not complete.
``mbist_en`` raised during traffic              Functional logic of both domains is held
                                                in reset: jobs, windows and results are
                                                lost, references are overwritten by BIST.
==============================================  ===========================================
