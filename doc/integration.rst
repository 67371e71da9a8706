Integration notes
=================

``cerise_sync`` is delivered as a hard block on sky130hd, 2,747.68 x
1,890.48 um, with seven SRAM macros inside. The chip places it as one
instance, feeds its met5 supply ring, balances its own clock tree against
the block's clock arrival and meets the port budgets below. Every figure on
this page comes from the layout of run 24 (``runs/clock_gating.rst``), the
layout of release 1.1, unless a row names another run. Release 1.1 changed
the block's clock tree and clock gating but none of its ports, budgets,
outline or pins, so figures of run 12 (release 1.0) that do not depend on
the tree are kept where they were not measured again.

Views
-----

``make views`` builds every view from the routed database
(``build/flow/final.odb``) or, for the parasitics, from the routed DEF. Each
family is written in a session of its own and rebuilt only when its inputs
change. The LEF and the three Liberty models are also committed under
``views/``, with the same first line as the built files, so that sign-off's
``rebuilt`` check can compare them.

Release 1.2 is release 1.1's layout with a functional ECO of the register
file, the core status and the frame tracker (``doc/eco.rst``). Its pins,
outline, macros, power grid and every cell of release 1.1 stay where they
were, so its ports, budgets and floorplan are release 1.1's. ``make
eco-views`` builds the same views from the ECO's database under
``build/eco/flow``, and ``views/eco/`` holds its LEF and Liberty models. The
chip takes release 1.2's views in place of release 1.1's. The figures on this
page are release 1.1's, and release 1.2's are in the README's table.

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
       netlist keeps every cell with its supply pins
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
OpenSTA session with only the kit's Liberty files and the views' netlist.
Every file reads without a warning, and the views alone give the same worst
slack as sign-off on the same layout (``signoff run ... --only slack --out
build/signoff-views-slack``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, views (ns)
     - setup, sign-off (ns)
     - hold, views (ns)
     - hold, sign-off (ns)
   * - func, ss
     - +0.927
     - +0.927
     - +0.407
     - +0.407
   * - func, tt
     - +5.289
     - +5.289
     - +0.192
     - +0.192
   * - func, ff
     - +5.402
     - +5.402
     - +0.106
     - +0.105
   * - shift, ss
     - +5.639
     - +5.639
     - +0.452
     - +0.452
   * - shift, tt
     - +7.471
     - +7.471
     - +0.211
     - +0.211
   * - shift, ff
     - +8.228
     - +8.228
     - +0.111
     - +0.111

Sign-off's setup figure for shift mode comes from its output check
(``cfg_rst_n`` to ``s_axi_arready``).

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
on met3 on the west and east edges. The table is written by
``scripts/pin_table.py`` from the committed LEF. Positions run from the
south-west corner, along x on the north and south edges and along y on the
west and east edges.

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
     - ``sample_ant0[23:0]``
     - input
     - met3
     - 878.90 to 1,066.58
   * - west
     - ``sample_ant1[23:0]``
     - input
     - met3
     - 880.94 to 1,064.54
   * - west
     - ``rx_clk``
     - input
     - met3
     - 974.78
   * - west
     - ``sample_valid``
     - input
     - met3
     - 1,021.70
   * - west
     - ``rx_rst_n``
     - input
     - met3
     - 1,035.98
   * - north
     - ``cfg_rst_n``
     - input
     - met2
     - 2,175.11
   * - north
     - ``irq``
     - output
     - met2
     - 2,177.41
   * - north
     - ``s_axi_araddr[11:0]``
     - input
     - met2
     - 2,179.71 to 2,736.31
   * - north
     - ``s_axi_arready``
     - output
     - met2
     - 2,202.71
   * - north
     - ``s_axi_arvalid``
     - input
     - met2
     - 2,205.01
   * - north
     - ``s_axi_awaddr[11:0]``
     - input
     - met2
     - 2,207.31 to 2,717.91
   * - north
     - ``s_axi_bresp[1:0]``
     - output
     - met2
     - 2,225.71 to 2,271.71
   * - north
     - ``s_axi_rdata[31:0]``
     - output
     - met2
     - 2,228.01 to 2,317.71
   * - north
     - ``s_axi_awvalid``
     - input
     - met2
     - 2,239.51
   * - north
     - ``s_axi_bvalid``
     - output
     - met2
     - 2,241.81
   * - north
     - ``s_axi_bready``
     - input
     - met2
     - 2,253.31
   * - north
     - ``cfg_clk``
     - input
     - met2
     - 2,264.81
   * - north
     - ``s_axi_awready``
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
     - 1,135.94 to 1,170.62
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
Its pin therefore carries 0.158 pF at ss (0.136 pF at ff, from the Liberty
models), against 0.012 pF on ``cfg_clk`` and 0.020 pF on ``rx_clk``. The
chip's driver must be at least as strong as the clkbuf_8 that sign-off
assumes, which gives the pin a 0.42 ns edge at ss.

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

The static drop of run 24's whole sign-off is 0.80% (14.4 mV) of the supply
at the workload's power at tt (90.4 mW, of which 43.1 mW in the SRAMs), fed
over the ring pins. Release 1.0 read 0.95% at 112.7 mW and run 11 1.00% at
125.7 mW. Sign-off's limit is 3%. The chip's grid and the block's
drops add, so the chip must keep its own drop to the ring within what is
left of its budget.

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
     - ss driver, ns
     - ff mean (range), ns
     - ff driver, ns
   * - core_clk
     - 11,315
     - 3.021 (2.765 to 3.190)
     - 0.341
     - 1.141 (1.025 to 1.188)
     - 0.140
   * - cfg_clk
     - 958
     - 3.057 (2.841 to 3.183)
     - 0.037
     - 1.107 (1.019 to 1.153)
     - 0.014
   * - rx_clk
     - 488
     - 1.106 (1.099 to 1.114)
     - 0.057
     - 0.431 (0.428 to 0.436)
     - 0.024

These are ``make check-views`` figures on run 24's layout, whose sign-off
read the same core_clk mean at ss (3.021 ns). Release 1.0 (run 12) read
3.005 ns at ss and 1.129 ns at ff for core_clk, so a chip balanced to
release 1.0 stays within 0.02 ns of the block. The driver columns are run
11's and were not measured again; the pin's load is nearly unchanged. The
SRAMs' port 1 clock pins are tied low and do not count, and the count
includes the gates' tail counters and the SRAM wrappers' select registers
of release 1.1. The cfg_clk tree is delayed on purpose to end at core_clk's
mean, so the 2:1 paths see one clock. The Liberty models also carry the
clock-tree paths of each clock (``min_clock_tree_path`` and
``max_clock_tree_path``), from the pin alone, for a tree builder that reads
them.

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
figure and its maximum to at least the second.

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

The reset ports are asynchronous. Each reaches only the first two flops of
its synchronizer and is bounded to one period of its domain from the pin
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
edge at the input of the clock driver.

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
     - 2.310
     - 2.307
     - 2.310
   * - ``s_axi_wdata[0]``
     - cfg_clk
     - hold
     - 1.791
     - 1.789
     - 1.792
   * - ``scan_in[0]``
     - core_clk
     - setup
     - -0.373
     - -0.401
     - -0.385
   * - ``scan_in[0]``
     - core_clk
     - hold
     - 1.130
     - 1.128
     - 1.144
   * - ``fe_ctrl[0]``
     - core_clk
     - latest clock-to-output
     - 4.715
     - 4.506
     - 4.731
   * - ``fe_ctrl[0]``
     - core_clk
     - earliest clock-to-output
     - 4.098
     - 4.325
     - 4.108
   * - ``s_axi_rdata[0]``
     - cfg_clk
     - latest clock-to-output
     - 4.788
     - 4.566
     - 4.794
   * - ``s_axi_rdata[0]``
     - cfg_clk
     - earliest clock-to-output
     - 4.100
     - 4.314
     - 4.098

``scan_in[0]`` is the only core_clk input, and it idles in functional mode.
Its negative setup figure means the data may arrive up to 0.4 ns after the
clock edge, because the capture register sits behind 3 ns of tree.

The setup and hold checks of the model already hold the block's 5% derate.
On run 24's layout the script compares ten input checks in all
(``s_axi_awaddr[2]``, ``scan_in[13]`` and ``sample_valid`` besides those
above). Nine agree with the block within 17 ps, the setup of ``scan_in[0]``
being the furthest. The hold of ``s_axi_awaddr[2]`` reads 47 ps more in the
model than in the block, on the safe side for the chip. That address now
also reaches the enable of the configuration registers' clock gates, whose
gating check the model carries as an ordinary hold. The model's
clock-to-output arcs carry no derate, so on their own they are 0.21 to
0.31 ns optimistic both for setup and for hold at the chip. The chip must
therefore derate the block's instance like its own cells, with
``set_timing_derate -early 0.95`` and ``-late 1.05`` as sign-off's SDC does,
which derates delays and leaves timing checks alone. With that derate, every
other compared figure lies within 10 ps of the block's (17 ps on run 12's
layout).
On run 11's layout the same comparison at ff
(``make compare-model MODEL_CORNER=ff``) agreed within 12 ps with the
derate; it was not run again on runs 12 or 24.
The model writer leaves out exceptions written with ``-through`` or
``-to``, which can only make a model tighter.

