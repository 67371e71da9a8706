SSB engine start and i_SSB
==========================

Release 1.5's SSB engine gave firmware a wrong cell, ring start or soft
bits on three kinds of clean, legal input, the first two at every burst.

- The trackers never compare across sequences, and the engine started on
  the first confirmed peak. 45 search samples before a donor's own peak of
  N_ID2 1, its PSS correlated with sequence 0 at ``64 M / E`` of about
  1,080, above the reset THRESHOLD of 1,024 and 11.8 dB under the true
  peak. That tracker confirmed first, the run searched the SSS under N_ID2
  0, and the true peak came while the engine was busy.
- The window that ends where the useful PSS begins holds only the cyclic
  prefix, whose last 9 search samples match the tail of the donor's own
  sequence. The true peak is 128 search samples later, beyond the largest
  PEAK_WINDOW of 127, so that window was confirmed first and the run read
  the ring 256 samples early. The N_ID2 filter cannot exclude it.
- ``P0 = 2m - 256`` is even. A block whose first useful sample is odd is
  read one sample off, which turns subcarrier ``k`` by ``2 pi k / 256``,
  about 4.7 rad between the two DMRS edges of symbol 2. The i_SSB metric
  summed both edges coherently and could favour another hypothesis, and the
  channel estimate then used the wrong DMRS.

The fix is in the RTL (commit 29fd206, ``tests/cases/ssb_start_fix.patch``).
Until symbol 2 has been read, a confirmed peak that passes the start rules
restarts the run when it lies 0 to 140 search samples after the run's peak
and has more than eight times its metric. The i_SSB metric adds the
magnitudes of the two edges' sums. The ring start stays even, because the
locked case ``ssb_single`` has its first useful sample at 1,019 and expects
P0 1,020 (Open below).

Setting the numbers
-------------------

``python3 -m model.study_start`` (Reference model, Start-rule study) drew
2,400 clean donors over every cell identity, odd and even timing, block RMS
150 to 800 LSB, noise 0 to 12 LSB, THRESHOLD 1,024, 900 and 843,
PEAK_WINDOW 64 and 127 and both lane modes, and 1,200 pairs of a donor with
a second cell of another N_ID2 0 to 3 dB stronger, 1 to 10 samples later.

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - earliest peak before the donor's own
     - 128 search samples (its prefix window); other sequences at 45 and 62
   * - smallest ratio of the true peak's metric to an earlier one
     - 13.7 (other sequence), 31.1 (own prefix)
   * - runs ending on the donor, first peak / restart rule, LANES = 42
     - 1,210 to 2,276 / 2,400 of 2,400 at every threshold
   * - second cell restarting the run, factor 4 / 8
     - 174 of 7,200 / none at random timing; 3,087 / 8 of 7,194 with odd
       timing at 2.5 to 3 dB, the 8 with clipped search samples (ratio up
       to 9.0)
   * - odd blocks with a wrong i_SSB, coherent / split metric
     - 10 / 0 of 1,200 in each lane mode; no even block wrong with either

A factor of four lets a second cell restart the run, and sixteen lies above
the smallest ratio of 13.7, so eight it is, 2.3 dB under 13.7. The span of
140 is 12 samples over the earliest peak and 5 under the 145 at which
PEAK_WINDOW 127 would confirm a peak after symbol 2 has been read. Run 40
laid out the change with a factor of four, before the study, in an
uncommitted copy of the RTL that differs in that one constant.

The inputs before and after
---------------------------

