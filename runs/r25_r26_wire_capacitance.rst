======================================================================
r25 and r26: wire capacitance, the merge cell and the clock's outliers
======================================================================

Release run r24 (commit a23c88e) left the electrical check failing on five SRAM-input slews and two capacitance pins,
and the own clock check failing on the merge cell by 0.2 ps. Both runs below are ``make signoff FLOW_CORES=8`` on a
fresh clone with an empty ``build/``.

Cause: the kit's Metal5 capacitance
===================================

Every SRAM input over the limit in r24 was driven by an ``sg13g2_buf_2`` or ``buf_1`` over 500 to 700 um, and the
ECO's slew repair, with a 40% margin on its global routes, had passed each of them. The estimate was read against the
sign-off's parasitics on r24's final block, net by net:

===================================  =========  ===============  ===================  ============
Net (driver)                         Routed um  Kit estimate fF  Sign-off, slow (fF)  Metal5 share
===================================  =========  ===============  ===================  ============
``place18689`` to history 2          616        76.0             141.4                60%
``place18696`` to history 0          565        66.7             136.1                65%
``place18549`` to history 1          678        62.0             133.6                93%
``place18871`` to the channel list   485        54.8             124.7                68%
===================================  =========  ===============  ===================  ============

The routed length of every net over 100 um was taken by layer from the database and fitted against the sign-off's
extracted capacitance (``make rc-fit``, scripts in ``scripts/rc_fit``), 6,545 nets at the slow corner:

=======  ============  ===========  ==============  =====
Layer    Length share  Kit (fF/um)  Fitted (fF/um)  Ratio
=======  ============  ===========  ==============  =====
Metal2   0.278         0.169        0.170           1.00
Metal3   0.520         0.183        0.202           1.10
Metal4   0.084         0.166        0.138           0.83
Metal5   0.118         0.086        0.184           2.15
=======  ============  ===========  ==============  =====

The kit's Metal5 figure comes from a correlation on small blocks. Here the long channel nets run on Metal5 between the
SRAM straps, and they extract at over twice that. The 40% margin had only been making up for it.

Change (commit 6517db0): ``flow/rc.tcl`` sets each corner's layer capacitance and the signal wire capacitance to the
fit of that corner's sign-off parasitics, in every stage. Against the fitted values, one net in a hundred over 400 um
still extracts 1.46 times its estimate, so the reroute's repair keeps 40% on slew and takes 35% on capacitance (20%
before).

Merge cell
==========

In r24 the merge ``sg13g2_or2_1`` rose in 0.118 ns and fell in 0.168 ns at the slow corner. Its fall goes through the
series pull-up, and the kit's tables show the gap shrinking as the input edge slows: 56 ps at 0.02 ns, 46 ps at 0.1 ns.
Five rows (19 um) of gate output wire gave an edge of about 0.06 ns. With 12 fF on each gate, about 18 rows, the tables
give 38 ps, for 0.05 ns more through gate and merge. ``CLOCK_MERGE_ROWS`` went from 5 to 18.

Run r25 (commit 6517db0)
========================

==================================  ====================  ====================
Item                                r24                   r25
==================================  ====================  ====================
SRAM-input slews over 0.595 ns      5 (worst 0.640 ns)    0 (worst 0.436 ns)
Pins over 300 fF                    2 (worst 311 fF)      0
Merge rise / fall, slow (w)         0.118 / 0.168 ns      0.155 / 0.195 ns
Merge gap, w / n                    50.2 / 46 ps          40 / 41 ps
Setup w, slow                       +0.261 ns             +0.318 ns
Hold, worst (w and n, fast)         +0.051 ns             +0.021 ns
Insertion, w slow                   2.468 ns              2.599 ns
clk_core skew, slow                 0.549 ns              0.625 ns
==================================  ====================  ====================

The ECO's reroute repair inserted 193 buffers in 195 nets (r24: 91 in 91). The electrical check passed every slew and
capacitance item and failed only on the two pending rows that still listed them, as the sign-off requires. The own
clock check failed on skew: 0.625 ns against 0.6.

Clock skew of r25
=================

The registers' arrivals spread from 1.974 to 2.600 ns, but 98% of them lie between 2.101 and 2.437 ns. The two ends
are local:

