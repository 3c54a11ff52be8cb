==========================
FESTOON-RSE Design Review
==========================

The architecture of FESTOON-RSE was checked by working concrete cases through it. Every fault that could be shown with a
failing case is listed below with its fix and the run or check that covers it. High severity means wrong results, lost
data or a stalled engine in normal use, medium means the same under a rarer condition, and low means a lost margin or a
target missed by layout alone.

=====  ================================================  ========  ==============================================  ==========================
ID     Failing case                                      Severity  Fix                                             Covered by
=====  ================================================  ========  ==============================================  ==========================
R1     Ready inputs taken through pin registers. The     high      Data ports stay registered at the pins. Each    ready_random; signoff
       DSP raises cand_tready at edge e, the block sees            ready input drives its output-register load     timing
       it at e+1 and the DSP takes beat k twice, with              enables through one gate level, in 4.19 ns
       cand_tlast a beat late. rt_ready, cfg_bready and            (retune) and 3.79 ns (candidates) in w.
       cfg_rready repeat transfers the same way.
R2     In shift the enable flops of the glitch-free mux  high      The scan_clk test mux follows the glitch-free   scan shift simulation;
       are on chains. A pattern that loads 0 into both             mux. The enable flops stay on clk_w and clk_n,  signoff timing
       closes both gates, clk_core stops and every core            off the chains, and are timed in shift.
       chain loses bits.
R3     cand_tready low for three band times. Holding a   high      Retunes are never held and invalid frames       back_pressure
       later retune breaks the 6-cycle target, and not             never write. A band whose map is not free is
       holding it lets the first frame write over an               dropped whole and counted, so an unread map is
       unread map or collide with a sorter read.                   never written.
R4     A strong carrier loses about 16 frames of a       high      A dwell collects a set number of valid frames   gain_steps
       32-frame dwell to gain steps and sums 8P, while             under a frame limit, each map keeps the count
       a carrier 3 dB weaker in a clean dwell sums 12P             per dwell, and the sorter ranks count-
       and ranks first.                                            normalized mean power.
R5     60 um SRAM channels inside 40 um halos leave no   high      80 um channels (100 um after global routing,    floorplan check;
       rows. Capture flops end up to 821 um from                   runs r06 and r07) with halos of at most 10 um   signoff timing
       A_DOUT, 142 fF against its 64 fF limit.                     on pin edges and 40 um elsewhere. Capture and
                                                                   write-data registers line the whole pin edge.
R6     Every retune makes the first eight frames         medium    Each map keeps a written flag per dwell,        masked; signoff gate
       invalid, so a rule that the first frame writes              cleared at the claim. The first valid frame     simulation
       never acts on a valid frame. The first valid                writes, later ones add, and unwritten dwells
       frame adds onto old or power-up map data.                   are skipped.
R7     32-bit frame powers summed into 32-bit words      medium    Frame power is rounded to 24 bits after gain    full_scale
       wrap on the second frame of a strong carrier.               scaling. With at most 256 frames, 256 x (2^24
                                                                   - 1) stays below 2^32.
R8     rst_cfg_n asserts while a coefficient write       medium    The core copies address and data into clk_core  resets
       holds its SRAM cycle. The holding registers                 registers and drives the memories only from
       clear inside the setup window and the row gets              the copy (completed by R17).
       mixed bits.
R9     A dwell value of 0 in the eighth entry writes no  medium    The dwell field codes 1 to 256 valid frames as  list_extremes
       point and never tags the band end. The maps stop            value + 1.
       swapping and no more lists come out.
R10    Rise and fall delays of the mux cells differ by   medium    Phases are compared with the steady W phase     switch simulation;
       about 0.1 ns, so the steady W low phase is about            through the same path in the same run. Mux      clock script (merge
       3.97 ns, under a fixed 4.069 ns bar with no                 cells are matched within 50 ps and the          rise and fall)
       switch at all.                                              distortion is reported.
R11    One read register shared by both maps puts a 2:1  low       Each map has its own capture registers at its   signoff timing and
       mux after A_DOUT and leaves about 0.55 ns, less             pins and the mux follows them. The tree holds   clock script
       than the 0.6 ns skew.                                       each SRAM within 0.3 ns of its capture
                                                                   registers.
