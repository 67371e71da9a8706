Cerise-SYNC verification
========================

``cerise_sync`` is verified at its ports by one self-checking testbench,
``cerise_sync_tb``, which runs twelve times with a different ``+test`` each
time. Every expected value comes from the specification, the interface
description or the bit-exact model (``doc/model.rst``). The testbench never
looks inside the design, uses no DPI and writes no files, so the same runs
serve the sign-off's bench, coverage, mutant and gate-level checks.

What the ports cannot reach, such as the ring index wrap, a ring overrun and
two requests in one core cycle, is checked by a second testbench,
``internal_tb``, with probes on the design's internal signals. The sign-off
lists it as an ``[[extra_bench]]``, so it counts for coverage and mutants
but is not run at a release, where the main testbench alone must meet the
bars.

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
   * - ``tb/internal_tb.sv``
     - the internal testbench and its four runs
   * - ``tb/internal_probes.sv``
     - the probes, bound into ``ring_ctrl``, ``ssb_engine``,
       ``frame_tracker``, ``core_status`` and ``axi_regs``

The model's cases in ``tests/cases`` give streams with their expected
peaks, engine results and soft bits (``tests/cases/README.rst``). A run
passes when every check passes, and prints ``BENCH PASS`` as its last line.

Runs
----

The times are the processor seconds of each run in the bench check of
``build/signoff-tests-after2``, but for the axi and cases rows, which come
from the bench check of release 1.6's release run on commit 94e21aa
(``runs/release.rst``) with the present testbench. All twelve runs took 33.2 s together there
against a budget of 40 s, 39.2 s in ``build/signoff-tests-after3`` and
32.6 s in ``build/signoff-tests-before``. Other sign-off runs shared the
machine each time. The beams run, which did not change, took 9.6 s in the
first of the two after runs and 12.3 s in the second, so most of that spread
is load, and all three are above the 25.5 s of ``build/signoff-bench2``. The
axi run grew from 176,201 to 226,567 core cycles, which is about 0.8 s at
the rate of ``signoff-tests-before``.

Those figures left a time-out on a loaded machine only a few seconds away,
so the bench's budget in ``design.json`` is 90 s from release 1.1 on. No run
was taken out or shortened. On the gated RTL the whole bench check took
56.8 s of wall time with two layouts and a mutant run sharing the machine.

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - core cycles
     - time (s)
     - what it checks
   * - workload
     - 50
     - 206,339
     - 3.1
     - four ``ssb_single`` streams against the model, a firmware-style lock
       after the first SSB, ``fe_ctrl`` against the reference with a pin
       latency of exactly 3 cycles
   * - reset_rx
     - 15
     - 130,089
     - 2.1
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
     - 1.3
     - cfg reset on a live lock, ready outputs low, SAFE_STATE 0, relock
   * - axi
     - 50
     - 226,672
     - 1.3
     - reset values, masks, strobes, read-only and unmapped addresses,
       read and write in one cycle, interrupts, the ``ssb_beams`` case,
       pattern writes around their event, and the register clamps below,
       each LEAD_i's among them
   * - beams
     - 19
     - 719,829
     - 9.6
     - acquisition, two steering bursts with exact count moves and NCO word,
       OTHER_PEAKS, two misses and loss of lock
   * - rx_fast, rx_slow
     - 29 each
     - 105,571 and 106,413
     - 1.6 and 1.3
     - two ``ssb_single`` streams with rx_clk 0.5% fast or slow
   * - phase
     - 27
     - 80,145
     - 1.4
     - the ``ssb_phase`` case, then ``ssb_odd_gain`` (gains 25 and 27)
   * - nco_wrap
     - 30
     - 103,829
     - 1.6
     - the reference against the model's event list, then the block through
       the frame wrap under four large NCO words, a walk that lands just
       before a boundary, an out-of-range FRAME_OFFSET
   * - reset_phase
     - 67
     - 88,249
     - 1.1
     - core and cfg resets on both core phases of a cfg cycle, at a switch
       event and with a read in flight
   * - cases
     - 100
     - 523,422
     - 3.1
     - held results and skipped peaks, the engine filter, a cfg reset on a
       lock, the SSB period and half-frame phase, then five SSB restart
       cases against the model (Restart edge runs)

The peak position is checked on every peak that comes before a lock, 13 in
all. The specification defines it as the frame count of the cycle in which
search sample ``m`` entered the delay line, ``m`` being the sample of input
``P0 + 257``. The bench measures 18 or 19 cycles from the port to that cycle and
accept 17 to 20. A peak that took the position of a neighbouring sample
would be 20 cycles off.

The FIFO's own checks drive samples on consecutive rx_clk cycles, which the
port never does. Nine such samples into the empty FIFO must all fit, because
the first word's pop comes back through the synchronizers about six rx
cycles after its write. Of a burst of 80, the PSS that follows must start
exactly DROP_COUNT[15:0] ring indices early, so every sample is either in
the ring or counted, and SAMPLE_DROP must raise ``irq``.

Register clamps
---------------

Every clamp of the register table is written out of range and judged by
what the block then does, not only by the value read back. The expected
values come from the model (``Settings.search_shift_used`` and
``peak_window_used`` in ``model/chain.py``) or from the specification's
arithmetic.

.. list-table::
   :header-rows: 1

   * - setting
     - written
     - what must happen
     - run
   * - SEARCH_SHIFT and PEAK_WINDOW
     - 15 and 0, with GAIN 255 on ``ssb_single``
     - the model's single peak for a shift of 11 and a window of 1, metric
       25,900, with the PEAK interrupt 61 cycles after sample 1,279 of the
       stream reaches the port (a window of 2 would be 20 cycles later, and a
       shift taken as 15 gives no peak)
     - axi
   * - LEAD_3 and LEAD_6
     - 4,095 and 2,701
     - ``fe_ctrl`` matches the reference with leads of 2,700 through 13
       pattern writes
     - axi
   * - LEAD_0 to LEAD_7, then LEAD_1
     - 3,072 to each, then 2,701 and 2,700 to LEAD_1
     - each reads 2,700 back. 3,072 has bit 10 set, so a lead whose own
       clamp compare lost that bit would store it as written
     - axi
   * - ENGINE_WIN_START
     - 1,048,575, ENGINE_FILTER set
     - a peak at ``p`` leaves the engine idle with a length of ``p - 20000``
       (a start taken as written would accept it) and starts it with
       ``p + 20000``
     - axi
   * - FRAME_OFFSET
     - 800,000
     - the count runs on undisturbed after LOCK
     - nco_wrap
   * - KI_SHIFT and KP_SHIFT
     - 31 each
     - NCO_FREQ reads ``-(e << 20)`` after a steering error ``e`` (-24 in
       the run), where a shift of 31 would leave 0
     - internal loop
   * - MISS_LIMIT
     - 0
     - one missed burst drops the lock and raises LOCK_LOST
     - internal loop
   * - LOCK_CFG period code
     - 6 and 7
     - no miss in a half frame whose index differs from the phase by one,
       a miss when they are equal
     - internal loop
   * - LOCK_CFG N_ID2
     - 3
     - a peak of ``N_ID2`` 2 at EXPECTED_POS does not steer, and OTHER_PEAKS
       counts it
     - internal loop

Internal testbench
------------------

``internal_tb`` instantiates the block as ``dut`` and reuses the AXI master
and the sample source. Its probes are bound to the design's own modules and
never to the top, so it also builds around the flattened netlist that the
mutant check simulates, where no probe binds. A run then says
``NOTE no probe bound, the design is flat: port checks only`` and keeps the
checks that need no probe, and a run in which only some probes bind fails.
The probes check the rules below as assertions, each of which counts how
often its case came up, and the run fails unless every case it sets up came
up at least once.

The probes make the internal conditions with deposits, never with forces,
because releasing a forced net did not restore its driver in Verilator at
once. A command is placed on a chosen core cycle by setting its bit in the
register file's command register, from where it acts in the next core cycle
as a write would. A real write can act only on the core edge that follows a
cfg edge, and a deposit can act on either edge.

.. list-table::
   :header-rows: 1

   * - run
     - core cycles
     - time (s)
     - what it checks
   * - wrap
     - 95,959
     - 2.0
     - A PSS cut by the end of a core reset, whose P0 is 100 below 2^24
       while the write index starts at 0, decodes with no overrun. Then a
       ring start of 2^24 - 3,000 is deposited as the core reset ends, and
       ``ssb_single`` with P0 at 2^24 - 500 decodes to the model's results,
       with SSB_START reading 0xFFFE0C.
   * - overrun
     - 133,817
     - 2.4
     - The write index is moved 2,400 ahead during the weights (across the
       wrap, with a read in flight) and during symbol 1. Each time SSB_OVERRUN
       is raised, DROP_COUNT holds one overrun and the engine is idle with
       nothing held. The next SSB then decodes.
   * - collisions
     - 63,047
     - 1.0
     - SOFTBIT_RELEASE on the cycle of a starting peak, each IRQ_STATUS bit
       cleared on the cfg edge of a new event, SEARCH_CYCLES and DROP_COUNT
       cleared on the cycle of an update
   * - loop
     - 112,963
     - 2.0
     - the loop clamps above, LOCK on the cycle of a steering update and of
       the miss that would drop the lock, an NCO_FREQ write on the cycle of
       a steering update

The times are of the coverage build in ``build/signoff-tests-after2``. The
ring start is deposited because the 24-bit index would otherwise wrap after
2.2 s of samples. The deposit also sets the write index's upper bits minus
and plus one, which ``ring_ctrl`` keeps in registers of their own, and the
peak tracker's search sample count, from which P0 is formed.

.. list-table::
   :header-rows: 1

   * - assertion
     - rule
     - how the case is made
     - fault that made it fail
   * - ``ring_classes``
     - every request with ``d`` of 1 to 2,048 may be granted, one with
       ``d`` of 0 or ``2^24 - 2047`` and above waits, any other is
       overwritten
     - 326 reads and 567 waits across the wrap in the wrap run, overruns in
       the overrun run
     - the top bit of the write index's upper bits minus one flipped before
       a read across the wrap, which has the effect of the old survivor
   * - ``overrun_abort``
     - an overwritten request sends the engine to ABORT, which ends with one
       overrun pulse and no SSB_DONE once no read is in flight
     - the write index jumps 2,400 ahead
     - the engine's state set back to WEIGHTS after the overrun
   * - ``overrun_clear_meets_update``
     - a DROP_COUNT write in the cycle of an overrun leaves a count of 1
     - the clear placed on the overrun's cycle
     - the overrun count set to 0 after the edge
   * - ``drop_clear_meets_update``
     - a DROP_COUNT write in the cycle of a word carrying drops leaves that
       word's drops
     - the clear placed on the first such word of an 80-sample burst
     - the drop count set to 0 after the edge
   * - ``cycles_clear_meets_update``
     - a SEARCH_CYCLES write in the cycle of a sample's update leaves that
       sample's cycles
     - the clear placed on an update
     - the count set to 0 after the edge
   * - ``irq_clear_meets_event``
     - the event wins and the bit stays set
     - the event raised on the cfg edge that accepts the clear, for each of
       the six bits
     - the bit cleared after the edge
   * - ``release_meets_peak``
     - the release is seen first and the peak starts the engine
     - the release placed on the cycle of a PSS peak, with ENGINE_FILTER on
       ``N_ID2`` 1 so that its weaker match with sequence 0 starts nothing
     - the engine's state set to IDLE after the edge
   * - ``lock_meets_steer``
     - LOCK acts and the steering update is discarded (word, correction and
       error unchanged)
     - LOCK placed on the cycle of the update
     - the NCO word changed by one
   * - ``freq_write_meets_steer``
     - the written word is loaded and the update's correction is not
     - the NCO_FREQ command placed on the cycle of the update, with
       KP_SHIFT 0 so that the update would load a correction
     - the correction loaded
   * - ``lock_meets_loss``
     - LOCK acts and the loss is discarded (no LOCK_LOST, misses cleared)
     - LOCK placed on the cycle of the miss that reaches MISS_LIMIT
     - LOCK_LOST set after the edge

