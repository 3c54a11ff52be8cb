===================================
FESTOON-RSE Interface Specification
===================================

1 Ports
=======

The top module is the SystemVerilog module ``festoon_rse`` with the parameter ``SORT_DEPTH`` (default 8, range 8 to 32).
Its ports are listed below in the order of the module header. clk_core is the block's own core clock, taken from clk_w in
mode W and from clk_n in mode N (Specification, section 6).

=================  ====  =====  ==========  ==============================================================
Port               Dir   Width  Clock       Description
=================  ====  =====  ==========  ==============================================================
``clk_w``          in    1                  wideband clock, 122.88 MHz
``clk_n``          in    1                  narrowband clock, 102.4 MHz, asynchronous to clk_w
``clk_cfg``        in    1                  register port clock, 61.44 MHz
``scan_clk``       in    1                  test clock, 25 MHz
``rst_core_n``     in    1      async       core reset, active low
``rst_cfg_n``      in    1      async       configuration reset, active low
``test_mode``      in    1      static      1 selects test (scan) mode
``scan_en``        in    1      scan_clk    scan shift enable
``scan_in``        in    8      scan_clk    chain inputs
``scan_out``       out   8      scan_clk    chain outputs, 0 in the RTL, driven after scan insertion
``dfe_sample``     in    28     clk_core    sample, I in [13:0], Q in [27:14] (section 2)
``dfe_valid``      in    1      clk_core    one sample per high cycle
``dfe_gain``       in    6      clk_core    AGC gain code of the sample
``dfe_settle``     in    1      clk_core    AGC or LO settling
``rt_data``        out   40     clk_core    retune command (section 3)
``rt_valid``       out   1      clk_core    retune valid
``rt_ready``       in    1      clk_core    retune ready
``cand_tdata``     out   64     clk_core    candidate word (section 4)
``cand_tvalid``    out   1      clk_core    candidate valid
``cand_tlast``     out   1      clk_core    last word of a band's list
``cand_tready``    in    1      clk_core    candidate ready
``cfg_awaddr``     in    12     clk_cfg     write address
``cfg_awvalid``    in    1      clk_cfg
``cfg_awready``    out   1      clk_cfg
``cfg_wdata``      in    32     clk_cfg     write data
``cfg_wstrb``      in    4      clk_cfg     write strobes, must be 4'hF
``cfg_wvalid``     in    1      clk_cfg
``cfg_wready``     out   1      clk_cfg
``cfg_bresp``      out   2      clk_cfg     write response
``cfg_bvalid``     out   1      clk_cfg
``cfg_bready``     in    1      clk_cfg
``cfg_araddr``     in    12     clk_cfg     read address
``cfg_arvalid``    in    1      clk_cfg
``cfg_arready``    out   1      clk_cfg
``cfg_rdata``      out   32     clk_cfg     read data
``cfg_rresp``      out   2      clk_cfg     read response
``cfg_rvalid``     out   1      clk_cfg
``cfg_rready``     in    1      clk_cfg
``cfg_irq``        out   1      clk_cfg     interrupt, level, registered
=================  ====  =====  ==========  ==============================================================

The sample, gain, retune and candidate pins are on the south edge. They are placed west to east, least significant bit
first, in the order ``dfe_sample``, ``dfe_valid``, ``dfe_gain``, ``dfe_settle``, ``rt_data``, ``rt_valid``, ``rt_ready``,
``cand_tdata``, ``cand_tlast``, ``cand_tvalid``, ``cand_tready`` (145 pins). The ``cfg_*`` pins, clocks, resets and test
pins are on the north edge.

2 Sample Input
==============

The DFE sends one sample in every cycle in which ``dfe_valid`` is high, with no back-pressure. ``dfe_gain`` and
``dfe_settle`` belong to the sample presented in the same cycle. The fields of a sample are listed below.

=================  ========  ============================================================
Port bits          Field     Format
=================  ========  ============================================================
dfe_sample[13:0]   I         14-bit two's complement
dfe_sample[27:14]  Q         14-bit two's complement
dfe_gain[5:0]      gain      AGC gain code, index into the gain table
dfe_settle         settle    1 while the AGC or the LO settles, masks the sample
=================  ========  ============================================================

