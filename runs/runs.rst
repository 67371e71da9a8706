Runs
====

Every run is of the full RTL. Setup figures are at ss 1.60 V 100 C, and hold
is the worst over ss and ff. Up to detailed placement the clocks are ideal and
the wires estimated from placement; runs 4 to 6 give the figures of global
routing with built clock trees, and from run 7 on they are sign-off's, on
extracted parasitics of the routed layout, with WNS as the worst setup slack
over all clocks. The
SRAMs are timed with their typical model at every corner, so every figure that
crosses a macro is an estimate. Overflow counts the tracks over capacity after
global routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS core / cfg / rx (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - 1 (:doc:`first_placement`)
     - detailed placement
     - +0.52 / -4.42 / +16.24
     - -253.6
     - +0.085
     - not routed
     - not routed
     - 2,382,271
   * - 2 (:doc:`first_placement`)
     - detailed placement
     - +0.58 / -4.01 / +16.06
     - -253.4
     - +0.083
     - not routed
     - not routed
     - 2,377,957
   * - 3 (:doc:`first_placement`)
     - detailed placement
     - +0.94 / +5.44 / +15.90
     - 0.0
     - +0.085
     - not routed
     - not routed
     - 2,381,762
   * - 4 (:doc:`placement_density`)
     - global route
     - +0.25 / +5.37 / +16.16
     - 0.0
     - +0.084
     - 204
     - not routed
     - 2,397,965
   * - 5 (:doc:`placement_density`)
     - global route
     - +0.58 / +4.97 / +16.07
     - 0.0
     - +0.081
     - 22
     - not routed
     - 2,406,359
   * - 6 (:doc:`placement_density`)
     - global route
     - +0.55 / +5.23 / +15.79
     - 0.0
     - +0.080
     - 1
     - not routed
     - 2,402,681
   * - 7 (:doc:`signoff_timing`)
     - routed, sign-off timing
     - +0.62 (all clocks)
     - 0.0
     - -1.680 (shift)
     - 1
     - 0
     - 2,402,681
   * - 8 (:doc:`signoff_timing`)
     - routed, sign-off timing
     - -14.54 (shift recovery)
     - -231
     - +0.095
     - 0
     - 0
     - 2,409,745
   * - 9 (:doc:`signoff_timing`)
     - routed, sign-off timing
     - +0.80 (all clocks)
     - 0.0
     - +0.095
     - 0
     - 0
     - 2,409,745
   * - 10 (:doc:`clock_tree`)
     - routed, sign-off timing
     - +0.92 (all clocks)
     - 0.0
     - +0.101
     - 2
     - 0
     - 2,411,281
   * - 11 (:doc:`repair_margin`)
     - routed, sign-off timing
     - +0.93 (all clocks)
     - 0.0
     - +0.105
     - 6
     - 0
     - 2,411,067
   * - 11, whole sign-off (:doc:`signoff_full`)
     - routed, every check, both modes
     - +0.93 (all clocks)
     - 0.0
     - +0.105
     - 6
     - 0
     - 2,411,067
   * - 12 (:doc:`closure`)
     - routed, sign-off timing
     - +0.99 (all clocks)
     - 0.0
     - +0.103
     - 1 (none after repair)
     - 0
     - 2,414,556
   * - 12, whole sign-off and release (:doc:`release`)
     - routed, every check, both modes
     - +0.99 (all clocks)
     - 0.0
     - +0.103
     - 1 (none after repair)
     - 0
     - 2,414,556
   * - 13 to 18, 20, 21 (:doc:`clock_gating`)
     - routed, layout tool's timing
     - +0.14 to +1.03 (core)
     - 0.0
     - +0.086 to +0.104
     - 2 tracks or fewer after the first route, none in 20 and 21
     - 0
     - about 2.43 mm2 (2,425,085 in run 14, 2,428,595 in run 21)
   * - 19 (:doc:`clock_gating`), whole sign-off
     - routed, every check, both modes; failed the die area goal
     - +1.02 (all clocks)
     - 0.0
     - +0.093
     - 2 (1 after repair)
     - 0
     - 2,430,405
   * - 22, 23 (:doc:`clock_gating`)
     - routed on the frozen outline, layout tool's timing
     - +0.97 (core)
     - 0.0
     - +0.102 to +0.106
     - 1 after repair
     - 0
     - about 2.43 mm2
   * - 24, whole sign-off and release (:doc:`clock_gating`, :doc:`release`)
     - routed, every check, both modes
     - +0.83 (all clocks)
     - 0.0
     - +0.077
     - none
     - 0
     - 2,426,880
   * - 25, functional ECO of release 1.2, whole sign-off (:doc:`functional_eco`, :doc:`release`)
     - release 1.1's layout with the ECO, every check, both modes
     - +0.217 (all clocks)
     - 0.0
     - +0.078
     - incremental routes only, within free tracks
     - 0
     - 2,428,482
   * - 26 to 34, release 1.3's fresh layout with spare cells (:doc:`spares`)
     - routed; layout tool's timing at the routed repair
     - +0.845 (26, no spares), +0.097 to +0.840 (27 to 34)
     - 0.0
     - +0.090 to +0.113
     - none where detailed routing starts
     - 0
     - 2,435,122 (31)
   * - 35, metal-only ECO of release 1.4 on run 34 (:doc:`metal_eco`, :doc:`release`)
     - run 34's layout with met1 to met4 of 76 nets changed, every check, both modes
     - +0.788 (all clocks)
     - 0.0
     - +0.091
     - the ECO's routes only, 0 router violations
     - 0
     - run 34's (no cell changed)
   * - 36, release 1.5's RTL with release 1.3's tree stage, pins from the table (:doc:`clock_tree`)
     - routed; layout tool's timing at global route, project's clock check
     - +0.777 (core, global route)
     - 0.0
     - +0.101 (layout tool)
     - not kept (its logs were overwritten by run 37)
     - not kept
     - not kept
   * - 37, 38, release 1.5's RTL with the tree top (:doc:`clock_tree`)
     - routed; 38 every sign-off check, both modes, spare check failed (156 um)
     - +0.746 (core, global route), +0.751 (sign-off, 38)
     - 0.0
     - +0.103 (sign-off, 38)
     - 1 track over the adjusted capacity on 1 gcell edge, with free tracks
     - 0
     - 682,547 (38)
   * - 39, release 1.5 (:doc:`clock_tree`, :doc:`release`)
     - routed, every check, both modes
     - +0.144 (core, global route), +0.178 (layout tool, routed)
     - 0.0
     - see the release record
     - 2 tracks over the adjusted capacity on 2 gcell edges, with free tracks
     - 0
     - see the release record
   * - 40, release 1.6's SSB change with a restart factor of four, before the study set eight (:doc:`ssb_start`)
     - routed; sign-off's corners, parasitics and slack only
     - +0.873 (core, global route), +0.920 (sign-off)
     - 0.0
     - +0.103 (sign-off)
     - not kept (its logs were overwritten by run 41)
     - 0
     - not kept
   * - 41, release 1.6 (:doc:`ssb_start`, :doc:`release`)
     - routed, every check, both modes
     - +0.715 (core, global route), +0.695 (sign-off)
     - 0.0
     - +0.112 (sign-off)
     - 1 track over the adjusted capacity on 1 gcell edge, with free tracks
     - 0
     - 686,757

Area is that of all cells and macros at the last stage reached. The core is
2,687.32 x 1,808.80 um (4.861 mm2) in runs 10 to 12 and 22 to 24 (up to 2,690.08 um wide in runs 13 to 21), with an aspect of 1.486.
