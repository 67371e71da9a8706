Run 25: functional ECO of release 1.2
=====================================

Run 25 builds the fixes of ``eco/axi_core.patch`` into release 1.1's routed
layout (run 24) with ``make eco-layout``, as :doc:`../doc/eco` describes.
Release 1.1's database was first rebuilt by ``make gds``, and its DEF was
byte for byte that of the release build.

Cones
-----

The patched RTL's synthesis has 40,659 cells against release 1.1's 41,412,
and 7,864 of its 13,358 endpoints differ in structure from release 1.1's.
The endpoint comparison leaves these as changed::

   endpoints: 13358 in the new netlist, 65 changed, 5 added, 0 removed
   registers: 5 added, 0 removed, 179 of another master
   cone cells: 478
   old cone cells: 399
   eco_cones: 12743 endpoints equal in value went to the prover, 32 not shown equal

.. list-table::
   :header-rows: 1

   * - registers
     - change
     - how found
   * - ``u_status.core_in_reset``
     - next state ``rst | reset_tail``
     - random values
   * - ``u_tracker.freq[31:0]``
     - byte merge on a write
     - random values
   * - ``u_regs.freq_wdata[31:0]``
     - whole write data, no merge
     - AIG sweep (the enable needs one address in 1,024)
   * - ``u_status.reset_tail``, ``u_regs.freq_strobe[3:0]``
     - new
     - present in the new netlist only

The 179 registers "of another master" are flops that one synthesis maps
with an enable pin and the other with a multiplexer. Their next state is the
same, and none of them is among the changed ones.

New registers
-------------

::

   eco: u_regs.freq_strobe\[0\]$_DFFE_PP_ on clock leaf _000449__copy23, 90.7 um from its driver
   eco: u_status.reset_tail$_DFF_P_ on clock leaf clknet_leaf_194_core_clk, 61.7 um from its driver
   eco: u_regs.freq_strobe\[0\]$_DFFE_PP_ stitched after u_regs.freq_wdata\[26\]$_DFFE_PP_ on chain 14, 6.8 um away
   eco: u_status.reset_tail$_DFF_P_ stitched after u_status.events_last\[3\]$_DFF_P_ on chain 11, 20.0 um away

The four ``freq_strobe`` flops hang on copies of the register file's clock
gate, and ``reset_tail`` on a core_clk leaf buffer. Chain 11 grew from 870
to 871 flops and chain 14 from 479 to 483.

Repair and routing
------------------

The cones come out of synthesis with small cells and no buffers. Three
versions of the stage were run:

1. Repair of the new logic on placement estimates only, then one route. The
   frequency adder then missed setup by 0.582 ns on extracted parasitics,
   where the estimate had shown +0.569 ns. Hold repair with the flow's 0.1 ns
   margin also put 879 hold buffers on paths of release 1.1 that met hold
   already.
2. Hold repair only where hold fails, and rounds of setup repair on
   extracted parasitics after each route until 0.1 ns is left. The layout
   tool read +0.170 ns at the end, and the whole sign-off of this layout
   passed every check that it finished but ``electrical``, on two points::

      fail slew/func/ss_100C_1v60: 3 pins over; worst eco_36990/Y 0.7941 ns (at most 0.75), eco_36991/B 0.7941 ns (at most 0.75)
      fail port_buffers: 10 ports meet logic with no buffer or pad between: s_axi_wdata[10], s_axi_wdata[12], s_axi_wdata[14], s_axi_wdata[15], s_axi_wdata[19] and 5 more

   The last route had not been checked for slew, and a port was read behind
   its buffer only where the buffer's name began with ``input``, while these
   ports feed a repair buffer (``rebuffer51`` on ``s_axi_wdata[10]``). Its
   DRC had not finished when the stage was changed.
