Reference model
===============

The reference model is a Python 3 program, with NumPy as its only
dependency, that computes what ``cerise_sync`` must produce from a sample
stream. It follows the fixed-point chain of the specification bit for bit,
from the gain stage to the soft-bit words, so the RTL and the testbench can
compare their results with it exactly. The RTL's twiddle ROM is generated
from it, and its other tables can be checked against the dump described
below.

Modules
-------

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``model/sequences.py``
     - PSS, SSS, the Gold sequence and the PBCH DMRS of 3GPP TS 38.211
       (clauses 7.4.2.2.1, 7.4.2.3.1, 5.2.1, 7.4.1.4.1 and 7.4.3.1.3), the
       SSB map, the sign-quantized PSS references ``c_s`` and ``c7``, and
       the FFT twiddles
   * - ``model/chain.py``
     - gain, ring and search requantizers, half-band decimator, correlation,
       ``M_s`` and ``E``, the searched antenna with LANES of 21 to 41,
       candidates and the three peak trackers, the engine's start and
       restart rule, and the SSB engine: weights, combining, FFT, SSS
       search, ``i_SSB``, channel estimate, equalization and soft-bit words
   * - ``model/tdd.py``
     - frame count with steps of 0, 1 and 2, ``B(n)``, the crossing rule,
       the NCO step and loop update, and the ``fe_ctrl`` events of each
       output with its lead and truth table
   * - ``model/signal.py``
     - SSB transmitter at 7.68 Msps and a two-antenna channel
   * - ``model/gen_cases.py``
     - writes the test cases in ``tests/cases``
   * - ``model/gen_lanes.py``
     - writes the cases of the lane testbench in ``tests/cases/lanes``
   * - ``model/run_stream.py``
     - runs the chain on any stream file
   * - ``model/selftest.py``
     - checks of the model itself
   * - ``model/study_start.py``
     - the study of the start rule and the ``i_SSB`` metric on random
       donors, which sets the restart rule's ``R`` and ``S``

Running it
----------

All commands run from the repository root. The study takes about two
minutes on four worker processes, the others a few seconds.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``python3 -m model.selftest``
     - runs every check and exits with 1 on a failure
   * - ``python3 -m model.gen_cases``
     - regenerates ``tests/cases`` and prints each case's peaks, engine
       results and bit errors
   * - ``python3 -m model.run_stream STREAM --settings FILE --out DIR``
     - writes ``expected.txt``, ``peaks.txt`` and ``softbits.hex`` for a
       stream, with the settings read from a file such as a case's
       ``expected.txt``
   * - ``python3 -m model.run_stream STREAM --settings FILE --trace DIR``
     - writes the search samples, ``M_s`` and ``E`` of every search sample,
       the weights and hypothesis metrics, and each symbol's combined
       samples and FFT output as ``{I, Q}`` words, for debugging
   * - ``python3 -m model.sequences --dump DIR``
     - writes the ROM tables as ``$readmemh`` files
   * - ``python3 -m model.study_start``
     - prints the study's tables and margins and writes no files

The dump holds ``c_s0.hex`` to ``c_s2.hex`` (128 lines) and ``c7_0.hex`` to
``c7_2.hex`` (256 lines), in which bit 1 is set for a negative real part and
bit 0 for a negative imaginary part. ``twiddle.hex`` has ``{wr, wi}`` for
``k`` = 0 to 127. ``pss_x.hex``, ``sss_x0.hex`` and ``sss_x1.hex`` hold the
three m-sequences, and ``bit_reverse.hex`` the FFT load order. For the Gold
sequence, ``gold_x1_start.hex`` is the state of ``x1`` after the 1,600-step
run-in, and ``gold_x2_jump.hex`` has the 31 columns of the matrix that takes
``x2`` over the same run-in, so the state for any ``c_init`` is the XOR of the
columns of its set bits.

What the chain covers
---------------------

The chain works on whole arrays. A stream is a list of sample pairs, and
ring write index ``n`` is the position in that list, as it is in the block
when the stream starts right after the core reset. Every value that depends
only on the stream is exact: the ring and search samples, ``C``, ``M_s``,
``E``, the candidates and the confirmed peaks with ``P0``, and every
intermediate and final value of an engine run.

The model covers one engine run, from a free soft-bit buffer.
``chain.engine_start(peaks, control=None, span=RESTART_SPAN,
shift=RESTART_SHIFT)`` takes the peaks in the order the trackers report them
(by confirming sample, then lowest ``N_ID2``) and returns the peak that the
run finally uses, or ``None``, with the list of peaks that restarted it. The
first peak that the control admits starts the run. A later admitted peak
restarts it when its ``P0`` lies 0 to ``2 span`` ring samples after the
running peak's, modulo ``2^24``, and its metric is larger than the running
metric shifted left by ``shift``. Each restart compares with the new peak, so
restarts can chain. Every other peak is ignored, as the engine is busy or its
buffer held. ``RESTART_SPAN`` is 140 search samples and ``RESTART_SHIFT`` is 3
(``R`` = 8), as the study below sets them.

