==============================================================================
r20 to r24: the ECO's parasitics, a touch-up after routing and the release run
==============================================================================

Run r19 (layout from commit a322085) left three classes of sign-off misses that the ECO stage had repaired before its
reroute or should have seen: hold into the coefficient SRAMs' ``A_DIN`` (-0.237 ns slow), setup into the enables of
the channelizer's cloned clock gates (-0.260 ns slow) and slew at seven SRAM inputs (0.643 ns against 0.595). This
record reads their cause and the change made for it (commit 27b6e78). Figures in the first two sections are read on
r19's databases (``11_eco_steps/hold_w_1.odb`` before the reroute, ``11_eco.odb`` after it) with OpenSTA and the
project's extraction (``flow/extract.tcl``), at the slow corner in mode w.

Cause 1: the ECO timed a clock tree without its wires
=====================================================

The tree stage named its trunk, H-tree and delay nets after their driving buffers (net ``clk_core_h5_20`` driven by
cell ``clk_core_h5_20``). A SPEF node of such a net, ``clk_core_h5_20:70``, is read by OpenSTA as pin ``70`` of the
cell: the node is dropped with STA-1652 and the net keeps only its pin capacitance. The final stage renamed these nets
before writing any view, so sign-off and the own checks always read them whole; the ECO, which extracts the block
before that rename, did not. On r19, 578 nets had a cell's name.

The worst hold path of r19 (``u_config_bridge/bus_wdata[24]`` into ``u_coefficient_0/u_macro/A_DIN[56]``), read both
ways after the reroute:

======================================  ================  ====================
Point                                   ECO's own timing  sign-off (run r19)
======================================  ================  ====================
H-tree net ``clk_core_h1_2`` load       65 fF             264 fF
launch register clock pin               1.582 ns          1.887 ns
SRAM ``A_CLK``                          1.909 ns          2.457 ns
hold slack                              0.000 ns          -0.237 ns
======================================  ================  ====================

With the nets renamed apart and the same extraction, the project's timing of r19's final block gives sign-off's
figures to the picosecond: setup w -0.260 ns, hold -0.237 ns (``flow/touchup.tcl``'s first report, read on r19).

Change: ``rename_nets_apart`` (``flow/common.tcl``) runs at the end of the tree stage, again in the ECO before it
extracts, and in the final stage, where it now finds nothing.

Cause 2: the reroute's slew repair raised the SRAM's hold time
==============================================================

The SRAM's hold time on ``A_DIN`` grows as the data edge sharpens. Before the reroute the path ended on a buffer
driving five loads (edge 0.507 ns at the pin, library hold time 0.611 ns) and met hold with 0.368 ns. The reroute's
slew repair on the new global routes then split that net with ``wire21387`` (``sg13g2_buf_8``): edge 0.125 ns, library
hold time 0.956 ns, and the same path missed. Nothing repaired hold after that slew repair.

Change: the reroute session repairs hold in mode w (slow and fast corners, margin 0.05 ns) right after its slew repair,
on the same global routes. On r19's database this found 10 endpoints and inserted 7 hold buffers.

Cause 3: nothing repaired the block on its final wires
======================================================

Every repair of the ECO happens before its reroute, so what the new wires change (the slews above, the gate enables'
setup, which the ECO had also timed against a clock tree without wires) had no step after it. Issue: a scripted touch-up
on the routed block. Three ways were tried.

1. A new session on the routed database (r18, then r19): the router stopped at once with DRT-1010 ("unsupported
   non-orthogonal wire") on 50 nets, all at SRAM pins and ports. Those nets' wires end in extension points that the
   router writes at off-grid pins: 2,700 nets had them, 2,688 of them on an SRAM pin or a port.
2. The same with those 2,700 nets cleared and routed again: DRT-1231 (a pin without an access point) on
   ``u_channelizer/low[54]/SCD``. The global router's antenna repair, run with detailed routing as its source, had
   drawn wires through the centres of its cells on 1,151 nets that had none; the detailed router took them for real
   wires. Without that repair before the route: 490,071 violations in the router's first pass (286,586 Metal3 shorts,
   130,176 Metal2 minimum-area), on wires read back from the database (wire length 3,009,987 um, the routed block's
   own). Stopped.
3. In the session that routed the block (``flow/touchup.tcl``, ``ECO_TOUCHUP = 1``): the router keeps its own wires
   and follows the database's changes, so after extraction, slew, setup and hold repair and the placement of the new
   cells, ``detailed_route`` routes what changed. On r19's extraction the repairs alone took the ECO's figures from
   -0.260 / -0.237 ns to +0.041 / +0.050 ns (setup / hold, slow and fast corners, mode w with the test nets free).

Trial of the third way on r19's databases (the reroute session run again from ``hold_w_1.odb``, names renamed apart at
its start, since r19 predates the rename in the tree stage): the reroute's own repairs found 10 hold endpoints after the
slew repair and added 7 buffers; the reroute routed clean; the touch-up then read setup -0.193 ns and hold -0.078 ns,
repaired them to +0.117 and +0.050 ns with 42 new or resized cells, and the router routed what changed in five passes
to 0 violations (560, 53, 47, 1, 0). Read afresh in a new session with the project's extraction, the saved block gave
setup w slow +0.110 ns and hold w slow +0.217 ns (clk_core), and one slew miss: ``fanout21424``, a ``sg13g2_buf_1``
that the touch-up had added on a placement estimate, drove 390 um to the channel-list SRAM's ``A_DIN[12]`` at a 0.93 ns
edge. The touch-up's own figure after routing read setup -0.679 ns in the routing session, against +0.110 ns read
afresh; the cause of that difference was not found, and sign-off judges the saved block.

