=====================================
Sanderling-AEC specification
=====================================

1 Design
========

Sanderling-AEC is a four-microphone subband acoustic echo canceller for IHP
SG13G2, clocked at 125 MHz. It sits between the microphone decimators and the
room-reinforcement mixer. Five 48 kHz channels arrive on one valid/ready input
stream: microphones 0 to 3 (tags 0 to 3) and the loudspeaker reference (tag 4).
Each channel is split by an analysis filterbank into eight complex subbands at
one quarter of the sample rate. For every band and microphone a 512-tap complex
NLMS filter models the echo path from the reference. The echo estimate is
subtracted, a residual suppressor applies a gain per band and microphone, and
synthesis filterbanks return four cancelled channels on a second valid/ready
stream.

The block is flat. It contains about 105,000 standard cells and 22 single-port
SRAM macros. The AXI4-Lite register interface runs on a second clock at half
the core rate, synchronous with it. Full scan is inserted after synthesis.

The ports, registers and reset behaviour are specified in the interface
specification. This document gives the function, the arithmetic, the schedule
and the physical plan. The reference model in ``model/aec_model_pkg.sv``
follows this document to the bit.

2 Signal processing
===================

2.1 Framing
-----------

A sample instant is five transfers on the input stream, tags 0, 1, 2, 3 and 4
in that order. A hop is four instants. Hop ``n`` holds instants ``4n`` to
``4n+3`` of every channel. The first instant accepted after a core reset is
instant 0 of hop 0.

The input interface discards samples until it sees a tag 0. A sample whose tag
is not the one expected is accepted and discarded, the partial instant is
discarded with it, and ``STATUS.TAG_ERROR`` is set. If the unexpected tag is 0
it starts a new instant; otherwise the interface discards samples until the
next tag 0. Tags 5 to 7 are always unexpected and set ``TAG_ERROR`` even while
the interface hunts for tag 0; other samples discarded while hunting do not.

2.2 Notation
------------

All numbers are two's-complement integers. ``>>>`` is an arithmetic right
shift. The following functions are used throughout.

.. code-block:: text

   rnd(v, s)  = (v + 2^(s-1)) >>> s          round half up, s > 0
   sat(v, w)  = min(max(v, -2^(w-1)), 2^(w-1) - 1)
   mag1(z)    = |re(z)| + |im(z)|             unsigned
   conj(z)    = re(z) - j im(z)

A complex value ``z`` of width ``w`` has ``w``-bit real and imaginary parts.
Packed into a word, the real part is in the low half and the imaginary part in
the high half.

2.3 Prototype and twiddle tables
--------------------------------

The analysis prototype ``h`` and the synthesis window ``f`` share one shape, a
Hann-windowed sinc that is linear-phase over 64 taps. With the 4-times
oversampled bank its reconstruction ripple is about 0.1 dB and its aliasing
below -64 dB. The synthesis scale gives unity gain from input to output.

.. code-block:: text

   p[m] = hann(m) * sinc(1.22 (m - 31.5) / 16) / peak        m = 0..63
   hann(m) = 0.5 - 0.5 cos(2 pi (m + 0.5) / 64)
   h[m] = round(32767 p[m])                                  analysis
   f[m] = round(23853 p[m])                                  synthesis
   c[i] = round(32767 cos(pi i / 16))                        i = 0..31
   s[i] = c[(i - 8) mod 32]                                  sin(pi i / 16)

``peak`` is the largest value of the unscaled shape. ``round`` is the round of
Python 3. The values are listed in appendix A.

2.4 Analysis bank
-----------------

For channel ``ch`` and hop ``n`` the frame is the 64 newest samples, oldest
first: ``a[m] = x[4n - 60 + m]``, ``m = 0..63``. Samples before instant 0 are
zero. The frame is folded into 16 values and transformed by an odd-stacked DFT
of which bands 0 to 7 are kept.

