=====================================================
FESTOON-RSE Multiband RSSI Scan Engine Specification
=====================================================

1 Function
==========

FESTOON-RSE is the scan path of a drive-test network scanner. It takes complex samples from the digital front end (DFE),
splits them into 64 channels with a polyphase filter bank and a 64-point FFT, and accumulates the power of every channel
into a 512-point raster map per band. At the end of each band it ranks the strongest raster points and streams them to the
measurement DSP. A scheduler walks a channel list and sends an LO retune command between dwells.

The block is one flat level, ``festoon_rse``, in IHP SG13G2. It holds about 33,000 standard cells and nine single-port SRAM
macros and runs at 122.88 MHz at the slow corner (1.08 V, 125 C). Samples arrive with no back-pressure, one every 4 core
cycles in wideband mode (W) and one every 8 in narrowband mode (N). Every unit accepts a sample every 4 cycles, so N uses
the same datapath at a lower rate. Ports, registers and transfer rules are given in the Interface Specification.

The main figures of the block are listed below.

=============================  ==============================================================
Parameter                      Value
=============================  ==============================================================
Core clock, W / N              122.88 MHz (clk_w) / 102.4 MHz (clk_n)
Sample rate, W / N             30.72 MSPS / 12.8 MSPS, one sample per 4 / 8 core cycles
Channelizer                    64 branches, 8 taps each, 16-bit coefficients
Frame                          64 samples, 2.083 us in W, 5.0 us in N
Raster map                     512 points per band (8 dwells of 64 bins), two maps
Dwell                          1 to 256 valid frames
Candidate list                 ``SORT_DEPTH`` entries per band, 8 (range 8 to 32)
Channel list                   256 entries, up to 32 bands (groups)
Register port                  AXI4-Lite, 32-bit data, 12-bit address, 61.44 MHz
Memories                       nine single-port SRAMs, 0.533 mm2
=============================  ==============================================================

``SORT_DEPTH`` is the only parameter of ``festoon_rse``. It is set after the first synthesis, within 8 to 32, to bring the
cell count nearest 33,000. Nothing else is padded or cut to reach the count. The first synthesis in OpenROAD-flow-scripts
at 8.138 ns gave 40,291 logic cells at ``SORT_DEPTH`` 16 (buffers not counted), and every step down brings the count
nearer, so ``SORT_DEPTH`` is 8, which gives 37,834 cells. The per-unit counts are in section 2.1.

2 Units and Pipeline
====================

2.1 Units
---------

The units are listed below in data-flow order, with the planned cell estimate and the count of the first synthesis at
``SORT_DEPTH`` 8 (OpenROAD-flow-scripts, slow corner, 8.138 ns, before scan insertion, buffers not counted). The channelizer
computes the eight complex-by-real products of a sample with four multipliers shared over the four cycles of the sample
slot, and each twiddle stage of the FFT uses one multiplier over the slot, so both rely on samples at least four cycles
apart.

====================  ==========================================================  ======================  ============  ==========
Module                Function                                                    Storage                 Planned       Synthesis
====================  ==========================================================  ======================  ============  ==========
``dfe_input``         Pin registers for sample, gain and settle, sample count     43 flops                300           60
``channelizer``       8-tap polyphase branches, 224-bit history row per sample    4 + 2 x 64x64 SRAM      12,500        8,909
``fft64``             64-point radix-2^2 single-path delay feedback FFT           63 complex words        10,000        11,066
``power_unit``        I^2 + Q^2, gain table, rounding to 24 bits                  64 x 16-bit flops       4,000         5,449
``raster_map``        Accumulation into 32-bit sums, ping-pong, dwell flags       2 x 512x32 SRAM         600           1,829
``sorter``            Mean power, top-N insertion at one entry per cycle          N x 41 bits             4,500         6,460
``candidate_out``     List buffer, 64-bit AXI4-Stream                             N x 41 bits             1,500         984
``scheduler``         Channel list, dwell counting, retunes, frame tags           256x48 SRAM             800           1,756
``config_regs``       AXI4-Lite slave, ID and interrupt registers (clk_cfg)       165 flops               1,200         560
``config_bridge``     Handshake between clk_cfg and clk_core, event crossings     166 flops               400           700
Clocking, wrappers    Clock muxes, synchronizers, clock gate and SRAM wrappers                            200           61
Total                                                                                                     36,000        37,834
====================  ==========================================================  ======================  ============  ==========

2.2 Pipeline
------------

Every sample passes the units in the order of the table above. The FFT bins leave in bit-reversed order and each carries its
bin index, which forms the map address, so no reorder buffer is needed. The FFT delay lines are flops. The latencies are
given below in clk_core cycles, as the RTL sets them. No check in the testbench depends on them, except the retune latency.

=====================================  ============================================================================
Stage                                  Latency
=====================================  ============================================================================
Pins to ``s_valid`` (``dfe_input``)    1 cycle, the pin register
``s_valid`` to ``c_valid``             10 cycles (at least 3 are required)
(``channelizer``)
``fft64``                              The bins of a frame leave one per sample slot while the next frame enters,
                                       20 cycles after the input sample that pushes each one out (bin position 0
                                       with the frame's own index-63 input, the others with inputs 0 to 62 of the
                                       next frame)
``power_unit``                         9 cycles from ``f_valid`` to ``p_valid``
``raster_map``                         5 cycles from ``p_valid`` to the map write (read, capture, add, write)
``sorter``                             512 cycles for the map at one entry per cycle, list ready 7 cycles after
                                       the last read
``candidate_out``                      1 cycle from the list copy to the first ``cand_tvalid``
Dwell's last sample to retune          4 cycles, limit 6. The input register takes the sample at edge E, the dwell
                                       compare and the issue follow at E + 1 and E + 2, ``rt_valid`` is set at E + 3,
                                       and with ``rt_ready`` high the retune is accepted at E + 4
=====================================  ============================================================================

Every datapath register that loads once per sample slot sits behind a ``clock_gate`` instance whose test enable is
``scan_en``, so in W the pipeline toggles one cycle in four.

2.3 Timing inside the sample slot
---------------------------------

The frame tag is attached by the scheduler as a ``tag_valid`` pulse 1 or 2 cycles after the ``s_valid`` of the frame's
branch-63 sample. The channelizer takes at least 3 cycles from ``s_valid`` to ``c_valid``, so the tag reaches ``fft64``
before the index-63 input of its frame. The scheduler raises ``retune_pending`` within 2 cycles after the ``s_valid`` of a
dwell's last sample. ``dfe_input`` registers ``retune_pending`` at the same edge as the pin registers and passes it on as
``s_pending``, so the scheduler sees for every sample whether the retune was accepted at an earlier edge.

2.4 Module boundaries
---------------------

Every clk_core module starts its port list with ``clk``, ``rst_n`` and ``scan_en`` (``clk`` is clk_core, ``rst_n`` the
synchronized core reset). The outputs of each unit are listed below. Each unit takes the outputs of the unit before it,
and the scheduler, ``channelizer`` and ``power_unit`` are also core bus targets.

=================  ===================================================================================================
Module             Outputs
=================  ===================================================================================================
``dfe_input``      ``s_valid``, ``s_i[13:0]``, ``s_q[13:0]``, ``s_gain[5:0]``, ``s_settle``, ``s_branch[5:0]``,
                   ``s_pending`` (from the pins and ``retune_pending``)
``scheduler``      ``retune_pending``, ``tag_valid``, ``tag[14:0]``, ``rt_*``, ``claim_valid``, ``claim_map``,
                   ``claim_group[4:0]``, ``claim_seq[15:0]``, ``discard``, ``epoch``, ``mode_select``,
                   ``ev_band_dropped``, ``ev_dwell_short``, ``ev_scan_done``, ``ev_mode_switched`` (also takes
                   ``map_free[1:0]``, ``datapath_busy`` and ``sort_cycles[15:0]``)
``channelizer``    ``c_valid``, ``c_re[15:0]``, ``c_im[15:0]``, ``c_index[5:0]`` (COEF window, ``bus_addr[9:2]``
                   selects row and word)
