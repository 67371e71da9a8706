Integration notes
=================

``cerise_sync`` is delivered as a hard block on sky130hd, 2,747.68 x
1,890.48 um, with seven SRAM macros inside. The chip places it as one
instance, feeds its met5 supply ring, balances its own clock tree against
the block's clock arrival and meets the port budgets below.

This page describes release 1.6, the layout of run 41
(:doc:`../runs/ssb_start`). It is laid out afresh on release 1.1's outline,
macro placement and power grid, with every signal pin placed from a
committed table of release 1.3's positions (Pins, below), so the pins of
releases 1.3 to 1.6 are the same. Its clock tree is built as release 1.5's,
with a trunk of its own, and its clock arrivals lie within 0.09 ns of
release 1.5's (Clocks, below). A chip routed to release 1.1 or 1.2 must be
routed again to the pins of the table below, since run 34 put 90 of the 206
pins at new positions.

Some figures of this page were measured again on run 41; the others are
still those of release 1.3 (run 34, :doc:`../runs/spares`) or 1.1 (run 24,
:doc:`../runs/clock_gating`), as the table gives:

.. list-table::
   :header-rows: 1

   * - figures
     - section
     - source
   * - outline, macros, supply rings and grid, pin sides and layers
     - Pins, Power
     - release 1.1's floorplan, unchanged
   * - pin positions
     - Pins
     - ``flow/pins.tsv`` (run 34's), which run 41's routed DEF matches pin
       for pin (``make pins-routed``)
   * - antenna figures of the pins
     - Pins
     - run 34's LEF; run 41's LEF was not compared field by field
   * - clock arrival and clock pins
     - Clocks
     - ``make check-views`` on run 41
   * - clock port drivers, read-back of the views, worst slack
     - Clocks, Views
     - run 34's views, not read again on run 41
   * - port budgets
     - Port budgets
     - release 1.1's, since neither the constraints nor sign-off's port
       entries changed. They count from each corner's clock means.
   * - model against block, ss and ff
     - Timing models against the block
     - ``make compare-model`` on run 34, not run on run 41
   * - static drop and power
     - Power, SRAM views
     - release 1.3's sign-off of run 34. Release 1.6's sign-off figures
       are in the README
   * - SRAM input slews
     - SRAM input slew
     - ``scripts/sram_slews.tcl`` on run 34. Run 41's figures are in the
       README
   * - cells by LANES
     - Lane count
     - synthesis of commit f221229, independent of the layout

Views
-----

``make views`` builds every view from the routed database
(``build/flow/final.odb``) or, for the parasitics, from the routed DEF. Each
family is written in a session of its own and rebuilt only when its inputs
change. The LEF and the three Liberty models are also committed under
``views/``, with the same first line as the built files, so that sign-off's
``rebuilt`` check can compare them.

The chip takes release 1.4's views, those of the metal-only ECO on release
1.3's layout (:doc:`eco`): the LEF and Liberty models under
``views/metal/`` and the GDS, netlists, parasitics and constraints that
``make metal-views`` writes under ``build/metal/flow/`` by the same rules as
the table below gives for ``build/flow/``. Release 1.4 keeps release 1.3's
pins, outline, cells and base layers exactly, and its LEF holds the same
lines as release 1.3's in another order, so a chip built around release 1.3
takes release 1.4 by new metal masks and new timing models. Release 1.3's
own views stay under ``views/``, byte for byte those that ``make views``
built from run 34. ``views/eco/``
holds release 1.2's LEF and Liberty models, release 1.1's layout with the
functional ECO (:doc:`eco`), and stays as that release's record. Release
1.2's other views are built from its own commit, 9d44e8a. The two sets must
not be mixed, because the pins, cells and timing of release 1.3 differ from
release 1.2's.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is made
   * - layout
     - ``build/flow/cerise_sync.gds``
     - the routed DEF merged with the cells' and SRAMs' own layouts
       (``make gds``), pin shapes on datatypes 16 and 20
   * - abstract
     - ``views/cerise_sync.lef``
     - pins with their antenna areas, and every layer in use (wells, li1,
       met1 to met5) closed over the whole outline
   * - timing models
     - ``views/cerise_sync_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - one corner loaded in each session, that corner's parasitics, and
       ``constraints/func.sdc`` without its ``set_driving_cell`` lines
   * - netlists
     - ``build/flow/views/cerise_sync.v``, ``cerise_sync_pg.v``
     - the plain netlist leaves out fill and tap cells, and the power
       netlist keeps every cell with its supply pins. Both hold the spare
       cells.
   * - parasitics
     - ``build/flow/views/cerise_sync_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - extracted from the routed DEF with the kit's
       ``rules.openrcx.sky130A.{max,nom,min}.calibre`` and via resistances,
       exactly as sign-off extracts them
   * - constraints
     - ``build/flow/views/cerise_sync_func.sdc``, ``_shift.sdc``
     - each mode's SDC as the layout tool resolved it, standing alone without
       the sign-off helper

The corners are ss 1.60 V 100 C with maximum RC, tt 1.80 V 25 C with
nominal RC, and ff 1.95 V -40 C with minimum RC. The SRAMs have a typical
view only at all three.

The SDC files name registers by their full flat names, and each port budget
counts from one register chosen near the mean clock arrival at all three
corners. ``make check-views`` reads each SDC, SPEF and model back in a fresh
OpenSTA session with only the kit's Liberty files and the views' netlist. On
run 34 every file read without a warning in both modes at the three corners,
and the views alone give these worst slacks:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, run 34 (ns)
     - hold, run 34 (ns)
     - setup, run 24 (ns)
     - hold, run 24 (ns)
   * - func, ss
     - +0.788
     - +0.437
     - +0.927
     - +0.407
   * - func, tt
     - +5.399
     - +0.171
     - +5.289
     - +0.192
   * - func, ff
     - +5.483
     - +0.091
     - +5.402
     - +0.106
   * - shift, ss
     - +5.059
     - +0.540
     - +5.639
     - +0.452
   * - shift, tt
     - +7.170
     - +0.236
     - +7.471
     - +0.211
   * - shift, ff
     - +8.037
     - +0.113
     - +8.228
     - +0.111

On run 24 sign-off's own slack check (``signoff run signoff/cerise_sync.toml
--only slack``) gave the same worst slacks as the views, within 1 ps. That
comparison has not been made on run 34. Release 1.3's sign-off figures are
in the README's table.

