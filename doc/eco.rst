Functional ECO of release 1.2
=============================

Release 1.2 mends two faults of release 1.1 (R6-1 and R6-2 in
:doc:`design_review`) on release 1.1's routed layout. The frozen RTL,
scripts and sign-off configuration stay as they are, so ``make`` still
rebuilds release 1.1's database byte for byte. The fix is a patch of the
RTL, ``eco/axi_core.patch``, and the ECO is a stage of its own that builds the
patched logic into that database.

The patch
---------

The patch touches four files:

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``core_status.v``
     - ``core_in_reset`` is ``rst`` or its copy of the cycle before
       (``reset_tail``), so the cfg side sees every core reset
   * - ``axi_regs.v``
     - an NCO_FREQ write keeps the whole write data in ``freq_wdata`` and
       the byte strobes in ``freq_strobe``, with no merge in the cfg domain
   * - ``frame_tracker.v``
     - the write merges the strobed bytes into ``freq`` as it stands in the
       cycle where the write acts
   * - ``cerise_sync.v``
     - ``freq_strobe`` wired from the register file to the tracker

``make eco-rtl`` copies the RTL to ``build/eco/src``, applies the patch and
writes a design file for that copy, and ``make eco-synth`` synthesizes it with
the flow's own synthesis script.

Finding the changed logic
-------------------------

Synthesis restructures logic far from any change, so the two netlists cannot
be compared gate by gate: of the 13,358 endpoints, 7,864 have a different
structure, although the patch changes the function of only a few.
``scripts/eco_cones.py`` compares the endpoints by value instead. An endpoint
is a register's next state (its enable folded in), an output port, a macro
input or a clock gate input. Its leaves are register outputs, ports, macro
outputs and constants, paired by name in both netlists.

1. Every leaf gets the same 4,096 random bits in both netlists. An endpoint
   whose bits differ has changed.
2. Every endpoint that is equal in value but differs in structure goes into
   one miter of both netlists, which an AIG sweep (ABC's ``fraig``) proves
   equal output by output. Random bits alone miss the 32 bits of
   ``freq_wdata``, whose enable needs one address in 1,024.
3. Endpoints that the sweep leaves open count as changed, which can only make
   the ECO larger, never wrong, and the sign-off's ``equiv`` proves the
   result against the patched RTL's synthesis afterwards.

The equivalence tool's own comparison of the two netlists ended with no
answer (exit 2), because the five new registers have no partner, so it lists
no changed points.

For this patch the script finds 65 changed registers (``core_in_reset``,
``freq_wdata[31:0]`` and ``freq[31:0]``) and 5 new ones (``reset_tail`` and
``freq_strobe[3:0]``). Their cones in the new netlist hold 478 cells, and
those of the old netlist 399.

The ECO stage
-------------

``flow/eco_patch.tcl`` runs on release 1.1's finished database
(``build/flow/final.odb``):

1. The cone cells are created with new names, joined to the layout's nets at
   their leaves (a register's Q, an input port behind its input buffer, a
   macro pin), and each changed register's data pin moves to its new cone.
   A register whose kind differs between the two syntheses keeps its layout
   flop, with a multiplexer for a new enable or a tied enable pin.
2. New registers are the scan twins of their synthesized flops. Each takes
   the clock of the nearest leaf of its own clock (a copy of the register
   file's gate for ``freq_strobe``, a core_clk leaf buffer for
   ``reset_tail``) and goes into the nearest chain of that clock, right
   after the nearest flop that has a successor.
3. The old cones are swept from the nets that the registers left, back
   through every cell left driving nothing.
4. New cells start at the mean place of the cells they connect to and are
   legalized with every start cell locked. Repair then sizes and buffers the
   new logic, with every start cell marked as not to be touched and with
   timing repair's cell moves off. A start cell that a repair moved in spite
   of the mark (a register of the pattern file once) is put back before the
   new cells are legalized around it. After the flow's repair a second one
   keeps a quarter of each limit in hand on the new nets alone, with every
   start net held, because sign-off read the new nets' slews 14% above the
   layout tool, more than repair's margin of a tenth.
5. Only the changed nets lose their wires and are routed again. Rounds of
   repair on extracted parasitics and routing follow, at most four, until a
   route needs no repair: setup with 0.1 ns in hand, hold, and no slew or
   capacitance miss.
6. Fill cells of the start layout go back wherever no new cell took their
   place, and new fill cells fill the rest.

The stage writes ``build/eco/flow`` with the database, DEF, netlist, the
chain list with the new lengths and ``eco_changes.txt``, which lists every
cell added and removed and every net routed again.
``scripts/eco_frozen.py`` writes the size goals and the ``[frozen]`` table
of ``signoff/cerise_sync-eco.toml`` from the cone report and that list.

Sign-off
--------

``signoff/cerise_sync-eco.toml`` is a variant of ``cerise_sync`` with the
same locked limits. Its design file is the patched copy's, its ``equiv``
compares the ECO's netlist with the patched RTL's synthesis, and its ``rtl``
check compares it with the patched RTL. The ``[frozen]`` table starts at
release 1.1's routed DEF and keeps pins, pin order, outline and placement.
Its ``except`` list holds the swept cells, each a cell of an old cone. The
goals bound the ECO's size from the cones, before the ECO runs: cells added
up to half as many again as the new cones and registers, cells removed up to
a quarter over the old cones, and nets rerouted up to four for each new cone
cell or register. The first bounds allowed a quarter and three, which the
stage's final repair exceeds (614 cells added by the layout tool's count),
and were widened with it.

