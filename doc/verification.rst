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
