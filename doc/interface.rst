Cerise-SYNC interface
=====================

This is what firmware, the sample source and the front-end controller see of
``cerise_sync``. The function behind it is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - core_clk
     - in
     - 1
     -
     - 76.8 MHz main clock
   * - core_rst_n
     - in
     - 1
     -
     - core domain reset, active low
   * - cfg_clk
     - in
     - 1
     -
     - 38.4 MHz, core_clk divided by two, rising edges aligned
   * - cfg_rst_n
     - in
     - 1
     -
     - cfg domain reset, active low
   * - rx_clk
     - in
     - 1
     -
     - 30.72 MHz from the transceiver, asynchronous
   * - rx_rst_n
     - in
     - 1
     -
     - rx domain reset, active low
   * - sample_valid
     - in
     - 1
     - rx_clk
     - a sample pair is present; high at most one cycle in four, and may
       stay low for any time, every stage waiting for the samples
   * - sample_ant0, sample_ant1
     - in
     - 24 each
     - rx_clk
     - ``{I[11:0], Q[11:0]}``, two's complement
   * - s_axi_aw*, s_axi_w*, s_axi_b*, s_axi_ar*, s_axi_r*
     - 
     - 
     - cfg_clk
     - AXI4-Lite slave, 12-bit address, 32-bit data, no PROT signals
   * - irq
     - out
     - 1
     - cfg_clk
     - level, high while any enabled status bit is set
   * - fe_ctrl
     - out
     - 8
     - core_clk
     - gain-path and ramp controls, registered
   * - test_mode
     - in
     - 1
     -
     - 1 in scan modes, bypasses the reset synchronizers
   * - scan_en
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
   * - scan_in, scan_out
     - in, out
     - 16 each
     -
     - scan chains, stitched after placement (``scan_out`` is 0 in the RTL)

AXI4-Lite behaviour
-------------------

The slave accepts a write when AWVALID and WVALID are both high and no write
response is pending, with AWREADY and WREADY high in the same cycle, and
answers on B in the next cycle. WSTRB selects bytes of ordinary registers; a
command bit acts only if its byte is strobed. It accepts a read when no read
response is pending and answers on R in the next cycle, except in the
soft-bit window, whose data comes through the core domain a few cycles later.
Unmapped addresses read 0 and ignore writes, with OKAY. Address bits 1:0 are
ignored. The ready outputs are registered: AWREADY and WREADY rise in the
cycle after the slave sees AWVALID and WVALID both high, and ARREADY in the
cycle after it sees ARVALID.

A read and a write accepted in the same cycle are independent: the read
returns the value from before the write. While the cfg domain is in reset
AWREADY, WREADY and ARREADY are low. In the first cycle after the cfg reset
ends the slave accepts transfers normally.

While only the core domain is in reset, STATUS.CORE_IN_RESET reads 1. Reads
of the soft-bit window, writes to NCO_FREQ and writes with a command bit set
then complete with SLVERR, and a soft-bit read already in flight completes
with SLVERR. Ordinary register writes complete with OKAY, and the ordinary
fields of a CTRL write that ends with SLVERR are still written. The core
reset takes effect two core_clk edges after ``core_rst_n`` changes.
CORE_IN_RESET still reads 1 at the first cfg_clk edge after the core reset
ends, so that a core reset is seen however few core cycles the synchronizer
held it. By that edge the core
may have run for a cycle, and status fields from the core can differ from
their reset values. From the second cfg_clk edge after the end every access
behaves normally.

A cfg reset drops any write or read response still pending: BVALID and
RVALID go low without a handshake, and a soft-bit read still waiting gets no
response. The write or read may already have acted in the core (an NCO_FREQ
word loaded, a counter cleared, the buffer released). The AXI master must be
reset together with the cfg domain.

Registers
---------

All registers are 32 bits wide. Fields not listed read 0. RW1C bits clear
where a 1 is written. A "command" bit acts once in the core domain when 1 is
written and always reads 0. Counters saturate at their all-ones value.

