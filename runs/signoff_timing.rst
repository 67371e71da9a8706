Sign-off timing on the routed layout
====================================

The layout of run 6 was routed (no router violations) and handed to
sign-off's timing group, which extracts its own parasitics and times both
modes at ss, tt and ff. Setup met everywhere (+0.62 ns), but three other
groups failed::

    fail slew/func/ss_100C_1v60: 73 pins over; worst _38660_/S 2.162 ns (at most 0.75)
    fail port_buffers: 59 ports meet logic with no buffer or pad between
    fail hold/shift/ss_100C_1v60: -1.6795 ns, u_ingress.u_fifo.write_gray[3] to u_ingress.u_fifo.u_wr_ptr_sync.stage1[3]/D
    fail slew/func/tt_025C_1v80: 408.23 ps (at most 150), u_ring.bank_we[2]/CLK; 97 of 12735 pins over

The slow pins were the select inputs of the reset bypass muxes on test_mode.
The layout read the functional SDC with test_mode and scan_en held at 0, so
repair never saw either net and left both unbuffered across the die. The
layout now reads that SDC with both enables free, as sign-off's case analysis
still holds them in each mode, and buffers every port before repair. The
clock-pin slew came from the leaves onto which the SRAM clock pins had been
hung after the tree was built; each macro now has a clock buffer of its own,
driven from the net above its capture registers' leaf. In shift mode the
tester's clocks are timed as one family, which exposed the pointer
synchronizers' D pins, so shift.sdc now bounds them as func.sdc does.

Run 8 then failed on two new faults. The macros' new clock nets shared their
names with their buffers, and sign-off's extraction took them as unrouted.
The shift SDC had bounded every core_clk to rx_clk path to 13 ns, which
caught the reset ports under their 20 ns tester budget::

    fail recovery/shift/ss_100C_1v60: -14.54 ns, core_rst_n to u_ingress.u_fifo.write_bin[0]/RESET_B

The nets were renamed and the shift bound was narrowed to the pointer
synchronizers. Run 9 passes every timing group in both modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 9
   * - setup slack, func ss (ns)
     - +0.62
     - +0.80
   * - hold slack, worst (ns)
     - -1.680 (shift)
     - +0.095 (func ff)
   * - slew over the limit (pins at ss)
     - 73
     - 0
   * - ports without a buffer
     - 59
     - 0
   * - clock-pin slew at tt (ps)
     - 408
     - 134
   * - core_clk latency (ns)
     - 3.59 at the tree step
     - 3.49
   * - clock skew (ns)
     - not reached
     - 0.22

The insertion delay is 3.49 ns against the specification's 3.5 ns, which
leaves almost nothing for a later change of the tree. The SRAMs are timed
with their typical model, so every figure on a path through a macro is an
estimate. The other groups of sign-off (function, logic, layout and the
decks) were not run here, and the whole run needs design.json.
