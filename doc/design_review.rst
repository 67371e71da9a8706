Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who worked concrete cases through it. A second reading of the plan later
added five cases (R2-1 to R2-5), and the changes the specification makes to
the plan were reviewed once more (R3), as were the alternating lane mode for
LANES of 21 to 41 (R4), the clock-gating plan of release 1.1 before its
RTL (R5), the faults that release 1.2 mends with their fixes (R6), the
spare cells of release 1.3 (R7), the metal-only ECO of release 1.4 (R8)
and the changes of release 1.5 (R9). Each row gives the failing case, its
severity, the fix, and the test or run that covers it. Bench runs are named by
their ``+test`` plusarg.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A case C cell sends SSBs on several beams 16,440 cycles apart. If every
       confirmed peak steers the loop, it settles between beams and
       ``fe_ctrl`` switches three symbols off. A neighbour with the same
       ``N_ID2`` or a noise crossing pulls it the same way.
     - high
     - Firmware locks the tracker to one beam after decoding its PBCH. Once
       locked, only peaks of the locked ``N_ID2`` within 180 counts of the
       expected position steer the loop; all others are counted. Missed
       bursts drop lock, drive SAFE_STATE and raise LOCK_LOST.
     - ``beams``: two equal beams, a neighbour and a noise crossing; then
       the locked beam disappears
   * - DR-2
     - rx_clk is asynchronous in frequency. An array that needs all 20 cycles
       of a sample overflows the FIFO at a few ppm fast.
     - high
     - The sample path is paced by valids, and the array takes at most 19
       cycles per sample.
     - ``rx_fast``, ``rx_slow`` at 0.5% (sample_drops 0);
       ``search_cycles_per_sample`` in ``workload``
   * - DR-3
     - With an odd lane count the runs need 21 cycles, and an alternating
       array leaves one antenna's combining weight 20 ms old, which can cancel
       the combined signal.
     - medium
     - LANES is 42, 44, 46 or 48 and both antennas are searched every sample;
       an elaboration check rejects other values. Combining weights come from
       a PSS correlation on the ring's samples of both antennas at the peak.
     - elaboration check seen to fail on LANES = 40; ``phase`` (equal
       antennas, phase and frequency offset, soft bits against the model)
   * - DR-4
     - The NCO step adds or drops one count, so equality compares miss or
       double events, and a step across 767,999 runs past the wrap.
     - medium
     - Wrap by subtracting 768,000; detect every event as a crossing of the
       raw count; leads up to 2,700 cycles.
     - ``nco_wrap``: steps on boundary, lead and wrap positions, exactly one
       event each, latency fixed
   * - DR-5
     - An asynchronous cfg reset inside the setup window of the ``fe_ctrl``
       registers; a core reset losing a soft-bit read response; single-cycle
       events lost or doubled between the 2:1 domains.
     - medium
     - Core and cfg resets act synchronously on their own clocks and reach the
       other domain as timed levels; a read in flight ends with SLVERR;
       events are levels or held a full cfg cycle; a cfg write acts once.
     - ``reset_phase``, ``reset_core``, ``reset_cfg``
   * - DR-6
     - Two ring banks and two FFT buffers do not fit one row of a core 2,616 um
       wide.
     - high
     - North row: ring banks 1 to 3. South row: ring bank 0, both FFT buffers
       and the soft-bit buffer. Port-0 sides share 60 um channels, port-1
       sides 20 um gaps.
     - floorplan check in CI; global route without overflow at the channels
   * - DR-7
     - An early SRAM clock group is not needed, pushes every flop later
       against the 3.5 ns cap, and shrinks by half at ff, outside the 0.2 ns
       tolerance.
     - medium
     - Every group is planned at 0; a non-zero offset only where placed
       timing shows the need, stated at ss and ff.
     - skew schedule before clock tree synthesis; routed latency per group
       at ss and ff
   * - DR-8
     - Met4 straps over the macros short their obstructions; met4 stopped at
       the macros leaves the band fed from the channels only.
     - medium
     - Met5 straps across the core, met4 over band and channels with a halo
       around each macro, via4 to each macro's met4 supply rails.
     - sign-off grid, IR drop and routing checks
   * - DR-9
     - A dout pin allows 27.6 fF, about 80 um of wire, and no buffer may sit
       in the half-period read path.
     - medium
     - Read-capture registers take dout with no logic in between and are held
       within 80 um of routing by placement regions.
     - sign-off capacitance check on the 224 dout nets at ss

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - A lead of 1 puts an event at 767,999. When the NCO adds a count at
       767,998 the count wraps to 0 and a test on the wrapped count never sees
       the event. An event at 0 is never crossed at all.
     - high
     - The crossing test uses the raw count before the 768,000 subtraction,
       and the end of symbol 279 is taken as 768,000.
     - ``nco_wrap``: skipped and repeated counts at the wrap for leads 0, 1
       and 2
   * - R2-2
     - Firmware read beam 0's soft bits beside beam 1's later peak position
       and locked six symbols off.
     - high
     - The engine holds the starting peak's frame position, ``N_ID2``,
       ``P0``, cell identity and ``i_SSB`` with the soft bits until release.
     - ``cases``: a second beam follows while the results are held
   * - R2-3
     - A weak first beam keeps the engine busy when the decodable second
       beam arrives, in every burst.
     - medium
     - ENGINE_FILTER with a target ``N_ID2`` and a frame-position window
       lets only a matching peak start the engine.
     - ``cases``: a non-matching peak leaves the engine free
   * - R2-4
     - The effect of a cfg reset alone on a locked tracker was undefined, and
       firmware rewriting a live configuration switches on a partial one.
     - medium
     - A cfg reset drops lock; ``fe_ctrl`` shows SAFE_STATE (0 after reset)
       until firmware issues the lock command again.
     - ``reset_cfg`` and ``cases``
   * - R2-5
     - Without an SSB period the tracker counts empty windows as misses and a
       healthy 160 ms cell loses lock in 40 ms.
     - medium
     - LOCK_CFG gives the SSB period and the burst half-frame phase; misses
       count only in half frames where a burst is due. The alternating lane
       mode, whose switching period was also undefined, is not built.
     - ``cases`` (160 ms period, no misses in non-due half frames) and
       ``beams`` (5 ms, lock lost)

Review of the specification's changes
-------------------------------------

