Lane count
==========

The first synthesis of the full RTL (commit 3fb5064, synthesis at ss 1.60 V
100 C with the registers kept by name) gave 40,262 cells at LANES = 42, of
which the correlator array is 13,364. A lane inside the array synthesizes to
about 260 cells, so each step of two lanes adds about 520.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - source
   * - 42
     - 40,262
     - first synthesis
   * - 44
     - about 40,800
     - estimate from the lane size
   * - 46
     - about 41,300
     - estimate
   * - 48
     - about 41,800
     - estimate

LANES stays at 42, the allowed value nearest 38,000 cells. Values below 42
would search one antenna at a time, which the specification does not allow
(review findings DR-3 and R3-11). The count is 6% over the planned 38,000
and well under the sign-off ceiling of 76,000.
