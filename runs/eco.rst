ECO on the routed layout
========================

The ECO stage runs between detailed routing and finish, so the last setup,
hold, slew, capacitance and antenna misses can be repaired without placing
and routing the block again. It reads the routed database of run 11 and
times it on parasitics extracted from the routed wires, or on sign-off's own
SPEF when ``ECO_SPEF_DIR`` names a folder with one file for each corner
(``ss_*.spef`` and ``ff_*.spef``). A repair runs only where its check fails:
repair_design for slew and capacitance with the tenth kept in hand, setup
repair at ss, and hold repair at ss and ff with the 0.1 ns margin. Cells that
repair did not add or resize are locked while the new ones are legalized.
Every net whose pins changed or moved then loses its wire, and the router
lays those nets again on met1 to met4. The finish stage reads the ECO's
database and places the fillers.

Note that the SPEF must come from sign-off of the layout that this stage
reads. Once the ECO has changed the layout, a new sign-off run of the
finished block describes the ECO's output, not the routed database below it.

Run 11
------

On run 11 there was nothing to repair, and the stage says so::

    eco_before: setup WNS 0.902 ns, TNS 0.000 ns, hold 0.109 ns, slew misses 0, capacitance misses 0
    eco: 0 cells added, 0 resized, 0 moved, 0 removed, 0 nets rerouted
    eco: 0 router violations, 0 antenna violations after, 0 before
    eco: nothing to repair, the routed layout is unchanged

The DEF written from its output is the same, byte for byte, as that of the
routed database, and the finished DEF is the same as that of run 11. On
sign-off's SPEF of run 11 the stage read a setup slack within a picosecond
of sign-off's, and a hold slack 5 ps under it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow extraction
     - Sign-off SPEF
     - Sign-off
   * - setup WNS at ss (ns)
     - +0.902
     - +0.926
     - +0.927
   * - TNS (ns)
     - 0.0
     - 0.0
     - 0.0
   * - hold, worst of ss and ff (ns)
     - +0.109
     - +0.100
     - +0.105
   * - slew and capacitance misses
     - 0
     - 0
     - 0
   * - antenna violations
     - 0
     - 0
     - not run
   * - router violations after
     - 0
     - 0
     - not run

Repair path
-----------

Because run 11 exercises none of the repairs, a copy of the
script was also run on a copy of the database with raised targets (setup to +1.0 ns,
hold to +0.2 ns, and repair_design always on), read from sign-off's SPEF.
This checks the placement lock, the wire removal and the reroute on a large
edit. It is not a layout that the project keeps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup WNS at ss (ns)
     - +0.926
     - +0.917
   * - hold, worst of ss and ff (ns)
     - +0.100
     - +0.136
   * - slew and capacitance misses
     - 0
     - 0
   * - cells added, resized, moved
     -
     - 6,375, 96, 9
   * - nets rerouted
     -
     - 11,591
   * - router violations
     - 0
     - 0 (1,411 after the first pass)

Hold repair reached +0.208 ns on its own estimate. The second repair_design,
which mends slew on the hold buffers' nets, then gave some of that back, and
extraction of the routed result read +0.136 ns. The stage took 75 s on two
threads, and the finish stage placed fillers around the new cells and passed
its placement check.

Not checked
-----------

Sign-off was not run on a layout that the ECO changed, so DRC, LVS and
antenna figures from sign-off exist only for run 11 itself. The SPEF column
was read from sign-off's timing run of run 11, and the full sign-off run's
``parasitics`` folder gave the same figures.