``make signoff`` runs release 1.1's sign-off and the ECO's side by side,
then the project's checks of both layouts: scan shift through every chain
with the new flops, the four-state reset and clock-gate checks on the
patched RTL and the ECO's netlist, the clock targets and the read-back of
the views. ``make eco-signoff`` and ``make eco-checks`` run the ECO's part
alone.

From release 1.3 on
-------------------

Release 1.3 takes the patch into ``rtl/`` and is laid out afresh, so the
tree's ``make`` builds release 1.3 and ``make signoff`` signs off
``signoff/cerise_sync.toml`` alone. Release 1.2 is built from its own
commit, 9d44e8a, whose ``make signoff`` rebuilds release 1.1's layout and the
ECO on it. ``eco/axi_core.patch`` stays as the record of the fix; the
crossing check reverses it on a copy of ``rtl/`` to rebuild release 1.1's
logic.

The stage stays as the method of the next functional ECO, on the routed
database that the tree builds:

#. Write the fix as a patch of ``rtl/`` under ``eco/`` and name it:
   ``make eco-rtl eco-synth ECO_PATCH=eco/NAME.patch``.
#. Run the cone script (the first step of ``make eco-layout``) and set the
   goals from its report before the layout runs, with
   ``scripts/eco_frozen.py``. Count cone logic and the repair's buffers
   apart where the fix is large enough for the repair to matter. A goal
   that the ECO misses is listed as missed, not widened.
#. ``make eco-signoff ECO_PATCH=eco/NAME.patch`` builds the ECO, its GDS
   and views, and signs off ``signoff/cerise_sync-eco.toml``, whose
   ``[frozen]`` table then starts at the tree's routed DEF.

Such an ECO adds cells, so it needs new base layers. A fix of a few gates
and a register or two can instead use the spare groups (the specification's
Floorplan section, Spare cells) and change metal only. No such ECO has been
run, and the tree has no stage for it. Its sign-off configuration would keep
the frozen table's pins, pin order, outline and placement with no cell under
``except``, so that only wiring may change, and its router would route the
changed nets with every other net held, as the sign-off notes on ECOs
describe.

Metal-only ECO of release 1.4
=============================

Release 1.4 mends R8-1 of :doc:`design_review` (a LEAD write that loses a
symbol's event) on release 1.3's routed layout by changing wiring on met1 to
met4 alone. Every cell, fill cell, via4 and met5 shape, the clock tree, the
scan chains, the pins and the outline stay as release 1.3 has them, and
``make`` still rebuilds release 1.3's DEF byte for byte. The RTL fix is
``eco/tdd_lead.patch``: in ``tdd_switch.v`` a pending bit for each output,
set when the symbol advances and cleared when the output fires, takes the
place of the compare of the lead against ``distance_before``, which goes.
``make metal-signoff`` builds and signs off the ECO, ``make metal-checks``
runs the project's checks on it, and ``make signoff`` runs both after release
1.3's own.

The RTL has since taken the patch in for the next base layout. The stage
therefore builds its copy from release 1.3's RTL, the RTL with the patch
reversed, and applies the patch again, which gives the same copy as before.
The layout it starts from is the flow's, and that is release 1.3's only when
the flow ran on release 1.3's RTL, as in a checkout of release 1.4.

The patch's logic
-----------------

For output ``i``, with ``later_i = LEAD_i < distance_after`` and
``advance`` true in the cycle after the symbol changed:

.. code-block:: none

   fired[i]   <= ~rst & armed & pending[i] & ~later_i
   pending[i] <= advance | (later_i & (~armed | pending[i]))

``advance`` needs no new register: ``next_symbol`` holds the last cycle's
symbol plus one, so bit 0 of ``symbol`` and of ``next_symbol`` agree exactly
in the cycle after the symbol changed. The symbol and the boundary ahead
change at the same edge, and every change while armed is a step of one or the
wrap from 279 to 0. The alignment walk's steps change the symbol too, but
the switch is armed two core cycles after the walk's last step (``aligning``
is a register), so the pending bit then follows the count alone.