A first trial in the routing session stopped on DRT-1010 at two SRAM clock nets that the touch-up had just renamed: a
net renamed under the router is read again from the database, with its extension points. In the flow the names are
apart from the tree stage on, so nothing is renamed in the routing session.

Follow-up (commit 5d565a9): the touch-up leaves ``sg13g2_buf_1`` out and repairs slew with the 25% margin of the
reroute's slew repair.

Run r20: make signoff from an empty build
=========================================

Commit 27b6e78, cloned fresh, ``build/`` an empty folder, ``make signoff FLOW_CORES=8``: the flow took 71 minutes (synthesis
41 s, placement 173 s, tree 84 s, repair 368 s, global route 254 s, detailed route 1,143 s, ECO 2,009 s), then the
sign-off command and the own checks ran side by side. Excerpts: ``excerpts/signoff_r20.txt``,
``excerpts/clock_check_r20.txt``.

- Setup and hold met in every mode and corner: setup w slow +0.072 ns, n slow +1.551 ns, shift slow +3.757 ns; hold
  worst +0.052 ns (shift, fast), w and n +0.056 ns fast, +0.126 ns typical, +0.225 ns slow. Power and IR drop ran and
  passed. The pending rows of r19 for slack, power and IR were stale and failed as such.
- Electrical: six SRAM inputs over the slew limit at the slow corner (worst ``u_history_2/A_DIN[42]`` 0.707 ns against
  0.595), each on a net of 520 to 650 um driven by an ``sg13g2_buf_2`` or ``buf_1`` placed by the placement repair.
- Routing and DRC failed: the sign-off's routing check found 8,824 Metal2, 772 Metal3 and 244 Metal4 minimum-area
  violations and 8 Metal2 spacing ones, and its DRC 42,296 M2.d, 4,073 M3.d, 1,236 M4.d and 4 M2.b markers, on nets
  that the touch-up had not changed (``c_im[0]``, H-tree nets). The routing check of r19's layout, which had no
  touch-up, passes (``signoff run --only routing`` on it, 6 of 6 items). The touch-up's second detailed route in the
  routing session is the cause; why it drops the first route's minimum-area shapes was not found.
- Own checks: floorplan, scan shift, four-state, switch simulation (16 of 16 at both corners), TopMetal2 and proofs
  pass. The clock check misses by 1 ps: clk_core skew 0.601 ns at the slow corner (both map SRAMs' clock pins at 1.866
  and 1.870 ns lead every register, the earliest at 1.919 ns; the registers alone spread over 0.548 ns), and the
  merge cell's rise and fall are 50 ps apart (0.118 and 0.168 ns). Insertion 2.467 ns (w) and 2.476 ns (n) slow,
  1.095 ns fast; clk_cfg +0.087 ns from clk_core in the mean; SRAMs -0.156 to +0.070 ns from their capture registers;
  clock-pin slew 147 ps at the typical corner.
- Cell area 944,312 um2, 53,859 cells without fill.

Runs r21 and r22
================

r21 (commit 5d565a9, touch-up without ``sg13g2_buf_1``) was stopped during its ECO, once the reading below showed that
it could not fix the slews. The touch-up's repairs had run on the global routes: the routing session had named them
as the resizer's parasitics source, and ``repair_design`` re-estimated every net from them over the extraction, so the
six long SRAM nets looked short. Commit e844c14 sets the source to the detailed routes after each extraction.

