Cerise-SYNC specification
=========================

Cerise-SYNC is the TDD timing synchronizer of a 5G NR smart repeater. It
finds the donor cell in two antenna streams, tracks the cell's 10 ms frame and
drives the repeater's eight gain-path and ramp controls (``fe_ctrl``) on the
cell's symbol boundaries. The block is one flat level, ``cerise_sync``, on
sky130hd at 76.8 MHz, with about 38,000 standard cells around seven SRAM
macros. Ports and registers are specified in the interface description; this
document covers function, numerics, clocking and physical plan.

Numerology
----------

The block is designed for 30 kHz subcarrier spacing, the only spacing at which the search
rate and the 256-point FFT fit together.

.. list-table::
   :header-rows: 1

   * - quantity
     - 7.68 Msps
     - 3.84 Msps
     - core cycles
   * - useful symbol
     - 256 samples
     - 128 samples
     - 2,560
   * - symbol with normal cyclic prefix (18 samples)
     - 274
     - 137
     - 2,740
   * - first symbol of a slot (cyclic prefix 22)
     - 278
     - 139
     - 2,780
   * - slot (0.5 ms, 14 symbols)
     - 3,840
     - 1,920
     - 38,400
   * - frame (10 ms, 20 slots, 280 symbols)
     - 76,800
     - 38,400
     - 768,000

The frame counter runs at core_clk, ten core cycles per 7.68 Msps sample.
Symbol ``n`` of the frame (``n`` = 0 to 279, slot ``j = n div 14``, symbol
in slot ``l = n mod 14``) starts at frame count

``B(n) = 38400 j + (l = 0 ? 0 : 2780 + 2740 (l - 1))``

and ``B(280) = 768000`` is written. The 2,048-sample ring holds 267 us. An SSB
spans 4 symbols (143 us) and, for case C, starts in symbols 2 or 8 of a slot,
so all four of its symbols have the normal cyclic prefix. A cell sends up to
eight SSBs per burst, 16,440 core cycles apart within a slot, every 5 to
160 ms.

Data flow
---------

.. code-block:: text

   rx_clk | core_clk
   samples -> FIFO -> gain -> requantize 8 bit -> sample ring (4 x 512x32)
                         \-> half-band /2 -> requantize 4 bit -> delay line
   delay line -> correlator lanes -> combine, threshold -> peak tracker
   peak -> SSB engine: weights, combining, FFT (2 x 256x32), SSS, i_SSB,
           channel estimate, equalize -> soft-bit buffer (256x32) -> AXI
   peak -> frame tracker (lock, loop, NCO, frame counter) -> TDD switch -> fe_ctrl

Ingress
~~~~~~~

The rx_clk side registers the sample port and writes each valid pair of
samples into a dual-clock FIFO of eight words, with Gray-coded pointers and
two-flop synchronizers. A sample that finds the FIFO full is dropped and
counted. The core side pops one word whenever the FIFO is not empty. All
later stages are paced by these words, never by a free-running count.

Each 12-bit component ``x`` of antenna ``a`` is scaled by the 8-bit unsigned
gain ``g_a`` (4 fraction bits, so 16 is unity):

``x_g = sat12((x g_a + 8) >> 4)``

where ``>>`` is an arithmetic shift and ``satN`` saturates to an N-bit two's
complement range. The ring takes ``r = sat8((x_g + 8) >> 4)`` for every
component, packed as ``{ant1 I, ant1 Q, ant0 I, ant0 Q}`` in one 32-bit word.
The ring write index ``n`` counts samples since the core domain left reset.

The half-band decimator uses the taps ``(-1, 0, 9, 16, 9, 0, -1) / 32`` and
produces output ``m`` when input ``n = 2m + 1`` arrives:

``y(m) = sat12((-x(2m+1) + 9 x(2m-1) + 16 x(2m-2) + 9 x(2m-3) - x(2m-5) + 16) >> 5)``

with ``x`` the gained samples (zero before the first sample). ``y(m)`` is
centred on input ``2m - 2``. The search requantizer gives

``q = sat4((y + 2^(s-1)) >> s)`` for ``s`` = SEARCH_SHIFT from 1 to 11, and
``q = sat4(y)`` for ``s`` = 0.

Delay line and correlator array
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The delay line holds the last 128 search samples of both antennas (4-bit I
and Q each, 2,048 bits) and shifts once per 3.84 Msps sample behind a clock
gate. It is cleared by the core reset, so search samples before the first
count as zero in ``C`` and ``E``. For each new sample ``m`` the array
computes, for antenna ``a`` and PSS sequence ``s`` (``N_ID2`` = 0, 1, 2),

``C(a, s, m) = sum over k = 0..127 of q_a(m - 127 + k) conj(c_s(k))``

where ``c_s(k) = sgn(Re p_s(k)) + j sgn(Im p_s(k))``, ``sgn(0) = +1`` (this
sets the signs of ``Im p_s(0)`` and ``Im p_s(64)``, which are exactly zero), and
``p_s`` is the time-domain PSS at 3.84 Msps,

``p_s(k) = sum over n = 0..126 of d_PSS,s(n) exp(j 2 pi (n - 64) k / 128)``.

``d_PSS`` is the sequence of 3GPP TS 38.211, clause 7.4.2.2.1. PSS subcarrier
``n`` is SSB subcarrier ``56 + n`` and baseband frequency index ``n - 64``.
Each product is a sum of ``+-I +-Q`` terms, so a lane needs no multiplier.
``C`` fits 13 bits per component.