``fft64``          ``f_valid``, ``f_re[15:0]``, ``f_im[15:0]``, ``f_bin[5:0]`` (natural index k), ``f_last``,
                   ``f_tag[14:0]`` (constant over the frame's 64 bins)
``power_unit``     ``p_valid``, ``p_power[23:0]``, ``p_bin[5:0]``, ``p_last``, ``p_tag[14:0]`` (GAIN window)
``raster_map``     ``map_free[1:0]``, ``map_busy``, and for the sorter the read data, counts, written and short flags
                   of the map being sorted
``sorter``         list to ``candidate_out`` (valid and ready), ``sort_busy``, ``sort_cycles[15:0]``
``candidate_out``  ``cand_*`` pins, ``ev_list_ready``
``config_regs``    ``cfg_*`` outputs, requests to the bridge (clk_cfg)
``config_bridge``  core bus to the addressed target, event toggles to clk_cfg
=================  ===================================================================================================

``map_busy`` is high while any map is not FREE, and ``sort_busy`` while a map is SORTING or the sorter holds an uncopied
list. The top level ORs them into ``datapath_busy``. Event outputs are one-cycle pulses. The SRAMs, clock gates and
synchronizers are used only through the wrappers ``sram_64x64``, ``sram_512x32``, ``sram_256x48``, ``clock_gate``
(``CLK``, ``GATE``, ``SCE``, ``GCLK`` around ``sg13g2_slgcp_1``), ``synchronizer`` (two flops), ``reset_sync`` and
``clock_mux``.

The frame tag is 15 bits wide and has the layout below.

========  ==========  ===================================================================
Bits      Field       Meaning
========  ==========  ===================================================================
[0]       valid       frame is valid (section 4.3)
[3:1]     dwell       dwell 0 to 7 within the band
[4]       map         map claimed by the band
[5]       band_end    frame ends dwell 7 of the band
[6]       short       frame ends its dwell short
[7]       drop        band is dropped
[13:8]    gain        gain code of the frame's last sample
[14]      epoch       epoch at the frame's last sample
========  ==========  ===================================================================

A frame is written into a map only if valid is 1, drop is 0 and epoch equals the current epoch. The group (5 bits) and the
band sequence number (16 bits) travel with the map claim and are stored with the list.

The core bus connects the bridge to three targets (``channelizer`` for COEF, ``power_unit`` for GAIN, ``scheduler`` for
the core registers and LIST). The bridge decodes the address and raises only the addressed target's ``bus_valid``, which is
held until the target answers. With it come ``bus_write``, ``bus_addr[11:0]`` (the register port's byte address) and
``bus_wdata[31:0]``. The target completes the access with a one-cycle ``bus_ready`` pulse and returns ``bus_rdata[31:0]``
with it for a read.

3 Sample Path Numerics
======================

The numerics below are bit-exact. The reference model and the RTL must agree on every bit. Shifts to the right are
arithmetic (floor), and ``sat16`` clamps to [-32768, 32767].

3.1 Samples and frames
----------------------

A sample is x = I + jQ with 14-bit two's complement components (Interface Specification, section 2). The index n counts the
samples accepted since the end of the last core reset, starting at 0. The sample's branch is b = n mod 64 and its frame f =
floor(n / 64), so a frame's last sample has b = 63.

3.2 Channelizer
---------------

Each branch b keeps a history row of eight taps r[0..7], 28 bits each as {Q, I}. The row is stored at address b of the four
history macros as shown below, with bits [63:56] written 0.

====================  ===============  ===============
Macro                 Bits [27:0]      Bits [55:28]
====================  ===============  ===============
``u_history[j]``      tap 2j           tap 2j+1
====================  ===============  ===============

On every sample x of branch b the new row is r'[0] = x and r'[k] = r[k-1] for k = 1..7 (r[7] is dropped), and it is written
back to address b. The products use the new row. For I and Q separately,

    acc = sum over k = 0..7 of c[b][k] * r'[k]      (exact, 33-bit signed)

    y = sat16((acc + 2^12) >> 13)

Four multipliers form the sixteen products over four passes. Pass p takes r'[2p] on multipliers 0 (I) and 1 (Q) and
r'[2p+1] on multipliers 2 (I) and 3 (Q), so multipliers 2 and 3 read the low words of the four history macros and
multipliers 0 and 1 the high words and the new sample. The products of each pair are summed apart, with the rounding
constant on the first, and the two 33-bit sums are added modulo 2^33 at the output register. Because every step is
exact and wraps as the single sum did, the output is the same.

Coefficients c[b][k] are 16-bit two's complement. ``u_coefficient[0]`` holds taps 0 to 3 of branch b at address b, with tap
k in bits [16k+15:16k]. ``u_coefficient[1]`` holds taps 4 to 7, with tap k in bits [16(k-4)+15:16(k-4)].

3.3 FFT
-------

The input frame y[0..63] is the branch outputs of branches 0 to 63 of one frame, in that order, 16-bit signed. The FFT is
defined by the vector algorithm below, and the streaming RTL must give exactly the same numbers. The algorithm runs three
radix-2^2 pairs p = 0, 1, 2 with block size M = 64 / 4^p (64, 16, 4) and Q = M / 4, on every block of M consecutive elements
of v. Additions are complex, per component, and every ``>> 1`` is a floor.

::

    BF2I    for i in 0 .. M/2-1:
                a = v[i];  b = v[i+M/2]
                v[i] = (a + b) >> 1;  v[i+M/2] = (a - b) >> 1

    BF2II   for h in {0, M/2}, for i in 0 .. Q-1:
                a = v[h+i];  b = v[h+i+Q]
                if h == M/2:  b = -j*b, that is (b.re, b.im) -> (b.im, -b.re), in 17 bits
                v[h+i] = (a + b) >> 1;  v[h+i+Q] = (a - b) >> 1

    twiddle (p = 0 and p = 1 only)
            for i in 0 .. M-1:
                q = i div Q;  t = i mod Q;  k1 = q >> 1;  k2 = q & 1
                e = t * (k1 + 2*k2) * (64 / M)
                v[i] = cmul(v[i], W[e])

The twiddle table and the complex multiply are

    W[e] = (floor(32767 cos(2 pi e / 64) + 0.5), floor(-32767 sin(2 pi e / 64) + 0.5)),  e = 0..63

    cmul((xr, xi), (wr, wi)) = (sat16((xr wr - xi wi) >> 15), sat16((xr wi + xi wr) >> 15))

The output is v[m] for m = 0..63 in that order, and v[m] is bin k = bitrev6(m) of the frame. Bins leave in this bit-reversed
order, each with its index k. Each of the six butterfly stages halves its result, which keeps every addition in range. A bin
equals the DFT of the frame divided by 64 within the stages' rounding, unless ``cmul`` saturates, which a frame near full
scale can cause.

3.4 Power
---------

The raw power of a bin is P_raw = re^2 + im^2, unsigned and at most 2^31. G is the gain table entry of the frame's gain code
(16-bit unsigned, 0x4000 is 1.0). The frame power is

    P = min((P_raw * G + 2^21) >> 22, 2^24 - 1)

which is 24 bits unsigned. With G = 0x4000 a full-scale bin gives 2^23, so the table can raise a bin by 3 dB before P clips.

3.5 Raster map
--------------

A bin k of dwell d (0 to 7 within the band) belongs to raster point d * 64 + k (9 bits). For every dwell each map keeps a
written flag, a valid-frame count (1 to 256, kept as count - 1 in 8 bits beside the flag) and a short flag. When a band
claims a map, all eight written flags, counts and short flags of that map are cleared.

A valid frame of dwell d writes every bin. If written[d] is 0 the map word becomes P, otherwise it becomes word + P in 32
bits. After the frame's last bin written[d] is set and count[d] increments. The short flag of a dwell is taken from the tag
of its last frame. So a map is never cleared, and a word is never read before the first valid frame of its dwell has
written it. The maps are read and written only by the datapath and are not visible on the register port.

3.6 Sorter
----------

The sorter reads the map in point order 0 to 511 at one entry per clock cycle. Entries of dwells with written = 0 are read
but not inserted. Every other entry is ranked by its mean power

    m = (sum * R[c]) >> 24,   R[c] = floor(2^24 / c)   (25-bit table, c = 1..256 valid frames)

The list holds ``SORT_DEPTH`` entries ranked by m, largest first. An entry is inserted below every entry whose m is greater
than or equal to its own, so the earlier point wins a tie. The result equals sorting all inserted entries by m descending
and then by point ascending and keeping the first ``SORT_DEPTH``. A written dwell gives 64 entries, so a list is either full
or empty. A stored entry holds m (24 bits), the point (9) and count - 1 (8), 41 bits, and the short flag of the entry's
dwell. The RTL may store that flag with the entry or look it up by dwell at the copy.

3.7 Word widths
---------------

The widths above are derived from the worst cases listed below.

=======================  ======================================================================  ==========
Quantity                 Worst case                                                              Width
=======================  ======================================================================  ==========
Channelizer acc          8 x 2^15 x 2^13 = 2^31, plus the rounding constant                      33 signed
BF2II -j rotation        -(-32768) = 32768                                                       17 signed
P_raw                    2 x 2^30 = 2^31                                                         32 unsigned
P_raw * G                2^31 x (2^16 - 1) < 2^47                                                47 unsigned
Map sum                  256 x (2^24 - 1) = 4,294,967,040 < 2^32 = 4,294,967,296                 32 unsigned
Mean power m             sum <= c (2^24 - 1), so sum * R[c] >> 24 <= 2^24 - 1                    24 unsigned
R[1]                     2^24                                                                    25 unsigned
=======================  ======================================================================  ==========

The map sum keeps 256 LSB of headroom at the longest dwell and full scale, so it never wraps.

4 Scheduler
===========

4.1 Channel list and bands
--------------------------

The channel list holds up to 256 entries (format in the Interface Specification, section 7). The list length is L =
LIST_LAST + 1 (1 to 256), read when START is accepted, and the number of groups is G = ceil(L / 8). Band (group) g uses
entry (8g + d) mod L for its dwell d = 0..7. For example, with L = 12 band 1 uses entries 8 to 11 and then 0 to 3, and
with L = 1 every dwell uses entry 0. A scan walks groups 0 to G - 1 and then ends (single pass) or wraps to group 0
(CTRL.CONTINUOUS = 1). CONTINUOUS is read when the last dwell of group G - 1 ends.

4.2 START and retunes
---------------------

START is accepted only when MEM_LOADED is 1, BUSY is 0 and no mode switch is pending. Otherwise STATUS.START_ERROR is
set and the scan is not affected, while CONTINUOUS and MEM_LOADED are still taken from the write (Interface
Specification, section 6). An accepted START sets BUSY, clears DROPPED, SHORT and BAND_COUNT, sets the band sequence
number to 0 and begins dwell 0 of group 0. Its retune is issued at once, and ``rt_valid`` rises within 6 cycles of the
START write reaching the core. If a retune of a stopped scan still waits on ``rt_valid`` with ``rt_data`` held, the
START is accepted and band 0 begins one cycle after that retune is accepted: BAND_COUNT becomes 1, the map is claimed
and the START's retune is issued then. A STOP before then leaves the new scan without a retune.

A dwell begins when its retune is issued. Every later retune is issued when the previous dwell's last sample arrives.
``rt_valid`` is set at the third rising edge after the edge at which that sample was presented, and with ``rt_ready``
high the retune is accepted at the fourth, against a limit of 6. The next entry is prefetched at the previous retune. A
retune is never held back, neither by back-pressure on the candidate stream nor by a dropped band. The retune is
accepted at the rising edge at which ``rt_valid`` and ``rt_ready`` are both high (Interface Specification, section 3).

4.3 Frame validity and dwell end
--------------------------------

The scheduler decides at the input whether a frame is valid and where a dwell ends. The rule below is applied to every
sample while BUSY that belongs to the current dwell, that is every sample after the dwell began up to its last.
``valid_count`` and ``frames_after_accept`` are 0 when the dwell begins, and ``run`` counts the current clean run (0 to
512).

::

    if first sample of the dwell:   run = 0
    if dfe_settle:                  run = 0
    elif run == 0 or gain != gain of the previous sample:
                                    run = 1
    else:                           run = min(run + 1, 512)

    at the frame's last sample (b = 63):
        pending     = retune of this dwell not accepted at an edge before the edge of this sample
        frame_valid = run >= 512 and not pending
        if pending:      run = 0
        else:            frames_after_accept += 1
        if frame_valid:  valid_count += 1
        limit = 8 + SETTLE_FRAMES + 4 * (dwell + 1)
        if valid_count == dwell + 1:            the dwell ends (normal)
        elif frames_after_accept == limit:      the dwell ends short (SHORT += 1, DWELL_SHORT event)

The pending test compares against edges strictly before the sample's own edge. A frame that ends while the retune is pending
is invalid and restarts the clean run, so the first frame that can be valid is the eighth that ends after acceptance. A
dwell of D valid frames therefore needs at least 7 + D frames, which is always below its limit, and a dwell never ends while
its retune is pending. The limit counts only frames after acceptance, so a late ``rt_ready`` cannot expire a dwell.
SETTLE_FRAMES covers the LO and AGC settling time. For example, 50 us of settling in W is 24 frames, and SETTLE_FRAMES = 24
lets every dwell still collect its frames.

Samples that arrive while the scheduler is not BUSY, and every frame that ends while it is not BUSY, are invalid. The first
sample of the first dwell is the first sample after the START reaches the core. Frames that end before that dwell has had
512 clean samples are invalid anyway.

The tag of each frame (section 2.4) is attached at its last sample. band_end marks the frame that ends dwell 7, short marks
a frame that ends its dwell short, and the group and band sequence number of the band go with the map claim.

4.4 Map claim and dropped bands
-------------------------------

When dwell 0 of a band begins (its retune is issued), the scheduler claims the map other than the one claimed last. If that
map is not FREE the band is dropped. DROPPED increments, a BAND_DROPPED event is raised, every frame of the band is tagged
drop and is never written, and its band_end is ignored. The claim does not move, so the next band tries the same map.
Otherwise the map becomes FILLING at once and its flags are cleared. Band sequence numbers count every band since START,
dropped ones included, and BAND_COUNT holds the count so far.

4.5 Map states and idle
-----------------------

Each map moves through the states below.

==========  =================================================================================================
State       Entered when
==========  =================================================================================================
FREE        after reset, when the sorter has read entry 511, or when STOP discards the band that fills it
FILLING     a band claims the map
FULL        the last bin of the band_end frame has passed ``raster_map``, whether that frame was valid or not
SORTING     the sorter starts reading the map
==========  =================================================================================================

The sorter starts a FULL map only when its own previous list has been copied to ``candidate_out`` or it holds none. If both
maps are FULL the older goes first. The copy to ``candidate_out`` waits while ``candidate_out`` still holds an undrained
list.

The engine is IDLE when it is not BUSY, no map is FILLING, FULL or SORTING, the sorter holds no uncopied list and no retune
waits on ``rt_valid``. ``candidate_out`` may still hold a list.

4.6 STOP, single pass and mode changes
--------------------------------------

CTRL.STOP ends the scan at once and clears BUSY. A retune already on ``rt_valid`` stays until accepted, and nothing more
is issued. The band whose map is FILLING is discarded, its map returns to FREE and its frames in flight are ignored,
because STOP flips the epoch. Bands already handed to the sorter complete normally. STOP needs no further samples to
reach IDLE, only the acceptance of a retune still on ``rt_valid`` and, where the sorter holds a list, the DSP's draining
of the list waiting in ``candidate_out`` (section 4.5). A STOP while not BUSY still discards a band whose map is
FILLING, and otherwise has no effect.

A single pass ends after the last dwell of the last group. BUSY then clears and no more retunes are issued. The last band
completes only when its last frame leaves the FFT, which needs the next 64 samples and the pipeline, so the DFE must keep
running until IDLE.

The clock source changes only while IDLE (section 6.3). Software changes the mode in this order: STOP, stop the DFE, wait
for STATUS.IDLE, write MODE, wait for STATUS.ACTIVE_MODE to show the new mode, start the DFE in the new mode. After a single
pass the STOP is left out and the DFE keeps running until IDLE.

4.7 Band time and sorting margin
--------------------------------

A band needs at least 64 frames (eight dwells of at least 8 frames), which is 4,096 samples or 16,384 clk_core cycles in W.
The map of band b is claimed again when band b + 2 begins, a whole band b + 1 later. The sorter needs 512 cycles plus its
pipeline and a copy of ``SORT_DEPTH`` words, so with ``cand_tready`` high it frees the map in less than a tenth of the
shortest band and no band is dropped. A band is dropped only when the DSP holds back the candidate stream for about a band
time or more.

5 Memories
==========

The nine macros are the kit's single-port SRAMs. Their use and read times at the slow corner are listed below.

=======================  ===============================  ================================  ===============  ============
Instance                 Macro                            Contents                          Size (um)        Read (ns)
=======================  ===============================  ================================  ===============  ============
``u_history[0..3]``      RM_IHPSG13_1P_64x64_c2_bm_bist   branch history, taps 2j, 2j+1     784.48 x 64.36   5.15 to 5.46
``u_coefficient[0..1]``  RM_IHPSG13_1P_64x64_c2_bm_bist   coefficients, taps 0 to 3 and     784.48 x 64.36   5.15 to 5.46
                                                          4 to 7
``u_map[0..1]``          RM_IHPSG13_1P_512x32_c2_bm_bist  raster map sums, ping-pong        416.64 x 191.34  6.38 to 6.69
``u_channel_list``       RM_IHPSG13_1P_256x48_c2_bm_bist  channel list entries              596.48 x 118.78  5.26 to 5.57
=======================  ===============================  ================================  ===============  ============

The wrappers ``sram_64x64``, ``sram_512x32`` and ``sram_256x48`` tie ``A_DLY`` to 1 and the BIST inputs to 0, drive
``A_BM`` from a mask port, and drive ``A_MEN`` with the enable AND NOT ``scan_en``, so scan shift never writes a memory.

In every sample slot the history macros take one read and one write, the coefficient macros one read and each map one
read-modify-write per bin. The channel list is read once per dwell. Register port accesses to the coefficient and
channel-list macros take a cycle in which the datapath does not use that macro, and the datapath has priority.

The 512x32 read is the longest. With the 5% late derate it takes 7.02 ns of the 8.138 ns W period. After the 0.245 ns
setup uncertainty 0.87 ns remain, and the capture flop's setup time (0.2 to 0.35 ns at the slow corner) leaves about 0.6 ns.
Every SRAM output is therefore captured by its own register at the macro's pins with no logic in front, and any selection
between the two maps follows these registers. The clock tree holds each SRAM within 0.3 ns of its capture registers. The
64x64 and 256x48 reads leave 2.2 ns and 2.0 ns before setup.

Contents after a core reset are undefined in every macro (section 7.2). The maps need no initialization because of the
written flags, while the coefficients and the channel list must be reloaded.

6 Clocks and Modes
==================

6.1 Clocks
----------

The clocks are listed below. Periods are rounded down, so no constraint is easier than the true frequency, and the setup
uncertainty is 3% of the period. The hold uncertainty is 0.050 ns on every clock, and the derate is 5% early and late on
cells and nets.

============  ======================================================  ===========  ===========  ===============
Clock         Source                                                  Period (ns)  Setup unc.   Modes
============  ======================================================  ===========  ===========  ===============
``clk_w``     port, 122.88 MHz                                        8.138        0.245        w, n, shift
``clk_n``     port, 102.4 MHz, asynchronous to clk_w                  9.765        0.293        w, n, shift
``clk_core``  glitch-free mux output, clk_w in w, clk_n in n          8.138/9.765  0.245/0.293  w, n
``clk_cfg``   port, 61.44 MHz, divided by 2 from clk_w in the chip    16.276       0.489        w, n
``scan_clk``  port, 25 MHz                                            40.000       1.200        shift
============  ======================================================  ===========  ===========  ===============

The clock structure is shown below. Both trees start at north-edge pins.

::

    clk_w  --+
             +-> glitch-free mux -> test mux (scan_clk) -> clk_core root -> trunk -> H-tree -> core flops, SRAMs
    clk_n  --+
    clk_cfg  ---------------------> test mux (scan_clk) -> clk_cfg root  -> configuration flops

``clock_mux`` holds the glitch-free mux and both test muxes, which select ``scan_clk`` while ``test_mode`` is 1. The
RTL instantiates ``sg13g2_mux2_2`` for them, and the clock-tree stage swaps both to ``sg13g2_mux2_1``, the cell of the
final netlist (section 6.4). The test mux follows the glitch-free mux, so scan data can never gate clk_core.

6.2 Modes
---------

The three timing modes share one layout and one clock tree. They are defined below.

=========  =============  ===========  ===============  ===========================================================
Mode       ``test_mode``  ``scan_en``  Mux select       Notes
=========  =============  ===========  ===============  ===========================================================
w          0              0            0 (clk_w)        clk_cfg is a generated divide-by-2 of clk_w at its port
n          0              0            1 (clk_n)        clk_cfg is asynchronous to clk_core
shift      1              1            any              scan_clk on every scan flop, clk_w and clk_n still defined
=========  =============  ===========  ===============  ===========================================================

6.3 Glitch-free mux and switching
---------------------------------

Each source has a two-flop enable synchronizer on its own clock (rising-edge flops, reset asynchronously by rst_core_n
through ``reset_sync`` on clk_w and on clk_n). The synchronizer output drives the GATE of an ``sg13g2_lgcp_1``
integrated clock gate on that source. Its latch is transparent while the clock is low, so the enable changes only in the
low phase. Each source's enable is its select term AND NOT the other source's synchronized enable, and the two gated
clocks are ORed by one ``sg13g2_or2`` cell. After reset clk_w is selected with en_w = 1 and en_n = 0. The kit cells of
the mux are instantiated directly and are matched, so their rise and fall delays differ by less than 50 ps. The four
enable flops and the four flops of the clk_w and clk_n reset synchronizers are the only flops on no scan chain.

The select is the core register ``mode_select``. A MODE write stores the request at once, and ``mode_select`` takes the
request only while the engine is IDLE (section 4.5). STATUS.SWITCH_PENDING shows that the request differs from
``mode_select``, and a MODE_SWITCHED event is raised when ``mode_select`` changes. Both source clocks must run during a
switch.

The switch target is measured at the clk_core root in a simulation of the final netlist with delays from the layout,
switching W to N to W at several phase offsets. Every high and low phase around the switches must be at least as long as
the shortest clk_core phase in steady W in the same run, which is clk_w's phase (4.069 ns nominal) after the fixed duty
distortion of the path. The distortion is reported.

6.4 Clock tree
--------------

The mux cells sit side by side below the clk_w and clk_n pins, mirrored, so W and N insertion delays differ only by the
matched source branches. The clock pins stand near the west end of the north pin row, which starts at the west end of
the span between the macro groups, so the trunk from the test mux to the core centre is as short as the pin order
allows. Below the centre tap the tree is designed rather than left to the stock builder:

* the trunk is a ``sg13g2_buf_8`` at the test mux and a ``sg13g2_buf_16`` at the core centre (the tap),
* an H-tree halves the core five times into 32 leaf regions, with a ``sg13g2_buf_16`` after halvings 1, 3 and 5, so
  that every leaf tap lies at the same electrical distance from the tap,
* a half without registers gets no branch, so the region under the SRAMs at the east edge has no leaf tap,
* every register goes to its nearest leaf tap, and each clock gate is cloned once for every leaf region it serves, so
  that the gate takes the place of one buffer level, with one ``sg13g2_buf_8`` for a region's free registers, and a
  region's share of more than 32 registers of one gate or of its free registers is split among several clones or
  buffers, so that the builder's trees below them keep two levels,
* a gate's or a region's registers that lie on both sides of an SRAM get one clone or buffer on each side, and each
  such cell is placed at its loads' centroid, moved off the macros before it is legalized,
* every leaf tap drives its clones and free buffers through the same number of ``sg13g2_buf_16`` splitter levels, as
  many as the fullest tap needs (one level for up to 64 loads),
* the stock builder works only below each clone and free buffer, without insertion-delay balancing or dummy loads,
  and a clone or free buffer with one register gets two ``sg13g2_buf_8`` in place of the builder's two levels,
* each SRAM clock pin is hung on the ungated net of the leaf region that holds most of its capture registers. On the
  net of the region's free registers it gets one buffer below the builder's root. In a region without free registers
  it gets a buffer among the tap's loads in place of a gate and two more in place of the builder's levels. An SRAM must
  see every clock edge, and the stage stops if a clock gate of the design lies on an SRAM's clock path,
* the stage counts the cells from the clk_core mux to every sink, SRAM clock pins included, and stops unless every
  sink lies at the same depth (nine cells),
* an SRAM clock pin that still arrives before every register clock pin of clk_core on the routed block's extraction
  gets one more ``sg13g2_buf_8`` beside it in the ECO, up to two, so that no SRAM sets the tree's skew (the two map
  SRAMs in runs r20 to r23 and r33), and the ECO's touch-up repeats this step, with the fanout and slew splits, on the
  extraction of the ECO's own wires.

The trunk and H-tree run on Metal4 and Metal5 with double width and double spacing. Liberty's fanout limit of 8 holds on
every clock net, and no clock cell is left without a load. The budget below is derived from the Liberty tables at the
computed loads with Elmore wire delay and the 5% derate, and measured with placement parasitics on the r09 placement
(run r10).

=======================  ===========  ================  ================  ================  ================
Segment                  Plan (ns)    Derived, slow     Measured, slow    Derived, fast     Measured, fast
=======================  ===========  ================  ================  ================  ================
Mux chain                0.50         0.59              0.60              0.24              0.25
Trunk                    0.45         0.63              0.52              0.39              0.29
H-tree                   0.80         0.83              0.78 to 0.87      0.45              0.46 to 0.53
Leaf tree with gate      0.80         0.72              0.75              0.30              0.34
Total                    2.55         2.77              2.66              1.37              1.39
=======================  ===========  ================  ================  ================  ================

The mux chain is the port's drive and four cells, and the kit has one size of clock gate, so it cannot reach the 0.50 ns
planned. The table is the plan, with the mean leaf. On the routed and extracted block of run r35 the latest sink arrives
at 2.498 ns (w) and 2.507 ns (n) and the skew is 0.411 ns at the slow corner. The total leaves 0.04 ns below the 2.7 ns
target at the slow corner, and every 100 um that the clock pins stand east of the core centre adds about 0.07 ns to the
trunk. The skew target is 0.6 ns in each functional mode, and each SRAM is held within 0.3 ns of its capture registers.
The clk_cfg tree is delayed at its root by a chain of ``sg13g2_buf_2`` to clk_core's mean arrival within 0.3 ns, because
the two are timed synchronously in w and the crossing paths would otherwise need hold buffers. The merge
``sg13g2_or2_1`` stands 18 rows (68 um) below the gates. Their output wires, about 12 fF each, slow its input edge to
about 0.1 ns at the slow corner, and the kit's tables then put its rise and fall delays 38 ps apart against the 50 ps
allowed (40 ps measured in run r26). On a sharp edge they are 52 to 56 ps apart.

6.5 Clock domain crossings
--------------------------

clk_cfg and clk_core exchange only handshakes. A request toggle crosses to clk_core through a two-flop synchronizer, and
address and data are held stable while the request is open. The acknowledge toggle and the core events, also toggles,
cross to clk_cfg through three flops, one more than the flag of the core reset on that side (section 7.3). Each side
sees the other side's reset through a ``reset_sync`` and a two-flop synchronizer after it. In w these paths are timed as
synchronous paths. In n each crossing carries ``set_max_delay -ignore_clock_latency`` of one destination period, to
bound the held data against the synchronizer delay, and ``set_false_path -hold``, because the two clocks have no fixed
phase.

7 Resets
========

7.1 Reset domains
-----------------

Both resets are active low, assert asynchronously and are released through ``reset_sync`` (two flops) in every clock domain
that uses them. In test mode ``reset_sync`` passes the pin straight through, so the tester controls the reset. What each
reset clears is listed below. What the ports do during and after each reset is given in the Interface Specification,
section 8.

==============  ==============================================================================================
Reset           Clears
==============  ==============================================================================================
``rst_core_n``  every clk_core flop but the bridge's read data register, the four enable flops of the glitch-free
                mux (through ``reset_sync`` on clk_w and clk_n) and the bridge's request toggle (through a clk_cfg
                ``reset_sync``), and sets the clk_cfg flag of section 7.3