Each assertion was seen to fail once. ``+fault=NAME`` makes the probe that
judges NAME put the wrong outcome of the last column into the design right
after the colliding edge, and the run must then end in a failed assertion.
All ten failed this way in Verilator, and ``ring_classes``,
``overrun_abort``, ``irq_clear_meets_event`` and ``lock_meets_loss`` also in
the simulator. A fault is only a plusarg, so no run of the sign-off carries
one. Both simulators pass all four runs without a fault, from zeros and, in
Verilator, from all ones.

A third testbench, ``register_tb`` in ``tests/benches/register_tb.sv``, is
listed as a second ``[[extra_bench]]`` for the mutant ``axi_regs.v:347``,
which holds bit 10 of ``lead_merged`` at 0 in its compare with 2,700. With
that bit lost 4,095 is still clamped, whereas 3,072 is stored as written.
The main testbench's axi run writes 3,072 to every LEAD_i and reads each
back (Register clamps). The register testbench goes further. Its one run,
``lead_clamp``, uses the ports alone. It writes 35 values to each of the
eight LEAD_i registers and expects the smaller of bits 11:0 and 2,700 back.
The values are 0, 1, 2,699 to 2,701, 3,071, 3,072, 3,772, 4,095, each bit
alone, four words with bits set above the field, and for every bit the
nearest value above 2,700 that has it set and the nearest below that has it
clear. A compare bit stuck at 0, or stuck at 1 where that can change the
stored value, then puts one of them on the wrong side of the clamp. Byte
writes check that WSTRB merges into the held value before the clamp, so
0x0C00 written to the second byte over 255 reads 2,700. ``make
bench-registers`` runs it in the simulator, where all 346 checks pass in
4,397 core cycles, and it also passes in Verilator in the coverage check of
``build/registers-signoff``. ``make bench-registers-catches`` applies
``tests/cases/lead_clamp_bit10.patch`` to a copy of the RTL and passes only
if the run then fails on 3,072 at every register. It fails 24 checks there,
three a register: 3,072, 0xFFFFFC00 (field 3,072) and the byte write of
0x0C00. In the mutant check of commit 2ef60d0 it caught the same compare,
now at ``axi_regs.v:351``.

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
     - 33.2 s (processor time on a shared machine)

Coverage
--------

.. list-table::
   :header-rows: 1

   * - run folder
     - testbenches
     - lines
     - branches
   * - ``build/signoff-tests-before``
     - main
     - 98.8% (1,704 of 1,724)
     - 97.6% (922 of 945)
   * - ``build/signoff-tests-after``
     - main and internal, first version
     - 99.8% (1,720 of 1,724)
     - 98.8% (934 of 945)
   * - ``build/signoff-tests-after2`` and ``signoff-tests-after3``
     - main and internal
     - 99.8% (1,720 of 1,724)
     - 99.0% (936 of 945)
   * - ``build/v/signoff-func``, RTL with release 1.2's fix (commit 2ef60d0)
     - main, internal, register and clock-phase
     - 99.8% (1,733 of 1,737)
     - 98.9% (938 of 948)
   * - RTL with release 1.4's fix (commit 4e177c4's RTL)
     - main, internal, register, clock-phase and crossing
     - 99.8% (1,734 of 1,738)
     - 99.2% (940 of 948)
   * - release 1.6, the ``--record`` run of commit 0dbec15
     - every bench of the sign-off
     - 99.8% (1,759 of 1,763)
     - 99.2% (951 of 959)
   * - release 1.6, the ``--release`` run of commit 94e21aa
     - main
     - 99.4% (1,752 of 1,763)
     - 98.1% (941 of 959)

The main testbench alone reaches 99.4% of lines and 98.2% of branches in
``signoff-tests-after3``, which is what binds at a release. The clamps, the
saturation of the gain and half-band requantizers (GAIN 255), the loop's
shift limits, the engine's abort and the overrun count are now covered. The
branches left are in ``coverage/uncovered.txt`` of that folder, and their
causes below.

Mutants
-------

The sign-off draws 30 mutants over all modules and 20 more in control
logic, and the bench must catch 26 and 14 of them.

.. list-table::
   :header-rows: 1

   * - run folder
     - all modules
     - control logic
   * - ``build/signoff-mutE``
     - 26 of 30
     - 18 of 20
   * - ``build/signoff-mut3``
     - 29 of 30
     - 20 of 20
   * - ``build/signoff-tests-before``
     - 29 of 30
     - 20 of 20 (1 more proved equivalent)
   * - ``build/signoff-tests-after``
     - 30 of 30
     - 20 of 20 (1 more proved equivalent)
   * - ``build/signoff-tests-after2`` and ``signoff-tests-after3``
     - 30 of 30 (29 by the main testbench alone)
     - 20 of 20 (1 more proved equivalent)
   * - gated RTL, commit d5edbd1
     - 28 of 30 (27 by the main testbench alone)
     - 20 of 20
   * - gated RTL with the register testbench, commit c4ff017
     - 29 of 30 (27 by the main testbench alone)
     - 20 of 20
   * - RTL with release 1.2's fix and the clock-phase testbench, commit
       2ef60d0 (``build/v/signoff-func``)
     - 30 of 30 (27 by the main testbench alone)
     - 20 of 20 (1 more proved equivalent)
   * - RTL with release 1.4's fix, commit 4e177c4's RTL
     - 30 of 30 (27 by the main testbench alone)
     - 20 of 20 (1 more proved equivalent)
   * - release 1.6, the ``--record`` run of commit 0dbec15
     - 29 of 30 (26 by the main testbench alone)
     - 20 of 20 (1 more proved equivalent)
   * - release 1.6, the ``--release`` run of commit 94e21aa (main testbench
       alone)
     - 26 of 30
     - 20 of 20 (1 more proved equivalent)

