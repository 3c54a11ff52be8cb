==

The ECO stage of r26 repairs the block on its extraction and then routes every signal net again, because earlier tries
to change a routed database failed (``r20_eco_parasitics.rst``, cause 3). The trials below found why, on copies of
r26's ``10_route.odb`` and ``final.odb`` (commit 6ad5f00) and of r27's ``10_route.odb`` (commit fb8bc43), with OpenROAD
26Q2 at eight threads. The stage of these trials is not in the flow; the ECO still routes the whole block again.

Cause: extraction rewrites the routed wires
===========================================

``extract_parasitics`` re-encodes every routed wire of the database it reads: the router's patches (``RECT`` shapes,
which carry the minimum-area fills) are dropped, and two-point paths are merged into paths with junctions. A database
written after an extraction in the same session keeps the new encoding. Counted on the same wires:

=========================================  ========  =========  ==========  ==============
Database                                   PATH      JUNCTION   POINT_EXT   RECT (patches)
=========================================  ========  =========  ==========  ==============
r26 ``10_route.odb``                       777,514   0          3,253       83,179
The same after ``extract_parasitics``      54,086    62,503     2,911       0
=========================================  ========  =========  ==========  ==============

At an off-grid SRAM pin or port the router ends a path flush on the pin with an extended point. After the rewrite, the
path turns into that point, and the router's reader, which looks ahead only at plain points for a turn, pairs the
segment's start with the point after the turn:

::

    PATH Metal2 (2045040,1042440) POINT_EXT (2045040,1044540, 0)                    routed
    (2066880,979860) (2066880,943200) (2066640,943200) POINT_EXT (2066640,942060,0)  after extraction
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2066.64, 942.06) end=(2066.88, 943.2), layer Metal2 on net net1038

2,051 nets of the extracted database read back so (2,040 of them at SRAM pins or ports), and none of ``10_route.odb``
or ``final.odb``. The router's own checker (``drt::check_drc``) gives 0 markers on r26's ``10_route.odb`` and
``final.odb``, and 30,536 on ``10_route.odb`` after an extraction (9,338 Metal3 shorts, 9,193 Metal2 minimum-area,
8,500 Metal2 spacing). This is the DRT-1010 of r18 and r19 and the 490,000 violations of the cleared trial, and, by
inference, the minimum-area markers of r20 and r22: their touch-up extracted in the routing session and wrote back the
untouched nets in the stripped form. A new session on r26's ``final.odb``, with one net's wire destroyed, routed to
0 violations in four passes (19, 19, 19, 0; 5 minutes, 3.4 GB) with no DRT-1010. Moving the SRAMs so that their pins
fall on tracks is therefore not needed; their pin pitches (0.51, 0.855 and 0.865 um) allow at most 13 of 342 pins on the
0.48 um Metal2 tracks at any origin.

Fix: the ECO extracts in a session of its own that writes only the SPEF files, and no database is written after an
extraction.

Cause: the antenna repair draws global routes
=============================================

``repair_antennas`` writes global routes into the database as wires for its own check and leaves them on every net that
had no wire: lines along the 7.2 um gcell centres with wrong-way stubs to the pin centres. On r26's ``final.odb`` with
the 2,698 SRAM-pin and port nets cleared, all 2,698 had such wires afterwards, with the default options, with
``-diode_only`` and with ``-jumper_only``, although each run found 0 antenna violations. The detailed router takes them
for real wires (DRT-1231 in r19). Fix: the antenna repair runs only after the detailed route has routed every net, with
diodes only.

Cause: the 0.6 ns of the routing session
========================================

The routing session timed on parasitics estimated from the global routes, not on the detailed routes. On r26's layout
with the sign-off's SPEF in mode w:

=================================================  ============  ===========
Session                                            Setup (ns)    Hold (ns)
=================================================  ============  ===========
Sign-off SPEF, slow corner only                    +0.511        +0.168
Sign-off SPEF, slow and fast corners               +0.511        +0.037
``estimate_parasitics -global_routing``, slow      +0.076        +0.188
``estimate_parasitics -global_routing``, both      +0.076        +0.051
=================================================  ============  ===========

The global-route estimate reads 0.435 ns worse on r26 (worst path ``u_channelizer/multiplier_coefficient[4]`` to
``low[42]``, against ``u_sorter/mean_power[23]`` to ``g_entry[4].value[27]`` on the SPEF). Several corners in one
session do not change setup. The flow's own extraction gives the sign-off's figures on r26 (+0.511 / +0.168 ns).

Trials of an ECO on the routed block
====================================

The trial stage loads ``10_route.odb``, extracts in a session of its own, keeps the clock balance of r26's ECO (three
splits, twelve early leaves), repairs design, setup and then hold mode by mode, with every cell that is neither new nor
resized locked around legalisation. Its route session starts an incremental global route, destroys the wires of the nets
whose pins changed (302 nets changed, 158 wires destroyed), ends the incremental route, places fill, routes, and repairs
antennas with diodes only. The reloaded global router read its routes from the database in 7 s.