Samples must be at least 4 clk_core cycles apart. The DFE sends one every 4 cycles in W and one every 8 in N, and the block
accepts any spacing of 4 cycles or more. The sample index n counts accepted samples from the end of the last core reset and
selects the channelizer branch (n mod 64). Every sample presented outside a core reset is accepted, so the DFE can track n.
A gain change or ``dfe_settle`` invalidates the frames whose clean run includes the sample (Specification, section 4.3).

3 Retune Command
================

A retune command tunes the LO for the next dwell. Its word is listed below, with e the channel-list entry of the dwell
(section 7.3), so ``rt_data`` = {e[35:32], e[47:44], e[31:0]}.

=================  ==========  ================================
Bits of rt_data    Field       Source
=================  ==========  ================================
[31:0]             LO word     e[31:0]
[35:32]            gain hint   e[47:44]
[39:36]            band        e[35:32]
=================  ==========  ================================

``rt_valid`` stays high until ``rt_ready`` is high at a rising edge, and ``rt_data`` does not change meanwhile. The retune
is accepted at the rising edge at which both are high. ``rt_valid`` rises within 6 clk_core cycles of the dwell's last
sample (Specification, section 4.2), and the first retune of a scan follows the START write. ``rt_ready`` may stay low for
any time. Frames that end before acceptance are invalid and the dwell's frame limit starts only at acceptance. A dwell
never ends before its own retune is accepted, so a new command never waits behind an unaccepted one.

4 Candidate Stream
==================

After each band the block sends the band's list on an AXI4-Stream interface. A list is ``SORT_DEPTH`` words, strongest
first, with ``cand_tlast`` on the last word. A band without any valid frame sends an empty list, which is one word with the
empty bit and ``cand_tlast``. A dropped or stopped band sends nothing, so its sequence number is missing from the stream.
``cand_tdata`` and ``cand_tlast`` are stable while ``cand_tvalid`` is high and ``cand_tready`` is low. The word format is
listed below.

=========  =============  ================================================================================
Bits       Field          Meaning
=========  =============  ================================================================================
[23:0]     power          mean power m of the raster point (Specification, section 3.6)
[31:24]    count          valid frames of the point's dwell, minus one
[40:32]    point          raster point, dwell * 64 + bin
[41]       short          the point's dwell ended short
[42]       empty          empty list, bits [41:0] are then 0
[47:43]    group          channel-list group g of the band
[63:48]    sequence       band sequence number since START, dropped bands included
=========  =============  ================================================================================

Ties in power are sent in ascending point order. The DSP can wait any time between words. While it waits, later bands
queue in the sorter and the two maps, and a band that finds no free map is dropped (Specification, section 4.4).

5 Register Port
===============

5.1 Transfers
-------------

The register port is an AXI4-Lite slave on clk_cfg with 12-bit byte addresses and 32-bit data. It serves one access at a
time and accepts no new address until the response of the previous access has been taken. AW and W are taken together.
``cfg_awready`` and ``cfg_wready`` are equal and rise only while ``cfg_awvalid`` and ``cfg_wvalid`` are both high, so a
master must not wait for ``cfg_awready`` before raising ``cfg_wvalid``. If a write (AW and W valid) and a read (AR valid)
are presented in the same cycle, the write goes first and the read follows, so a read of the same register returns the
written value. A write presented no later than a read goes first, also while both wait for a previous access, and a read
presented in an earlier cycle may go first (the order is free).

The responses are listed below.

==========  =======  ====================================================================================
Code        Name     Returned for
==========  =======  ====================================================================================
2'b00       OKAY     every other access, including writes to read-only registers, which are ignored
2'b10       SLVERR   a write with ``cfg_wstrb`` other than 4'hF (nothing changes), and an access to a core
                     resource while the core is in reset (section 8)
2'b11       DECERR   an unmapped address
==========  =======  ====================================================================================