r22 (commit edea8f6) reused r20's stages up to the detailed route (their inputs unchanged, so their content stamps
held) and redid the ECO with the corrected source and the SRAM clock balance of commit edea8f6: a buffer beside each
SRAM clock pin that leads every register (both map SRAMs, 1.866 to 1.959 ns). Result (``excerpts/signoff_r22.txt``):
clk_core skew 0.539 ns (pass), setup w slow -0.0125 ns at one endpoint (the clock-gate enable path of r19, now timed
against the map SRAMs' later clock), hold met everywhere, six SRAM slews still over (worst 0.666 ns), and the same
minimum-area markers in the routing check. The touch-up's own reading after its route gave setup -0.660 ns against
sign-off's -0.0125 ns, so its view in the routing session is not to be trusted either. The run was stopped during DRC.

Run r23
=======

Commit 7203ce4 turns the touch-up off (``ECO_TOUCHUP = 0``) and moves what it did well ahead of the reroute: the SRAM
clock balance runs on the routed block's extraction in the ECO's first session, before its repairs, and the reroute's
slew repair takes a 40% margin, since the detailed routes of the long channel nets came out over 35% slower than their
global routes. Changing the layout settings reran the flow from the tree stage.

``make signoff FLOW_CORES=8`` on a clone of commit 7203ce4, with r20's stages up to placement kept (their inputs
unchanged): tree 96 s, repair 340 s, global route 297 s, detailed route 1,245 s, ECO 1,429 s (without the touch-up). In
the ECO's first session the balance added one ``sg13g2_buf_8`` beside each map SRAM's clock pin (1.861 to 1.954 ns and
1.866 to 1.958 ns, the earliest register at 1.910 ns). Excerpts: ``excerpts/signoff_r23.txt``,
``excerpts/clock_check_r23.txt``, ``excerpts/switch_sim_r23.txt``.

- Setup and hold met in every mode and corner: setup w +0.261 ns slow (r20: +0.072), +2.088 typical, +2.734 fast;
  n +1.634 slow; shift +3.650 slow; hold worst +0.048 ns (shift, fast), w and n +0.051 fast, +0.115 typical, +0.209
  slow.
- Electrical: five SRAM inputs over the slew limit at the slow corner (worst ``u_history_2/A_DIN[42]`` 0.640 ns, r20:
  six, 0.707 ns) and two pins over 300 fF (311 and 309 fF), which r20 did not have: the 40% margin buffered more on
  the global routes, and two of the nets it left came out over the capacitance limit once routed.
- Routing: 0 violations in the sign-off's routing check; LVS, power (54.5 mW), IR drop (VDD 0.08%, VSS 0.09%), RTL
  and gate simulation pass, and DRC passes (3 of 3 items, 3,912 s). Verdict: SIGNOFF FAIL, 27 checks passed, electrical
  failed; the lock check was not applicable in the clone, which has no locked file beside it.
- Own checks: floorplan, scan shift, four-state, switch simulation (16 of 16), TopMetal2 and proofs pass. The clock check as run counted ``ANTENNA_277``, a
  diode that the router's antenna repair put on a clock net, as a clock cell without a load; the check was corrected
  to count only cells with an output (commit a23c88e) and run again on r23's layout: skew 0.549 ns slow, 0.271 ns fast,
  insertion 2.468 ns (w) and 2.478 ns (n) slow, 1.101 and 1.102 ns fast, clk_cfg +0.086 ns, SRAMs -0.156 to +0.074 ns,
  clock-pin slew 140 ps typical; one miss, the merge cell's rise and fall 50.2 ps apart.
- Views: ``make -j 2 views`` on r23 built 25 views and passed all 34 read-back checks.
- Cell area 944,866 um2, 53,883 cells without fill.

The attempts at the electrical misses, each recorded above: the slew repair on the reroute's global routes with a 25%
margin (r19 and r20: 7 and 6 SRAM pins over), the touch-up on the routed block (r20, repairs on global-route
estimates, 6 pins; r22, repairs on the extraction, still 6 pins, and in both its second route broke DRC), and the slew
repair on the global routes with a 40% margin (r23: 5 pins, and 2 capacitance pins). What limits all three is the gap
between a long channel net's global route and its detailed route, which only a repair on the final wires closes, and
no working way to route such a repair was found here.

Run r24: the release run
========================

``make signoff FLOW_CORES=8`` from a fresh clone of commit a23c88e (release 1.0) with an empty ``build/``, started early
in the session, then ``make -j 2 views``. The flow took 68 minutes from synthesis to GDS (detailed route 1,264 s, ECO 1,623 s). Its final netlist is byte
for byte r23's, and the sign-off gave r23's figures, item for item, and the figures that ``--record`` wrote equal r23's: SIGNOFF FAIL,
27 checks passed, electrical failed (five slew and two capacitance pins), DRC 3 of 3 items in 4,136 s. Own checks:
floorplan, scan shift, four-state, switch simulation (16 of 16), TopMetal2 and proofs pass; the clock check misses the
merge cell's 50 ps alone (skew 0.549 ns, insertion 2.468 and 2.478 ns slow). Views: 25 views, all 34
read-back checks passed. Excerpt: ``excerpts/signoff_r24.txt``.