After a new layout, ``make views views-update`` refreshes the committed
copies. They are then checked, the pin table below is written again, and all
of it is committed with the layout change:

.. code-block:: sh

   make views views-update
   signoff run signoff/cerise_sync.toml --only rebuilt --out build/signoff-rebuilt
   python3 scripts/pin_table.py views/cerise_sync.lef doc/integration.rst

Pins
----

Signal pins sit on the die edge, on met2 on the north and south edges and
on met3 on the west and east edges. They are the pins of releases 1.3 and
1.4. The floorplan stage places each of the 204 signal pins, ``core_clk``
included, from ``flow/pins.tsv``, which ``scripts/pin_positions.py`` wrote
from run 34's routed DEF and which must not be edited by hand. A row gives
the pin's group, direction, side, layer, position and rectangle relative to
that position, as in DEF, with the groups of the specification's Floorplan
section. A later layout therefore keeps every pin where release 1.3 has
it. ``make check-floorplan`` fails on a pin whose layer, position or shape
differs from the table, and on a pin that is missing from the table or
from the design. ``make pin-ranges`` checks that every pin of the table
lies inside its side's range in the specification. The two supply pins
follow the met5 ring and are not in the table.

The table below is written by ``scripts/pin_table.py`` from the committed
LEF. Positions run from the south-west corner, along x on the north and
south edges and along y on the west and east edges.

Against release 1.1 and 1.2, every west pin (51), 31 north pins and the
eight ``fe_ctrl`` pins moved. The south pins, ``core_clk`` among them, and
both supply rings stayed where they were. The antenna figures of 134 pins
changed with the new layout, so the chip's antenna check must read run 34's
LEF. Note that this table had not been written again since run 11, before
release 1.0, so the positions it gave then were not those of releases 1.0 to
1.2. The LEF of each release was right.

.. pin table begin
..   written by scripts/pin_table.py from views/cerise_sync.lef