DECERR is checked first, then the strobes, then the core reset. Read data is 0 with any error response, and unused bits
read 0. Registers from CTRL upwards and the three memory windows are core resources. They are reached through the
configuration bridge, which crosses to clk_core and back. For a core resource the B response is sent after the write has
been performed in the core, and the R response carries the value read there, so the next access sees the effect of the
previous one.

5.2 Interrupt
-------------

``cfg_irq`` is the registered OR of IRQ_STATUS AND IRQ_ENABLE and stays high while any enabled bit is set. Core events
cross to clk_cfg as toggles through three flops (Specification, section 6.5). The events are listed below.

=====  ===============  =========================================================================
Bit    Event            Raised when
=====  ===============  =========================================================================
0      LIST_READY       a list has been copied into the candidate output buffer
1      BAND_DROPPED     a band found no free map and was dropped
2      DWELL_SHORT      a dwell reached its frame limit
3      SCAN_DONE        IDLE became 1 after BUSY fell
4      MODE_SWITCHED    ``mode_select`` changed
=====  ===============  =========================================================================

6 Register Map
==============

The registers are listed below. Every other address is unmapped (0x00C, 0x030 to 0x1FC, 0x300 to 0x3FC).

=============  ===========  ==========  ======  ============  ==================================================
Address        Name         Access      Domain  Reset         Content
=============  ===========  ==========  ======  ============  ==================================================
0x000          ID           RO          cfg     0x46525310    [31:8] 0x465253, [7:0] ``SORT_DEPTH`` (16 shown)
0x004          IRQ_ENABLE   RW          cfg     0             [4:0] one enable per event
0x008          IRQ_STATUS   W1C         cfg     0             [4:0] one bit per event (section 5.2)
0x010          CTRL         RW          core    0             scan control
0x014          MODE         RW          core    0             [0] requested clock, 0 = clk_w (W), 1 = clk_n (N)
0x018          SCAN_CFG     RW          core    0             [7:0] LIST_LAST, [15:8] SETTLE_FRAMES
0x01C          STATUS       RO, W1C     core    0x002         scan state
0x020          DROPPED      RO          core    0             [15:0] bands dropped since START, saturating
0x024          SHORT        RO          core    0             [15:0] dwells ended short since START, saturating
0x028          BAND_COUNT   RO          core    0             [15:0] bands begun since START, modulo 2^16
0x02C          SORT_CYCLES  RO          core    0             [15:0] sorter cycles of the last band
0x200-0x2FC    GAIN         RW          core    0x4000        gain table (section 7.1)
0x400-0x7FC    COEF         RW          core    undefined     coefficients (section 7.2)
0x800-0xFFC    LIST         RW          core    undefined     channel list (section 7.3)
=============  ===========  ==========  ======  ============  ==================================================

The fields of the control and status registers are listed below.

=============  ======  ===============  ========  ===============================================================
Register       Bits    Field            Access    Meaning
=============  ======  ===============  ========  ===============================================================
CTRL           [0]     START            W, 0      write 1 to start a scan (Specification, section 4.2)
CTRL           [1]     STOP             W, 0      write 1 to stop the scan (Specification, section 4.6)
CTRL           [2]     CONTINUOUS       RW        1 wraps to group 0 after the last group
CTRL           [3]     MEM_LOADED       RW        set by software after loading coefficients and channel list,
                                                  cleared by a core reset
SCAN_CFG       [7:0]   LIST_LAST        RW        channel list length minus one
SCAN_CFG       [15:8]  SETTLE_FRAMES    RW        frames added to every dwell's frame limit
STATUS         [0]     BUSY             RO        a scan is running
STATUS         [1]     IDLE             RO        the engine is idle (Specification, section 4.5)
STATUS         [2]     ACTIVE_MODE      RO        ``mode_select``, the clock now driving clk_core
STATUS         [3]     SWITCH_PENDING   RO        MODE differs from ACTIVE_MODE
STATUS         [4]     MEM_LOADED       RO        copy of CTRL.MEM_LOADED
STATUS         [8]     START_ERROR      W1C       a START was refused
=============  ======  ===============  ========  ===============================================================

