Pipirima-HFD specification
==========================

Pipirima-HFD equalizes and demodulates 12 wideband HF channels. An FPGA channelizes the band and streams baseband samples to the chip over a byte-wide link, and the chip returns 4-bit soft decisions to a host over the same link clock. Each channel carries up to 19.2 ksymbols/s in frames of 32 data symbols and a 16-symbol known probe. At every probe the chip updates the channel's exponentially weighted correlation state, solves a 16-tap channel estimate for each of the two half-symbol phases, designs a fractionally spaced MMSE-DFE with 32 feedforward and 16 feedback taps, and loads it into the filter. The soft values pass through a short block deinterleaver before they leave the chip.

The chip is one flat level, ``pipirima``, on IHP SG13G2. The core clock is 115 MHz. Ports and registers are in the interface description (Pipirima-HFD interface). This document gives the algorithms, number formats, memory maps, pipelines, clocking and test structures. The floorplan, pad list and power grid are in the floorplan notes (Pipirima-HFD floorplan).

The reference model in ``model/`` implements every rule below bit for bit, and the testbench compares the chip's output packets and status registers with it.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - clock
     - job
   * - ``link_rx``
     - ``clk_link``
     - assembles 5-byte sample packets, writes them into the receive FIFO
   * - ``async_fifo``
     - both
     - Gray-pointer FIFO with two-flop synchronizers (receive and transmit)
   * - ``link_tx``
     - ``clk_link``
     - sends soft-decision packets from the transmit FIFO
   * - ``spi_slave``
     - ``spi_sck``
     - mode-0 SPI slave, register requests into the core
   * - ``csr``
     - ``clk_core``
     - register file, forgetting-factor table, status
   * - ``scheduler``
     - ``clk_core``
     - frame position, ring writes, filter and update job queues
   * - ``corr_unit``
     - ``clk_core``
     - Doppler measure, correlation update in block floating point
   * - ``solver``, ``cmac_lane``, ``rsqrt``
     - ``clk_core``
     - channel solves, noise variance, MMSE-DFE design
   * - ``udiv``
     - ``clk_core``
     - sequential unsigned divider, one in ``corr_unit`` and one in ``solver``
   * - ``dfe``, ``slicer``
     - ``clk_core``
     - one complex MAC a cycle, soft values and hard decisions
   * - ``deinterleaver``
     - ``clk_core``
     - in-place block store, column readout, packet packing
   * - ``mem_arb``
     - ``clk_core``
     - fixed-priority request multiplexer in front of a shared macro
   * - ``mbist``, ``sram_wrap``
     - ``clk_core``
     - March controller, per-macro wrapper with BIST collar
   * - ``clk_rst``, ``clock_gate``, ``clock_mux``, ``sync_bit``, ``reset_sync``
     - all
     - test clock muxes, reset synchronizers, clock gates

``SOLVER_LANES`` (1 to 3, default 2) sets the number of complex MAC lanes in the solver. With one lane the chip serves six channels (0 to 5) and the capability register says so. Samples for channels 6 to 11 are then dropped by ``link_rx``.

Planned size
~~~~~~~~~~~~

The unit estimates add up to about 32,000 cells. The first synthesis of the full RTL gave about 95,500 logic cells with two solver lanes, about 81,000 with one lane and about 110,000 with three, and about 14,000 flops. Most of the difference lies in the sixteen-bit multipliers, which this kit maps without a full-adder cell. ``SOLVER_LANES`` stays at 2. One lane would still be about 2.5 times the estimate and would halve the channel count to six, and three lanes would add 15% of cells for an update budget that two lanes already meet with 23% to spare. The planned size is therefore 96,000 logic cells, and the sign-off limits hold the design to it. With that size the core is 2630.88 um and the die 3356.64 um square at 52% utilization (see the floorplan notes), and the outline is frozen with the RTL.

Number formats
--------------

Every value that the datapath stores is a 16-bit two's complement integer. A complex value is two of them (real, imaginary).

.. list-table::
   :header-rows: 1

   * - name
     - meaning of integer v
     - used for
   * - Q3.12
     - v / 4096
     - samples, symbols, channel estimates, filter taps, equalizer output
   * - Q1.14
     - v / 16384
     - solver matrices and right-hand sides, Cholesky factor
   * - U0.16
     - v / 65536, unsigned
     - forgetting factors, Doppler measure
   * - U2.14
     - v / 16384, unsigned
     - noise variance
   * - BFP
     - v times 2^E times 2^-24, with one exponent E a channel
     - correlation state

Rounding and saturation follow two helper functions, used everywhere below:

- ``rshr(x, k)`` is ``(x + 2^(k-1)) >> k`` with an arithmetic shift for k > 0, x for k = 0 and ``x << -k`` for k < 0.
- ``sat(x, n)`` clamps x to the signed n-bit range. ``sat16`` is ``sat(x, 16)``. ``satu16`` clamps to 0 to 65535.

