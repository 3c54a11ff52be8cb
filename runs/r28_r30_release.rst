============================================
r28 to r30: antenna split, skew, release 1.2
============================================

Runs r28 to r30 are ``make signoff`` from fresh clones with an empty ``build/`` at the default eight threads. r28
(commit 147c69f, the review's spare additions) stopped in its detailed route when the machine's session ended and gave
no result. r29 (commit 331b62e) adds the antenna split below and is the release run of release 1.2. r30 (commit
24a9a2c) adds the clock changes that r29's skew asked for; it missed skew again and failed one sign-off check, and its
clock changes were reverted.

Antenna split
=============

The diodes that ``repair_antennas`` adds after detailed routing stand beside the violating gate, but the router may join
them to the net above the violating layer, and then they protect nothing on it. That was r27's one failure
(``u_channelizer/_00186_``, 311.52 against 200 on Metal2 after three diode rounds, its diodes joined through short Metal3
hops). Each route stage now follows its diode rounds with up to two split rounds: a pin that the checker still reports
gets an ``sg13g2_buf_4`` halfway between it and the net's driver, with every other cell locked while it is legalized,
and only the two split nets lose their wires and are routed again. The gate then collects at most about half of the run,
at a larger gate area (0.31 um2 against 0.23 at a scan flop's D), and the buffer's output diffusion protects the other
half. A stage stops if a violation is left, and the final stage writes nothing while one is left.

On a copy of r27's ECO block the split cleared the net in one round:

::

    [INFO ANT-0002] Found 1 net violations.
    Antenna split: u_channelizer/_00186_ at u_channelizer/multiplier_coefficient\[41\]$_DFF_P_/D by antenna_split_1 at 1134.7075 793.723 um
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The detailed route of that round took 11 min in a new session, and its passes (38, 31, 31, 0) show the router's view of
the clock trunks that a new session on a routed block always gives (``r26_r27_post_route_eco.rst``), so the trial's
database was judged only by its antenna check. The final stage, given r27's ECO block, stopped with "antenna violations
in the final block" and wrote no database. In r29 and r30 the diode rounds left no violation (route: 18 nets, then 0;
ECO: 35, 3, then 0), so no split was made and the sign-off's antenna check passes.

r29: clk_core skew
==================

r29 gives SIGNOFF PASS with 28 checks, and every own check passes but the clock check
(``excerpts/signoff_r29.txt``, ``excerpts/clock_check_r29.txt``):

::

    mode corner  sinks  min_ns  mean_ns  insertion_ns  skew_ns  cfg_mean_ns  tree_slew_ns
    w    slow     7257   2.038    2.300         2.660    0.622        2.420         0.194
    miss: w slow: clk_core skew 0.622 ns over 0.6
    miss: n slow: clk_core skew 0.622 ns over 0.6

The sign-off's own clock check passes, since it judges port skew and clock-pin slew, not the specification's 0.6 ns over
every clk_core sink. Both ends of the spread are outliers. The thirteen latest sinks (2.597 to 2.660 ns) are the
channelizer's ``hold_branch``, ``sum_low_q[24]`` to ``[29]``, ``sum_high_q[23]`` and ``coefficient_hold[4]``, and every
one has a clock edge of 154 to 194 ps at the slow corner, against 38 to 137 ps below them. The ECO split a clock buffer
only above 190 ps, and found one. The earliest sink is ``u_history_3``'s clock pin at 2.038 ns. The ECO held SRAM clock
pins only to the earliest register (2.055 ns in its own view, where the pin stood at 2.065), while its early-leaf step
delays leaves below the first percentile less 20 ps (2.072 ns), so the pin kept its place and the whole-block reroute
moved it 27 ps earlier.

The attempted fix (commit d2fb54e): the ECO splits a clock buffer when a register's clock pin sees more than 150 ps at the slow
corner, and holds each SRAM clock pin to the early-leaf floor. Both act on the ECO's extraction ahead of its repairs.

r30: the skew fix
=================

The changes act as meant. The ECO split seven clock buffers (four, three, then three found that have a single load), and
gave ``u_history_3`` and ``u_channel_list`` one buffer each (2.065 to 2.158 ns and 2.067 to 2.160 ns in its view). The
tree's slowest clock-pin edge fell from 194 to 144 ps at the slow corner, and the worst at the typical corner from 135
to 90 ps. Skew did not fall enough (``excerpts/clock_check_r30.txt``):

::

    mode corner  sinks  min_ns  mean_ns  insertion_ns  skew_ns  cfg_mean_ns  tree_slew_ns
    w    slow     7257   2.055    2.306         2.670    0.616        2.417         0.144
    n    slow     7257   2.039    2.291         2.655    0.616        2.417         0.144
    miss: w slow: clk_core skew 0.616 ns over 0.6

The latest sinks are now ``hold_branch[0]`` to ``[5]`` at 2.664 to 2.670 ns, 40 ps later than in r29 with edges of 33
to 39 ps. Their leaf buffer stands beside their clock gate ``u_gate_hold/u_cell_r3`` at y 544 um, 174 um north of the
registers, and the split put its copy among them, so the long wire moved from the leaf net onto the gate's own
``buf_8`` net, which now drives seven loads. The earliest sink is ``multiplier_coefficient[8]`` at 2.055 ns, the one
register of clock gate ``u_gate_operand/u_cell_r12``, driven through a single ``buf_8``: one buffer level where the
design's gated registers have two. The ECO's early-leaf step delays such a leaf only when it stands 20 ps below the
first percentile in the ECO's own view, before the whole-block reroute, and the reroute moves single sinks by 20 to 30
ps. The next fix is a split that keeps the copy's input wire short (a copy beside the driver, or a larger buffer), and an
early-leaf floor with the reroute's spread as margin.

r30 also gives SIGNOFF FAIL on one item, with 27 checks passing (``excerpts/signoff_r30.txt``):

::

    FAIL  parasitics   0 of 3 items passed, 414 s
            fail slow_1p08V_125C: 1 of 54880 loaded nets have no or partial parasitics (unrouted or open?): spare_g08_tielo_2_net

The net is a tie net of spare group g08 (one ``sg13g2_tielo``, eight inputs of two ``a21oi_1`` and a ``mux2_1``). The
sign-off's routing check finds no open net and LVS passes, so the wire is whole in the layout and in the GDS. The
extracted network is in two parts: the tie cell's output reaches two nodes and stops, and the rest of the net hangs
from the mux's ``A1`` pin. The cause in the wire or in the extraction was not found. r29, r26 and r27 do not show it.
Setup in w at the slow corner fell to +0.145 ns (+0.295 in r29), hold at the fast corner rose to +0.043 ns (+0.015),
and power was 57.04 mW.

Run r31 tried the floor alone on top of r30's flow: the early-leaf floor at the first percentile of clk_core's
registers (2.092 ns) in place of 20 ps below it, on a side branch that main does not hold, rebuilt from r30's stages up
to the detailed route. The ECO delayed 26 leaves (13 in r30), and the earliest sink rose to 2.068 ns, but skew stayed
over the target at 0.603 ns (``hold_branch`` still latest at 2.670 ns), and the parasitics check failed again on the
same ``spare_g08_tielo_2_net``. The split at 150 ps therefore costs as much skew as the floor recovers, and the
parasitics fault follows the ECO's clock changes.

With both misses, r30 does not replace r29. Commit b953564 reverts the clock changes, so the main branch builds r29's
layout again, and release 1.2 is r29 with its one missed target listed.

Release 1.2: r29
================

The table below gives the sign-off's figures for r29 beside release 1.1 (r26), at 5% OCV with extracted parasitics, and
the own checks' figures where a line names them.

==============================================  ==============================  ==============================
Figure                                          r26 (release 1.1)               r29 (release 1.2)
==============================================  ==============================  ==============================
Sign-off verdict                                PASS, 28 checks                 PASS, 28 checks
Setup WNS, w slow / typical / fast (ns)         +0.511 / +2.017 / +2.656        +0.295 / +2.347 / +2.886
Setup WNS, n slow / typical / fast (ns)         +1.605 / +2.796 / +3.435        +1.874 / +3.126 / +3.665
Setup WNS, shift slow / typical / fast (ns)     +3.267 / +5.152 / +6.201        +3.341 / +5.196 / +6.225
TNS, every mode and corner                      0                               0
Worst hold, w and n slow / typical / fast (ns)  +0.168 / +0.092 / +0.037        +0.184 / +0.102 / +0.015
Worst hold, shift slow / typical / fast (ns)    +0.220 / +0.132 / +0.048        +0.210 / +0.119 / +0.045
clk_core skew, slow / fast (clock check, ns)    0.457 / 0.238                   0.622 / 0.281 (target 0.6)
Insertion, w slow / fast (clock check, ns)      2.516 / 1.108                   2.660 / 1.157
Insertion, n slow / fast (clock check, ns)      2.490 / 1.099                   2.643 / 1.151
Clock-pin slew, typical (ps)                    134                             135
Power, typical corner, bench workload (mW)      54.86                           57.03
IR drop, VDD / VSS (mV)                         1.00 / 0.85                     1.27 / 1.48
Router violations, DRC markers, antenna nets    0, 0, 0                         0, 0, 0
Standard-cell area without fill (um2)           949,657                         965,751
==============================================  ==============================  ==============================

The power splits as follows (``make power-groups``, ``excerpts/power_groups_r26.txt`` and ``power_groups_r29.txt``):

==========================  ============  ============
Group (mW)                  r26           r29
==========================  ============  ============
Clock network               16.33         17.92
Registers                   17.88         18.40
Combinational logic         9.94          10.00
SRAM macros                 10.70         10.70
Total                       54.86         57.03
==========================  ============  ============

r29's clock network has 2,326 ``buf_8``, 188 ``buf_16`` and 15 ``buf_2`` buffers, 519 ``slgcp_1`` and 2 ``lgcp_1``
clock gates, and 3,056 clock nets to 7,497 sinks (r26: 2,231, 177 and 15 buffers, 489 gates, 2,918 nets, 7,399 sinks).
The cells of the final block by class (``make area-classes``):

================================  ========  ============
Class                             Cells     Area (um2)
================================  ========  ============
Flops and latches                 7,390     469,182
Other logic, buffers and ties     43,611    403,876
Clock network                     3,021     78,649
Spare cells                       803       13,140
Antenna diodes                    166       904
Standard cells without fill       54,991    965,751
Decap                             54,223    611,034
Fill                              51,882    164,504
Macros                            9         533,224
================================  ========  ============

The decap is 14,264 ``decap_4`` and 39,959 ``decap_8`` cells, 1,673 pF at the typical corner (1,593 slow, 1,739 fast),
of which 616 pF lie in the channelizer's tiles and 729 pF within 20 um of a clock buffer (``make decap-report``). The
spares are 32 groups of 25 cells and the clk_cfg pair, 803 cells and 13,140 um2, as in the specification's section 8.4.
Every own check passes except the clock check (``excerpts/signoff_r29.txt``): floorplan, scan shift (8 chains, 7,479
scan flops), four-state, mode switch (16 of 16, duty distortion 0.044 ns slow and 0.019 ns fast,
``excerpts/switch_sim_r29.txt``), TopMetal2 and the proofs. ``make views`` on r29 wrote 25 views and passed its 34
read-back checks.