.. code-block:: text

   u[r]   = sat(rnd( sum_{l=0..3} (-1)^l * h[r+16l] * a[r+16l], 16 ), 24)      r = 0..15
   X[k].re = sat(rnd( sum_{r=0..15} u[r] * c[((2k+1) r) mod 32], 18 ), 24)    k = 0..7
   X[k].im = sat(rnd( -sum_{r=0..15} u[r] * s[((2k+1) r) mod 32], 18 ), 24)

Each sum is formed exactly before rounding. For microphone ``m`` the result is
the microphone subband ``d[m][k][n] = X[k]`` (24-bit complex). For the
reference it is converted to the 16-bit history format:

.. code-block:: text

   xr[k][n].re = sat(rnd(X[k].re, 8), 16)
   xr[k][n].im = sat(rnd(X[k].im, 8), 16)

2.5 Reference power and step normalization
------------------------------------------

At the start of hop ``n``, after the reference analysis, each band's power
estimate and step factor are updated. ``P`` is 32-bit unsigned, ``Q`` and
``M`` are 24-bit unsigned. ``MU`` and ``DELTA`` are the shadowed register
fields.

.. code-block:: text

   inst     = xr.re^2 + xr.im^2                               31-bit unsigned
   P[k][n]  = P[k][n-1] + ((inst - P[k][n-1]) >>> 5)          exact, signed intermediate
   Q[k]     = min(2^24 - 1, floor(2^32 / (P[k][n] + DELTA + 1)))
   M[k]     = (Q[k] * MU) >> 16

2.6 NLMS filter and update
--------------------------

Every band ``k`` and microphone ``m`` has 512 complex taps ``w[t]``, 16-bit,
``t = 0..511``, and a history of the reference band. The history holds
``x[n-1-j]`` for ``j = 0..511``; the new sample ``x[n] = xr[k][n]`` is held in a
register until the band's last read in the pass. The per-band state carried
from the previous hop is the normalized error ``eps[m][k]`` (16-bit complex)
and the proportionate gain factor ``C[m][k]`` (16-bit unsigned).

The enable ``adapt[k]`` comes from the coefficient write enable unit (section
2.9). For ``t = 0..511`` in order:

