====
Runs
====

The table below lists the runs that decided something, in order. Slack figures are at the slow corner (1.08 V, 125 C) in
mode w with 5% derates and the specification's uncertainty. Up to r04 they come from the project's own timing stage at
placement with ideal clocks. r05 is read with placement parasitics after the tree, r06, r07, r10, r13, r15 and r16 at
global route (r13 to r16 with ideal clocks), r12 after repair, and r08 and r09 by the whole ``signoff run`` with
extracted parasitics, where hold is the worst over the three modes and the slow, typical and fast corners. r17 is read
by ``signoff run --only slack,electrical,clocks``, r18, r20, r23 to r27, r29, r30 and r33 to r35 by the whole run (the same through
``make signoff`` but r18, and r20, r24 to r27, r29, r30 and r33 to r35 from an empty build), r32b by the structure, antenna,
parasitics, electrical, slack and clock checks, r19 by the slack, electrical, clock, equivalence and gate-simulation checks, and r22
by the whole run stopped during DRC. r22 reused r20's stages up to the detailed route. r10 and r12 were built on the placement of r09. Area is the standard-cell area (scan flops, ties and clock
gates included; the nine macros add 533,224 um2), at the floorplan up to r04 and placed from r08 on.

======  ===========================  ===============  =========  ========  =============  ========  =========  ============
Run     Change                       Stage reached    WNS (ns)   TNS (ns)  Hold WNS (ns)  Overflow  DRC count  Area (um2)
======  ===========================  ===============  =========  ========  =============  ========  =========  ============
r00     channelizer, unit only       unit synthesis   +1.60      0         n/a            n/a       n/a        n/a
r01     first flow, SORT_DEPTH 16    placement        -2.99      n/a       n/a            n/a       n/a        845,338
r02     timing-driven placement      placement        +0.54      0         -0.56          n/a       n/a        845,338
r03     SORT_DEPTH 8                 placement        +0.15      0         -0.62          n/a       n/a        792,305
r04     repair margin 0.3 ns         placement        +0.38      0         -0.62          n/a       n/a        792,305
r05     clock tree trials            clock tree       not read   not read  not read       n/a       n/a        n/a
r06     frozen RTL, 80 um channels   global route     not read   not read  not read       227       n/a        791,775
r07     100 um channels              global route     -0.126     -0.145    -0.196         0         n/a        791,775
r08     routed, no ECO               sign-off         -1.505     -14.08    -0.273         0         0          937,996
r09     ECO on the routed block      sign-off         -0.945     -11.19    -0.156         0         0          942,673
r10     designed clock tree          global route     -0.112     n/a       +0.053         0         n/a        n/a
r11     switch simulation parasit.   simulation       n/a        n/a       n/a            n/a       n/a        n/a
r12     hold in every mode           repair           +0.102     0         +0.042         n/a       n/a        n/a
r13     channels open at both ends   global route     -0.508     n/a       n/a            0         n/a        n/a
r14     product regions              placement        stopped    n/a       n/a            n/a       n/a        n/a
r15     channelizer sums by side     global route     -0.670     -1.48     n/a            0         n/a        n/a
r16     frozen outline, net trees    global route     +0.066     0         n/a            0         n/a        859,508
r17     r16 routed, earlier tree     sign-off (part)  -0.143     -1.45     -0.284         0         0          n/a
r18     new tree, ECO second repair  sign-off         -0.016     -0.016    -0.093         0         0          944,486
r19     SRAM clocks ungated          sign-off (part)  -0.260     -0.663    -0.237         0         n/a        n/a
r20     ECO names apart, touch-up    sign-off         +0.072     0         +0.052         0         47,609     944,312
r21     touch-up without buf_1       ECO (stopped)    n/a        n/a       n/a            n/a       n/a        n/a
r22     touch-up on extraction       sign-off (part)  -0.0125    -0.0125   +0.052         0         not run    n/a
r23     no touch-up, SRAM clocks     sign-off         +0.261     0         +0.048         0         0          944,866
r24     release, empty build         sign-off         +0.261     0         +0.048         0         0          944,866
r25     fitted wire capacitance      sign-off         +0.318     0         +0.021         0         0          948,740
r26     ECO clock outliers           sign-off         +0.511     0         +0.037         0         0          949,657
r27     spares, decap                sign-off         +0.252     0         +0.040         0         0          965,078
r27t    metal-only trial on r27      sign-off (part)  not read   not read  not read       n/a       14         965,078
r27u    r27t with held wiring        sign-off (part)  not read   not read  not read       n/a       0          965,078
r28     review additions, 147c69f    route (stopped)  n/a        n/a       n/a            n/a       n/a        n/a
r29     release 1.2, antenna split   sign-off         +0.295     0         +0.015         0         0          965,751
r30     clock split at 150 ps        sign-off         +0.145     0         +0.037         0         0          965,992
r31     r30 with early-leaf floor    sign-off (part)  not read   not read  not read       0         not read   n/a
r29e    ECO routes changed nets      ECO (stopped)    n/a        n/a       n/a            n/a       n/a        n/a
r32     equal-depth tree, touch-up   ECO (stopped)    n/a        n/a       n/a            0         n/a        n/a
r32b    r32 without touch-up         sign-off (part)  +0.357     0         +0.055         0         not run    n/a
r33     release 1.3                  sign-off         +0.257     0         +0.053         0         0          967,015
r34     bridge resets, DECERR order  sign-off         +0.061     0         +0.040         0         0          969,472
r35     release 1.4                  sign-off         +0.061     0         +0.040         0         0          969,472
======  ===========================  ===============  =========  ========  =============  ========  =========  ============