A complex product is formed exactly, ``(a.re*b.re - a.im*b.im, a.re*b.im + a.im*b.re)``, and sums are exact in accumulators of at least 48 bits. Order of accumulation therefore never changes a result. Rounding happens only where this document writes ``rshr``.

Frames and symbols
------------------

A channel's stream is continuous. Each symbol has two samples, phase 0 then phase 1. A frame is 96 samples: 32 data symbols (0 to 31) and 16 probe symbols (32 to 47). The sample that carries the frame-start flag of the header is phase 0 of data symbol 0. Without a flag the frame position wraps from 95 to 0. A flag at any other position realigns the channel to position 0 and sets the channel's bit in ``FRAME_SLIP``. Such a slip ends the interrupted frame: its unfinished filter jobs are dropped, it has no update, and its partial block is abandoned. After a datapath reset or a ring overflow a channel ignores its samples until one carries the frame-start flag, and that flag is not a slip.

The ring slot of a sample is the channel's symbol count, which advances after every phase-1 sample and is not changed by a frame start. A slip that follows a phase-0 sample therefore writes the new frame's first sample into the same slot.

Seven frames form an interleaver block. The block-start flag, sent together with the frame-start flag, marks the first frame of a block. Without a flag, the frame that follows the seventh starts the next block. A channel's deinterleaver is unsynchronized after a datapath reset, after a slip without the block-start flag and after a ring overflow, until it sees a block-start flag, and its soft values are discarded until then. Until the next block-start flag after a datapath reset, a slip without it or a ring overflow, no block start is counted and the latched code is kept. A block is delivered only if its first frame is filtered, so a block that begins with a skipped frame is discarded whole.

``MOD[ch]`` is latched when the first sample of a block's first frame is written, at a flagged and at a counted block start alike. The latched code selects the slicer of every frame of the block and is sent in the packet headers as written (5 to 7 included). After a datapath reset the latched code is 1 (QPSK) until the first block start.

The probe is the same 16 QPSK symbols in every frame. Probe symbol k (0 to 15) takes bits 2k and 2k+1 of ``32'hE4B1_3C96`` as (b0, b1) in the QPSK mapping below.

Constellations
~~~~~~~~~~~~~~

Symbols have unit mean power and are held as Q3.12 integers. Bits are numbered in the order of transmission and in the order of the soft values. A 0 bit maps to the positive side of its axis.

.. list-table::
   :header-rows: 1

   * - ``MOD`` code
     - modulation
     - bits
     - levels (Q3.12)
     - mapping
   * - 0
     - BPSK
     - 1
     - 4096
     - I = b0 ? -4096 : 4096, Q = 0
   * - 1
     - QPSK
     - 2
     - 2896
     - I from b0, Q from b1
   * - 2
     - 8PSK
     - 3
     - 3784, 1567
     - I sign from b0, Q sign from b1; b2 = 0 gives abs(I) = 3784 and abs(Q) = 1567, b2 = 1 the reverse
   * - 3
     - 16QAM
     - 4
     - 1295, 3886
     - I from (b0, b1), Q from (b2, b3); on each axis the first bit is the sign and the second is 0 for 1295, 1 for 3886
   * - 4
     - 64QAM
     - 6
     - 632, 1896, 3160, 4424
     - I from (b0, b1, b2), Q from (b3, b4, b5); sign bit, then magnitude 632 (00), 1896 (01), 3160 (11), 4424 (10)

Codes 5 to 7 are read as BPSK. A symbol code is its bits packed with b0 in bit 0, six bits wide.

Channel model and regressor
---------------------------

The model takes the received samples of symbol n as ``y_ph[n] = sum over t of h_ph[t] * s[n - t]`` for t = 0 to 15 and phases ph = 0, 1, plus noise. At the probe of each frame the regressor for probe symbol n (32 to 47) is ``x_i[n] = s[n - i]`` for i = 0 to 15. Symbols 32 to 47 are the probe. Symbols 17 to 31 are the filter's hard decisions on that frame's data, taken from the channel's decision history (entry 31 - n for symbol n). An update whose frame was skipped reads the history as zero symbols, because none of that frame's data has been filtered. The first update after a datapath reset is such an update.

Doppler measure
---------------

The measure is taken between successive probes, because within one probe the decorrelation of an HF channel lies below the noise. It runs at the start of every update except the first after a datapath reset, and it uses the channel estimate of the previous update, which is still in ``u_coef0``.

1. Prediction error and probe energy, over the 16 probe symbols and both phases:
   ``pred = sum over i of h_ph[i] * x_i[n]`` (exact), ``err = sat(rshr(4096 * y_ph[n] - pred, 12), 18)``,
   ``E_pred = sum of err.re^2 + err.im^2``, ``P = sum of y.re^2 + y.im^2``.