``rst_cfg_n``   every clk_cfg flop and, through a clk_core ``reset_sync``, the bridge's read data register, and
                makes the core half of the bridge drop its access (section 7.3)
==============  ==============================================================================================

7.2 Core reset and the memories
-------------------------------

A core reset leaves the contents of all nine SRAMs undefined. The reset can close the mux's clock gates while clk_core is
high, so the macros may see a short clock pulse, and their address and enable registers change asynchronously inside the
macro's setup and hold window. Static timing does not check this, and the RTL memory models keep their contents. The core
reset therefore clears CTRL.MEM_LOADED, and START is refused until software has reloaded the coefficients and the channel
list and set MEM_LOADED again. The gain table is made of flops and resets to 0x4000 in every entry.

7.3 Resets at the configuration bridge
--------------------------------------

Neither reset changes a register asynchronously that a register of the other reset samples, because the flops that a reset
clears do not clear at one instant. Each side of the bridge takes the other side's reset at its own clock edges.

The core half of the bridge copies the address, data and direction of a request into clk_core registers at one clk_core
edge, and drives the SRAMs, the gain table and the core registers only from that copy. Only the core reset clears the
copy, and it resets every target with it. The core half sees the configuration reset through a two-flop synchronizer. It
then drops a copy that has not been launched and restarts its toggles from 0, and a launched access completes with stable
inputs and sends no acknowledge. A copy is launched 3 clk_core cycles after the copy edge, and the synchronized reset takes
priority over a launch at the same edge, so a copy taken while the configuration reset clears the request is always
dropped. The read data register is cleared by the configuration reset only.