Each run's record:

- ``r00_channelizer_sharing.rst``: the channelizer's sixteen parallel multipliers and the cell budget.
- ``r01_r02_first_placement.rst``: the first placement and the timing-driven rerun.
- ``r03_r04_sort_depth.rst``: setting ``SORT_DEPTH`` from the first synthesis, and the repair margin that followed.
- ``r05_clock_tree.rst``: the clock tree trials and the insertion delay they reach.
- ``r06_r07_channels.rst``: global-route overflow over the SRAM stack and the wider channels.
- ``r08_first_signoff.rst``: the first whole sign-off run and what the ECO stage answers.
- ``r09_eco_signoff.rst``: the sign-off run after the ECO of the first full pass.
- ``r10_clock_tree.rst``: the clock tree designed below the centre tap, and its insertion budget.
- ``r11_switch_sim.rst``: the switch simulation's parasitics, and its result at both corners.
- ``r12_hold.rst``: hold repair in every mode and corner.
- ``r13_r16_sram_stack.rst``: the reading of r09 and the SRAM stack and channelizer placement.
- ``r17_new_floorplan_routed.rst``: the new floorplan routed with the earlier tree.
- ``r18_signoff.rst``: the sign-off run of the new floorplan and tree, and the SRAM clock fault it found.
- ``r19_sram_clocks.rst``: the corrected SRAM clocks, with a partial sign-off run.
- ``r20_eco_parasitics.rst``: the ECO's lost clock-tree parasitics, the touch-up after routing and its DRC fault, and
  the runs r20 to r24, r24 being the release run.
- ``r25_r26_wire_capacitance.rst``: the wire capacitance fitted to the sign-off's extraction, the merge cell's input
  edge, and the clock's outlying leaves; r26 is the sign-off run.
- ``r26_r27_post_route_eco.rst``: why a routed database failed to route again (extraction rewrites its wires, the
  antenna repair leaves global routes), the 0.6 ns of the routing session, six trials of an ECO on the routed block,
  none clean, the metal-only trial r27t (equivalence and frozen pass, routing fails on the clock trunks), and trial
  r27u, the same change routed with every other net held (structure, equivalence, frozen, routing and DRC pass).
- ``r27_spares_decap.rst``: the first build with spare cells and decap; sign-off fails on one antenna net.
- ``r28_r30_release.rst``: the antenna split, release 1.2's run r29 and its clk_core skew (0.622 ns), and r30 and r31, whose
  clock changes missed skew again (0.616 and 0.603 ns) and failed the parasitics check on one spare tie net.
- ``r26_r29_clock_tree.rst``: r26's and r29's clk_core trees sink by sink, and the causes of r29's skew.
- ``r32_r33_release.rst``: the equal-depth tree (r32, r32b), the ECO that routes only its changed nets (r29e), the
  touch-up's clock step on the ECO's own wires, the spare tie net's split extraction, the spare clock enable, and
  release 1.3's run r33 (skew 0.382 ns).
- ``r34_r35_release.rst``: the register port's DECERR order and the bridge's reset crossings, the tests that fail
  before the mend, r34 (floorplan check and proofs failed) and release 1.4's run r35.

Short report excerpts are in ``excerpts/``, the layout picture of the final GDS of r35 is ``routed.png`` (``make
routed-picture``), the placed block of r26 and its SRAM stack are ``placed.png`` and ``placed_stack.png`` (``make
picture``), and the figures that the sign-off's record check holds later runs to are in ``signoff.csv`` (written by
``signoff run --record``).
