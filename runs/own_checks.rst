Project checks on run 11
========================

After the whole sign-off of run 11 passed, the project's own checks ran on the
same layout with ``make scan-check xcheck clock-check``. Each has been seen to
fail on a bad input (``make scan-check-fault``, ``xcheck-fault`` and
``clock-check-fault``).

Scan shift through every chain, on the stitched netlist in four states, shift
mode at 50 ns::

    chain 12: length  869, measured  869, PASS
    chain 13: length  479, measured  479, PASS
    chain 15: length  488, measured  488, PASS
    SCAN PASS

Four-state reset, on the RTL and on the synthesized netlist::

    xcheck rtl: XCHECK PASS
    xcheck netlist: XCHECK PASS

Clock targets on the routed database with extracted parasitics::

    clock-check: utilization                scan       ss        48.00%  limit 48.0 +- 0.5%     PASS  (cells and macros over the core)
    clock-check: aspect                     scan       ss         1.453  limit <= 1.5           PASS  (outline 2747.7 x 1890.5 um)
    clock-check: hold_buffer_share          routed     ss         0.28%  limit < 8.0%           PASS  (272 cells named hold*, 1809 of 649239 um2)
    clock-check: core_clk_insertion         routed     ss      3.296 ns  limit <= 3.5 ns        PASS  (11303 clock pins)
    clock-check: unscheduled_skew           routed     ss      0.279 ns  limit <= 0.6 ns        PASS  (11281 flops)
    clock-check: offset_sram                routed     ss      0.156 ns  limit 0 +- 0.2 ns      PASS  (7 pins)
    clock-check: offset_fe_out              routed     ss      0.006 ns  limit 0 +- 0.2 ns      PASS  (8 pins)
    clock-check: offset_cfg                 routed     ss      0.160 ns  limit 0 +- 0.2 ns      PASS  (958 pins)
    clock-check: unscheduled_skew           routed     ff      0.094 ns  limit <= 0.6 ns        PASS  (11281 flops)
    clock-check: offset_sram                routed     ff      0.078 ns  limit 0 +- 0.2 ns      PASS  (7 pins)
    clock-check: offset_fe_out              routed     ff      0.014 ns  limit 0 +- 0.2 ns      PASS  (8 pins)
    clock-check: offset_cfg                 routed     ff      0.008 ns  limit 0 +- 0.2 ns      PASS  (958 pins)

Right after the tree, timed with placement wires, the same check reads a
core_clk insertion delay of 3.75 ns and an SRAM offset of +0.33 ns at ss.
Both fall within their limits once the routed wires are extracted (3.30 ns and
+0.16 ns), so the check judges the routed database only. The SRAM and cfg
offsets at ss (+0.16 ns each) leave 0.04 ns of the 0.2 ns tolerance.