.. list-table::
   :header-rows: 1

   * - side
     - pins
     - direction
     - layer
     - position along the edge (um)
   * - west
     - ``sample_ant1[23:0]``
     - input
     - met3
     - 974.78 to 1,160.42
   * - west
     - ``sample_ant0[23:0]``
     - input
     - met3
     - 976.82 to 1,158.38
   * - west
     - ``rx_clk``
     - input
     - met3
     - 1,068.62
   * - west
     - ``sample_valid``
     - input
     - met3
     - 1,129.82
   * - west
     - ``rx_rst_n``
     - input
     - met3
     - 1,150.22
   * - north
     - ``irq``
     - output
     - met2
     - 2,175.11
   * - north
     - ``s_axi_araddr[11:0]``
     - input
     - met2
     - 2,177.41 to 2,736.31
   * - north
     - ``s_axi_awaddr[11:0]``
     - input
     - met2
     - 2,200.41 to 2,717.91
   * - north
     - ``s_axi_arvalid``
     - input
     - met2
     - 2,205.01
   * - north
     - ``s_axi_arready``
     - output
     - met2
     - 2,209.61
   * - north
     - ``s_axi_rdata[31:0]``
     - output
     - met2
     - 2,218.81 to 2,317.71
   * - north
     - ``cfg_rst_n``
     - input
     - met2
     - 2,244.11
   * - north
     - ``cfg_clk``
     - input
     - met2
     - 2,246.41
   * - north
     - ``s_axi_bready``
     - input
     - met2
     - 2,251.01
   * - north
     - ``s_axi_awvalid``
     - input
     - met2
     - 2,257.91
   * - north
     - ``s_axi_bresp[1:0]``
     - output
     - met2
     - 2,260.21 to 2,271.71
   * - north
     - ``s_axi_awready``
     - output
     - met2
     - 2,267.11
   * - north
     - ``s_axi_bvalid``
     - output
     - met2
     - 2,269.41
   * - north
     - ``s_axi_rready``
     - input
     - met2
     - 2,320.01
   * - north
     - ``s_axi_rresp[1:0]``
     - output
     - met2
     - 2,322.31 to 2,324.61
   * - north
     - ``s_axi_rvalid``
     - output
     - met2
     - 2,326.91
   * - north
     - ``s_axi_wdata[31:0]``
     - input
     - met2
     - 2,329.21 to 2,400.51
   * - north
     - ``s_axi_wready``
     - output
     - met2
     - 2,402.81
   * - north
     - ``s_axi_wstrb[3:0]``
     - input
     - met2
     - 2,405.11 to 2,412.01
   * - north
     - ``s_axi_wvalid``
     - input
     - met2
     - 2,414.31
   * - east
     - ``fe_ctrl[7:0]``
     - output
     - met3
     - 1,072.70 to 1,127.78
   * - south
     - ``core_clk``
     - input
     - met2
     - 1,263.24
   * - south
     - ``core_rst_n``
     - input
     - met2
     - 2,308.51
   * - south
     - ``scan_en``
     - input
     - met2
     - 2,310.81
   * - south
     - ``scan_out[15:0]``
     - output
     - met2
     - 2,313.11 to 2,347.61
   * - south
     - ``test_mode``
     - input
     - met2
     - 2,349.91
   * - south
     - ``scan_in[15:0]``
     - input
     - met2
     - 2,688.01 to 2,736.31

.. pin table end

``core_clk`` enters in the 20 um gap between the two FFT buffers near the
middle of the south edge, and the clock root is reached through that gap.
Its pin therefore carries 0.077 pF at ss (0.066 pF at ff, from the Liberty
models), against 0.010 pF on ``cfg_clk`` and 0.023 pF on ``rx_clk``. The
chip's driver must be at least as strong as the clkbuf_8 that sign-off
assumes, which gives the pin a 0.22 ns edge at ss.

Power
-----

``VPWR`` and ``VGND`` are each a 5 um met5 ring around the core, and both
rings are pins on all four sides. ``VGND`` is the outer ring (14.36 to
19.36 um in from the die edge) and ``VPWR`` the inner one (21.36 to
26.36 um). Inside, met1 follow-pins feed the rows, met4 straps of 1.6 um at
a 27.14 um pitch cover the logic band and the channels, and met5 straps of
1.6 um at a 27.2 um pitch cross the whole core, SRAMs included, with via4
down to each SRAM's met4 supply rails. The SRAMs' own supplies are
``vccd1`` and ``vssd1``, joined to ``VPWR`` and ``VGND``.

The abstract closes met5 over the whole block, so the chip's grid must end
on the ring and never cross the outline. Signals use met1 to met4 only.