The configuration side sees the core reset through a flag, a two-flop synchronizer after the clk_cfg ``reset_sync`` of
``rst_core_n``. The acknowledge and event toggles, which the core reset clears, pass three flops, so they cannot show a
change before the flag is set. An access closes only on a change of the acknowledge against the configuration side's own
copy, and the flag takes priority over such a change at the same edge. While the flag is set, an open access ends in
SLVERR with read data 0, the toggles are taken as seen, and no event is raised. The request toggle and the read data
register are the registers that the other side's reset clears asynchronously, each through a ``reset_sync`` on its own
clock, and each is read only by registers that the same reset clears.

7.4 Minimum length
------------------

Each reset must stay low for at least 66 ns, which is four clk_cfg periods (65.1 ns) rounded up and about eight clk_w
cycles. Every flop resets asynchronously, so the length is set by the work that must finish under reset while the clocks
run. The gates of the glitch-free mux must each pass a low phase of their own source (at most one clk_n period, 9.8 ns)
to settle on clk_w. The logic on each side of the bridge must see the other side's reset on at least two edges of its
own clock to close an open handshake with SLVERR or a discard. A reset that starts just after a clk_cfg edge contains
two further edges only after nearly three periods (48.8 ns), and the fourth period covers the reset tree and the
recovery time. The clock that drives clk_core must run during either reset. The core half of the bridge takes a
configuration reset at clk_core edges, and in N a core reset hands clk_core back to clk_w only after a low phase of
clk_n. Otherwise the clocks may run or be stopped during a reset. clk_w must run for at least 4 cycles after the release
of the core reset before the first sample, and a register access may be presented from the first clk_cfg cycle after
either release.

