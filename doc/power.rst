Power
=====

The block draws its power in the clock. Of release 1.0's 112.7 mW on the
workload at tt (run 12), 42.0 mW is the fixed 6 mW that sign-off adds to each
of the seven SRAMs, and the block's own 70.7 mW splits as follows. The tables
come from ``scripts/power_breakdown.py``, which reads the sign-off's
per-instance power report (``power/instances.tsv``). Its records for each
layout are in ``runs/power.rst``.

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - power (mW)
     - what it is
   * - registers
     - 12,735
     - 33.28
     - 32.33 mW internal, almost all of it at the clock pins
   * - clock tree
     - 816
     - 19.77
     - 810 of the buffers are ``clkbuf_16``
   * - SRAMs (Liberty)
     - 7
     - 13.00
     - ``clk0`` is charged on every edge, selected or not
   * - combinational
     - 36,267
     - 4.11
     -
   * - clock gates
     - 43
     - 0.54
     - the correlator's lane and delay-line gates

Every register is clocked on every edge of its clock. A register that holds
its value still burns about 2.6 uW at its clock pin, and the tree buffers
that drive it burn more. So the savings come from stopping clocks where
nothing changes: at the SRAMs between accesses, in the units that sit idle
between SSBs, and in the register file between writes. The tree is then
rebuilt with leaf buffers sized to their loads.

Clock gating
------------

Each gate is an integrated clock gate (latch and AND) from the library. Its
enable is sampled while the clock is low. Most enables below are driven by
registers of the same clock and arrive well inside the cycle. The register
file's enable also takes ``write_accept``, which comes from the AXI input
ports through one register (``write_ready``), and the engine's and the PBCH
unit's take a few terms across the 2:1 boundary. The gating check of the gate
cell times every enable at ss and ff like any other path.

.. list-table::
   :header-rows: 1

   * - gate
     - registers or pin
     - enable
     - test enable
   * - ``u_ring.u_bank0`` to ``u_bank3``
     - ``clk0`` of one ring bank
     - the bank's chip select, now or in the previous cycle
     - ``scan_en``
   * - ``u_fft.u_buf0``, ``u_fft.u_buf1``
     - ``clk0`` of one FFT buffer
     - the buffer's chip select, now or in the previous cycle
     - ``scan_en``
   * - ``u_pbch.u_softbits``
     - ``clk0`` of the soft-bit buffer
     - its chip select, now or in the previous cycle
     - ``scan_en``
   * - ``u_engine``
     - sequencer, ring reads, run fields, weight unit and combiner
     - reset, peak, busy, combiner pipeline, tail
     - ``scan_en``
   * - ``u_fft``
     - sequencer, butterfly, twiddles, buffer commands, captures
     - reset, start, busy, load, result read and its pipeline, tail
     - ``scan_en``
   * - ``u_sss``
     - every register
     - reset, start, not idle, tail
     - ``scan_en``
   * - ``u_pbch``
     - every register
     - reset, either start, not idle, soft-bit read and its pipeline, tail
     - ``scan_en``
   * - ``u_regs``
     - the configuration registers
     - reset, accepted write
     - ``scan_en``

The SRAM gates sit in the wrappers (``sram_256x32``, ``sram_512x32``), right
in front of ``clk0``, and are clocked from the free-running clock. The chip
select is the wrapper's ``cs`` input, which is a register at the macro. The
macro registers its chip select on every edge, and its word line stays
enabled while the clock is low after a selected edge. So the gate also
passes the one unselected edge that follows each access, which parks the
macro exactly as release 1.0 does, and stops only after that. The read data
is driven after the falling edge of the access and holds until the next
access, as before. Every gate, the SRAM gates included, has its test enable
on ``scan_en``, as the specification's section Modes asks.

Idle units
~~~~~~~~~~

A unit's gate lets the clock through while the unit works, and for a short
tail after it, so that pulses and pipelines settle before the clock stops.
Each unit gets one gate and one tail counter on the free-running clock.

``wake``
    The unit's synchronous reset, its start inputs, its own state away from
    idle, and its work in flight. The FFT also wakes on a load from the
    combiner and on a result read from the SSS search or the PBCH unit,
    which both come while it is idle, and stays awake until the read's
    command, capture and ``rd_valid`` registers are clear. The PBCH unit
    wakes on a soft-bit read from the register file until it is answered.
    The engine wakes on any peak, started or not, because ``peak_valid`` is
    a register and the start rule is not, and stays awake while samples are
    in the combiner's pipeline, which outlasts an aborted run.

