Placement density
=================

The cells take only about a fifth of the band and channels, so the density
that global placement aims at decides how tightly they gather. At the first
setting of 0.60 the placer packed the AXI register file, the TDD pattern and
the frame tracker into a dense patch beside the east pins, and global routing
(run 4) ended with overflow there, away from the channel mouths::

    Total          2080823        328396           15.78%             3 /  4 / 204
    [INFO GRT-9011] Tightest area (2249.4, 1062.6) (2277.0, 1090.2) um: 104% of what detailed routing can fill

Lowering the aim spreads that patch. At 0.45 (run 5) the overflow fell to 22
tracks, and at 0.40 (run 6) to one track on one gcell edge at (2284, 1139) um,
with the tightest area at 93%. Wire length grew by 16% from 0.60 to 0.40, but
setup slack at global route improved, since the patch had also crowded the
repair buffers. The flow keeps 0.40.

.. list-table::
   :header-rows: 1

   * - Run
     - Density
     - HPWL (um)
     - Overflow (tracks)
     - Tightest area
     - core_clk WNS at global route (ns)
     - Hold cells
   * - 4
     - 0.60
     - 1,681,978
     - 204
     - 104%
     - +0.25
     - 210
   * - 5
     - 0.45
     - 1,912,790
     - 22
     - below 100%
     - +0.58
     - 238
   * - 6
     - 0.40
     - 1,954,135
     - 1
     - 93%
     - +0.55
     - 262

Antenna repair after global routing left two nets over the ratio, which
detailed routing has to cure. Nothing here is extracted, so the slack figures
are estimates, and those that cross an SRAM rest on its typical model.
