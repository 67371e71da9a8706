Whole sign-off of run 11
========================

The routed layout of run 11 (RTL of commit f2665d3, flow of commit 7f3a26d)
went through the whole sign-off in both modes, func and shift, at ss, tt and
ff. Every check that judges the design passed. The one failure was the run
record, because ``runs/signoff.csv`` did not exist yet::

    PASS  slack        48 of 48 items passed, 1228 s
    PASS  clocks       22 of 22 items passed, 1611 s
    PASS  electrical   19 of 19 items passed, 1219 s
    PASS  ir           2 of 2 items passed, 1723 s
    PASS  lvs          11 of 11 items passed, 2546 s
    PASS  drc          3 of 3 items passed, 3644 s
    PASS  gatesim      24 of 24 items passed, 1417 s
    PASS  mutants      2 of 2 items passed, 1624 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cerise_sync: run once with --record, and commit it
    SIGNOFF FAIL cerise_sync (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

A second whole run with ``--record`` on the same layout wrote the record,
whose check then has nothing to compare, and every other check passed again::

    PASS  drc          3 of 3 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cerise_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - limit
   * - setup slack, func at ss 1.60 V 100 C
     - +0.927 ns
     - 0
   * - hold slack, worst (func at ff)
     - +0.105 ns
     - 0
   * - hold slack, shift at ff
     - +0.111 ns
     - 0
   * - core_clk mean arrival at ss
     - 3.12 ns
     -
   * - clock latency, all clocks at ss
     - 3.23 ns
     - 3.5 ns
   * - clock skew
     - 0.256 ns
     - 0.6 ns
   * - clock-pin slew at tt
     - 131 ps
     - 150 ps
   * - static IR drop
     - 1.00% (18 mV)
     - 3%
   * - power, workload at tt
     - 125.7 mW, of which SRAMs 67.9
     -
   * - utilization after routing
     - 49.6%
     -
   * - cells at synthesis
     - 40,755
     - 76,000
   * - wire length
     - 2.62 m, none on met5
     - met1 to met4
   * - DRC and router violations
     - 0 and 0
     - 0
   * - lines, branches covered
     - 98.8%, 97.6%
     - 90%, 90%
   * - mutants caught, all and control
     - 96.7%, 100%
     - 85%, 70%

The SRAM figures rest on their typical timing view with a 10% derate at
every corner, and on 6 mW for each macro in the IR drop, so every path
through a macro and the drop are estimates. The rtl check proved all but 109
of 38,662 compare points. The 109 bits of the combiner's window energy rest
on 20,000 random cycles.

A fresh clone of commit 13af09b rebuilt the layout with ``make gds`` in two
and a half minutes, and its ``final.def`` is byte for byte the one signed off
(sha256 ``b286dfcc...``). The two GDS files differ as files, and KLayout's
layout comparison finds them identical.