``make bench-ssb-fails`` plays the inputs on release 1.5's RTL, rebuilt by
reversing the patch, and ``make bench-ssb`` on the RTL of release 1.6
(``doc/verification.rst``, SSB ring start tests). Each case holds three
bursts 5 ms apart, except odd_start, which holds one.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.5
     - release 1.6
   * - side_lobe_42
     - N_ID 696 (sent 373), SSB_START 3,758 for 3,848, 513 soft bits wrong,
       at every burst
     - N_ID 373, i_SSB 0, SSB_START 3,848, every soft bit right
   * - prefix_a_42
     - N_ID 359 (sent 752), SSB_START 6,078 for 6,334, 513 soft bits wrong
     - N_ID 752, SSB_START 6,334, every soft bit right
   * - prefix_b_42
     - N_ID 110, SSB_START 6,078, 443 soft bits wrong
     - N_ID 752, SSB_START 6,334, every soft bit right
   * - odd_start_42, odd_start_21
     - N_ID 717, i_SSB 5 (sent 7), 429 soft bits wrong, SSB_START 3,208
     - i_SSB 7, every soft bit right, SSB_START 3,208
   * - side_lobe_21, prefix_a_21, prefix_b_21
     - right
     - right

The routed netlist of run 41 passes the four LANES = 42 runs with the same
cycle counts (``make routed-checks``).

The review of the change (R10-1, R10-2) showed that these four cases could
not tell a wrong rule: eleven one-line copies of the RTL with the span, the
factor, the drain, the filter or the i_SSB split changed passed all of
them. The testbench then gained late_side_lobe, a restart at a ring start
with bit 19 set, and six cases at the rule's edges, written with the
reference model's results and judged word for word on the soft bits: an
early cell 140 and 141 search samples ahead, a second cell 5 samples behind
at 7 and 10 dB with and without ENGINE_FILTER, and a chain of two restarts.
Ten of the eleven copies now fail named checks. The one that restarts in
every busy state cannot be told apart at the port's sample rate, since the
latest peak that the span admits reaches the engine before symbol 2 has
been read.

Layout
------

Run 41 is release 1.6's layout, from the committed RTL with every flow
setting of release 1.5. Synthesis gives 40,849 cells against 40,067, the
restart compare and the split i_SSB sums being most of the difference. The
setup slack that release 1.5 had lost against run 38 (R9-25) is back, with
no change to the flow, and the worst paths of runs 39 and 41 were not
compared.

.. list-table::
   :header-rows: 1

   * - figure
     - run 39 (release 1.5)
     - run 41 (release 1.6)
   * - setup at ss, layout tool after the finish stage
     - +0.178 ns
     - +0.738 ns
   * - setup and hold, sign-off
     - +0.245 ns, +0.102 ns
     - +0.695 ns, +0.112 ns
   * - power, workload at tt (sign-off)
     - 93.5 mW
     - 93.1 mW
   * - global-route overflow
     - 2 tracks on 2 edges
     - 1 track on 1 edge, within free tracks
   * - spare groups, reach
     - 147, 148.9 um
     - 146, 132.0 um
   * - core_clk insertion at ss, worst pin (project check)
     - 2.851 ns
     - 2.774 ns
   * - skew, ss / ff (project check)
     - 0.510 / 0.206 ns
     - 0.460 / 0.159 ns
   * - fe_out group against its offset, ss / ff
     - +0.160 / +0.081 ns
     - +0.068 / +0.043 ns

Open
----

- At a release only the locked testbench counts for the mutant check. Its
  cases run plays five of the edge cases, and it catches 26 of the draw's
  30 mutants, the fewest that meet the 85% bar, so ``--release`` passes
  (``runs/release.rst``). Two survivors lie in the restart rule: bit 19 of
  the run's ring start stuck at 0 in the span's subtraction, which the
  late_side_lobe run catches, and the overrun term stuck at 0, which cannot
  act, since a ring overrun while the weights or symbol 2 are read needs a
  run 2,048 samples behind its peak.

- An odd-timed block is still read one sample from its first useful
  sample, early or late as the noise falls: the locked test data fix
  ``P0 = 2m - 256``. Only the i_SSB detection was made tolerant of it. The
  SSS search still sums coherently and loses up to 4 dB on such a block,
  which no run failed on.
- A second cell of another N_ID2 that comes a few samples after the first
  and clips the search samples can restart the run (8 of 7,194 study runs),
  and it is then decoded in place of the first.
- The study's margins rest on the model's channel: flat per antenna, with no
  delay spread, CFO or timing drift.