2. Normalized error ``eps = udiv16(E_pred, P)`` and normalized noise ``nu = udiv16(32 * 1024 * sigma2_prev, P)``, where ``sigma2_prev`` is the channel's noise variance (U2.14) from the previous update. ``udiv16(a, b)`` is ``floor(a * 65536 / b)`` for a < b, and 65535 for a >= b (b = 0 included). Both ``udiv`` instances compute exactly this function, 16 quotient bits after a compare.
3. Noise correction with the forgetting factor L (U0.16) that formed the previous estimate:
   ``g = udiv16(32768, 65536 + L)`` is 2/(1+L) in U2.14, ``c = rshr(g * nu, 14)``, and ``e = max(0, eps - c)``, clamped to at most 64880 (0.99).
4. Forgetting-factor compensation, because the previous estimate is a weighted average over many probes and its prediction error grows with L for the same channel. The result estimates the squared decorrelation between probes, which is far below 2^-16 for slow fading, so it is kept in U0.32:
   ``omL = 65536 - L``, ``den = 65536 - rshr(L * e, 16)``, ``t = udiv16(e, den)``, ``rho = min(rshr(t * omL * omL, 16), 2^32 - 1)``.
5. Average per channel, in U0.32: ``avg = avg + rshr(rho - avg, 3)`` (signed difference, avg stays in 0 to 2^32 - 1).
6. Index: ``index = min(max(msb(avg) - 13, 0), 15)``, where msb is the position of the most significant set bit, and 0 when avg is below 2^13. One step of the index is a factor of 2 in rho. At 19.2 ksymbols/s a Doppler spread of 0.1 Hz gives about index 0, 1 Hz index 7, 5 Hz index 11 and 20 Hz index 15.
7. Forgetting factor: ``L = min(FF_TABLE[index], 65536 - (65536 >> u))``, where u is the number of updates of the channel since the datapath reset, this one included, saturating at 16. The growing memory of the first updates lets the biased first estimates fade quickly, because those updates read unknown data symbols as zeros. The first update after a datapath reset has no measure, uses index 0, and treats the old state as zero.

The correlation unit reads ``FF_TABLE[index]`` once in each update, when step 6 has given the index, or at the start of a first update. A table write that lands during the measure is therefore used by that same update.

The index and bits 31 to 16 of avg are readable per channel (``DOPPLER_INDEX``, ``DOPPLER_AVG``). After a datapath reset they are 0.

Correlation update
------------------

State of a channel, held in ``u_corr0`` (channels 0 to 5) or ``u_corr1`` (6 to 11), all as BFP mantissas with the channel's exponent E:

- R, the upper triangle (i <= j) of the 16x16 Hermitian matrix, ``R[i][j] = sum over updates of weight * sum over n of conj(x_i[n]) * x_j[n]``,
- p_ph for both phases, ``p_ph[i] = sum of weight * conj(x_i[n]) * y_ph[n]``,
- Ey, the weighted energy of the probe samples (real),
- W, the weighted sample count, which grows by ``32 * 2^24`` an update (real).

The probe's own terms are exact integers in units of 2^-24: C for R, pc for p, Py for Ey (equal to P above), and 2^29 for W.

E starts at 17 after a datapath reset and stays in 17 to 31. A pending adjustment a (-1, 0 or +1) is carried from one update to the next. With L the forgetting factor chosen at the end of the Doppler measure:

- ``E' = clamp(E + a, 17, 31)`` and ``a' = E' - E``,
- every stored mantissa v with its new probe term t becomes ``sat16(rshr(L * v, 16 + a') + rshr(t, E'))``, separately for real and imaginary parts,
- the largest magnitude M over all new parts (R, p, Ey and W) sets the next adjustment: ``a = +1`` if M >= 16384, ``a = -1`` if M < 4096 and E' > 17, else 0.

E, a, the index and avg are per-channel registers in the correlation unit, and the noise variance is one in the solver. The L that was used is kept in the channel's state word in ``u_corr``. Because R, p, Ey and W share one exponent, every quantity that the solver derives from them is independent of E.

Solver
------

The solver takes one channel at a time, after the correlation update. Its arithmetic is the same for the 16x16 channel solve and for the 32x32 MMSE-DFE system.

Normalization
~~~~~~~~~~~~~

A Hermitian matrix A and its right-hand sides b are given as exact integers. Only the real parts of its diagonal entries are used. Let M be the largest of the diagonal entries and of the magnitudes of the real and imaginary parts of every right-hand side. The shift s is the smallest integer for which ``M >> s`` (for negative s, ``M << -s``) is below 16384, so that the scaled M lies in 8192 to 16383. When M is 0, s is 0. Every entry becomes ``sat16(rshr(v, s))`` and is read as Q1.14.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

``rsqrt(d)`` for a positive integer d up to 2^47 gives a mantissa u and a shift k with ``1/sqrt(d)`` close to ``u * 2^-k``.

1. Normalize: choose the integer t so that ``m = d * 2^(-2t)`` (shifting left for negative t, and truncating for positive t) lies in 2^30 to 2^32 - 1.
2. Table: ``i = (m >> 26) - 16`` (0 to 47) and ``f = m mod 2^26``. The table holds ``seed[i] = round(32768 / sqrt(1 + i/16))`` and ``delta[i] = seed[i] - round(32768 / sqrt(1 + (i+1)/16))``, with round to the nearest integer, halves up.
3. Multiply-add: ``u = seed[i] - rshr(delta[i] * f, 26)``.
4. Denormalize: ``k = 30 + t``.