The static drop of release 1.3's whole sign-off (run 34) is 0.81%
(14.6 mV) of the supply on VGND and 0.22% (4.05 mV) on VPWR, at the
workload's power at tt (91.4 mW, of which 43.1 mW in the SRAMs), fed over
the ring pins. Release 1.1 (run 24) read 0.80% at 90.4 mW, release 1.0
0.95% at 112.7 mW and run 11 1.00% at 125.7 mW. Sign-off's limit is 3%.
The chip's grid and the block's drops add,
so the chip must keep its own drop to the ring within what is left of its
budget.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - what the chip provides
   * - core_clk
     - 76.8 MHz
     - from the chip's clock generator
   * - cfg_clk
     - 38.4 MHz
     - core_clk divided by two from the same source, rising edges aligned at
       the block's pins. Paths between the two clocks are timed as ordinary
       2:1 paths, so the skew between the two pins must be budgeted like any
       other clock skew.
   * - rx_clk
     - 30.72 MHz
     - from the transceiver, asynchronous to both, and may run 0.5% fast or
       slow

The chip's tree must balance its flops that talk to the block against the
block's clock arrival. The table gives, for each clock, the mean arrival at
the block's register clock pins and its spread, counted from the clock edge
at the input of a clkbuf_8 that drives the pin, as sign-off counts it. The
driver column is that buffer's own delay into the pin's load, so the block's
own share is the arrival less the driver. Port budgets count from the mean.

.. list-table::
   :header-rows: 1

   * - clock
     - clock pins
     - ss mean (range), ns
     - tt mean (range), ns
     - ff mean (range), ns
   * - core_clk
     - 11,370
     - 2.487 (2.160 to 2.642)
     - 1.414 (1.243 to 1.490)
     - 0.963 (0.854 to 1.016)
   * - cfg_clk
     - 962
     - 2.430 (2.243 to 2.519)
     - 1.324 (1.240 to 1.373)
     - 0.887 (0.835 to 0.919)
   * - rx_clk
     - 488
     - 1.012 (1.005 to 1.021)
     - 0.582 (0.577 to 0.588)
     - 0.398 (0.395 to 0.403)

The arrivals are ``make check-views`` figures on release 1.6's views (run
41). The driver's own delay into the pin's load was read on run 34's views
as 0.168 ns for core_clk at ss (0.067 ns at ff), 0.032 ns for cfg_clk and
0.062 ns for rx_clk; it was not read again since, and the core_clk pin now
drives two buf_16 inputs in place of the tree builder's root.

Against release 1.5's views (run 39) the means moved as follows:

.. list-table::
   :header-rows: 1

   * - clock
     - ss mean, run 39 / run 41 (ns)
     - ff mean, run 39 / run 41 (ns)
   * - core_clk
     - 2.521 / 2.487
     - 0.975 / 0.963
   * - cfg_clk
     - 2.516 / 2.430
     - 0.917 / 0.887
   * - rx_clk
     - 1.023 / 1.012
     - 0.402 / 0.398

A chip balanced to release 1.5 clocks its interface flops 0.034 ns late
against core_clk at ss (0.012 ns at ff), which comes off the setup margin of
every input and the hold margin of every output. A chip balanced to release
1.3 or 1.4 is 0.648 ns late at ss. Either must be balanced again to these
means, and the core_clk pin's load read again from the LEF and Liberty
views.

The SRAMs' port 1 clock pins are tied low and do not count. The count
includes the gates' tail counters and the SRAM wrappers' select registers
of release 1.1, and release 1.3's fix adds one core_clk register
(``reset_tail``) and four cfg_clk registers (``freq_strobe``). The spare
flops have their clock tied low and are no clock sinks. The cfg_clk tree is
delayed on purpose to end at core_clk's mean, so the 2:1 paths see one
clock. The Liberty models also carry the clock-tree paths of each clock
(``min_clock_tree_path`` and ``max_clock_tree_path``), from the pin alone,
for a tree builder that reads them.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers. An input
delay is what the chip's side takes from that edge to the pin, and an output
delay what the chip's side needs from the pin to the next edge. The block
meets its own side within the rest of the period, less the 0.4 ns setup
uncertainty, so the chip must keep its side within these figures. The
minimum input delay is the earliest the chip may change an input after the
edge. Sign-off drives every input through a sky130_fd_sc_hd__buf_4
and every clock through a clkbuf_8, loads every output with 10 fF, and
derates cells and nets by 5% early and late (10% on the SRAMs). Its
``[[timing.port]]`` entries hold the SDC's minimum to at most the first
figure and its maximum to at least the second. The budgets are release
1.1's, because neither ``constraints/`` nor these entries changed. They
count from run 34's means (Clocks).

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - input delay, min / max (ns)
     - output delay, min / max (ns)
   * - ``sample_valid``, ``sample_ant0``, ``sample_ant1``
     - func
     - rx_clk
     - 1.0 / 14.6
     -
   * - ``s_axi_*``
     - func
     - cfg_clk
     - 0.0 / 13.0
     - 0.0 / 13.0
   * - ``irq``
     - func
     - cfg_clk
     -
     - 0.0 / 13.0
   * - ``fe_ctrl``
     - func
     - core_clk
     -
     - 0.0 / 5.2
   * - ``scan_in[12:0]``, ``scan_out[12:0]``
     - func (idle)
     - core_clk
     - 0.5 / 5.21
     - 0.0 / 5.21
   * - ``scan_in[14:13]``, ``scan_out[14:13]``
     - func (idle)
     - cfg_clk
     - 0.5 / 10.42
     - 0.0 / 10.42
   * - ``scan_in[15]``, ``scan_out[15]``
     - func (idle)
     - rx_clk
     - 0.5 / 13.02
     - 0.0 / 13.02
   * - every reset, functional and scan port
     - shift
     - its domain's clock at 50 ns
     - 1.0 / 20.0
     - 0.0 / 20.0

