Cerise-SYNC verification
========================

``cerise_sync`` is verified at its ports by one self-checking testbench,
``cerise_sync_tb``, which runs twelve times with a different ``+test`` each
time. Every expected value comes from the specification, the interface
description or the bit-exact model (``doc/model.rst``). The testbench never
looks inside the design, uses no DPI and writes no files, so the same runs
serve the sign-off's bench, coverage, mutant and gate-level checks.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/cerise_sync_tb.sv``
     - clocks, resets, the register map, check and verdict, watchdog
   * - ``tb/cerise_sync_tests.svh``
     - the twelve runs
   * - ``tb/axi_lite_master.sv``
     - AXI4-Lite master that records the accept and response edges
   * - ``tb/sample_source.sv``
     - two-antenna stream of placed waveforms over noise, one sample in four
       rx_clk cycles, or in bursts on consecutive cycles
   * - ``tb/frame_reference.sv``
     - frame count, NCO and TDD switch, compared with ``fe_ctrl`` every cycle
       while locked

The model's cases in ``tests/cases`` give streams with their expected
peaks, engine results and soft bits (``tests/cases/README.rst``). A run
passes when every check passes, and prints ``BENCH PASS`` as its last line.

Runs
----

Wall times are those of the sign-off in ``build/signoff-bench2``, where all
twelve runs took 25.5 s together against a budget of 40 s.

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - core cycles
     - wall time (s)
     - what it checks
   * - workload
     - 50
     - 206,339
     - 3.0
     - four ``ssb_single`` streams against the model, a firmware-style lock
       after the first SSB, ``fe_ctrl`` against the reference with a pin
       latency of exactly 3 cycles
   * - reset_rx
     - 15
     - 130,089
     - 1.7
     - FIFO bursts and drop counting, two rx resets with the ring index
       exact or within the words in the FIFO, lock and pins held through them
   * - reset_core
     - 44
     - 123,679
     - 1.7
     - core reset in mid-traffic (SLVERR, reset values, first cycle after),
       ring restart, one-cycle reset pulses
   * - reset_cfg
     - 18
     - 76,629
     - 0.7
     - cfg reset on a live lock, ready outputs low, SAFE_STATE 0, relock
   * - axi
     - 30
     - 176,201
     - 2.1
     - reset values, masks, strobes, read-only and unmapped addresses,
       read and write in one cycle, interrupts, the ``ssb_beams`` case,
       pattern writes around their event
   * - beams
     - 19
     - 719,829
     - 7.3
     - acquisition, two steering bursts with exact count moves and NCO word,
       OTHER_PEAKS, two misses and loss of lock
   * - rx_fast, rx_slow
     - 29 each
     - 105,571 and 106,413
     - 0.9 each
     - two ``ssb_single`` streams with rx_clk 0.5% fast or slow
   * - phase
     - 27
     - 80,145
     - 1.0
     - the ``ssb_phase`` case, then ``ssb_odd_gain`` (gains 25 and 27)
   * - nco_wrap
     - 30
     - 103,829
     - 1.5
     - the reference against the model's event list, then the block through
       the frame wrap under four large NCO words, a walk that lands just
       before a boundary, an out-of-range FRAME_OFFSET
   * - reset_phase
     - 67
     - 88,249
     - 1.0
     - core and cfg resets on both core phases of a cfg cycle, at a switch
       event and with a read in flight
   * - cases
     - 50
     - 301,847
     - 3.7
     - held results and skipped peaks, the engine filter, a cfg reset on a
       lock, the SSB period and half-frame phase

The peak position is checked on every peak that comes before a lock, 13 in
all. The specification defines it as the frame count of the cycle in which
search sample ``m`` entered the delay line, ``m`` being the sample of input
``P0 + 257``. We measure 18 or 19 cycles from the port to that cycle and
accept 17 to 20. A peak that took the position of a neighbouring sample
would be 20 cycles off.

The FIFO's own checks drive samples on consecutive rx_clk cycles, which the
port never does. Nine such samples into the empty FIFO must all fit, because
the first word's pop comes back through the synchronizers about six rx
cycles after its write. Of a burst of 80, the PSS that follows must start
exactly DROP_COUNT[15:0] ring indices early, so every sample is either in
the ring or counted, and SAMPLE_DROP must raise ``irq``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - switch latency (cycles from the count passing an event to the pin)
     - 3
   * - search cycles per 3.84 Msps sample (SEARCH_CYCLES)
     - 19
   * - sample drops in the runs at the port's rate
     - 0
   * - simulation time of the twelve runs
     - 25.5 s

Coverage
--------

``build/signoff-bench3`` reached 98.8% of lines (1,704 of 1,724) and 97.6%
of branches (922 of 945), against 98.7% and 97.1% before the FIFO bursts
(``build/signoff-coverage``). The branches left are listed in
``coverage/uncovered.txt`` of that folder, and their causes below.

