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
