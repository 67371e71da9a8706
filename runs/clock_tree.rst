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

Where run 34's insertion delay goes
-----------------------------------

Release 1.3 (run 34, kept by release 1.4) reads 3.423 ns of core_clk
insertion at ss on its worst pin against the specification's 3.5 ns and the
project's aim of 3.2 ns. ``make clock-insertion`` follows every clock pin of
core_clk, the SRAMs' ``clk0`` included, and of cfg_clk back to its port and
splits the late rising arrival at ss into four parts:

- root: the chip's clock driver, the pin's wire through the gap and the
  first cell;
- trunk: every level between the root and the clock gate, or on a free
  register's path between the root and the last cell;
- gate: the clock gate copy with the wire into it;
- leaf: whatever follows the gate, or on a free path the last cell, down to
  the pin.

It reads what the clock check reads, here run 34's ``final.odb`` and the
views' SPEF at ss, which OpenROAD extracts from the routed DEF with the
kit's maximum RC rules. That SPEF is the file that sign-off extracts
(``parasitics/ss_100C_1v60.spef``) but for its date line, and the report
gives the same figures on both. The arrivals carry the constraints' 5% late
derate, as the clock check's do, so the mean of 3.293 ns is sign-off's
3.136 ns times 1.05.

.. list-table::
   :header-rows: 1

   * - run 34, routed, ss
     - pins
     - root (ns)
     - trunk (ns)
     - gate (ns)
     - leaf (ns)
     - total (ns)
     - offset (ns)
   * - worst pin, ``u_fft.u_butterfly.weight0[7]``
     - 1
     - 0.696
     - 2.267
     - 0.459
     - 0.001
     - 3.423
     -
   * - core_clk, every pin
     - 11,316
     - 0.696
     - 1.997
     - 0.263
     - 0.337
     - 3.293
     -
   * - behind a gate copy
     - 7,772
     - 0.696
     - 1.905
     - 0.383
     - 0.314
     - 3.298
     -
   * - free registers
     - 3,544
     - 0.696
     - 2.199
     - 0
     - 0.389
     - 3.283
     -
   * - unscheduled flops (the reference)
     - 11,301
     - 0.696
     - 1.997
     - 0.263
     - 0.337
     - 3.293
     - 0
   * - sram
     - 7
     - 0.696
     - 2.237
     - 0.397
     - 0
     - 3.330
     - +0.037
   * - fe_out
     - 8
     - 0.696
     - 2.236
     - 0
     - 0.388
     - 3.320
     - +0.027
   * - cfg (from cfg_clk's port)
     - 962
     - 0.253
     - 2.316
     - 0.382
     - 0.300
     - 3.251
     - -0.042

The worst pin and the offsets are the clock check's (3.423 ns, sram
+0.037, fe_out +0.027 and cfg -0.042 ns). The worst path, with each cell's
input wire, its own delay, the arrival at its output and the wire it
drives::

    clock-insertion:   clkbuf_0_core_clk                        clkbuf_16    ( 1258.6,   454.2) wire in 0.177 cell 0.519 out  0.696  fanout   2  1209 um routed
    clock-insertion:   clkbuf_1_0_0_core_clk                    clkbuf_16    (  901.6,   943.8) wire in 0.031 cell 0.493 out  1.220  fanout   3  620 um routed
    clock-insertion:   clkbuf_2_2_0_core_clk                    clkbuf_16    ( 1328.0,   924.8) wire in 0.011 cell 0.442 out  1.672  fanout   3  659 um routed
    clock-insertion:   clkbuf_4_7__f_core_clk                   clkbuf_16    ( 1281.1,   685.4) wire in 0.006 cell 0.420 out  2.099  fanout   3  585 um routed
    clock-insertion:   clkbuf_5_5__f_core_clk                   clkbuf_16    ( 1494.1,   807.8) wire in 0.007 cell 0.389 out  2.494  fanout   2  515 um routed
    clock-insertion:   clkbuf_leaf_48_core_clk                  clkbuf_16    ( 1604.0,   636.5) wire in 0.005 cell 0.464 out  2.963  fanout  10  846 um routed
    clock-insertion:   u_fft.u_clock_gate.u_gate.u_icg_copy28   sdlclkp_4    ( 1656.9,   622.9) wire in 0.013 cell 0.445 out  3.422  fanout   6  57 um routed
    clock-insertion:   u_fft.u_butterfly.weight0[7]$_DFF_P_/CLK pin                                      wire in 0.001            3.423

Every path holds seven cells, and each costs 0.39 to 0.52 ns. The root
takes 0.70 ns, of which 0.18 ns is the chip's driver with the 468 um through
the gap and 0.52 ns the root buffer, which drives 1,209 um to the two
buffers of the first level. The upper trunk levels drive two to four
buffers each, over 400 to 900 um. At the bottom, a register behind a gate copy
pays the copy (0.38 ns on average, most copies sized down to sdlclkp_1 by
the tree builder) and the clkbuf_16 that the builder put behind it
(0.31 ns). A free register pays its leaf buffer (0.39 ns) and one more trunk
level, so that both kinds of branch hold the same count of cells.