The reset ports are asynchronous. ``core_rst_n`` and ``cfg_rst_n`` reach
only the D input of the first flop of their synchronizers, which assert
synchronously, and ``rx_rst_n`` reaches the asynchronous resets of both
flops of its own. Each is bounded to one period of its domain from the pin
(``core_rst_n`` 13.0 ns, ``cfg_rst_n`` 26.0 ns, ``rx_rst_n`` 32.5 ns),
without a hold check. Every AXI output is registered and no input reaches an
output in the same cycle. ``fe_ctrl`` is driven straight from registers and
changes exactly three core cycles after the frame count reaches an event.

Timing models against the block
-------------------------------

``make compare-model`` times the same ports twice at ss: on the block's own
netlist with its ss parasitics, and on the ss Liberty model in a wrapper with
the block's ports. Both sides get sign-off's clocks, drivers, loads and
uncertainty, and a zero delay on each compared port against an ideal clock
source. An input's figure is its setup or hold requirement at the pin, and
an output's is its latest or earliest clock-to-output, each from the clock
edge at the input of the clock driver. On run 34:

.. list-table::
   :header-rows: 1

   * - port
     - clock
     - figure
     - block (ns)
     - model (ns)
     - model, 5% derate (ns)
   * - ``s_axi_wdata[0]``
     - cfg_clk
     - setup
     - 2.365
     - 2.363
     - 2.365
   * - ``s_axi_wdata[0]``
     - cfg_clk
     - hold
     - 1.992
     - 1.991
     - 1.994
   * - ``scan_in[0]``
     - core_clk
     - setup
     - -0.519
     - -0.533
     - -0.523
   * - ``scan_in[0]``
     - core_clk
     - hold
     - 1.293
     - 1.288
     - 1.298
   * - ``fe_ctrl[0]``
     - core_clk
     - latest clock-to-output
     - 4.849
     - 4.627
     - 4.858
   * - ``fe_ctrl[0]``
     - core_clk
     - earliest clock-to-output
     - 4.262
     - 4.490
     - 4.266
   * - ``s_axi_rdata[0]``
     - cfg_clk
     - latest clock-to-output
     - 5.039
     - 4.806
     - 5.046
   * - ``s_axi_rdata[0]``
     - cfg_clk
     - earliest clock-to-output
     - 4.366
     - 4.594
     - 4.365

``scan_in[0]`` is the only core_clk input, and it idles in functional mode.
Its negative setup figure means the data may arrive up to 0.5 ns after the
clock edge, because the capture register sits behind 3 ns of tree.

The setup and hold checks of the model already hold the block's 5% derate.
The script compares ten input checks in all (``s_axi_awaddr[2]``,
``scan_in[13]`` and ``sample_valid`` besides those above) and eight output
figures (``scan_out[0]`` and ``irq`` as well). On run 34 all ten input
checks agree with the block within 15 ps, the setup of ``scan_in[0]`` being
the furthest. On run 24 the hold of ``s_axi_awaddr[2]``, which also reaches
the enable of the configuration registers' clock gates, read 47 ps more in
the model; on run 34 it reads 4 ps less. The model's clock-to-output arcs
carry no derate, so on their own they are 0.22 to 0.31 ns optimistic both
for setup and for hold at the chip. The chip must therefore derate the
block's instance like its own cells, with ``set_timing_derate -early 0.95``
and ``-late 1.05`` as sign-off's SDC does, which derates delays and leaves
timing checks alone. With that derate, every compared figure lies within
9 ps of the block's.