R12    A 2,070 x 1,218 um core with 17.5 um margins      low       The die is set at 1.7:1 and the core is         floorplan check
       gives a 1.680:1 die.                                        derived inside it, recomputed from the first
                                                                   synthesis.
R13    A dwell asking for 2 valid frames ends after 4 x  high      The limit is 8 + SETTLE_FRAMES + 4 x (dwell +   workload, late_ready
       2 = 8 frames, all invalid after the retune. With            1) frames counted from acceptance. Frames that
       24 frames of LO settling, dwells of up to 7                 end before acceptance are invalid and do not
       frames return nothing. The limit also runs while            count, so a dwell never ends with its retune
       rt_ready is low, so a dwell can expire before               pending (Specification, section 4.3).
       acceptance and the next command would replace
       rt_data under rt_valid.
R14    The eighth dwell reaches its limit while          high      A map becomes FULL when the last bin of the     masked,
       dfe_settle is high. Its last frame is invalid               end-of-band frame passes the map unit, valid    back_pressure
       and never written, so the map is never handed to            or not. The end tag of a dropped band is
       the sorter and every later band that needs it is            ignored (Specification, section 4.5).
       dropped. A dropped band's end tag could also
       hand over an unread map.
R15    Bands 0 to 3 queue while cand_tready is low and   high      Every candidate word carries the 5-bit group    back_pressure,
       band 4 is dropped. The DSP takes band 5 for band            and a 16-bit band sequence number, and an       masked
       4 and assigns its powers to the wrong LO. The               empty list is one marked word (Interface
       4-bit band field cannot tell 32 groups apart,               Specification, section 4).
       and an empty list sent as nothing shifts the
       stream the same way.
R16    rst_core_n falls 1 ns after a read edge. The mux  medium    A core reset makes all SRAM contents            resets, registers
       gates close and the SRAMs see a 1 ns clock pulse            undefined. It clears MEM_LOADED, and START is
       while address and enable change asynchronously,             refused until the coefficients and the list
       which can damage coefficients or list entries.              are reloaded (Specification, section 7.2).
       RTL models and static timing do not show it.
R17    rst_cfg_n falls at the edge at which the core     medium    A copied write waits 3 clk_core cycles and is   resets (old or new
       copies a coefficient write. The source registers            dropped if the synchronized configuration       word), reset_writes,
       clear unevenly, the copy holds a wrong row or               reset comes first. A launched write completes   reset skew check
                                                                   with stable inputs (Specification, section
                                                                   7.3).
       partly cleared data, and the write completes in
       a free cycle before the synchronized reset
       arrives.
R18    Software switches from W to N mid-scan after the  medium    STOP discards the filling band at once by       mode_switch
       DFE has stopped. Dwells, limits and the FFT                 flipping the epoch, so IDLE is reached without
       advance only with samples, so the engine never              samples. The order is STOP, DFE off, IDLE,
       becomes idle and clk_core stays on clk_w.                   MODE, ACTIVE_MODE, DFE on (Specification,
                                                                   section 4.6).
=====  ================================================  ========  ==============================================  ==========================

Revised floorplan
=================

The first full pass showed that the SRAM stack's dead-end channels set the block's setup and electrical misses, so the
stack was opened at both ends and the channelizer's sums were split by side (Specification, sections 3.2, 8.2 and 13).
That change was reviewed in the same way, from the requirements and the revised sections alone, with figures estimated
from the kit's Liberty tables and wire resistance and capacitance. Findings F1 to F7 are listed below. The split-sum
arithmetic (no wrap, one rounding, unchanged stage timing), the final 33-bit add with saturation across the stack (about
4.1 ns), the SRAM read capture, the coefficient write data, the north pin pitch, the west band's area, the mouth counts,
scan and the clock reach were worked through and found sound.