The unit has a latency of at most six cycles. In the factorization d is at most 2^28, because a normalized diagonal entry is at most 16384, so the unit takes a 29-bit operand and t is never positive.

Cholesky factorization
~~~~~~~~~~~~~~~~~~~~~~

For column j = 0 to n-1 of the lower factor L (Q1.14):

- ``d = 16384 * A[j][j] - sum over q < j of abs(L[j][q])^2``, and d = 1 where it is below 1 (``STATUS.PIVOT_CLAMP`` is then set),
- ``(u_j, k_j) = rsqrt(d)``,
- for every i > j: ``num = 16384 * A[i][j] - sum over q < j of L[i][q] * conj(L[j][q])`` and ``L[i][j] = sat16(rshr(num * u_j, k_j))``, both parts alike.

The diagonal of L is not stored. Each column keeps (u_j, k_j) for the solves. The pivot step, from the last update of d to the first scaled element L[j+1][j], takes at most 10 cycles, because that recursion sets the solve time. The solver adds the term 16384 * A[j][j] to d last, once the numerator of L[j+1][j] is complete. The forward solves run as extra rows below the matrix, so for the last column the first scaled element is the forward solution of the first right-hand side.

Triangular solves
~~~~~~~~~~~~~~~~~

The forward and backward solves give Q3.12 results:

- forward, j rising: ``acc = 4096 * b[j] - sum over q < j of L[j][q] * y[q]``, ``y[j] = sat16(rshr(acc * u_j, k_j))``,
- backward, j falling: ``acc = 16384 * y[j] - sum over q > j of conj(L[q][j]) * x[q]``, ``x[j] = sat16(rshr(acc * u_j, k_j))``.

Channel estimate and noise variance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A is R (the lower triangle is the conjugate of the stored upper one), and the right-hand sides are p_0 and p_1. The results x are h_0 and h_1 in Q3.12, written to ``u_coef0``.

The noise variance per sample is then ``num = 4096 * Ey - sum over ph, i of Re(conj(p_ph[i]) * h_ph[i])`` in BFP mantissas, clamped at 0, and ``sigma2 = udiv16(num, 16384 * W)``, which is 4 num / W in U2.14. It is readable per channel (``NOISE_VAR``).

MMSE-DFE design
~~~~~~~~~~~~~~~

The filter decides symbol m from the 32 half-symbol samples of symbols m+14 down to m-1, so the decision delay is 14 symbols. Window sample w (0 to 31) is phase ``1 - (w mod 2)`` of symbol ``m + 14 - floor(w/2)``. The channel matrix H has 32 rows and 31 columns, column l standing for symbol m + 14 - l:
``H[w][l] = h_ph[l - floor(w/2)]`` with ph = 1 - (w mod 2) where 0 <= l - floor(w/2) <= 15, else 0.

Columns 0 to 14 (symbols m+14 down to m) are not yet decided, column 14 is the wanted symbol, and columns 15 to 30 (m-1 down to m-16) are cancelled by the 16 feedback taps.

1. ``A[w][v] = sum over l = 0..14 of H[w][l] * conj(H[v][l])``, plus ``1024 * max(sigma2, 16)`` on the diagonal, exact in units of 2^-24. The floor of 16 (about -30 dB) keeps the system regular when the noise variance is small, as after the first update. The right-hand side is ``b[w] = 4096 * H[w][14]``. Normalize, factor and solve for x. Because of the floor, M is at least 16384 for this system, so its shift s is at least 1.
2. Gain: ``g = sum over w of Re(conj(H[w][14]) * x[w])``. If g <= 0 the channel keeps its old taps and ``STATUS.DESIGN_FAIL`` is set. The estimates h_0 and h_1 and the noise variance are written in every update. A channel that has never had a successful design has no taps.
3. Unbiased feedforward taps: choose sg so that ``gn = g * 2^sg`` lies in 2^30 to 2^31 - 1 (sg may be negative, and a right shift truncates), ``ginv = udiv16(2^30, gn)``, and ``wu[w] = sat16(rshr(x[w] * ginv, 22 - sg))``.
4. Stored taps: ``c[w] = conj(wu[w])``, with the negated imaginary part saturated by ``sat16``, and ``f[j] = sat16(rshr(-sum over w of c[w] * H[w][14 + j], 12))`` for j = 1 to 16.

Cycle budget
~~~~~~~~~~~~

One channel's update, from the start of the Doppler measure to the last coefficient write, takes at most 12,000 cycles with two lanes and 24,000 with one. The plan is about 9,200 cycles with two lanes:

.. list-table::
   :header-rows: 1

   * - step (two lanes)
     - complex MACs
     - cycles
   * - correlation update (shift structure of R, 168 scalings)
     - 1,180
     - 1,200
   * - Doppler prediction from the previous estimate
     - 512
     - 550
   * - factor R, 16 pivots, column scaling
     - 800
     - 600
   * - two channel solves, noise variance
     - 550
     - 300
   * - form the 32x32 MMSE-DFE matrix
     - 4,300
     - 2,150
   * - factor it, 32 pivots, column scaling
     - 6,080
     - 3,500
   * - feedforward solve, feedback taps, write-back
     - 1,540
     - 900
   * - total
     -
     - 9,200

Twelve channels at 12,000 cycles are 144,000 cycles, 250 more than half of a 287,500-cycle frame at 19.2 ksymbols/s. 12,000 stays the bound, and the plan is 9,200, which leaves 23% for pipeline bubbles and memory arbitration. The longest update since the last clear is readable in ``MAX_UPDATE_CYCLES``. An update's length counts the cycle in which the scheduler starts the correlation unit and every cycle after it, up to but not including the cycle in which the solver reports its last write, so the time that the update waits in the queue is not included.

Job order
---------

Each channel's work is one ordered sequence: the filter jobs of a frame's 32 data symbols, then the update at that frame's probe, then the next frame's filter jobs. A filter job for data symbol m is ready once both samples of symbol m+14 are in the ring. An update is ready once the probe's last sample is in the ring. A frame whose turn comes while the channel has no taps is skipped: its data symbols are not filtered, but its update runs. The first frame after a datapath reset is always skipped, and its update is the channel's first.

The filter takes ready filter jobs in round-robin order over the channels. Updates wait in a queue of channel numbers, oldest first, and the solver runs one at a time. A channel's filter jobs therefore always use the taps of its latest update.

The ring holds 128 symbols a channel, which covers the 16-symbol window and the backlog of 25 symbols when all 12 updates queue at once. The backlog of a channel is the number of symbols written after the oldest position that it still needs. That position is data symbol m of its oldest unfinished filter job, or, when its oldest unfinished work is an update, the end of that update's frame (symbol 48), which protects the probe. A frame that is not known to be skipped counts with its filter jobs. When the backlog reaches 112 after a symbol is written, the channel drops its unfinished filter jobs together with the updates of their frames, abandons its partial block, ignores its samples until the next frame-start flag and sets its bit in ``RING_OVF``. An update that is queued or running, whose filter jobs have all finished, still runs. Until it has finished, the channel ignores frame-start flags too, so no sample is written over its probe.

Filter and slicer
-----------------

A filter job decides data symbol m of a channel once both samples of symbol m+14 are in the ring and the channel's coefficients come from the probe before the symbol's frame. It takes 48 complex MACs, one a cycle:
``z = sat16(rshr(sum over w of c[w] * y_w + sum over j = 1..16 of f[j] * d[m - j], 12))``.
Here y_w is window sample w and d[m - j] is the symbol j places before m: the channel's decision history for j <= m, and probe symbol 16 + m - j of the preceding probe for j > m.

The slicer forms a metric for each bit from z = (x, y), in Q3.12, with positive meaning bit 0:

.. list-table::
   :header-rows: 1

   * - modulation
     - metrics
     - shift k
   * - BPSK
     - x
     - 9
   * - QPSK
     - x, y
     - 9
   * - 8PSK
     - x, y, abs(x) - abs(y)
     - 9
   * - 16QAM
     - x, 2590 - abs(x), y, 2590 - abs(y)
     - 8
   * - 64QAM
     - x, 2528 - abs(x), abs(abs(x) - 2528) - 1264, and the same three for y
     - 7

Each soft value is ``sat(rshr(metric, k), 4)``, a signed 4-bit integer. The hard decision takes bit 0 for a metric of 0 or more and 1 otherwise, and maps the bits back to the constellation point. Its code is pushed into the channel's decision history, which holds the last 16 data decisions. Code bits above the modulation's bit count are 0.

Each job rewrites both history words of its channel, with the job's modulation in bits 50 to 48 and zeros in bits 63 to 51. The filter maps a history entry with the modulation of the job that reads it. The entries that a job uses are decisions on the same frame, so this is the modulation they were decided with. A job counts as finished for the scheduler once both words are written, so an update that follows the frame's last job reads a complete history.

The filter reads the next job's ring words and coefficients while it multiplies the current job, so it starts a job every 48 cycles while jobs of other channels are ready and the macros grant its reads. A channel's next job starts only when its previous one has finished, at most 69 cycles after that one started.

Deinterleaver
-------------

A block holds the 224 data symbols of seven frames, row r (frame 0 to 6 of the block) and column c (data symbol 0 to 31). The soft values of slot ``r*32 + c`` are stored at value positions ``q = (r*32 + c) * bits + b`` for bit b. The deinterleaved order reads the block by columns: for c from 0 to 31, for r from 0 to 6, the slot's values in bit order.

Values are always written in arrival order, by rows. When the last data symbol of row 6 has been written, the whole block is read out by columns, and the channel's next soft value is not written until the readout has ended (the filter waits). The filter waits with that job's soft values in its output register. The job counts as finished, and the next job waits behind it. A value that will not be stored, because its channel is unsynchronized or untrained, does not wait. The readout uses the modulation that the block was written with, which is latched at the block start. A block start that arrives in the middle of a block abandons the partial block, which is never sent, and so does an abandon that comes without a block start. When a readout ends, the lowest channel with a complete block is read out next.