A restart must be reported before ring index ``P0 + 803`` of the running peak
is written, when symbol 2 has been read. A peak is confirmed PEAK_WINDOW
search samples after its own sample, so with PEAK_WINDOW up to 127 that holds
for spans up to 145. ``engine_start`` raises ``RuntimeError`` for a late
restart rather than drop it. ``chain.run`` takes an optional ``control`` and
uses ``engine_start``, and the engine result carries ``peak`` and
``restarts``.

.. list-table::
   :header-rows: 1

   * - ``chain.EngineControl`` field
     - register
     - default
   * - ``enable``
     - ENGINE_EN
     - ``True``, as every case sets it
   * - ``filter``
     - ENGINE_FILTER
     - ``False``
   * - ``nid2``
     - ENGINE_NID2
     - 0
   * - ``window_start``, ``window_length``
     - ENGINE_WIN_START, ENGINE_WIN_LEN
     - 0, 0

With the filter set, a peak must have the control's ``N_ID2`` and lie in the
window. A window of 768,000 or more holds every position. A shorter one needs
the peak's frame position in ``Peak.position``, which the caller sets, since
the chain does not know it, and raises ``ValueError`` without it. The model
leaves out FIFO behaviour, ring overruns, AXI and resets.

In the case files ``p0``, ``nid2`` and ``metric`` belong to the peak that
the run used, and a ``restarts`` line appears only for a run that restarted.

``model/tdd.py`` works at core-clock resolution. Given a starting count and
the step of every cycle, or an NCO that makes them, it lists each output's
events with the cycle in which the raw count crosses the event position and
the cycle from which the pin shows the new value. The walk after a lock and
the tracker's lock, miss and half-frame logic are not modelled. The testbench
has its own reference for those.

The self-test checks the sequences against values worked by hand, the PSS
references at their correlation lag, the half-band taps, the FFT against
NumPy, the peak tracker on a short metric sequence, a clean SSB through the
whole chain, the ``i_SSB`` metric on DMRS groups in opposite phase and on a
block one sample off its odd first useful sample, the restart rule on a peak
list worked by hand and on a block whose prefix window is confirmed first,
the antenna toggles and blanking of the alternating mode, the switch events
under random steps across the frame wrap, and the NCO's steps and loop
update on a few values worked by hand.
The FFT agrees with NumPy to within 3.7 LSB. Most of that is bin 0, where the
rounding of each stage adds about a quarter LSB of bias and eight stages add
up to about 2.7 LSB.

Alternating antennas
--------------------

``Settings.lanes`` is the LANES parameter, 42 by default. From 21 to 41 the
chain searches one antenna at a time. ``M_s`` then takes only the searched
antenna's correlation, the threshold test takes ``2 E_a`` in place of ``E``,
the first LANES - 1 samples after each toggle are blanked, and every peak
carries the antenna that was searched when its sample entered. At 42 to 48
nothing changes, and the case files come out as before.

The searched antenna depends on when the block is locked, which the chain
cannot know from the stream. A run therefore passes a list of
``chain.Lock`` intervals in search samples:

.. list-table::
   :header-rows: 1

   * - field
     - meaning
   * - ``sample``
     - first search sample that enters after LOCK acts
   * - ``count``
     - frame count when that sample enters, after the lock's jump
   * - ``index``, ``period_code``, ``phase``
     - the half-frame index, SSB period code and burst phase of LOCK_CFG
   * - ``end``
     - first search sample after UNLOCK or the loss of lock, or ``None``

Outside these intervals the dwell count runs from the stream start or the
end of the last lock, and toggles the antenna every 622,592 samples, which
is exact. Inside them the frame count advances by 20 a sample, the nominal
rate, and each crossing of a half frame into a due one toggles the antenna.
That puts the toggle within a sample or two of the block's, so a case must
keep its signals well away from these crossings. ``antenna_toggles`` lists the
first sample on each new antenna, for example ``[622592, 1245184]`` for a
stream of 1.3 million search samples with no lock. A dwell that would end
on a lock's own sample is dropped, as LOCK clears the count in its cycle.

In a settings file for ``run_stream.py`` the lane count is the pair
``lanes 21`` and each lock is a line
``lock sample count index period_code phase end``, with ``end`` of -1 for a
lock that lasts. ``peaks.txt`` then has a sixth column, the antenna, and
the trace's ``search.txt`` two more, the antenna and a 1 for a blanked
sample. Its ``E`` column is then ``2 E_a``.