8 Floorplan
===========

8.1 Outline
-----------

The outline is 1.7:1 with its long side south. The core lies inside it with the 17.5 um margin that the power ring needs,
and its size comes from 52% utilization, counting standard cells and macros over the core. The areas below are the
estimates of section 2.1. The outline is recomputed from the first synthesis and fixed at RTL freeze.

====================================  ======  ====================  ==========
Item                                  Count   Unit area (um2)       Area (mm2)
====================================  ======  ====================  ==========
Scan flops (``sg13g2_sdfbbp_1``)      7,700   63.5                  0.489
Other cells                           28,000  11 (mean)             0.308
64x64 macros                          6       50,489                0.303
512x32 macros                         2       79,720                0.159
256x48 macro                          1       70,850                0.071
Total                                                               1.330
Core at 52%                                                         2.558
====================================  ======  ====================  ==========

A core of 2,098 x 1,220 um holds this area, and with the margin the die is 2,133 x 1,255 um (1.700:1).

The RTL is frozen at commit bdd89ff. Its synthesis at ``SORT_DEPTH`` 8 has 37,778 cells (7,261 flops, 1,990 buffers
counted apart), and with scan flops, ties and clock gates 791,775 um2 of standard cells. With the 533,224 um2 of macros,
52% utilization gives the outline below, with the margins snapped to the site and row grids (run r07 in ``runs/``). The
outline is fixed from the freeze on, and a later RTL change needs a reason from a report, a review or a failing test.