The readout reads one value a cycle into a packet buffer and writes the packet to the transmit FIFO once the FIFO has 9 free entries, the header first with the packet-start flag. That is about 30 cycles a packet, or 2,500 cycles for a 64QAM block and 30,000 cycles when all 12 channels complete a block together. The probe that follows gives the readout at least 16 symbol periods (96,000 cycles). A reset of the transmit FIFO while a packet is being written abandons the rest of that packet. A packet that has not started waits until the FIFO is released and has room again.

Output packets carry 16 soft values each, so a block gives 14 packets for each bit of its modulation (14 to 84).

Memory maps
-----------

Every macro is a ``RM_IHPSG13_1P_512x64_c2_bm_bist`` behind ``sram_wrap``. A complex value in a word takes 32 bits, real part in the lower half. The first value of a pair is in bits 31 to 0.

.. list-table::
   :header-rows: 1

   * - macro
     - words
     - contents
   * - ``u_ring0..2``
     - ``(ch mod 4) * 128 + slot``
     - channel ch / 4 (integer part) in ring ch / 4. Slot is the symbol count mod 128. Phase 0 in bits 31 to 0, phase 1 in bits 63 to 32.
   * - ``u_corr0..1``
     - ``(ch mod 6) * 84 + n``
     - channels 0 to 5 in ``u_corr0``, 6 to 11 in ``u_corr1``. n = 0 to 67: the upper triangle of R by rows (R[0][0], R[0][1], ..., R[0][15], R[1][1], ...), two entries a word. n = 68 to 75: p_0, 76 to 83: p_1.
   * - ``u_corr0..1``
     - ``504 + (ch mod 6)``
     - state word: Ey (bits 15 to 0), the L last used (31 to 16) and W (47 to 32); bits 63 to 48 are written as 0.
   * - ``u_coef0``
     - ``ch * 40 + n``
     - n = 0 to 15: c[0] to c[31]; 16 to 23: f[1] to f[16]; 24 to 31: h_0[0] to h_0[15]; 32 to 39: h_1[0] to h_1[15].
   * - ``u_coef0``
     - ``480 + 2*ch + k``
     - decision history. Word k holds history entries 8k to 8k+7 (entry 0 is the newest) as 6-bit codes in bits 6e+5 to 6e, and the modulation of the codes in bits 50 to 48.
   * - ``u_coef1``
     - ``((i+1)/2) * ((i+2)/2) + e/2``
     - solver working area, row i of the system being solved, entry e (0 to i, or 0 to n-1 for a right-hand side) in the half e mod 2. Rows 0 to n-1 hold the normalized lower triangle of A, overwritten by L. Once column j is factored, u_j (bits 15 to 0) and k_j (bits 20 to 16) replace A[j][j]. Rows n and n+1 hold the normalized right-hand sides, overwritten by the forward solutions. The 16x16 system uses words 0 to 88, the 32x32 system words 0 to 287.
   * - ``u_dint0..1``
     - ``(ch mod 6) * 84 + q / 16``
     - channels 0 to 5 in ``u_dint0``, 6 to 11 in ``u_dint1``. Soft value q in bits 4(q mod 16)+3 to 4(q mod 16).

Words that the map does not name are never read. After a datapath reset their contents, and those of every named word, are undefined, so each unit starts from its own registers: a channel whose correlation state is not yet valid treats the old state as zero, and a channel is not filtered before its first update has written taps.

Shared macros
~~~~~~~~~~~~~

``mem_arb`` grants one request a cycle in fixed priority. A request that loses is held by its unit until it is granted. Read data is valid three cycles after the grant (request registered in the wrapper, macro access, capture register).

.. list-table::
   :header-rows: 1

   * - macro
     - priority, highest first
     - why the order is safe
   * - ring
     - filter read, correlation read, sample write
     - a sample write never targets a slot that a pending job still needs, and the receive FIFO absorbs the wait
   * - ``u_corr``
     - solver, correlation unit
     - they run one after the other on the same channel
   * - ``u_coef0``
     - filter, solver, correlation unit
     - a channel is never filtered while its own update runs, so the filter never reads half-written taps

Clocks and resets
-----------------

``clk_core`` (115 MHz) runs the datapath, registers and BIST. ``clk_link`` (50 MHz) runs ``link_rx`` and ``link_tx``, whose port timing counts from the clock pin. ``spi_sck`` (10 MHz) runs ``spi_slave`` during transfers only. The three are asynchronous to each other.

