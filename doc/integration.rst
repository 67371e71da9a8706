Integration notes
=================

``cerise_sync`` is delivered as a hard block with its GDS, LEF, a Liberty
model for ss, tt and ff, the routed netlist, SPEF and the SDC of each mode.
``make views`` builds them under ``build/``. This page lists what the chip
level must provide and what it can rely on.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - what the chip provides
   * - core_clk
     - 76.8 MHz from the chip clock generator. The block's insertion delay is
       at most 3.5 ns at ss, so the front-end controller's flops are balanced
       to the mean arrival at the ``fe_ctrl`` registers.
   * - cfg_clk
     - 38.4 MHz, divided by two from the same source, with rising edges
       aligned to core_clk at the block's pins. The block balances its cfg
       tree to core_clk's mean latency, and every path between the two clocks
       is timed as an ordinary single-cycle path at the 2:1 ratio, so the skew
       between the two pins must be budgeted by the chip like any other clock
       skew.
   * - rx_clk
     - 30.72 MHz from the transceiver, asynchronous to both. It may run 0.5%
       fast or slow.
   * - core_rst_n, cfg_rst_n
     - Active low and asynchronous at the pin. Each must stay low for at least
       three cycles of its clock, with the clock running, because the block
       takes them through two-flop synchronizers that also time the assertion.
   * - rx_rst_n
     - Active low and asynchronous, released synchronously inside the block.

Each domain can be reset alone. The specification's Resets section gives
what each reset does to the others.

Port timing
-----------

Budgets count from the mean clock arrival at the block's port registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (ns)
     - output delay (ns)
   * - ``sample_*``
     - rx_clk
     - 1.0 min, 14.6 max
     -
   * - ``s_axi_*``
     - cfg_clk
     - 0.0 min, 13.0 max
     - 0.0 min, 13.0 max
   * - ``irq``
     - cfg_clk
     -
     - 0.0 min, 13.0 max
   * - ``fe_ctrl``
     - core_clk
     -
     - 0.0 min, 5.2 max

Every AXI output is registered and no input reaches an output in the same
cycle. ``fe_ctrl`` changes exactly three core cycles after the frame count
reaches an event position, and is driven straight from registers.

Power and layers
----------------

The block uses met1 to met4 for signals and met4 and met5 for power. Its
power pins VPWR and VGND are on the met5 core ring on all four sides, and the
chip grid joins them there. The 3% static drop limit covers the chip grid
and the block together, since their drops add, so the chip must budget its
own share against the block's figure in the sign-off report (workload power,
each SRAM at 6 mW).

Test
----

In scan modes ``test_mode`` is held at 1, which bypasses the reset
synchronizers so the tester drives each domain's reset from its port, and
``scan_en`` selects shift. The 16 chains run from ``scan_in[i]`` to
``scan_out[i]``: chains 0 to 12 on core_clk, 13 and 14 on cfg_clk and 15 on
rx_clk. Every clock port runs at 20 MHz in shift.

Firmware
--------

A typical start-up is as follows.

1. Program GAIN, SEARCH_CFG and THRESHOLD, set SEARCH_EN and ENGINE_EN, and
   enable the PEAK and SSB_DONE interrupts.
2. On SSB_DONE read the soft bits, SSB_ID and SSB_POS, decode the PBCH, and
   write SOFTBIT_RELEASE.
3. From the decoded SSB index, half-frame bit and the SSB's position, compute
   FRAME_OFFSET and EXPECTED_POS, write LOCK_CFG with the locked ``N_ID2``,
   the SSB period and phase, then the pattern, truth tables, leads and
   SAFE_STATE, and issue LOCK.
4. Watch LOCK_LOST. After a cfg reset the block is unlocked and ``fe_ctrl``
   is 0 until step 3 is repeated.
