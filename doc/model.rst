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
       candidates and the three peak trackers, and the SSB engine: weights,
       combining, FFT, SSS search, ``i_SSB``, channel estimate, equalization
       and soft-bit words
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

Running it
----------

All commands run from the repository root and take a few seconds.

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

The engine runs on the first peak in the order the trackers report it (by
confirming sample, then lowest ``N_ID2``), as when ENGINE_EN is set with no
filter and the soft-bit buffer is free. Whether a later peak finds the engine
busy depends on cycle timing, so the model leaves it out. It also leaves out
the frame position of a peak, FIFO behaviour, ring overruns, AXI and resets.

``model/tdd.py`` works at core-clock resolution. Given a starting count and
the step of every cycle, or an NCO that makes them, it lists each output's
events with the cycle in which the raw count crosses the event position and
the cycle from which the pin shows the new value. The walk after a lock and
the tracker's lock, miss and half-frame logic are not modelled. The testbench
has its own reference for those.

The self-test checks the sequences against values worked by hand, the PSS
references at their correlation lag, the half-band taps, the FFT against
NumPy, the peak tracker on a short metric sequence, a clean SSB through the
whole chain, the antenna toggles and blanking of the alternating mode, the
switch events under random steps across the frame wrap, and the NCO's steps
and loop update on a few values worked by hand.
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