====================  ==========================
Item                  Value
====================  ==========================
Die                   2,133.60 x 1,254.96 um
Die area              2,677,582.66 um2
Core                  2,098.08 x 1,217.16 um
Aspect                1.700:1, long side south
Utilization           51.89%
====================  ==========================

Each RTL change after the freeze (section 13) moves the utilization on this outline, to 52.50% after the channelizer
change and 52.56% after the bridge change. The floorplan check holds it within 1 point of 52%.

8.2 Macro placement
-------------------

Data flows from west to east along the south edge. The macros sit in the north part with their pins facing a shared channel
or the logic, and logic fills the rest. The placement is shown below.

::

    north  [ band ] [ history 0-3, coefficient 0-1 ] [ AXI, config, clock muxes ] [ map 0 / map 1  ]
           [ mult ] [ three facing pairs, channels  ] [ multipliers 0 and 1     ] [ shared channel ]
           [ 2, 3 ] [ open at both ends             ] [ raster map logic        ] [ channel list   ]
           [ channelizer, fft64                     ] [ fft64, power unit       ] [ sorter         ]
    south    dfe pins               ->           rt pins          ->          cand pins

The six 64x64 strips stand in three facing pairs, the upper strip in R0 and the lower in MX, with the coefficient pair
lowest. The stack stands 200 um east of the west core edge, so that each 100 um channel opens at both ends. A strip holds
bit i of its word at 3.3 + 11.24 i um from its west end for bits 0 to 31 and at 432.5 + 11.24 (i - 32) um for bits 32
to 63, with the address, clock and enable pins between them at 386 to 399 um. The low word (taps 2j, bits 0 to 27) leaves
the channel at the west end and the high word (taps 2j + 1, bits 28 to 55) at the east end. Bits 28 to 31 lie west of the
centre and still leave east, and the address and enables run about 390 um into every channel from either mouth. The channelizer follows this split. Multipliers 2
and 3 read only low words and stand in the west band, multipliers 0 and 1 read only high words or the new sample and stand
east of the stack, and each side sums its own products, so that the two sides meet once per sample at the output register
(section 13). The two 512x32 maps face each other across one channel at the north-east, which holds each map's capture
registers and the read-modify-write logic. The 256x48 channel list stands below the maps at the east edge with its pins
south, facing the scheduler, which leaves the north centre to the configuration block and the east mouths of the stack.

Every register that takes an SRAM output is placed at its pin before global placement, in the two rows beside the pin
edge, and is legalised with the rest (388 registers). During global placement a density limit of 40% over each channel
keeps the datapath out, so that the rows beside the pins stay free for the buffers of the nets that run along the strips.
Soft blockages keep 20 um at each open mouth free for routing.

The sizes follow from these figures:

============================================  ====================================================================
Item                                          Value
============================================  ====================================================================
64x64 strip                                   784.48 x 64.36 um
Channel                                       100 um, widened to 101 to 103 um for 21 whole rows inside 10 um halos
Stack height                                  3 x 128.72 + 101.0 + 103.1 + 103.1 + 2 x 40 = 773.4 um, from the north
                                              core edge
West band                                     200 um, of which 160 um of rows outside the strips' 40 um halo
Multipliers 2 and 3 with operand selection    3,074 cells, 37,200 um2 (synthesis), about 57,000 um2 of rows at 65%
North centre                                  617 um between the stack's and the maps' halos
Channel rows taken, placed                    19 to 22% (runs r09: 28 to 43%, with the multipliers inside)
============================================  ====================================================================

The nets that leave each channel through its mouths are counted on the placed block (run r16) and set against the
horizontal tracks that cross the mouth. Signals cross a mouth on Metal3 and Metal5, whose 0.42 um tracks give about 245
each over the 103 um between the strips. The global-route adjustments (Metal3 0.20, Metal5 0.05) and the core's Metal5
supply straps through each channel leave about 408 for signals.

=====================  ===========  ===========  ================  ==============
Channel                West mouth   East mouth   Tracks, Metal3+5  Usable tracks
=====================  ===========  ===========  ================  ==============
history 0 and 1        139 nets     99 nets      480               about 400
history 2 and 3        107 nets     82 nets      490               about 408
coefficient 0 and 1    85 nets      220 nets     490               about 408
map 0 and 1            197 nets     (core edge)  486               about 405
=====================  ===========  ===========  ================  ==============

Not every net leaves by its nearer mouth. The coefficient bits of taps 3 and 7 sit at the east end and feed the west
multipliers, those of taps 0 and 4 sit at the west end and feed the east ones, and the history write-back moves each high
word into the next strip's low word, 28 bits of it from the history 0/1 channel into the history 2/3 channel. These are
register-to-register paths with a whole cycle, and the busiest mouth (coefficient, east) uses about 54% of its usable
tracks. The SRAM inputs need about 0.85 to 0.99 ns of hold at the slow corner, so the write-back and address nets take
hold buffers in the channel rows, which the density limit leaves free.

The channels were first 80 um wide and closed at the west core edge. Each carried its pair's read and write data east to
one mouth, global routing overflowed at 80 um (runs r06 and r07), and at 100 um the channelizer still missed setup by
0.95 ns, with its multipliers placed inside the channels and stretched along them (runs r09 and r13).

8.3 Pins and layers
-------------------

The 145 south pins are placed west to east, least significant bit first, in the DFE's bus order (Interface
Specification, section 1). The north pins (AXI4-Lite, clocks, resets and test) stand at a 1.44 um pitch (three Metal4
tracks) in one row that starts at the west end of the north centre between the macro groups. The clock pins come late in
the order, at about 1,200 um, and the clock muxes sit below them (section 6.4).

