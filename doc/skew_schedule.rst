Skew schedule
=============

The schedule is fixed before clock tree synthesis. Every group is planned at
zero offset, because placed timing has shown no path that needs useful skew,
and a buffered offset shrinks by about half from ss to ff, which would put it
outside the 0.2 ns tolerance at one corner or the other.

An offset is the group's mean clock latency minus the mean latency of the
unscheduled core_clk flops, at the same corner.

.. list-table::
   :header-rows: 1

   * - group
     - members
     - offset at ss (ns)
     - offset at ff (ns)
     - reason
   * - sram
     - ``clk0`` of the seven macros
     - 0
     - 0
     - Reads have about 4.9 ns of slack with the capture registers next to the
       pins, and an early branch to the far macros would push every flop later
       against the 3.5 ns insertion cap.
   * - fe_out
     - the eight ``fe_ctrl`` output registers
     - 0
     - 0
     - The 5.2 ns output budget counts from the mean arrival, and the
       front-end controller's flops are balanced to it.
   * - cfg
     - every cfg_clk register
     - 0
     - 0
     - The 2:1 paths between core_clk and cfg_clk are timed as ordinary
       single-cycle paths, so both trees end at the same mean latency.

Clock gates
-----------

Release 1.1 stops the clock where nothing changes (:doc:`power`). The gates
change where the tree ends but not the plan above, because every gate copy
is a leaf cell of the tree like a leaf buffer, at the same depth as the
leaf buffers of the free registers (see Tree top below).

.. list-table::
   :header-rows: 1

   * - gates
     - where they sit
     - planned offset
   * - seven SRAM gates, one in each wrapper
     - the last cell ahead of the macro's ``clk0``, which is its only load.
       The tree stage moves it beside the pin, and its clock pin is a leaf
       cell of the core_clk tree.
     - the sram group stays at 0. The gate's delay of about 0.4 ns at ss is
       taken from the branch above it, and a read still has half a period to
       reach its capture register.
   * - the engine, FFT, SSS search and PBCH gates, the configuration
       registers' gate on cfg_clk, and the 43 correlator gates
     - copied before the tree is built, once for each group of at most 8 or
       10 registers within 100 um, so that each copy drives its registers
       as a leaf cell. The copies share the gate's clock, enable and test
       enable. After the tree, a copy whose output is slower than 0.21 ns at
       ss is split once more between its registers.
     - none: their registers are unscheduled and count for the skew. The
       cfg group stays at 0.

One gate in front of a whole unit would put four or five buffer levels
behind it. The tree builder then holds every other branch back to match. A
trial layout of the gated RTL with the tree builder's own copies of the lane
gates read 4.44 ns of insertion delay and 0.73 ns of skew at ss
(Clock gating and the tree). With copies of at most 24 registers, release
1.1's tree ended about as early as release 1.0's.

The enables are timed by the gate cells' own setup and hold checks, in both
modes at ss and ff. The unit gates take their enables from their own state
registers, from registered start and request pulses of the neighbouring
units, and from the engine's registered ``peak_valid``. The SRAM gates take
the registered chip select and its copy one cycle later. Two enables come
from elsewhere. The soft-bit read request ``sb_rd_req`` comes from a cfg_clk
command through the 2:1 boundary, which is timed as a single-cycle core_clk
path, and the configuration gate's ``write_accept`` comes from the AXI ports
within their input budget on the 26 ns cfg_clk period. The sign-off's
``slack`` check covers these gating checks with every other path.

Tree top
--------