LOCK, UNLOCK, SOFTBIT_RELEASE and an NCO_FREQ write act in the core cycle
that begins at the cfg_clk edge at which the write is accepted, always that
cycle. Every other field is in force from the same core cycle at the stage
that uses it: GAIN for each sample component that enters the gain stage,
SEARCH_SHIFT for each half-band output being requantized, THRESHOLD for
each threshold test and PEAK_WINDOW at the trackers' next search sample. A
sample already past a stage keeps the old value there, so the components of
one word can take different gains. A cfg reset returns the fields in the
same way, from the first cfg_clk edge at which the synchronized reset is
active.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x43530100
     - block identifier
   * - 0x004
     - CTRL
     - RW / command
     - 0
     - [0] SEARCH_EN, [1] ENGINE_EN, [2] ENGINE_FILTER, [8] LOCK (command),
       [9] UNLOCK (command), [10] SOFTBIT_RELEASE (command). While SEARCH_EN
       is clear the peak trackers hold no candidate and report no peak, and
       the correlator, the ring and the dwell count run on. Clearing
       ENGINE_EN lets a run in progress finish and hold its results.
       SOFTBIT_RELEASE with nothing held has no effect
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] LOCKED, [1] ENGINE_BUSY, [2] SOFTBITS_HELD, [3] CORE_IN_RESET,
       [4] ALIGNING, [5] SEARCH_ANTENNA (antenna searched now with LANES of
       21 to 41, else 0)
   * - 0x00C
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] PEAK, [1] SSB_DONE, [2] SSB_SKIPPED, [3] LOCK_LOST, [4] SAMPLE_DROP,
       [5] SSB_OVERRUN
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - same bits as IRQ_STATUS
   * - 0x014
     - GAIN
     - RW
     - 0x00001010
     - [7:0] antenna 0 gain, [15:8] antenna 1 gain, unsigned with 4 fraction
       bits
   * - 0x018
     - SEARCH_CFG
     - RW
     - 0x00004006
     - [3:0] SEARCH_SHIFT (0 to 11; 12 to 15 act as 11), [14:8] PEAK_WINDOW
       in 3.84 Msps samples (0 acts as 1)
   * - 0x01C
     - THRESHOLD
     - RW
     - 0x00000400
     - [15:0] THRESHOLD
   * - 0x020
     - PEAK_POS
     - RO
     - 0
     - last confirmed peak: [19:0] frame position, [21:20] N_ID2, [22]
       antenna searched when its sample entered (0 with LANES of 42 to 48)
   * - 0x024
     - PEAK_METRIC
     - RO
     - 0
     - [26:0] metric of the last confirmed peak
   * - 0x028
     - PEAK_COUNT
     - RO
     - 0
     - [15:0] confirmed peaks, [31:16] peaks that arrived while the engine
       was busy and did not restart its run. [31:16] counts such a peak one
       core cycle after [15:0] does, so a read can show it in [15:0] alone
   * - 0x02C
     - FRAME_OFFSET
     - RW
     - 0
     - [19:0] added to the frame count by LOCK, 0 to 767,999 (a larger value
       is taken as 0 and reads back as written)
   * - 0x030
     - EXPECTED_POS
     - RW
     - 0
     - [18:0] expected peak position within the half frame (180 to 367,615;
       at least ``20 LANES + 180`` with LANES of 21 to 41)
   * - 0x034
     - LOCK_CFG
     - RW
     - 0
     - [1:0] locked N_ID2 (3 acts as no match), [6:4] SSB period code
       (0: 5 ms, 1: 10, 2: 20, 3: 40, 4: 80, 5 to 7: 160 ms), [12:8] burst
       half-frame phase, [20:16] half-frame index loaded by LOCK
   * - 0x038
     - LOOP_CFG
     - RW
     - 0x04000A01
     - [4:0] KP_SHIFT, [12:8] KI_SHIFT (each 0 to 20; larger values act as
       20), [27:24] MISS_LIMIT (0 acts as 1)
   * - 0x03C
     - NCO_FREQ
     - RW
     - 0
     - [31:0] signed frequency word. A write loads the core's word once; a read
       returns the core's present word. An unstrobed byte keeps the word as it
       stands in the core cycle where the write acts, after any steering
       update of an earlier cycle
   * - 0x040
     - TRACK_STATUS
     - RO
     - 0
     - [8:0] signed error of the last steering peak (saturated), [15:12] miss
       count (kept when lock is lost, until the next LOCK), [31:16]
       OTHER_PEAKS
   * - 0x044
     - SAFE_STATE
     - RW
     - 0
     - [7:0] ``fe_ctrl`` value while not locked
   * - 0x048 + 4i
     - LEAD_i (i = 0 to 7)
     - RW
     - 0
     - [11:0] lead of ``fe_ctrl[i]`` in core cycles; values above 2,700 are
       stored as 2,700
   * - 0x068
     - TRUTH
     - RW
     - 0
     - [4i+3:4i] truth table of ``fe_ctrl[i]``; bit ``c`` is the output for
       symbol code ``c``
   * - 0x06C
     - ENGINE_CFG
     - RW
     - 0x000A0000
     - [1:0] ENGINE_NID2, [19:16] SOFT_SHIFT (reset 10). A run uses the
       SOFT_SHIFT in force when it starts or is last restarted
   * - 0x070
     - ENGINE_WIN_START
     - RW
     - 0
     - [19:0] start of the engine's frame-position window (768,000 or more is
       taken as 0 and reads back as written)
   * - 0x074
     - ENGINE_WIN_LEN
     - RW
     - 0
     - [19:0] length of the window; a peak at position ``p`` is inside when
       ``(p - start) mod 768000 < length``
   * - 0x078
     - SSB_ID
     - RO, held
     - 0
     - [9:0] N_ID, [12:10] i_SSB, [21:20] N_ID2, [31] valid, which reads 1
       exactly while the results are held (SOFTBITS_HELD)
   * - 0x07C
     - SSB_POS
     - RO, held
     - 0
     - [19:0] frame position of the run's peak (the starting peak, or the
       last peak that restarted the run)
   * - 0x080
     - SSB_START
     - RO, held
     - 0
     - [23:0] ring start ``P0`` of the run's peak
   * - 0x084
     - SSS_METRIC
     - RO, held
     - 0
     - [23:0] metric of the winning SSS hypothesis
   * - 0x088
     - FRAME_POS
     - RO
     - 0
     - [19:0] frame count during the core cycle that ends at the cfg_clk edge
       where the read address is accepted, [28:20] symbol index (one cycle
       behind the count at a symbol boundary)
   * - 0x08C
     - DROP_COUNT
     - RO, write clears
     - 0
     - [15:0] samples lost at a full FIFO, [31:16] ring overruns
   * - 0x090
     - SEARCH_CYCLES
     - RO, write clears
     - 0
     - [7:0] most core cycles the array took for one 3.84 Msps sample
   * - 0x094
     - SKIP_COUNT
     - RO
     - 0
     - [15:0] peaks skipped because the soft-bit buffer was held
   * - 0x400 + 4w
     - PATTERN_w (w = 0 to 17)
     - RW
     - 0
     - [2j+1:2j] code of symbol ``16w + j`` (symbols above 279 read 0)
   * - 0x800 + 4w
     - SOFTBIT_w (w = 0 to 215)
     - RO
     - 
     - soft bits ``4w`` to ``4w + 3``, one signed byte each; addresses
       0xB60 to 0xBFC read 0 like unmapped ones

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AXI read and write to one register accepted in the same cycle
     - the read returns the value from before the write
   * - soft-bit read while the engine writes the buffer
     - the engine's write goes first and the read waits one cycle; the read
       returns what the buffer holds then. Soft bits are consistent only
       while SOFTBITS_HELD is set
   * - soft-bit read before firmware releases the buffer
     - returns the held soft bits of the last run
   * - pattern or truth-table write while that symbol's event fires
     - the value used is the one held one core cycle after the event; a write
       whose B response has completed before the event is always used, one
       accepted after that cycle never, and one in between may go either way
   * - LEAD_i write while locked, for any position of the count
     - output ``i`` fires exactly once for each boundary: a lead raised past
       the count fires late, ``fe_ctrl[i]`` changing two core cycles after
       the cfg_clk edge at which the write is accepted, and a lead lowered
       after its event does not fire again
       (the specification's TDD switch section gives each case)
   * - LEAD_i write before the first event after the lock command
     - an output whose event position the count has passed when the switch
       is armed shows SAFE_STATE until the next boundary's event
   * - cfg reset while an SSB engine run is in progress
     - the run finishes and holds the soft-bit buffer; accepted peaks are
       skipped until SOFTBIT_RELEASE
   * - peak while the engine is busy
     - restarts the run if it comes 0 to 140 search samples after the run's
       peak with more than eight times its metric before symbol 2 has been
       read (specification, SSB engine), else counted in PEAK_COUNT[31:16]
       and ignored
   * - peak while the soft-bit buffer is held
     - counted in SKIP_COUNT, SSB_SKIPPED raised, held results unchanged
   * - LOCK and UNLOCK in one write
     - UNLOCK wins
   * - IRQ_STATUS clear in the same cycle as a new event of that bit
     - the event wins and the bit stays set
   * - LOCK acting in the same core cycle as a loss of lock or a steering
       update
     - LOCK takes effect and the loss or update of that cycle is discarded
   * - NCO_FREQ write acting in the same core cycle as a steering update
     - firmware's word is loaded and that cycle's loop update (frequency
       word and pending correction) is discarded. The peak still counts as
       steering: it clears the miss count and its error shows in
       TRACK_STATUS
   * - DROP_COUNT or SEARCH_CYCLES write acting in the same core cycle as an
       update of that counter
     - the counter clears and then takes the update
   * - SOFTBIT_RELEASE acting in the same core cycle as a peak that would
       start the engine
     - the release is seen first and the peak starts the engine
   * - access in the first cycle after a cfg reset ends
     - handled as in normal operation
   * - access at the first cfg_clk edge after a core reset ends
     - handled as during the core reset
   * - command written within one core cycle of the start of a core reset
     - completes with OKAY, and the reset clears its effect or, after a
       one-cycle reset, it acts just after the reset