=====  ================================================  ========  ==============================================  ==========================
ID     Failing case                                      Severity  Fix                                             Covered by
=====  ================================================  ========  ==============================================  ==========================
F1     The clock pins stand at the middle of the north   medium    The pin order stands, so the north row starts   clock script (insertion
       centre, 284 um east of the die's middle, so the             at the west end of the north centre at a 1.44   and skew, w and n)
       trunk to the core centre grows from 628 to 912              um pitch, which brings the clock pins about
       um, about 0.2 ns more insertion on a target                 150 um west. Section 6.4 derives the budget
       already missed.                                             from that place.
F2     The split sums meet once per sample, but not      medium    No change. These are whole-cycle register       signoff timing; mouth
       every net leaves by its nearer mouth.                       paths, and the busiest mouth (coefficient,      count of run r16
       Coefficient taps 3 and 7 sit at the east end and            east, 220 nets) uses about 54% of its usable
       feed the west multipliers, taps 0 and 4 the                 tracks. Section 8.2 lists the crossings.
       reverse, and the write-back moves each high word
       into the next strip's low word.
F3     The pin formula of section 8.2 holds for bits 0   low       Section 8.2 gives both formulas and the place   floorplan check; signoff
       to 31 only. Bits 32 to 63 sit 69.5 um further               of the address and enables, and notes that      slew on A_ADDR
       east, and the address and enables at the strip's            they run about 390 um into every channel.
       centre reach every channel from a mouth.
F4     The stack height formula with 100 um channels     low       Section 8.2 states the channels as built (101   floorplan report
       gives 766 um, not the 774 um stated.                        to 103 um, whole rows) and the height from
                                                                   them.
F5     The mouth table gave raw tracks (480 to 490).     low       Section 8.2 lists the usable tracks too.        global-route congestion
       Global-route adjustments and the core's Metal5
       straps leave about 408.
F6     The channel list's 96 output registers have an    low       Registers behind one enable multiplexer of an   signoff capacitance on
       enable multiplexer in front and were not placed             SRAM output are placed at its pin too.          A_DOUT
       at its pins. One list A_DOUT read 66 fF against
       64 fF at global route in run r16.
F7     The SRAM inputs need 0.85 to 0.99 ns of hold at   low       Section 8.2 states it. The channel density      signoff hold; channel
       the slow corner, so write-back data from a                  limit leaves about 80% of the channel rows      rows after repair
       capture register 307 um away misses hold by                 for these buffers.
       about 0.2 to 0.5 ns and needs buffers in the
       channel rows.
=====  ================================================  ========  ==============================================  ==========================

Spare cells and decoupling capacitance
======================================

Section 8.4 (spare cells) and section 8.5 (decoupling capacitance) were given with the requirements to a reviewer who
had no part in them. The faults that the review showed are listed below.

=====  ================================================  ========  ==============================================  ==========================
ID     Failing case                                      Severity  Fix                                             Covered by
=====  ================================================  ========  ==============================================  ==========================
S1     A fix between a coefficient SRAM output and its   medium    Every SRAM channel that holds no group of the   spare cell list of the
       capture register has no spare within reach. The             H-tree regions gets a group of its own (one     placement stage
       coefficient channel straddles two regions whose             more, in the coefficient channel).
       centres lie nearer other rows, and no wire
       crosses a strip north to south, so the nearest
       spare is 0.8 to 1.2 mm away through a mouth.
S2     A late register fix on clk_cfg (a sticky status   medium    Two spare flops on clk_cfg's root, with the     scan chain report; scan
       bit) must use a clk_core spare: a clock-tree                clk_cfg reset, stand beside the configuration   shift check
       change, a reset released asynchronously to                  registers and join the configuration part of
       clk_cfg in N, and a chain without its lockup.               chain 0.
S3     The spare gate drives three flops and no          medium    No change to the tree. The ECO's early-leaf     own clock check (skew)
       subtree, so its flops may arrive about 0.48 ns              rule delays a leaf whose registers all arrive
       before the gated registers of the region                    early, and the clock check reports the skew
       (Liberty estimate), close to the 0.6 ns skew                over every register, spares included. In run
       target, and may become the earliest pins that               r27 (routed, extracted, w, slow) the spare
       the SRAM clock rule compares with.                          flops arrive at 2.127 to 2.502 ns and the
                                                                   design's registers at 2.113 to 2.689 ns.
S4     Decap carries supply Metal1 over about half its   high      Fill and decap are placed again before every    sign-off DRC and LVS (run
       height. Placed again after an incremental route,            detailed route that follows a change (antenna   r27: 0 markers, LVS clean)
       it would short a signal that the route ran on               rounds, ECO), never after it, and signals
       Metal1 through the freed gap.                               start at Metal2.
S5     Section 8.4 promises fixes in metal alone, but    medium    Section 8.5 states it. A metal-only change      metal-only trial and the
       the ECO removes and places all fill again, and              keeps every cell, fill and decap in place; the  sign-off's frozen check
       any new cell displaces decap, so the base layers            flow's own ECO stage adds cells and changes
       change.                                                     the base layers.
S6     The requirements want every cell to serve the     medium    No change. Section 8.4 gives the reason: a      structure and scan checks
       function, and the spares serve none until a fix.            late fix in the metal layers. The spares are
                                                                   placed by the flow, not written in the RTL,
                                                                   and every input is tied.
S7     GATE is tied high, so the spare flops and gates   low       GATE follows the Q of the group's first spare   sign-off constrained
       clock every cycle, about 0.4 mW at typical in W             flop, which resets low, so the group's flops    (early, placed block);
       (Liberty estimate).                                         clock only in shift. The buf_8 input takes the  scan shift check; sign-off
                                                                   tiehi, which a fix that takes a flop can use    power; make power-groups
                                                                   for GATE. A tie-low GATE failed the sign-off's
                                                                   constrained check in w, n and shift, because
                                                                   OpenSTA takes GCLK as constant 0 even with SCE
                                                                   at 1, which left 56 scan inputs after spare
                                                                   flops unconstrained. Run r27 measured the cost
                                                                   of the running clock at 1.6 mW in the clock
                                                                   network and 2.2 mW in all (57.02 against 54.86
                                                                   mW).
=====  ================================================  ========  ==============================================  ==========================

Equal-depth clock tree and spare clock enable
=============================================

The clock tree was changed so that every clk_core sink lies at the same depth and no leaf cell stands across an SRAM
from its loads, and the spare groups' clock gates were given an enable from a spare flop (Specification, sections 6.4
and 8.4). Those two sections were given with the requirements to a reviewer who had no part in them, with figures
estimated from the kit's Liberty tables. The findings are listed below. The nine-cell depth with and without free
registers, the fanouts of the H-tree buffers, the W and N insertion match, the merge cell's rise and fall, the clk_cfg
delay chain across corners, the fast-corner skew, and the spare group's reset, shift, capture, enable timing, tie fanouts
and metal fix were worked through and found sound.