Distance does not set the figure. Sorted by their distance from the root
into tenths, the registers arrive at 3.29 to 3.31 ns on average in every
tenth, the farthest (``u_tdd``, 2,080 um away) at 3.31 ns. The worst pin
lies 560 um from the root, and its path runs up to the middle of the core
and back over 3,600 um of trunk wire, because the builder delays the near
branches to balance them with the far ones. The 0.13 ns between the mean
and the worst pin is the error of that balance. The insertion delay is
therefore the depth of seven cells at about 0.45 ns each, and an earlier
tree needs fewer or faster levels rather than shorter wires.

Tree top on run 34's placement
------------------------------

The tree stage was run on a copy of run 34's ``detailed.odb`` in a build of
its own, with four threads and one tree at a time, and nothing was routed.
Each tree was judged by the clock check (``scripts/clock_targets.tcl``) on
the stage's database at ss and at ff. That database has no wires and no
global routes, so the check times it on OpenROAD's placement estimate,
with the clock wires priced on met3 and met4. Release 1.3's kept tree (gate
copies of 24, leaves of 30), built again this way, reads 3.388 ns there
against 3.423 ns routed. Clock pin slew is the worst register clock pin at
tt on the same estimate, read by ``make clock-insertion``.

Three ways of building the top were tried. The first two failed.

#. The tree builder with ``clkinv_16`` as its tree cell and inverters in its
   cell list. An inverter of that size takes about 0.3 ns at ss on a load
   where a clkbuf_16 takes 0.45 ns, because a buffer is two stages. The
   builder used them as pairs with a fanout of one to pad short branches,
   so a path held 14 cells on average and the tree came out 0.4 ns later.
#. A trunk of our own, of clkbuf_16. The free registers go under leaf
   buffers of their own (up to 24 within 100 um), every gate copy (up to 10
   registers within 60 um) drives its registers itself, and these leaf
   cells are split by place between the root's two halves and then four
   ways at each level. Each path then holds six cells instead of seven, but
   a clkbuf_16 with four loads over 300 to 1,200 um costs as much as the
   builder's levels, and the tree came out 0.08 ns later than release 1.3's.
   Trunks that mixed clkbuf_16 and clkinv_16 levels read 3.41 ns, and one
   with clkinv_8 on its first level 3.35 ns.
#. The same trunk of ``clkinv_16`` below a ``buf_16`` root (``buf_16`` has
   the lower intrinsic delay of the two). This is 0.39 ns earlier than
   release 1.3's tree. With two root buffers above the pin, one for each
   half, it is 0.59 ns earlier, and that tree is kept.

.. list-table::
   :header-rows: 1

   * - tree stage, run 34's placement
     - insertion at ss (ns)
     - mean at ss (ns)
     - skew ss / ff (ns)
     - sram ss / ff (ns)
     - fe_out ss / ff (ns)
     - cfg ss / ff (ns)
     - clock pin slew at tt (ps)
     - buffers and inverters / gate copies on core_clk
     - hold cells
   * - release 1.3's tree, rebuilt
     - 3.388
     - 3.250
     - 0.256 / 0.095
     - +0.051 / +0.011
     - -0.016 / +0.009
     - -0.072 / -0.114
     - 131.6
     - 748 / 510
     - 152 (0.19%)
   * - 1, builder with clkinv_16
     - 3.796
     - 3.645
     - 0.417 / 0.165
     - -0.071 / -0.026
     - -0.045 / +0.006
     - +0.143 / -0.094
     - 132.7
     - 913 / 510
     - 189 (0.26%)
   * - 2, own trunk of clkbuf_16
     - 3.469
     - 3.333
     - 0.425 / 0.160
     - -0.091 / -0.051
     - -0.050 / -0.002
     - -0.007 / -0.068
     - 121.5
     - 565 / 995
     - 152 (0.19%)
   * - 3, own trunk of clkinv_16, one root
     - 3.000
     - 2.889
     - 0.358 / 0.151
     - -0.079 / -0.048
     - -0.016 / +0.019
     - -0.032 / -0.115
     - 140.0
     - 410 / 966
     - 130 (0.17%)
   * - 3, two roots (kept)
     - 2.797
     - 2.655
     - 0.422 / 0.178
     - -0.084 / -0.051
     - +0.016 / +0.032
     - -0.086 / -0.130
     - 140.0
     - 411 / 966
     - 137 (0.15%)