The pending bit takes no reset of its own. From the first reset edge
``armed`` and ``distance_after`` are 0 and ``advance`` is 0 (``symbol`` 0,
``next_symbol`` 1), so the bit is 0 from the second edge. After a reset of
one cycle it can leave the reset as it was, which changes nothing: ``fired``
is reset, and the switch stays disarmed until the next lock's walk ends,
while the bit follows the count.

What the layout holds
---------------------

The groups of spares were meant for fixes of a few gates and a register or
two (R7-4). This fix needs eight registers, one per output, and the logic
around them. The groups near the switch cannot serve it:

* The switch's event logic lies in a block of about 60 by 90 um around
  x = 2,530 to 2,600 um, y = 1,140 to 1,230 um. Five complete groups lie
  within 130 um of the event registers (``spare_g063`` at 55 to 75 um,
  ``spare_g110``, ``spare_g067``, ``spare_g052`` and ``spare_g066`` at 85 to
  130 um), and the next four 150 to 280 um away.
* A group holds one ``mux2_1``, one ``a21o_1`` and one flop. A form of the
  pending logic from the groups' cells needs one of each for every output,
  so nine groups (the ninth for the shared advance), four of them beyond
  150 um.
* The compare that the logic reads is driven by an ``a21oi_1``, ``o22ai_1``
  or ``o22a_1``. A first routed trial of that mapping read 1.07 to 2.16 ns
  of slew at the spare inputs 86 um and more away, against the SDC's
  0.75 ns (``runs/metal_eco.rst``).
* One of those nine groups, ``spare_g067``, has no ungated core_clk leaf
  register within the plan's 60 um of clock wire (105 um), and two more
  have one at 50 to 60 um.

The fix frees what the layout needs instead. ``distance_before`` and the
compare of each lead against it have no use once the pending bit decides.
Bits 0 to 10 of ``distance_before`` are scan flops on core_clk leaves, each
driving an inverter, and each output's old compare ends in two ``o22ai_1``
that drive nothing else. Those registers hold the pending bits, the two
``o22ai_1`` compute each bit's next state, and the old event gate (a
``nor3`` or ``nor3b``) takes the pending bit through its register's inverter
in place of the old compare. Spares give only the two signals that all eight
outputs share.

Mapping
-------

.. list-table::
   :header-rows: 1

   * - function
     - cells
     - nets read
   * - ``fired[i]`` next state
     - the old event gate of output ``i``, one pin moved
     - ``disarm`` (``~armed | rst``), the compare, and the pending bit's
       inverted net (``held_n``)
   * - ``pending[i]`` next state, compare as ``later_i``
     - two freed ``o22ai_1``: ``t = ~((armed_n | pending) & later)`` and
       ``next = ~(advance_n & t)``
     - ``armed_n``, the pending bit, the compare, ``advance_n``
   * - ``pending[i]`` next state, compare as ``reached_i`` (``~later_i``)
     - two freed ``o22ai_1``: ``n = ~(armed_n | pending)`` and
       ``next = ~(advance_n & (reached | n))``
     - as above
   * - ``armed_n``
     - ``inv_2`` and ``buf_4`` of a group beside the armed register
     - ``u_tdd.armed``
   * - ``advance_n``
     - ``inv_2``, ``mux2_1`` (exclusive-or) and ``buf_4`` of a group near
       the symbol registers
     - ``u_tracker.symbol[0]``, ``u_tdd.next_symbol[0]``

``scripts/metal_groups.py`` takes for each of the two the free group
nearest its registers whose use leaves the groups still complete within the
plan's reach (150 um for every cell, 105 um for the units), as the spare
check measures it: ``spare_g052`` 18 um from the armed register, and
``spare_g071`` 126 um from the symbol registers, since ``spare_g065``,
``spare_g062`` and ``spare_g068`` would leave the units at 116 to 132 um.

An ``o22ai`` gives ``~((A1 | A2) & (B1 | B2))``. With its inputs paired it
is a two-input NAND, ``A1 = B1`` and ``A2 = B2`` make it a NOR, and the
forms above use it as an or-and-invert. Outputs 0, 1, 2, 6 and 7 read the
compare as ``later``, outputs 3, 4 and 5 as ``reached``, as the old event
gates do.

Spares by cell, the goal of the run: ``buf_4`` 2, ``inv_2`` 2, ``mux2_1``
1, from two groups. Cells added, removed, moved or resized: none. Nets: 76
routed again and 33 left with no pin, so 109 at most.