The changes the specification makes to the plan (lane counts, the crossing
rule and alignment, the loop and its windows, the held engine results, the
reset rules and the AXI collisions) were reviewed by a reviewer with no part
in them, working concrete cycle-level cases.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - One peak tracker for all three sequences: a synchronized neighbour with
       another ``N_ID2`` and a larger metric two samples later replaces the
       donor's candidate, so the donor never steers and lock is lost after
       MISS_LIMIT bursts. ENGINE_FILTER can then never start on the donor.
     - high
     - One tracker per ``N_ID2``; peaks confirmed together are reported one
       per cycle.
     - ``beams`` (neighbour peak); the model's peak list against the bench
   * - R3-2
     - Eight ``i_SSB`` hypotheses one after another, each with a 1,600-step
       Gold run-in, start symbol 1's read at about 26,900 cycles after
       ``P0``, past its overwrite at 23,220, so every run ends in
       SSB_OVERRUN. The stated run time checked the wrong deadline.
     - high
     - Each hypothesis enters the Gold sequence through its linear 1,600-step
       jump, so all eight take about 760 cycles and symbol 1's read starts
       near 14,500 cycles; deadlines for symbol 1's and symbol 3's reads
       stated.
     - ``workload`` (soft bits, DROP_COUNT overruns 0)
   * - R3-3
     - With a short PEAK_WINDOW a direct path and an echo 6 samples later are
       both confirmed inside the window and both steer, so the count settles
       60 counts off.
     - medium
     - Only the first accepted peak of a half frame steers.
     - ``beams``
   * - R3-4
     - Collisions on one register or resource without a stated outcome: an
       interrupt clear against a new event, LOCK against a loss of lock or a
       steering update, NCO_FREQ against an update, SOFTBIT_RELEASE against a
       starting peak, NCO_FREQ writes during a core reset.
     - medium
     - Each outcome stated in the interface's collision table.
     - ``axi``, ``cases``
   * - R3-5
     - A lock command landing between ``X + 181`` and ``X + 16383`` of a due
       half frame counts that half frame's earlier burst as a miss.
     - low
     - A half frame counts only if its window start was crossed while locked
       and aligned.
     - ``beams``
   * - R3-6
     - The half-frame index loaded by LOCK is ambiguous when the new count
       lands near 384,000.
     - low
     - LOCK_CFG gives the first half's index; the tracker adds one for a count
       of 384,000 or more.
     - ``beams``
   * - R3-7
     - An alignment walk that searches for the lock cycle's count ends one
       symbol behind when the jump lands just before a boundary.
     - low
     - The walk compares the present count each cycle and ends only when it
       lies in the found symbol.
     - ``nco_wrap``
   * - R3-8
     - The ring's written and overwritten checks fail across the 24-bit wrap
       of the index, every 2.18 s.
     - low
     - The checks are stated modulo ``2^24``.
     - ``wrap`` of the internal testbench, which starts the write index at
       ``2^24 - 3000`` and checks every ring request against the rules; the
       main bench's PSS cut by a core reset puts P0 just below ``2^24``
   * - R3-9
     - MISS_LIMIT had more bits than the miss count; cfg reset and core-state
       fields; out-of-range KP_SHIFT, KI_SHIFT and window start.
     - low
     - MISS_LIMIT is 4 bits; core-state fields keep their values through a cfg
       reset; clamp rules stated.
     - ``axi``, ``reset_cfg``
   * - R3-10
     - An rx reset clears the write pointer at once while the read side sees
       it through a synchronizer, so a mixed pointer value can pop stale
       words.
     - low
     - Words in the FIFO when a reset begins are discarded.
     - ``reset_rx``
   * - R3-11
     - The smallest allowed lane count, 42, is already the plan's 40,200-cell
       estimate, so LANES no longer tunes the size downwards.
     - low
     - None at first. 42 to 48 lanes keep one spare cycle per sample for the
       rx_clk tolerance (DR-2). The alternating mode (R4) later brought
       LANES of 21 to 41 back, down to 36,115 cells at 21.
     - cell counts at 21, 30, 40, 42 and 48 in runs/lanes.rst

Alternating lane mode
---------------------

The specification's section on alternating antennas was reviewed before
its RTL was written, by a reviewer who had only the requirements, the plan
and that change. The reviewer checked the false-alarm and imbalance figures
with a short simulation of the specified detector on noise. The first five
rows changed the specification before the RTL followed it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R4-1
     - Halving THRESHOLD does not keep the false-alarm rate. In noise the
       both-antenna statistic is a sum of two unit exponentials and the
       one-antenna statistic a single one, so at the reset value 1,024 the
       advised 512 gives about 200 times more crossings per sample.
     - medium
     - The rule ``THRESHOLD' = 64 (t - ln(1 + t))`` with ``t = THRESHOLD /
       64`` is stated (1,024 becomes about 843).
     - the reviewer's simulation (1.3e-6 per sample at 843 against 1.5e-6
       at 1,024 with both antennas); not a bench run
   * - R4-2
     - With ``E`` summed over both antennas, a beam 13 dB weaker on one
       antenna is found in only 36% of the bursts searched there, and lock
       is lost at MISS_LIMIT = 1.
     - medium
     - The threshold test uses ``2 E_a`` of the searched antenna, and
       MISS_LIMIT of 2 or more is advised in this mode.
     - ``make bench-lanes``: a weak beam that is found only against its own
       antenna's energy, at LANES = 21 and 40
   * - R4-3
     - The blanking rule did not match the chain. Partial sums move one lane
       per sample, so the ``LANES - 1`` correlations completed after a toggle
       mix both antennas, and the first text left their count open.
     - medium
     - The chain's timing is stated, and exactly the first ``LANES - 1``
       samples after a toggle are blanked.
     - a fault with the blanking one sample short or long fails
       ``make bench-lanes``
   * - R4-4
     - A dwell of exactly 160 ms keeps a 160 ms burst at one phase against
       the toggles, so a PSS that falls among the blanked samples is lost in
       every dwell.
     - low
     - The dwell is 622,592 samples (162.1 ms), longer than the longest
       period plus a burst and no multiple of 5 ms.
     - dwell run of ``make bench-lanes`` (toggles 622,592 samples apart)
   * - R4-5
     - LANES of 43, 45 and 47 are rejected although the statement accepts 20
       to 48, and 20 is rejected without a recorded reason.
     - medium
     - None in the RTL. 20 would need all 20 cycles of a sample (DR-2), and
       odd values above 42 would need an uneven split of the lanes between
       the antennas. Both are listed as deviations in the README.
     - the elaboration check (LANES of 19, 20, 43, 45, 47 and 49 stop with
       a missing module)
   * - R4-6
     - Orders in one cycle were open: a sample entering in a toggle's cycle,
       a dwell ending as LOCK acts, lock ending at a locked toggle, the cfg
       reset and the dwell count, and SEARCH_EN.
     - low
     - The sample belongs to the old antenna, LOCK wins, no locked toggle
       when lock ends, every end of lock clears the count, and the count
       runs whatever SEARCH_EN is.
     - the model's self-test; the dwell restart after lock is checked in the
       model only (a bench run would need another 12.5 M cycles)
   * - R4-7
     - The margin before the first SSB was given as 272 samples (it is 276)
       and holds only with the frame count aligned to the donor. With
       EXPECTED_POS of 500 at LANES = 41 the locked beam is blanked in every
       due half frame.
     - low
     - Figures corrected, and EXPECTED_POS must be at least ``20 LANES +
       180`` in this mode.
     - interface description (a firmware rule, no hardware check)
   * - R4-8
     - Equal runs of ``ceil(384 / LANES)`` operations leave lanes idle (two
       at LANES = 41), and SEARCH_CYCLES was only bounded.
     - low
     - Operations are split evenly in the alternating mode, and
       SEARCH_CYCLES is stated for each LANES.
     - ``make bench-lanes`` reads SEARCH_CYCLES of 19 at 21 lanes and 10 at
       40; runs/lanes.rst gives the synthesized counts at 21, 30, 40, 42
       and 48

Clock gating (R5)
-----------------