Before the three, the trial of release 1.3 was repeated on this placement,
with ``-clk_nets`` naming the three ports' nets so that the builder builds
nothing behind the gate copies. It read 4.035 ns, and its trunk still took
six levels to reach 68 buffers, so the builder's trunk, not the copies, sets
the depth.

Within the third way these changes were measured. Each row adds its change
to the row above, except where it says instead (insertion and skew at ss):

.. list-table::
   :header-rows: 1

   * - change
     - insertion (ns)
     - skew (ns)
   * - one clkbuf_16 root, leaf cells halved at the median, gate copies of
       10 within 60 um, leaf buffers of 24 within 100 um, taps of up to 8
       leaf cells, which took a sixth level whose taps had to be clkbuf_16
       for the polarity
     - 3.358
     - 0.490
   * - taps of up to 16 leaf cells, five levels
     - 3.055
     - 0.424
   * - buf_16 root
     - 3.012
     - 0.424
   * - cut halfway between the median and the middle of the span
     - 3.017
     - 0.364
   * - instead, cut at the middle of the span
     - 3.159 (fe_out -0.244 at ss)
     - 0.485
   * - gate copies within 100 um
     - 3.016
     - 0.361
   * - leaf buffers of 32 within 150 um
     - 3.001
     - 0.351
   * - strongest leaf buffers split again for slew (the third way above)
     - 3.000
     - 0.358
   * - two roots (kept)
     - 2.797
     - 0.422
   * - instead, four roots
     - 2.684
     - 0.578 (fe_out +0.133 at ss)
   * - instead, the two roots' cut at the middle of the span
     - 2.828
     - 0.448

Four roots were not kept, because the skew came within 0.02 ns of the
0.6 ns limit. The stage still builds one tree for each pair of gate copy
size (8 or 10 registers) and leaf size (24 or 32) and keeps the earliest.
On run 34's placement the four trees read 2.827, 2.814, 2.863 and 2.798 ns,
within 0.07 ns, where release 1.3's six trees spread over 3.387 to
3.877 ns. The kept tree's worst path::

    clock-insertion:   clktrunk_0_171_core_clk                  buf_16       ( 1258.1,   457.0) wire in 0.252 cell 0.501 out  0.753  fanout   1  1092 um box
    clock-insertion:   clktrunk_1_170_core_clk                  clkinv_16    ( 1915.4,   892.2) wire in 0.028 cell 0.502 out  1.283  fanout   4  1196 um box
    clock-insertion:   clktrunk_2_106_core_clk                  clkinv_16    ( 1605.4,   690.9) wire in 0.018 cell 0.437 out  1.738  fanout   4  597 um box
    clock-insertion:   clktrunk_3_100_core_clk                  clkinv_16    ( 1768.2,   573.9) wire in 0.010 cell 0.337 out  2.085  fanout   4  338 um box
    clock-insertion:   clktrunk_4_99_core_clk                   clkinv_16    ( 1856.1,   625.6) wire in 0.006 cell 0.237 out  2.328  fanout  13  208 um box
    clock-insertion:   u_pbch.u_clock_gate.u_gate.u_icg_copy5   sdlclkp_4    ( 1876.8,   579.4) wire in 0.003 cell 0.466 out  2.796  fanout   8  106 um box
    clock-insertion:   u_pbch.x_re[5]$_DFFE_PP_/CLK             pin                                      wire in 0.001            2.797

The two upper inverter levels still carry 1,200 um and 600 um of wire with
four clkinv_16 inputs of 38 fF each, and cost 0.50 and 0.44 ns. They and
the root are what limits the tree now. The skew rose from 0.26 to 0.42 ns
at ss, since the geometric trunk has no delay balancing. The east root
drives a longer wire than the west one, and its taps come about 0.1 ns
later. Slowing the early taps after the roots were placed (clkinv_8 in
place of clkinv_16 where a tap was 0.06 or 0.1 ns ahead of the latest)
raised the skew to 0.47 and 0.48 ns and was dropped. Hold repair still took
fewer cells than with release 1.3's tree.

A second placement
------------------

To see whether the new tree moves with the placement as the builder's does,
run 34's netlist was placed once more from its ``scan.odb`` with another
seed of the global placer, and then stitched and legalized by the flow's
own stages. Half the cells moved by more than 16 um and a tenth by more
than 210 um. Both tree stages were run on it, release 1.3's with its six
trees and the new one with its four:

.. list-table::
   :header-rows: 1

   * - tree stage, second placement
     - trees built (ns, latest register)
     - insertion at ss (ns)
     - skew ss / ff (ns)
     - sram ss / ff (ns)
     - fe_out ss / ff (ns)
     - cfg ss / ff (ns)
     - clock pin slew at tt (ps)
     - hold cells
   * - release 1.3's tree stage
     - 3.342 to 3.943
     - 3.350
     - 0.281 / 0.113
     - +0.011 / +0.003
     - 0.000 / +0.008
     - -0.054 / -0.092
     - 128.3
     - 0.19%
   * - the new tree stage
     - 2.796 to 2.845
     - 2.791
     - 0.445 / 0.207
     - -0.053 / -0.036
     - +0.031 / +0.038
     - +0.115 / -0.061
     - 140.1
     - 0.13%