.. code-block:: text

   xf      = x[n - t]                       filter sample
   xu      = x[n - 1 - t]                   update sample, one hop older
   g       = 8192 + min(57343, (mag1(w[t]) * C[m][k]) >> 8)        16-bit unsigned
   p.re    = eps.re * xu.re + eps.im * xu.im                         eps * conj(xu)
   p.im    = eps.im * xu.re - eps.re * xu.im
   q       = rnd(p, 15)                      each part, 18-bit
   delta   = rnd(q * g, 14)                  each part, 20-bit
   w'[t]   = adapt[k] ? sat(w[t] + delta, 16) : w[t]             each part
   acc    += w'[t] * xf                      complex product, 42-bit accumulator
   norm   += mag1(w'[t])                     26-bit unsigned

``acc`` and ``norm`` start at zero for each band and microphone. ``acc`` never
wraps: 512 full-scale products reach 2^40. ``w'`` is written back only when
``adapt[k]`` is 1; a frozen band filters and sums its norm with the stored
taps.

2.7 Error, normalized error and gain factor
-------------------------------------------

At the end of band ``k`` of hop ``n``, for each microphone:

.. code-block:: text

   e.re         = sat(d.re - rnd(acc.re, 7), 24)        single saturation
   e.im         = sat(d.im - rnd(acc.im, 7), 24)
   eps[m][k]    = sat(rnd(e * M[k], 19), 16)            each part; used in hop n+1
   C[m][k]      = min(65535, floor(2^30 / (norm + 16384)))   used in hop n+1
   E            = (e.re^2 + e.im^2) >> 16               33-bit unsigned
   ymag         = mag1(d - e)                           26-bit unsigned
   emag         = mag1(e)                               25-bit unsigned

2.8 Double-talk detection
-------------------------

For each band a hangover counter ``hang[k]`` (8-bit) is updated at the end of
band ``k`` from the four microphones' ``E``:

.. code-block:: text

   talk      = CTRL.DTD_EN and (E[m] > (P[k][n] * DT_THRESH) >> 4) for any m
   hang[k]   = talk ? DT_HANG : (hang[k] > 0 ? hang[k] - 1 : 0)
   freeze[k] = (hang[k] != 0)

The flag decided at the end of hop ``n`` gates the pass of hop ``n+1``. The
freeze flags are visible in ``STATUS.FREEZE``.

2.9 Coefficient write enable
----------------------------

At the start of each pass the enable of band ``k`` is registered as

.. code-block:: text

   adapt[k] = CTRL.ADAPT_EN and not freeze[k]

The bit gates both the update term in every lane and the write enable of every
coefficient bank that holds band ``k``. The revision with the hold-off ECO
(section 9) adds one register per band.

2.10 Residual suppressor
------------------------

Each band and microphone has a smoothed gain ``G[m][k]``, 17-bit signed, reset
to 32768. It is updated at the end of band ``k`` and applied to the error
subband.

.. code-block:: text

   target  = (CTRL.SUPP_EN and (emag << SUPP_SHIFT) < ymag) ? SUPP_FLOOR : 32768
   G       = G + ((target - G) >>> 2)
   y[m][k] = sat(rnd(e * G, 15), 24)        each part

2.11 Synthesis bank
-------------------

For each microphone the eight suppressed subbands ``y[k]`` give 16 time values,
which are extended to 64 with alternating sign, windowed and overlap-added:

.. code-block:: text

   v[r]    = sat(rnd( sum_{k=0..7} (y[k].re * c[((2k+1) r) mod 32] - y[k].im * s[((2k+1) r) mod 32]), 14 ), 24)
   v64[r + 16l] = (-1)^l * v[r]                         r = 0..15, l = 0..3
   o[4n - 60 + m] += rnd(f[m] * v64[m], 15)            m = 0..63, 32-bit

After hop ``n`` is added, positions ``4n - 60`` to ``4n - 57`` receive no
further contributions. They are emitted as the output samples
``sat(rnd(o, 1), 24)`` and their accumulators are cleared for reuse. The
overlap-add accumulators start at zero after a core reset.

2.12 Output framing and latency
-------------------------------

An output frame is four transfers, tags 0 to 3 in order. Output frame ``j``
holds position ``j - 72`` of every microphone channel. After a core reset the
first twelve output frames are zero. Hop ``n`` then delivers frames ``4n + 12``
to ``4n + 15``.

Output frame ``j`` is released only after input instant ``j`` has been
accepted, so the output is paced by the input and the delay in time equals the
delay in samples. An input impulse at instant ``t`` peaks at output frame
``t + 72``: 60 samples of filterbank delay within the overlap-add window, and
12 frames held in the output queue.

The deadline follows from the input rule of section 3. The last sample of hop
``n + 1`` (instant ``4n + 7``) is accepted only when the pass of hop ``n`` has
ended, so every frame of hop ``n`` is ready before instant ``4n + 12`` arrives.
At the real-time rate a pass of at most 9,000 cycles (3.46 samples) leaves 5.5
samples of margin.

3 Schedule
==========

3.1 Pass
--------

A pass processes one hop. The input interface accepts the hop's last sample
only when the sequencer can start the pass at once: the previous pass has
ended, the output queue has room for four frames, and the core is not clearing
its memories. The pass then starts in the next cycle, or, if an indirect
window access is pending or under way, as soon as that access completes (at
most four cycles later). Other samples are accepted whenever the hop store
has room, whatever the pipeline is doing, except that the hop's 19th sample
may be refused for a cycle while the pass cannot start (interface
specification, section 2.1).

The phases of a pass are listed below. Only the reference analysis must end
before the walk starts, because the history needs the new reference
subbands. The microphone analysis and the normalization run beside the first
walks, and the synthesis of microphones 0 and 1 runs beside the walks of
microphones 2 and 3. The cycle counts are for ``NUM_LANES = 2``.

.. list-table:: Pass phases
   :header-rows: 1

   * - phase
     - work
     - cycles
   * - load
     - shadow registers, band enables
     - 2
   * - reference analysis
     - hop store to analysis delay line, reference window and transform
     - 201
   * - walk
     - 16 walks of 512 taps, 518 cycles each with the band change
     - 8,288
   * - beside the walk
     - microphone analysis (to cycle 715), normalization (to cycle 565),
       synthesis of microphones 0 and 1 (cycles 4,424 to 4,712)
     - 0
   * - last band
     - lane results, errors, gain factors and suppressor gains of band 7
     - 76
   * - synthesis
     - microphones 2 and 3, 256 delay-line accesses
     - 289
   * - total
     - against 9,000
     - 8,855 or 8,856

With ``NUM_LANES = 4`` the walk starts when the whole analysis has ended,
because every microphone's first results then arrive with the first walk; it
takes 8 walks and both microphone pairs are synthesized after it, 5,569 or
5,570 cycles in all.

The history unit starts a walk only on alternate cycles counted from the
core reset, so the first walk of a pass waits one cycle or none. A pass
therefore takes 8,855 or 8,856 cycles (5,569 or 5,570 with four lanes), by
the parity of the cycle since the core reset in which the hop's last sample
is accepted. The phase counts above are those of a pass whose first walk
waits one cycle.

3.2 Walk
--------

The walk visits bands 0 to 7 in order for each microphone pair. With two
lanes, lane ``l`` serves microphone ``l`` in the first eight walks and
microphone ``l + 2`` in the second eight; every lane works on the same band
and tap in the same cycle. With four lanes, lane ``m`` serves microphone ``m``
and each band is walked once. The new reference sample of a band is written
to the history after the band's last walk, which with two lanes is its walk
for microphones 2 and 3.

The history unit reads one 64-bit word (two samples) every other cycle and
streams one ``(xf, xu)`` pair per cycle to all lanes. Each lane reads one
coefficient word (taps ``2i`` and ``2i + 1``) in an even cycle and writes it
back in an odd cycle. Results of a walk are handed to the normalization and
double-talk unit while the next walk runs. A microphone's subbands reach the
unit before its first walk ends, and the step factors ``M`` are ready before
the first lane results arrive; the schedule guarantees both and the
testbench and the unit's assertions check them.

3.3 Hop cycle count
-------------------

The hop cycle count is the number of core cycles from the acceptance of a
hop's last sample to the end of its pass (the cycle in which its fourth output
frame enters the output queue); section 3.1 gives its value. It is
reported in ``HOP_CYCLES`` and its maximum in ``HOP_CYCLES_MAX``. A count
above 9,000 sets ``STATUS.OVERRUN``.

