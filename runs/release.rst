Release sign-off runs
=====================

Release 1.4 on pinned cores (commit d7128e6)
--------------------------------------------

Commit d7128e6 runs every sign-off on pinned cores with a memory sampler
beside it (``runs/signoff_memory.rst``). It was cloned into an empty folder
beside the locked limits, ``build/`` linked to an empty folder under
/var/cache, and ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` run, so
that both configurations were judged with the release bars in the same run.
It exited 0 after 154 minutes. The DEFs were byte for byte those of run 34
(MD5 e5ca73a4a863da1a7e9a44e5dca0d0b9) and of the ECO (MD5
d5220a1693689f00aa7e8ed1d25b90a6). Other work ran on the machine at the
same time, and the sampler counts all of it.

.. list-table::
   :header-rows: 1

   * - configuration
     - cores
     - verdict
     - time
     - peak in use
     - largest processes at the peak (GB)
   * - ``signoff/cerise_sync.toml`` (release 1.3)
     - 8
     - ``SIGNOFF PASS cerise_sync: 31 passed; not applicable: frozen, levels, faults``
     - 43 min
     - 21.6 GB at 811 s
     - openroad 10.6, the sign-off's own process 8.4
   * - ``signoff/cerise_sync-metal.toml`` (release 1.4)
     - 3
     - ``SIGNOFF PASS cerise_sync-metal: 32 passed; not applicable: levels, faults``
     - 78 min
     - 37.2 GB at 2,192 s
     - compilers 11.2, 11.0 and 1.9, the sign-off's own process 9.1, klayout 3.5

Both runs' ``record`` checks passed (18 of 18 items for the ECO), against
the rows that the ``--record`` runs of 6fbb2d2 wrote. The ECO's power
compile ran once drc, lvs and the timing checks had freed two of its three
cores, and its two 50 MB files compiled side by side, which set the peak,
3 GB under the 40 GB limit.

The project's checks passed on both layouts: scan shift through 16 chains
(12,759 flops, 112 spare flops set aside), the four-state reset and
clock-gate checks on the RTL, the synthesized and the routed netlists, the
crossing testbench on the RTL and the routed netlist, the spare check
(reach 148.6 of 150 um, units 98.5 of 105 um; on the ECO with its spares in
use 102.3 of 105 um), the clock targets (3.423 ns, skew 0.271 ns at ss), the
views' read-back, and on the ECO the LEAD-write testbench's six runs on the
patched RTL and the routed netlist, the clock-phase check, the equivalence
tool's proof of the patched synthesis (``Verdict: EQUIVALENT``) and the
held-wire comparison::

    metal_wires_check: 54502 held nets, 76 listed, 33 dropped, 9543 met5 and via4 statements in the release, 0 differences
    build/signoff/cerise_sync-metal.memory: 315 samples, peak 37.2 GB of 47.2 GB at 2192 s: 11.19:cc1plus 11.04:cc1plus 9.14:python3 3.49:klayout.bin 1.88:cc1plus

Release 1.4 (run 35, whole sign-off of both layouts)
-----------------------------------------------------

On commit 6fbb2d2 the repository was cloned into an empty folder beside the
locked limits, ``build/`` linked to an empty folder under /var/cache, and
``make signoff SIGNOFF_FLAGS=--record THREADS=8`` run. It built release
1.3's layout with a DEF byte for byte that of run 34 (MD5
e5ca73a4a863da1a7e9a44e5dca0d0b9), ran release 1.3's whole sign-off and the
project's checks of that layout, then built the metal-only ECO, whose DEF
was byte for byte that of the working build (MD5
d5220a1693689f00aa7e8ed1d25b90a6), its GDS and views, the ECO's sign-off and
the project's checks of the ECO's layout. Release 1.3's sign-off passed, as
did every project check on both layouts. The ECO's sign-off failed
``power`` and ``ir`` with::

    ERROR power        0 of 1 items passed, 1476 s
            error run: make exited with 2: c++: fatal error: Killed signal terminated program cc1plus

since the kernel stopped one compile of the power workload's simulation at
11.6 GB for lack of memory, while the deck checks ran beside it, and
``goals``, which needs the power figure. The run exited 2 after 141
minutes. ``make metal-signoff SIGNOFF_FLAGS=--record THREADS=8`` then ran the
ECO's sign-off again on the same build with nothing else running, and ended
in ``SIGNOFF PASS`` after 52 minutes; its lines are below. The ``--record``
runs wrote the ``cerise_sync`` rows of ``runs/signoff.csv``, equal to
release 1.3's, and the ``cerise_sync-metal`` rows. The lock check ran,
since the locked limits stood beside the clone. Release 1.3's project checks
gave the lines of its own release below.

``signoff run signoff/cerise_sync-metal.toml --release`` was then run on
the same build with nothing else running. Its power compile was killed for
lack of memory again, at 1,445 s::

    ERROR power        0 of 1 items passed, 1445 s
            error run: make exited with 2: c++: fatal error: Killed signal terminated program cc1plus
    ERROR ir           0 of 1 items passed, 1445 s
    PASS  lvs          11 of 11 items passed, 2007 s

Every other check that had ended when this record was written passed, and
its ``drc`` was still running, so release 1.4 has no passing release run.

Release 1.3's sign-off (``build/signoff/cerise_sync``), its notes left out::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  lock         3 of 3 items passed, 4 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  structure    7 of 7 items passed, 57 s
    PASS  bench        17 of 17 items passed, 87 s
    PASS  equiv        6 of 6 items passed, 192 s
    PASS  coverage     3 of 3 items passed, 239 s
    PASS  antenna      1 of 1 items passed, 293 s
    PASS  grid         7 of 7 items passed, 315 s
    PASS  parasitics   3 of 3 items passed, 356 s
    PASS  crossings    6 of 6 items passed, 357 s
    PASS  electrical   19 of 19 items passed, 358 s
    PASS  slack        48 of 48 items passed, 374 s
    PASS  corners      12 of 12 items passed, 388 s
    PASS  placement    4 of 4 items passed, 420 s
    PASS  macros       11 of 11 items passed, 581 s
    PASS  exceptions   3 of 3 items passed, 843 s
    PASS  clocks       22 of 22 items passed, 843 s
    PASS  constrained  19 of 19 items passed, 844 s
    PASS  sdc          22 of 22 items passed, 846 s
    PASS  power        5 of 5 items passed, 1129 s
    PASS  gatesim      24 of 24 items passed, 1162 s
    PASS  routing      6 of 6 items passed, 1209 s
    PASS  mutants      2 of 2 items passed, 1269 s
    PASS  ir           2 of 2 items passed, 1346 s
    PASS  rtl          7 of 7 items passed, 1793 s
    PASS  lvs          11 of 11 items passed, 2130 s
    PASS  drc          3 of 3 items passed, 3377 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_switch_latency_cycles=3 bench_search_cycles_per_sample=19 bench_sample_drops=0 synth_cells=40652 die_area_um2=5.1944e+06 core_area_um2=4.8608e+06 cell_area_um2=6.7822e+05 wire_length_um=2.6689e+06 power_mw=91.371 period_ns=13.021 setup_slack_ns=0.78778 hold_slack_ns=0.090808 timed_endpoints=56967 exceptions=16 excepted_endpoints=101 max_delays_ns=71.5
    SIGNOFF PASS cerise_sync: 30 passed; not applicable: frozen, levels, faults, record

The ECO's sign-off (``build/signoff/cerise_sync-metal``), its notes left out::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  lock         2 of 2 items passed, 3 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  bench        17 of 17 items passed, 120 s
    PASS  antenna      1 of 1 items passed, 204 s
    PASS  grid         7 of 7 items passed, 301 s
    PASS  equiv        6 of 6 items passed, 303 s
    PASS  crossings    6 of 6 items passed, 344 s
    PASS  placement    4 of 4 items passed, 399 s
    PASS  parasitics   3 of 3 items passed, 422 s
    PASS  electrical   19 of 19 items passed, 423 s
    PASS  macros       11 of 11 items passed, 427 s
    PASS  slack        48 of 48 items passed, 442 s
    PASS  corners      12 of 12 items passed, 446 s
    PASS  coverage     3 of 3 items passed, 572 s
    PASS  exceptions   3 of 3 items passed, 705 s
    PASS  constrained  19 of 19 items passed, 706 s
    PASS  clocks       22 of 22 items passed, 706 s
    PASS  sdc          22 of 22 items passed, 708 s
    PASS  frozen       8 of 8 items passed, 712 s
    PASS  gatesim      24 of 24 items passed, 995 s
    PASS  routing      6 of 6 items passed, 1078 s
    PASS  mutants      2 of 2 items passed, 1128 s
    PASS  power        5 of 5 items passed, 1678 s
    PASS  rtl          7 of 7 items passed, 1687 s
    PASS  ir           2 of 2 items passed, 1790 s
    PASS  lvs          11 of 11 items passed, 1879 s
    PASS  drc          3 of 3 items passed, 3080 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        11 of 11 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_switch_latency_cycles=3 bench_search_cycles_per_sample=19 bench_sample_drops=0 synth_cells=40067 die_area_um2=5.1944e+06 core_area_um2=4.8608e+06 cell_area_um2=6.7822e+05 wire_length_um=2.6707e+06 power_mw=91.327 period_ns=13.021 setup_slack_ns=0.78778 hold_slack_ns=0.090961 timed_endpoints=56967 exceptions=16 excepted_endpoints=101 max_delays_ns=71.5
    SIGNOFF PASS cerise_sync-metal: 31 passed; not applicable: levels, faults, record

The project's checks of the ECO's layout from the same run (``make
metal-checks``; the chains other than 14 and 15, the clock-phase check's
lines by macro and the read-back of the views are left out: every chain
passed, every macro clock rose on core_clk only, and the read-back printed
24 PASS lines and 18 clock-arrival lines, with no failure, for both modes at
ss, tt and ff; the first six ``bench-lead`` lines and the first three
``bench-crossing`` lines are on the patched RTL, the next ones on the ECO's
routed netlist)::

    bench-lead lead_raise: pass, RUN lead_raise: 90 checks, 0 failed, 242857 core cycles, exit 0
    bench-lead lead_lower: pass, RUN lead_lower: 98 checks, 0 failed, 264879 core cycles, exit 0
    bench-lead lead_event_cycle: pass, RUN lead_event_cycle: 146 checks, 0 failed, 396961 core cycles, exit 0
    bench-lead lead_boundary: pass, RUN lead_boundary: 130 checks, 0 failed, 353057 core cycles, exit 0
    bench-lead lock_first: pass, RUN lock_first: 14 checks, 0 failed, 29011 core cycles, exit 0
    bench-lead cfg_reset_run: pass, RUN cfg_reset_run: 6 checks, 0 failed, 117121 core cycles, exit 0
    bench-lead lead_raise: pass, RUN lead_raise: 90 checks, 0 failed, 242857 core cycles, exit 0
    bench-lead lead_lower: pass, RUN lead_lower: 98 checks, 0 failed, 264879 core cycles, exit 0
    bench-lead lead_event_cycle: pass, RUN lead_event_cycle: 146 checks, 0 failed, 396961 core cycles, exit 0
    bench-lead lead_boundary: pass, RUN lead_boundary: 130 checks, 0 failed, 353057 core cycles, exit 0
    bench-lead lock_first: pass, RUN lock_first: 14 checks, 0 failed, 29011 core cycles, exit 0
    bench-lead cfg_reset_run: pass, RUN cfg_reset_run: 6 checks, 0 failed, 117121 core cycles, exit 0
    bench-crossing core_reset_pulse: pass, RUN core_reset_pulse: 78 checks, 0 failed, 29407 core cycles, exit 0
    bench-crossing freq_strobes: pass, RUN freq_strobes: 61 checks, 0 failed, 223871 core cycles, exit 0
    bench-crossing response_hold: pass, RUN response_hold: 49 checks, 0 failed, 27697 core cycles, exit 0
    bench-crossing core_reset_pulse: pass, RUN core_reset_pulse: 78 checks, 0 failed, 29407 core cycles, exit 0
    bench-crossing freq_strobes: pass, RUN freq_strobes: 61 checks, 0 failed, 223871 core cycles, exit 0
    bench-crossing response_hold: pass, RUN response_hold: 49 checks, 0 failed, 27697 core cycles, exit 0
    scan: 16 chains, 12759 flops, longest 870, 112 spare flops set aside
    chain 14: length  481, measured  481, PASS
    chain 15: length  488, measured  488, PASS
    SCAN PASS
    xcheck rtl: XCHECK PASS
    xcheck netlist: XCHECK PASS
    xcheck routed: XCHECK PASS
    gate-xcheck rtl: gates watched: 55, expected 55, over 215 core cycles after reset, 0 unknown, 48 seen open, XCHECK PASS GATECHECK PASS exit 0
    gate-xcheck build_metal_flow_synth_cerise_sync: gates watched: 55, expected 55, over 215 core cycles after reset, 0 unknown, 48 seen open, XCHECK PASS GATECHECK PASS exit 0
    gate-xcheck build_metal_flow_final: gates watched: 579, expected 579, over 215 core cycles after reset, 0 unknown, 572 seen open, XCHECK PASS GATECHECK PASS exit 0
    in use: 5 spares (buf_4:2 inv_2:2 mux2_1:1) in 2 groups, spare_g052, spare_g071; goal buf_4:2 inv_2:2 mux2_1:1
    spare-check: PASS 1120 spares and 112 tie cells in 110 complete groups, reach 148.6 of 150 um, unit reach 102.3 of 105 um, 5.7 s
    metal_wires_check: 54502 held nets, 76 listed, 33 dropped, 9543 met5 and via4 statements in the release, 0 differences
    clock-check: utilization                scan       ss        48.01%  limit 48.0 +- 0.5%     PASS  (cells and macros over the core)
    clock-check: aspect                     scan       ss         1.453  limit <= 1.5           PASS  (outline 2747.7 x 1890.5 um)
    clock-check: hold_buffer_share          routed     ss         0.29%  limit < 8.0%           PASS  (324 cells named hold*, 1973 of 678220 um2)
    clock-check: core_clk_insertion         routed     ss      3.423 ns  limit <= 3.5 ns        PASS  (11323 clock pins)
    clock-check: unscheduled_skew           routed     ss      0.271 ns  limit <= 0.6 ns        PASS  (11301 flops)
    clock-check: offset_sram                routed     ss      0.037 ns  limit 0 +- 0.2 ns      PASS  (7 pins)
    clock-check: offset_fe_out              routed     ss      0.028 ns  limit 0 +- 0.2 ns      PASS  (8 pins)
    clock-check: offset_cfg                 routed     ss     -0.041 ns  limit 0 +- 0.2 ns      PASS  (962 pins)
    clock-check: unscheduled_skew           routed     ff      0.092 ns  limit <= 0.6 ns        PASS  (11301 flops)
    clock-check: offset_sram                routed     ff      0.002 ns  limit 0 +- 0.2 ns      PASS  (7 pins)
    clock-check: offset_fe_out              routed     ff      0.020 ns  limit 0 +- 0.2 ns      PASS  (8 pins)
    clock-check: offset_cfg                 routed     ff     -0.056 ns  limit 0 +- 0.2 ns      PASS  (962 pins)
    metal-equiv: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,


Release 1.3 (run 34, whole sign-off)
------------------------------------

On commit 53c8197 the repository was cloned into an empty folder beside the
locked limits, ``build/`` linked to an empty folder under /var/cache, and
``make signoff SIGNOFF_FLAGS=--record THREADS=8`` run. It built the block
from the RTL to GDS and the hand-off views, with a DEF byte for byte that of
run 34 in the working copy (MD5 e5ca73a4a863da1a7e9a44e5dca0d0b9) and LEF
and Liberty views equal to those under ``views/`` but for their header
lines, ran the whole sign-off and then the project's checks of the routed
layout, and exited 0 after 79 minutes. The ``--record`` run wrote the
``cerise_sync`` rows of ``runs/signoff.csv``; the ``cerise_sync-eco`` rows
stay release 1.2's. The lock check ran, since the locked limits stood
beside the clone.

Sign-off (``build/signoff/cerise_sync``), its notes left out::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  lock         3 of 3 items passed, 5 s
    PASS  design       14 of 14 items passed, 7 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    7 of 7 items passed, 60 s
    PASS  bench        17 of 17 items passed, 76 s
    PASS  equiv        6 of 6 items passed, 183 s
    PASS  parasitics   3 of 3 items passed, 310 s
    PASS  electrical   19 of 19 items passed, 312 s
    PASS  slack        48 of 48 items passed, 326 s
    PASS  corners      12 of 12 items passed, 326 s
    PASS  crossings    6 of 6 items passed, 336 s
    PASS  coverage     3 of 3 items passed, 347 s
    PASS  grid         7 of 7 items passed, 400 s
    PASS  placement    4 of 4 items passed, 413 s
    PASS  antenna      1 of 1 items passed, 429 s
    PASS  exceptions   3 of 3 items passed, 636 s
    PASS  constrained  19 of 19 items passed, 637 s
    PASS  clocks       22 of 22 items passed, 638 s
    PASS  sdc          22 of 22 items passed, 641 s
    PASS  macros       11 of 11 items passed, 792 s
    PASS  gatesim      24 of 24 items passed, 934 s
    PASS  mutants      2 of 2 items passed, 1018 s
    PASS  power        5 of 5 items passed, 1050 s
    PASS  routing      6 of 6 items passed, 1164 s
    PASS  ir           2 of 2 items passed, 1314 s
    PASS  rtl          7 of 7 items passed, 1863 s
    PASS  lvs          11 of 11 items passed, 2169 s
    PASS  drc          3 of 3 items passed, 3545 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_switch_latency_cycles=3 bench_search_cycles_per_sample=19 bench_sample_drops=0 synth_cells=40652 die_area_um2=5.1944e+06 core_area_um2=4.8608e+06 cell_area_um2=6.7822e+05 wire_length_um=2.6689e+06 power_mw=91.371 period_ns=13.021 setup_slack_ns=0.78778 hold_slack_ns=0.090808 timed_endpoints=56967 exceptions=16 excepted_endpoints=101 max_delays_ns=71.5
    SIGNOFF PASS cerise_sync: 30 passed; not applicable: frozen, levels, faults, record

The project's checks from the same run (chains other than 11, 14 and 15 and
the read-back of the views are left out: every chain passed, and the
read-back printed 24 PASS lines and 18 clock-arrival lines, with no failure,
for both modes at ss, tt and ff)::

    scan: 16 chains, 12759 flops, longest 870, 112 spare flops set aside
    chain 11: length  870, measured  870, PASS
    chain 14: length  481, measured  481, PASS
    chain 15: length  488, measured  488, PASS
    SCAN PASS
    xcheck rtl: XCHECK PASS
    xcheck netlist: XCHECK PASS
    xcheck routed: XCHECK PASS
    gate-xcheck rtl: gates watched: 55, expected 55, over 215 core cycles after reset, 0 unknown, 48 seen open, XCHECK PASS GATECHECK PASS exit 0
    gate-xcheck build_flow_synth_cerise_sync: gates watched: 55, expected 55, over 215 core cycles after reset, 0 unknown, 48 seen open, XCHECK PASS GATECHECK PASS exit 0
    gate-xcheck build_flow_final: gates watched: 579, expected 579, over 215 core cycles after reset, 0 unknown, 572 seen open, XCHECK PASS GATECHECK PASS exit 0
    bench-crossing core_reset_pulse: pass, RUN core_reset_pulse: 78 checks, 0 failed, 29407 core cycles, exit 0
    bench-crossing freq_strobes: pass, RUN freq_strobes: 61 checks, 0 failed, 223871 core cycles, exit 0
    bench-crossing response_hold: pass, RUN response_hold: 49 checks, 0 failed, 27697 core cycles, exit 0
    bench-crossing core_reset_pulse: pass, RUN core_reset_pulse: 78 checks, 0 failed, 29407 core cycles, exit 0
    bench-crossing freq_strobes: pass, RUN freq_strobes: 61 checks, 0 failed, 223871 core cycles, exit 0
    bench-crossing response_hold: pass, RUN response_hold: 49 checks, 0 failed, 27697 core cycles, exit 0
    spare-check: PASS 1120 spares and 112 tie cells in 112 complete groups, reach 148.6 of 150 um, unit reach 98.5 of 105 um, 5.7 s
    clock-check: utilization                scan       ss        48.01%  limit 48.0 +- 0.5%     PASS  (cells and macros over the core)
    clock-check: aspect                     scan       ss         1.453  limit <= 1.5           PASS  (outline 2747.7 x 1890.5 um)
    clock-check: hold_buffer_share          routed     ss         0.29%  limit < 8.0%           PASS  (324 cells named hold*, 1973 of 678220 um2)
    clock-check: core_clk_insertion         routed     ss      3.423 ns  limit <= 3.5 ns        PASS  (11323 clock pins)
    clock-check: unscheduled_skew           routed     ss      0.271 ns  limit <= 0.6 ns        PASS  (11301 flops)
    clock-check: offset_sram                routed     ss      0.037 ns  limit 0 +- 0.2 ns      PASS  (7 pins)
    clock-check: offset_fe_out              routed     ss      0.027 ns  limit 0 +- 0.2 ns      PASS  (8 pins)
    clock-check: offset_cfg                 routed     ss     -0.042 ns  limit 0 +- 0.2 ns      PASS  (962 pins)
    clock-check: unscheduled_skew           routed     ff      0.092 ns  limit <= 0.6 ns        PASS  (11301 flops)
    clock-check: offset_sram                routed     ff      0.002 ns  limit 0 +- 0.2 ns      PASS  (7 pins)
    clock-check: offset_fe_out              routed     ff      0.020 ns  limit 0 +- 0.2 ns      PASS  (8 pins)
    clock-check: offset_cfg                 routed     ff     -0.057 ns  limit 0 +- 0.2 ns      PASS  (962 pins)

``signoff run signoff/cerise_sync.toml --release --out
build/signoff-release`` ran on the same build once ``make signoff`` had
ended, and compared the record that the ``--record`` run had written. It ended in ``SIGNOFF PASS`` after 59 minutes, with the
release bars and its ``record`` check passing 18 of 18 items, its notes left
out::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  lock         3 of 3 items passed, 4 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  bench        17 of 17 items passed, 71 s
    PASS  equiv        6 of 6 items passed, 195 s
    PASS  antenna      1 of 1 items passed, 223 s
    PASS  grid         7 of 7 items passed, 286 s
    PASS  coverage     3 of 3 items passed, 334 s
    PASS  crossings    6 of 6 items passed, 337 s
    PASS  macros       11 of 11 items passed, 365 s
    PASS  placement    4 of 4 items passed, 401 s
    PASS  parasitics   3 of 3 items passed, 505 s
    PASS  electrical   19 of 19 items passed, 505 s
    PASS  slack        48 of 48 items passed, 527 s
    PASS  corners      12 of 12 items passed, 528 s
    PASS  exceptions   3 of 3 items passed, 796 s
    PASS  constrained  19 of 19 items passed, 797 s
    PASS  clocks       22 of 22 items passed, 797 s
    PASS  sdc          22 of 22 items passed, 798 s
    PASS  gatesim      24 of 24 items passed, 958 s
    PASS  power        5 of 5 items passed, 991 s
    PASS  mutants      2 of 2 items passed, 1048 s
    PASS  routing      6 of 6 items passed, 1061 s
    PASS  ir           2 of 2 items passed, 1222 s
    PASS  rtl          7 of 7 items passed, 1792 s
    PASS  lvs          11 of 11 items passed, 2078 s
    PASS  drc          3 of 3 items passed, 3496 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_switch_latency_cycles=3 bench_search_cycles_per_sample=19 bench_sample_drops=0 synth_cells=40652 die_area_um2=5.1944e+06 core_area_um2=4.8608e+06 cell_area_um2=6.7822e+05 wire_length_um=2.6689e+06 power_mw=91.371 period_ns=13.021 setup_slack_ns=0.78778 hold_slack_ns=0.090808 timed_endpoints=56967 exceptions=16 excepted_endpoints=101 max_delays_ns=71.5
    SIGNOFF PASS cerise_sync: 31 passed; not applicable: frozen, levels, faults

Release 1.2 (run 25, whole sign-off of both layouts)
----------------------------------------------------

On commit 9d44e8a the repository was cloned into an empty folder beside the
locked limits, ``build/`` linked to an empty folder under /var/cache, and
``make signoff SIGNOFF_FLAGS=--record`` run. It rebuilt release 1.1's block from
the RTL to GDS and the hand-off views, with a DEF byte for byte that of
release 1.1's build, and ran release 1.1's whole sign-off in the background.
Meanwhile it applied the patch, synthesized the patched RTL, ran the ECO
stage on release 1.1's database, giving a DEF byte for byte that of the
same stage run in the working copy, built the ECO's GDS and views and ran
the ECO configuration's whole sign-off. The project's checks of both
layouts followed. It exited 0 after 102 minutes. Both runs wrote their
rows of ``runs/signoff.csv``. The lock check ran in both, since the locked
limits stood beside the clone.

Release 1.1's sign-off (``build/signoff/cerise_sync``)::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  lock         3 of 3 items passed, 5 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    7 of 7 items passed, 60 s
    PASS  bench        17 of 17 items passed, 95 s
    PASS  equiv        6 of 6 items passed, 187 s
    PASS  grid         7 of 7 items passed, 296 s
    PASS  antenna      1 of 1 items passed, 297 s
    PASS  placement    4 of 4 items passed, 351 s
    PASS  crossings    6 of 6 items passed, 372 s
    PASS  macros       11 of 11 items passed, 392 s
    PASS  coverage     3 of 3 items passed, 398 s
    PASS  electrical   19 of 19 items passed, 462 s
    PASS  parasitics   3 of 3 items passed, 464 s
    PASS  slack        48 of 48 items passed, 477 s
    PASS  corners      12 of 12 items passed, 484 s
    PASS  exceptions   3 of 3 items passed, 1618 s
    PASS  constrained  19 of 19 items passed, 1624 s
    PASS  clocks       22 of 22 items passed, 1627 s
    PASS  sdc          22 of 22 items passed, 1632 s
    PASS  gatesim      24 of 24 items passed, 1824 s
    PASS  power        5 of 5 items passed, 1851 s
    PASS  mutants      2 of 2 items passed, 1886 s
    PASS  ir           2 of 2 items passed, 2112 s
    PASS  routing      6 of 6 items passed, 2329 s
    PASS  rtl          7 of 7 items passed, 2667 s
    PASS  lvs          11 of 11 items passed, 2981 s
    PASS  drc          3 of 3 items passed, 4150 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_switch_latency_cycles=3 bench_search_cycles_per_sample=19 bench_sample_drops=0 synth_cells=41405 die_area_um2=5.1944e+06 core_area_um2=4.8608e+06 cell_area_um2=6.648e+05 wire_length_um=2.6828e+06 power_mw=90.362 period_ns=13.021 setup_slack_ns=0.8303 hold_slack_ns=0.077354 timed_endpoints=57073 exceptions=16 excepted_endpoints=101 max_delays_ns=71.5
    SIGNOFF PASS cerise_sync: 30 passed; not applicable: frozen, levels, faults, record

The ECO's sign-off (``build/signoff/cerise_sync-eco``)::

    PASS  rebuilt      4 of 4 items passed, 6 s
    PASS  lock         2 of 2 items passed, 7 s
    PASS  design       14 of 14 items passed, 10 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    7 of 7 items passed, 98 s
    PASS  bench        17 of 17 items passed, 334 s
    PASS  equiv        6 of 6 items passed, 674 s
    PASS  coverage     3 of 3 items passed, 722 s
    PASS  crossings    6 of 6 items passed, 864 s
    PASS  grid         7 of 7 items passed, 879 s
    PASS  antenna      1 of 1 items passed, 1063 s
    PASS  placement    4 of 4 items passed, 1068 s
    PASS  frozen       5 of 5 items passed, 1244 s
    PASS  parasitics   3 of 3 items passed, 1470 s
    PASS  electrical   19 of 19 items passed, 1472 s
    PASS  slack        48 of 48 items passed, 1484 s
    PASS  corners      12 of 12 items passed, 1487 s
    PASS  macros       11 of 11 items passed, 1597 s
    PASS  exceptions   3 of 3 items passed, 1956 s
    PASS  constrained  19 of 19 items passed, 1958 s
    PASS  clocks       22 of 22 items passed, 1958 s
    PASS  sdc          22 of 22 items passed, 1961 s
    PASS  gatesim      24 of 24 items passed, 2018 s
    PASS  power        5 of 5 items passed, 2026 s
    PASS  mutants      2 of 2 items passed, 2060 s
    PASS  routing      6 of 6 items passed, 2141 s
    PASS  ir           2 of 2 items passed, 2151 s
    PASS  rtl          7 of 7 items passed, 2554 s
    PASS  lvs          11 of 11 items passed, 2810 s
    PASS  drc          3 of 3 items passed, 4142 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_switch_latency_cycles=3 bench_search_cycles_per_sample=19 bench_sample_drops=0 synth_cells=40652 die_area_um2=5.1944e+06 core_area_um2=4.8608e+06 cell_area_um2=6.664e+05 wire_length_um=2.7294e+06 power_mw=90.381 period_ns=13.021 setup_slack_ns=0.21703 hold_slack_ns=0.078484 timed_endpoints=57095 exceptions=16 excepted_endpoints=105 max_delays_ns=71.5
    SIGNOFF PASS cerise_sync-eco: 31 passed; not applicable: levels, faults, record
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_switch_latency_cycles=3 bench_search_cycles_per_sample=19 bench_sample_drops=0 synth_cells=41405 die_area_um2=5.1944e+06 core_area_um2=4.8608e+06 cell_area_um2=6.648e+05 wire_length_um=2.6828e+06 power_mw=90.362 period_ns=13.021 setup_slack_ns=0.8303 hold_slack_ns=0.077354 timed_endpoints=57073 exceptions=16 excepted_endpoints=101 max_delays_ns=71.5
    SIGNOFF PASS cerise_sync: 30 passed; not applicable: frozen, levels, faults, record

``signoff run signoff/cerise_sync-eco.toml --release --out
build/signoff/cerise_sync-eco-release`` ran on the same build. It was started
once release 1.1's sign-off had ended, while the ECO's sign-off was in its
last check, and it read the ECO's rows of ``runs/signoff.csv`` that the
``--record`` run had written by then. It ended in ``SIGNOFF PASS`` after 61
minutes, with the release bars and its ``record`` check passing 18 of 18
items::

    PASS  rebuilt      4 of 4 items passed, 4 s
    PASS  lock         2 of 2 items passed, 5 s
    PASS  design       14 of 14 items passed, 7 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  structure    7 of 7 items passed, 68 s
    PASS  bench        17 of 17 items passed, 94 s
    PASS  antenna      1 of 1 items passed, 314 s
    PASS  grid         7 of 7 items passed, 329 s
    PASS  equiv        6 of 6 items passed, 430 s
    PASS  crossings    6 of 6 items passed, 432 s
    PASS  parasitics   3 of 3 items passed, 457 s
    PASS  electrical   19 of 19 items passed, 458 s
    PASS  slack        48 of 48 items passed, 484 s
    PASS  macros       11 of 11 items passed, 490 s
    PASS  corners      12 of 12 items passed, 490 s
    PASS  placement    4 of 4 items passed, 544 s
    PASS  mutants      2 of 2 items passed, 596 s
    PASS  coverage     3 of 3 items passed, 597 s
    PASS  frozen       5 of 5 items passed, 702 s
    PASS  exceptions   3 of 3 items passed, 765 s
    PASS  constrained  19 of 19 items passed, 768 s
    PASS  clocks       22 of 22 items passed, 774 s
    PASS  sdc          22 of 22 items passed, 776 s
    PASS  gatesim      24 of 24 items passed, 985 s
    PASS  power        5 of 5 items passed, 996 s
    PASS  ir           2 of 2 items passed, 1226 s
    PASS  routing      6 of 6 items passed, 1378 s
    PASS  rtl          7 of 7 items passed, 1929 s
    PASS  lvs          11 of 11 items passed, 2277 s
    PASS  drc          3 of 3 items passed, 3622 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_switch_latency_cycles=3 bench_search_cycles_per_sample=19 bench_sample_drops=0 synth_cells=40652 die_area_um2=5.1944e+06 core_area_um2=4.8608e+06 cell_area_um2=6.664e+05 wire_length_um=2.7294e+06 power_mw=90.381 period_ns=13.021 setup_slack_ns=0.21703 hold_slack_ns=0.078484 timed_endpoints=57095 exceptions=16 excepted_endpoints=105 max_delays_ns=71.5
    SIGNOFF PASS cerise_sync-eco: 32 passed; not applicable: levels, faults

The project's checks of both layouts, from the same run (release 1.1's
first, then the ECO's; chains other than 11 and 14 and the read-back of the
views, which passed 48 of 48 lines on each layout, are left out)::

    scan: 16 chains, 12754 flops, longest 870
    chain 11: length  870, measured  870, PASS
    chain 14: length  479, measured  479, PASS
    SCAN PASS
    xcheck rtl: XCHECK PASS
    xcheck netlist: XCHECK PASS
    gate-xcheck rtl: gates watched: 55, expected 55, over 215 core cycles after reset, 0 unknown, 48 seen open, XCHECK PASS GATECHECK PASS exit 0
    gate-xcheck build_flow_synth_cerise_sync: gates watched: 55, expected 55, over 215 core cycles after reset, 0 unknown, 48 seen open, XCHECK PASS GATECHECK PASS exit 0
    gate-xcheck build_flow_final: gates watched: 642, expected 642, over 215 core cycles after reset, 0 unknown, 635 seen open, XCHECK PASS GATECHECK PASS exit 0
    clock-check: hold_buffer_share          routed     ss         0.30%  limit < 8.0%           PASS  (331 cells named hold*, 1988 of 664803 um2)
    clock-check: core_clk_insertion         routed     ss      3.350 ns  limit <= 3.5 ns        PASS  (11322 clock pins)
    clock-check: unscheduled_skew           routed     ss      0.446 ns  limit <= 0.6 ns        PASS  (11300 flops)
    clock-check: offset_sram                routed     ss     -0.009 ns  limit 0 +- 0.2 ns      PASS  (7 pins)
    clock-check: offset_fe_out              routed     ss     -0.009 ns  limit 0 +- 0.2 ns      PASS  (8 pins)
    clock-check: offset_cfg                 routed     ss      0.036 ns  limit 0 +- 0.2 ns      PASS  (958 pins)
    clock-check: unscheduled_skew           routed     ff      0.171 ns  limit <= 0.6 ns        PASS  (11300 flops)
    clock-check: offset_sram                routed     ff     -0.014 ns  limit 0 +- 0.2 ns      PASS  (7 pins)
    clock-check: offset_fe_out              routed     ff      0.013 ns  limit 0 +- 0.2 ns      PASS  (8 pins)
    clock-check: offset_cfg                 routed     ff     -0.035 ns  limit 0 +- 0.2 ns      PASS  (958 pins)
    bench-crossing core_reset_pulse: pass, RUN core_reset_pulse: 78 checks, 0 failed, 29407 core cycles, exit 0
    bench-crossing freq_strobes: pass, RUN freq_strobes: 61 checks, 0 failed, 223871 core cycles, exit 0
    bench-crossing response_hold: pass, RUN response_hold: 49 checks, 0 failed, 27697 core cycles, exit 0
    bench-crossing core_reset_pulse: pass, RUN core_reset_pulse: 78 checks, 0 failed, 29407 core cycles, exit 0
    bench-crossing freq_strobes: pass, RUN freq_strobes: 61 checks, 0 failed, 223871 core cycles, exit 0
    bench-crossing response_hold: pass, RUN response_hold: 49 checks, 0 failed, 27697 core cycles, exit 0
    scan: 16 chains, 12759 flops, longest 871
    chain 11: length  871, measured  871, PASS
    chain 14: length  483, measured  483, PASS
    SCAN PASS
    xcheck rtl: XCHECK PASS
    xcheck netlist: XCHECK PASS
    gate-xcheck rtl: gates watched: 55, expected 55, over 215 core cycles after reset, 0 unknown, 48 seen open, XCHECK PASS GATECHECK PASS exit 0
    gate-xcheck build_eco_flow_synth_cerise_sync: gates watched: 55, expected 55, over 215 core cycles after reset, 0 unknown, 48 seen open, XCHECK PASS GATECHECK PASS exit 0
    gate-xcheck build_eco_flow_final: gates watched: 642, expected 642, over 215 core cycles after reset, 0 unknown, 635 seen open, XCHECK PASS GATECHECK PASS exit 0
    clock-check: hold_buffer_share          routed     ss         0.29%  limit < 8.0%           PASS  (312 cells named hold*, 1911 of 666404 um2)
    clock-check: core_clk_insertion         routed     ss      3.350 ns  limit <= 3.5 ns        PASS  (11323 clock pins)
    clock-check: unscheduled_skew           routed     ss      0.445 ns  limit <= 0.6 ns        PASS  (11301 flops)
    clock-check: offset_sram                routed     ss     -0.010 ns  limit 0 +- 0.2 ns      PASS  (7 pins)
    clock-check: offset_fe_out              routed     ss      0.015 ns  limit 0 +- 0.2 ns      PASS  (8 pins)
    clock-check: offset_cfg                 routed     ss      0.051 ns  limit 0 +- 0.2 ns      PASS  (962 pins)
    clock-check: unscheduled_skew           routed     ff      0.171 ns  limit <= 0.6 ns        PASS  (11301 flops)
    clock-check: offset_sram                routed     ff     -0.014 ns  limit 0 +- 0.2 ns      PASS  (7 pins)
    clock-check: offset_fe_out              routed     ff      0.020 ns  limit 0 +- 0.2 ns      PASS  (8 pins)
    clock-check: offset_cfg                 routed     ff     -0.034 ns  limit 0 +- 0.2 ns      PASS  (962 pins)

Release 1.1 (run 24, whole sign-off)
------------------------------------

On commit 19033b5 we cloned the repository into an empty folder, linked
``build/`` to an empty folder under /var/cache and ran ``make signoff
SIGNOFF_FLAGS=--record``. It rebuilt the block from the RTL to GDS and the
hand-off views, ran the whole sign-off in both modes at ss, tt and ff, wrote
``runs/signoff.csv`` and then ran the project's checks. It exited 0 after 62
minutes. The same files built in two other checkouts, with 8 and with 4
threads, gave the same DEF (sha256 ``a0043042...``), and an earlier build
with 6 threads the same tree and timing at every stage. ``signoff run signoff/cerise_sync.toml --release --out
build/signoff-release`` then ran on the same build, because it compares the
record that this run wrote, and ended in ``SIGNOFF PASS`` after 52 minutes
with its ``record`` check passing 18 of 18 items.

The lock check compares the project with the locked limits beside the
repository, which a clone does not have, so it was not applicable in both
runs and its line is left out below. It passed on the working copy.

Sign-off, from ``make signoff`` (``build/signoff/cerise_sync``)::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  bench        17 of 17 items passed, 77 s
    PASS  equiv        6 of 6 items passed, 191 s
    PASS  grid         7 of 7 items passed, 200 s
    PASS  antenna      1 of 1 items passed, 308 s
    PASS  crossings    6 of 6 items passed, 315 s
    PASS  macros       11 of 11 items passed, 356 s
    PASS  placement    4 of 4 items passed, 360 s
    PASS  coverage     3 of 3 items passed, 366 s
    PASS  parasitics   3 of 3 items passed, 422 s
    PASS  electrical   19 of 19 items passed, 423 s
    PASS  corners      12 of 12 items passed, 429 s
    PASS  slack        48 of 48 items passed, 429 s
    PASS  exceptions   3 of 3 items passed, 687 s
    PASS  constrained  19 of 19 items passed, 687 s
    PASS  clocks       22 of 22 items passed, 688 s
    PASS  sdc          22 of 22 items passed, 689 s
    PASS  power        5 of 5 items passed, 744 s
    PASS  gatesim      24 of 24 items passed, 847 s
    PASS  ir           2 of 2 items passed, 948 s
    PASS  mutants      2 of 2 items passed, 974 s
    PASS  routing      6 of 6 items passed, 1133 s
    PASS  rtl          7 of 7 items passed, 1547 s
    PASS  lvs          11 of 11 items passed, 1817 s
    PASS  drc          3 of 3 items passed, 2992 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_switch_latency_cycles=3 bench_search_cycles_per_sample=19 bench_sample_drops=0 synth_cells=41405 die_area_um2=5.1944e+06 core_area_um2=4.8608e+06 cell_area_um2=6.648e+05 wire_length_um=2.6828e+06 power_mw=90.362 period_ns=13.021 setup_slack_ns=0.8303 hold_slack_ns=0.077354 timed_endpoints=57073 exceptions=16 excepted_endpoints=101 max_delays_ns=71.5
    SIGNOFF PASS cerise_sync: 29 passed; not applicable: lock, frozen, levels, faults, record

The project's checks in the same run::

    SCAN PASS
    xcheck rtl: XCHECK PASS
    xcheck netlist: XCHECK PASS
    clock-check: utilization                scan       ss        48.05%  limit 48.0 +- 0.5%     PASS  (cells and macros over the core)
    clock-check: aspect                     scan       ss         1.453  limit <= 1.5           PASS  (outline 2747.7 x 1890.5 um)
    clock-check: hold_buffer_share          routed     ss         0.30%  limit < 8.0%           PASS  (331 cells named hold*, 1988 of 664803 um2)
    clock-check: core_clk_insertion         routed     ss      3.350 ns  limit <= 3.5 ns        PASS  (11322 clock pins)
    clock-check: unscheduled_skew           routed     ss      0.446 ns  limit <= 0.6 ns        PASS  (11300 flops)
    clock-check: offset_sram                routed     ss     -0.009 ns  limit 0 +- 0.2 ns      PASS  (7 pins)
    clock-check: offset_fe_out              routed     ss     -0.009 ns  limit 0 +- 0.2 ns      PASS  (8 pins)
    clock-check: offset_cfg                 routed     ss      0.036 ns  limit 0 +- 0.2 ns      PASS  (958 pins)
    clock-check: unscheduled_skew           routed     ff      0.171 ns  limit <= 0.6 ns        PASS  (11300 flops)
    clock-check: offset_sram                routed     ff     -0.014 ns  limit 0 +- 0.2 ns      PASS  (7 pins)
    clock-check: offset_fe_out              routed     ff      0.013 ns  limit 0 +- 0.2 ns      PASS  (8 pins)
    clock-check: offset_cfg                 routed     ff     -0.035 ns  limit 0 +- 0.2 ns      PASS  (958 pins)
    check-views: func  ss slack    PASS  setup +0.830 ns, hold +0.360 ns
    check-views: func  ff slack    PASS  setup +5.474 ns, hold +0.093 ns


Release run (``build/signoff-release``)::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  structure    7 of 7 items passed, 52 s
    PASS  bench        17 of 17 items passed, 84 s
    PASS  equiv        6 of 6 items passed, 192 s
    PASS  crossings    6 of 6 items passed, 328 s
    PASS  parasitics   3 of 3 items passed, 332 s
    PASS  antenna      1 of 1 items passed, 333 s
    PASS  electrical   19 of 19 items passed, 334 s
    PASS  grid         7 of 7 items passed, 342 s
    PASS  corners      12 of 12 items passed, 343 s
    PASS  slack        48 of 48 items passed, 347 s
    PASS  placement    4 of 4 items passed, 390 s
    PASS  coverage     3 of 3 items passed, 417 s
    PASS  macros       11 of 11 items passed, 499 s
    PASS  exceptions   3 of 3 items passed, 655 s
    PASS  constrained  19 of 19 items passed, 656 s
    PASS  clocks       22 of 22 items passed, 657 s
    PASS  sdc          22 of 22 items passed, 659 s
    PASS  power        5 of 5 items passed, 886 s
    PASS  gatesim      24 of 24 items passed, 942 s
    PASS  mutants      2 of 2 items passed, 960 s
    PASS  ir           2 of 2 items passed, 1075 s
    PASS  routing      6 of 6 items passed, 1145 s
    PASS  rtl          7 of 7 items passed, 1529 s
    PASS  lvs          11 of 11 items passed, 1792 s
    PASS  drc          3 of 3 items passed, 2897 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cerise_sync: 30 passed; not applicable: lock, frozen, levels, faults

Release 1.0 (run 12, whole sign-off)
------------------------------------

On commit 7258639 we cloned the repository into an empty folder and ran
``make signoff``. It rebuilt the block from the RTL to GDS and the hand-off
views (the DEF byte for byte that of run 12, sha256 ``c3930811...``), ran the
whole sign-off in both modes at ss, tt and ff, then the project's checks. It
exited 0 after 71.6 minutes. Once the views were built, ``signoff run
signoff/cerise_sync.toml --release --out build/signoff-release`` ran on the
same build alongside it and also ended in ``SIGNOFF PASS``.

Sign-off, from ``make signoff`` (``build/signoff/cerise_sync``)::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  bench        17 of 17 items passed, 92 s
    PASS  equiv        6 of 6 items passed, 201 s
    PASS  coverage     3 of 3 items passed, 322 s
    PASS  antenna      1 of 1 items passed, 410 s
    PASS  crossings    6 of 6 items passed, 471 s
    PASS  grid         7 of 7 items passed, 513 s
    PASS  placement    4 of 4 items passed, 527 s
    PASS  parasitics   3 of 3 items passed, 953 s
    PASS  electrical   19 of 19 items passed, 954 s
    PASS  corners      12 of 12 items passed, 974 s
    PASS  slack        48 of 48 items passed, 974 s
    PASS  macros       11 of 11 items passed, 1184 s
    PASS  gatesim      24 of 24 items passed, 1257 s
    PASS  exceptions   3 of 3 items passed, 1407 s
    PASS  constrained  19 of 19 items passed, 1407 s
    PASS  clocks       22 of 22 items passed, 1407 s
    PASS  sdc          22 of 22 items passed, 1409 s
    PASS  routing      6 of 6 items passed, 1424 s
    PASS  power        5 of 5 items passed, 1425 s
    PASS  mutants      2 of 2 items passed, 1453 s
    PASS  ir           2 of 2 items passed, 1571 s
    PASS  rtl          7 of 7 items passed, 1963 s
    PASS  lvs          11 of 11 items passed, 2244 s
    PASS  drc          3 of 3 items passed, 3434 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_switch_latency_cycles=3 bench_search_cycles_per_sample=19 bench_sample_drops=0 synth_cells=40764 die_area_um2=5.1944e+06 core_area_um2=4.8608e+06 cell_area_um2=6.5248e+05 wire_length_um=2.5499e+06 power_mw=112.7 period_ns=13.021 setup_slack_ns=0.993 hold_slack_ns=0.10316 timed_endpoints=55799 exceptions=16 excepted_endpoints=101 max_delays_ns=71.5
    SIGNOFF PASS cerise_sync: 30 passed; not applicable: lock, frozen, levels, faults

The release run (``build/signoff-release``) gave the same items and figures,
with the internal testbench left out as a release requires. Its notes::

    note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8, sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
    note: density was not checked
    note: survivor 9 (all): rtl/ring_ctrl.v:51: u_ring.rd_index[23] stuck at 0 in 'rd_index[23:11] == high_minus_one', in the logic of u_ring.high_behind (Yosys's $eq, pin A, bit 12 of 13)
    SIGNOFF PASS cerise_sync: 30 passed; not applicable: lock, frozen, levels, faults

``lock`` is not applicable in a clone that has no locked limits beside it.
``signoff lock`` and ``signoff run --only lock`` on the working copy of the
same commit passed (2 of 2 items).

Further figures of the report: IR drop 0.95% (17.2 mV) with ideal supplies on
the ring's met5 pins, power 112.7 mW at tt (SRAMs 55.0 mW, clock tree
20.3 mW), DRC violations 0, mean core_clk latency 3.005 ns at ss, skew
0.228 ns, clock-pin slew 131 ps at tt.

The project's checks, in the same ``make signoff``::

    SCAN PASS
    xcheck rtl: XCHECK PASS
    xcheck netlist: XCHECK PASS
    clock-check: hold_buffer_share          routed     ss         0.20%  limit < 8.0%           PASS  (164 cells named hold*, 1320 of 652478 um2)
    clock-check: core_clk_insertion         routed     ss      3.324 ns  limit <= 3.5 ns        PASS  (11303 clock pins)
    clock-check: unscheduled_skew           routed     ss      0.239 ns  limit <= 0.6 ns        PASS  (11281 flops)
    clock-check: offset_sram                routed     ss      0.028 ns  limit 0 +- 0.2 ns      PASS  (7 pins)
    clock-check: offset_fe_out              routed     ss      0.037 ns  limit 0 +- 0.2 ns      PASS  (8 pins)
    clock-check: offset_cfg                 routed     ss     -0.037 ns  limit 0 +- 0.2 ns      PASS  (958 pins)
    clock-check: unscheduled_skew           routed     ff      0.086 ns  limit <= 0.6 ns        PASS  (11281 flops)
    clock-check: offset_sram                routed     ff      0.023 ns  limit 0 +- 0.2 ns      PASS  (7 pins)
    clock-check: offset_fe_out              routed     ff      0.022 ns  limit 0 +- 0.2 ns      PASS  (8 pins)
    clock-check: offset_cfg                 routed     ff     -0.030 ns  limit 0 +- 0.2 ns      PASS  (958 pins)
    check-views: func  ss slack    PASS  setup +0.993 ns, hold +0.496 ns
    check-views: func  ff slack    PASS  setup +5.514 ns, hold +0.103 ns

All 16 scan chains shifted their measured length, and every ``check-views``
line in both modes at the three corners passed.

Not run here: gate-level simulation beyond the sign-off's own, a chip-level
use of the views, and any layout at a LANES value other than 42.