==========  ============================================================  =============================================
Trial       What it did                                                   What stopped it
==========  ============================================================  =============================================
1           the stage as above, the database written after extraction     EST-0104 (a placement estimate under the SPEF),
                                                                          DPL-0033 (the padding check on the routed
                                                                          block), then DRT-1010 at 52 nets: cause above
2           extraction in its own session                                 router passes 498, 112, 12 to 4 markers after
                                                                          64 passes (9 min, 4.0 GB): Metal5 shorts of
                                                                          one clock net with the SRAM straps
3           the route session alone, that net rerouted from new global    the same 4 shorts twice; one antenna round
            routes twice                                                  (11 diodes, then 0 violations)
==========  ============================================================  =============================================

The four shorts belong to ``clknet_0_u_channelizer/u_gate_sum/u_cell_r6``. The ECO's clock split put the two copies of
its buffer at y 396.9 and 570.8 um, on both sides of the coefficient SRAM (y 462 to 526 um), which only Metal5 crosses,
between supply straps. On trial 3's database (four shorts in) the stage's own extraction gave mode w setup +0.118 ns and
hold +0.137 ns at the slow corner, +2.636 / +0.052 ns at the fast corner, and three limit misses at the slow corner that
the stage did not catch (a slew at ``u_sorter/read_sum[15]$_DFF_P_/D``, fanout 10 at ``u_channelizer/place19540``,
capacitance at ``u_channelizer/pass[1]$_DFF_PN0_/Q``). The router's checker also found 13 minimum-area markers on
rerouted H-tree trunk nets that its end report did not show. Modes n and shift, the typical corner and the sign-off's
DRC were not run on these trials.

Trials on r27's routed block
============================

Three more trials ran the stage on r27's ``10_route.odb``, with the spares and decap in. Each step now runs in a
session of its own: extraction (one corner, SPEF only), design repair, hold repair mode by mode, route, a check of the
routed database with the router's own checker, and timing of w, n and shift at the slow, typical and fast corners. A
clock split whose halves would lie on both sides of an SRAM is skipped (one buffer on r27, whose clock-pin slew then
stays 0.200 ns at the slow corner). An input still over its slew limit after ``repair_design`` gets a buffer of its own
(five inputs of ``u_history_2``, up to 0.75 ns against 0.6).

==========  ============================================================  =============================================
Trial       What it did                                                   What stopped it
==========  ============================================================  =============================================
4           extraction, 16 early leaves delayed, 5 SRAM clock buffers     7 limit misses left after ``repair_design``
5           design repair in its own session (75 slew, 4 fanout and 10    334 changed nets left unrouted: in a new
            capacitance misses; 11 cells resized, 65 buffers, 5 slew      session the incremental global route does
            buffers), 64 hold buffers                                     nothing once a net has no guides
6           changed nets' wires destroyed and a plain global route (10    the router's checker found 17 markers that
            s; guides of the other nets kept); route 1,854 to 0           its end report did not show: 16 minimum-area
            markers in 8 min; 26 diodes, 628 to 0 in 9 min                on the H-tree trunks' vias (non-default
                                                                          rule), one minimum width on a spare tie net
                                                                          already in ``10_route.odb``; the reroute of
                                                                          those nets then stopped with DRT-0206
==========  ============================================================  =============================================

The trunk nets' pins never change in the ECO: the detailed router takes them up beside changed nets and leaves
minimum-area faults at the same places as on r26 (for example ``clk_core_h3_3_net`` at 403.055, 877.7 um). r27's own
``10_route.odb`` gives 2 markers to the checker, where r26's gave 0. On trial 6's routed block the stage's own timing
read setup +0.151 ns in w at the slow corner, hold -0.083 ns at the fast corner in w and n (19 endpoints, the
coefficient SRAMs' data inputs and ``u_config_bridge``'s read data) and -0.059 ns in shift (31), and one capacitance
miss at the slow corner: a hold repair on the routed block's own extraction and a further route round are missing. The
stage's checks were seen to fail on bad inputs: the marker check on trial 3's database (13 markers) and on r27's
``10_route.odb`` (2 markers, 22 timing misses).

After six trials the stage still cannot end clean, so the whole-block reroute stays in the flow. What stops it: the
router's damage to the trunks, which it does not report, and hold misses that appear only on the final wires.

Metal-only trial on r27
=======================