4 Memories
==========

All memories are IHP single-port macros behind the wrappers
``aec_sram_512x64`` and ``aec_sram_256x32``. BIST inputs are tied inactive,
unused bit masks are tied to all ones, and ``A_DLY`` is tied to 1. Read data
appears after the clock edge that samples the read and holds until the next
read.

.. list-table:: Memory contents
   :header-rows: 1

   * - memory
     - count
     - layout
   * - coefficient bank ``4m + j``
     - 16
     - word ``256 (k mod 2) + t/2``, bands ``k = 2j, 2j + 1`` of microphone
       ``m``; taps ``t`` even in bits 31:0, odd in bits 63:32
   * - history bank ``j``
     - 4
     - word ``256 (k mod 2) + (i mod 512)/2`` holds ``x[k][i]``, bands
       ``k = 2j, 2j + 1``; even ``i`` in bits 31:0, odd ``i`` in bits 63:32;
       circular, ``x[n]`` overwrites ``x[n - 512]``
   * - analysis delay line
     - 1
     - hop ``n`` of channel ``ch`` in words ``3 (5 (n mod 16) + ch) + 0..2``:
       the 96 bits ``{x[4n+3], x[4n+2], x[4n+1], x[4n]}``, low word first
   * - synthesis delay line
     - 1
     - accumulator of position ``p`` for microphone ``m`` at word
       ``64 m + (p mod 64)``

