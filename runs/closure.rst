Closure on the frozen outline (run 12)
======================================

Run 11 signed off, but its clock schedule used 80% of its tolerance, it began
detailed routing with overflow, and the SRAM inputs saw slews up to thirteen
times the range of their tables. Run 12 keeps the frozen outline (die
2,747.68 x 1,890.48 um) and changes the clock tree, the SRAM inputs and the
placer's room for wires. Every figure below was measured on parasitics that
OpenROAD extracts from the routed DEF with the kit's calibre rules, as the
sign-off does, unless the row says otherwise.

Clock tree
----------

The latency breakdown (``scripts/clock_latency.tcl``, in
``doc/skew_schedule.rst``) put run 11's worst clock pin at
``u_ring.u_bank2.u_sram/clk1``, 3.598 ns at ss. Port 1 of every SRAM is
never enabled, yet its clock ran around the macro from the macro's own
buffer, which itself hung one wire length off its leaf. The port 1
clocks were tied low in the SRAM wrappers and each clk0 connected to the leaf of its
nearest capture register. The cfg balance buffers were counted on placement
estimates, which put the core tree 0.2 ns later than the extracted one, so
the cfg group landed 0.16 ns late at ss. The ECO stage now reads the routed
layout's SPEF at ss and ff, computes each balance buffer's delay from it, and
removes the buffers whose removal brings both corners closer to zero (one of
six, which moved the gap at ss from -0.175 to about +0.04 ns).

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - run 12
   * - core_clk insertion delay at ss (project check)
     - 3.598 ns
     - 3.324 ns
   * - core_clk mean latency at ss (sign-off)
     - 3.12 ns
     - 3.005 ns
   * - sram offset, ss / ff
     - +0.156 / +0.078 ns (flow extraction)
     - +0.028 / +0.023 ns
   * - fe_out offset, ss / ff
     - +0.006 / +0.014 ns (flow extraction)
     - +0.037 / +0.022 ns
   * - cfg offset, ss / ff
     - +0.160 / +0.008 ns (flow extraction)
     - -0.037 / -0.030 ns
   * - skew among unscheduled flops, ss / ff
     - 0.28 / 0.09 ns
     - 0.239 / 0.086 ns
   * - hold buffers
     - 0.28% (272 cells)
     - 0.20% (164 cells)

The insertion delay misses the project's aim of 3.2 ns by 0.12 ns. A pin
buffer at core_clk, other tree-builder settings and double spacing on the
root wire all made it later (``doc/skew_schedule.rst``), so the tree is kept
as built. Its worst path now runs through a lane's accumulator clock gate.

Overflow
--------

Run 11 ended its first global route with 6 tracks over capacity on 6 gcell
edges, and 5 after repair, which detailed routing then had to clear. Five of
them lay in the register file's logic under the AXI pins (x 2,270 to 2,332 um,
y 1,117 to 1,152 um), one at the mouth of the channel between ring banks 1
and 2. The vertical demand there came from 17 short local nets through gcell
edges of 11 to 15 tracks; only 10 nets passed through the column on their
way elsewhere, and the cell density was no higher than around it. The cause
was the pin density of that logic. The placer now makes room for wires
where global routes fill more than 85% of an edge
(``route_demand_target``), which spreads that logic.

.. list-table::
   :header-rows: 1

   * - global route
     - run 11
     - run 12
   * - overflow after the first route
     - 6 tracks on 6 edges
     - 1 track on 1 edge
   * - overflow after repair, where detailed routing starts
     - 5 tracks on 5 edges
     - none
   * - tightest area
     - 94% at (1,380, 455) um
     - 89% at (2,318, 1,076) um
   * - wire length of the global routes
     - 3,682,464 um
     - 3,596,393 um

The repair after the first route no longer leaves overflow::

    [WARNING GRT-1279] This global route stored no congestion markers. The 1 markers in
    category "Global route" are from an earlier global route; ...

The SRAM input buffers below are part of the cure: without them, repair at
global route added 577 buffers at the SRAM pins of the FFT buffers and the
overflow rose to 5 tracks along the macros' top edges.

SRAM input slew
---------------

Every switching SRAM input now has a buf_4 just outside the halo, whose net
to the pin no repair may buffer again, and the run-time SRAM Liberty holds
every input but the clocks to 0.15 ns. At the ECO stage 32 drivers whose pins
sign-off's parasitics put over 0.135 ns became buf_8 or buf_16. Worst slews
at ss (``scripts/sram_slews.tcl``):

.. list-table::
   :header-rows: 1

   * - pin class
     - run 11 (ns)
     - run 12 (ns)
   * - address
     - 0.469
     - 0.088
   * - data
     - 0.525
     - 0.136
   * - chip select
     - 0.335
     - 0.087
   * - write enable
     - 0.342
     - 0.086

Sign-off
--------

A partial sign-off of run 12 (``build/signoff-pd2``: slack, electrical,
clocks, routing, antenna, placement, macros, grid) passed every item. Setup
slack is +0.993 ns at ss and hold +0.103 ns at ff. Sign-off reads a mean
core_clk latency of 3.005 ns at ss, 0.228 ns of skew and 130.8 ps of clock
slew at typical. The RTL change (port 1 clocks) is proved against the frozen
RTL with that tie applied (``tools/equiv_frozen.rst``), so the whole sign-off
runs again on this layout from a clean checkout.
