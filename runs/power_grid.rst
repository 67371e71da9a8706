Power grid over the macros
==========================

The grid of the plan has met4 straps over the band and channels, met5 straps
across the whole core, via4 from met5 to each SRAM's met4 supply rails, and a
met5 ring on all four sides that carries the block's supply pins. Three tries
of the grid generator's own forms failed before the script took the met5
straps over the macros itself.

With the kit platform's macro grids (a halo of 2 um and a met4 to met5
connection), the generator cut every core strap at the macros and added one
strap per net and macro to reach the core. For the two ring banks flush with
the west edge the added strap ran east into the channel and ended beside a
met4 strap, where no via fit::

    [WARNING PDN-0110] No via inserted between met4 and met5 at (735.2000, 160.7000) - (735.9000, 162.3000) on VPWR
    [ERROR PDN-0233] Failed to generate full power grid.

A macro grid of its own for each SRAM with met5 straps in phase with the core
straps left a gap of 3.4 um at each macro edge, so all seven macros were cut
off. A met5 ring with the met5 straps run out to it made every strap of the
outer net cross the inner ring, and the generator removed all but two rows of
straps.

The script now builds the core grid without macro grids and without running
met5 out to the ring. It then draws met5 over each macro and its channels on
the core straps' own tracks, with a via4 at every crossing of a supply rail of
the same net, and runs the inner ring's net (VPWR) out to the west and east
ring sides. VGND reaches the ring through met4 on the north and south sides.
Both nets pass the connectivity check in the floorplan stage and in the
floorplan check.

.. list-table::
   :header-rows: 1

   * - Form
     - Result
   * - platform macro grids
     - bank 0 and bank 1 cut off on VPWR, PDN-0233
   * - own macro grids with met5
     - all seven macros cut off
   * - met5 straps to the met5 ring
     - all but two rows of met5 straps removed
   * - met5 drawn over the macros by the script
     - one connected grid on each net

Not yet checked: the static drop at the workload's power with 6 mW per SRAM.
VGND is fed only from the north and south ring sides, which the drop analysis
has to show is enough.
