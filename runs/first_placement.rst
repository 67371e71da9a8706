First placement
===============

The first synthesis of the full RTL gave 40,308 cells, 12,735 of them
registers, and 0.570 mm2 of cells once every flop is counted as its scan twin.
With the seven SRAMs (1.710 mm2) and the taps the floorplan script sized the
core to 48.00% and placed it through detailed placement in under a minute.
Two faults showed up in the first two runs.

Aspect over the limit
---------------------

Run 1 gave a core of 2,705.72 x 1,795.20 um, an aspect of 1.507. The script
picked the number of rows that put the north macros' band edge nearest the
router grid, and it was allowed to pick fewer rows than the area asked for.
Fewer rows made the core wider for the same area. It now starts from the
rounded-up row count and only adds rows, so the aspect can only fall. Run 2
came out at 2,685.48 x 1,808.80 um, an aspect of 1.485, with the north gap at
1.04 um.

cfg_clk timed in no time
------------------------

Runs 1 and 2 missed cfg_clk by 4 ns on paths from core_clk registers into
the AXI read data register::

    Startpoint: u_tracker.frame_pos[10]$_SDFFE_PP0P_ (clocked by core_clk)
    Endpoint: u_regs.s_axi_rdata[10]$_SDFFE_PP0P_ (clocked by cfg_clk)
         26.04   26.04   clock core_clk (rise edge)
         26.04   26.04   clock cfg_clk (rise edge)
                 -4.01   slack (VIOLATED)

Both edges read 26.04 because the SDC gave cfg_clk a period of 26.0417 ns,
the rounded figure, while twice core_clk's 13.0208 ns is 26.0416 ns. The
timer then found a core edge 0.1 ps before a cfg edge and timed the 2:1 path
against it. The SDC now writes cfg_clk as exactly twice core_clk, which stays
within the specification's limit. Run 3 timed the same path against the next
cfg edge and met every clock.

.. list-table::
   :header-rows: 1

   * - Run
     - Aspect
     - cfg_clk WNS (ns)
     - cfg_clk TNS (ns)
   * - 1
     - 1.507
     - -4.42
     - -253.6
   * - 2
     - 1.485
     - -4.01
     - -253.4
   * - 3
     - 1.485
     - +5.44
     - 0.0

Checks on run 3
---------------

The floorplan check passed every item: 48.00% at the start of placement, the
macro rows, channels of 60.000 um and gaps of 20.000 um, band edges on the
grid, pins by side, 16 chains holding all 12,735 flops, and read-capture
registers within 69.8 um of their dout0 pins. The early sign-off run on the
placed DEF passed lock, exceptions, constrained, sdc and placement. The
equivalence check proved the stitched netlist equal to the RTL with scan_en
held at 0.

Not yet checked: setup and hold with a clock tree, routing and its
congestion, the capacitance of the dout0 nets after extraction, and the
power grid's static drop.

.. image:: placed.png