.. list-table::
   :header-rows: 1

   * - reset
     - holds in reset
     - released
   * - ``rst_n`` low
     - everything except the SPI slave
     - through one reset synchronizer for each of ``clk_core`` and ``clk_link``
   * - ``CONTROL.DP_RESET``
     - datapath (scheduler, correlation unit, solver, filter, deinterleaver) and both FIFOs
     - when the bit is cleared
   * - ``CONTROL.LINK_RESET``
     - ``link_rx`` (except its overflow request), ``link_tx`` and both FIFOs
     - when the bit is cleared
   * - BIST pass
     - datapath, link domain (except the overflow request) and both FIFOs
     - at the end of the pass
   * - ``spi_cs_n`` high
     - the SPI slave (asynchronous clear, blocked in ``test_mode``)
     - when ``spi_cs_n`` falls

After ``rst_n`` rises, the link side leaves reset on the second rising edge of ``clk_link``. A byte sampled by that edge is dropped, and the first byte that can be kept is sampled by the third edge.

The register file is reset by ``rst_n`` alone, so register contents and BIST results survive a datapath or link reset, except the three registers that show datapath state (interface, Registers). Each FIFO half is held whenever any of the resets above touches either half. A datapath reset, a link reset or a BIST pass reaches the link domain through a two-flop synchronizer. The core's hold changes one ``clk_core`` cycle after ``CONTROL`` changes or a BIST pass starts or ends, and ``link_rx``, ``link_tx`` and the FIFOs' link halves enter and leave the hold at the third ``clk_link`` edge after that change (the fourth if the synchronizer misses an edge). The core holds its request to the link until the link halves are held, also when the reset ends sooner, and raises a new one only once they are free again. A reset that comes before then is kept until the request can be raised. The core halves are reset while the core sees them held, and from the request on the core side neither reads nor writes the FIFOs. Both halves leave the hold with empty pointers, the core half first, so no half runs against a pointer that the other has just cleared. With ``clk_link`` stopped the core side stays off the FIFOs, and the readout and the sample path wait, until ``clk_link`` runs again and both halves have been reset. While a FIFO is held, ``link_rx`` drops every byte, and after the release it drops bytes until a header with the frame-start flag. A byte belongs to the hold when the ``clk_link`` edge that samples it at the pins falls in the hold, the edges of entry and release included, and a packet that the hold cuts is dropped. The first packet kept after the release is the first complete one with a valid header and the frame-start flag that finds room in the FIFO. The write side of each FIFO shows itself full while held and in the first cycle after the release, so neither writer can pass a word into a half in reset. The deinterleaver abandons the rest of a packet that it was writing into the FIFO, and ``link_tx`` drops ``sd_valid`` and ``sd_data`` on a ``clk_link`` edge and then discards FIFO entries until one that starts a packet. In a link reset alone the datapath keeps running, so a readout waits while the transmit FIFO is held and continues with its next packet after the release. A link reset during a readout loses at most two packets of the block: the one on the link and the next. A readout that becomes due while the FIFO is held starts after the release.

A datapath reset ends every filter and update job and every readout, clears the frame positions, the correlation and training flags and the Doppler state, and leaves the deinterleaver of every channel unsynchronized. The next sample with the frame-start flag restarts the channel. A channel starts to deliver soft values from the first block whose first frame is filtered, which is the earliest block that begins after its first update with a successful design.

The host keeps ``spi_cs_n`` high for at least 200 ns after ``rst_n`` rises and between transfers, and keeps it low for at least 100 ns after the last rising edge of ``spi_sck``.

In ``test_mode`` the link and SPI logic take ``clk_core`` through clock muxes, the reset synchronizers are bypassed, and the ``spi_cs_n`` clear is blocked, so scan controls every flop.

Crossings
~~~~~~~~~

- Link to core and core to link pass through ``async_fifo``, with Gray pointers and two-flop synchronizers. The receive FIFO stores 8 sample words of 38 bits and the transmit FIFO 16 bytes with a packet-start flag, and each has one more word in its output register. The output register is the only flop that takes the store, and its load follows the synchronized write pointer.
- SPI to core: the address-complete and data-complete flags are levels that ``spi_cs_n`` clears. They pass through ``sync_bit`` into the core, and the address and data that they qualify are held until ``spi_cs_n`` rises.
- Core to SPI: the read-ready flag passes through ``sync_bit`` clocked by ``spi_sck`` during the turnaround byte, and qualifies the held read data. The slave loads the data at the 16th rising edge, so the flag must rise before the 14th. The core raises it about five core cycles after the 8th edge.
- ``bist_start`` passes through ``sync_bit`` into the core. ``test_mode`` and ``scan_en`` are static in functional operation.
- A receive FIFO overflow reaches the core as a request level, which ``link_rx`` holds until the core's acknowledge level comes back through ``sync_bit``. ``csr`` sets ``STATUS.RX_OVERFLOW`` on the rising edge of the synchronized request. Drops during the handshake raise the request again afterwards, so no overflow is lost, even while ``clk_core`` stands still. Only ``rst_n`` clears the request.
- The FIFO hold passes through ``sync_bit`` into the link domain, and the link halves' held state passes back through ``sync_bit`` into the core.

Timing exceptions
~~~~~~~~~~~~~~~~~

