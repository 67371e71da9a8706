Lane count
==========

The first synthesis of the full RTL (commit 3fb5064, synthesis at ss 1.60 V
100 C with the registers kept by name) gave 40,262 cells at LANES = 42, of
which the correlator array is 13,364. A lane inside the array synthesizes to
about 260 cells, so each step of two lanes adds about 520.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - source
   * - 42
     - 40,262
     - first synthesis
   * - 44
     - about 40,800
     - estimate from the lane size
   * - 46
     - about 41,300
     - estimate
   * - 48
     - about 41,800
     - estimate

LANES stayed at 42, the allowed value nearest 38,000 cells. Values below 42
search one antenna at a time, which the specification did not allow at the
time (review findings DR-3 and R3-11). It now allows LANES of 21 to 41 as the
alternating mode, measured below. The first count at 42 was 6% over the
planned 38,000 and well under the sign-off ceiling of 76,000.

Five lane counts at commit f221229
----------------------------------

Commits 0ad710f to f221229 add the alternating mode. The RTL
of f221229 was synthesized at five lane counts with the flow's script, each into its own
folder under ``build/lanes-rtl/`` and one command a count, for example::

    make synth BUILD=build/lanes-rtl/lanes-21 SYNTH_PARAMETERS=LANES=21

Cells are standard cells without the seven SRAM macros, as sign-off counts
them (the synthesis log's ``cells`` line is 7 higher). The margin is
synthesis's own estimate of the layout's setup slack, not a timing of a
layout.
SEARCH_CYCLES is ``ceil(384 / L)`` for ``L`` lanes in a chain. The register
read these values in simulation at 21, 30, 40 and 42 lanes.

.. list-table::
   :header-rows: 1

   * - LANES
     - mode
     - SEARCH_CYCLES
     - cells
     - registers
     - margin at 13.02 ns
   * - 21
     - alternating
     - 19
     - 36,115
     - 10,671
     - 0.25 ns
   * - 30
     - alternating
     - 13
     - 38,474
     - 11,647
     - 0.06 ns
   * - 40
     - alternating
     - 10
     - 40,324
     - 12,661
     - 0.12 ns
   * - 42
     - both antennas
     - 19
     - 40,755
     - 12,735
     - 0.03 ns
   * - 48
     - both antennas
     - 16
     - 42,029
     - 13,341
     - 0.04 ns

LANES = 21 has the chain length of LANES = 42 and saves 4,640 cells, about
221 for each lane dropped, against 212 a lane from 42 to 48. The mode's own
logic (antenna multiplexers, dwell and blanking counters, a second energy
sum) does not show in that difference. From 30 to 40 lanes each lane adds
about 185 cells, because a lane of 10 operations reads a window of four
entries instead of five. The alternating mode reaches the planned 38,000
cells at about 30 lanes, while 42 stays the shipped value.

The netlist at LANES = 42 is byte for byte the netlist of the frozen RTL
(sha256 ``891533fe9360b8c1...`` for both, 40,755 cells), because every
register and signal of the alternating mode sits in a generate branch that
42 to 48 do not build.

Equivalence with the frozen RTL
-------------------------------

``make equiv-frozen`` synthesizes the present RTL at LANES = 42, writes the
reference from the RTL and file list of commit f2665d3 out of git history,
and runs the equivalence check with the job of the ``equiv`` target: scan
outputs removed, ``scan_en`` held at 0, registers compared free rather than
paired, no search for glitches on clocks and resets, and the seven macros
compared at their pins. It was run on commit f221229::

    make equiv-frozen FROZEN_BUILD=build/lanes-rtl/equiv-frozen

The check exited 0 and found no difference, so the netlist is equivalent to
the frozen RTL. The whole target took 68 s, the check itself 24 s and
618 MB. The run folder is ``build/lanes-rtl/equiv-frozen/equiv``, and
the check's closing lines are in ``tools/equiv_frozen.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - reference (frozen RTL)
     - netlist (present RTL)
   * - register bits
     - 12,787
     - 12,778
   * - compare points
     - 586
     - 586
   * - outputs compared
     - 50
     - 50
   * - macro pins compared
     - 407
     - 407

The nine register bits fewer on the netlist side are the same in the
netlist of the frozen RTL, which synthesizes to the identical file.

Other checks
------------

At commit f221229 the main testbench passed at LANES = 42
(``signoff run signoff/cerise_sync.toml --only design,bench``, 14 of 14
design items and 17 of 17 runs, SEARCH_CYCLES figure 19). Verilator's
``--lint-only -Wall`` finds warnings but no errors at LANES of 21, 23, 30,
40, 41, 42, 44, 46 and 48. At 42 it adds nine unused-signal warnings to the
65 of the frozen RTL, all on ports that only the alternating mode reads.
LANES of 19, 20, 43, 45, 47 and 49 stop at elaboration on the missing
module ``lanes_must_be_21_to_41_or_42_44_46_48``.

A throwaway testbench, not committed, compared every correlation that the
array hands to the combiner, and the energy of every threshold test, with a
direct sum over the delay line, at LANES of 21, 23, 30, 40, 41 and 42. Each
run searched, locked with a burst due in every half frame, unlocked and took
a core reset in a running stream. All of the 141,000 samples of each run
agreed, except the blanked ones, which were not compared. Bursts on antenna
1 alone gave peaks with PEAK_POS[22] set only in half frames searched on
antenna 1. Two runs of 1.44 million samples at 21 and 40 lanes saw the dwell
toggles 12,451,878 core cycles apart, which is 622,592 samples at the run's
rx_clk. After the core reset the input queue held five samples at 40 and 41
lanes, one more than the four entries of the frozen queue.

The lane testbench, which checks the block against the model's cases, was in
the work tree but not yet committed (``tb/lanes_tb.sv``, sha256
``4254872feefe...`` of the copy run). On f221229 and the cases of commit
4d42eeb its toggle runs passed 44 of 44 checks and its dwell runs 18 of 18,
at 21 and at 40 lanes: peaks with their metrics, antennas and positions, the
toggle at each crossing, and the engine's results.

Not checked here: layout and sign-off timing at any count but 42, gate-level
simulation, and coverage and mutants of the alternating mode.