=====  ================================================  ========  ==============================================  ==========================
ID     Failing case                                      Severity  Fix                                             Covered by
=====  ================================================  ========  ==============================================  ==========================
C1     Equal depth is not equal delay. From the          medium    No clone or free buffer serves more than 32     clock check (runs r32,
       splitter input a one-register leaf (two buf_8)              registers of one region, which section 6.4 now  r33)
       reaches its register in 0.51 ns at the slow                 states, so the 256-register case cannot arise.
       corner, a clone driving a builder tree of 32                The spread that is left is measured on the
       registers in 0.84 ns, and a clone of 256                    routed block.
       registers would take 1.19 ns (Liberty estimate),
       0.67 ns apart.
C2     The budget table misses the 2.7 ns insertion      high      Insertion is judged on the routed, extracted    clock check (runs r32,
       target at the slow corner: derived 2.77 ns, and             block by the clock check, whose latest sink is  r33)
       the latest leaf measured at placement 2.74 ns.              the insertion figure (r29: 2.660 ns). The
                                                                   equal-depth tree lowers it, because the late
                                                                   sinks of r29 lost their extra level (r33:
                                                                   2.455 ns).
C3     An SRAM whose capture registers sit behind a      medium    No change to the rule. The clock check          clock check (runs r32,
       clone in a region without free registers arrives            compares every SRAM with its own capture        r33)
       0.33 ns before them (Liberty estimate), against             registers and fails beyond 0.3 ns (r29: 0.154
       the 0.3 ns allowed, and the ECO's SRAM rule                 ns at worst, r33: 0.145 ns).
       fires only when an SRAM arrives before every
       register of the block.
C4     Registers on the far side of an SRAM strip are    medium    Loads on both sides of an SRAM now get a clone  clock check (runs r32,
       fed around the stack through a mouth, 540 to 860            or buffer on each side, and the split puts the  r33)
       um of wire, and arrive 0.07 to 0.13 ns late                 long wire above the clone, where a splitter
       (Liberty and assumed wire values).                          drives it, instead of below a slow gate. The
                                                                   remaining detours are measured.
C5     Leaf region 32 holds no rows, so its leaf tap     low       A half of the core without registers gets no    tree stage's load check
       would stand without a load.                                 branch of the H-tree, which section 6.4 now
                                                                   states, and its parent drives three taps.
C6     Each buffer that the ECO adds on an SRAM clock    low       The ECO repairs hold in every mode after its    sign-off timing (run r33)
       delays it by 0.137 ns at the slow corner and                clock step, and the touch-up repairs hold
       adds as much to the hold time of every SRAM                 again after the step on its own wires.
       input.
P1     The table counts 96 spare flops, but 32 groups    low       The table now gives 98, 96 on clk_core and 2    spare list
       of three and the clk_cfg pair make 98.                      on clk_cfg.
P2     The clk_cfg spare pair stands on clk_cfg's root,  medium    No change. The flow repairs hold in shift,      sign-off timing in shift
       ahead of the buf_2 delay chain, so at the fast              which covers the chain (r29: worst hold in      (run r33)
       corner it is clocked about 1 ns before the next             shift +0.045 ns at the fast corner). A fix
       element of chain 0, and a later fix that feeds a            that uses the pair for function must take hold
       configuration register from it needs hold delay             delay from a nearby group.
       that the pair has no spare for.
P3     The requirements want every cell to serve the     low       As S6.                                          structure and scan checks
       function, and 803 spare cells, 98 of them on the
       scan chains, serve none until a fix.
=====  ================================================  ========  ==============================================  ==========================

Each side of the configuration bridge was changed to take the other side's reset at its own clock edges (Specification,
sections 6.5 and 7.3, and Interface Specification, section 8). Those sections were given with the requirements to a
reviewer who had no part in them. The findings are listed below. The edges at which the flag is set, the responses that
may carry their own result, a false copy from the cleared request (two edges of margin to its drop), a new access after
a configuration reset in W and N, the restart of the core's toggles before the configuration side leaves reset, orphan
accesses at busy targets, the read data register, both resets together and the 66 ns length were worked through and
found sound.