The new tree reads within 0.01 ns of its figure on run 34's placement, and
its four trees lie within 0.05 ns of each other, where the builder's six
spread over 0.6 ns. The cfg group lands 0.115 ns late at ss here, outside
the aim of 0.1 ns and inside the limit. That group is set by the cfg_clk
balance buffers, whose step is about 0.19 ns at ss.

What was not checked
--------------------

Nothing of these trees was routed. Release 1.3's tree read 0.035 ns more
once routed than at the tree stage, and as much again would leave the kept
tree at about 2.83 ns, but the new trunk's long nets and their
double-spaced rule have not been through the router. core_clk's nets add
up to 127 mm of half-perimeter in 1,378 nets, against 117 mm in 1,259 for
release 1.3's tree. Overflow, setup and hold after routing, and power on
the workload are not measured. With
OpenROAD's default activities at tt and placement wires, the clock group
reads 24.6 mW against 23.1 mW for release 1.3's tree at the same stage, and
the whole block 119 mW against 117 mW, so the tree is likely to cost 1.5 to
2 mW of the 3.6 mW left under release 1.1's goal of 95 mW. The gate copies grew from 572 to 1,085, so each gate's
enable drives twice as many pins. Timing repair after the tree left
+0.456 ns of setup slack on core_clk against +0.384 ns with release 1.3's
tree. The cfg group's offset at ff is -0.130 ns, outside the project's aim
of 0.1 ns and inside the 0.2 ns limit, as release 1.3's -0.114 ns was at
the same stage. Two placements of one netlist were tried, and no other
netlist.

Release 1.5's layout
--------------------

Release 1.5's RTL (release 1.4's fix in the TDD switch) was laid out on the
frozen floorplan with the pins from the pin table, first with release 1.3's
tree stage (run 36) and then with the tree top above (runs 37 to 39). Run 38
differs from run 37 only in that every pin is fixed at the floorplan, and its
figures equal run 37's. Run 38 failed the spare check (a repair inverter at
the core's east edge 156 um from a group, against 150 um), so run 39 adds
spare groups on the legal places up to 132 um in place of 142 um, which
gave 147 groups in place of 119. Run 39 is release 1.5. The clock check
read the routed layouts with the views' parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - run 36, release 1.3's tree
     - run 38, tree top
     - run 39, tree top, 147 spare groups
   * - core_clk insertion at ss, worst pin
     - 3.419 ns
     - 2.854 ns
     - 2.851 ns
   * - unscheduled skew, ss / ff
     - 0.480 / 0.166 ns
     - 0.522 / 0.203 ns
     - 0.510 / 0.206 ns
   * - sram offset, ss / ff
     - -0.022 / -0.020 ns
     - -0.068 / -0.040 ns
     - -0.066 / -0.040 ns
   * - fe_out offset, ss / ff
     - -0.056 / -0.017 ns
     - +0.167 / +0.083 ns
     - +0.160 / +0.081 ns
   * - cfg offset, ss / ff
     - +0.064 / -0.021 ns
     - +0.011 / -0.057 ns
     - -0.006 / -0.061 ns
   * - hold buffers
     - 0.25%
     - 0.33%
     - 0.35%
   * - core_clk setup WNS at global route (layout tool)
     - +0.777 ns
     - +0.746 ns
     - +0.144 ns

Routing added 0.054 to 0.057 ns to the tree stage's estimate of the worst
pin. The insertion report (``make clock-insertion``) on run 39 gives
0.682 ns of root, 1.713 ns of trunk and 0.454 ns of gate copy on the worst
path, and a mean of 2.647 ns over 11,312 core_clk pins.

The fe_out group lands 0.160 ns late at ss, outside the 0.1 ns aim and
inside the 0.2 ns limit. Its eight registers sit near the east pins, and
their branch runs through the longest trunk wires (1,649 um at the first
inverter level), so their trunk takes 1.745 ns against the mean's 1.573 ns.
The same east branch sets the skew, 0.090 ns inside its limit. No tree was
tried that gives that branch its own faster path, so both stay open with
these figures.

The report read the worst register clock pin slew at ss as 210.1 ps
(``u_tracker.raw_count[14]``) and the worst at an SRAM's clk0 as 117.2 ps.
Sign-off judges the 150 ps limit at tt.

The 28 groups more in run 39 cost setup slack: the layout tool read
+0.144 ns at global route and +0.178 ns after the routed repair, against
+0.746 ns at global route in run 38. The worst path's cause was not
examined.