core_clk and cfg_clk get trees that the tree stage builds itself, and
rx_clk keeps the tree builder's. On release 1.3's layout the builder's
trunk split the clock two or three ways at each level, and every path held
seven cells of about 0.45 ns each at ss, whatever its length (Clock tree
insertion delay, Where run 34's insertion delay goes). The tree below has
six cells on every path, and four of them are inverters, which take 0.25
to 0.5 ns each at ss by level against a clkbuf_16's 0.45 ns on the same load.

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - placement
   * - roots
     - two ``buf_16``, one for each half of the leaf cells
     - on the first row above the pin's gap between the FFT buffers, so that
       the chip's driver drives only the 470 um through the gap
   * - trunk
     - four levels of ``clkinv_16``, each splitting its leaf cells four ways
       by place, down to taps of at most 16 leaf cells
     - each cell at the mean place of the cells it drives. A cut lies
       halfway between the median and the middle of the span, which loads
       the sparse east of the core less than the median alone
   * - gate copies
     - ``sdlclkp_4``, one for each group of at most 8 or 10 registers
       within 100 um, driving its registers itself
     - among its registers. Each SRAM gate beside its ``clk0``
   * - leaves
     - the free registers under ``clkbuf_8`` (at most 12 registers) or
       ``clkbuf_16`` (up to 24 or 32) within 150 um
     - among its registers

The four inverters restore the clock's polarity. Where a trunk needs an odd
count of inverter levels, as cfg_clk's 142 leaf cells do with three, its
taps are clkbuf_16 instead. Every clock net is routed on met3 and met4, and
the nets of the roots and of the first two inverter levels at twice the
spacing, as the builder's upper levels were. A leaf cell whose output is
slower than 0.21 ns at ss on placement wires is split once more between its
registers. The tree stage builds one tree for each pair of copy size (8 or
10) and leaf size (24 or 32) and keeps the earliest, which on run 34's
placement changed the result by at most 0.07 ns.

The insertion delay is budgeted per part for the worst pin at ss, with the
constraints' 5% derate as the clock check reads it:

.. list-table::
   :header-rows: 1

   * - part
     - budget (ns)
     - run 34's placement, tree stage, worst path (ns)
     - same, mean over core_clk (ns)
   * - root: the chip's driver, the pin's wire and a root buffer
     - 0.80
     - 0.753
     - 0.736
   * - trunk: four inverter levels
     - 1.65
     - 1.575
     - 1.516
   * - leaf cell: a gate copy or leaf buffer and its wire to the pin
     - 0.50
     - 0.469
     - 0.402
   * - routing, balance and the next placement
     - 0.25
     - not routed
     - not routed
   * - total, against the aim of 3.2 ns
     - 3.20
     - 2.797
     - 2.655

The root's 0.80 ns is 0.25 ns for the chip's clkbuf_8 driving the gap's wire
and two buf_16 inputs, 0.5 ns for a buf_16 driving about 1,100 um and
one clkinv_16 input (about 0.2 pF), and 0.05 ns to spare. The four trunk levels drive about
1,200, 600, 340 and 200 um with four clkinv_16 inputs of 38 fF each, or
with the taps' leaf cells, and take about 0.5, 0.45, 0.35 and 0.25 ns. A
gate copy with ten registers takes about 0.45 ns. Routing added 0.035 ns
to release 1.3's tree, and the four trees of one placement differ by
0.07 ns. A second placement of the same netlist gave 2.791 ns. The
remainder of the 0.25 ns is for a placement whose registers lie wider
apart. At the tree stage this tree reads 0.42 ns of skew at ss
and 0.18 ns at ff against release 1.3's 0.26 and 0.10 ns, because the trunk
is balanced by place and not by delay. Every group lands within 0.09 ns of
its offset at ss. At ff the sram and fe_out groups land within 0.06 ns, and
cfg at -0.13 ns.

Limits
------

.. list-table::
   :header-rows: 1

   * - quantity
     - limit
   * - core_clk insertion delay at ss, offsets included
     - 3.5 ns
   * - skew among unscheduled core_clk flops
     - 0.6 ns
   * - each group's routed offset against the plan, at ss and at ff
     - 0.2 ns

Routed result
-------------

The project's clock check (``make clock-check``) measures the routed layout
on the SPEF of ``make views``, which OpenROAD extracts from the routed DEF
exactly as the sign-off does. The layout tool's own extraction reads
different figures: on run 11 it gave 3.296 ns of insertion delay where the
sign-off's parasitics give 3.598 ns, so only the latter are used here. Run
12 is release 1.0 (``runs/closure.rst``) and run 24 release 1.1
(``runs/clock_gating.rst``).

.. list-table::
   :header-rows: 1

   * - group
     - planned (ns)
     - run 12 at ss (ns)
     - run 12 at ff (ns)
     - run 24 at ss (ns)
     - run 24 at ff (ns)
   * - sram
     - 0
     - +0.028
     - +0.023
     - -0.009
     - -0.014
   * - fe_out
     - 0
     - +0.037
     - +0.022
     - -0.009
     - +0.013
   * - cfg
     - 0
     - -0.037
     - -0.030
     - +0.036
     - -0.035

Every group of run 24 lands within 0.04 ns of its plan at both corners,
inside the project's aim of 0.1 ns. The skew among unscheduled flops is
0.45 ns at ss and 0.17 ns at ff (0.24 and 0.09 ns in run 12), and hold
buffers take 0.30% of the cell area. The SRAM group lands on its plan
although each ``clk0`` now passes a gate.

Where the latency comes from
----------------------------

``scripts/clock_latency.tcl`` follows every core_clk clock pin back to the
port and splits its late arrival at ss into four parts: the root (port to
the output of the tree's first buffer), the trunk (the next two levels), the
branches (on to the input of the last cell) and the leaf (the last cell and
its wire to the pin).

.. list-table::
   :header-rows: 1

   * - part
     - run 11 mean (ns)
     - run 11 worst path (ns)
     - run 12 mean (ns)
     - run 12 worst path (ns)
   * - root
     - 0.918
     - 0.918
     - 0.830
     - 0.830
   * - trunk
     - 0.915
     - 0.897
     - 0.911
     - 0.927
   * - branches
     - 1.069
     - 1.131
     - 1.040
     - 1.232
   * - leaf
     - 0.371
     - 0.651
     - 0.376
     - 0.334
   * - total
     - 3.273
     - 3.598
     - 3.156
     - 3.324

Run 11's worst pin was ``u_ring.u_bank2.u_sram/clk1``. Port 1 of every SRAM
is never enabled, yet its clock pin lies across the macro from port 0, so
the macro's own clock buffer drove about 1 mm of wire around it. The port 1
clocks are now tied low. Each macro's clk0 joins the leaf of its capture
register nearest to the pin, which puts the SRAM group on its flops' own
arrival. The cfg balance buffers are counted on placement estimates, which
put the core tree about 0.2 ns later than the extracted layout, so the ECO
stage reads the routed layout's SPEF, takes out the balance buffers that
overshoot and reroutes the one net that changes.

Insertion delay
---------------

Release 1.1's insertion delay at ss is 3.350 ns (run 24), inside the
specification's 3.5 ns but over the project's aim of 3.2 ns, as release
1.0's 3.324 ns was. Its worst path runs through five levels of clkbuf_16, a
copy of the FFT's gate and a buffer behind it to the butterfly:

.. list-table::
   :header-rows: 1

   * - part
     - run 12 mean (ns)
     - run 12 worst path (ns)
     - run 24 mean (ns)
     - run 24 worst path (ns)
   * - root
     - 0.830
     - 0.830
     - 0.685
     - 0.685
   * - trunk
     - 0.911
     - 0.927
     - 0.850
     - 0.813
   * - branches
     - 1.040
     - 1.232
     - 1.283
     - 1.490
   * - leaf
     - 0.376
     - 0.334
     - 0.355
     - 0.362
   * - total
     - 3.156
     - 3.324
     - 3.174
     - 3.350

Three changes keep the gates from making the tree later. Each gate copy
drives at most 24 registers within 100 um and stands in place of a leaf
buffer. Leaves of clkbuf_8 or clkbuf_16 by load gather up to 40 sinks over
200 um. The root buffer stands on the first row above the pin's gap between
the FFT buffers, so the chip's clock driver drives only the wire through
the gap, which took 0.15 ns off the root against run 12. The branches still
carry the gates' delay. The same settings on the wider outline of run 19
gave 3.188 ns, and on run 22's placement 3.607 ns, because the tree builder's
result moves with small changes of placement (``runs/clock_gating.rst``).

Release 1.0's insertion delay was 3.324 ns at ss, over the aim, with its
worst path through a lane's accumulator gate (``sdlclkp_4``, 0.41 ns) and
the two levels behind it. Three attempts at the root and trunk missed then:

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - a clkbuf_16 at the core_clk pin, to drive the 0.9 mm to the tree's
       root
     - the gap between the FFT buffers has no rows, so the buffer was
       legalized 450 um from the pin and the root became 17 ps later
   * - the tree builder's options: a slew aim of 250 ps with clusters of 64,
       buffer distances of 500 and 1,000 um, no timing, a load ratio of 1.0
     - every tree was deeper and later at CTS (2.94 to 3.52 ns against 2.89
       to 3.04 ns for the settings kept)
   * - double spacing on the root wire
     - the insertion delay rose from 3.244 to 3.280 ns

Release 1.3
-----------

Release 1.3 is a fresh layout of the same floorplan with spare groups, and
the first of its runs with spares whose clock targets were checked (run 32)
read 3.600 ns of core_clk
insertion at ss, over the specification's 3.5 ns. Its tree has the same
shape as release 1.1's: the moved root buffer, five levels of clkbuf_16 to
the leaves, then a gate copy and a clkbuf_16 behind it, or a leaf buffer
and a second one behind it for the free registers, so that both kinds of
branch hold the same number of cells. What moves from run to run is how
many trunk levels the tree builder puts in and how it pads the shorter
branches, and with it the whole tree by 0.2 to 0.4 ns.

Built again on one placement, with only the sizes of the gate copies and
of the leaves changed, the tree came out as follows (tree stage after its
repairs, placement wires, ss; the latest register is the latest core_clk
clock pin):

.. list-table::
   :header-rows: 1

   * - copies of at most
     - leaves of at most
     - placement
     - core_clk mean latency
     - latest register
   * - 12 sinks
     - 40 sinks
     - run 32
     - 3.722 ns
     - not read
   * - 18 sinks
     - 40 sinks
     - run 32
     - 3.812 ns
     - not read
   * - 24 sinks (release 1.1)
     - 40 sinks
     - run 32
     - 3.486 ns
     - 3.626 ns
   * - 32 sinks
     - 40 sinks
     - run 32
     - 3.322 ns
     - 3.462 ns
   * - 40 sinks
     - 40 sinks
     - run 32
     - 3.470 ns
     - 3.780 ns
   * - 24 sinks
     - 30 sinks
     - run 33
     - 3.250 ns
     - 3.387 ns
   * - 32 sinks
     - 30 sinks
     - run 33
     - 3.737 ns
     - 3.877 ns
   * - 40 sinks
     - 30 sinks
     - run 33
     - 3.346 ns
     - 3.439 ns

Runs 32 and 33 share their placement. The latency follows no steady trend
with either size, and the latest register moves by half a nanosecond over
six trees of one placement, so no one pair is best for every placement.
Run 33 kept the best of the first three, copies of 32 sinks, and read
3.519 ns at ss once routed, still over the limit. The tree stage therefore
builds a tree for each of the six pairs of copy size (24, 32 or 40 sinks)
and leaf size (40 or 30 sinks), one after the other on the same placement,
and keeps the one whose latest core_clk register is the earliest. Three
more changes were tried on run 32's placement and not kept: a
``-max_skew`` of 0.45 ns in place of 0.3 ns gave the same tree,
``-no_insertion_delay`` gave a mean latency of 3.885 ns, and removing the
buffer behind each gate copy after the tree, so that the copy drives its
registers, left gates too weak for their loads (latest register 3.822 ns
at 24 sinks after the slew repair had split 488 copies again).
``repair_clock_tree`` on a built tree changed nothing.

The one attempt at the project's 3.2 ns aim in release 1.3 was a change
that the earlier attempts had not made: building no tree behind the gate
copies, so that each copy drives its registers with no buffer behind it
(``runs/spares.rst``, clock tree trial). The tree builder then added a
trunk level instead, and the tree came out 0.22 ns later on average.

The next layout takes the tree under Tree top above, which read 2.797 ns
at the tree stage on run 34's placement, against 3.388 ns for release 1.3's
own tree there.