START and STOP read 0. A CTRL write sets CONTINUOUS and MEM_LOADED from its data, and a START in the same write is
judged with the new MEM_LOADED. A START is therefore written together with the MEM_LOADED and CONTINUOUS values to keep
(for example 0x9 for a single pass). A MODE write is stored at once and reads back the new value. SETTLE_FRAMES is used
from the next dwell that begins, LIST_LAST from the next accepted START. SORT_CYCLES counts the cycles from the sorter's
first map read to its last, inclusive, and reads 512 when the sorter keeps its rate.

7 Memory Windows
================

7.1 Gain table
--------------

GAIN[c] at 0x200 + 4c holds in bits [15:0] the unsigned gain of code c (c = 0 to 63), where 0x4000 is 1.0. Bits [31:16]
read 0. The table is made of flops and every entry resets to 0x4000.

7.2 Coefficients
----------------

The 64 rows of 8 coefficients take four words each. Row b sits at 0x400 + 16b, and its word w (w = 0 to 3) at
0x400 + 16b + 4w holds tap 2w in bits [15:0] and tap 2w + 1 in bits [31:16], each 16-bit two's complement. Words 0 and 1
are stored in ``u_coefficient[0]``, words 2 and 3 in ``u_coefficient[1]``.

7.3 Channel list
----------------

Entry e (0 to 255) takes two words. Word 0 at 0x800 + 8e holds entry bits [31:0], and word 1 at 0x804 + 8e holds entry bits
[47:32] in its bits [15:0], with bits [31:16] ignored on write and read as 0. The entry format is listed below.

=========  ==========  ==============================================================
Bits       Field       Meaning
=========  ==========  ==============================================================
[31:0]     LO word     sent in ``rt_data[31:0]``
[35:32]    band        sent in ``rt_data[39:36]``
[43:36]    dwell       valid frames of the dwell minus one (1 to 256 frames)
[47:44]    gain hint   sent in ``rt_data[35:32]``
=========  ==========  ==============================================================

8 Resets
========

Both resets assert asynchronously and are released through two-flop synchronizers. No port accepts a transfer while the
logic behind it is in reset. The state of the ports during each reset is listed below.

=====================================  ==============================================  ==================================
Ports                                  ``rst_core_n`` low                              ``rst_cfg_n`` low
=====================================  ==============================================  ==================================
``dfe_*``                              ignored                                         accepted, the core keeps scanning
``rt_valid``, ``cand_tvalid``          0, a waiting retune or a list in progress is    unaffected
                                       withdrawn
``rt_ready``, ``cand_tready``          ignored                                         unaffected
``cfg_awready``, ``cfg_wready``,       normal, core resources answer SLVERR            0
``cfg_arready``
``cfg_bvalid``, ``cfg_rvalid``         normal                                          0
``cfg_irq``                            unaffected                                      0
=====================================  ==============================================  ==================================

A core reset alone restarts the core. BUSY is 0, IDLE is 1, the counters are 0 and the gain table holds 0x4000. MODE and
ACTIVE_MODE are 0, so clk_core runs from clk_w and the DFE must send W samples. MEM_LOADED is 0 and the contents of the
coefficient and channel-list memories are undefined, so START is refused until they have been reloaded and MEM_LOADED set
again. A list cut by the reset has no ``cand_tlast``, and the DSP discards it. The sample index restarts at 0 with the
first sample accepted after the release. The DFE must not present a sample before the fourth clk_w rising edge after
``rst_core_n`` rises. An earlier sample may be accepted or ignored (the order is free).

The register port is not behind the core reset. It keeps taking accesses, and those to core resources reach no logic in
reset, because the configuration side answers them with SLVERR while it sees the core in reset. It sees the core reset
through a flag that is set at the second or third clk_cfg edge after ``rst_core_n`` falls and cleared at the fourth or
fifth clk_cfg edge after it rises. An access to a core resource that is open while the flag is set gets SLVERR with read
data 0 and writes nothing. A response registered at one of the first four clk_cfg edges after ``rst_core_n`` falls may
instead carry the access's own result, if the core completed the access before the reset (the order is free). An access
that starts before the fifth clk_cfg edge after ``rst_core_n`` rises gets SLVERR or is served (the order is free), and
later accesses are served. ID, IRQ_ENABLE and IRQ_STATUS keep their values, and the reset itself raises no event. Events
that the core raises in the last two clk_cfg cycles before ``rst_core_n`` falls may be lost (the order is free).