After every core reset the sequencer writes zero to every word of all 22
memories in parallel (512 cycles). The input stream is not ready and indirect
window accesses wait during this time. Coefficients and history are then
reachable through the indirect window of the interface specification.

5 Clocks, resets and modes
==========================

The core clock ``clk`` runs at 125 MHz. The AXI4-Lite clock ``axi_clk`` is
``clk`` divided by 2 outside the block, delivered with rising edges aligned at
the block's pins. Every path between the two clocks is synchronous and timed;
no data synchronizer is used. The skew between the two clock pins that the
chip may add is budgeted in the integration notes.

Each reset pin feeds only a two-stage synchronizer in its own domain, which
asserts and releases the domain's internal reset on a clock edge. Each domain
sees the other's reset state through a two-stage synchronized flag. The
behaviour of each reset and its minimum length are given in the interface
specification.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
     - resets
   * - ``func``
     - 0
     - 0
     - ``clk`` 8.0 ns, ``axi_clk`` 16.0 ns
     - through synchronizers
   * - ``shift``
     - 1
     - 1
     - both 40 ns, in phase
     - from the pins

Clock gates (``aec_clock_gate`` around ``sg13g2_slgcp_1``) sit on each lane and
on each filterbank, enabled while their unit works. Since release 1.2 every
register group that holds most cycles has a gate on its own load enable as
well, listed below. Each gate is forced on by ``test_mode``, so that scan
shift clocks every flop, and each register behind a gate keeps the load
condition it had before, so the gate only removes clock edges on which no
register behind it loads.

.. list-table:: Clock gates on register groups
   :header-rows: 1

   * - unit
     - registers
     - bits
     - gates
     - enable
   * - output
     - output queue, one column a microphone
     - 1,536
     - 4
     - queue write of that microphone
   * - double talk
     - subband store, one half-bank a microphone
     - 1,536
     - 4
     - store write to that half-bank
   * - double talk
     - ``eps`` and gain factor of each band, by microphone
     - 1,536
     - 4
     - result of that microphone's band in ``RES_GAIN``
   * - input
     - hop store, one gate a buffer
     - 960
     - 2
     - sample write into that buffer
   * - suppressor
     - gains, by microphone
     - 544
     - 4
     - gain update of that microphone
   * - double talk
     - step results (step, threshold, error, magnitudes)
     - 420
     - 1
     - the states that write them
   * - double talk
     - reference power, reference subbands
     - 256, 256
     - 2
     - ``NORM_POWER`` result, reference channel's analysis result
   * - history
     - new-sample registers
     - 256
     - 1
     - reference channel's analysis result
   * - double talk
     - multiplier operands and accumulator, divider
     - 203
     - 3
     - multiplier start, product valid, divider start or busy

The gates of registers with an asynchronous reset (suppressor gains,
``eps``, gain factors, reference power and new-sample registers) are also
open while ``rst_n`` of their unit is low. A simulation that starts with
the reset already low sees no falling edge of it, so these registers take
their reset value with the first clock edge through the open gate.

Registers that load in most cycles stay on the free clock: counters, state
machines, pipeline registers, the SRAM read registers, the synchronizers,
the registers of the ``axi_clk`` domain and every register that crosses
between the two clocks.

Every net, data and clock, must switch in at most 0.8 ns at every corner and
in both modes, a tenth of the core period. The standard cells are
characterized for input slews from 0.019 to 2.51 ns and the SRAM inputs up
to 0.595 ns, their own limit, so the limit keeps every cell well inside its
tables.

6 Implementation
================

6.1 Units
---------

The units and their planned share of the cells are listed below.

