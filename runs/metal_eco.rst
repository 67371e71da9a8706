Release 1.4: metal-only ECO on release 1.3's layout (run 35)
============================================================

Release 1.4 builds ``eco/tdd_lead.patch`` into release 1.3's routed layout
(run 34) by changing wiring on met1 to met4 alone, as :doc:`../doc/eco`
(Metal-only ECO of release 1.4) plans it. Each trial below ran the stage on
the same start, the DEF of run 34 (MD5 e5ca73a4), on 4 threads, and was
judged by the layout tool's own timing and electrical report on its own
parasitics at ss and ff with the flow's constraints. The sign-off figures of
the version kept are in :doc:`release`.

.. list-table::
   :header-rows: 1

   * - trial
     - mapping
     - spares used
     - what it showed
   * - 35a
     - the patch's logic from spare cells, one group for each output
       (``mux2_1`` and ``a21o_1`` are one a group) and one for the shared
       advance, with ``distance_before`` holding the pending bits
     - 9 groups, 5 of them within 130 um of the event registers and the rest
       150 to 280 um away
     - 84 pins over the SDC's 0.75 ns of slew at ss, up to 2.16 ns: the
       compares are ``a21oi_1``, ``o22ai_1`` and ``o22a_1`` cells that
       reached 1.07 ns already at 86 um, the ``distance_before`` outputs ran
       to the far groups (1.65 ns), and each shared buffer served nine groups
       (0.89 to 0.93 ns)
   * - 35b
     - the freed compare's last two ``o22ai_1`` for each pending bit's next
       state, the old event gate with one pin moved, spares for the shared
       signals only
     - ``spare_g052`` (armed), ``spare_g065`` (advance), ``spare_g063``
       (advance buffer among the event registers)
     - five next-state nets over the slew limit (0.75 to 1.17 ns), each
       94 to 147 um long, since output ``i`` took ``distance_before[i]``
       wherever it lay
   * - 35c
     - as 35b, each output taking the freed register nearest its
       next-state gate, in ascending order of distance
     - as 35b
     - one net over (0.78 ns, 108 um). The spare check with the three groups
       counted as used read a reach of 166.2 um and a unit reach of
       134.9 um, over 150 and 105 um: ``spare_g063`` alone serves the east
       edge, and ``spare_g065`` the symbol registers' corner
   * - 35d
     - as 35c, with the assignment that keeps the longest next-state wire
       shortest (61 to 89 um), the advance from the nearest group to the
       symbol registers that keeps the reach, and no buffer among the event
       registers
     - ``spare_g052`` (inverter, buffer), ``spare_g071`` (inverter,
       multiplexer, buffer)
     - no slew or capacitance miss; setup at the pending bits +3.92 ns and
       hold +0.36 ns on the layout tool's parasitics. Kept

A functional ECO by release 1.2's method was also tried on the same start.
Its cone script stopped at once, since the patch removes the twelve
``distance_before`` registers, which that stage does not handle, and it
counted the two sign registers of the combining weights as changed between
the two syntheses. It was not pursued.

The stage's lines for trial 35d::

   metal: armed inverted by spare_g052, the advance by spare_g071
   metal: output 0 pending bit in distance_before[10], 88.0 um of wire from its next-state gate
   metal: output 7 pending bit in distance_before[8], 88.5 um of wire from its next-state gate
   metal: 76 nets to route, 33 removed
   metal_route: 54502 nets held with 919984 shapes, 76 nets to route
   metal_route: 0 router violations on changed nets, 63 among held wires only
   metal_route: 0 antenna violations, 0 nets not routed through, 0 cells changed

The 63 violations among held wires are release wires that already stand
closer to a clock trunk than its non-default spacing, and trunk keep-outs
that cross the die edge at the ports. The router reports them in the scratch
session only; the read-back of the spliced layout checks every wire with the
router's rule check and finds none.

Trial 35d was then judged in the working build. A partial sign-off of
``signoff/cerise_sync-metal.toml`` (``--only
equiv,rtl,structure,frozen,goals,routing,antenna,slack,electrical``) passed
every check it ran but ``goals``, whose locked goals need the figures of the
checks it left out; its own goals read 0 cells added, removed, resized and
moved, and 109 nets routed again::

   PASS  equiv        6 of 6 items passed, 314 s
   PASS  slack        48 of 48 items passed, 362 s
   PASS  frozen       8 of 8 items passed, 540 s
   PASS  routing      6 of 6 items passed, 984 s
   PASS  rtl          7 of 7 items passed, 1377 s
           note: not a full proof: 183 of 38729 compare points rest on 20000 random cycles (u_combine.energy[10], u_combine.energy[11], u_combine.energy[12] and 180 more)

``make metal-checks`` passed the LEAD-write and crossing testbenches on the
patched RTL and the ECO's routed netlist, the clock-phase check, scan shift
through all 16 chains, the four-state reset and clock-gate checks, the spare
check (5 spares in use as planned, reach 148.6 um and 102.3 um in the units
for the 110 groups left complete), the wire comparison (54,502 held nets
and 9,543 met5 and via4 statements as in release 1.3, 33 nets dropped), the
clock targets and the views' read-back. Its first version also ran the
equivalence tool on the ECO's routed netlist against the patched RTL, which
ended with no answer::

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The same job on release 1.3's routed netlist against ``rtl/`` ended the same
way, so the tool does not serve a routed netlist in this form. On the
patched RTL's synthesis it proved equality (exit 0, 622 compare points,
registers free, ``scan_en`` held at 0), and sign-off's ``equiv`` proves the
ECO's netlist equal to that synthesis, so the 183 points that sign-off's
``rtl`` leaves to random cycles are covered by the two proofs together.
``make metal-equiv`` now runs that proof.

.. image:: metal_eco.png
   :width: 640

The picture shows the ECO's window: standard cells in grey, spare groups in
red, the cells that the ECO connects anew in dark blue, and the changed
nets' wiring on met1 (blue), met2 (red), met3 (green) and met4 (orange).