A configuration reset alone clears IRQ_ENABLE and IRQ_STATUS, and the core keeps scanning with its registers unchanged.
``cfg_awready``, ``cfg_wready``, ``cfg_arready``, ``cfg_bvalid``, ``cfg_rvalid`` and ``cfg_irq`` stay 0 during the reset
and for the two or three clk_cfg cycles of its synchronizer. An access presented in the first cycle after the release
waits until the ready rises and is then served. Core events from the reset up to the fifth clk_core edge after its
release are lost and are not reported afterwards. An access open at the reset gets no response. If it was a write to a
core resource, the addressed word or register is left either old or new, never mixed, and no other word changes
(Specification, section 7.3).

Both resets together act as each alone. Each reset must last at least 66 ns, and the clock that drives clk_core must run
during either reset. A register access may be presented from the first clk_cfg cycle after either release
(Specification, section 7.4).

9 Concurrent Requests
=====================

The outcome wherever requests meet on one register or resource is listed below.

=====================================================  ==============================================================
Situation                                              Outcome
=====================================================  ==============================================================
Write and read of one register in the same cycle       write first, the read returns the written value
Event sets an IRQ_STATUS bit in the cycle of a         the bit stays set
W1C write to it
Read of a core register that changes during the        returns a value the register held during the access
access
COEF write while the datapath uses that macro          the datapath has priority, the write takes the next free cycle
COEF row rewritten while the datapath uses it          the row may mix old and new words (the order is free), every
                                                       32-bit word is written whole
LIST write while a scan runs                           an entry already prefetched for the next dwell is used as
                                                       prefetched, an entry used between its two word writes may mix
                                                       them (the order is free)
COEF or LIST read while a scan runs                    served in a free cycle of the macro
GAIN write while frames are in flight                  takes effect from the next bin (the order is free within a
                                                       frame)
SCAN_CFG write while BUSY                              SETTLE_FRAMES used from the next dwell that begins, LIST_LAST
                                                       from the next accepted START
CONTINUOUS written while BUSY                          read when the last dwell of the last group ends
START while BUSY                                       refused, START_ERROR set, the scan is not affected, CONTINUOUS
                                                       and MEM_LOADED are taken from the write
START while MEM_LOADED is 0                            refused, START_ERROR set
START while SWITCH_PENDING is 1                        refused, START_ERROR set
START and STOP in one write                            STOP is performed, START is ignored, START_ERROR is not set
START while not BUSY but not IDLE                      accepted, lists of earlier bands follow with their own
                                                       sequence numbers, a band finding its map busy is dropped. If
                                                       a retune still waits on ``rt_valid``, band 0 begins one cycle
                                                       after it is accepted, and a STOP before then leaves the scan
                                                       without a retune (Specification, section 4.2)
STOP while a retune waits on ``rt_valid``              the retune stays until accepted, then nothing more is issued
STOP while not BUSY                                    a band still FILLING after a single pass is discarded,
                                                       otherwise no effect
MODE write while not IDLE                              stored at once, SWITCH_PENDING set, the switch waits for IDLE
                                                       (a continuous scan reaches IDLE only after STOP). The switch
                                                       follows IDLE at once, so the DFE must be stopped before IDLE
                                                       is reached, and after a single pass MODE is written only once
                                                       IDLE
MODE write back to ACTIVE_MODE before the switch       no switch, SWITCH_PENDING clears
Core resource access during a clock switch             served after clk_core runs again
Samples during a clock switch                          not allowed, the DFE must be stopped
List ready while the output buffer holds an            the copy and the sorter wait, later bands may be dropped
undrained list
Band claims a map that is not FREE                     the band is dropped, no list is sent, its number is skipped
=====================================================  ==============================================================

Software should load the coefficients and the channel list only while not BUSY, wait for IDLE and drain the candidate
stream before a START, and follow the mode change order of the Specification, section 4.6.
