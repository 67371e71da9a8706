Clock tree insertion delay
==========================

The specification allows core_clk 3.5 ns of insertion delay at ss. Sign-off
measured 3.49 ns on run 9, and the next change to the placement, inclusive
read-capture regions, gave a tree that the builder itself put at 3.53 ns
before routing. The tree builder splits core_clk two ways at every level, so
about 11,300 registers across a band 2.7 mm wide take eight clkbuf_16
levels of about 0.43 ns each at ss, and the result moved by 0.2 ns with small
changes of the placement::

    0.246    0.246 ^ core_clk (in)
    0.478    0.723 ^ clkbuf_0_core_clk/X (sky130_fd_sc_hd__clkbuf_16)
    0.385    1.108 ^ clkbuf_1_0_0_core_clk/X (sky130_fd_sc_hd__clkbuf_16)
    ...
    0.414    3.776 ^ clkbuf_leaf_71_core_clk/X (sky130_fd_sc_hd__clkbuf_16)

We tried a trunk of our own: a root buffer where the clock enters the band,
a buffer for each half and a tap for each eighth of the registers, with the
builder's trees below the taps and buffers to balance them. Its long trunk
nets were slow and the trees below the taps differed by up to 1 ns, so the
mean arrival rose to 5.08 ns and hold repair took 2,183 cells. It was
dropped.

The first 0.25 ns of every path was the outside driver. Both SDCs drove
every input with buf_4, clock ports included, although the chip's clock
generator drives them through a clock buffer. With clkbuf_8 on the three
clock ports (drive 8, the specification's limit) the root sees a sharper edge
and the whole tree comes earlier.

.. list-table::
   :header-rows: 1

   * - Tree
     - Builder's range at ss (ns)
     - Sign-off latency (ns)
     - Sign-off skew (ns)
   * - run 9, fenced regions, buf_4 at the clock port
     - 3.27 to 3.34
     - 3.49
     - 0.22
   * - inclusive regions, buf_4 at the clock port
     - 3.37 to 3.53
     - not run
     - not run
   * - own trunk with balanced taps
     - mean 5.08
     - not run
     - not run
   * - run 10, inclusive regions, clkbuf_8 at the clock port
     - 3.05 to 3.30
     - 3.39
     - 0.31

The project's clock-target check agrees on the routed database of run 10
(core_clk insertion 3.40 ns at ss, unscheduled skew 0.33 ns, SRAM group
+0.16 ns and cfg group +0.18 ns against their planned 0 at ss, within the
0.2 ns tolerance). On the database right after the tree, timed with
placement wires, it reads 3.83 ns and an SRAM offset of +0.33 ns, so that
stage fails the check although the routed layout passes.

The margin of 0.1 ns is still small. Any later change to the placement can
move the tree by a tenth of a nanosecond either way, so the insertion delay
has to be read again after every run that reaches the clock tree.