.. list-table:: Units
   :header-rows: 1

   * - module
     - function
     - cells
   * - ``aec_input``
     - skid buffer, tag check, hop framing, double-buffered hop store
     - 1,500
   * - ``aec_analysis``
     - prototype window in polyphase form, 16-point odd-stacked DFT, 5 channels
     - 7,000
   * - ``aec_history``
     - reference history banks, new-sample registers, sample stream
     - 2,000
   * - ``aec_lane`` (x4)
     - gain, update, filter and norm of one tap per cycle, four coefficient banks
     - 17,500 each
   * - ``aec_coef_wen``
     - per-band adaptation enable
     - 300
   * - ``aec_dtd``
     - power, divisions, errors, normalized errors, gain factors, freeze flags,
       subband store
     - 6,000
   * - ``aec_suppressor``
     - per-band, per-microphone gains
     - 4,000
   * - ``aec_synthesis``
     - 16-point inverse DFT, window, overlap-add, 4 channels
     - 7,000
   * - ``aec_output``
     - output queue, pacing and initial zeros
     - 1,500
   * - ``aec_sequencer``
     - pass control, memory clear, window arbitration, hop cycle counter
     - 1,000
   * - ``aec_regs``
     - AXI4-Lite slave, register file, indirect window, shadow source
     - 4,000

6.2 Pipelining
--------------

Every SRAM read data bus is registered in a flip-flop placed beside the
macro's pins before any logic. The 512x64 read path leaves about 0.65 ns of
the 8.0 ns period after clock-to-output (6.77 ns with derate), setup and
uncertainty. Multipliers wider than 16 by 16 bits are split over two stages.
The 42-bit accumulators add in one stage.

6.3 Unit interfaces
-------------------

The signals between the unit groups are listed below. All are in the core
domain unless marked AXI. A pulse is one ``clk`` cycle wide. Every unit resets
asynchronously from the synchronized core reset ``core_rst_n``; the
synchronizer asserts and releases it on a clock edge.

.. list-table:: Unit interface signals
   :header-rows: 1

   * - signal
     - from, to
     - protocol
   * - ``clear``, ``clear_addr[8:0]``
     - sequencer, every unit with a memory
     - level for 512 cycles after the core reset, address counting 0 to 511;
       each unit writes zero to ``clear_addr`` (its own width) in every cycle
   * - ``hop_slot[3:0]``
     - sequencer, analysis and synthesis
     - hop number modulo 16 of the running pass, stable from ``ana_start``
       to ``syn_done``
   * - ``input_enable``
     - sequencer, input
     - 0 while in reset or clearing; ``in_ready`` is 0 then
   * - ``pass_can_start``
     - sequencer, input
     - 1 when a pass could start in the next cycle
   * - ``hop_start``
     - input, sequencer
     - pulse in the cycle the hop's last sample is accepted; the sequencer
       holds it until the pass starts
   * - ``frame_accepted``
     - input, output
     - pulse when an instant's tag 4 sample is accepted
   * - ``tag_error``
     - input, sequencer
     - pulse when an unexpected tag is discarded
   * - ``hs_rd_ch``, ``hs_rd_inst``, ``hs_rd_data``
     - analysis, input
     - combinational read of the hop store of the running pass: channel 0 to
       4, instant 0 to 3 within the hop
   * - ``ana_start``, ``ana_ref_done``, ``ana_done``
     - sequencer, analysis
     - pulses; the analysis writes the hop to its delay line, then analyses
       channel 4 (``ana_ref_done`` after its eighth result), then channels 0
       to 3
   * - ``ana_res_*``
     - analysis, core datapath
     - one subband per valid cycle: channel, band, 24-bit ``X[k]`` real and
       imaginary parts; every one of the 40 results precedes ``ana_done``
   * - ``syn_start``, ``syn_pair``, ``syn_done``
     - sequencer, synthesis
     - pulses around the synthesis of microphones ``2 syn_pair`` and
       ``2 syn_pair + 1``; ``syn_pair`` is sampled with ``syn_start``
   * - ``oq_commit``
     - sequencer, output
     - pulse after both pairs are synthesized; commits four output frames
   * - ``syn_rd_*``
     - synthesis, suppressor
     - request microphone and band in one cycle; ``y[m][k]`` is returned two
       cycles later
   * - ``oq_wr_*``
     - synthesis, output
     - one sample per valid cycle: position 0 to 3 within the hop, microphone
   * - ``oq_room``
     - output, sequencer
     - 1 when the queue has room for four more frames
   * - ``win_req``, ``win_write``, ``win_bank``, ``win_word``, ``win_wdata``
     - registers (AXI), sequencer
     - level request, held with its fields until ``win_ack``; dropped after it
   * - ``win_ack``, ``win_rdata``
     - sequencer, registers
     - level, raised with the read data when the access is done, held until
       ``win_req`` falls
   * - ``clr_*``
     - registers (AXI), sequencer
     - one ``axi_clk`` cycle (two ``clk`` cycles) per W1C or clearing write
   * - ``st_*``
     - sequencer and double-talk unit, registers
     - status registers of the core domain, read directly
   * - ``core_rst_seen_n``, ``axi_rst_seen_n``
     - synchronizers
     - the other domain's reset, through two stages of the seeing domain

