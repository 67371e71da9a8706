Repair margin
=============

Run 10 passed sign-off's timing groups once, but the rebuild that dropped
the placement regions at hand-off moved repair's choices a little, and the
electrical group then failed on one SRAM data pin::

    fail slew/func/ss_100C_1v60: 1 pins over; worst u_fft.u_buf0.u_sram/din0[22] 0.7532 ns (at most 0.75)

Repair had worked to the limit on placement and global-route estimates,
which read a few picoseconds under sign-off's extraction. Both repair_design
calls now keep a tenth of every slew and capacitance limit in hand. Run 11
passes every timing group and the placement check, and its tree also came
out earlier.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 11
   * - pins over the slew limit at ss
     - 1
     - 0
   * - setup slack (ns)
     - +0.93
     - +0.93
   * - hold slack (ns)
     - +0.098
     - +0.105
   * - core_clk latency at sign-off (ns)
     - 3.39
     - 3.23
   * - clock skew (ns)
     - 0.31
     - 0.26
   * - global-route overflow (tracks)
     - 2
     - 6

KLayout's DRC and LVS in sign-off passed on the GDS of run 10 (49 minutes for
DRC, 26 for LVS), with the SRAMs as black boxes and density not checked. They
were not repeated on run 11, whose changes are buffer sizes and places only.
The bench, coverage, mutants, gate simulation, power and static drop groups
were not run here.