Resets
------

Each domain has its own active-low reset port and can be reset alone. The
core and cfg resets pass two-flop synchronizers and act synchronously on
their own clock, so each must be held low for at least three cycles of its
clock with the clock running (39 ns for core_rst_n, 78 ns for cfg_rst_n).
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
   enable the PEAK and SSB_DONE interrupts.
3. On SSB_DONE read the soft bits, SSB_ID and SSB_POS, decode the PBCH, and
   write SOFTBIT_RELEASE.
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
(``runs/lanes.rst``), standard cells only.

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
       the false-alarm rate of a THRESHOLD ``T`` in the both-antenna mode,
       firmware programs ``64 (t - ln(1 + t))`` with ``t = T / 64`` (about
       843 for 1,024), keeps EXPECTED_POS at least ``20 LANES + 180`` and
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
equivalence tool proves the present netlist equal to the frozen RTL with
exactly that tie applied (``tools/equiv_frozen.rst``). No other value has
been laid out or timed beyond synthesis's own estimate.

SRAM views
----------

The sky130 SRAM macros ship a typical Liberty view only. Sign-off times them
with it at every corner and derates them by 10%, so every figure through a
macro is an estimate. This covers the worst setup paths at tt and ff (an
SRAM read into its capture register), hold into the SRAM pins, the SRAMs' clock offsets in the skew
schedule, their 55.0 mW of the workload's power, and their share of the
0.95% static drop, for which each macro counts 6 mW. No path joins a port
and an SRAM pin, so the port arcs of the models do not rest on the SRAMs'
view.