- Latest, ``sum_low_q[27]`` and ``[28]`` at 2.600 ns (edge 0.170 ns). The ECO had split their leaf buffer in two by
  distance, and its copy went to the far half, but the buffer itself stayed 130 um from the two loads it kept, where the
  tree builder had put it beside the clock gate. The copy's loads arrive at 2.526 ns.
- Earliest, ``u_config_bridge/bus_addr[0]`` and ``[1]`` at 1.974 ns, on a leaf tree of three lightly loaded
  ``sg13g2_buf_8`` near the clock entry. The next earliest were 2.024 to 2.04 ns.

Change (commit 6ad5f00): the split moves the original buffer to the centre of the loads it keeps, as the copy is
placed for its own, and a leaf buffer whose registers all arrive more than 20 ps before the first percentile gets one
``sg13g2_buf_8`` ahead of it (about 0.1 ns), before the SRAM clocks are balanced against the earliest register.

Run r26 (commit 6ad5f00)
========================

The flow took 66 minutes at eight threads (synthesis 54 s, placement 318 s, tree 103 s, repair 454 s, global route
177 s, detailed route 1,443 s, ECO 2,250 s). In the ECO's first session the split moved the buffer of
``sum_low_q[27]`` and ``[28]`` among them, twelve leaf buffers got a buffer ahead of them (the first percentile less
20 ps was 2.085 ns on the extraction before the reroute, the earliest leaf 1.966 ns), and the earliest register then
stood at 2.059 ns, so the two map SRAMs took two buffers each (1.947 to 2.138 ns). Excerpts:
``excerpts/signoff_r26.txt``, ``excerpts/clock_check_r26.txt``, ``excerpts/switch_sim_r26.txt``.

================================  ==============  ==============  ==============
Clock check, slow corner          r24             r25             r26
================================  ==============  ==============  ==============
Earliest register (w)             1.919 ns        1.974 ns        2.059 ns
Latest register, insertion (w)    2.468 ns        2.599 ns        2.516 ns
Insertion (n)                     2.478 ns        2.574 ns        2.490 ns
clk_core skew                     0.549 ns        0.625 ns        0.457 ns
Merge gap (w / n)                 50.2 / 46 ps    40 / 41 ps      40 / 41 ps
clk_cfg against clk_core          +0.086 ns       +0.115 ns       +0.107 ns
SRAMs against capture registers   -0.156..+0.074  -0.158..+0.043  -0.154..+0.077
Clock-pin slew, typical           140 ps          112 ps          134 ps
================================  ==============  ==============  ==============

Sign-off of r26 (worst slack in ns, 5% derates, sign-off's extraction):

======  ============  ============  ============  ============  ============  ============
Mode    Setup slow    Setup typ     Setup fast    Hold slow     Hold typ      Hold fast
======  ============  ============  ============  ============  ============  ============
w       +0.511        +2.017        +2.656        +0.168        +0.092        +0.037
n       +1.605        +2.796        +3.435        +0.168        +0.092        +0.037
shift   +3.267        +5.152        +6.201        +0.220        +0.132        +0.048
======  ============  ============  ============  ============  ============  ============

``make rc-fit`` on r26's layout gives each layer within 4% of the values in use (Metal2 0.171, Metal3 0.205, Metal4
0.141, Metal5 0.177 fF/um at the slow corner), and one net in a hundred over 400 um extracts 1.47 times its fitted
estimate, as on r24.

The sign-off command gave SIGNOFF PASS with 28 checks passing and an empty pending list (``excerpts/signoff_r26.txt``):
electrical passed every slew, capacitance and fanout item (worst SRAM-input edge 0.435 ns against 0.595), DRC 3 of 3
items with 0 markers, routing 0 violations, LVS, IR drop (VDD 1.00 mV, 0.08%; VSS 0.85 mV, 0.07%) at 54.9 mW, and the
rest as in r24. Every own check passed: floorplan, scan shift, four-state, clock check, switch simulation (16 of 16;
slow reference 4.030 ns, distortion 0.039 ns; fast 4.051 ns, 0.018 ns), TopMetal2 and the proofs. ``make -j 2 views``,
run beside the sign-off, built 25 views and passed its 34 read-back checks. Cell area 949,657 um2 (r24: 944,866), 54,114 cells
without fill.

Not checked here: the ECO's clock decisions are read on the extraction before its reroute, so only the clock check on
the final block shows their effect, and the fit of the wire capacitance was made on r24 and read again on r26 only.