The core datapath units use the signals below among themselves.

.. list-table:: Core datapath signals
   :header-rows: 1

   * - signal
     - from, to
     - protocol
   * - ``pass_start``
     - sequencer, coefficient write enable and double-talk unit
     - pulse in the first cycle of a pass; shadows are loaded on it
   * - ``sh_*``
     - sequencer, core units
     - shadow copies of the configuration registers
   * - ``walk_start``, ``walk_band[2:0]``, ``walk_pass``, ``walk_last``
     - sequencer, history and lanes (band and walk number also to the
       double-talk unit)
     - pulse with the band, the walk number (0, or 0 and 1 with two lanes)
       and whether it is the band's last walk
   * - ``cf_rd``, ``cf_word[7:0]``
     - history, lanes
     - read coefficient word ``256 (band mod 2) + cf_word`` in this cycle
       (even phase); its taps arrive on the stream two cycles later
   * - ``st_valid``, ``st_tap[8:0]``, ``st_xf[31:0]``, ``st_xu[31:0]``, ``st_first``, ``st_last``
     - history, lanes
     - one tap per cycle, packed complex ``x[n - t]`` and ``x[n - 1 - t]``
   * - ``walk_eps``, ``walk_gain``
     - double-talk unit, lanes
     - ``eps`` and ``C`` of each lane's microphone for the walk's band,
       read from the walk's band and number, stable from ``walk_start`` to
       ``st_first``
   * - ``adapt[7:0]``
     - coefficient write enable, lanes
     - band enables of the pass
   * - ``freeze[7:0]``
     - double-talk unit, coefficient write enable
     - freeze flags decided in the previous pass
   * - ``lane_res_valid``, ``lane_acc_re``, ``lane_acc_im``, ``lane_norm``
     - lanes, double-talk unit
     - pulse, all lanes in the same cycle, after the walk's last tap
   * - ``walk_done``
     - history, sequencer
     - pulse when the walk's last tap has left the stream and, on a band's
       last walk, the new sample has been written
   * - ``dtd_idle``
     - double-talk unit, sequencer
     - 1 when the unit is idle; the sequencer counts ``lane_res_valid``
       pulses, since results arrive nine cycles after ``walk_done``
   * - ``norm_start``, ``norm_done``
     - sequencer, double-talk unit
     - pulses around the power update and the eight step divisions
   * - ``sup_upd_*``
     - double-talk unit, suppressor
     - microphone, band, ``emag`` and ``ymag``; the suppressor updates ``G``
   * - ``sup_e_*``
     - suppressor, double-talk unit
     - combinational read of the error subband store by microphone and band;
       the store has one bank per microphone pair, so the synthesis of one
       pair can read while the other pair's results are processed
   * - ``mem_go``, ``mem_bank[4:0]``, ``mem_word[8:0]``, ``mem_write``, ``mem_wdata``
     - sequencer, lanes and history
     - pulse: one window access on bank ``mem_bank`` when no walk runs
   * - ``mem_rdata``
     - lanes and history, sequencer
     - each unit's registered read data, valid three cycles after ``mem_go``