SRAM input slew
~~~~~~~~~~~~~~~

The kit characterizes the SRAM inputs for slews up to 0.04 ns, which no cell
meets at ss. Every switching SRAM input therefore has a buffer of its own
just outside the macro's halo, whose short net to the pin no repair may
buffer again, and the run-time copy of the SRAM Liberty holds every input but
the clocks to 0.15 ns, which sign-off's electrical check applies. The ECO
stage gives the next stronger buffer to any pin that sign-off's parasitics
still put over 0.135 ns. ``scripts/sram_slews.tcl`` reads the worst slew of
each pin class at ss on the SPEF of ``make views``.

.. list-table::
   :header-rows: 1

   * - pin class
     - pins
     - run 11 at ss (ns)
     - run 12 at ss (ns)
     - run 24 at ss (ns)
   * - address (addr0)
     - 60
     - 0.469
     - 0.088
     - 0.089
   * - data (din0)
     - 224
     - 0.525
     - 0.136
     - 0.132
   * - mask (wmask0)
     - 28
     - tied
     - tied
     - tied
   * - chip select (csb0)
     - 7
     - 0.335
     - 0.087
     - 0.087
   * - write enable (web0)
     - 7
     - 0.342
     - 0.086
     - 0.086
   * - clock (clk0)
     - 7
     - 0.193
     - 0.205
     - 0.215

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
rx_clk. Every clock port runs at 20 MHz in shift.

What was checked
----------------

On run 24's layout, ``make signoff`` from a clean checkout of release 1.1's
commit ran ``make views``, the whole sign-off (its ``rebuilt`` check passed
4 of 4 on the committed views) and ``make check-views``, in which every
line passed in both modes at the three corners (``runs/release.rst``). We
ran ``make compare-model`` at ss on the same layout, rebuilt from the same
files in another checkout. On run 11's layout the ``rebuilt`` check was
seen to fail on a model value changed by hand, the comparison also ran at
ff, and the LEF was read back in OpenROAD (206 pins on a 2,747.68 x
1,890.48 um block).

Not run: a chip-level placement, route or timing with these views, LVS or
DRC of a top that instances the block, and a layout at any LANES but 42.