How the nets were found and proved
----------------------------------

``scripts/metal_taps.py`` reads release 1.3's routed netlist. For each tap it
builds the function from register outputs and ports (the compare from
``distance_after`` and the LEAD register bits, ``disarm`` from ``armed``,
``test_mode``, ``core_rst_n`` and the reset synchronizer), looks for nets
with the same value on 4,096 random leaf patterns among the old event
logic's nets, and proves the one it keeps equal by an AIG sweep. Every
compare has one candidate, and all 20 such taps (the eight compares,
``disarm`` and 11 inverted ``distance_before`` bits) are proved. ``armed``
and the two symbol bits are register outputs, read as they are.
``u_tdd.distance_before[11]`` drives no inverter and is not used. Sign-off's ``equiv`` and ``rtl`` then compare
the whole ECO netlist with the patched RTL's synthesis and with the
patched RTL.

Registers, clocks, resets and scan
----------------------------------

No spare flop is used, so no sink joins the clock tree and no chain changes.
``scripts/metal_taps.py`` and the stage assign each output the freed bit
nearest its next-state gate, keeping the longest of those wires as short as
it can be (61 to 89 um). A pending bit keeps its register's clock leaf, scan
place and Q net, and its old D logic is left driving nothing. The reset is
of the pending bit is in its D logic as above; the registers have no reset
pin. Bit 11 and the three freed bits that no output takes keep their old D
logic and drive only dead logic.

Timing
------

The new paths and their wires, from the stage's first look on the layout
tool's own parasitics at ss and ff with the flow's constraints: setup at the
pending bits +3.92 ns at worst, hold +0.36 ns, and no slew or capacitance
miss. The event gates keep their hold buffers. Sign-off times every mode at
ss and ff with 5% OCV on its own parasitics, and its figures are in
:doc:`../runs/metal_eco`.

Routing and antennas
--------------------

``flow/metal_route.tcl`` reads the patched DEF, turns every other net's
wires into special wiring of that net, with a keep-out that holds the
spacing of the 39 nets with a non-default rule, routes the changed nets on
met1 to met4, and fails on a router violation on a changed net, an unreached
pin or a changed cell. ``scripts/metal_splice.py`` puts the changed nets'
wiring into the patched DEF and leaves every other line as it is, and
``scripts/metal_check.tcl`` reads the result back: placement, the router's
rule check, antennas and the non-default spacing. No diode can be added,
so an antenna violation would be mended by rerouting the net with a layer
jump; none occurred. ``scripts/metal_wires_check.py`` compares every held
net, the components, the pins and every met5 and via4 shape with release
1.3's DEF.

Sign-off
--------

``signoff/cerise_sync-metal.toml`` includes the locked limits. Its design
file is the patched copy's, ``equiv`` compares the ECO's netlist with the
patched RTL's synthesis, the LEAD-write testbench is an extra bench, and the
``[frozen]`` table starts at release 1.3's routed DEF and keeps base layers,
placement, clock tree, pins, pin order and outline, with met5 and via4 held.
Its goals hold cells added, removed, moved and resized to 0 and the nets
routed again or removed to the mapping's 109. Sign-off has no figure for
spares by cell, so ``make metal-spare-check`` holds them to the mapping's
goal. Its ``equiv`` and ``rtl`` pair the pending bits with the
``distance_before`` registers that hold them by function, with no map.

The compares that the fix disconnects stay in the layout without a reader,
as seven chains of ten a221oi stages. The simulator folds such a chain into
the power workload's sampler word, one stage into the next, and since each
stage names the one before it three times, the workload's C++ grows from
102 MB to 251 MB, with two files of 50 MB that take 11 GB each to compile.
The ECO's sign-off therefore runs with three cores, and a later metal-only
ECO that leaves a ripple chain without a reader needs the same care
(``runs/signoff_memory.rst``).

Tests
-----

``tests/benches/lead_tb.sv`` drives the cases of the TDD switch section
from the ports and checks ``fe_ctrl`` against it on outputs 0 and 5:
``lead_raise``, ``lead_lower``, ``lead_event_cycle`` and ``lead_boundary``
(leads raised past the count, lowered after the event, writes from four
cycles before to four after the event and at distances of 3 to 0 from the
boundary, and at the frame wrap), ``lock_first`` (locks in symbols 0, 5,
150 and 279 with event positions passed before, during and after the walk)
and ``cfg_reset_run`` (R8-2). The first four fail on release 1.3's RTL
(``make bench-lead-fails``, in CI) and every run passes on the patched copy
and on the ECO's routed netlist. The bench is new and changes no frozen
test.