The plan in :doc:`power` was reviewed before its RTL was written, by a
reviewer with no part in it, by reading the RTL, the SRAM models and
netlists, the flow scripts and the constraints. Nothing was run for the
review.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R5-1
     - The tree script takes each macro's ``clk0`` off its net before the
       tree is built and joins it to a capture leaf afterwards. With a gate
       in the wrapper that would leave the gate driving nothing and clock
       every macro ungated again, and no functional check would see it.
     - high
     - The tree builder now takes the gates' clock pins as ordinary sinks
       and balances the time behind them, and the script stops if a
       macro's ``clk0`` is not driven by a clock gate.
     - the sign-off's ``equiv`` (each register's and macro's clock against
       the synthesized netlist); the SRAM power per instance in
       ``runs/power.rst``; ``offset_sram`` of ``make clock-check``
   * - R5-2
     - The macro registers its chip select on every ``clk0`` edge and keeps
       the word line on while the clock is low with ``cs`` set. A gate that
       closes right after an access parks the macro with a word line on for
       the whole idle time, a state release 1.0 never leaves it in.
     - high
     - The gate's enable is ``cs`` or ``cs`` of the previous cycle, so the
       unselected edge after each access still reaches the macro.
     - ``make lockstep``; no SPICE run of the macro was made
   * - R5-3
     - One gate in front of several hundred flops puts five or six buffer
       levels behind it. Unless it is tapped near the root, the unit's flops
       land late against the 3.5 ns insertion cap and the 0.6 ns skew limit,
       and paths between free and gated flops need hold repair.
     - high
     - The tree builder balances the branches behind gates against the
       rest of the tree, and copies gates where its proof holds. The
       resulting latency, skew and hold cells are read at the tree and
       after routing.
     - ``make clock-check`` at ss and ff (insertion delay, skew, group
       offsets, hold buffers), ``runs/power.rst``
   * - R5-4
     - The specification gives every clock gate a test enable on
       ``scan_en``, and the chip-select registers are scan flops, so the
       SRAM gates without one would still pass edges during shift.
     - medium
     - The SRAM gates are the same ``sdlclkp`` cells with their test enable
       on ``scan_en``, as in release 1.0's shift.
     - ``make scan-check``; shift-mode timing in the sign-off
   * - R5-5
     - The four-cycle tail was argued from the FFT's result read. After an
       overrun the combiner's pipeline outlasts it by a few cycles, and a
       soft-bit read needs all four tail edges.
     - medium
     - Each unit also wakes on its own work in flight: the combiner's
       pipeline for the engine, the command and capture registers and
       ``rd_valid`` for the FFT, the read port for the PBCH unit. The tail
       stays as a margin.
     - ``make lockstep`` on the twelve testbench runs; the internal
       testbench's overrun run is not compared with release 1.0
   * - R5-6
     - The lockstep run covers the twelve port-level runs only. The
       internal testbench's probes bind to names in the engine and write
       ``u_regs.command``, so those must stay.
     - medium
     - The probed names are kept and ``command`` stays on the free clock.
       The internal and lane testbenches run on the gated RTL unchanged.
     - the sign-off's ``coverage`` and ``mutants`` (the internal testbench),
       ``make bench-lanes``
   * - R5-7
     - Not every enable is a register of the same clock. The engine's
       ``start`` mixes cfg_clk registers and window arithmetic,
       ``sb_rd_req`` crosses the 2:1 boundary, and the register file's
       ``write_accept`` comes from the AXI ports.
     - low
     - The engine wakes on ``peak_valid``, a register, and a rejected peak
       only wakes it for the tail. The other enables are timed by the
       gating checks.
     - gating setup and hold in the sign-off's ``slack``, both modes, ss
       and ff
   * - R5-8
     - Resizing the tree in the same run as the gating moves every group
       offset at once, with 0.18 ns left to the insertion cap.
     - medium
     - The gated RTL is laid out with the release 1.0 tree and with sized
       leaves side by side, and the tree's power, latency and skew of both
       are recorded.
     - ``runs/power.rst``, ``make clock-check`` on both
   * - R5-9
     - A gate whose enable is unknown clocks its unit in simulation as if it
       were open, so no four-state check sees an unknown enable.
     - low
     - The tail counters load on reset through ``wake``, and every enable is
       a function of reset registers.
     - ``make gate-xcheck``: every gate's ``GATE`` and ``GCLK`` are known at
       every core edge after reset, on the RTL and the netlists, and the
       check fails on a copy whose SSS search gate misses its reset wake
       (``make gate-xcheck-fault``)

Release 1.2 (R6)
----------------

A reading of release 1.1's RTL against :doc:`interface` and
:doc:`specification` found two faults that a test at the ports can show and
one outcome that the documents left unstated (R6-1 to R6-3). Nothing was run
for that reading. The plan of the fixes was then reviewed, before the patch
went into any layout, by a reviewer with no part in it, who read the plan,
the RTL and the interface and swept both faults in simulation on a copy
patched as the plan says (R6-4 to R6-9). Its findings changed the documents
and left the RTL fix as planned. The fixes stand as ``eco/axi_core.patch``
and go into release 1.1's routed layout as a functional ECO (:doc:`eco`).