The array has LANES lanes (top parameter). Each lane owns a contiguous run
of one antenna's 384 operations, ordered by tap and then by sequence
(operation ``o = 3k + s``), so it reads a window of at most eight delay-line
entries through a small multiplexer. A lane takes at most 19 operations, so
the array finishes every sample in at most 19 core cycles, one cycle less
than the average sample spacing of 20, which absorbs the rx_clk tolerance.

Partial sums pass from lane to lane, one lane per sample. An antenna's ``L``
lanes work on ``L`` correlations at once: in the sample time of sample ``n``
lane ``j`` adds its terms of ``C(n + L - 1 - j)``, reading the entries that
this correlation will need, which are ``L - 1 - j`` places younger. The last
lane therefore completes ``C(n)`` while sample ``n`` is in the line, and each
correlation collects its terms over ``L`` consecutive sample times.

LANES selects one of two modes, and an elaboration check rejects every other
value.

.. list-table::
   :header-rows: 1

   * - LANES
     - mode
     - lanes per antenna ``L``
     - operations per lane
     - SEARCH_CYCLES
   * - 42, 44, 46, 48
     - both antennas every sample
     - LANES / 2
     - runs of ``ceil(384 / L)`` from lane 0, the last lane takes the rest
     - ``ceil(384 / L)``: 19, 18, 17, 16
   * - 21 to 41
     - one antenna at a time, alternating
     - LANES, all on the searched antenna
     - balanced: the first ``384 mod L`` lanes take ``ceil(384 / L)``, the
       others ``floor(384 / L)``
     - ``ceil(384 / L)``: 19 at 21, 13 at 30, 10 at 40 and 41

SEARCH_CYCLES reads exactly the value in the table once a sample has been
searched. LANES of 20 would need 20 operations a lane, all 20 cycles of a
sample, and leave nothing for the rx_clk tolerance, so it is rejected. Odd
values from 43 to 47 are rejected too, because the both-antenna mode splits
the lanes evenly between the antennas. The shipped block has LANES = 42.

Alternating antennas
~~~~~~~~~~~~~~~~~~~~

With LANES from 21 to 41 the array correlates only the searched antenna
``a``, and ``C`` of the other antenna is zero, so ``M_s`` below holds one
term. The energy used in the threshold test is then ``2 E_a``, twice the
searched antenna's own window energy, where ``E_a`` sums antenna ``a``'s
terms of ``E`` below. A weak antenna is thus judged against its own noise
and not against the sum of both.

The threshold test compares ``M_s / E`` with ``t = THRESHOLD / 64``. In
white noise of power ``P_0`` and ``P_1`` in the two antennas' search
samples, ``M_s / E = 2 (P_0 X_0 + P_1 X_1) / (P_0 + P_1)`` with ``X_0`` and
``X_1`` unit exponential variables. With equal noise powers this is
``X_0 + X_1``, whose tail is ``(1 + t) e^-t`` (1.9e-6 at the reset value
``t = 16``). With one antenna's noise dominant it tends to ``2 X``, whose
tail is ``e^(-t/2)`` (3.4e-4 at ``t = 16``), and so is the statistic on a
random signal common to both antennas, such as the donor's own data
symbols, whatever the noise. In the alternating mode the
statistic is ``X_a`` of the searched antenna alone, whatever the other
antenna's noise, with tail ``e^-t``. For equal noise powers the
alternating mode therefore matches the both-antenna false-alarm rate of a
THRESHOLD ``T`` at ``THRESHOLD' = 64 (t - ln(1 + t))``, about 843 for 1,024.

Antenna 0 is searched after the core reset. The searched antenna toggles in
two ways.

- While the frame tracker searches (not locked), a dwell count counts the
  samples that enter the delay line, whether SEARCH_EN is set or not. When
  it reaches 622,592 (162.1 ms at 3.84 Msps) the antenna toggles and the
  count restarts from zero. The dwell is longer than the longest SSB period
  (160 ms) plus a whole burst (2 ms), so every antenna sees at least one
  whole burst in each dwell, and because it is no multiple of 5 ms, the
  bursts move 2.1 ms against the toggles from one dwell to the next.
- While locked, the antenna toggles in the core cycle in which the
  half-frame index advances (at a crossing of 0 or 384,000, not at its load
  by LOCK) into a due half frame (``h mod P`` equal to the burst phase
  ``mod P``, as in the frame tracker below). Each burst is therefore searched
  on the other antenna from the one before.

The dwell count clears on the core reset, in the LOCK cycle and whenever
lock ends (loss of lock, UNLOCK or the cfg reset), so each antenna is kept
for at least 162.1 ms in search. In a cycle where LOCK acts, the count
clears and no toggle happens. In a cycle where lock ends, no locked toggle
happens, and a sample that enters the delay line in that cycle does not
count toward the next dwell, which starts with the next sample.

A toggle takes effect for the first sample that enters the delay line after
the toggle's core cycle. A sample that enters in that cycle belongs to the
old antenna. Because every lane then switches at once, the correlations of
the first ``LANES - 1`` samples that enter after the toggle collect terms of
both antennas. They are forced to zero, so no candidate can come from them. The
peak trackers keep their state across a toggle. A confirmed peak reports
the antenna that was searched when its sample entered (PEAK_POS[22]), and
STATUS[5] shows the antenna searched now. Both read 0 with LANES of 42
to 48.

While locked, the blanked samples lie at the start of a due half frame. The
first SSB of a burst starts at least two symbols (276 samples, 5,520 counts)
into its half frame once firmware has aligned the frame count with the
donor's frames, far beyond the at most 40 blanked samples (800 counts).
Firmware must keep EXPECTED_POS at least ``20 LANES + 180`` counts in the
alternating mode, so that the locked beam never falls among them.

