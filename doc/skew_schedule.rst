Skew schedule
=============

The schedule is fixed before clock tree synthesis. Every group is planned at
zero offset, because placed timing has shown no path that needs useful skew,
and a buffered offset shrinks by about half from ss to ff, which would put it
outside the 0.2 ns tolerance at one corner or the other.

An offset is the group's mean clock latency minus the mean latency of the
unscheduled core_clk flops, at the same corner.

.. list-table::
   :header-rows: 1

   * - group
     - members
     - offset at ss (ns)
     - offset at ff (ns)
     - reason
   * - sram
     - ``clk0`` of the seven macros
     - 0
     - 0
     - Reads have about 4.9 ns of slack with the capture registers next to the
       pins, and an early branch to the far macros would push every flop later
       against the 3.5 ns insertion cap.
   * - fe_out
     - the eight ``fe_ctrl`` output registers
     - 0
     - 0
     - The 5.2 ns output budget counts from the mean arrival, and the
       front-end controller's flops are balanced to it.
   * - cfg
     - every cfg_clk register
     - 0
     - 0
     - The 2:1 paths between core_clk and cfg_clk are timed as ordinary
       single-cycle paths, so both trees end at the same mean latency.

Limits
------

.. list-table::
   :header-rows: 1

   * - quantity
     - limit
   * - core_clk insertion delay at ss, offsets included
     - 3.5 ns
   * - skew among unscheduled core_clk flops
     - 0.6 ns
   * - each group's routed offset against the plan, at ss and at ff
     - 0.2 ns

Routed result
-------------

The project's clock check measured the routed layout of run 11 with extracted
parasitics (``runs/own_checks.rst``).

.. list-table::
   :header-rows: 1

   * - group
     - planned (ns)
     - measured at ss (ns)
     - measured at ff (ns)
   * - sram
     - 0
     - +0.156
     - +0.078
   * - fe_out
     - 0
     - +0.006
     - +0.014
   * - cfg
     - 0
     - +0.160
     - +0.008

core_clk's insertion delay is 3.30 ns at ss and the skew among unscheduled
flops 0.28 ns at ss and 0.09 ns at ff, so every group lands within 0.2 ns of
its plan at both corners. The SRAM and cfg groups leave only 0.04 ns of the
tolerance at ss, so the check must be read again after every run that
changes the tree.