At ff (``make compare-model MODEL_CORNER=ff``) on run 34, the input checks
agree within 6 ps, the clock-to-output arcs alone are 0.08 to 0.11 ns
optimistic, and with the derate every figure lies within 3 ps of the
block's. The model writer leaves out exceptions written with ``-through``
or ``-to``, which can only make a model tighter.

Resets
------

Each domain has its own active-low reset port and can be reset alone. The
core and cfg resets pass two-flop synchronizers and act synchronously on
their own clock, so each must be held low for at least three cycles of its
clock with the clock running (39 ns for core_rst_n, 78 ns for cfg_rst_n).
This is the minimum for every reset port. A shorter pulse can be missed. One
that the synchronizer samples low at even a single edge resets its domain
completely, for as many cycles as it was sampled low, and the cfg side
still sees CORE_IN_RESET.
``rx_rst_n`` asserts asynchronously and is released synchronously inside the
block. In ``test_mode`` the synchronizers are bypassed and each domain's
reset follows its port.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - rx
     - The FIFO's write side clears, and the read side with it, so both
       pointers restart together. Samples during the reset are dropped and
       not counted.
   * - core
     - Every core register clears and ``fe_ctrl`` goes to 0. The FIFO's write
       side clears too. The AXI port stays up, but soft-bit reads, command
       writes and NCO_FREQ writes complete with SLVERR.
   * - cfg
     - The registers return to their reset values, the AXI ready outputs stay
       low, and lock is dropped, so ``fe_ctrl`` shows SAFE_STATE (0 after
       reset) until firmware locks again.

At power-up the three clocks must run before the resets are released. The
resets can then be released in any order. Firmware must see STATUS[3]
(CORE_IN_RESET) at 0 before it writes a command bit or NCO_FREQ.

Firmware
--------

A typical start-up is as follows.

1. Wait for STATUS[3] (CORE_IN_RESET) to read 0.
2. Program GAIN, SEARCH_CFG and THRESHOLD, set SEARCH_EN and ENGINE_EN, and
   enable the PEAK and SSB_DONE interrupts. THRESHOLD sets the false-alarm
   rate for equal noise in the two antennas' search samples (specification,
   Alternating antennas), so firmware first sets GAIN to bring the
   antennas' noise to the same level. Where the levels cannot be matched,
   ``THRESHOLD = -128 ln p`` keeps the rate below ``p`` per sample and
   sequence for any ratio of the two (1,686 for the 1.9e-6 of the reset
   value with equal noise).
3. On SSB_DONE read the soft bits, SSB_ID and SSB_POS, decode the PBCH, and
   write SOFTBIT_RELEASE. Once the donor is decoded, set ENGINE_NID2,
   ENGINE_WIN_START and ENGINE_WIN_LEN around its bursts and ENGINE_FILTER,
   so that a stronger cell close behind the donor cannot take a run.
4. From the decoded SSB index, half-frame bit and the SSB's position, compute
   FRAME_OFFSET and EXPECTED_POS, write LOCK_CFG with the locked ``N_ID2``,
   the SSB period and phase, then the pattern, truth tables, leads and
   SAFE_STATE, and issue LOCK.
5. Watch LOCK_LOST. After a cfg reset the block is unlocked and ``fe_ctrl``
   shows SAFE_STATE until step 4 is repeated.

Lane count
----------

The top parameter LANES sets the correlator array's size and its search
mode, and an elaboration check rejects every value not listed. The delivered
block has LANES = 42, and only that value has been laid out and signed off.
The cell counts are those of synthesis at commit f221229
(:doc:`../runs/lanes`), standard cells only.

.. list-table::
   :header-rows: 1

   * - LANES
     - search
     - operations per lane
     - cells at synthesis
     - notes
   * - 42, 44, 46, 48
     - both antennas every sample, LANES / 2 lanes on each
     - 19 to 16
     - 40,755 at 42, 42,029 at 48
     - STATUS[5] and PEAK_POS[22] read 0
   * - 21 to 41
     - one antenna at a time, all lanes on it; the antenna alternates after
       622,592 samples (162.1 ms) while searching and at every due half
       frame (each burst) once locked
     - 19 to 10
     - 36,115 at 21, 38,474 at 30, 40,324 at 40
     - The threshold test uses twice the searched antenna's own energy. For
       the false-alarm rate of a THRESHOLD ``T`` in the both-antenna mode
       with equal noise in the two antennas, firmware programs
       ``64 (t - ln(1 + t))`` with ``t = T / 64`` (about 843 for 1,024), keeps EXPECTED_POS at least ``20 LANES + 180`` and
       MISS_LIMIT at 2 or more. STATUS[5] shows the antenna searched now and
       PEAK_POS[22] the antenna of each peak.
   * - 20
     - rejected
     - 20
     -
     - A lane would need all 20 core cycles of a sample. With rx_clk 0.5%
       fast a sample arrives every 19.9 cycles on average, so nothing is
       left for the tolerance.
   * - 43, 45, 47
     - rejected
     -
     -
     - The both-antenna mode splits the lanes evenly between the antennas.

