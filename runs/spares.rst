Release 1.3: fresh layout with spare cells (runs 26 to 34)
==========================================================

Release 1.3 takes release 1.2's fix into the RTL and lays the block out
afresh on the frozen outline, with spare groups for metal-only ECOs (the
specification's Floorplan section, Spare cells). Every run below is the
whole flow from synthesis, on 8 threads. Timing figures are the layout
tool's at the end of the routed repair stage, on sign-off's parasitics of
the routed layout before that stage and the tool's own extraction after
it, at ss with the flow's constraints; the sign-off figures of the release
are in :doc:`release`.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - spare groups
     - setup before / after the routed repair (ns)
     - what it showed
   * - 26
     - the RTL with the fix, no spares
     - none
     - +0.799 / +0.845
     - a fresh layout of the fixed RTL gives back release 1.1's margin
       (+0.830 ns at sign-off) and more
   * - 27
     - groups of 11 cells (two flops) at the cell nearest each lattice
       point, before any repair
     - 95
     - +0.221 / +0.097
     - the spare check failed its reach at 415 um: cells that the ports'
       and repair's buffers added after the stage, a group pulled apart by
       legalization, and the stage measuring to a site where the check
       measures to a group's farthest cell. The worst path, the butterfly's
       multiplier, lost 0.59 ns to skew between its launch and capture
       registers
   * - 28
     - sites kept clear of macros and blockages, after the buffers
     - 99
     - stopped at detailed placement
     - the new span stop found a group pulled 52 um apart, and trials of
       the stage on the same placement up to 217 um: cells of a group whose
       site lay on a placement region left it, since the legalizer keeps a
       region for its members
   * - 29
     - a group on a region joins the region's group; groups laid out in
       rows before legalization
     - 99
     - +0.520 / +0.608
     - every group within 30 um of its middle, but the check failed at
       202 um on buffers that the tree stage's repair added in the
       south-east corner, where no cell stood at placement
   * - 30
     - every lattice point in the standard-cell area gets a group; groups
       of 10 cells (one flop); the best site for the cells out of reach
     - 90
     - +0.850 / not read
     - the check failed at 152 um (reach) and 111.7 um (units) on the
       legal places: a site 140 um away leaves the group's farthest cell
       beyond 150 um
   * - 31
     - reach measured again on the legal places, with groups added there
       in rounds; cells in the 20 um gaps between macros not served
     - 110
     - +0.447 / +0.313
     - the spare check passed (148.6 um, units 98.5 um). A partial
       sign-off passed ``slack``, ``equiv``, ``structure`` and
       ``placement`` and failed ``electrical`` on one SRAM pin at
       0.1718 ns against 0.15 ns: the routed repair had made 32 SRAM input
       buffers stronger, and legalizing them moved neighbours up to 43 um
   * - 32
     - SRAM input buffers start at buf_8 in place of buf_4
     - 112
     - +0.836 / +0.745
     - no slew miss before the routed repair, which made 2 buffers
       stronger. A partial sign-off passed every check it ran, but the
       project's clock check read 3.600 ns of core_clk insertion at ss, over
       the specification's 3.5 ns (``doc/skew_schedule.rst``)
   * - 33
     - the tree stage builds trees with gate copies of 24, 32 and 40 sinks
       and keeps the earliest
     - 112
     - +0.783 / +0.783 (nothing to repair)
     - copies of 32 sinks kept; insertion 3.519 ns at ss once routed, still
       over; skew 0.511 ns at ss
   * - 34
     - six trees, with leaves of 40 or 30 sinks as well
     - 112
     - +0.786 / +0.840
     - copies of 24 and leaves of 30 sinks kept; insertion 3.423 ns, skew
       0.271 ns at ss and 0.092 ns at ff; the release candidate

The spare stage's own lines for runs 32 to 34, which share their placement::

   spares: 68 sites on the lattice, 9 for reach, 14 for the units' reach
   spares: round 1, reach 155.8 um at worst, 106 cells over 142 um
   spares: round 1, unit 111.4 um at worst, 18 cells over 98 um
   spares: round 2, reach 142.0 um at worst, 0 cells over 142 um
   spares: round 2, unit 97.4 um at worst, 0 cells over 98 um
   spares: 112 groups of 10 cells, 1120 cells and 112 tie cells

Clock tree trial
----------------

On run 29's placement, the tree stage was run once with ``-clk_nets``
naming only the three clock ports' nets, so that the tree builder builds
nothing behind the gate copies and each copy drives its registers with no
buffer behind it (the worst path of run 27 ran through a gate copy and a
``clkbuf_16`` behind it). The tree came out later, not earlier:

.. list-table::
   :header-rows: 1

   * - tree stage, placement wires, ss
     - run 29 as built
     - trial
   * - core_clk mean latency
     - 3.325 ns
     - 3.545 ns
   * - latest register
     - 3.368 ns
     - 3.647 ns
   * - gate copies split again for clock pin slew
     - 359
     - 487

The tree builder then balances the free registers against the gate copies'
sinks as a whole, so the free branches were delayed rather than the gated
ones made earlier. The trial was not kept.