``tail``
    Four edges after ``wake`` falls, so that ``done`` pulses clear and the
    short pipelines settle. The explicit terms above already cover the
    longest chains, so the tail is a margin.

Registers that follow inputs in every cycle stay on the free clock, because
they do not hold while the unit is idle:

* In the engine: the window bounds (``window_base``, ``window_wrap_len``),
  which follow the register file, and ``ignored``, ``skipped`` and ``held``,
  which answer peaks and release commands while the engine is idle.
* In the register file: the write and read channels, the commands, the
  interrupt and ``cfg_in_reset``. Only the configuration registers, which
  change on a write or a reset alone, are gated.

A few gated registers load every cycle in release 1.0 although nothing reads
them while their unit is idle. The FFT's buffer address and write data
follow ``rd_bin`` and ``load_data``, and its capture registers follow the
macros' outputs. Gated, they keep their last value until the unit wakes.
They are read only in cycles that the enable covers, so the block's outputs
are unchanged, cycle for cycle, though these registers are not.

Expected savings
~~~~~~~~~~~~~~~~

The ring takes a word every 2.5 cycles (30.72 MHz against 76.8 MHz), spread
over four banks, plus the engine's reads during a run. Each bank is then
selected in about an eighth of the cycles, so the ring's 8.56 mW of Liberty
power should drop by about 7 mW. The FFT buffers and the soft-bit buffer are
idle for most of the workload and should save another 3 to 4 mW. The four
idle units hold 2,436 registers at 8.1 mW and are idle about half of the
workload, which gives about 4 mW, and the register file's 956 registers at
1.5 mW change only on writes. The tree below each gate stops with it.

Clock tree
~~~~~~~~~~

Release 1.0's tree is built of ``clkbuf_16`` alone, about 14 sinks to a
leaf. A ``clkbuf_16`` burns about 14 uW of internal power at 76.8 MHz
whatever it drives. At the tree stage on release 1.0's placement,
``clkbuf_8`` leaves under a ``clkbuf_16`` trunk lowered the tree's power at
ss from 16.3 to 12.8 mW and raised the mean latency by 0.05 ns, while a free
choice of ``clkbuf_4`` to ``clkbuf_16`` at every level gave 13.7 mW for
0.54 ns more latency.

On the gated RTL the trunk stays ``clkbuf_16`` and each leaf gets
``clkbuf_8`` or ``clkbuf_16`` by its load. Every gate is copied before the
tree is built, so that no copy drives more than 24 registers within 100 um,
because a gate in front of a whole unit put four or five levels behind it
and made the whole tree late. After the tree, a leaf or gate copy that is
too slow for the clock pins' slew limit gets the strongest buffer or is
split again. The layouts that led there are in ``runs/clock_gating.rst``.

Results
~~~~~~~

Run 24, the layout of release 1.1, draws 90.4 mW on the workload at tt
against release 1.0's 112.7 mW, under the goal of 95 mW.

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.0 (mW)
     - release 1.1 (mW)
   * - SRAMs, Liberty
     - 13.00
     - 1.13
   * - registers
     - 33.28
     - 25.74
   * - clock tree
     - 19.77
     - 14.99
   * - clock gates
     - 0.54
     - 2.22
   * - combinational
     - 4.11
     - 4.28
   * - SRAMs, fixed share
     - 42.00
     - 42.00
   * - total
     - 112.70
     - 90.36

The SRAM gates saved what the estimate above gave, and the idle units and
the register file more than it, because they idle for most of the workload
(their registers fell from 9.60 to 2.03 mW). The tree and gates together
fell from 20.3 to 17.2 mW, although the 642 gate copies that keep the tree
inside its insertion limit cost 1.7 mW more than release 1.0's 43 gates.
The correlator, the ingress and the peak and combine units, 21.1 mW of
registers, are clocked as in release 1.0.

Verification
~~~~~~~~~~~~

* The locked testbench, with its mutants and coverage, runs on the gated RTL,
  and the sign-off runs it on both netlists.
* ``make lockstep`` runs the same testbench on the gated RTL beside release
  1.0's RTL and compares every output after every clock edge
  (:doc:`verification`, section Lockstep against release 1.0).
* The equivalence tool proves the placed netlist equal to the gated RTL. It
  does not compare the gated RTL with release 1.0's, which the lockstep run
  covers on the testbench's stimulus only.
* The gate copies are made at the tree stage, after that proof. The
  sign-off's ``equiv`` check proves the routed netlist, copies included,
  equal to the synthesized one, with each register's clock, and its ``rtl``
  check compares the routed netlist with the RTL.