Signals route on Metal1 to Metal5. The SRAMs block Metal1 to Metal4, so only Metal5 crosses them, east to west. The power
grid uses Metal1 rails, Metal5 straps over and between the macros (crossing the SRAMs' Metal4 supply pins) and TopMetal1
straps over the whole core. The block's supply pins are its TopMetal1 straps. TopMetal2 belongs to the chip and carries
nothing of the block. Static IR drop is analysed with feed points where the chip's TopMetal2 straps cross the block's
TopMetal1 straps, and must stay within 3% on each rail.

8.4 Spare cells
---------------

Spare cells let a late logic fix be made in the metal layers alone. They stand in 32 groups, one in each of the 31 leaf
regions of the clk_core H-tree (section 6.4) that hold standard-cell rows and one in the coefficient channel. The 32nd
region, at the east edge between the channel list and map 1, lies under the SRAMs and their halos and has no room for a
group. In the channelizer's area three groups stand in the history 0/1 channel, three in the history 2/3 channel, one in
the coefficient channel, three in the west band and three in the rows below the stack. Each group is placed after global placement as a block of four rows, 48 um wide, at the free rows nearest
the centre of its region, and is legalized with the rest of the block.

The mix of a group covers the usual forms of a late fix: an inverted or missing term, a gate added to an enable or a
select, a parity or compare bit, a buffered long net, and up to three new registers with their own enable.

=======================  =====  ==========================================================================
Cell                     Count  Use
=======================  =====  ==========================================================================
``sg13g2_inv_1``         4      inversion, and with the NAND and NOR gates any small function
``sg13g2_nand2_1``       3      AND and OR terms
``sg13g2_nor2_1``        3      AND and OR terms
``sg13g2_a21oi_1``       2      a term added to or taken out of a condition
``sg13g2_mux2_1``        1      a select or a hold path
``sg13g2_xor2_1``        1      a parity or compare bit, a polarity change
``sg13g2_buf_2``         1      a short net, or delay for hold
``sg13g2_buf_8``         1      a long net or a high fanout
``sg13g2_sdfrbpq_1``     3      new state, with asynchronous reset and scan
``sg13g2_slgcp_1``       1      the clock of the group's flops, with an enable
``sg13g2_tielo``         4      ties of the gate inputs and of the flops' ``D``
``sg13g2_tiehi``         1      tie of the ``sg13g2_buf_8`` input, and a high enable for a fix
=======================  =====  ==========================================================================

Every input of a spare gate is tied low through ``sg13g2_tielo`` cells with at most eight loads each, except the input
of the ``sg13g2_buf_8``, which keeps the ``sg13g2_tiehi`` loaded. Every output is left open. The spare gates and tie
cells are marked dont_touch, so repair neither removes nor resizes them. The flops and the clock gate are not marked,
because the clock-tree stage reconnects their clock pins and cannot do so on a held cell.

The three flops of a group are clocked through the group's ``sg13g2_slgcp_1``. Its ``CLK`` is connected to the clk_core
root before the tree is built, and the tree stage hangs it on the region's leaf tap like any clock gate of the design, so
the spare flops are balanced sinks at the depth of the design's gated registers. The flops reset from ``rst_n``, the
synchronized core reset (section 7.1), and take ``D`` from a tie cell. They are stitched into the scan chains with the
other clk_core flops (section 9), so a spare flop taken into use keeps its scan connections.

``SCE`` of the clock gate is on ``scan_en``, and ``GATE`` is driven by the ``Q`` of the group's first flop
(``spare_gNN_sdfrbp_0``), which also continues into its scan chain. That flop resets low and loads 0, so after reset the
gate is closed and the group's flops are clocked only while ``scan_en`` is asserted. Because the enable comes from a
register, the timer still sees every spare flop clocked and timed in every mode. A ``GATE`` tied low would not do this,
because OpenSTA then takes ``GCLK`` as constant even with ``SCE`` at 1, and the scan inputs after the spare flops become
unconstrained endpoints. A fix that takes a spare flop into use moves ``GATE`` in metal to its own enable, or to the
group's ``sg13g2_tiehi`` for a register that loads on every cycle, with no change to the clock tree.

Every channel between facing SRAMs that holds no group of the H-tree regions gets a group of its own, since no wire
crosses a strip north to south and a spare outside is reached only through a mouth. This adds one group, in the
coefficient channel. Two more spare flops stand beside the configuration registers on clk_cfg's root, with the clk_cfg
reset (``rst_cfg_sync_n``), so that a late change of the register file needs no clk_core flop. They join the
configuration part of chain 0, ahead of its lockup latch.

The totals are given below. The share is taken of the 949,657 um2 of standard cells of run r26, without fill.

=======================================  ====================================
Item                                     Value
=======================================  ====================================
Groups                                   32, and the clk_cfg pair
Cells per group                          25 (20 spares, 5 ties)
Cells                                    803
Spare flops                              98 (96 on clk_core, 2 on clk_cfg)
Area per group                           406.4 um2
Area                                     13,140 um2
Share of standard-cell area              1.38%
Core utilization added                   0.51 points
=======================================  ====================================

The list of spare instances, with cell, position and group, is written by the placement stage and again after the ECO.
The sign-off's structure check judges a spare cell by its inputs, so every input is tied or, for the clock gates'
``GATE``, driven by a flop. The equivalence check compares
the netlist with ``scan_en`` at 0, where a spare flop reaches no compared point.

A metal-only change is made on the released block's DEF and routed with every other net held as a special net, so the
router draws only the changed nets and leaves the clock trunks and all other wiring as they are. ``make metal-trial``
applies a change file this way. The sign-off's frozen check then compares the result with the released block and allows
no change to the base layers, the pins or the outline.

8.5 Decoupling capacitance
--------------------------

The fill that is placed ahead of detailed routing starts with the kit's decap cells, ``sg13g2_decap_8`` and
``sg13g2_decap_4``, and plain fill cells take what each gap leaves. Every gap of four sites or more therefore holds decap,
and the cells stand wherever the logic leaves room, most densely in the channelizer and around the clock tree's buffers.
Both decap cells are spacer cells, so the antenna repair and the ECO remove them with the other fill and place them again
after their changes, always before the detailed route that follows, so that no signal runs where a decap cell lands.
Placed before the router, they leave the kit's Metal1 rules clean. The flow's ECO stage adds cells and therefore
changes the base layers. A metal-only change keeps every cell in place, fill and decap included, and uses the spare
cells of section 8.4.

The kit gives no capacitance for these cells. The figures below are small-signal values at the supply voltage from the
cells' transistor netlists in ngspice with the kit's models, without wiring or well junctions.

==================  ===========  ==============  ==========  ===================================
Cell                Slow (fF)    Typical (fF)    Fast (fF)   Leakage at typical (Liberty)
==================  ===========  ==============  ==========  ===================================
``sg13g2_decap_4``  17.07        17.92           18.62       gate tunnelling, rises with voltage
``sg13g2_decap_8``  33.77        35.47           36.87       gate tunnelling, rises with voltage
==================  ===========  ==============  ==========  ===================================

About 56,000 decap cells add about 1.7 nF between VDD and VSS at the typical corner. Their leakage is about 40 uW at the
typical corner and 145 uW at the fast corner, under 0.3% of the block's power. The count, capacitance and position of the
decap of a run are reported by ``make decap-report``. No step aims decap at a drop. The static drop of run r26 is under 0.1% on each rail, so filling every gap is the
simpler rule, and ``insert_decap`` would find no free sites after it.

9 Test
======

The block has full scan in eight chains of about equal length (about 935 flops each, the spare flops of section 8.4
included), stitched by placement. Every flop is on a chain except the eight on clk_w and clk_n, the four enable flops of
the glitch-free mux and the four of their reset synchronizers. They are timed in shift with both clocks defined, so that
no shift pattern can close both gates and stop clk_core. The clock gates are ``sg13g2_slgcp_1`` with their test enable
(``SCE``) on ``scan_en``. Where a chain passes from the clk_cfg tree to the clk_core tree it has a lockup latch, because
in shift both trees carry scan_clk with different insertion delays. No chain ends on the first stage of a synchronizer.
``scan_out`` is tied to 0 in the RTL and driven by the chains after scan insertion. One load of the longest chain takes
about 38 us at 25 MHz.

10 Port Timing Budgets
======================

Every data input is registered in a flop at its pin with no logic in front, and every data output comes straight from a
flop. The ready inputs (``rt_ready``, ``cand_tready``, ``cfg_bready``, ``cfg_rready``) are the exception. Each drives the
load enables of its interface's output registers through one gate level and a buffer tree (enable = NOT valid OR ready),
because a registered ready would repeat or lose a transfer. Budgets count from the mean clock arrival at the port
registers, and inputs are driven by ``sg13g2_buf_4``. Outputs see 20 fF, or 50 fF on the candidate stream, whose receiver
is two tiles away.

The time left inside the block is the period less the external delay and the setup uncertainty. It is listed below.

============================================  ===========  ==========  ===========  ==========
Path                                          Delay, w     Inside, w   Delay, n     Inside, n
============================================  ===========  ==========  ===========  ==========
``dfe_*`` to pin register                     3.3 ns       4.59 ns     3.9 ns       5.57 ns
``rt_data``, ``rt_valid`` from register       3.7 ns       4.19 ns     4.4 ns       5.07 ns
``rt_ready`` to load enables                  3.7 ns       4.19 ns     4.4 ns       5.07 ns
``cand_*`` from register                      4.1 ns       3.79 ns     4.9 ns       4.57 ns
``cand_tready`` to load enables               4.1 ns       3.79 ns     4.9 ns       4.57 ns
``cfg_*`` in and out (clk_cfg)                8.1 ns       7.69 ns     8.1 ns       7.69 ns
============================================  ===========  ==========  ===========  ==========

For example, 8.138 - 3.3 - 0.245 = 4.59 ns in w and 9.765 - 3.9 - 0.293 = 5.57 ns in n for the samples. The minimum input
delay of the DFE is 0.8 ns, which leaves 0.75 ns after the hold uncertainty for the pin register's hold time and for a
clock arrival later than the mean. The DFE hold window is checked in both functional modes.

11 Verification
===============

11.1 Testbench
--------------

The self-checking testbench drives the ports only and compares against the reference model, which works on samples and is
mode-independent, so every case can run in W or in N. For one scan the testbench does the following:

* performs the setup writes of the case (gain table, coefficients, list, SCAN_CFG, CTRL with MEM_LOADED),
* sends filler samples (value 0, settle 1, gain 0) at the mode's spacing until the samples sent since the last core reset,
  modulo 64, equal the case's branch offset,
* writes START and waits for its B response, after which the core has acted,
* sends sample i of the stream, word i mod S of the sample file, for i = 0 to T - 1 (S and T from the meta file) at the
  mode's spacing (every 4 clk_core cycles in W, every 8 in N), holding ``rt_ready`` as the hold file says,
* waits for STATUS.IDLE and compares lists, retunes and counters.

The model's sample stream starts at the first sample after the START's B response, and dwell 0 begins with that sample.

The testbench runs are listed below.

=================  ===========================================================================================
Run                Purpose
=================  ===========================================================================================
workload           sustained scan in W, throughput and retune figures, activity for power
workload_n         the same scan in N
resets             each reset alone and both together, in mid-traffic, at 66 ns, in each cycle of a
                   crossing, and an access in the first cycle after each reset
mode_switch        STOP, DFE off, IDLE, MODE, ACTIVE_MODE, DFE on, W to N to W, a restart while the last frame of
                   a stopped band is still in the FFT
ready_random       random ``rt_ready``, ``cand_tready``, ``cfg_bready`` and ``cfg_rready``, every beat once
back_pressure      ``cand_tready`` low for several bands, dropped bands and intact lists
gain_steps         two carriers 3 dB apart, one dwell disturbed by gain steps
masked             a dwell with ``dfe_settle`` high throughout and a band with every dwell masked
full_scale         full-scale tone, one dwell of 256 valid frames
list_extremes      list lengths 1 and 256, dwell values 0 and 255
late_ready         ``rt_ready`` held for several frames, the dwell limit counted from acceptance
registers          register map, responses, field behaviour and simultaneous requests, then accesses in test mode
                   with the register port on scan_clk
reset_random       a 66 ns reset of both domains from a random state, then four rounds of random traffic in W or N,
                   each ended by a 66 ns reset of one domain, reset values checked and an access in the first cycle
reset_sweep        both resets, the core reset and the configuration reset at 66 ns in each cycle of a transfer
                   between clocks, in W and N, with an access in the first cycle after each
reset_writes       a 66 ns configuration reset in steps of a third or half of a cycle over writes to the channel
                   list, coefficients, gain table and core registers, each word read back old or new, its neighbours
                   unchanged
=================  ===========================================================================================

Each run prints the figures it measures as ``FIGURE name value`` lines (``w_cycles_per_sample``,
``n_cycles_per_sample``, ``retune_latency_cycles``, ``sorter_cycles_per_entry``).

11.2 Case files
---------------

The model script ``model/gen_cases.py`` writes one folder per case, ``tests/cases/<case>/``. Every file is plain
``$readmemh`` text with one hex word per line, no comments and no address markers. The files are listed below.

=================  ======  ================================================================================================
File               Word    Content
=================  ======  ================================================================================================
``meta.hex``       32      [0] setup writes, [1] sample words in samples.hex, [2] samples to send in total (samples.hex
                           repeats), [3] bands expected, [4] retunes expected, [5] dwells, [6] branch offset,
                           [7] DROPPED, [8] SHORT, [9] BAND_COUNT, [10] CONTINUOUS, [11] spare, 0
``setup.hex``      44      {addr[11:0], data[31:0]} of every write before START, in order
``samples.hex``    36      [13:0] I, [27:14] Q, [33:28] gain code, [34] settle, [35] 0
``cand.hex``       64      32 words per band in band-sequence order, the band's top 32 entries in ``cand_tdata`` format
                           or the empty word and 31 zero words. The testbench compares the first ``SORT_DEPTH`` words
                           (from the ID register) and expects ``cand_tlast`` on the last.
``rt.hex``         40      ``rt_data`` of every retune, in order
``rt_hold.hex``    32      per retune, the number H of samples of the new dwell sent before ``rt_ready`` rises (0 means
                           high at once). ``rt_ready`` goes low when ``rt_valid`` rises and high in the cycle after the
                           H-th sample. For retune 0, H counts samples after START.
``dwell_end.hex``  32      index of each dwell's last sample, counted from the first sample after START
=================  ======  ================================================================================================

The cases are workload (2 groups, dwells of 1 to 4 frames, tones and noise, ``rt_ready`` high at once), gain_steps, masked,
full_scale (one dwell of 256 valid frames, the others of 1), list_one (length 1, dwell value 0), list_full (length 256,
dwell values 0 and 1), dwell_max (dwell values 0 and 255 in one band), back_pressure (6 bands of short dwells), late_ready
(retunes held for several frames), short (SETTLE_FRAMES and settle chosen so that dwells end short), restart (nine valid
frames in dwell 4 of both bands, run right after a stop) and small (one group of dwell value 0, for the reset, mode-switch
and register runs).

12 Targets
==========

The targets of this specification are listed below with the check that judges each.

==========================================  ==========================================  =====================================
Target                                      Value                                       Judged by
==========================================  ==========================================  =====================================
Setup and hold, modes w, n and shift        no negative slack, slow and fast corners    signoff timing
Port budgets                                section 10                                  signoff timing
clk_core skew, w and n                      0.6 ns or less                              clock script
Insertion delay from the clock pin          2.7 ns or less, w and n within 0.2 ns       clock script
SRAM to its capture registers               0.3 ns or less                              clock script
clk_cfg against clk_core insertion          within 0.3 ns                               clock script
Mode switch W to N to W, several offsets    no clk_core phase shorter than steady W's   switch simulation
Retune latency, ``rt_ready`` high           6 core cycles or less                       testbench, ``retune_latency_cycles``
Sorter rate                                 one map entry per cycle                     testbench, ``sorter_cycles_per_entry``
Sustained throughput                        4 cycles per sample in w, 8 in n            testbench, ``w_cycles_per_sample``,
                                                                                        ``n_cycles_per_sample``
Control outputs after reset                 never unknown                               four-state simulation
Register port across resets                 Interface Specification, section 8          testbench reset runs, reset-skew
                                                                                        simulation
Scan                                        8 chains, all flops but the eight on clk_w  scan shift simulation, floorplan
                                            and clk_n                                   check
Outline and utilization                     1.7:1, long side south, 52%                 floorplan check
Macros, halos, pin sides, routing layers    section 8                                   floorplan check
Signal routing                              Metal5 and below                            signoff
Static IR drop, each rail                   3% or less                                  signoff
DRC and LVS                                 clean, no waiver                            signoff
==========================================  ==========================================  =====================================

13 Changes after RTL Freeze
===========================

The RTL was frozen at commit bdd89ff. The changes below were made later, each for the reason given.

=====================  ======================================================  ============================================
Unit                   Change                                                  Reason
=====================  ======================================================  ============================================
``channelizer``        The pair and sum registers are split by multiplier      With one sum, each adder joined a multiplier
                       side, and the two sums are added at the output          at the west end of the SRAM stack to one at
                       register (section 3.2). Output unchanged, 128 more      the east end, and global placement stretched
                       flops.                                                  the multipliers along a channel between them
                                                                               (run r13: 1,150 um, setup -0.59 ns placed).
                                                                               After the split the placed slack is +0.47 ns
                                                                               (run r15).
``config_bridge``      Each side takes the other side's reset at its own       A configuration reset during a channel-list
                       clock edges (section 7.3). 10 more flops.               write left word 0 of the entry at 0, and
                                                                               flops of one reset that clear unevenly
                                                                               could give a target a half-cleared access,
                                                                               raise an event that did not happen or
                                                                               answer OKAY with partly cleared read data.
``config_regs``        The address is checked before the strobes.              A partial-strobe write to an unmapped
                                                                               address answered SLVERR, not DECERR
                                                                               (Interface Specification, section 5.1).
=====================  ======================================================  ============================================
