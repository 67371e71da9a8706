Runs
====

Every run is of the full RTL. Setup figures are at ss 1.60 V 100 C with ideal
clocks and placement parasitics, and hold is the worst over ss and ff. The
SRAMs are timed with their typical model at every corner, so every figure that
crosses a macro is an estimate. Nothing has been routed yet, so the DRC column
is empty.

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
     - not recorded
     - not routed
     - 2,382,271
   * - 2 (:doc:`first_placement`)
     - detailed placement
     - +0.58 / -4.01 / +16.06
     - -253.4
     - +0.083
     - not recorded
     - not routed
     - 2,377,957
   * - 3 (:doc:`first_placement`)
     - detailed placement
     - +0.94 / +5.44 / +15.90
     - 0.0
     - +0.085
     - 0.093
     - not routed
     - 2,381,762

Area is that of all cells and macros after detailed placement. The core is
2,685.94 x 1,808.80 um (4.858 mm2) from run 3 on.