Mutants
-------

The sign-off draws 30 mutants over all modules and 20 more in control
logic, and the bench must catch 26 and 14 of them.

.. list-table::
   :header-rows: 1

   * - run folder
     - all modules
     - control logic
   * - ``build/signoff-mutE`` (before)
     - 26 of 30
     - 18 of 20
   * - ``build/signoff-mut3`` (after)
     - 29 of 30
     - 20 of 20

These survivors of ``signoff-mutE`` are now caught:

.. list-table::
   :header-rows: 1

   * - mutant
     - caught by
   * - ``peak_tracker.v:37``, read pointer of the position queue
     - peak positions in cases, beams and rx_fast
   * - ``ingress.v:108``, gain1 bit 0 stuck at 0
     - metric, SSS metric and soft bits of ``ssb_odd_gain`` in phase
   * - ``sync_2ff.v:14``, bit 0 of the read pointer into the rx side
     - the nine-sample burst in reset_rx, which loses one sample
   * - ``axi_regs.v:384``, core_in_reset in the soft-bit read
     - reset_core, where the SLVERR comes two cycles late
   * - ``corr_combine.v:172``, product_valid in the candidate logic
     - the one-cycle core reset pulses, after which peaks carry the wrong
       N_ID2

In ``signoff-mut3`` four mutants of the phase run ended as hung rather than
failed, because the run went on to wait for its second case. Both count as
caught, and the run now stops after a failed first case.

Not covered
-----------

These are known gaps. Each is either out of reach from the ports or left
for later work.

- The ring index wrap. The mutant ``ring_ctrl.v:51`` (bit 23 of the read
  index in the overwritten test) survives, because it shows only when the
  24-bit ring index wraps, after 2.2 s of samples, far beyond any run.