3. Ports read behind any buffer on them, and every route checked for setup,
   hold, slew and capacitance, the last one too. The layout tool then read
   +0.110 ns and no slew miss, and the DEF of a second run of the stage was
   byte for byte the same. The whole sign-off of ``make signoff`` from a
   clean checkout of 4846aca rebuilt release 1.1's DEF byte for byte and this
   ECO's DEF byte for byte, and failed only ``electrical`` of the ECO's::

      fail slew/func/ss_100C_1v60: 7 pins over; worst eco_37121/B1 0.7618 ns (at most 0.75), eco_37650/A 0.7618 ns (at most 0.75)

   The layout tool read 0.670 ns on that net, so sign-off reads the new
   nets' slews about 14% higher, more than repair's margin of a tenth.
4. Stronger drives for new cells over 0.6 ns of slew, in rounds. This did
   not settle: each round's stronger cells slowed the round after, and a
   start register moved although it was held (``u_regs.pattern[86]``). Start
   cells that a repair moves are now put back before legalization, and
   timing repair makes no cell moves.
5. A second repair after the flow's own, with a quarter of each limit in
   hand, on the new nets alone with every start net held. The first try
   gathered the new logic so tightly that a route ended with 134 violations
   (more nets than tracks at x 2,460 um, y 1,200 um). The new cells now keep
   two sites on each side when they are legalized, and a route that ends
   with violations goes on twice more. This is the stage of the release:

.. list-table::
   :header-rows: 1

   * - step (layout tool's extraction)
     - core_clk WNS (ns)
     - hold (ns)
     - slew and capacitance misses
   * - release 1.1
     - +0.783
     - +0.106
     - 0
   * - first route
     - -1.024
     - +0.106
     - 111
   * - second route
     - -0.178
     - +0.106
     - 2
   * - third route
     - +0.012
     - +0.105
     - 0
   * - fourth route
     - -0.154
     - +0.105
     - 0
   * - fifth route, after fill
     - +0.079
     - +0.106
     - 0

::

   eco: 614 cells added, 370 removed, 0 start cells moved or resized, 875 nets rerouted
   eco: 0 router violations, 0 antenna violations
   eco: 323906 fill cells kept, 759 gave way to new cells

The 370 removed cells are 320 gates of the old cones, 31 buffers of release
1.1's repair and 19 of its hold buffers, all left driving nothing, the same
in every version. The new cells are the 478 cone cells, 5 flops, and the
repair's buffers and stronger cells. No start cell moved or changed size.
The ECO's goals were set from the cones before the first run, at a quarter
over the new cones for the cells added and three nets for each new cell.
The fifth version adds 614 cells, more than the first bound of 604, so the
bounds were widened to a half over and four nets, as ``doc/eco.rst`` says.

Which run each figure comes from. The checks in this paragraph were run
on trial layouts of the stage, the third and the second version, and are
kept as the record of those trials only. The README's figures for release
1.2 all come from the fifth version, in the clean-checkout ``make signoff
SIGNOFF_FLAGS=--record`` of 9d44e8a (``runs/release.rst``). That run's own
project checks passed on the fifth version's layout: scan shift on all 16
chains (chain 11 at 871 flops, chain 14 at 483), the four-state reset and
clock-gate checks on the patched RTL, its synthesis and the ECO's routed
netlist (642 gates watched), the clock targets (insertion 3.350 ns at ss,
skew 0.445 ns at ss and 0.171 ns at ff, offsets within 0.051 ns), the
views' read-back, and the crossing testbench on the patched RTL and the
ECO's routed netlist.

The project's checks were run on the third version's layout before its
sign-off: scan
shift passed on all 16 chains (chain 11 at 871 flops, chain 14 at 483), the
clock targets passed (insertion 3.350 ns at ss, skew 0.445 ns at ss and
0.171 ns at ff, offsets within 0.047 ns), and the crossing testbench passed
on the routed netlist. The four-state reset check and the clock-gate check
were run on the second version's layout, where they passed on the patched
RTL, its synthesis and the routed netlist (642 gates watched).