The alternating mode is described in the specification (Alternating
antennas). At LANES = 42 the alternating mode changed nothing: the RTL of
commit f221229 synthesized to a netlist byte for byte equal to that of the
frozen RTL. The SRAMs' port 1 clocks were tied low after that, and the
equivalence tool proved the netlist of that time equal to the frozen RTL
with exactly that tie applied (:doc:`../tools/equiv_frozen`). Release 1.1's
clock gating and release 1.3's fix changed the RTL on purpose since, so the
counts above are those of f221229's RTL. No other value has been laid out
or timed beyond synthesis's own estimate.

SRAM views
----------

The sky130 SRAM macros ship a typical Liberty view only. Sign-off times them
with it at every corner and derates them by 10%, so every figure through a
macro is an estimate. This covers the worst setup paths at tt and ff (an
SRAM read into its capture register), hold into the SRAM pins, the SRAMs'
clock offsets in the skew schedule, their 43.1 mW of the workload's power
and their share of the static drop at sign-off, for which each macro
counts 6 mW. No path joins a port and an SRAM pin, so the port
arcs of the models do not rest on the SRAMs' view.

SRAM input slew
~~~~~~~~~~~~~~~

The kit characterizes the SRAM inputs for slews up to 0.04 ns, which no cell
meets at ss. Every switching SRAM input therefore has a buffer of its own
just outside the macro's halo, whose short net to the pin no repair may
buffer again, and the run-time copy of the SRAM Liberty holds every input but
the clocks to 0.15 ns, which sign-off's electrical check applies. From
release 1.3 these buffers start at buf_8, and the routed repair stage gives
the next stronger buffer to any pin that sign-off's parasitics still put
over 0.135 ns. ``scripts/sram_slews.tcl`` reads the worst slew of each pin
class at ss on the SPEF of ``make views``.

.. list-table::
   :header-rows: 1

   * - pin class
     - pins
     - run 11 at ss (ns)
     - run 12 at ss (ns)
     - run 24 at ss (ns)
     - run 34 at ss (ns)
   * - address (addr0)
     - 60
     - 0.469
     - 0.088
     - 0.089
     - 0.095
   * - data (din0)
     - 224
     - 0.525
     - 0.136
     - 0.132
     - 0.131
   * - mask (wmask0)
     - 28
     - tied
     - tied
     - tied
     - tied
   * - chip select (csb0)
     - 7
     - 0.335
     - 0.087
     - 0.087
     - 0.087
   * - write enable (web0)
     - 7
     - 0.342
     - 0.086
     - 0.086
     - 0.096
   * - clock (clk0)
     - 7
     - 0.193
     - 0.205
     - 0.215
     - 0.224

Even these figures lie two to four times beyond the characterized range, so
the setup and hold times that the tables give at these pins are
extrapolated, and every figure that depends on them is an estimate. The
data pins are the worst because the FFT buffers' top edges also hold the
read-capture registers and the butterfly's operands, so some buffers are
legalized up to 100 um from their pins. Port 1's address and chip select are
tied, and its clock is held low. From release 1.1 each ``clk0`` is driven by
the ``sdlclkp_4`` clock gate in its wrapper.

Test
----

In scan modes ``test_mode`` is held at 1, which bypasses the reset
synchronizers so the tester drives each domain's reset from its port, and
``scan_en`` selects shift. The 16 chains run from ``scan_in[i]`` to
``scan_out[i]``: chains 0 to 12 on core_clk, 13 and 14 on cfg_clk and 15 on
rx_clk. Every clock port runs at 20 MHz in shift. In run 34 the core_clk
chains hold 869 or 870 flops, the cfg_clk chains 481 and the rx_clk chain
488. No spare flop is on a chain.

Spare cells
-----------