=====  ================================================  ========  ==============================================  ==========================
ID     Failing case                                      Severity  Fix                                             Covered by
=====  ================================================  ========  ==============================================  ==========================
B1     A release inside the recovery window of a         low       The Interface Specification, section 8, gives   documents
       ``reset_sync``'s first flop adds an edge. The               the fourth or fifth edge and counts the SLVERR
       flag then clears at the fifth clk_cfg edge after            window to the fifth edge.
       rst_core_n rises, and core events are lost up to
       the fifth clk_core edge after a configuration
       reset, not the fourth.
B2     clk_cfg stopped through a core reset and          medium    The window is counted in clk_cfg edges after    documents
       restarted later. Accesses in the first four                 the rise, which covers a stopped clock.
       cycles after the restart get SLVERR, outside a
       window counted in time from the rise.
B3     clk_n stopped high through a core reset in N.     medium    The clock that drives clk_core must run during  documents
       Its clock gate stays open, clk_core stays high,             either reset (section 7.4).
       and a core access is never answered.
B4     The synchronized configuration reset and a        low       On each side the reset takes priority at the    RTL read; no simulation
       launch, or the flag and an acknowledge change,              same edge, as the RTL does (section 7.3).       models metastability
       can reach their logic at the same edge when a
       synchronizer resolves late.
B5     The request toggle is cleared asynchronously by   low       Named as an exception whose reader the same     documents; reset_sweep
       the core reset, against the rule of section 7.3.            reset clears. An access closes only on a
       A side that closed an access on the request                 change of the acknowledge against the
       equal to the acknowledge would close it early.              configuration side's own copy.
B6     Interface Specification, section 5.2, counts two  low       Three in both.                                  documents
       flops for the events, section 6.5 three.
B7     An event raised just before a core reset is       low       Stated as possibly lost (the order is free).    documents
       cleared before the configuration side sees it,
       or is seen after the flag and taken as seen.
B8     The register port takes accesses to core          low       The port is not behind the core reset, and      resets, reset_sweep
       resources while the core is in reset, where the             such accesses reach no logic in reset, since
       requirements say that no port accepts a transfer            they are answered with SLVERR. Stated in the
       while the logic behind it is in reset.                      Interface Specification, section 8.
=====  ================================================  ========  ==============================================  ==========================