- Ring overrun (SSB_OVERRUN, DROP_COUNT[31:16] and the engine's abort). The
  FIFO lets at most two words per 19 core cycles into the ring, so about
  1,500 samples are written by the time symbol 1 is read, near 14,500 cycles
  after ``P0``. An overrun needs 2,322, so no stream at the ports reaches it
  while the engine runs at its own pace.
- The same-core-cycle rows of the interface's table: LOCK against a loss of
  lock or a steering update, an NCO_FREQ write against a steering update, a
  DROP_COUNT or SEARCH_CYCLES write against an update of that counter,
  SOFTBIT_RELEASE against a starting peak, and an IRQ_STATUS clear against
  a new event. Their internal cycles are known at the ports only to within
  the crossing delays, so a run cannot place both requests in one cycle.
- Register clamps. KP_SHIFT and KI_SHIFT above 20, SEARCH_SHIFT above 11,
  PEAK_WINDOW 0 and ENGINE_WIN_START of 768,000 or more are never written
  by a run, and their branches are uncovered.
- Saturation of the gain, half-band and ring requantizers, the 4-bit drop
  count per FIFO word (15 drops between two words) and DROP_COUNT itself,
  and the butterfly's saturation. No stream drives them that far.
- ``test_mode`` and ``scan_en`` stay 0 in every run. The reset bypass is
  exercised only by the scan shift check (``make scan-check``) and the
  four-state reset check (``make xcheck``), which are separate targets.
- The AXI master always holds BREADY and RREADY high, so the slave's wait
  for a late ready is not exercised.

Lane testbench
--------------

The main testbench builds the shipped block (LANES = 42). The alternating
antenna search of LANES 21 to 41 has its own testbench, ``tb/lanes_tb.sv``,
which sets the top's LANES as a parameter and reuses the AXI master and the
sample source. It is outside the sign-off's bench, mutants and coverage.
``make bench-lanes`` runs it at 21 and 40, and CI runs that target.

A run plays a case of ``tests/cases/lanes`` (``tests/cases/README.rst``):
waveforms placed over silence, so that the model's generator
``model/gen_lanes.py`` sees the same stream, and a list of events that the
testbench acts on as the stream reaches them. Every peak is compared with the
model's as it comes: its ``N_ID2``, metric, number in PEAK_COUNT, position
(17 to 20 cycles, as in the main testbench) and antenna (PEAK_POS[22]).
STATUS[5] is read after every peak and event.

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - core cycles
     - wall time at 21 and 40 (s)
     - what it checks
   * - toggle
     - 44
     - 2,358,083
     - 13 and 20
     - the engine on a beam found on antenna 0 alone, a lock with a 5 ms
       period and three bursts that alternate antennas, each crossing toggling
       the antenna, a second lock with a 10 ms period whose first crossing
       leads into a half frame that is not due and leaves the antenna alone, no
       toggle at LOCK or UNLOCK, no miss while locked, a weak beam found
       against its own antenna's energy, SEARCH_CYCLES
   * - dwell
     - 18
     - 12,511,393
     - 44 and 77
     - search from the reset across the dwell toggle at search sample
       622,592, a beam on each side, and the ``edge`` waveform whose peaks
       fall on the last blanked sample and the first after it

At a crossing, one FRAME_POS read gives the count of the STATUS reads that
follow about six cycles apart, and a second read afterwards confirms that
the count moved by exactly one a cycle meanwhile. The toggle must show within
8 cycles after the count passes the crossing. The dwell toggle must show from
17 cycles after the port captured input ``2T - 1`` (``T`` = 622,592), the
earliest that its sample can enter the delay line, to 28 cycles after it.
Both bounds are the testbench's, chosen below the 20 cycles of one sample.

The wall times above are of the four runs side by side on four threads.
``make bench-lanes`` took 90 to 132 s in three runs against the RTL of
commit f221229, which includes building each run. All four runs passed each
time, so the model and the RTL agree on every peak, toggle and blanked sample
of these cases.

.. list-table::
   :header-rows: 1

   * - figure
     - LANES = 21
     - LANES = 40
   * - SEARCH_CYCLES, expected ``ceil(384 / LANES)``
     - 19
     - 10
   * - peaks on antenna 0 and 1, toggle run
     - 5 and 3
     - 5 and 3
   * - peaks on antenna 0 and 1, dwell run
     - 2 and 2
     - 2 and 2
   * - STATUS[5] after a crossing (count of the last old and first new read)
     - -1 to 0 and 5 to 6
     - -1 to 0 and 5 to 6
   * - STATUS[5] after the dwell toggle (cycles after input ``2T - 1``)
     - 14 and 20
     - 14 and 20
   * - peak position after the port (cycles)
     - 18 to 20
     - 18 to 20
   * - sample drops
     - 0
     - 0

The same runs at LANES = 42 (``make bench-lanes LANES_RUNS=42``) pass
against the shipped mode, with no toggle, every peak on antenna 0 and both
cells of each pair found.

Each check was seen to fail. ``make bench-lanes-catches`` runs copies of the
cases with one fault each (``tests/cases/corrupt_lanes.py``) at LANES = 21
and requires the named checks to fail and the run to end in ``BENCH FAIL``.
It passed, in 116 s.

.. list-table::
   :header-rows: 1

   * - fault
     - checks that failed
   * - peaks and soft bits missing
     - ``expected_peaks``, ``expected_engine``
   * - schedule for LANES = 22
     - ``schedule``
   * - THRESHOLD 65,535
     - ``peak0``, ``engine_done`` and 22 more
   * - engine's ``N_ID``, SSS metric, P0 and one soft-bit word changed
     - ``engine_id``, ``engine_sss_metric``, ``engine_start``,
       ``engine_soft_bits``
   * - every peak's antenna flipped
     - ``peak0_antenna`` to ``peak7_antenna``
   * - a metric one higher
     - ``peak3``
   * - a P0 one search sample late
     - ``peak2_position``
   * - a peak left out
     - ``peak4``, ``peak_total`` and 6 more
   * - the third crossing not due and the fourth due
     - ``crossing3``, ``crossing4``, ``unlock1``, ``lock2``,
       ``status_antenna``
   * - the first lock with ``N_ID2`` 3, which never steers
     - ``unlock1`` (lock lost) and 17 more
   * - a dwell toggle expected before the first lock
     - ``dwell``, ``lock1`` and 9 more
   * - an event of unknown kind
     - ``event1``
   * - SEARCH_CYCLES one higher
     - ``search_cycles``
   * - a watchdog of 5 ms
     - ``watchdog``
   * - the dwell toggle one sample late
     - ``dwell``

Eight faults in copies of the RTL outside the repository were caught as
well: a dwell one sample short or long (``dwell`` and the ``edge`` peaks), a
blanking one sample short or long (the ``edge`` peaks), no toggle while
locked, a toggle at LOCK, ``E`` in the threshold test and the other
antenna's energy in it (peaks of the toggle run). The model's own checks of
the mode were seen to fail on 14 faults put into a copy of the model.

These were not run or are not covered:

- The dwell's restart at the end of a lock, on loss of lock and on the cfg
  reset. It needs another 12.5 million cycles after the lock, so it is
  checked in the model's self-test only. The toggle run ends 118,000 search
  samples after the reset, far short of a dwell, so a dwell count that ran on
  while locked would go unnoticed here.
- Dwell toggles after the first, and the dwell count against SEARCH_EN.
- Blanking after a toggle while locked. The model places locked crossings at
  the nominal 20 counts a sample, so the cases keep every signal 1,500
  samples away from them, and only the STATUS timing checks those toggles.
- The same-cycle rules of LOCK against a dwell end and of the end of lock
  against a crossing. The ports cannot place both in one cycle.
- Other lane counts from 21 to 41, the elaboration check for 20 and 43 to
  47, gate-level runs, and Verilator.