Clock edges below count core cycles, and every second core edge is a cfg
edge.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R6-1
     - A one-cycle core reset hangs the read channel. A soft-bit read is
       accepted at cfg edge c and ``sb_rd_req`` acts at c+1. ``core_rst_n``
       is low at core edge c only, so the synchronized reset is high from
       c+1 to c+2, the PBCH unit drops the read, and ``core_in_reset`` is
       high from c+2 to c+3 only. Cfg edges c+2 and c+4 both see it low, so
       RVALID never comes and ARREADY never rises again.
     - high
     - ``core_status`` holds ``core_in_reset`` for two core cycles
       (``reset_tail``), so that every core reset reaches a cfg edge and a
       soft-bit read in flight ends with SLVERR.
     - ``crossing_tb`` run ``core_reset_pulse`` (both phases, reads and an
       NCO_FREQ write around the reset), failing on release 1.1's RTL
   * - R6-2
     - A partial-strobe NCO_FREQ write undoes a steering update of the core
       cycle before. The cfg side merged the strobed bytes into ``nco_freq``
       as it stood before the accepting edge, and the core loaded that word
       one core cycle later. A steering update at core edge c from F0 to F1
       and a WSTRB 0001 write accepted at cfg edge c load
       {F0[31:8], byte 0} instead of {F1[31:8], byte 0}.
     - high
     - The register file keeps the written word and its byte strobes
       (``freq_strobe``), and the frame tracker merges them into ``freq`` as
       it stands in the cycle where the write acts.
     - ``crossing_tb`` run ``freq_strobes`` (WSTRB 0001, 0011, 0111 and 1111
       in both phases around a steering update), failing on release 1.1's
       RTL
   * - R6-3
     - With BVALID high and BREADY low, a cfg reset clears BVALID without a
       handshake, and so with RVALID and a waiting soft-bit read. The
       documents did not say so.
     - medium
     - None in the RTL, since AXI4 resets master and slave together. The
       interface and the specification's reset table now state the
       outcome, and that the write or read may already have acted.
     - ``crossing_tb`` run ``response_hold`` (BREADY and RREADY held low
       with a second request behind, then a cfg reset)
   * - R6-4
     - After a one-cycle core reset, a LOCK write accepted at the reset's
       first edge gets OKAY and acts one core cycle later, so at the next
       cfg edge STATUS reads CORE_IN_RESET, LOCKED and ALIGNING together and
       FRAME_POS is not its reset value. The interface said status fields
       read their reset values during a core reset.
     - medium
     - The interface now says that CORE_IN_RESET still reads 1 at the first
       cfg edge after the reset ends, and that core status may then differ
       from its reset values.
     - reviewer's simulation of the patched RTL; not in a testbench
   * - R6-5
     - The interface said that every access behaves normally in the first
       cycle after a core reset ends. With the held level, a command write
       accepted at the first cfg edge after a one-cycle reset ends with
       SLVERR and does not act.
     - medium
     - The interface and the table of requests that meet now treat the
       first cfg edge after a core reset as part of the reset, and normal
       operation starts at the second.
     - ``crossing_tb`` run ``core_reset_pulse``
   * - R6-6
     - ``make lockstep`` compares the RTL with release 1.0's at every edge.
       On the patched RTL the runs ``reset_core`` and ``reset_phase`` differ
       (BRESP 2 and RDATA 8 where release 1.0 gives 0), because the held
       CORE_IN_RESET answers one more cfg cycle with SLVERR.
     - medium
     - Release 1.2 kept the lockstep on the RTL without the fix. Since the
       fix went into ``rtl`` (commit ac38043), ``make lockstep`` runs on it
       and accepts these two runs only with exactly their expected
       differences: their counts of mismatches, each one BRESP 2 or RDATA 8
       where release 1.0 gives 0, and nothing else. Every other run must
       still match release 1.0 (:doc:`verification`, Lockstep against
       release 1.0).
     - ``make lockstep`` with its list of expected differences, and the
       locked testbench on the RTL
   * - R6-7
     - A LOCK or NCO_FREQ write accepted one core cycle before a core reset
       gets OKAY, and the reset clears what it did. Release 1.1 behaves the
       same. The interface did not say so.
     - low
     - A row of the table of requests that meet states it.
     - not covered by a testbench
   * - R6-8
     - The plan said that the next write can be accepted four core cycles
       after the last. It is six, because ``write_ready`` stays low while
       BVALID is high. The conclusion that ``freq_wdata`` and
       ``freq_strobe`` stay stable while the command acts still holds.
     - low
     - The number is corrected here.
     - ``crossing_tb`` run ``response_hold``
   * - R6-9
     - The first wording for R6-3 left out that a write whose response is
       dropped may already have acted in the core.
     - low
     - Stated in the interface.
     - ``crossing_tb`` run ``response_hold``

Release 1.3 spare cells (R7)
----------------------------

The plan for spare cells in :doc:`specification` (Floorplan, Spare cells) was
reviewed against its layout stage and checks before release 1.3. Two layouts
of the flow were measured from their DEF files. The first had 95 groups,
sited as the plan states. The second had 99 groups, with sites kept clear of
the macros and a stop on a group that legalization pulls apart. Distances
run between cell centres. The chain-length step of the scan check was run on
the second layout's routed netlist, and sign-off's ``structure`` and
``constrained`` checks on the first layout's routed DEF. Both checks passed
with the spare flops in. No ECO was tried, and ``equiv``, ``lvs``, ``drc``
and ``antenna`` were not run on a layout with spares.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R7-1
     - The routed netlist holds 198 spare ``sdfrtp_1`` flops that no chain
       contains. On it, ``make scan-check`` stops before the shift, with
       12,957 scan flops against 12,759 on the chains (12,949 on the first
       layout). The Modes section still says that full scan puts the kit's
       scan flops in 16 chains.
     - high
     - Done in part. The chain-length step reads the layout's spare list and
       sets the listed spare flops aside by name; any other flop outside the
       chains still fails it. That the set-aside flops are still tied is
       judged by ``make spare-check``, not by the scan check. The Modes
       section says that spare flops stay off the chains until an ECO uses
       one.
     - ``make scan-check`` on the routed netlist with the spare list, in
       ``make signoff``; ``make spare-check`` and its untied-input fault
   * - R7-2
     - A site at the cell nearest a lattice point can lie where a group does
       not fit. In the first layout ``spare_g088`` sat in the 20 um gap
       between ring banks 2 and 3. The halos leave 10 um there, less than the
       11.5 um of an ``sdfrtp_1``, and its flops were legalized 130 um away.
       ``spare_g004`` sat on the read-capture strips of FFT buffer 1, the
       global router's tightest spot (93%), and lost its multiplexer and
       flops 230 um to the east. Eighteen cells that global placement had
       placed, FFT capture and butterfly registers among them, ended 153 to
       175 um from a complete group. The second layout keeps sites clear and
       stops on a group wider than 30 um. Its groups still reach a median
       of 11.5 um and at most 24 um from their middle, more than the 10 um
       that the plan leaves between 140 and 150 um.
     - high
     - Done. The plan states the site rules (10 um clear of halos and the
       core's edge, in a bin with room, the region's group joined on a
       placement region, rows of 24 um) and the span stop at 40 um. Reach is
       measured again on the legal places, and a cell beyond 142 um (98 um
       in the five units) gets another group, in up to three rounds.
     - the stage's span stop and its reach rounds; ``make spare-check`` on
       the routed DEF
   * - R7-3
     - Reach is set at the detailed-placement stage, but the tree stage's
       repair adds and moves cells later. In the second layout seven
       buffers at the east edge (near x 2,700 um, y 265 um) lie 194 to
       202 um from the nearest complete group. A repair buffer in the gap
       between ring banks 2 and 3, where sites no longer go, lies 162 um
       from one. ``make spare-check`` fails its reach on the routed DEF.
       The plan serves every standard cell, while the stage and the check
       now leave out tie cells and antenna diodes, of which some in the
       macro gaps lie up to 493 um from a group.
     - high
     - Done in part. The plan names the served cells: every standard cell
       but taps, fill, tie cells, antenna diodes and the cells in the 20 um
       gaps between macros, where no group fits; the check reports those
       apart. Every lattice point in the standard-cell area now gets a group
       whether or not it owns cells at placement, for the cells that later
       stages add there. No group is added after the detailed-placement
       stage, so a cell that a later repair puts out of reach fails the
       check.
     - ``make spare-check`` on the routed DEF
   * - R7-4
     - The plan names release 1.2's fix as the case that needed new base
       layers, but the groups near its registers could not hold it either.
       That fix built 478 cells and 5 registers around ``freq_wdata``,
       ``freq_strobe``, ``freq`` and the core-status reset tail. In the
       second layout 13 complete groups (117 gates, 13 ``mux2_1``, 26 flops)
       lie within 150 um of those 70 registers, and 19 groups (171 gates)
       within 200 um. Mapped by hand, the byte merge alone needs 32
       multiplexers.
     - medium
     - Done in part. The plan says what the spares serve (fixes of a few
       gates and a register or two) and that a fix the size of release
       1.2's needs base layers. The units' density stays set by reach; no
       reference fix sizes it, and the check has no line of spares by unit.
     - the plan's section; not covered by a check
   * - R7-5
     - The plan moves RESET_B to the group's HI output and builds the reset
       into D because the block resets synchronously. The rx domain resets
       asynchronously, so an rx register built this way gets a reset that
       the RTL does not have, which ``equiv`` compares, and it does not
       clear while rx_clk is stopped.
     - medium
     - Done in the plan: an rx register takes RESET_B from the rx reset
       synchronizer's output; the HI output serves core and cfg registers.
     - a trial ECO, not run
   * - R7-6
     - Nothing checks that an ECO keeps the base layers and the power grid.
       The router of an ECO round also moves untouched nets and the clock
       trunks, whatever their wire type, as the sign-off notes say. If
       ``[frozen]`` keeps the clock tree, a spare flop that joins a leaf is
       an added sink and fails it.
     - medium
     - Not done in release 1.3. ``doc/eco.rst`` gives this as the method of
       a metal-only ECO; no such configuration is in the tree.
     - a trial metal-only ECO, not run
   * - R7-7
     - A metal-only ECO cannot add an antenna diode, and no group holds one.
       The second layout needed 72 ``diode_2`` cells after routing, and an
       ECO's new nets are long. A spare flop's clock wire runs up to 129 um
       to a sink of the wanted clock.
     - medium
     - The plan says that the ECO's router repairs an antenna by rising to
       a higher layer next to the gate input, and that its sign-off reads
       the antennas. No diode joins the groups.
     - sign-off's ``antenna`` on a trial ECO, not run
   * - R7-8
     - A group holds two flops but gates for about one register. With
       RESET_B on HI, a register with an enable and a synchronous reset
       takes the ``mux2_1``, an inverter and a ``nor2_2``. A second such
       register needs the ``a21o_1``, a ``nor2_2`` and an inverter for its
       hold and another inverter for its reset, one inverter more than the
       group has, before any gate of the fix itself.
     - low
     - Done the second way: a group now holds one flop, with its gates, and
       the plan counts one register a group.
     - the plan's mix
   * - R7-9
     - The plan puts one more clock pin on a leaf at a few femtofarads. The
       wire is the load. In the second layout the spare flop nearest a
       register lies up to 129 um from the nearest sink of that register's
       own clock (121 registers over 100 um, most on lane accumulator and
       FFT gates). That is about 28 fF on met3, a third of a 20-sink leaf's
       load, and it delays the leaf's other sinks too.
     - low
     - Done in the plan: 60 um of clock wire at most, some 13 fF, or
       another group's flop; the ECO's sign-off shows the leaf's slew and
       skew.
     - sign-off on a trial ECO, not run
   * - R7-10
     - ``make spare-check`` holds the five units to 100 um where the plan
       says 105 um, and measures between lower-left corners, while the
       stage measures between centres. The two layouts measure 100.3 and
       101.0 um, so the check fails units that meet the plan.
     - low
     - Done in part: ``make spare-check`` holds the units to 105 um. It still
       measures between cell origins, and the stage between centres, with
       8 and 7 um kept in hand at the stage (142 and 98 um).
     - ``make spare-check`` and ``make spare-check-fault``
   * - R7-11
     - The plan's pattern ``spare_g<NNN>_<cell><k>`` and its example
       ``spare_g007_nand2_1`` differ, and the layout follows the pattern:
       ``spare_g007_nand21`` reads as a drive strength. Groups are numbered
       by height alone, so ``spare_g000`` lies at the south-east corner
       (x 2,710 um) and ``spare_g001`` west of it, where the plan counts
       from the south-west.
     - low
     - The plan's example now follows the pattern the layout uses
       (``spare_g007_nand21``), and the plan says that groups are numbered
       from south to north. The names keep their form.
     - the spare check's name rule