The table lists every exception of the three modes' constraints. ``bist`` reads the functional constraints unchanged, so its rows are those of ``func``. ``shift`` has one clock and no exception: every path in it is timed at 25 MHz.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - modes
     - exception
     - reason
   * - func, bist
     - setup false path from each clock through every ``SCD`` pin to the same clock
     - ``scan_en`` is held low in these modes, so every scan flop captures ``D`` and no ``SCD`` value is ever taken. This is the only exception inside one clock, and its proof follows the table.
   * - func, bist
     - 18 ns bound from ``smp_data`` through the chain heads to ``clk_core`` and ``spi_sck``
     - a chain that starts on a core or SPI flop begins with a crossing from a link input. The paths are never captured in these modes, and the bound (10 ns of input delay plus the 8 ns of a crossing) keeps the wire from the pad as short as any other crossing.
   * - func, bist
     - 8 ns bound from ``rst_n`` and ``bist_start``, no hold check
     - both inputs are asynchronous and reach synchronizers only
   * - func, bist
     - 12 ns bound to ``irq``, ``bist_done`` and ``bist_fail``, no hold check
     - status levels that the host polls with no clock of ours
   * - func, bist
     - 8 ns bound each way between ``clk_link`` and ``clk_core``, no hold check
     - asynchronous clocks. The bound holds the bits of a Gray pointer and the FIFO words within one core period of each other at their synchronizers.
   * - func, bist
     - 8 ns bound each way between ``spi_sck`` and ``clk_core``, no hold check
     - asynchronous clocks. The bound lets a held address, data word or read word settle before the synchronized flag that qualifies it.

The setup false path through ``SCD`` rests on three facts:

- ``func.sdc`` sets ``scan_en`` to 0 by case analysis, and ``bist.sdc`` reads ``func.sdc``. On a board ``scan_en`` is tied low (integration notes, Clocks and reset).
- Every scan flop's ``SCE`` is driven from the ``scan_en`` pad through buffers only, with no inverter or gate on the way. The scan check's ``scan enable`` item tests this on the final database (``make own-scan``), and it fails when one flop's ``SCE`` is moved to another net (``runs/16_release.rst``).
- With ``SCE`` low the kit's scan flops capture ``D``, so a value at ``SCD`` never reaches a register.

Hold through ``SCD`` stays checked in every mode. A step of a chain between two clocks falls under the crossing bounds.

Test
----

Scan
~~~~

Every flop is a scan flop. Eight chains, balanced within 5%, run from ``smp_data[7:0]`` to ``sd_data[7:0]``, where a ``test_mode`` multiplexer selects the chain outputs. Chains are stitched by placement and cross between clock trees only through lock-up latches. No chain ends on a synchronizer's first stage. While ``test_mode`` is high, every macro's ``A_MEN``, ``A_BIST_MEN`` and ``A_BIST_EN`` are held low, so shift and capture never write a macro. Clock gates take ``scan_en`` as their test enable. Shift runs ``clk_core`` at 25 MHz.

Memory BIST
~~~~~~~~~~~

A rising edge of the synchronized ``bist_start`` starts a pass. The pass holds the datapath and the link domain in reset for its whole length, and clears the nine sticky fail bits at its start. It then waits for every memory enable to be low, raises ``A_BIST_EN`` of all nine macros with one idle cycle before and after, and runs March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0) with a solid background and then a checkerboard (``64'h5555_5555_5555_5555`` at even addresses, its inverse at odd ones, and their inverses for the 1 writes). That is 20 operations an address, 10,240 cycles for all nine macros in parallel. It lowers ``A_BIST_EN`` in the same way, sets ``bist_done`` and releases the resets. A pass takes at most 16,000 cycles.

Each collar compares its captured read data with the expected word one cycle after capture and keeps a sticky fail bit. ``bist_fail`` is the OR of the nine bits, and the bits are readable in ``BIST_RESULT``. ``bist_done`` stays high until the next pass starts. A pass erases every macro, so the datapath starts again from reset afterwards, and the host must send block starts again. ``bist_start`` is ignored while a pass runs and in ``test_mode``.

Pipelining
----------

- Multipliers take two pipeline stages and the accumulator one.
- The SRAM's clock-to-output is 6.4 to 6.7 ns at the slow corner, so ``A_DOUT`` goes straight into the wrapper's capture register, and the collar comparison happens one cycle later. The macro's clock must not arrive later than its capture register's clock.
- The wrapper registers address, controls and write data, so every unit drives the macro from a flop.
- Register groups with a common enable sit behind ``clock_gate`` instances.
- The Doppler measure registers the clamped excess before it enters the correlation unit's operand multiplexer. The excess scalar issues at least one cycle after the divider's ``div_done``, so the register holds the settled value by then.
- The scheduler registers an update-queue push and writes the entry in the idle cycle after its event, so an update can start one event later than the push.
- The scheduler takes the chosen channel's record into a register in the choice cycle, in which no record changes, and the event cycle works from that register.

RTL freeze
----------

The RTL is frozen at commit ``51eaf87``. A later RTL change needs a reason from a report, a review or a failing test, and names it in its commit.