Synthesized signals
-------------------

The transmitter fills a 4 x 240 grid with PSS, SSS, DMRS and random QPSK
PBCH data at unit power per element, maps subcarrier ``sc`` to IFFT bin
``(sc - 120) mod 256`` and adds an 18-sample cyclic prefix to each symbol.
The waveform is scaled to unit power in the PBCH symbols. Each burst has its
own position and complex gain per antenna, and the receiver adds a carrier
offset and Gaussian noise and rounds to 12 bits.

Timing offsets are whole samples at 7.68 Msps, and the PBCH carries random
bits with no coding, because the block only delivers soft bits. A case checks
its soft bits against the transmitted bits by sign, which is the bit error
count that ``gen_cases.py`` prints.

Start-rule study
----------------

``model/study_start.py`` draws 2,400 clean donors, each with a random
``N_ID``, ``i_SSB`` and first useful sample (half of them odd), a block RMS
of 150 to 800 LSB per component, unit antenna gains of random phase and
noise of 0 to 12 LSB. The block RMS is taken over all 1,096 samples,
prefixes included, which is about 0.93 times the per-component RMS of the
PBCH symbols that ``model/signal.py`` scales to. At 800 LSB the 4-bit search
samples clip hard. Each donor is searched at GAIN 16, SEARCH_SHIFT 6,
THRESHOLD 1,024, 843 and 900, PEAK_WINDOW 64 and 127, and LANES 42 and 21.
The donor's own peak is the one of its ``N_ID2`` within a sample of the first
useful sample.

Peaks confirmed before the donor's own peak come only at LANES 42, where the
threshold uses both antennas' energy:

.. list-table::
   :header-rows: 1

   * - early peak
     - offset (search samples)
     - smallest ``M_true / M``
   * - other ``N_ID2``, cross-correlation side lobe
     - 45, 62
     - 13.7
   * - own ``N_ID2``, the window that ends in the PSS's prefix, and twice
       a window early in the PSS (THRESHOLD 843, PEAK_WINDOW 64, clipped)
     - 128, and 107 and 108
     - 31.1

``R`` must therefore stay below 13.7 and ``S`` must be 128 or more. No peak
after the donor's own within 140 samples exceeds 0.26 of its metric.
The runs that end on the donor's own peak at LANES 42 with the reset control
are:

.. list-table::
   :header-rows: 1

   * - THRESHOLD
     - first peak
     - ``R`` = 2, 4 or 8, ``S`` = 140
     - ``R`` = 8, ``S`` = 127
   * - 1,024
     - 2,272 to 2,276 of 2,400
     - 2,400
     - 2,399
   * - 900
     - 1,572 to 1,621
     - 2,400
     - 1,946
   * - 843
     - 1,210 to 1,268
     - 2,400
     - 1,591 to 1,612

At LANES 21 every rule ends all runs on the donor.

A second cell of another ``N_ID2``, 0 to 3 dB stronger and 1 to 10 samples
later, sets the lower bound on ``R``. Its metric can reach several times the
donor's, because a donor on an odd first sample loses up to 3.9 dB between
two search samples and the clipped search samples favour the stronger cell.
Each of 1,200 random pairs and 1,200 pairs at the worst timing (odd first
sample and spacing, 2.5 to 3 dB) is searched at all twelve settings.

.. list-table::
   :header-rows: 1

   * - pairs
     - largest ratio
     - runs restarted off the donor, ``R`` = 4
     - ``R`` = 8
   * - random, LANES 42
     - 7.14
     - 174 of 7,200
     - 0
   * - random, LANES 21
     - 5.34
     - 60 of 6,820
     - 0
   * - worst timing, LANES 42
     - 9.00
     - 3,087 of 7,194
     - 8
   * - worst timing, LANES 21
     - 5.49
     - 766 of 5,168
     - 0

``R`` = 8 is the only power of two that passes both the early peaks and the
random pairs. It lies 1.71 (2.3 dB) below the smallest early ratio and 1.12
(0.5 dB) above the largest random-pair ratio. The 8 restarts at the worst
timing come from two donors above 450 LSB, where the search samples clip.
``S`` = 140 lies 12 search samples above the largest offset and 5 below the
145 that PEAK_WINDOW 127 allows.

The same donors are decoded from their own peak with both ``i_SSB``
metrics. ``D`` summed over both DMRS groups picks a wrong ``i_SSB`` for 10 of
1,200 odd blocks in either mode (3 of 430 at 150 to 400 LSB), with about
424 soft bits of the wrong sign in each, and for none of the 1,200 even
blocks. The split metric gets every block right, with no sign errors.