Release 1.4 metal-only ECO (R8)
-------------------------------

A reading of release 1.3's RTL found R8-1 and R8-2. The plan of the
metal-only ECO that mends R8-1 (:doc:`eco`, Metal-only ECO of release 1.4)
was then reviewed against the requirements and the specification before the
release run; R8-3 onwards are that review's findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R8-1
     - ``tdd_switch.v`` fires output ``i`` only when the distance to the
       boundary crosses the lead between two count updates. Locked, with
       LEAD_0 = 100 and TT_0 giving 1 for code(S+1) and 0 for code(S) and
       code(S+2), firmware writes LEAD_0 = 2,000 at count B(S+1) - 1,000.
       The distance before each update is then at most 1,000, below the
       lead, so the event for B(S+1) never fires and ``fe_ctrl[0]`` shows
       TT_0[code(S+1)] for no part of the symbol. A lead lowered after its
       event fires a second time.
     - medium
     - A pending bit for each output, set when the symbol advances and
       cleared when its event fires, in place of the compare against the
       distance before the update (``eco/tdd_lead.patch``), built by the
       metal-only ECO. The specification's TDD switch section and the
       interface's table of requests that meet state each case.
     - ``make bench-lead`` (``lead_raise``, ``lead_lower``,
       ``lead_event_cycle``, ``lead_boundary``, ``lock_first``) on the RTL,
       which holds the fix, and, in ``make metal-checks``, on the ECO's
       routed netlist; ``make bench-lead-fails`` sees the first four fail on
       release 1.3's RTL in CI
   * - R8-2
     - ENGINE_EN = 1, a peak starts an SSB run at core cycle c0 and a cfg
       reset of a few cycles comes at c0 + 5,000. ``ssb_engine.v`` clears
       ``held`` only while ``cfg_in_reset`` is high, so the run goes on and
       holds the soft-bit buffer at its end, and every accepted peak after
       the new set-up is skipped until SOFTBIT_RELEASE.
     - low
     - The outcome is stated rather than mended: the run's decode is valid
       and SOFTBITS_HELD shows it, so the specification's cfg reset row
       says that a run in progress finishes and holds, and that set-up
       after a cfg reset ends with SOFTBIT_RELEASE. Mending it would take
       one more register near the engine, where no freed register lies.
     - ``cfg_reset_run``, which passes on release 1.3's RTL and on the
       patched one, since the behaviour is the stated one
   * - R8-3
     - If the switch were armed in the cycle after the walk's last symbol
       change, that change's ``advance`` would set the pending bit for a
       boundary whose event position the count has passed, and a lock that
       ends 10 to 40 counts before ``B(S+1)`` with a lead of 100 would fire
       late where release 1.3 shows SAFE_STATE (124 of 240 landings in the
       review's model of such a tracker).
     - medium
     - Not a fault of this tracker: ``aligning`` is a register cleared one
       edge after the walk's check holds, and ``armed`` one edge later, so
       the pending bit has followed the count for a cycle by then. The TDD
       switch's patch notes in :doc:`eco` state this timing.
     - ``lock_first`` (locks whose event positions are passed before,
       during and after the walk) on the patched RTL and the ECO's netlist
   * - R8-4
     - The patched RTL names the pending bits ``u_tdd.pending[0..7]``, the
       ECO's netlist keeps them in ``distance_before`` registers chosen by
       place, and four ``distance_before`` registers stay with no partner,
       so equivalence by name finds unmatched points on both sides.
     - medium
     - Shown not to fail: sign-off's ``equiv`` (ECO netlist against the
       patched RTL's synthesis) and ``rtl`` pair the registers by function
       and pass, and the four left over drive only dead logic.
     - ``equiv`` and ``rtl`` of ``signoff/cerise_sync-metal.toml``;
       ``make metal-equiv``
   * - R8-5
     - The plan named the LEAD-write testbench without its cases, did not
       show it failing on release 1.3's RTL, and the statement of work's
       reset cases (a one-cycle core reset while locked, a cfg reset while
       locked, a LEAD write in the first cycle after each reset) are not
       among its runs.
     - medium
     - Done in part: the plan's Tests section lists the runs and where they
       fail. The bench is a new file, as the fix's tests are to be, and
       changes no frozen test. The reset cases with a LEAD write are not
       added; the crossing testbench's one-cycle core reset runs on the
       patched RTL and the ECO's netlist.
     - ``make bench-lead-fails`` in CI; ``make metal-bench-crossing``
   * - R8-6
     - The plan said that the switch is disarmed from the second reset edge
       and that the reset is built into D. ``armed`` and ``distance_after``
       are 0 from the first edge, and after a one-cycle reset a pending bit
       can leave the reset at 1.
     - low
     - The plan and the patch's comment now say that the bit is 0 from the
       second edge, and that after a one-cycle reset it changes nothing,
       since ``fired`` is reset and the switch stays disarmed until the
       next walk ends.
     - ``make metal-xcheck`` (four-state reset on the patched RTL and the
       ECO's netlist)
   * - R8-7
     - The plan counted 20 proved taps but listed 23.
     - low
     - The plan now says that the 20 proved are the compares, ``disarm``
       and 11 inverted ``distance_before`` bits, and that ``armed`` and the
       symbol bits are register outputs read as they are.
     - ``scripts/metal_taps.py``'s report
   * - R8-8
     - The ``[frozen]`` table holds met5 and via4 but not the grid's met1 to
       met4 shapes, the goals name no spare or net count, and the stage's
       own read-back repeats routing and antenna checks of sign-off.
     - low
     - Done in part. The goals hold nets routed again or removed to 109;
       spares by cell have no sign-off figure and are held by
       ``make metal-spare-check``. ``scripts/metal_wires_check.py`` compares
       every special net, the grid included, and every held net with
       release 1.3's DEF. The read-back is the stage's stop on its own
       result, not a sign-off of it.
     - ``make metal-wires-check``, ``make metal-spare-check``,
       ``make metal-spare-check-fault``
   * - R8-9
     - The plan took the armed signal's group as the nearest one, where the
       advance's was chosen to keep the spares' reach, and gave no reach
       after the ECO.
     - low
     - Both groups are chosen by the same rule (``spare_g052`` and
       ``spare_g071``), and the spare check on the ECO's DEF reports the
       reach of the groups left complete.
     - ``make metal-spare-check``

Release 1.5 (R9)
----------------

A reading of release 1.4 found R9-1 to R9-5. Release 1.5 takes release
1.4's fix into the RTL, which holds ``eco/tdd_lead.patch`` from here on;
release 1.3's RTL is built from it by reversing the patch on a copy. The
pin table, the top of the clock tree and the spare decision were then
reviewed by one reviewer who saw only the requirements, the specification
and those plans (the Floorplan and Clocking sections, the skew schedule's
Tree top, the integration notes' pins and the pin table), after the tree
had been tried on run 34's placement and before release 1.5's layout was
fixed. R9-6 to R9-20 are that review's findings. The spare stage's reach
on the legal places, changed from 142 to 132 um after run 38 failed the
spare check, was reviewed the same way by another reviewer, who saw only
the requirements and the Spare cells section, while release 1.5's release
run was under way; R9-21 to R9-28 are that review's findings. Figures of runs 38 and 39
are the project's clock check on the routed layout; run 39 is release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R9-1
     - Release 1.4's sign-off does not fit the machine. In two of its three
       runs the kernel killed a compiler of the power workload at 11.6 GB,
       with the deck checks beside it, and ``power`` and ``ir`` failed.
     - high
     - Done. The cause is in the ECO's netlist as the simulator reads it:
       seven compares that the ECO disconnected stay as chains of ten
       a221oi without a reader, and the simulator folds each into the power
       sampler, tripling the expression a stage, so its C++ grows from 102
       to 251 MB (``runs/signoff_memory.rst``). ``make signoff`` runs each
       sign-off on pinned cores (8 for the base layout, 3 for the ECO) with a
       memory sampler beside it, and fails on a peak above 40 GB.
     - the peaks of the release runs in ``runs/release.rst``;
       ``make memory-peak-fault`` in CI
   * - R9-2
     - ``flow/floorplan.tcl`` places every pin but ``core_clk`` with the pin
       placer inside its side's range, so each fresh layout can move the
       pins: 90 of 206 moved between releases 1.2 and 1.3. The chip now
       routes to release 1.3's pins, which release 1.4, a metal-only ECO of
       release 1.3, keeps.
     - medium
     - The floorplan places every signal pin, ``core_clk`` included, from
       ``flow/pins.tsv``, which ``scripts/pin_positions.py`` wrote from run
       34's routed DEF, and the pin placer no longer runs. The sides and
       ranges of the specification stand, and all 204 signal pins of the
       table lie inside them.
     - ``make check-floorplan`` (``pin_table``: layer, position and shape of
       every pin against the table, and no pin missing from either) in
       ``make ci-flow``, where ``make check-floorplan-catches`` sees it fail
       on a pin moved by one track (``tests/cases/moved_pin.tcl``) and
       ``make pin-ranges pin-ranges-catches`` holds the table to the ranges;
       the floorplan built from the table wrote run 34's floorplan DEF byte
       for byte
   * - R9-4
     - The reset cases of R8-5 are not tested. The specification asks for
       each reset alone, in mid-traffic, and an access in the first cycle
       after it ends. No run wrote LEAD in the first cycle after a core or
       cfg reset while locked, and no run met a LEAD write with a count step
       of 0 or 2.
     - medium
     - Done: three more runs of the LEAD-write testbench. ``lead_core_reset``
       writes LEAD_0 or LEAD_5 at the first cfg edge after a one-cycle core
       reset while locked, on both phases of a cfg cycle, and
       ``lead_cfg_reset`` as the first transfer after a cfg reset while
       locked. Both check the reset's outcome, then lock again and check
       every output's events. ``lead_step`` brings steps of 2 and 0 about
       with NCO_FREQ and meets them with leads raised and lowered around the
       step. ``lead_step`` fails on release 1.3's RTL on 26 checks. The
       reset runs pass there, since release 1.3 behaves alike, and fail on a
       copy of the RTL whose register file drops such a write.
     - ``lead_core_reset``, ``lead_cfg_reset`` and ``lead_step`` in
       ``make bench-lead``; ``make bench-lead-fails`` (release 1.3's RTL and
       ``tests/cases/lead_reset_fault.patch``) in CI
   * - R9-3
     - core_clk insertion was 3.423 ns at ss against the specification's
       3.5 ns, and the aim of 3.2 ns was missed in every release. Every path
       held seven cells of about 0.45 ns, whatever its length, and a tree
       that moves with placement can lose the 77 ps left.
     - medium
     - Done. The tree stage builds core_clk's and cfg_clk's trunks itself:
       two buf_16 roots above the pin's gap and four levels of clkinv_16
       split by place over the gate copies and leaf buffers (the skew
       schedule, Tree top). Run 34's placement read 2.797 ns at the tree
       stage, and release 1.5's routed layout (run 39) 2.851 ns.
     - ``make clock-check`` and ``make clock-insertion`` in ``make signoff``
   * - R9-5
     - The spare mix is untried for registers: trial 35a found no group near
       enough for a fix of one register per output, and no spare flop has
       been used, so R7-4 and R7-5 stand.
     - low
     - Stated. Release 1.5 keeps the mix and the reach rules (the
       specification, Spare cells), for the reason R9-17 gives.
     - not covered; R7-5 stays untried
   * - R9-6
     - The faster tree moves the block's clock arrival at the chip. Run
       34's core_clk mean was 3.135 ns at ss and 1.180 ns at ff, and the new
       tree's is some 0.5 ns earlier at ss. A chip balanced to release
       1.3's views would clock the front-end controller's flops late
       against ``fe_ctrl``, and the chip also sees a new clock pin load.
     - high
     - Done. The chip takes release 1.5's views with its new arrivals, and
       the integration notes give them per clock and corner and say that
       core_clk and cfg_clk are to be balanced again at the chip, with the
       pin loads read anew.
     - ``make check-views`` (arrival by clock and corner) in ``make signoff``;
       the integration notes' table of arrivals
   * - R9-7
     - The port budgets seemed to count from one named register near release
       1.3's mean arrival, which a by-place tree can move 0.4 ns away.
     - medium
     - No change needed. The constraints take each budget's reference with
       the sign-off's ``at_mean_arrival``, which places a reference pin at
       the mean arrival of each corner's own tree once the tree is built.
     - sign-off's ``slack`` and ``corners`` at ss and ff on release 1.5's
       layout
   * - R9-8
     - The plan names no balance for the new cfg_clk tree, whose trunk
       scales from ss to ff unlike core_clk's. At the tree stage cfg landed
       at -0.13 ns at ff on run 34's placement, outside the 0.1 ns aim.
     - medium
     - Not changed. The balance buffers stay, trimmed on the routed
       parasitics. Release 1.5's routed layout reads cfg at -0.006 ns at ss
       and -0.061 ns at ff (run 39), inside the aim.
     - ``make clock-check`` at ss and ff in ``make signoff``
   * - R9-9
     - The trunk's depth follows the leaf-cell count, and a by-place split
       can load a tap above 16 leaf cells; an extra level would invert a
       branch and its clock gates.
     - medium
     - Stated. The stage takes the fewest levels whose taps average at most
       16 leaf cells and, where the count of inverter levels is odd, makes
       the last level buffers, so that polarity holds whatever the depth. A
       busy tap is not split again. Release 1.5's core tree has four levels.
     - ``make clock-insertion`` on the routed layout, which stops on a
       register that sees the inverted clock; sign-off's ``clocks`` and
       ``gatesim``
   * - R9-10
     - The 150 ps clock pin slew is in no plan document, and the tree splits
       a leaf cell only above 0.21 ns at ss. The SRAMs' clk0 pins read 0.205
       to 0.224 ns at ss in earlier releases.
     - medium
     - The limit is the sign-off's, 150 ps at tt on every clock pin, and
       the plan gives no limit at ss. Release 1.5's figure is in the README.
     - sign-off's ``electrical``
   * - R9-11
     - Skew rose from 0.26 to 0.42 ns at ss at the tree stage, and routing
       grew release 1.3's by about 0.1 ns, which would leave some 0.08 ns
       to the 0.6 ns limit. No skew budget is planned.
     - medium
     - Open. Release 1.5's routed layout reads 0.510 ns at ss and 0.206 ns
       at ff (run 39), 0.090 ns inside the limit. Padding the early taps
       raised the skew on run 34's placement and was not kept.
     - ``make clock-check`` in ``make signoff``
   * - R9-12
     - The stage keeps the earliest of its four trees whatever their skew
       and offsets.
     - low
     - Open. The four trees lie within 0.07 ns, and the kept one is judged
       by the clock check like any other.
     - ``make clock-check``
   * - R9-13
     - The correction from the tree stage to the routed tree was unsettled
       (from -0.2 to +0.06 ns in the figures of earlier runs).
     - low
     - Measured. Release 1.5's kept tree read 2.851 ns routed (run 39),
       within the 0.25 ns that the budget leaves for routing and the next
       placement.
     - ``runs/clock_tree.rst``, release 1.5's layout
   * - R9-14
     - Only the floorplan is held to the pin table, and 203 of its pins were
       placed rather than fixed, so a later stage could move one unseen.
     - medium
     - Done. The floorplan fixes every pin, and the routed checks compare
       every pin of the routed DEF with the table.
     - ``make pins-routed`` in ``make signoff`` (204 of 204 in runs 38 and
       39),
       with ``make pins-routed-catches``; sign-off's ``rebuilt`` compares
       the LEF
   * - R9-15
     - core_clk's pin reaches 1 um below the die edge in the DEF, unlike
       every other south pin, and lies off the met2 track grid.
     - low
     - Kept as release 1.3 placed it, since the chip routes to it. The LEF
       view trims the pin to the die edge, as in releases 1.3 and 1.4.
     - ``make check-views``; sign-off's ``rebuilt``
   * - R9-16
     - A pin that must move has no path but a layout whose pin placer moves
       the others too, since the table is written whole from a DEF.
     - low
     - Open. The floorplan stops on a pin missing from the table or from
       the design; a scripted edit of named rows is not written.
     - ``make floorplan``; not covered for a moved pin
   * - R9-17
     - The reason given for keeping the mix argued only against more
       groups. Two registers, multiplexers and a21o cells a group would give
       the five groups near the switch ten sets for 0.12% of the core.
     - medium
     - Restated. Ten sets would not have carried release 1.4's fix, since
       the freed compares' single-strength drivers reached 1.07 ns of slew
       at the nearest group, 86 um away, against the 0.75 ns limit; the mix
       stays.
     - not covered by a run
   * - R9-18
     - The plan said it keeps the count, which is an output of the reach
       rules, and the integration notes said that no metal-only ECO had run.
     - low
     - Done. The specification keeps the mix and reach rules and lets the
       count follow, and the integration notes name release 1.4's ECO.
     - ``make spare-check`` (count and reach) in ``make signoff``
   * - R9-19
     - A spare flop's clock hook-up was sized on release 1.3's leaves. A
       gate copy now drives 8 to 10 registers itself, so a spare flop adds
       a third of its load, and the hook-up is untried.
     - medium
     - Open, with R7-5. No trial ECO with spare flops was run on release
       1.5's layout.
     - not covered
   * - R9-20
     - The plan's text was out of date or inconsistent in places: core_clk
       0.9 mm below the root, the inverters' cost, the root's budget.
     - low
     - Done in the text.
     - reading of the specification and the skew schedule
   * - R9-21
     - The 18 um margin is fitted to one cell in one layout. A cell that the
       tree or a repair adds later can land on any free site, so the next
       layout can pass 150 um again: run 39 read 148.9 um at a repair
       inverter at the same east edge, 1.1 um inside the limit.
     - high
     - Open. A bound (reach measured over every free site, or a top-up of
       groups after the last repair) is not built. The routed layout's
       reach is judged at every release, so a miss fails ``make signoff``,
       as run 38's did.
     - ``make spare-check`` on the routed layout in ``make signoff``
   * - R9-22
     - The count no longer follows the plan's 1 to 2% aim: 147 groups are
       1,470 spares, 2.9% of the other standard cells and 3.7% of
       synthesis's, and the text called 2.2% the top of the aim.
     - medium
     - Stated. The specification gives the 1.5 count as above the aim and
       why; the cheaper remedy of R9-24 is not built.
     - ``make spare-check`` (count)
   * - R9-23
     - The top-up on the legal places (132 um) is now tighter than the first
       pass (140 um), so the greedy top-up does the lattice's work, and the
       plan does not say what happens if three rounds leave cells over.
     - medium
     - Open. Run 39's top-up converged in two rounds; the first pass was
       not changed, and a stop after the third round is not stated.
     - the spare stage's log (``spares: round``)
   * - R9-24
     - A remedy aimed at the cause, a group at the nearest clear site for
       each cell beyond the limit after the last repair, or probe points on
       the core-edge rows, would likely cost one or two groups in place of
       28.
     - medium
     - Open. Not built in release 1.5.
     - not covered
   * - R9-25
     - Setup slack at global route fell from +0.75 ns (run 38, 119 groups)
       to +0.14 ns (run 39, 147 groups), which 0.06% of the core in spares
       does not explain.
     - high
     - Open. Sign-off's figure for run 39 is in the README. The worst paths
       of the two runs were not compared.
     - sign-off's ``slack``; not explained
   * - R9-26
     - The five-unit rule goes by instance name, so a cell that the tree or
       a repair adds on a unit's net is held only to 150 um, and the units'
       margin (105 against 98 um) is 7 um.
     - medium
     - Stated in the specification. Not changed.
     - ``make spare-check`` (unit reach 98.3 um in run 39)
   * - R9-27
     - The specification named no final reach check.
     - medium
     - Done. It names ``make spare-check`` on the routed layout, which fails
       above 150 or 105 um and did so on run 38 at 156.0 um.
     - ``make spare-check`` in ``make signoff``
   * - R9-28
     - The spare text kept release 1.3's count, area and utilization, and a
       sentence on margins that no longer read clearly.
     - low
     - Done in the text (147 groups, 13,794 um2, 0.28% of the core, 48.3%).
     - reading of the specification

Release 1.6 (R10)
-----------------

Release 1.6 changes the SSB engine's start rule and its i_SSB metric
(specification, SSB engine and PBCH DMRS). The change was reviewed by one
reviewer who saw only the requirements, the specification's peak tracker,
SSB engine and DMRS sections, the interface, the RTL change, the reference
model's start-rule study and the SSB ring start testbench, after the RTL and
before release 1.6 was signed off. The review ran model sweeps and RTL
simulations of its own cases and of eleven hand-made mutants of the rule.
It found no fault of the RTL against the specification; R10-1 to R10-8 are
its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R10-1
     - The testbench cannot tell a wrong restart rule. Mutants with no span
       bound, a bound of 256, a factor of 1 or 15, no drain, restarts in
       every busy state, the filter ignored on restart, the first peak's
       metric kept, or the DMRS edges split after 6, 11 or 14 terms pass
       all four cases. The cases restart only at offsets of 90 and 256 ring
       samples with ratios of 15 to 167, and PEAK_COUNT and SSB_POS are
       never read.
     - high
     - Cases at the rule's edges are added to the testbench: an early cell
       140 and 141 search samples ahead, a second cell 5 samples behind at
       7 and 10 dB, and a restart during the weights, with PEAK_COUNT and
       SSB_POS read at each SSB_DONE (doc/verification.rst, SSB ring start
       tests).
     - ``make bench-ssb`` and the sign-off's extra bench
   * - R10-2
     - A restart during the weights with ring reads in flight is never
       exercised, and the soft-bit sign check cannot see stale weights
       (88 of 864 soft bits are 0 on the right RTL at that level).
     - medium
     - The new cases compare the soft-bit words bit for bit with the
       reference model's, and one restarts during the weights.
     - ``make bench-ssb``
   * - R10-3
     - The factor's margin is smaller than first stated. The study drew the
       antenna phase at random; a sweep finds a ratio of 11.4 (1.5 dB over
       eight) at GAIN 48 and 400 LSB, and near full scale an early peak of
       another N_ID2 reaching a fifth of the donor's, with 1 to 3 of 288
       runs wrong.
     - medium
     - The specification gives the sweep's figures and the level at which
       the rule stops holding. The factor stays at eight, since sixteen
       lies above the ratio of 11.4. Deep clipping stays open.
     - the reference model; no RTL case at the worst point
   * - R10-4
     - Data symbols before the block give the both-antenna threshold a
       statistic of ``2 X`` on the donor's own signal, so early peaks more
       than 140 search samples ahead start runs that no restart reaches:
       232 of 1,200 donors at THRESHOLD 1,024 and 752 at 843 in the model,
       none at LANES = 21.
     - medium
     - Stated in the specification (Alternating antennas, SSB engine).
       Open: the clean stimulus of the requirement has an empty symbol
       before the PSS, and firmware keeps the donor with ENGINE_FILTER and
       the window once decoded (integration notes, Firmware).
     - the reviewer's model run; no project test
   * - R10-5
     - The SSS search on odd-timed blocks keeps a loss of 3.9 dB, which a
       sum in two halves combined with a rotation of 1, j or -j removes
       (17.2% wrong N_ID at -9 dB, against 0.4%).
     - medium
     - Open. The locked cases hold SSS_METRIC exactly, and a metric taken
       as the largest of three rotated sums can change it. No run with
       clean input failed on it.
     - not covered
   * - R10-6
     - The split i_SSB metric costs about 1 dB on even-timed blocks near
       the detection limit (19.0% against 13.8% wrong at -9 dB); the
       largest of ``|D_lo + r D_hi|`` for r = 1, j and -j recovers most of
       it.
     - low
     - Open. Clean donors decode right with the split metric at every
       timing in the study and the testbench.
     - the reviewer's model run
   * - R10-7
     - The timing sentences gave no number that verification can hold,
       and the interface gave no direction for the 140 search samples.
     - low
     - Done in the text: the report latency of 5 ring samples, the margin
       of about 9 ring samples at 140 search samples and PEAK_WINDOW 127,
       the drain's delay and the end of the restart window, and "0 to 140
       search samples after" in the interface.
     - the span140 case at PEAK_WINDOW 127
   * - R10-8
     - The outcome for a second cell more than 3 dB stronger was not
       stated: 10 dB up and 5 samples behind, it takes the run.
     - low
     - Done in the text: any admitted peak that meets the rule takes the
       run, whatever its cell, and firmware sets ENGINE_FILTER and the
       window once the donor is decoded.
     - the second7 and second10 cases