The SSB engine is the same in both modes. Its combining weights come from
the ring's samples of both antennas at the peak, so a beam found on one
antenna is still decoded from both. MISS_LIMIT should be 2 or more in the
alternating mode, since a beam that is strong on one antenna only can be
missed in every second burst.

Combining, threshold and peak tracker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each sample the combiner forms

``M_s(m) = sum over a of (Re C(a,s,m))^2 + (Im C(a,s,m))^2``  (27 bits)

and the window energy

``E(m) = sum over a, k = 0..127 of q_a,I(m-k)^2 + q_a,Q(m-k)^2``  (16 bits).

Sample ``m`` is a candidate of sequence ``s`` when
``64 M_s(m) > THRESHOLD E(m)``, with ``2 E_a(m)`` in place of ``E(m)`` in
the alternating mode. The peak tracker runs one tracker for each
sequence, so a stronger neighbour with another ``N_ID2`` never hides the
donor. Each keeps its largest candidate. A later candidate of that sequence
replaces it only when its ``M_s`` is strictly larger, and is otherwise
dropped. A tracker confirms its candidate ``m`` as a peak when samples
``m + 1`` to ``m + PEAK_WINDOW`` have passed with no larger candidate of that
sequence, and then waits for a candidate after sample ``m + PEAK_WINDOW``.
A candidate held when PEAK_WINDOW changes is confirmed at sample
``m + PEAK_WINDOW`` of the new value, or at the next sample if that one has
already passed.
Peaks confirmed at the same sample are reported one per cycle, lowest
``N_ID2`` first. A confirmed peak carries:

- ``N_ID2 = s`` and the metric ``M_s``,
- its frame position, the frame count of the core cycle in which sample ``m``
  entered the delay line,
- its ring start ``P0 = 2m - 256`` in ring write index units, which is
  even: the first useful sample of the PSS symbol at 7.68 Msps, or the index
  one either side of it when that sample is odd. SSB symbol ``l`` (0 to 3)
  then starts at ``P0 + 274 l``.

SSB engine
~~~~~~~~~~

The engine starts on a confirmed peak when ENGINE_EN is set, it is idle, the
soft-bit buffer is released and, with ENGINE_FILTER set, the peak's ``N_ID2``
equals ENGINE_NID2 and its frame position lies in the engine window. A peak
that would start the engine while the buffer is still held is counted as
skipped and raises SSB_SKIPPED.

A tracker can confirm a weaker echo of the donor's own PSS before its true
peak arrives. The window that holds only the cyclic prefix, 128 search
samples before the true peak, matches the tail of the same sequence, and
windows that overlap the PSS in part match the other two sequences. All such
windows end within 137 search samples before the true peak. The engine
therefore restarts a run that has not yet read all of symbol 2 on a
confirmed peak that passes the start rules, comes no more than 140 search
samples after the run's peak (``0 <= P0' - P0 <= 280`` mod ``2^24``) and
has an ``M_s`` more than eight times the run's. The restarted run takes the
new peak's ``N_ID2``, frame position, ``P0``, metric and SOFT_SHIFT, lets
the ring reads in flight return unused and begins again with the weights.
It compares later peaks with the new metric, so restarts can follow one
another. A ring overrun in the same cycle abandons the run instead. A peak
that neither starts nor restarts a busy engine is counted and ignored.

The reference model's study of 2,400 clean donors (Reference model,
Start-rule study) sets both numbers. The earliest such peak came 128 search
samples before the true one, so 140 leaves 12 samples. A peak reaches the
engine 5 ring samples after its confirming sample, so with PEAK_WINDOW 127
a restart 140 search samples on arrives about 9 ring samples (90 core
cycles) before the run has loaded symbol 2. The RTL takes restarts until
the combiner's last output of symbol 2, and the drain delays the first
weight read by up to 5 core cycles.

The true peak was at least 13.7 times as large as any earlier one in the
study's random draw. A sweep over antenna phase finds less: 11.4 at GAIN 48
and a block RMS of 400 LSB, 1.5 dB above the factor of eight, and 12.9 at
GAIN 16 and 800 LSB. Near the input's full scale (a gained block RMS of
1,700 LSB and more) a peak of another ``N_ID2`` 2 search samples ahead can
reach a fifth of the donor's, and 1 to 3 of 288 runs then decode that
sequence.

Any admitted peak that meets the rule takes the run, whatever its cell. A
second cell of another ``N_ID2`` up to 3 dB stronger, a few samples behind
the first, stays below the factor except with clipped search samples (at
most 9.0 times), and one 10 dB stronger takes the run. Firmware keeps the
donor once it is decoded with ENGINE_FILTER and the engine window.

The restart reaches only early peaks within 140 search samples. The
threshold statistic on the donor's own signal, which is common to both
antennas, is ``2 X`` with a tail of ``e^(-t/2)`` in the both-antenna mode
(Alternating antennas), so data symbols sent before the block can give
peaks further ahead that start the run. The block's own symbol before the
PSS is empty.

Each run takes these steps in order.

1. Combining weights. For both antennas,
   ``w_a = sum over k = 0..255 of r_a(P0 + k) conj(c7(k))``, where ``c7`` is
   the sign-quantized PSS of the peak's ``N_ID2`` at 7.68 Msps
   (``exp(j 2 pi (n - 64) k / 256)``). The smallest shift ``h`` from 0 to 10
   that brings all four components into -128 to 127 is applied to all of
   them: ``v_a = w_a >> h``.