From release 1.3 the block carries 112 spare groups for metal-only ECOs
(the specification's Floorplan section, Spare cells). Each group holds ten
cells (two ``nand2_2``, two ``nor2_2``, two ``inv_2``, a ``mux2_1``, an
``a21o_1``, a ``buf_4`` and an ``sdfrtp_1``) and a ``conb_1`` tie cell,
1,120 cells and 112 tie cells in all. They are named ``spare_g000`` to
``spare_g111`` by group (``spare_g007_sdfrtp0``, ``spare_g007_tie``, tie
net ``spare_g007_lo``), placed over the standard-cell area and fixed.

For the chip they behave as follows:

- They are in both netlists, the power netlist with their supply pins, and
  in the GDS, which is merged from the routed DEF. The LEF and the Liberty
  models do not show them, since they add no pin and lie on no timed path.
- Every input of a group, the flop's CLK, RESET_B, D, SCD and SCE included,
  is tied to its tie cell's LO output. Every output, the tie cell's HI
  included, is left open, with no net in the netlist and no wire in the
  layout. The flop is held in reset, so no spare toggles and every
  four-state check sees a known value.
- They are on no scan chain and no clock reaches them, so the chain
  lengths under Test and the clock pins under Clocks leave them out.
- A chip-level LVS sees them as ordinary cells of the block. The layout
  matches the views' power netlist (``cerise_sync_pg.v``), and the chip's
  LVS netlist must take the block from it, not from a netlist built
  without the spares. Their outputs are open in the layout and in the
  netlist alike.

A metal-only ECO on the spares keeps the base layers (wells through li1)
and changes only mcon, met1 to met4 and their vias, never the power shapes
and never met5. The outline, pins, pin order and supply rings stay, so the
LEF keeps its pins and obstructions, but the antenna figures of a pin whose
net is changed may move. The GDS, both netlists, the parasitics, the SDC
files and the Liberty models are written again, and the chip must take all
of them, with its own LVS, DRC and timing run again on the new set. A spare
flop that an ECO uses joins a clock leaf and a chain on its clock, which
adds a clock pin to the Clocks table and a flop to that chain. The
specification's Floorplan section (Spare cells) gives what such an ECO may
change and how a spare flop is connected, and the ECO notes
(:doc:`eco`, From release 1.3 on) give how a fix is taken into the layout.
Release 1.4 is a metal-only ECO that used five spare gates (:doc:`eco`,
Metal-only ECO of release 1.4). No spare flop has been used in an ECO.

What was checked
----------------

On run 34's built views, without rebuilding the layout (``make -o
build/flow/final.odb``):

- ``make check-views``: every line passed, in both modes at the three
  corners, with the slacks and arrivals above.
- ``make compare-model`` at ss and with ``MODEL_CORNER=ff``: largest
  difference with the chip's derate 8.9 ps at ss and 2.7 ps at ff.
- ``scripts/pin_table.py`` on the committed LEF, and the LEF compared pin
  by pin with release 1.2's (``views/eco/``): the same 206 pins, size,
  supply pins and obstructions, 90 pins moved and 134 with new antenna
  figures.
- ``scripts/sram_slews.tcl`` on the routed database and the ss SPEF.
- The clock ports' loads from the Liberty models and their drivers from the
  views in OpenSTA, the spare cells counted by name in both netlists and the
  routed DEF, the chains from the layout's chain list, and the committed LEF
  and models compared byte for byte with the built ones.

The floorplan placed from ``flow/pins.tsv`` (``make floorplan`` on a
synthesized netlist byte for byte that of run 34) wrote a DEF byte for byte
that of run 34's floorplan. Its pins equal those of run 34's routed DEF in
name, layer, position and rectangle, all 206 with the supply pins, and the
table that ``scripts/pin_positions.py`` writes from it has the same rows as
``flow/pins.tsv``. No later stage was run from it. The signal pin
rectangles of both committed LEFs (``views/`` and ``views/metal/``) were
compared with the table by a short Python reading of the LEF, which is not
kept, and all 204 were equal.

On run 34, ``make signoff`` from a clean checkout of commit 53c8197 ran
``make views``, the whole sign-off, with its ``rebuilt`` check passing 4
of 4 on the committed views, and ``make check-views``
(:doc:`../runs/release`); its figures are in the README's table. Not
measured on run 34 for this page: sign-off's slack against the views and
the read-back of the LEF in OpenROAD. On run 11's layout the ``rebuilt``
check was seen to fail on a model value changed by hand.

Not run at all: a chip-level placement, route or timing with these views,
LVS or DRC of a top that instances the block, a metal-only ECO on the
spares, and a layout at any LANES but 42.