The last survivor, ``ring_ctrl.v:51`` (bit 23 of the read index stuck at 0
where it is compared with the write index's upper bits minus one), is
caught by the wrap run's first part. That part needs no probe, which matters
because the mutants are simulated in the flattened netlist. With the bit
lost, the engine takes the PSS's first samples, at indices just below 2^24,
for overwritten and aborts.

The gated RTL drew a new set. Two survived the first run: bit 10 of the
LEAD_i clamp's compare stuck at 0 (``axi_regs.v:347``), for which the
register testbench was written and which it catches, and the clock inverted
at the clock pin of the gate in front of FFT buffer 0 (``clock_gate.v:9``
in ``u_fft.u_buf0``). With the gate's clock inverted the macro samples its
command at the falling edge, half a cycle early, from the same registers,
and its data leaves at the next rising edge, which the capture register
takes one edge later exactly as before, so every value and cycle at the
ports is unchanged. No testbench that judges the ports alone can catch it.
The macro's clock edge does move, though, even without delays: it now comes
in the time step of the falling edge of core_clk. The clock-phase testbench
checks exactly that (`Clock phase of the SRAM macros`_), and it caught the
mutant in the run of commit 2ef60d0, where it is the fourth testbench of the
sign-off's mutant check. The sign-off's timing of the real netlist still
judges the paths into the macros.

That run (``--only lock,design,bench,mutants,coverage`` with four cores on a
shared machine) passed all five checks, in 197 s for the bench, 194 s for
coverage and 746 s for the mutants. The main testbench misses three
mutants of this draw, and each is caught by a testbench of its own.

.. list-table::
   :header-rows: 1

   * - mutant
     - caught by
   * - ``ring_ctrl.v:52``, bit 23 of the read index stuck at 0
     - internal testbench, wrap
   * - ``axi_regs.v:351``, bit 10 of the LEAD_i clamp's compare stuck at 0
     - register testbench, lead_clamp
   * - ``clock_gate.v:9``, clock inverted at the gate of ``u_fft.u_buf0``
     - clock-phase testbench, ssb

``sram_256x32.v:18`` (``u_fft.u_buf1.selected`` stuck at 1) was set aside
by the sign-off's rule for idle RAM pins and redrawn, and
``peak_tracker.v:180`` was proved equivalent. ``reset_sync.v:19`` (stage 1
of the cfg reset synchronizer inverted) counted as hung in reset_cfg. In a
first run on the same draw, whose checker differed only in the paths it
prints, that mutant failed there instead, and every other verdict was the
same.

The run on the RTL of commit 4e177c4 (``--only lock,design,bench,mutants,coverage``
with two cores on a shared machine) passed all five checks, in 205 s for
the bench, 367 s for coverage and 1,352 s for the mutants. The main
testbench alone reached 99.4% of lines and 98.1% of branches. Its draw left
the same three mutants to the other testbenches and set aside and proved
equivalent the same two as above. One mutant fell in the TDD switch's new
event logic (``tdd_switch.v:106``, bit 6 of ``distance_after`` stuck at 1 in
the compare with the lead), and reset_cfg caught it. The LEAD-write
testbench is not among the sign-off's testbenches.

Release 1.6 draws again from its RTL. In its ``--release`` run the main
testbench alone caught 26 of the 30, the fewest that meet the 85% bar, so
one more survivor would fail it. The axi run caught ``axi_regs.v:351``, the
LEAD_i clamp's bit 10, with its write of 3,072. The four survivors are:

.. list-table::
   :header-rows: 1

   * - mutant
     - why the main testbench misses it, and what catches it
   * - ``ssb_engine.v:122``, bit 19 of the run's ring start stuck at 0 in
       the restart window
     - the restart cases' ring starts stay below 2^19; the SSB ring start
       testbench's late_side_lobe run restarts above it and catches it
   * - ``ring_ctrl.v:52``, bit 23 of the read index stuck at 0
     - internal testbench, wrap
   * - ``clock_gate.v:9``, clock inverted at the gate of ``u_fft.u_buf0``
     - clock-phase testbench, ssb
   * - ``ssb_engine.v:125``, the overrun term of the restart stuck at 0
     - none: a ring overrun while the weights or symbol 2 are read needs the
       run to lag its peak by 2,048 samples, and a run starts at most about
       510 samples after its P0, so the term cannot act

In the ``--record`` run of commit 0dbec15, with every bench, only the last
survived.

These survivors of ``signoff-mutE`` were caught before:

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

The four runs of the ``signoff-tests`` series ran ``design``, ``bench``,
``coverage`` and ``mutants`` only, and all four checks passed in each. The before run is of commit d34e88c in
the shared tree, whose one uncommitted change was a goal in the limits file
that none of these checks reads. ``signoff-tests-after`` is of a clean
checkout of commit 10959f4, with the same RTL and the first version of the
internal testbench. ``signoff-tests-after2`` is of a clean checkout of
commit de59fee, whose RTL also holds the alternating antenna search (LANES
21 to 41, switched off at LANES = 42), and ``signoff-tests-after3`` of
commit b7aabc5, with the same RTL and the internal testbench in its final
form. A first start of ``signoff-tests-after3``, on the commit before, was
stopped after two minutes when the testbench changed again, and the folder
now holds the run of b7aabc5. No gate-level run was made with the longer
axi run.

Not covered
-----------

These are known gaps. Each is either out of reach from the ports or left
for later work.

- The ring wrap, the overrun and the same-cycle rows are checked only by the
  internal testbench, which does not count at a release. In the mutant
  check its probes do not act, so those mutants meet only its port checks.
- KP_SHIFT above 20 cannot be seen at the ports. A steering error is at
  most 180, so every shift from 8 up gives the same correction. In the same
  way MISS_LIMIT 0 and 1 give the same result for the RTL's compare, and
  period codes 5 to 7 the same schedule for a 5-bit half-frame index, so
  these runs check the behaviour but would not notice a missing clamp.
- SEARCH_SHIFT and PEAK_WINDOW are clamped twice, in the register file and
  again in ``ingress`` and ``peak_tracker``. The second clamps never see an
  out-of-range value, so ``ingress.v:221`` and ``peak_tracker.v`` (the
  window) stay uncovered.
- The error in TRACK_STATUS is saturated to 9 bits, which a steering error
  of at most 180 never reaches.
- When an NCO_FREQ write meets a steering update, the RTL drops the word
  and correction of the update, but the steering peak still clears the miss
  count and sets the error in TRACK_STATUS. The interface says only that
  the update is discarded, so the assertion judges the word and the
  correction alone.
- Ring words that were never written stall the engine in four states only
  (`Never-written ring words`_).
- Saturation of the 4-bit drop count per FIFO word (15 drops between two
  words), of DROP_COUNT itself and of the butterfly. No stream drives them
  that far.
- ``tdd_switch.v:53`` and ``54``, the limit on a boundary distance of 4,096
  or more, is reached by no run. Its cause was not looked into.
- ``test_mode`` and ``scan_en`` stay 0 in every run. The reset bypass is
  exercised only by the scan shift check (``make scan-check``) and the
  four-state reset check (``make xcheck``), which are separate targets.
- The AXI master always holds BREADY and RREADY high, so the slave's wait
  for a late ready is not exercised.

Never-written ring words
------------------------

The wrap run writes every ring word before its core reset. Without that
fill, a PSS cut by a core reset right after power-on has its P0 just below
2^24 while the write index restarts at 0, and the weights read the PSS's
first samples from ring words that nothing has written since power-on.
``make xprop`` builds this case in ``tests/xprop/xprop_tb.sv``. The core
reset comes 100 samples into the stream, a PSS of ``N_ID2`` 2 starts 100
samples later, and the reset ends 118 samples into it. The peak starts the
engine with SSB_START at 0xFFFF9C, so the first 100 of the 256 weight reads
are of ring words 0x79C to 0x7FF, which the SRAM model holds as unknown.

In four states those 100 words make all four correlation sums of
``weight_unit`` unknown. When the summing ends, ``ready <= fits`` loads an
unknown into ``ready`` (the engine's ``weights_ready``). The shift branch,
whose condition is ``!summing && !ready && !fits``, is then never taken, so
the sums stay unknown, and the ``else if (!ready)`` branch that would load
``fits`` again is never taken either. WEIGHTS leaves only on
``weights_ready && !clear``, which the simulator takes as false, so the
engine stays busy in WEIGHTS until the next core reset and ignores every
later peak. The unknown enters control at ``fits`` in ``weight_unit.v``,
through the register ``ready``. At the end of the stall every other
sequencing register of the engine, the combiner, the FFT, the SSS search and
the PBCH unit is known.

On silicon every word holds some pattern of 0s and 1s, and with any of them
the run finishes. ``fits`` is the only decision of the engine that depends on
sample values. The shift is arithmetic, ten shifts bring any 18-bit sum
(-2^17 to 2^17 - 1) into eight bits, and a sum that fits still fits after
another shift, so ``ready`` rises at most eleven cycles after the summing
ends. Every other state leaves on counts and handshakes: LOAD on the
combiner's load index 255, TRANSFORM on ``fft_done`` after eight stages of
263 cycles, SEARCH after the 21 passes of ``sss_search``, DETECT and EQUALIZE
on ``pbch_done`` after a fixed walk of the bins. Ring grants depend on the
indices alone. Sample values reach the metric compares of ``sss_search`` and
``pbch_unit``, but these only choose which result is kept. The symbols are
read from P0 + 274 on, after the PSS and so after the reset, and are always
written.

``make xprop`` runs the case 14 times, each with at most 2 threads, which
took 17 s and 30 s in two passes on a shared machine. In the SRAM runs the
simulator keeps the SRAM models alone in two states from the start given, and
the rest of the design in four. The resolved runs keep the SRAMs unknown and
deposit random known values into the four sums on the cycle the summing ends,
so that only that register leaves the four states.

.. list-table::
   :header-rows: 1

   * - run
     - SRAM contents
     - weight sums
     - result
   * - stall
     - unknown
     - from the ring
     - 100 of 256 weight reads unknown, ``weights_ready`` unknown from the
       cycle after the summing ends, engine busy in WEIGHTS 60,000 cycles
       after the peak
   * - resolved, seeds 1 to 3
     - unknown
     - deposited
     - ``ready`` after 10 shift cycles, SSB_DONE
   * - sram_0 and sram_1
     - all 0s and all 1s
     - from the ring
     - ``ready`` after 5 shift cycles, SSB_DONE
   * - sram_random, seeds 1 to 8
     - random
     - from the ring
     - ``ready`` after 3 to 6 shift cycles, SSB_DONE

Every run that finishes raises SSB_DONE 18,959 cycles after the peak, with no
overrun and every FFT bin known. The stall is therefore an effect of the
four-state simulation and not a fault of the design. Such a run decodes a
PSS of which 100 samples are stale or power-up contents, much as the wrap
run's first part decodes one with 100 samples of noise. The stall run passes
only while the engine stalls on ``weights_ready``, so a change to the weight
unit's control shows there. ``make xprop`` is not part of the sign-off or of
CI, and no gate-level run of the case was made.

Clock-gate enables after reset
------------------------------

Every clock gate of the block is a ``sky130_fd_sc_hd__sdlclkp`` cell, in the
RTL through ``clock_gate`` and in a routed netlist also as the copies that the
clock tree makes. A gate whose enable is unknown clocks its unit in four-state
simulation as if it were open, and the four-state reset check judges only the
outputs, so it cannot see such an enable (Design review, Clock gating (R5),
finding R5-9). ``make gate-xcheck`` therefore runs the same reset testbench
with ``tests/xcheck/gate_x_probe.sv`` added, which binds a probe into every
drive strength of the gate cells, with and without the scan pin, and a
monitor into ``reset_x_tb``. From the release of the resets on, with
``scan_en`` low, every gate is sampled 1 ns after each rising core_clk edge.
The check samples in the high phase because GCLK is 0 whenever CLK is low, which
would hide an unknown latch. The gate on cfg_clk (``u_regs.u_config_gate``)
is in its high phase at every second sample.

A gate fails when GATE or GCLK is X or Z at any sample. The run prints the
number of gates watched and how many were seen open, an ``unknown gate`` line
for each failing gate and ``GATECHECK PASS`` or ``GATECHECK FAIL`` as its
verdict. It also fails when fewer than 100 cycles are watched or fewer gates
than the netlist has instances of the gate cells. The RTL is held to the
count of the synthesized netlist, because synthesis keeps every instantiated
gate. The target runs the RTL and each netlist in ``GATE_X_NETLISTS`` (the
synthesized netlist unless given) and never rebuilds a netlist, so a routed
one is checked as it stands. Every run watched 215 core cycles.

.. list-table::
   :header-rows: 1

   * - design
     - gates watched
     - seen open
     - result
   * - RTL
     - 55
     - 48
     - PASS
   * - synthesized netlist (``build/flow/synth/cerise_sync.v``)
     - 55
     - 48
     - PASS
   * - routed netlist (``build/flow/final.v``)
     - 642
     - 635
     - PASS
   * - routed netlist of run 24, release 1.1 (``build/wt3_build/flow/final.v``)
     - 642
     - 635
     - PASS
   * - views netlist of run 24 (``build/wt3_build/flow/views/cerise_sync.v``)
     - 642
     - 635
     - PASS

Both layouts are of the present RTL, and their routed netlists are
identical. The clock tree made 642 gates of the 55. A first run on the layout
that ``build/flow`` held before it was rebuilt, of the RTL before the gating
at the SRAMs, the idle units and the register file, also passed with its 43
gates (the lane gates and the delay line's gate). The seven gates never seen
open are those of the SRAM wrappers, whose chip selects stay low in a run
without traffic. Their pins are known, which shows that ``selected`` loads
from a known ``cs``, but their open phase is not exercised.

``make gate-xcheck-fault`` applies ``tests/cases/gate_enable_fault.patch`` to
a copy of the RTL. It takes ``rst`` out of the wake term of the SSS search's
idle gate, so the gate's tail counter, which has no reset of its own, never
loads and stays unknown. The target passes only if the run then fails on that
gate with all 55 gates watched::

    gate-xcheck rtl: gates watched: 55, expected 55, over 215 core cycles after reset, 1 unknown, 47 seen open, XCHECK PASS GATECHECK FAIL exit 1
    unknown gate reset_x_tb.dut.u_sss.u_clock_gate.u_gate.u_icg at cycle 1: CLK 1 GATE x GCLK x
    gate-xcheck-fault: caught, reset_x_tb.dut.u_sss.u_clock_gate.u_gate.u_icg unknown after reset

The reset check passes the same copy, which is the gap that R5-9 describes.
The patched copy was also synthesized once by hand into a scratch folder. Its
netlist failed on the same gate, and also on the FFT's unit gate and the gate
of its first buffer, which the unknown reaches there.

The check covers the quiet state after reset only, with no traffic and
``test_mode`` and ``scan_en`` low, so an enable that becomes unknown later
or only in scan is not seen. Netlists run without delays. Both targets run
in CI, and ``make signoff`` runs ``make gate-xcheck`` on the synthesized and
the routed netlist; neither is part of the sign-off command's checks.

Clock phase of the SRAM macros
------------------------------

Each SRAM wrapper (``sram_256x32`` and ``sram_512x32``) clocks its macro
through a clock gate on its own ``clk``, which is core_clk in all seven.
Every rising edge of the macro clock must therefore come at a rising edge of
core_clk. A gate fed with the inverted clock, as in the mutant
``clock_gate.v:9`` above, changes no value or cycle at the ports, but even
in zero-delay simulation its macro clock rises in another time step, at the
falling edge of core_clk.

``clock_phase_check`` in ``tests/xcheck/clock_phase_check.sv`` is bound into
both wrappers, where it compares ``macro_clk`` with the wrapper's ``clk``.
The mutant check simulates a flattened netlist, which keeps the macros but
not the wrappers, so a second copy is bound into the two macro models. It
compares ``clk0`` with the block's ``core_clk``, which it finds upward by
the top's module name (``cerise_sync.core_clk``). In the RTL both copies
run, 14 in all, and in a flattened netlist the seven at the macros.

A macro clock edge fails when core_clk is not 1 at it, or when no rising
edge of core_clk falls in the same time step. The processes of the two
clocks may run in either order within a time step, so an edge with core_clk
at 1 waits for the next core_clk edge to be judged. Every failure is
counted, and the first four of each clock are reported with ``$error``.

``clock_phase_tb`` in ``tests/benches/clock_phase_tb.sv`` has a single run,
``ssb``. One PSS in noise, the stream of the soft-bit fill in
``crossing_tb``, takes the engine through the ring, both FFT buffers and the
PBCH unit until SOFTBITS_HELD, and soft-bit word 0 is then read back. The
run fails unless seven clocks were watched at the macros and seven or none
in the wrappers, every watched clock rose at least once, and no edge was
off. It takes 26,449 core cycles.

``make clock-phase`` (``mk/phase.mk``) runs it in the four-state simulator
on the RTL and passes with ``BENCH PASS`` and a clean exit. ``make
clock-phase-fault`` applies ``tests/cases/clock_phase_fault.patch`` to a
copy of the RTL. The patch gives ``sram_256x32`` a parameter that feeds its
gate the inverted clock and sets it in ``u_fft.u_buf0`` alone, which does
what the mutant does. The target passes only if the run then ends in
``BENCH FAIL`` with exit status 1, not by a time-out, after the clocks were
watched and the soft bits held, with failure messages for both checkers of
FFT buffer 0 and for no other clock. Both targets passed on commit 2ef60d0,
in about 10 s each with the build.

.. list-table::
   :header-rows: 1

   * - macro clock
     - rising edges, RTL
     - off the core_clk edge, RTL
     - off the core_clk edge, fault copy
   * - ``u_fft.u_buf0``
     - 11,739
     - 0
     - 11,738 of 11,738
   * - ``u_fft.u_buf1``
     - 6,160
     - 0
     - 0
   * - ``u_pbch.u_softbits``
     - 438
     - 0
     - 0
   * - ``u_ring.u_bank0`` to ``u_bank3``
     - 1,746, 1,760, 1,747 and 1,732
     - 0
     - 0

The counts are the same at the wrapper and at the macro. The fault copy
failed from the first macro clock edge, before the resets act::

   clock-phase: clock_phase_tb.dut.u_fft.u_buf0 macro clock rose at 13.021 ns, off the rising edge of core_clk (core_clk 0, last rise at 6.510 ns)
   CHECK clock_phase: FAIL, 23476 macro clock edges off the rising edge of core_clk
   RUN ssb: 7 checks, 1 failed, 26449 core cycles
   clock-phase-fault: caught, FFT buffer 0's macro clock rises off the rising edge of core_clk

Everything else in that run, including the soft bits and the cycle count,
was as on the RTL, as the mutant's survival in the port testbenches showed.

The testbench is the fourth ``[[extra_bench]]`` of
``signoff/cerise_sync.toml``, so it counts for coverage and mutants but is
not run at a release. In the sign-off run of commit 2ef60d0 it passed in
Verilator on the RTL, with all 14 checkers, and on the flattened netlist
with no mutant, with the seven at the macros. It caught the mutant at the
first edge of FFT buffer 0's macro clock, 13.021 ns into the run. CI runs
``make clock-phase clock-phase-fault``.

Not covered:

- Delays. The check compares time steps of a zero-delay simulation, so the
  insertion delay and skew of the gated clocks are left to the sign-off's
  timing.
- An edge that a gate drops or adds at a core_clk edge. That is a matter of
  the enable, which the ports and ``make gate-xcheck`` judge.
- ``scan_en`` high, and netlists other than the flattened one of the mutant
  check. The upward name assumes that the top module is ``cerise_sync``.

Spare cells
-----------

``make spare-check`` (``scripts/spare_check.py``) reads the routed DEF and
the layout's spare list and fails on a listed spare that is missing or of
another cell, an incomplete group, a spare pin on a net with any other
cell's pin, an input off its group's tie net, an output that drives
anything, a reach over 150 um (105 um for the register file and AXI slave,
command crossing, frame tracker, TDD switch and core status), or an input it
cannot read. It reads COMPONENTS and NETS only, measures between cell
origins and takes the SRAMs' sizes from their LEF. On run 34::

    groups: 112, 112 complete
    reach: 148.6 um (limit 150 um) over 50988 cells
    unit reach: 98.5 um (limit 105 um) over 1585 cells
    spare-check: PASS 1120 spares and 112 tie cells in 112 complete groups, reach 148.6 of 150 um, unit reach 98.5 of 105 um

``make spare-check-fault`` writes four faulty copies of a small case
(``tests/cases/spares_small.def``, from ``tests/cases/spares_small.py``) and
demands that each fails with its own reason, after the clean copy passes::

    clean: spare-check: PASS 60 spares and 6 tie cells in 6 complete groups, reach 127.3 of 150 um, unit reach 65.7 of 105 um
    missing: spare-check: FAIL missing (1), incomplete group (1), reach (1)
    output: spare-check: FAIL connected to logic (1), output drives (1)
    moved: spare-check: FAIL reach (1)
    untied: spare-check: FAIL untied input (1)

The spare flops are scan flops on no chain. The scan check's chain count
sets aside the flops named in the layout's spare list and still fails on any
other flop outside the chains (``scan: 16 chains, 12759 flops, longest 870,
112 spare flops set aside`` on run 32); whether they are still tied is the
spare check's to judge. With RESET_B tied low each holds Q at 0, and the
four-state reset check passed on run 32's routed netlist with them in.
Sign-off's ``equiv``, ``structure`` and ``placement`` passed on run 34 with
the spares in. No ECO has used a spare.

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

Lockstep against release 1.0
----------------------------

Release 1.1 gates the SRAM clocks and the registers of the idle units to
save power (:doc:`power`). The outputs must stay exactly those of release
1.0 (commit 7258639), cycle for cycle. ``make lockstep`` checks this on the
main testbench by simulating both versions side by side, and CI runs it.

The release's RTL files, as its own ``design.json`` lists them, are taken
from git (``LOCKSTEP_BASE``, 7258639 by default), and
``scripts/lockstep_rtl.py`` gives every module they define the prefix
``base_``. The present RTL (``LOCKSTEP_CURRENT_RTL``, ``rtl`` by default)
is copied with only its top renamed to ``cerise_sync_current``. Kit cells
and SRAM macros keep their names, so both versions run on the same models
from ``tb/models``. The script stops if an old module name is left anywhere
outside comments, or if a copy does not pass the simulator's parse check.

The shim ``tests/lockstep/cerise_sync.sv`` takes the place of the top in
``cerise_sync_tb``. It has the top's ports and LANES, feeds the same inputs
to both versions, drives the testbench from the present RTL and compares all
eleven outputs with ``!==`` at every rising and falling edge of core_clk,
cfg_clk and rx_clk. The outputs are sampled by a clocking block, which takes
their values before any event of the edge's time step, so each comparison
sees what both versions settled to after the previous edge of any of the
three clocks. The shim does not sample at a fixed delay after the edge, because
rx_clk drifts against core_clk and such a sample can fall in the time step
of another edge, and because a gated clock adds delta cycles to one version
only.

The twelve runs have a log each in ``build/lockstep`` and go four at a time,
with two threads each. A run passes when the testbench ends in
``BENCH PASS``, the shim prints ``LOCKSTEP PASS`` (at least one comparison
and no mismatch) and the simulator exits 0 within 600 s. The shim prints the time,
the port and both values of the first 20 mismatches of a run and counts all
of them. ``make lockstep`` prints one line a run and fails if any run fails.

All twelve runs passed in 92 s with ``rtl`` still equal to the release's
RTL, and again on the gated RTL of commits d5edbd1 (73 s) and c4ff017, the
RTL of release 1.1 (90 s), with the same comparison counts and no
mismatch. The times are wall times with four runs side by side, and include the
build of each run.

.. list-table::
   :header-rows: 1

   * - run
     - comparisons
     - samples with an unknown output
     - time (s)
   * - workload
     - 577,746
     - 15
     - 24.8
   * - reset_rx
     - 364,274
     - 15
     - 18.0
   * - reset_core
     - 346,298
     - 15
     - 16.7
   * - reset_cfg
     - 214,301
     - 32
     - 11.1
   * - axi
     - 634,384
     - 15,434
     - 27.5
   * - beams
     - 2,015,514
     - 15
     - 66.7
   * - rx_fast
     - 296,019
     - 15
     - 13.4
   * - rx_slow
     - 297,529
     - 15
     - 13.5
   * - phase
     - 224,403
     - 15
     - 9.7
   * - nco_wrap
     - 290,690
     - 15
     - 3.6
   * - reset_phase
     - 243,236
     - 15
     - 10.2
   * - cases
     - 844,910
     - 15
     - 30.6

``make lockstep-fault`` runs the same on a copy of the present RTL with
``tests/cases/lockstep_fault.patch`` applied, which inverts bit 0 of the
N_ID2 that ``core_status`` captures for PEAK_POS. It passes only if the
lockstep fails, at least one run fails on a mismatch and every run reaches
its verdict. It passed in 63 s, with mismatches in nine runs. The first was in
workload::

   LOCKSTEP MISMATCH at 184556.819 ns: s_axi_rdata is 303223, release 1.0 gives 203223
   lockstep workload: FAIL, BENCH FAIL, LOCKSTEP FAIL, 577746 comparisons, 68 mismatches, exit 1 after 16.3 s

In reset_cfg the testbench passed and the lockstep failed on 17 mismatches.
reset_rx, nco_wrap and reset_phase showed no mismatch.

These are not compared:

- Internal state. A register or SRAM word that differs is seen only when it
  reaches a port within the twelve runs, so a gated write that no run reads
  back goes unnoticed.
- Unknown values as such. ``!==`` takes X as a value, so both versions must
  be unknown in the same bits, and an X in both passes whatever the hardware
  would give there. Every run has unknown outputs in its first 15 samples,
  before the resets act. reset_cfg has 17 more, which were not looked into,
  and in the axi run ``s_axi_rdata`` carries soft-bit words that were never
  written.
- A change that lasts less than the time to the next clock edge, and the
  outputs after the last edge before the run ends.
- ``test_mode`` and ``scan_en``, which stay 0, so the test enable of the
  clock gates is not exercised. ``scan_out`` is compared but is 0 in the RTL.
- LANES other than 42, the internal and lane testbenches, and gate-level
  runs.

Expected differences
~~~~~~~~~~~~~~~~~~~~

The RTL in ``rtl`` holds the fix of release 1.2 from commit ac38043 on, so
the lockstep now compares that fix with release 1.0. Its CORE_IN_RESET is
held one core cycle longer (review R6-6). After each core reset, reset_core
and reset_phase pair a CTRL write with a STATUS read until two pairs are
answered normally. For the release on the odd core phase this now takes
three pairs instead of two, and the extra pair is answered as during the
reset. Its write ends with SLVERR and its STATUS read shows CORE_IN_RESET,
where release 1.0 answers OKAY and 0. ``LOCKSTEP_EXPECTED`` in ``mk/lockstep.mk``
lists each such run with its number of mismatches and the only mismatches
allowed in it, as output, value and release 1.0's value.

.. list-table::
   :header-rows: 1

   * - run
     - mismatches
     - allowed
     - where they fall
   * - reset_core
     - 32
     - ``s_axi_bresp`` 2 for 0, ``s_axi_rdata`` 8 for 0
     - 16 compared edges from 1,313,668.512 to 1,313,740.126 ns, after the
       release on the odd phase
   * - reset_phase
     - 34
     - the same two
     - 17 compared edges from 817,315.616 to 817,387.230 ns

Such a run passes when the testbench ends in ``BENCH PASS``, the count is
exactly the listed one, every printed mismatch is an allowed one, each
allowed one shows, and the simulator ends within its time limit with exit
status 1 and no error line but the shim's own. The shim prints only the
first 20 mismatches of a run, so the count stands for the rest. To see them
all, both runs were run once with a copy of the shim that prints every
mismatch. Each of the 32 and 34 is one of the two allowed, and they come in
pairs at the same edges, in one stretch of about 72 ns a run. Every other
run must pass as before, with no mismatch.

``make lockstep`` passed on the RTL of commit ac38043, with four runs side by
side on a machine that a sign-off run shared::

   lockstep reset_core: pass with its expected differences (s_axi_bresp=2/0 s_axi_rdata=8/0), BENCH PASS, LOCKSTEP FAIL, 346326 comparisons, 32 mismatches, exit 1 after 34.4 s
   lockstep reset_phase: pass with its expected differences (s_axi_bresp=2/0 s_axi_rdata=8/0), BENCH PASS, LOCKSTEP FAIL, 243236 comparisons, 34 mismatches, exit 1 after 22.8 s
   lockstep: 12 of 12 runs passed against 7258639, 2 with their expected differences, in 166 s

The other ten runs had the comparison counts of the table above and no
mismatch. The extra pair makes reset_core 10 core cycles longer than on
release 1.1 (123,689 cycles and 346,326 comparisons).

The expected differences were seen to fail both ways. On the copy of release
1.1 that ``make bench-crossing-fails`` builds (`Release 1.1 rebuilt from the
present RTL`_), both runs had no mismatch and failed on the count, the two
missing kinds, the verdict and the exit. ``make lockstep-fault`` passed in
139 s, with 9 of the 12 runs failed on a mismatch. reset_core was among them
with 83 mismatches, BENCH FAIL and the testbench's own error, while
reset_phase, where the planted bit never reaches a port, passed with its
expected differences::

   lockstep reset_core: FAIL, BENCH FAIL, LOCKSTEP FAIL, 346326 comparisons, 83 mismatches, exit 1 after 32.4 s (not as expected: count other-error bench; expected 32 mismatches, only s_axi_bresp=2/0 s_axi_rdata=8/0)
   lockstep-fault: the planted fault failed 9 of 12 runs on a mismatch

The first 20 mismatches of that reset_core run were all allowed ones, so
only the count told the planted fault apart there.

The cases run ends with five SSB restart cases (`Restart edge runs`_). On
them the engine restarts its run, which release 1.0 cannot, so release 1.0
decodes another peak, answers STATUS polls with other busy bits and gives
other results and soft bits. The testbench judges these cases against the
model. Their mismatches are too many and too varied to list by kind, so the
run's entry in ``LOCKSTEP_EXPECTED`` gives their count and the testbench
check that opens the first restart case (``cases:150216:from=early_140_case``).
The run passes when the count is exact, the log holds that check's line, the
first mismatch comes after it, and the other conditions above hold. Everything
before the restart cases, the first 48 of the run's 100 checks, is thus
still equal to release 1.0 at every edge, while the restart cases are
compared with the model alone. ``make lockstep`` on commit 5874b2b::

   lockstep cases: pass with its expected differences (mismatches after CHECK early_140_case), BENCH PASS, LOCKSTEP FAIL, 1465354 comparisons, 150216 mismatches, exit 1 after 16.3 s
   lockstep: 12 of 12 runs passed against 7258639, 3 with their expected differences, in 32 s

The first mismatch is at 4,417,665.467 ns, after ``early_140``'s
engine_free check: ``s_axi_rdata`` holds 1 where release 1.0 gives 3. The rule was seen to
fail with the marker set to a later check of the same case
(``from=early_140_ssb_done``: ``not as expected: before-early_140_ssb_done``)
and to a check that no run prints (``no_such_check-missing``), and in
``make lockstep-fault``, where the planted bit shows in the cases run before
the restart cases (``count before-early_140_case other-error bench``).

LEAD-write tests
----------------

``lead_tb`` in ``tests/benches/lead_tb.sv`` checks the TDD switch's
outcomes for LEAD writes that meet their output's event (R8-1), LEAD writes
just after a core or cfg reset while locked and LEAD writes that meet a
count step of 0 or 2 (R9-4), and a cfg reset during an SSB run (R8-2). It
uses the ports alone, so that it runs on the RTL and on a routed netlist.
Each case locks the tracker again through FRAME_OFFSET so that the count
stands at a chosen position at a known edge, and checks that calibration by
FRAME_POS and by a reference output whose lead stays 700. Pattern codes
alternate and each truth table gives the two codes opposite values, so every
event changes its pin, and after the event of the boundary under test the
bench flips that entry, so that a second event would change the pin again.
Every change on all eight pins is matched in order against the expected
events.

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - what it checks
     - release 1.3's RTL
   * - lead_raise
     - 90
     - a raised lead already passed by the count fires late and once, at
       distances of 2,000 down to 1 and at the frame wrap, on outputs 0
       and 5; a raised lead still ahead fires at its position
     - 16 fail (the event is lost)
   * - lead_lower
     - 98
     - a lead lowered after its event does not fire again, at distances of
       2,000 down to 0 and at the wrap
     - 18 fail (a second event)
   * - lead_event_cycle
     - 146
     - writes accepted from four core cycles before to four after the old
       event, raising 300 to 1,200 and lowering 1,200 to 300
     - 18 fail
   * - lead_boundary
     - 130
     - writes at distances of 3 to 0 from the boundary: one event for each
       of the two boundaries
     - 22 fail
   * - lead_step
     - 210
     - writes that meet a step of 2 or of 0, with leads raised onto the
       count that the step skips, lands on or holds, and lowered from it
     - 26 fail
   * - lead_core_reset
     - 42
     - a one-cycle core reset while locked, on both phases of a cfg cycle,
       with LEAD_0 or LEAD_5 raised or lowered in the first cycle after it,
       then a new lock
     - pass
   * - lead_cfg_reset
     - 22
     - a cfg reset of two cfg cycles while locked, with a LEAD write as the
       first transfer after it, then set-up and a new lock
     - pass
   * - lock_first
     - 14
     - locks in symbols 0, 5, 150 and 279, with event positions passed
       before, during and after the walk
     - pass
   * - cfg_reset_run
     - 6
     - a cfg reset of four cfg cycles 5,000 cycles into an SSB run: the run
       ends held, peaks are skipped, and SOFTBIT_RELEASE starts the engine
       again
     - pass

The count steps by one in every run but lead_step, with NCO_FREQ at 0.
lead_step writes NCO_FREQ while locked: 2^26 gives a step of 2 on the 64th
count update after the word is loaded, and -2^26 gives steps of 0 on the
first and the 65th. The bench takes the step of 2 or the second step of 0,
and writes 0 again before the next one is due. The step comes where the
count ``x`` stands 1,000 short of the boundary, so a step of 2 goes from
``x`` to ``x + 2`` and a step of 0 holds ``x`` for two cycles, and the LEAD
write is accepted from five edges before the step to eight after it. A
write acts one core cycle after the cfg edge that accepts it, but the bench
does not rely on that alone: outputs 3 and 6 get their events on the counts
either side of the step (``x + 1`` and ``x + 2`` for a step of 2, ``x`` and
``x + 1`` for a step of 0), so their pins place the step to the edge, and
each case's calibration check holds them.

The reset runs lock, let every output run its events, and reset where the
count is 1,250 short of the boundary, away from every event. lead_core_reset
holds core_rst_n low at one core edge ``E``, once on a cfg edge and once
between two. The reset acts at ``E + 2`` for that cycle alone, and the first
cfg edge after it is ``E + 4`` or ``E + 3``. That edge still answers as
during the reset (the interface description, AXI4-Lite behaviour), and the
LEAD write is accepted there beside a STATUS read, which must show
CORE_IN_RESET set and LOCKED clear. The write is an ordinary one and must
complete with OKAY and take effect. ``fe_ctrl`` must read 0 after ``E + 2``
and SAFE_STATE three cycles later, and stay there until firmware locks
again. lead_cfg_reset holds cfg_rst_n low at two cfg edges and resets the
master with the cfg domain. The master raises its LEAD write just after the
first rising edge with cfg_rst_n high, so that the slave takes it in the
first cycle in which it accepts a transfer. That is six core edges after the
release in this RTL, and the bench allows eight. Every other LEAD_i,
SAFE_STATE and TRUTH must then read their reset values and ``fe_ctrl`` 0.
Firmware sets up again, except for the LEAD just written. In both runs the
tracker then locks at the same position as before, and every output must
follow its lead from the first event on, the output under test the lead
written after the reset.

``make bench-lead`` runs every run on ``LEAD_RTL``, the RTL of
``design.json`` unless given, which holds release 1.4's fix.
``make bench-lead-fails`` builds release 1.3's RTL as a copy of ``rtl`` with
``eco/tdd_lead.patch`` reversed, with no fuzz, and stops if the patch does
not reverse exactly. It passes only if lead_raise, lead_lower,
lead_event_cycle, lead_boundary and lead_step end in ``BENCH FAIL`` there on
exactly the checks named in ``mk/lead.mk``, the other runs pass, and every
calibration check passes. A raise on release 1.3 is lost when the write is
accepted after the switch has compared the count update that reaches the new
position, which it does two edges after that update, and a lower fires again
when accepted after the old event's compare. In lead_step that is a write 3
edges after a step of 2 onto the new position and 2 or 4 edges after a step
of 0 that holds it.

The reset runs pass on release 1.3 too, so ``make bench-lead-fails`` also
runs them on a copy of ``rtl`` with ``tests/cases/lead_reset_fault.patch``,
whose register file drops a LEAD write accepted while CORE_IN_RESET reads 1
or as the first write after a cfg reset. Every case must then fail its
read-back of LEAD_i and the events of its output, and nothing else.

Each run takes 2 to 6 s on the RTL with its build, and lead_step 8 to 10 s,
on a shared machine. All nine runs also pass in Verilator on the RTL, with
the same core cycles, lead_step in 3.5 s after a build of 17 minutes. On
the routed netlist of release 1.4 the runs took 3 to 28 s each, before
lead_step and the reset runs were added, which have not been run on a
netlist. A second event with the same value within a few cycles of the
first changes no pin, so no port-level test sees it.

Crossing and reset tests
------------------------

``crossing_tb`` in ``tests/benches/crossing_tb.sv`` checks the block where
the cfg and core domains meet: a core reset of a single core cycle, NCO_FREQ
byte writes against a steering update, and responses that the master holds
back. It uses the ports alone and drives AXI itself, because it must place a
request on a chosen cfg edge and hold BREADY or RREADY low, which
``axi_lite_master`` never does. The samples come from
``tb/sample_source.sv``. rx_clk runs at exactly 2.5 core periods, and the
testbench stops and restarts it, so that a run can repeat a whole episode
from reset with the same phase between the clocks every time.

``make bench-crossing`` runs the three runs in the four-state simulator on
``CROSSING_RTL``, the RTL of ``design.json`` unless given, with logs in
``build/crossing/bench``. It fails unless every run ends in ``BENCH PASS``
with a clean exit. ``make bench-crossing-fails`` builds the RTL of release
1.1 as a copy of ``rtl`` with ``eco/tdd_lead.patch`` and then
``eco/axi_core.patch`` reversed, and passes
only if core_reset_pulse and freq_strobes end in ``BENCH FAIL`` on their
own checks, after the checks that set up each run have passed, and
response_hold passes. Both targets are in ``mk/crossing.mk``.

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - core cycles
     - time (s), four states
     - time (s), Verilator
     - what it checks
   * - core_reset_pulse
     - 78
     - 29,707
     - 1.5
     - 0.2 to 0.4
     - a one-cycle core reset on both phases of a cfg cycle, with a
       soft-bit read and an NCO_FREQ write around it
   * - freq_strobes
     - 61
     - 223,871
     - 4.3
     - 1.5 to 3.0
     - NCO_FREQ writes with WSTRB 0001, 0011, 0111 and 1111 around a
       steering update, on both parities of the update's edge
   * - response_hold
     - 49
     - 27,697
     - 1.5
     - 0.2 to 0.5
     - BREADY and RREADY held low with a second request waiting, and cfg
       resets with responses pending or a soft-bit read in flight

The four-state times are wall times of one run with its build. The
Verilator times leave out the build, which took 43 s, and range over several
builds on a shared machine.

core_reset_pulse
~~~~~~~~~~~~~~~~

An engine run on a PSS in noise fills the soft-bit buffer, and the stream
then stops so that the buffer keeps its words. Word 0 holds 0x38145030 in
both simulators. Each of 25 trials holds core_rst_n low at exactly one core
edge E, and has a read of that word and an NCO_FREQ write accepted together
on a cfg edge A. A - E takes the even values from -12 to 12, with E on a cfg
edge, and the odd values from -11 to 11, with E between two cfg edges.

The core reset acts two core edges after the port changes, so it ends at
edge E + 2, and the interface description (AXI4-Lite behaviour) makes the
first cfg edge after that answer as during the reset and every later one
normal. That edge is A - E = 4 with E on a cfg edge and 3 with E between
them. There the read and the write must both end with SLVERR, and the word
must stay 0. From A - E = 5 on the read must return OKAY with the held word,
and the write OKAY with its word loaded. Before that a read may end with
SLVERR from A - E = -11 on, since it may be in flight when the reset acts,
and a write from -2 on. After OKAY the word is 0 for a write accepted 8 or
more cycles before the pulse, whose word the reset cleared, and may be 0 or
the written word in between. The bounds of -11, -2 and -8 are ours, well
outside what the soft-bit path needs. Every access must be answered within
32 cfg cycles, and a STATUS read 24 cycles after the trial must complete
with CORE_IN_RESET clear, which shows that ARREADY rose again. A read that
gets no answer fails its check, and a cfg reset then frees the slave so that
the sweep goes on.

freq_strobes
~~~~~~~~~~~~

Every episode resets the whole block, starts rx_clk on a fixed core edge and
locks the tracker with N_ID2 1, a 5 ms period and NCO_FREQ at 0xFFFFFFF5
(F0). A PSS at stream sample 64 gives a peak 16 counts before EXPECTED_POS,
so the update takes the word to F1 = 0x00000005 and starts a correction of
16 counts. KP_SHIFT and KI_SHIFT are 0, so that the update is exactly the
error, and words this small give no NCO carry anywhere near it.

Three episodes of each parity find the update. The first reads PEAK_POS
with EXPECTED_POS far away. The second reads FRAME_POS back to back, every
6 core cycles. The correction starts in the cycle after the update, so the
first read that shows k extra counts was accepted k + 1 edges after it. The
third reads NCO_FREQ back to back, and the change must bracket the same
edge. Parity 1 starts rx_clk one core period later, which must move the
update by exactly one edge. On release 1.1 the update lands on edge 3,777
of the episode in parity 0 and on 3,778 in parity 1.

Each parity then has one episode for every cfg edge from 7 core cycles
before the update to 5 after and every strobe, 52 in all, with the data
0x5B3C7E81. A write acts one core cycle after the edge that accepts it. The
merge below takes the strobed bytes from the data and the others from the
word named.

.. list-table::
   :header-rows: 1

   * - the write acts
     - NCO_FREQ afterwards
     - with WSTRB 0011
   * - before the update's cycle
     - merge with F0, then the update on top (16 more)
     - 0xFFFF7E91
   * - in the update's cycle
     - merge with F0, the loop update discarded
     - 0xFFFF7E81
   * - after it
     - merge with F1
     - 0x00007E81

Each episode also checks the error in TRACK_STATUS (-16) and PEAK_POS, so an
episode that did not repeat its calibration fails. The last check,
``freq_same_cycle_parities``, does not depend on the measured edge. Writes
act only on odd edges, so in a correct design the merge with F0 and no
update shows up only in the parity whose update lands on an odd edge. A
merge with the word of the cycle before acceptance shows it in the other
parity too, for a write accepted on the update's own edge.

response_hold
~~~~~~~~~~~~~

The soft-bit buffer is filled as above. A write is held for 8 cfg cycles
with BREADY low while a second write waits. BVALID and BRESP must hold,
AWREADY and WREADY must stay low, and the second write must then complete,
with both values read back. Reads are held the same way with RREADY low,
once on SAFE_STATE, whose RDATA must stay 0x11 while SAFE_STATE is written
to 0x22 meanwhile, and once on a soft-bit word.

Five cfg resets follow. One has a write response pending, one a read
response, and three a soft-bit read accepted one, two and three cfg cycles
before the port falls. The testbench's master is reset with the cfg domain
and keeps its ready outputs low. BVALID and RVALID must fall without a
handshake, and all of AWREADY, WREADY, ARREADY, BVALID and RVALID must be
low from 6 core cycles after the port falls until it rises, which leaves the
reset synchronizer its two cfg cycles. A write and a read requested in the
first cfg cycle after the release must complete with OKAY and no stale
response, and a soft-bit read must then return the held word. On release
1.1 the first of the three soft-bit reads was dropped with no response, and
the other two were answered while the reset went through the synchronizer
and then cleared without a handshake.

Release 1.1 passes this run. Six faults put into copies of ``axi_regs.v``
outside the repository were each caught.

.. list-table::
   :header-rows: 1

   * - fault
     - failed checks
   * - write ready not held off by a pending write response
     - ``hold_write_second_waits``
   * - read ready not held off by a pending read response
     - ``hold_read_response``, ``hold_read_second_waits`` and the same two
       of ``hold_softbit``
   * - RDATA reloaded while RVALID waits
     - ``hold_read_response``, ``hold_softbit_response``
   * - BVALID kept through the cfg reset
     - ``reset_write_cleared``, ``reset_write_first_access``
   * - the soft-bit wait flag kept through the cfg reset
     - 29 checks from ``softbit_fill`` on, since the flag then starts
       unknown
   * - ARREADY high during the cfg reset
     - ``reset_write_ready_low`` and 9 more

Results on release 1.1
~~~~~~~~~~~~~~~~~~~~~~

``make bench-crossing-fails`` passed. core_reset_pulse failed 6 of its 78
checks, all in trials with the port low on a cfg edge. Reads accepted 2
core cycles before the pulse or on its edge hung, and the accesses at the
first cfg edge after the reset were taken as normal::

   CHECK pulse_cfg_edge_-2_read: FAIL soft-bit read accepted at 27748, no response, data xxxxxxxx, held word 38145030, core_rst_n low at edge 27750, SLVERR allowed
   CHECK pulse_cfg_edge_-2_status: FAIL STATUS read never accepted, STATUS xxxxxxxx
   CHECK pulse_cfg_edge_0_read: FAIL soft-bit read accepted at 27978, no response, data xxxxxxxx, held word 38145030, core_rst_n low at edge 27978, SLVERR allowed
   CHECK pulse_cfg_edge_0_status: FAIL STATUS read never accepted, STATUS xxxxxxxx
   CHECK pulse_cfg_edge_4_read: FAIL soft-bit read accepted at 28294, answered OKAY at 28302, data 38145030, held word 38145030, core_rst_n low at edge 28290, SLVERR required
   CHECK pulse_cfg_edge_4_write: FAIL NCO_FREQ write of 3100085a accepted at 28294, answered OKAY at 28296, word then 3100085a, core_rst_n low at edge 28290, SLVERR required

The reset level that ``core_status`` hands to the cfg side lasts one core
cycle, and a cfg edge sees it only when the port was low between cfg edges.
With the port low on a cfg edge the slave never learns of the reset, and a
soft-bit read whose request the reset erased waits for ever, with ARREADY
low until a cfg reset. The trials between cfg edges all passed, with SLVERR
for the reads in flight and at the first cfg edge after the reset.

freq_strobes failed 4 of its 61 checks, the three partial writes accepted
on the update's edge in parity 1 and the parity check::

   CHECK freq_parity1_0001_at0: FAIL write acts at edge 3779, update at 3778 (after): NCO_FREQ ffffff81, expected 00000081 (before ffffff91, same cycle ffffff81, after 00000081), error -16, peak 3411, write accepted at 181376, answered OKAY at 181378
   CHECK freq_parity1_0111_at0: FAIL write acts at edge 3779, update at 3778 (after): NCO_FREQ ff3c7e81, expected 003c7e81 (before ff3c7e91, same cycle ff3c7e81, after 003c7e81), error -16, peak 3411, write accepted at 189092, answered OKAY at 189094
   CHECK freq_same_cycle_parities: FAIL partial writes that kept bytes of the word before the update: 3 in parity 0, 3 in parity 1, accepted at or after the update: parity 1 at 0 parity 1 at 0 parity 1 at 0

``axi_regs`` merges the write with NCO_FREQ as the accepting cfg edge sees
it, which is the word of the core cycle before that edge. The write acts a
core cycle later, after the update of that edge, and puts back the old
upper bytes.

Verilator 5.046 built the testbench with the RTL (``--binary --timing``,
the kit's functional cell models) and gave the same checks, failures and
core cycle counts with ``+period_ns=13.0208``, with 0 where the four-state
simulator shows unknown data.

Results with the fix
~~~~~~~~~~~~~~~~~~~~

The fix of ``eco/axi_core.patch`` (commit 03f892c) holds the core status
level for two core cycles and merges the strobed NCO_FREQ bytes in the frame
tracker. Applied to a copy of release 1.1's RTL, it passed all three runs
with ``make bench-crossing CROSSING_RTL="COPY/rtl/*.v"`` in 8.7 s, and in
Verilator as well.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.1
     - with the fix
   * - core_reset_pulse
     - 6 of 78 checks failed
     - 78 passed, 29,407 core cycles
   * - freq_strobes
     - 4 of 61 checks failed
     - 61 passed, 223,871 core cycles
   * - response_hold
     - 49 passed
     - 49 passed

With the fix, reads in flight during a pulse on a cfg edge end with SLVERR,
as do the read and the write at the first cfg edge after the reset::

   CHECK pulse_cfg_edge_0_read: PASS soft-bit read accepted at 27834, answered SLVERR at 27840, data 00000000, held word 38145030, core_rst_n low at edge 27834, SLVERR allowed
   CHECK pulse_cfg_edge_4_read: PASS soft-bit read accepted at 28000, answered SLVERR at 28002, data 00000000, held word 38145030, core_rst_n low at edge 27996, SLVERR required
   CHECK freq_same_cycle_parities: PASS partial writes that kept bytes of the word before the update: 3 in parity 0, 0 in parity 1

Not run or not covered:

- Random starts. Nothing in the testbench looks inside the design, and
  ``make eco-bench-crossing-netlist`` runs the three runs on the ECO's
  routed netlist with the kit's cell models, where they pass with the same
  check counts as on the RTL.
- The main sign-off configuration. The testbench is an ``[[extra_bench]]``
  of the ECO's configuration only (``signoff/cerise_sync-eco.toml``), where
  it counts for coverage and mutants, and not of
  ``signoff/cerise_sync.toml``, although it now passes on the RTL in
  ``rtl``. The sign-off's gate-level runs take the main testbench only.
- In freq_strobes the expected word of each episode rests on the update's
  edge as FRAME_POS shows it, which assumes that the correction starts in
  the cycle after the update. The NCO_FREQ brackets agree with it within 6
  cycles. A design that started the correction in another cycle would be
  judged one edge off, though ``freq_same_cycle_parities`` would still hold.
- The correction that a write in the update's cycle discards is not
  checked, only the word and the error in TRACK_STATUS. Each run uses one
  error, one F0 and one data word.
- The lower ends of the SLVERR windows in core_reset_pulse are the bench's own bounds,
  not numbers from the interface description, so a read that ends in
  SLVERR a few cycles too early passes. Only one core reset pulse width was
  tried.
- Clocks are ideal and zero-delay, with cfg and core edges in one time step.

Release 1.1 rebuilt from the present RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From commit ac38043 on the fix stands in ``rtl``, so ``make bench-crossing``
runs on it without being told, and ``make bench-crossing-fails`` no longer
reads release 1.1 from git. It copies the files of ``design.json`` and
takes the fix out again with ``patch -R`` (``CROSSING_FIX``, by default
``eco/axi_core.patch``). The copy differs from release 1.1 (commit 19033b5)
only in the unused ``search_en`` input of ``corr_array``, which is gone from
the module and from its instance in the top. A patch that no longer
reverses without fuzz stops the target.

Both targets passed on the RTL of commit ac38043, in 18 s and 26 s::

   bench-crossing core_reset_pulse: pass, RUN core_reset_pulse: 78 checks, 0 failed, 29407 core cycles, exit 0
   bench-crossing freq_strobes: pass, RUN freq_strobes: 61 checks, 0 failed, 223871 core cycles, exit 0
   bench-crossing response_hold: pass, RUN response_hold: 49 checks, 0 failed, 27697 core cycles, exit 0
   bench-crossing-fails core_reset_pulse: as expected on release 1.1, RUN core_reset_pulse: 78 checks, 6 failed, 29707 core cycles
   bench-crossing-fails freq_strobes: as expected on release 1.1, RUN freq_strobes: 61 checks, 4 failed, 223871 core cycles
   bench-crossing-fails response_hold: as expected on release 1.1, RUN response_hold: 49 checks, 0 failed, 27697 core cycles

The rebuilt copy failed exactly the checks of `Results on release 1.1`_,
with the same messages and core cycle counts. With
``CROSSING_FIX=tests/cases/crossing_fix_kept.patch``, whose reversal changes
a comment only and so leaves the fix in the copy, the target failed as it
must::

   bench-crossing-fails core_reset_pulse: NOT as expected on release 1.1, missing verdict pulse_read
   bench-crossing-fails freq_strobes: NOT as expected on release 1.1, missing verdict partial_write freq_same_cycle_parities
   bench-crossing-fails response_hold: as expected on release 1.1, RUN response_hold: 49 checks, 0 failed, 27697 core cycles

SSB ring start tests
--------------------

``ssb_start_tb`` in ``tests/benches/ssb_start_tb.sv`` plays clean SS/PBCH
blocks of a donor cell and judges what firmware gets from them. It acts as
firmware does at start-up (Integration notes, Firmware): it waits for
CORE_IN_RESET to clear, makes the case's register writes, and on each
SSB_DONE reads IRQ_STATUS, SSB_ID, SSB_START, SSB_POS, PEAK_COUNT and the
216 soft-bit words, clears SSB_DONE and writes SOFTBIT_RELEASE with its CTRL bits. It uses the
ports alone, so that it runs on the RTL and on a routed netlist, and takes
LANES as a parameter. The shipped 42 is built without the parameter, which a
netlist does not have. ``tb/sample_source.sv`` places the case's window
(``tests/cases/README.rst``, SSB ring start cases) every 38,400 samples with
the source's own noise off, and its first sample is the first after the
set-up, so stream index and ring write index are the same. All three clocks
run at their rated frequencies.

Every burst's first SSB_DONE is judged, and an SSB_DONE belongs to the burst
whose window the stream has reached when it comes.

.. list-table::
   :header-rows: 1

   * - check
     - passes when
   * - ``bK_cell``
     - SSB_ID is valid and holds the N_ID sent and its N_ID2
   * - ``bK_issb``
     - SSB_ID holds the i_SSB sent
   * - ``bK_ssb_start``
     - SSB_START is the first useful PSS sample ``s`` for an even ``s``, and
       ``s - 1`` or ``s + 1`` for an odd one, since ``P0 = 2m - 256`` is
       even
   * - ``bK_soft_bits``
     - all 864 soft bits have the sign of the bit sent, positive for 0, and
       none is zero
   * - ``bK_done``
     - exactly one SSB_DONE came for burst K, judged at the end
   * - ``irq_events``, ``skips``
     - no IRQ_STATUS read shows SSB_SKIPPED or SSB_OVERRUN, and SKIP_COUNT
       reads 0 at the end
   * - ``drops``
     - DROP_COUNT reads 0, so no sample and no ring word was lost
   * - ``case_files``, ``setup``, ``axi_responses``
     - the case loaded, every register written reads back, and every access
       was answered with OKAY

On these inputs release 1.5's rules, as its specification states them, give
the following. In ``side_lobe`` the donor's PSS also correlates with
sequence 0, 45 search samples before its own peak, with ``64 M / E`` above
THRESHOLD. That tracker confirms its peak first, and the engine starts on it
with N_ID2 0, 90 ring samples early, and ignores the donor's peak, which
comes while it is busy. In ``prefix_a`` and ``prefix_b`` the window that
ends where the useful PSS begins holds the prefix's search samples, which
match the tail of the reference (``64 M / E`` of 959 and 1,064). The donor's
peak comes 128 search samples later, beyond the largest PEAK_WINDOW of 127,
so that candidate is confirmed first and the engine starts 256 ring samples
early, on the donor's own N_ID2. In ``odd_start`` the ring start is one
sample early. That turns subcarrier ``k`` by ``2 pi k / 256``, and the i_SSB
metric, summed over both DMRS groups of symbol 2, then favours another
i_SSB. With one antenna's energy in the threshold test, LANES = 21 finds
only the donor's peak in the first three cases.

``late_side_lobe`` is there for the restart window's subtraction
``P0' - P0`` at a ring start with bit 19 set. It plays the window of
``side_lobe`` once, with the useful PSS from stream index 524,544
(``2^19 + 256``) after silence, so that the run which the side lobe starts
at LANES = 42 has ``P0`` = 524,454, and the donor's peak 90 ring samples
later restarts it. In every other case the restart comes at ring indices
below ``2^19``, where bit 19 of ``P0`` is 0, so bit 19 stuck at 0 there
(sign-off's mutant ``rtl/ssb_engine.v:122``, ``res_start[19]`` in
``peak_start - res_start``) changed no result. The run is as short as that
allows, with one burst and 5,285,509 core cycles, most of them silence.
At LANES = 21 the search finds only the donor's peak and nothing restarts,
so the run is made at LANES = 42 alone.

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - core cycles
     - time (s)
     - release 1.5's RTL
   * - side_lobe_42
     - 21
     - 846,535
     - 6 to 10
     - 12 fail: ``_cell``, ``_issb``, ``_ssb_start`` and ``_soft_bits`` of
       each burst (N_ID 696, SSB_START 3,758 for 3,848)
   * - prefix_a_42
     - 21
     - 871,445
     - 5 to 7
     - 12 fail, as above (N_ID 359, SSB_START 6,078 for 6,334)
   * - prefix_b_42
     - 21
     - 871,409
     - 5
     - 12 fail, as above (N_ID 110, SSB_START 6,078)
   * - odd_start_42
     - 11
     - 72,169
     - 1
     - 2 fail: ``b0_issb`` (5 for 7) and ``b0_soft_bits`` (429 of 864
       wrong), with SSB_START 3,208 for 3,209
   * - late_side_lobe_42
     - 11
     - 5,285,509
     - 25 to 34
     - 4 fail: ``b0_cell``, ``b0_issb``, ``b0_ssb_start`` and
       ``b0_soft_bits``, with the SSB_ID and soft bits of side_lobe's
       bursts and SSB_START 524,454 for 524,544
   * - side_lobe_21, prefix_a_21, prefix_b_21
     - 21
     - as at 42
     - 4 to 6
     - pass
   * - odd_start_21
     - 11
     - 72,169
     - 1
     - 2 fail, as at 42

The times are wall times of one run with its build, on the RTL with two
threads. Every burst of a case gives the same values, since its window is
the same. Every other check passes on release 1.5, whose SSB_ID, ring start
and counts of wrong and zero soft bits are those that the bit-exact model
gives on the same streams. A routed netlist takes the same cycles, and its
runs are far slower.

``make bench-ssb`` runs every case at each LANES of ``SSB_LANES`` (42 and
21), ``late_side_lobe`` at 42 only, on ``SSB_RTL``, the RTL of
``design.json`` unless given, with logs in ``SSB_OUT``
(``build/ssb/bench``). A run passes only with ``BENCH PASS`` as its only
verdict and a clean exit within ``SSB_TIME_LIMIT`` (900 s), and each log
ends with the run's wall time and exit status. The limit covers
``late_side_lobe_42`` on a routed netlist, which took 303 s with two
threads. A netlist holds LANES = 42 alone, so it runs with
``SSB_LANES=42``, and the layout must not be rebuilt for it, as in ``make -o build/flow/final.odb bench-ssb
SSB_RTL=build/flow/final.v SSB_LANES=42 SSB_OUT=build/ssb/routed``.
``make bench-ssb-fails`` builds release 1.5's RTL as a copy of ``rtl`` with
``tests/cases/ssb_start_fix.patch`` (``SSB_FIX``) reversed with no fuzz,
and stops if the patch is missing or does not reverse exactly. It passes
only if the LANES = 42 runs of side_lobe, prefix_a, prefix_b and
late_side_lobe end in ``BENCH FAIL`` on ``_cell``, ``_ssb_start`` and
``_soft_bits`` of every burst, both odd_start runs on ``b0_issb`` and
``b0_soft_bits``, each with a clean exit and no other failed check but the
``_issb`` of the first four, and the other three LANES = 21 runs pass.
Release 1.5 has no restart, so late_side_lobe fails there as side_lobe
does, and every one of the nine runs came out as expected. An i_SSB
decoded under the wrong cell is right only by chance, so those checks may
fail or pass.

With ``tests/cases/ssb_start_fix.patch``, which reverses on ``rtl/`` to
release 1.5's RTL byte for byte, every run came out as expected. Before the
patch existed, the target was run with a stand-in patch whose reversal only
adds a comment line to a copy of ``rtl/ssb_engine.v``, which leaves release
1.5, with the same outcome. With a routed netlist that passes the LANES = 42
runs in place of the copy, all eight runs were reported as not as expected.
On release 1.6's RTL every run of ``make bench-ssb`` passes, and so do the
four LANES = 42 runs on run 41's routed netlist, in 50 to 55 s each for the
three-burst cases.

On a copy of ``rtl`` with bit 19 of ``P0`` stuck at 0 in the restart
window's subtraction, written in by hand as ``peak_start -
{res_start[23:20], 1'b0, res_start[18:0]}`` in place of ``peak_start -
res_start``, ``late_side_lobe_42`` failed on ``b0_cell``, ``b0_issb``,
``b0_ssb_start`` and ``b0_soft_bits``, exactly as on release 1.5, and the
other four LANES = 42 runs and ``late_side_lobe`` at LANES = 21 passed::

   bench-ssb side_lobe_42: pass, RUN side_lobe at LANES 42: 21 checks, 0 failed, 846535 core cycles, time 4 s exit 0
   bench-ssb prefix_a_42: pass, RUN prefix_a at LANES 42: 21 checks, 0 failed, 871445 core cycles, time 5 s exit 0
   bench-ssb prefix_b_42: pass, RUN prefix_b at LANES 42: 21 checks, 0 failed, 871409 core cycles, time 5 s exit 0
   bench-ssb odd_start_42: pass, RUN odd_start at LANES 42: 11 checks, 0 failed, 72169 core cycles, time 1 s exit 0
   CHECK b0_cell: FAIL SSB_ID 80001ab8 at stream index 526739: valid 1, N_ID 696, N_ID2 0; sent N_ID 373, N_ID2 1
   CHECK b0_issb: FAIL SSB_ID 80001ab8: i_SSB 6; sent 0
   CHECK b0_ssb_start: FAIL SSB_START 524454; first useful PSS sample at 524544, even, so exactly it
   CHECK b0_soft_bits: FAIL 513 of 864 soft bits without the sign of the bit sent, 152 of them zero, first at 0
   bench-ssb late_side_lobe_42: FAIL, RUN late_side_lobe at LANES 42: 11 checks, 4 failed, 5285509 core cycles, time 25 s exit 0

The bench as sign-off's mutant check builds it failed the same four checks
on ``late_side_lobe`` with that mutant selected, and passed with none.

Each check was seen to fail, the cell, i_SSB, ring start and soft-bit checks
on release 1.5 and the others on copies of a case with a fault in it: bursts
2,100 samples apart (``bK_done``, ``irq_events`` and ``skips``), a register
whose field is narrower than the value written (``setup``), another N_ID,
i_SSB or ``pss_line`` (``bK_cell``, ``bK_issb``, ``bK_ssb_start``), inverted
bits (``bK_soft_bits``), a missing bits file (``case_files``) and a watchdog
of 0.3 ms (``watchdog``). ``drops`` and ``axi_responses`` were not seen to
fail.

Not covered:

- The noise repeats at every burst, and the stream is silent between
  windows. The generator checks that the search sees that silence as it
  would see the noise, and the engine reads only within a window.
- The odd start's outcome depends on which of the two search samples
  around it peaks. The case's draw peaks on the earlier at both lane counts,
  and the case has one burst only.
- At LANES = 21 every run ends long before the first dwell toggle, so only
  antenna 0 is searched.
- rx_clk runs at its nominal rate, and SSS_METRIC is not judged. The four
  clean cases show SSB_POS and PEAK_COUNT in a note, and only the restart
  edge runs below and the main testbench's restart cases judge them.

Restart edge runs
~~~~~~~~~~~~~~~~~

A busy run restarts on a peak that passes the start rules, lies 0 to 280
ring samples after the run's peak and has more than eight times its metric,
until symbol 2 has been read (Cerise-SYNC specification, SSB engine). The
clean cases restart only 90 and 256 samples away, with ratios far above
eight, so they cannot tell a wrong span or factor. The edge runs place the
donor, cell 529 (N_ID2 1), with cells 66 (N_ID2 0) and 407 (N_ID2 2) at the
ends of the span and near the factor. Their cases (``tests/cases/README.rst``,
SSB restart edge cases) hold the model's results at each lane count they run
at, and every burst is judged against them with the checks below. These take
the place of the four per-burst checks of the clean cases, whose other
checks apply unchanged.

.. list-table::
   :header-rows: 1

   * - check
     - passes when
   * - ``bK_cell``, ``bK_issb``
     - SSB_ID is valid and holds the model's N_ID, its N_ID2 and the model's
       i_SSB
   * - ``bK_ssb_start``
     - SSB_START is the model's P0, moved on by K burst spacings
   * - ``bK_ssb_pos``
     - SSB_POS is the frame count 17 to 20 cycles after input ``P0 + 257``
       reached the port, the range the main testbench accepts for a peak's
       position, with the count taken from a FRAME_POS read. A peak one
       search sample away is 20 cycles off
   * - ``bK_peak_count``
     - PEAK_COUNT[15:0] is K + 1 times the model's peaks of a burst, and
       PEAK_COUNT[31:16] K + 1 times those that came while the run was busy
       and did not restart it
   * - ``bK_soft_bits``
     - exactly as many soft bits as in the model lack the sign of the bit
       sent, zeros included
   * - ``bK_soft_words``
     - all 216 soft-bit words equal the model's, bit for bit

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - what the RTL must do
     - checks
     - core cycles
     - time (s)
   * - ``early_140_42``, ``early_140_21``
     - cell 66, 12 dB under the donor, 140 search samples ahead, with
       PEAK_WINDOW 127, two bursts
     - start on cell 66 and restart on the donor at the span's end (10.9
       and 10.6 times the metric), decode cell 529
     - 22
     - 464,067
     - 4, 2
   * - ``early_141_42``, ``early_141_21``
     - as ``early_140`` with cell 66 141 search samples ahead, one burst
     - no restart, decode cell 66 and count the donor's peak as ignored
     - 14
     - 77,247
     - 1, 1
   * - ``behind_7db_42``, ``behind_7db_21``
     - cell 407, 7 dB above the donor, 5 search samples behind it
     - no restart (5.2 and 3.6 times), decode the donor
     - 14
     - 80,053
     - 1, 1
   * - ``behind_10db_42``
     - as ``behind_7db`` at 10 dB, two bursts
     - restart in the weights phase (10.0 times), decode cell 407
     - 22
     - 464,155
     - 3
   * - ``behind_filter_42``
     - as ``behind_10db`` with ENGINE_FILTER set for N_ID2 1, one burst
     - no restart on the peak that the filter refuses, decode the donor
     - 14
     - 80,079
     - 1
   * - ``chain_42``, ``chain_21``
     - cell 66, 12 dB under the donor, 135 search samples ahead, and cell
       407 at the donor's level 5 behind it
     - restart on the donor (12.8 and 12.2 times), then no restart on cell
       407, which has 12.5 and 12.9 times cell 66's metric but 0.98 and
       1.05 times the donor's, decode the donor
     - 14
     - 80,053
     - 1, 1

The times are wall times of one run with its build, as above. At
LANES = 21 the donor 10 dB under cell 407 is no candidate at the reset
THRESHOLD, since the one-antenna statistic is half the two-antenna one. The
engine then starts on cell 407 and the rule does not act, so
``behind_10db`` and ``behind_filter`` run at 42 only.

Runs with probes on the engine's signals show where the restarts fall. In
``early_140`` the donor's peak reaches the engine as ring index 4,517
arrives, with 248 of the 256 reads of symbol 2 granted. That is about eight
ring samples (80 cycles) before the run on cell 66 would have read symbol 2,
the smallest margin that PEAK_WINDOW 127 and the span allow. One read is in
flight and the drain takes one cycle. In ``behind_10db`` the restart comes
in the weights phase after 49 of the 256 weight reads, with two reads in
flight, and the drain takes five cycles. In ``chain`` the donor's restart
comes with 112 reads of symbol 2 granted, and cell 407's peak comes in the
weights phase of the new run.

``make bench-ssb`` runs the edge runs after the clean cases, each at those
of its lane counts that ``SSB_LANES`` holds, and the sign-off's extra bench
plays the six cases at LANES = 42. Release 1.5 never restarts. Its run
stays on cell 66's peak in ``early_140`` and ``chain`` (N_ID 66 from ring
start 3,720, N_ID 309 from 3,730) and on the donor's in ``behind_10db``
(N_ID 529 from 4,000). Its ignored count then includes the peak that should
have restarted the run, and every per-burst check fails, ``bK_issb`` too
with these draws. It passes ``early_141``, ``behind_7db`` and
``behind_filter``, whose runs do not restart. ``make bench-ssb-fails``
therefore also requires ``bK_cell``, ``bK_ssb_start``, ``bK_ssb_pos``,
``bK_peak_count``, ``bK_soft_bits`` and ``bK_soft_words`` of every burst to
fail in ``early_140`` and ``chain`` at both lane counts and in
``behind_10db_42``, allows ``bK_issb`` to fail there, and requires the other
edge runs to pass. With a stand-in patch whose reversal leaves the present
RTL, each of these five runs was reported as not as expected and the other
edge runs as expected.

The main testbench's cases run ends with five of these cases at LANES = 42:
``early_140``, ``early_141``, ``behind_7db``, ``behind_10db`` and ``chain``.
It plays each window once after silence, shifted by an even number of
samples from the model's stream, with the settings of its
``expected_42.txt``, and judges the first SSB_DONE against that file and
``softbits_42.hex``: SSB_ID (N_ID, i_SSB, N_ID2), SSS_METRIC, SSB_START
(the model's P0 plus the shift), SSB_POS (17 to 20 cycles after input
``P0 + 257`` reached the port), both PEAK_COUNT fields over the window, all
216 soft-bit words and DROP_COUNT 0. The four files of each of these
folders are locked with the testbench. On release 1.5's RTL, rebuilt by
reversing ``tests/cases/ssb_start_fix.patch`` on a copy, sign-off's bench
check failed 18 of the run's 100 checks: SSB_ID, SSS_METRIC, SSB_START,
SSB_POS, soft bits and PEAK_COUNT of ``early_140``, ``behind_10db`` and
``chain``. ``early_141`` and ``behind_7db``, which do not restart, passed.

The new checks were seen to fail on release 1.5, on the copies of the RTL
below and on a copy of ``chain`` without ``softbits_42.hex``
(``case_files``). Each copy changes one line of ``rtl/ssb_engine.v`` or
``rtl/pbch_unit.v``. All of them pass the four clean cases at LANES = 42,
and every copy but one fails named checks of the edge runs.

.. list-table::
   :header-rows: 1

   * - copy of the RTL
     - runs that fail, on the checks of every burst
   * - no span bound
     - ``early_141`` at 42 and 21, all seven checks
   * - a span of 256 ring samples
     - ``early_140`` and ``chain`` at 42 and 21, all seven
   * - a factor of 1
     - ``behind_7db`` at 42 and 21 and ``chain_21``, all seven
   * - a factor of 15
     - ``early_140`` and ``chain`` at 42 and 21 and ``behind_10db_42``, all
       seven
   * - the first peak's metric kept after a restart
     - ``chain`` at 42 and 21, all seven
   * - the filter left out of the restart test
     - ``behind_filter_42``, all seven
   * - the buffer cleared at once on a restart, with no drain
     - ``behind_10db_42``, ``bK_soft_words`` alone
   * - the i_SSB sums split after 6, 11 or 14 DMRS in place of 12
     - ``early_141`` at 42 and 21, ``b0_issb`` (7, 3 and 6 for 5),
       ``b0_soft_bits`` and ``b0_soft_words``
   * - restarts in every busy state
     - none

Without the drain the weights take the two reads still in flight, and the
soft bits of ``behind_10db`` keep their signs while every word changes, so
only the word check sees it. The copy that restarts in every busy state
cannot be told apart at the port's rate. A peak confirmed at most
PEAK_WINDOW (127) search samples after its own, and at most 140 after the
run's peak, reaches the engine near ring index ``P0 + 796`` of the run,
before symbol 2's last sample at ``P0 + 803`` is written, so it always finds
the run reading its weights or symbol 2.

Not covered by the edge runs:

- A factor from 5.3 to 10.0 would pass, since the ratios that decide a
  restart here are 3.6 to 5.2 below eight and 10.0 to 12.8 above it.
- The factor and the filter at 10 dB are judged at LANES = 42 only.
- The i_SSB split is caught only because cell 66's i_SSB under the donor,
  12 dB stronger and 141 search samples later, depends on it. The draw of
  ``early_141`` was picked so that the split after 12 DMRS recovers the
  i_SSB sent and the splits after 6, 11 and 14 do not.