7 Floorplan
===========

The die is 3,208.6 um by 2,011.2 um; the core is 3,168.6 um by 1,971.2 um
with a 20 um margin for the supply ring. The twenty 512x64 strips stand
upright (rotated, 191.3 um wide by 784.5 um tall) in a north tier and a south
tier, leaving a horizontal spine of 402.2 um between the tiers. Each tier
holds five pairs of strips, and the two strips of a pair face each other with
their pins across a 251.0 um channel. A pair and its channel form a column
633.7 um wide.

.. list-table:: Columns, west to east
   :header-rows: 1

   * - column
     - x range (um)
     - strips
     - logic in its channels and spine section
   * - 0
     - 0 to 634
     - lane 0 banks
     - lane 0, input interface and analysis bank
   * - 1
     - 634 to 1,267
     - lane 1 banks
     - lane 1, analysis delay line SRAM in the spine, rest of the analysis bank
   * - 2
     - 1,267 to 1,901
     - history banks
     - history, sequencer, double-talk unit, coefficient write enable,
       suppressor, registers
   * - 3
     - 1,901 to 2,535
     - lane 2 banks
     - lane 2, synthesis delay line SRAM in the spine, part of the synthesis bank
   * - 4
     - 2,535 to 3,169
     - lane 3 banks
     - lane 3, synthesis bank and output interface

Signals use Metal1 to Metal5. Only Metal2 and Metal4 run north to south, so
traffic between a tier and the spine uses the channels. The supply grid uses
Metal5 straps over the rows and TopMetal1 straps across the core; TopMetal2 is
left to the chip. The clock enters at the north edge above column 2.
The derivation of the outline and the final figures are in the physical plan
(``doc/physical.rst``).

8 Test
======

Full scan is inserted after the floorplan by a flop swap and stitched by
location after global placement, in 16 chains: 15 on ``clk`` and one on
``axi_clk``. No chain ends on a synchronizer's first stage.

9 ECO revision
==============

The ECO revision holds off a band's coefficient write-back for one hop after
its double-talk flag clears. Only ``aec_coef_wen`` changes:

.. code-block:: text

   adapt[k]     = CTRL.ADAPT_EN and not freeze[k] and not held[k]
   held[k]      = freeze[k] of the previous pass start        (8 new registers)

The base revision ships without it. Both are delivered.

Appendix A Tables
=================

The tables below are generated by ``scripts/gen_tables.py`` into
``rtl/aec_tables_pkg.sv``, 16-bit signed, index 0 first.

Analysis prototype h:

.. code-block:: text

         2      21      49      73      72      24     -92    -292
      -583    -960   -1404   -1878   -2331   -2697   -2902   -2866
     -2511   -1767    -582    1077    3212    5799    8776   12056
     15519   19029   22431   25571   28296   30472   31989   32767
     32767   31989   30472   28296   25571   22431   19029   15519
     12056    8776    5799    3212    1077    -582   -1767   -2511
     -2866   -2902   -2697   -2331   -1878   -1404    -960    -583
      -292     -92      24      72      73      49      21       2

Synthesis window f:

.. code-block:: text

         2      15      36      53      52      17     -67    -213
      -425    -699   -1022   -1367   -1697   -1963   -2113   -2086
     -1828   -1287    -424     784    2338    4221    6389    8776
     11297   13852   16329   18614   20598   22182   23286   23853
     23853   23286   22182   20598   18614   16329   13852   11297
      8776    6389    4221    2338     784    -424   -1287   -1828
     -2086   -2113   -1963   -1697   -1367   -1022    -699    -425
      -213     -67      17      52      53      36      15       2

Cosine c:

.. code-block:: text

     32767   32137   30273   27245   23170   18204   12539    6393
         0   -6393  -12539  -18204  -23170  -27245  -30273  -32137
    -32767  -32137  -30273  -27245  -23170  -18204  -12539   -6393
         0    6393   12539   18204   23170   27245   30273   32137