The trial changes r27's final block in metal alone: two spare inverters of group g30 (``spare_g30_inv_0`` and
``inv_1``) go in series into ``u_raster_map/_1268_`` (driver ``u_raster_map/_1500_``, two loads), which has +3.433 ns
of setup slack at the slow corner and +0.549 ns of hold slack at the fast corner on r27's sign-off parasitics. Group g30
was taken because it stands farthest from the H-tree trunks (21.6 um from ``clk_core_h1_2``); no group stands 100 um
from them. A new session on r27's ``final.odb`` reconnects the inverters' inputs from their tie net, moves the two
loads to the second inverter, destroys the wires of the two changed nets and the tie net, runs a plain global route and
a detailed route (37, 31, 31 and 0 violations in four passes, 11 min), and writes the database, netlists, DEF and GDS
(the flow's own GDS step). No cell is added, moved or resized; fill and decap stay. The estimate of the pair's delay is
0.19 ns at the slow corner on the worst path through it. The antenna check reports the one net of r27 and nothing new.

The trial was judged by the sign-off command in its own configuration (``signoff/festoon_rse_trial.toml``, with
``[frozen]`` holding base layers, pins and outline against r27's ``final.odb``) and its own output folder
(``excerpts/signoff_trial_r27.txt``):

::

    PASS  structure    7 of 7 items passed, 31 s
    PASS  equiv        6 of 6 items passed, 56 s
    PASS  frozen       3 of 3 items passed, 111 s
            pass base_layers: 0 changes
    FAIL  routing      4 of 7 items passed, 736 s
            fail opens: 7 of 54899 signal nets open: clk_core_h1_2_net (clk_core_h3_7/A on Metal1 at 1339.970
            939.535 um does not reach clk_core_h1_2/X), ...
            fail rules/Min_Area/Metal4: 7 ...
            fail rules/Min_Area/Metal5: 7 ...
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=14

Equivalence, the frozen base layers, pins and outline pass; routing fails on the H-tree trunks, which the change never
touched. The router rewrote the wires of all 13 trunk nets, which carry a non-default rule, and left seven of them open
and fourteen minimum-area faults on their Metal4 and Metal5 vias. Its own checker read one marker on r27's final block
before the change (a Metal4 spacing on ``clk_core_h3_2_net``), and 14 after. Routed with the trunks' rule taken off and
set back afterwards, the router ended clean (7, 1, 1, 0 violations) but marked every trunk segment at default width,
which would thin the trunks over the whole die, so that variant was not judged. DRC was not run on the trial. The tool
notes describe a way to hold such nets: make them special nets in a scratch session, route the changed nets, and splice
their wiring back. That is trial r27u, below.

Metal-only trial with held wiring (r27u)
========================================

Trial r27u makes the same change on r27's final block, and routes only the changed nets. The change is applied to the
text of the block's DEF (written by the final stage beside ``final.odb``). Every other net (54,895 signal and clock
nets) is then written into a scratch DEF as a special net, with its routed segments, vias and patches as special wiring.
Each point is written with its extension, because a special path does not extend its ends. A check reads the scratch
DEF back against ``final.odb`` (792,575 shapes, all equal) and was seen to fail on a copy with one trunk segment
narrowed and one patch removed. A scratch session reads the LEFs and the scratch DEF and routes the four changed nets,
which the router reads as the only regular nets:

::

    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 154 um.
    Total number of vias = 25.

The new wiring (Metal2 and Metal3, 27 s) is spliced into the patched DEF, and a fresh session reads it with fresh LEFs
and writes the database, netlists and DEF, putting back the dont_touch marks of 651 cells and 155 nets and the regular
type of the spare cells' 1,302 supply pins, which the DEF loses. A first build that read the spliced DEF into r27's own
database crashed the router's checker (signal 11 in ``dbMPin::getPinAccess``), and fresh LEFs cured it. The GDS comes
from the flow's own step.

The table below compares the two trials on r27.

==================================================  ============================  ============================
Figure                                              r27t (whole-block route)      r27u (held wiring)
==================================================  ============================  ============================
Cells added, removed, resized, moved                0, 0, 0, 0                    0, 0, 0, 0
Nets with changed wire shapes                       12                            4 (the changed nets)
H-tree trunk nets changed                           13 of 13                      0
Router passes, violations                           37, 31, 31, 0                 6, 0
Detailed route                                      11 min 24 s                   27 s
Router's checker on the result                      14 minimum area               1 (r27's own Metal4 spacing)
GDS layers changed (XOR against r27)                not read                      4 of 35: Metal2, Via1, Via2,
                                                                                  Metal3, all within (1714.9,
                                                                                  992.3) to (1760.3, 1015.2) um
Sign-off structure, equiv, frozen                   PASS                          PASS
Sign-off routing                                    FAIL (7 opens, 14 min. area)  PASS (0 open, 0 violations)
Sign-off drc                                        not run                       PASS (0 markers, 862 rules)
Frozen figure nets_rerouted                         14                            4
==================================================  ============================  ============================

The sign-off's lines for r27u (``excerpts/signoff_trial_r27u.txt``):

::

    PASS  structure    7 of 7 items passed, 30 s
    PASS  equiv        6 of 6 items passed, 76 s
    PASS  frozen       3 of 3 items passed, 177 s
    PASS  routing      6 of 6 items passed, 690 s
    PASS  drc          3 of 3 items passed, 2839 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4

Not run on r27u: timing (no extraction or timing of the changed block; the estimate of 0.19 ns through the pair at the
slow corner stands against +3.433 ns of slack), LVS, and the kit's stricter antenna deck. The antenna check of the
flow reports r27's one net, unchanged, and nothing new. The trial is not part of a release. The held-wiring route is
the way a later metal-only change is routed (``make metal-trial``); the ECO stage of the flow, which places new repair
cells, still routes the whole block again, and moving it to this route is open.