2. Symbol 2 is read from the ring, combined as
   ``z = sat16((conj(v_0) r_0 + conj(v_1) r_1) >> 2)`` per component, written
   in bit-reversed order into FFT buffer 0, and transformed.
3. SSS search over the 336 ``N_ID1`` hypotheses on the FFT of symbol 2.
4. ``i_SSB`` detection on the DMRS of symbol 2, then equalization of symbol
   2's PBCH resource elements while it is still in the buffer.
5. Symbol 1, then symbol 3: combine, transform, estimate the channel and
   equalize.

The engine holds its results (cell identity, ``i_SSB``, metrics, and the
frame position, ``N_ID2`` and ``P0`` of the run's peak) with the soft bits
until firmware writes SOFTBIT_RELEASE. This ties the soft bits to the peak that
produced them.

Ring indices are 24 bits and wrap. Before each read the engine forms
``d = (n_write - index) mod 2^24``. A sample with ``d`` from 1 to 2,048 is
read, one with ``d`` of 0 or of ``2^24 - 2047`` or more is not yet written
and is waited for, and any other is overwritten: the engine abandons the run, counts
a ring overrun and raises SSB_OVERRUN.

The deadlines count from the write of ring index ``P0`` of the peak that
the run uses last. A restart reaches the engine no later than a start on
that peak would, so the deadlines hold after any restart. Symbol 2's last
sample is written at about 8,050 cycles, and the FFT (2,104) and the SSS
search (21 passes of 127 bins, 3,150 cycles with ranking) end near 13,300.
The eight ``i_SSB`` hypotheses then run one after another, each entering the
Gold sequence through its linear 1,600-step jump rather than a run-in, which
takes about 760 cycles. Symbol 1's read starts near 14,500 cycles. It must
start before index ``P0 + 2322`` is written (23,220 cycles), and symbol 3's
before ``P0 + 2870`` (28,700). A run ends about 23,000 cycles (300 us) after
``P0`` is written.

FFT
~~~

The 256-point radix-2 decimation-in-time FFT runs out of place between the
two buffers, one butterfly every two cycles (two reads from one macro and
two writes to the other). A stage takes 256 cycles of reads and 7 more while
the butterfly pipeline drains, so a transform takes 2,104 cycles.
Samples are 16-bit I and Q in one word (I in bits 31:16). Stage ``t`` (1 to
8) has span ``h = 2^(t-1)``. For top index ``a = 2hg + j`` and bottom
``b = a + h`` it uses twiddle ``W_k = (wr_k, wi_k)`` with ``k = j 128 / h``,
``wr_k = round(32767 cos(2 pi k / 256))`` and
``wi_k = round(-32767 sin(2 pi k / 256))`` (halves away from zero):

``t_r = (B_r wr - B_i wi + 2^14) >> 15``,
``t_i = (B_r wi + B_i wr + 2^14) >> 15``,

``A' = sat16((A + t + 1) >> 1)``, ``B' = sat16((A - t + 1) >> 1)``
per component, where ``t`` keeps its full 17-bit width and is never
saturated. The result is the DFT divided by 256, in natural order. SSB
subcarrier ``sc`` (0 to 239) is in bin ``(sc - 120) mod 256``.

SSS search
~~~~~~~~~~

For each hypothesis ``N_ID1`` (0 to 335), with ``N_ID2`` from the peak,

``A = sum over n = 0..126 of d_SSS(n) X(bin(56 + n))``

with ``d_SSS`` from 3GPP TS 38.211, clause 7.4.2.3.1. The metric is
``|Re A| + |Im A|``. The largest wins, the lowest ``N_ID1`` on a tie, and
``N_ID = 3 N_ID1 + N_ID2``. At least 16 hypotheses run in parallel, so the
search takes 21 passes over the 127 subcarriers.

PBCH DMRS, i_SSB and channel estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The DMRS follows 3GPP TS 38.211, clauses 7.4.1.4.1 and 7.4.3.1.3, with
``L_max = 8``, so ``c_init = 2^11 (i + 1)(floor(N_ID / 4) + 1) + 2^6 (i + 1) +
(N_ID mod 4)`` for SSB index ``i``. The unscaled symbols are used,
``rt(m) = (1 - 2c(2m)) + j(1 - 2c(2m + 1))``. With ``v = N_ID mod 4`` the
DMRS of symbol 1 sit at ``k = v, v+4, ..., v+236`` (``m`` = 0 to 59), of
symbol 2 at ``k = v .. v+44`` and ``192+v .. 236+v`` in steps of 4
(``m`` = 60 to 83), and of symbol 3 as in symbol 1 (``m`` = 84 to 143).

``i_SSB`` is the ``i`` (0 to 7) that maximizes
``|Re D_lo| + |Im D_lo| + |Re D_hi| + |Im D_hi|``, the lowest on a tie, with

``D_lo = sum over m = 60..71 of X(bin(k_m)) conj(rt_i(m))`` (subcarriers 0 to 47) and

``D_hi = sum over m = 72..83 of X(bin(k_m)) conj(rt_i(m))`` (subcarriers 192 to 239).

The two edges are summed apart because ``P0`` is even. A block whose first
useful sample is odd is read one sample early or late, which turns
subcarrier ``k`` by ``2 pi k / 256``, about 4.7 rad between the centres of
the two edges, and would cancel much of a single sum over both.

Each group of four subcarriers ``4g .. 4g+3`` holds one DMRS. Its estimate
``H_g = X(bin(k_m)) conj(rt(m))`` serves the group's three data elements.

Equalization and soft bits
~~~~~~~~~~~~~~~~~~~~~~~~~~

For a PBCH data element ``X``, ``u = X conj(H_g)`` and the two soft bits are
``sat8(Re u >> SOFT_SHIFT)`` and ``sat8(Im u >> SOFT_SHIFT)``. A positive
value favours bit 0. Data elements are numbered ``e`` = 0 to 431 with the
subcarrier running fastest, symbol by symbol (symbol 1: 180, symbol 2 on
subcarriers 0 to 47 and 192 to 239: 72, symbol 3: 180), as 3GPP TS 38.211,
clause 7.3.3.3, maps them. Soft bit ``2e`` is the real part and ``2e + 1``
the imaginary part. Soft bit ``b`` is byte ``b mod 4`` (bits
``8(b mod 4) + 7 .. 8(b mod 4)``) of word ``b div 4``, 216 words in all.

Frame tracker
~~~~~~~~~~~~~

The frame count ``f`` (0 to 767,999) advances each core cycle by a step of
0, 1 or 2. The step is 1 unless the NCO's carry or a pending phase correction
adds or drops one count. The raw count ``f + step`` wraps by subtracting
768,000 when it reaches 768,000.

The NCO adds the signed 32-bit frequency word to a 32-bit phase accumulator
every cycle. An overflow past ``2^32`` adds a count and an underflow below
zero drops one. A pending phase correction applies one count per cycle in
cycles with no NCO carry. The accumulate-and-correct step closes in one cycle.

The tracker has two states. While searching it only reports peaks and
``fe_ctrl`` shows SAFE_STATE. Firmware decodes the PBCH of one beam and then
writes FRAME_OFFSET, LOCK_CFG and EXPECTED_POS and issues the lock command.
In the lock cycle the frame count becomes
``(f + 1 + FRAME_OFFSET) mod 768000``, so an offset of 0 leaves it
undisturbed. In the same cycle the half-frame index becomes LOCK_CFG's
index plus one when the new count is 384,000 or more, the phase accumulator
and the pending correction clear and the miss count clears. LOCK_CFG
therefore gives the index of the first half of the frame, and firmware need
not know the exact cycle in which the command acts. The half-frame index advances at every crossing of 0 and 384,000, also
during the alignment walk.

Once locked, a burst is due in half frame ``h`` when ``h mod P`` equals the
programmed phase ``mod P``, ``P`` being the SSB period in half frames. In a
due half frame the expected frame position is ``X = EXPECTED_POS + 384000``
for the second half frame and ``EXPECTED_POS`` for the first. A peak steers
the loop only when it has the locked ``N_ID2``, falls in a due half frame and
lies within 180 counts (one cyclic prefix) of ``X``, and only the first such
peak of a half frame steers, so an echo cannot pull the loop twice. Its error
``e = position - X`` updates the loop once:

``freq = sat32(freq - (e << KI_SHIFT))`` and ``pending = -(e >> KP_SHIFT)``

Every other peak that arrives while locked is counted in OTHER_PEAKS and
never steers the loop. When
the frame count crosses ``X + 16384`` in a due half frame that had no
steering peak, the miss count rises. A half frame counts only if its window
start ``X - 180`` was crossed while locked and after the alignment walk, so a
burst that came just before the lock command is not taken as a miss. At MISS_LIMIT misses (0 counts as 1)
lock is dropped, ``fe_ctrl`` returns to SAFE_STATE and LOCK_LOST is raised.
A steering peak clears the miss count.

Events and the crossing rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Because the step is sometimes 0 or 2, no event is detected by equality. The
tracker keeps the current symbol ``S`` and its end ``B(S+1)``, which is
768,000 for symbol 279. An event at position ``T`` fires in the cycle whose
previous count ``f`` and raw count ``f + step`` (before the wrap subtraction)
satisfy ``f < T <= f + step``. An event at frame position 0 is therefore
taken as 768,000 and is never lost at the wrap, and a skipped or repeated
count neither loses nor doubles an event. After the lock cycle's jump the
tracker finds the symbol of the new count by a walk of at most 280 cycles,
during which no events fire. The walk compares the present count in every
cycle and ends only when ``B(S) <= f < B(S+1)`` holds for the count of that
cycle, so a jump that lands just before a boundary still ends in the right
symbol.

TDD switch
~~~~~~~~~~

The pattern holds a 2-bit code for each of the 280 symbols. Output ``i`` has
a lead ``L_i`` (0 to 2,700 core cycles) and a truth table ``TT_i`` of four
bits, one per code. Its event for symbol ``S + 1`` is at ``B(S+1) - L_i``,
and at that event ``fe_ctrl[i]`` takes ``TT_i[code(S + 1)]`` (symbol 0 after
symbol 279). The pin changes exactly three core cycles after the clock edge
at which the frame count reaches or passes the event position, and
``fe_ctrl`` is driven straight from registers. The first event of each output
after the lock command sets its first pattern value. Until then, and
whenever the tracker is not locked, the output shows its SAFE_STATE bit.
LOCK and the end of lock reach ``fe_ctrl`` three core cycles after the
edge at which they change the tracker's lock state, the same delay that an
event has from its count update. An event that fired in the two cycles
before the end of lock or a LOCK therefore still shows for one or two
cycles, and then SAFE_STATE.

Each output fires at most once for each boundary. A pending bit for each
output is set when the symbol advances and cleared when its event fires, and
the event fires at the first count update that reaches or passes the event
position while the bit is set. The switch is armed two core cycles after the
alignment walk's last step, so no step of the walk is taken for a boundary. A LEAD_i write therefore never loses or
doubles an event. It acts as follows, where ``d = B(S+1) - f`` is the
distance that the count still has to the boundary ahead once the new lead is
in force.

.. list-table::
   :header-rows: 1

   * - LEAD_i write while locked
     - outcome for the boundary ahead
   * - raised to ``L >= d`` before that boundary's event has fired
     - the event fires late, at once: ``fe_ctrl[i]`` takes
       ``TT_i[code(S+1)]`` two core cycles after the cfg_clk edge at which
       the write is accepted
   * - raised or lowered, new position still ahead of the count
     - the event fires at the new position, three cycles after the count
       reaches it
   * - lowered after the event has fired
     - no second event; the next event is at ``B(S+2) - L``
   * - in the cycle of the event, or within three core cycles of the
       boundary
     - one event for that boundary, by the old lead or late by the new one,
       and one for the next boundary
   * - before the first event after the lock command
     - as for the first event itself: the switch is armed after the
       alignment walk, and an output whose event position the count has
       already passed by then takes its first value at the next boundary's
       event

Resets
------

Each domain has its own active-low reset port and synchronizer. In the core
and cfg domains the synchronized reset acts synchronously on its own clock,
so assertion and release are timed across the 2:1 paths. The rx domain
resets asynchronously and releases synchronously. In test_mode the
synchronizers are bypassed and each domain's reset follows its port.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - rx
     - The FIFO's write side clears. The rx reset is synchronized into the core
       domain and clears the read side, so both pointers restart together.
       Words still in the FIFO when the reset begins are discarded, and
       samples during the reset are dropped and not counted. Search and
       tracking continue on an empty stream.
   * - core
     - Every core register clears: frame count 0, tracker searching, engine
       idle, ring index 0, soft-bit buffer released, ``fe_ctrl`` = 0. The
       core reset is synchronized into the rx domain and clears the FIFO's
       write side. The AXI port stays up. Soft-bit reads and command writes
       complete with SLVERR, and a read in flight completes with SLVERR.
       CORE_IN_RESET is held for two core cycles, so the cfg domain sees a
       core reset of any length, and it still reads 1 at the first cfg edge
       after the reset ends. Status reads return reset values, except that the
       core may have run for one cycle by that edge.
   * - cfg
     - Every cfg register returns to its reset value, IRQ_STATUS clears and
       the AXI ready outputs stay low. Fields that show core state (status,
       counters, NCO_FREQ's present word, frame position) keep it. The core sees the cfg reset as a timed level: it drops lock,
       so ``fe_ctrl`` shows SAFE_STATE, whose reset value is 0, until firmware
       has rewritten the configuration and issued the lock command again. The
       soft-bit buffer is released. Search continues with reset settings.
       An SSB engine run in progress when the cfg reset comes finishes and
       holds its results (SOFTBITS_HELD, SSB_DONE and SSB_ID valid), and
       every accepted peak is skipped until the release, so firmware ends
       its set-up after a cfg reset with SOFTBIT_RELEASE.
       A pending B or R response, or a waiting soft-bit read, is dropped
       without a handshake, although the access may already have acted in
       the core. The AXI master must be reset with the cfg domain.

Events from the core to the cfg domain are levels or are held for a full
cfg_clk cycle, and a cfg write acts exactly once in the core domain.

Modes
-----

``func`` runs the three clocks with ``scan_en`` = 0 and ``test_mode`` = 0.
``shift`` runs every clock port at 50 ns (20 MHz) with ``scan_en`` = 1 and
``test_mode`` = 1. Full scan uses the kit's scan flops in 16 chains that
never cross a clock domain (13 on core_clk, 2 on cfg_clk, 1 on rx_clk), so no
lockup latch is needed. Clock gates are ``sdlclkp`` cells with their test
enable on ``scan_en``. No chain ends on a synchronizer's first stage.
The layout also holds spare scan flops (Spare cells, in
the Floorplan section), which stay tied and off the chains until an ECO
uses one; the ECO's chain list then holds it.

Floorplan
---------

Utilization is the area of standard cells, taps and macros over the core
area, at the start of placement with the scan flops in. The first synthesis
at LANES = 42 gave 40,262 cells, and the frozen RTL gives 40,755. With scan
flops and taps the cells take 0.623 mm2 and the macros 1.710 mm2, so 48%
gives a core of 4.861 mm2. The core is fixed at 2,687.32 x 1,808.80 um (aspect
1.486) inside a die of 2,747.68 x 1,890.48 um. The width is set by the south row of macros and the height by
48%.

.. list-table::
   :header-rows: 1

   * - row
     - macros from the west, with orientation
     - length (um)
   * - north, top edge on the core edge
     - ring bank 1 (MY), 60 um channel, ring bank 2 (R0), 20 um gap, ring
       bank 3 (MY)
     - 2,129.3
   * - south, bottom edge on the core edge
     - ring bank 0 (R180), 60 um channel, FFT buffer 0 (MX), 20 um gap, FFT
       buffer 1 (R180), 60 um channel, soft-bit buffer (MX)
     - 2,262.4

Every macro faces its port-0 pins towards the band of logic between the rows
(973 um tall) or into a 60 um channel that it shares with a neighbour, and
its port-1 ties into a 20 um gap. The macro edges that face the band lie
0.8 um above a multiple of 6.9 um, which keeps the router's met2 tracks free
at the channel mouths. Soft blockages over the channels keep logic out of
them, and a 5 um halo surrounds every macro. The band follows the data flow:
FIFO and ingress at the west pins, the ring control between the ring banks,
the delay line and lanes in the middle, the peak and frame trackers towards
the east pins, and the FFT and PBCH logic over the three south-east buffers.

Three kinds of placement region hold registers that the placer would spread
at this density. The read-capture registers of every SRAM sit in strips
along its port-0 edge, within 80 um of routing of their ``dout0`` pins
(DR-9). The butterfly operands sit in a bound within 150 um of the FFT
buffers, and the NCO registers in a 120 um bound.

.. list-table::
   :header-rows: 1

   * - pins
     - side
     - place
   * - ``sample_*``, ``rx_clk``, ``rx_rst_n``
     - west
     - 489 to 1,424 um, facing the ingress
   * - ``s_axi_*``, ``irq``, ``cfg_clk``, ``cfg_rst_n``
     - north
     - 2,175 to 2,737 um, east of ring bank 3
   * - ``fe_ctrl``
     - east
     - 489 to 1,424 um
   * - ``core_rst_n``, ``test_mode``, ``scan_*``
     - south
     - 2,308 to 2,737 um, east of the soft-bit buffer
   * - ``core_clk``
     - south
     - 1,263 um, in the 20 um gap between the FFT buffers

The table gives the range that each group may use. The south row leaves the
core edge free only east of the soft-bit buffer, except for the gaps between
the macros. core_clk enters through the gap between the FFT buffers, near
the middle of the edge, and the tree's two roots stand on the first row
above the gap.

Signals route on met1 to met4. The grid has met1 followpins, met4 straps of
1.6 um at a 27.14 um pitch over the band and channels, stopping at a halo
around each macro, and met5 straps of 1.6 um at a 27.2 um pitch across the
whole core, macros included. Via4 joins met5 to each macro's met4 supply
rails, and a 5 um core ring on met5 carries the block's power pins on all
four sides. Each SRAM counts 6 mW for the static drop.

Spare cells
~~~~~~~~~~~

The layout carries spare cells, so that a fault found after tape-out can be
mended by a metal-only ECO, which keeps the base layers.

Spares come in groups of a fixed mix, one tie cell to each group:

.. list-table::
   :header-rows: 1

   * - cell
     - a group
     - area (um2)
     - for
   * - ``nand2_2``
     - 2
     - 12.51
     - any gate, with the inverters
   * - ``nor2_2``
     - 2
     - 12.51
     - any gate, with the inverters
   * - ``inv_2``
     - 2
     - 7.51
     - polarity, a short delay
   * - ``mux2_1``
     - 1
     - 11.26
     - a select or a register's hold
   * - ``a21o_1``
     - 1
     - 7.51
     - an enable merged into a register's input
   * - ``buf_4``
     - 1
     - 7.51
     - a long net or a hold fix
   * - ``sdfrtp_1``
     - 1
     - 31.28
     - a register, scan and reset pins included
   * - ``conb_1`` (tie)
     - 1
     - 3.75
     - the tie-offs
   * - group
     - 11
     - 93.84
     -

Reach sets the count. Every standard cell is to have a complete group
within 150 um, measured from the cell to the group's farthest member, and
the cells of the register file and AXI slave (``u_regs``), the crossing of
commands into the core (``u_commands``), the frame tracker (``u_tracker``),
the TDD switch (``u_tdd``) and the core status (``u_status``), where an ECO
is most likely, within 105 um. Tie cells and antenna diodes are left out of
the reach, since they hold no function that an ECO could change, and so are
the cells in the 20 um gaps between macros (the macros' port-1 ties and the
odd buffer at a pin), since no group fits there; their distances are
reported. A triangular lattice of covering radius r places
one group per lattice cell of 2.6 r\ :sup:`2`; at r = 135 um and about
3.1 mm2 of standard-cell area (band, east corners, channels and the macros'
edges) that is some 65 groups. The lattice misses cells at the core's edges
and in the channels, the five units need a closer spacing, and a group's
cells spread around its site when legalized, so that more groups are needed
for the reach to the farthest cell; on the 1.3 placement these add some 45
groups, for 112 in all, and on release 1.6's placement, with the reach on
the legal places below, 146. At 10 spare cells a group that is 1,460 cells,
2.9% of the 50,986 other standard cells of the routed layout (taps and fill
left out), above the 1 to 2% aimed at, or 3.6% of the 40,856 that
synthesis gives, since the reach binds; and 13,700 um2 with the tie cells,
0.28% of the core area. Utilization at the start of placement stays at
48.1%, since the spares come after global placement; with them it is
48.4%. A group holds one flop, and the five units' denser groups give an
ECO there several within reach. The reach is judged on the routed layout
by ``make spare-check``, which fails above 150 or 105 um; a cell that the
tree or the repairs add belongs to no unit there, since units go by
instance name.

Placement. The detailed-placement stage places the groups on the global
placement, once the port, SRAM-input and repair buffers are in and before
the first legalization. A site must lie 10 um clear of every macro's halo
and of the core's edge, in a 20 um bin whose cells leave room for the group
at 60% density. Sites go first near each lattice point that owns 20 cells
or more or lies in the standard-cell area, where later stages may still add
cells; then, for the farthest cell beyond 140 um, to the clear site within
140 um of it that serves the most uncovered cells, until none is left; and
then the same for the five units at 90 um. Reach is then measured on the
legal places, exactly, and a served cell beyond 132 um (98 um in the five
units) gets another group at the clear site that serves the most such
cells, in up to three rounds of legalization. The 18 um left to the 150 um
reach is for the cells that the tree and timing repairs add later; with
8 um left, a repair inverter at the core's east edge ended 156 um from a
group in release 1.5's first layout (run 38). Each group is laid out in rows
24 um wide, largest cells first, and legalized with the rest; a group on
one of the placement regions joins the region's group, since the legalizer
moves cells of no group out of a region. A group whose cells end up
more than 40 um from its middle stops the flow.

Names. A group is ``spare_g<NNN>``, numbered by site from south to north,
then the groups added on the legal places in their order. Its cells
are ``spare_g<NNN>_<cell><k>`` (``spare_g007_nand21``), its tie cell
``spare_g<NNN>_tie`` and its tie net ``spare_g<NNN>_lo``.

Tie-offs. The tie cell's LO output holds every input of its group low, the
flop's D, SCD, SCE, CLK and RESET_B included, and its HI output stays open.
Every output stays open. With RESET_B low a spare flop holds Q at 0, so no
spare toggles and every four-state check sees a known value; with CLK tied,
no spare flop is a clock sink.

Holding them. The spare gates, the tie cells and the tie nets may not be
touched by repair. The spare flops are left free, since the tree builder
stops on a flop that may not be touched; unclocked and unread, they lie on no
timed path, so no repair reaches them. After legalization every spare is
fixed in place, so no later legalization moves one. Each stage from then
on counts the spares by cell and stops on a missing, extra or resized one.

What a metal-only ECO may change. The base layers (wells, diffusion, tap,
poly, implants, licon1 and li1, where the cells' pins lie) stay. The ECO may
change mcon, met1, via, met2, via2, met3, via3 and met4, and of those never
the power grid's shapes (met1 followpins, met4 straps, the macros' rails).
met5 and via4 carry power only and stay. Signals stay on met1 to met4.

A spare flop in an ECO. Its inputs leave the tie net one at a time:

- CLK joins the leaf net of the wanted clock nearest to it, the output of a
  leaf buffer or of a clock-gate copy, on one of that leaf's own metal
  segments. The wire is the load: 60 um of met3 adds some 13 fF, a sixth
  of a 20-sink leaf's load. An ECO takes a spare flop within 60 um of a
  segment of the wanted leaf, or another group's, and its sign-off shows
  the leaf's clock pin slew and skew.
- On core_clk and cfg_clk, whose registers reset synchronously, RESET_B
  moves to the group's HI output and a reset is built into D with the
  group's gates. On rx_clk, whose registers reset asynchronously, RESET_B
  takes the output of the rx reset synchronizer in the sample FIFO, as the
  other rx registers do.
- For scan, the spare goes between two neighbouring flops of a chain on its
  clock: it takes the first one's Q on SCD, and the second one's SCD moves
  to the spare's Q. SCE joins the nearest segment of the scan enable's tree.
  The chain list gains the flop, and the scan shift check runs on it.
- D and the other inputs take the ECO's logic; the spare gates used for it
  leave their tie net the same way.

Spares that an ECO does not use stay tied.

What the spares are for. A group holds one register with its enable and
reset, or a few gates, so the spares serve fixes of that size: a wrong
constant, a missing term in a decode, an inverted polarity, a register or
two. A fix the size of release 1.2's (478 cells in its cones, 32
multiplexers for the byte merge alone) needs new base layers. A metal-only
ECO cannot add antenna diodes either; its router repairs an antenna by
rising to a higher layer next to the gate input, and the ECO's sign-off
reads the antennas.

The count follows from the reach on the placement. Release 1.4's fix showed where a group
ends: a register, a multiplexer and an a21o for each of the eight outputs
is one group an output, and only five groups lie within 130 um of the TDD
switch's event registers. Eight would take a lattice some 80 um apart over
the switch, and the same density wherever a bus-wide fault could lie is
several hundred groups. Two registers, multiplexers and a21o cells a group
(50 um2 more a group, 0.15% of the core for 146 groups) would give the five groups
ten sets, but the fix would still have failed: the freed compares'
single-strength drivers reached 1.07 ns of slew at the nearest group, 86 um
away, against the 0.75 ns limit. A fix of that width is served by freed
logic, as in release 1.4, or by a functional ECO with new cells on the base
layers. The spare flops remain untried in an ECO (R7-5), so their clock,
reset and scan hook-up above stands as planned, not as shown.

Clocking
--------

core_clk enters at the south edge, in the 20 um gap between the FFT
buffers, and feeds about
11,300 registers and the seven macros' ``clk0`` pins. Two buf_16 roots
above the gap drive a trunk of clkinv_16, whose taps drive the leaf cells,
which are the clock gate copies of up to 10 registers each and clkbuf_8 or
clkbuf_16 leaf buffers of up to 32. cfg_clk gets its own tree of the same
kind, balanced to the mean latency of core_clk's registers so that the 2:1
paths see the two clocks as one. rx_clk's tree serves the FIFO's write side
and the sample registers at the west pins.

Clocks stop where nothing changes. Each SRAM's ``clk0`` passes a clock gate
in its wrapper, enabled by the chip select of the cycle and of the cycle
before, so the macro sees its accesses and the unselected edge after each.
The SSB engine, the FFT, the SSS search and the PBCH unit each have one gate
that runs while the unit has work and for four edges after, and the register
file's configuration registers have one that runs on a write or a reset.
The correlator keeps its gates on the delay line and the lane accumulators.
:doc:`power` lists every gate with its enable.

The tree stage builds these two trees itself (:doc:`skew_schedule`, Tree
top), four times, with gate copies of 8 or 10 registers and leaves of 24 or
32, and keeps the one whose latest core_clk register is earliest. rx_clk's
tree comes from the tree builder. Every group of the skew schedule is
planned at zero offset, and each gate copy stands at the depth of a leaf
buffer, so the registers behind the gates end with the rest of the tree.
