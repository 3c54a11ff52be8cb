==================================
FESTOON-RSE Chip Integration Notes
==================================

1 Block
=======

FESTOON-RSE is delivered as one flat hard block, ``festoon_rse``, in IHP SG13G2. It holds the standard cells and nine SRAM
macros of the scan engine and is placed in the chip as a macro with its own supply pins. Its physical figures are listed
below.

==========================  ============================================================================
Item                        Value
==========================  ============================================================================
Outline                     2,133.60 x 1,254.96 um, long side south
Core                        2,098.08 x 1,217.16 um, 17.5 um from each edge of the outline
Signal pins                 276 on Metal4, 145 on the south edge and 131 on the north edge
Supply pins                 VDD and VSS, TopMetal1 straps over the whole height of the block
Routing layers              Metal1 to Metal5 for signals, Metal5 and TopMetal1 for the power grid
TopMetal2                   not used by the block, free for the chip over the whole outline
Supply                      1.2 V nominal, 1.08 V at the slow corner and 1.32 V at the fast corner
==========================  ============================================================================

The block draws no shape on TopMetal2, so the chip's TopMetal2 grid and signal routing may pass over it anywhere. The
obstructions of the abstract cover Metal1 to TopMetal1 over the whole outline (section 6).

2 Clocks
========

2.1 Clock pins
--------------

The block has four clock pins, all on the north edge. They are listed below with what the chip must deliver at each.

============  ==========  ===========  ===================================================================  ============
Pin           Frequency   Period (ns)  Relation at the pin                                                  Modes
============  ==========  ===========  ===================================================================  ============
``clk_w``     122.88 MHz  8.138        chip clock input                                                     w, n, shift
``clk_n``     102.4 MHz   9.765        chip clock input, asynchronous to clk_w                              w, n, shift
``clk_cfg``   61.44 MHz   16.276       clk_w divided by 2 in the chip's clock unit, aligned to clk_w in w   w, n
``scan_clk``  25 MHz      40.000       from the test controller                                             shift
============  ==========  ===========  ===================================================================  ============

The periods are rounded down from the frequencies. The setup uncertainty is 3% of each period and the hold uncertainty
is 0.050 ns on every clock (Specification, section 6.1).

2.2 Alignment of clk_cfg
------------------------

In mode w the block is timed with clk_cfg as a divide-by-2 of clk_w generated at the clk_cfg pin, with no latency between
the two pins. Every rising edge of clk_cfg must therefore reach the clk_cfg pin together with a rising edge of clk_w at the
clk_w pin. The configuration bridge between the two domains is timed as synchronous paths in w, and those paths lie inside
the block, so they are not in the timing models and the chip cannot see them. Any skew that the chip adds between the two
pins comes out of their slack.

The limits are listed below. Each is the least slack of the two kinds of path that such a skew shortens, over the slow
and fast corners of the final layout (run r26, parasitics of the sign-off's extraction as ``make views`` writes them).

=====================================  ==============================================================  ==================
Skew at the pins, mode w               Paths that it shortens                                          Limit
=====================================  ==============================================================  ==================
clk_cfg later than clk_w               hold from clk_core to clk_cfg, setup from clk_cfg to clk_core   0.28 ns
clk_cfg earlier than clk_w             hold from clk_cfg to clk_core, setup from clk_core to clk_cfg   0.40 ns
=====================================  ==============================================================  ==================

In mode n, clk_core runs on clk_n, which has no fixed phase to clk_cfg. The bridge then works through its handshakes
alone, and the alignment above is not needed. clk_w and clk_n are asynchronous in every mode.

2.3 Insertion delay
-------------------

The block's clock trees start at the clock pins. clk_core is taken from clk_w or clk_n by the glitch-free mux, then passes
the test mux, a trunk from the north edge to the die centre, and an H-tree to the registers and SRAMs. The clk_cfg tree is
delayed at its root to the same arrival as clk_core, because the two are timed synchronously in w. The targets at the slow
corner are listed below. The DFE budgets one insertion delay for both functional modes, hence the limit between w and n.

==========================================================  =================  ======================================
Figure                                                      Target             Measured
==========================================================  =================  ======================================
clk_core insertion delay from clk_w (mode w)                2.7 ns or less     2.516 ns
clk_core insertion delay from clk_n (mode n)                2.7 ns or less     2.490 ns
Difference between w and n                                  0.2 ns or less     0.026 ns in the mean
clk_cfg insertion delay against clk_core                    within 0.3 ns      +0.107 ns in the mean
clk_core skew in each functional mode                       0.6 ns or less     0.457 ns
==========================================================  =================  ======================================

The figures are the slow corner's on the final layout (run r26, ``make clock-check``). At the fast corner the insertion
delay is 1.108 ns (w) and 1.099 ns (n) and the skew 0.238 ns. Each SRAM's clock lies within 0.16 ns of its capture
registers at the slow corner. The merge cell ``sg13g2_or2_1`` rises in 0.153 ns and falls in 0.193 ns at the slow
corner, so that clk_core's high phase is about 40 ps longer and its low phase 40 ps shorter than clk_w's.

The insertion delay of each clock pin, per mode and corner, as the timing models carry it (run r26, latest arrival at a
register, no derates):

=======  =========  =========  =========  =========  =========  =========
Pin      w slow     w typ      w fast     n slow     n typ      n fast
=======  =========  =========  =========  =========  =========  =========
clk_w    2.516 ns   1.565 ns   1.108 ns   0.139 ns   0.086 ns   0.059 ns
clk_n    0.137 ns   0.085 ns   0.058 ns   2.490 ns   1.551 ns   1.099 ns
clk_cfg  2.430 ns   1.498 ns   1.020 ns   2.430 ns   1.498 ns   1.020 ns
=======  =========  =========  =========  =========  =========  =========

In each mode the unselected source pin reaches only the clock mux's own enable flops, hence its short figure. The shift
models carry scan_clk's insertion in the same way.

Each timing model carries the insertion delay of every clock pin as its ``min_clock_tree_path`` and
``max_clock_tree_path`` values (section 5), so the chip's clock tree can be balanced against the model of the mode and
corner that it times.

2.4 Clock mux and mode switch
-----------------------------

The rules that the chip and its software must keep are listed below.

- The clock source of clk_core is the MODE register. A write to it is stored at once, but the mux switches only while the
  engine is idle, and software follows the order STOP, stop the DFE, wait for IDLE, write MODE, wait for ACTIVE_MODE,
  start the DFE (Specification, section 4.6).
- Both clk_w and clk_n must run during a switch, since each source is released and taken over on its own clock.
- clk_n may stop while W is selected, and must run before MODE selects N.
- After a core reset clk_w is selected.
- ``test_mode`` is static. While it is 1, the test muxes pass ``scan_clk`` to both the clk_core and the clk_cfg trees,
  and clk_w and clk_n clock only the mux's own four enable flops and the four flops of their two reset synchronizers,
  which are on no chain.
- The test mux sits behind the glitch-free mux, so scan data can never gate clk_core.

The switch was simulated on the final netlist of run r26 (``make switch-sim``), W to N to W, with delays from the
layout under the sign-off's extraction rules, at eight phase offsets of clk_n against clk_w and at the slow and fast
corners. No clk_core phase was shorter than clk_w's shortest phase (4.030 ns at the slow corner, 4.051 ns at the fast
corner, duty distortion of clk_w through the block 0.039 and 0.018 ns), and each handover left a low gap of at least
12.3 ns. The table is ``runs/excerpts/switch_sim_r26.txt``.

3 Power
=======

3.1 Supply pins
---------------

The block's supply pins are the TopMetal1 straps of its grid, which run north to south over the whole height of the block.
Their positions, measured from the block's south-west corner, are listed below.

==========  =============================  ==============================  =============================
Net         Straps (2.2 um wide)           Ring side (5.0 um wide)         Extent in y
==========  =============================  ==============================  =============================
VDD         x = 69.16 + 75.6 k, k = 0..27  x = 3.76 and 2,129.84           2.40 to 1,252.56 um
VSS         x = 31.36 + 75.6 k, k = 0..27  x = 10.76 and 2,122.84          2.40 to 1,252.56 um (ring
                                                                           sides 9.40 to 1,245.56 um)
==========  =============================  ==============================  =============================

The x positions are the centres of the shapes. Each net has 30 TopMetal1 pin shapes, and a VDD strap lies 37.8 um east
of each VSS strap. The chip joins them from its TopMetal2 grid with TopVia2 where its straps cross pins of the same net
(with ``add_pdn_connect`` in a macro grid over the block, for example).

3.2 TopMetal2 feed assumed in the analysis
------------------------------------------

The static IR drop of the block is analysed with feed points where the chip's TopMetal2 straps cross the block's
TopMetal1 pins. The chip's grid is not yet drawn, so the analysis assumes the grid below. A chip grid with the same or a
smaller pitch and the same or a wider strap feeds the block at least as well.

==========================  ==================================================================================
Assumption                  Value
==========================  ==================================================================================
Direction                   east to west, the preferred direction of TopMetal2
Strap width                 10.0 um
Pitch                       150 um for each net, with the VSS strap 75 um north of the VDD strap
Position                    VDD centred at y = 75 + 150 k um, VSS at y = 150 + 150 k um, k = 0..7
Feed points                 every crossing with a TopMetal1 pin of the same net, at the pin's centre in x
                            and the strap's centre in y, 240 for each net
==========================  ==================================================================================

The pitch is about twice the TopMetal1 pitch of 75.6 um, so every TopMetal2 strap crosses all 30 pins of its net and each
pin is fed every 150 um along its length. The 65 um between neighbouring straps is far above the 5 um that TM2.bR asks
between lines wider than 5 um, and a 10 um strap carries 160 mA within the kit's average current density of 16 mA/um on
TopMetal2. The straps cover 13% of the block's area, below the 25% global minimum density of TopMetal2 (TM2.c), so the
chip's TopMetal2 fill must make up the rest.

The limit of 3% static drop on each rail is the block's own share, from the feed points to the cells. The chip's drop from
its supply pads to the TopMetal2 straps comes on top. ``make power-sources`` writes the feed points of this assumption
from the power grid into ``signoff/power_sources.toml``, as the ``sources.VDD`` and ``sources.VSS`` lists of the sign-off's
power analysis.

On run r26 the sign-off's static analysis with these feed points gave a worst drop of 1.00 mV on VDD (0.08%) and
0.85 mV on VSS (0.07%), at a total power of 54.9 mW at the sign-off's power corner. The activity comes from a gate-level
run without cell delays, so glitch power is left out.

3.3 TopMetal2 check
-------------------

``make check-tm2`` reads the block's GDS and counts the shapes on every TopMetal2 layer of the kit's layer map, which
must come out at 0. It then applies TM2.bR of the kit's rule deck to whatever it finds. The rule asks for 5 um of space
between TopMetal2 lines where one line is wider than 5 um and they run side by side over more than 50 um. The check fails
on a TM2.bR marker and on a GDS that is missing or cannot be read, and reports the shape count as a figure. The deck's
own form of the rule is shielded, so that two plain wide lines hide each other and give no marker. The check runs it
unshielded. ``make check-tm2-bad`` writes two 10 um lines 3 um apart over 60 um and passes only if the check fails on
them.

4 Pins
======

All signal pins are 0.24 x 0.96 um shapes on Metal4 at the block's edge. The order on each edge is written by
``flow/pin_order.py`` from the module header of ``rtl/festoon_rse.sv`` into ``flow/festoon_rse.pins`` (``make
pin-order``), one line for each pin with its edge, group and name, west to east. The placement script places the pins
from that file. The edges are listed below.

=======  =====  =========  ================================================================================================
Edge     Pins   Pitch      Order, west to east
=======  =====  =========  ================================================================================================
south    145    4.80 um    ``dfe_sample``, ``dfe_valid``, ``dfe_gain``, ``dfe_settle``, ``rt_data``, ``rt_valid``,
                           ``rt_ready``, ``cand_tdata``, ``cand_tlast``, ``cand_tvalid``, ``cand_tready``
north    131    3.36 um    ``cfg_*`` in module header order, ``clk_cfg``, ``clk_w``, ``clk_n``, ``scan_clk``,
                           ``rst_core_n``, ``rst_cfg_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
=======  =====  =========  ================================================================================================

Every bus runs least significant bit first. The south order is the DFE's bus order, which the previous scanner chip fixed
in the channel that the block shares with the DFE and the DSP. On the south edge each interface is centred on the part of
the block that it serves: the DFE pins under the channelizer's SRAM stack, the retune pins at the middle, and the
candidate pins under the raster maps. The north pins form one row between the macro groups, with clk_w and clk_n beside
each other at the middle of the row, next to the clock muxes. The exact positions are those of the LEF abstract.

5 Timing Models
===============

5.1 Files
---------

One Liberty model is written for each mode and corner, nine in all, named ``festoon_rse_MODE_CORNER.lib``. The modes are
those of the block's sign-off, each with its own constraints, as listed below.

=======  ============================  ===========================================  ===================================
Mode     Constraints                   Held by case analysis                        Clock pins with arcs
=======  ============================  ===========================================  ===================================
w        ``festoon_rse_w.sdc``         ``test_mode`` 0, ``scan_en`` 0, select 0     clk_w, clk_cfg, clk_n
n        ``festoon_rse_n.sdc``         ``test_mode`` 0, ``scan_en`` 0, select 1     clk_n, clk_cfg, clk_w
shift    ``festoon_rse_shift.sdc``     ``test_mode`` 1, ``scan_en`` 1               scan_clk, clk_w, clk_n
=======  ============================  ===========================================  ===================================

In w and n, clk_n and clk_w (the unselected source) have arcs only to the enable synchronizers of the clock mux. In shift,
every port is timed against scan_clk, and clk_w and clk_n have arcs only to the mux's enable flops. The corners are listed
below with the Liberty of the standard cells and SRAMs that each model is computed from.

=======  ======================================  =======================================  ========================================
Corner   Standard cells                          SRAMs                                    Files
=======  ======================================  =======================================  ========================================
slow     ``sg13g2_stdcell_slow_1p08V_125C.lib``  ``RM_IHPSG13_1P_*_slow_1p08V_125C.lib``  ``festoon_rse_{w,n,shift}_slow.lib``
typ      ``sg13g2_stdcell_typ_1p20V_25C.lib``    ``RM_IHPSG13_1P_*_typ_1p20V_25C.lib``    ``festoon_rse_{w,n,shift}_typ.lib``
fast     ``sg13g2_stdcell_fast_1p32V_m40C.lib``  ``RM_IHPSG13_1P_*_fast_1p32V_m55C.lib``  ``festoon_rse_{w,n,shift}_fast.lib``
=======  ======================================  =======================================  ========================================

The kit has no -40 C fast view of the SRAMs, so their -55 C view stands in.

5.2 How they are made
---------------------

Each model is first written by OpenSTA's ``write_timing_model`` in an OpenROAD session of its own, with only that
corner's Liberty loaded and the corner's parasitics (section 6.2) read. With several corners in one session, the fast model
would get the slow corner's clock-to-output delays, which would hide hold misses at the chip. The constraints of the mode
are read without ``set_driving_cell``, which the model would otherwise count into every arc, and in their form before the
clock tree, in which clk_w and clk_n reach the registers through the mux. The clocks are then propagated over the built
tree. The signed-off form puts clk_core on the mux's output pin, and ``write_timing_model`` keeps a check only against a
clock whose pin is a port of the block.

The model as written differs from the sign-off in three ways. ``write_timing_model`` sets the constraints' derates aside,
its clk_core latency comes from the form before the tree, which OpenSTA counts about 40 ps shorter than with the
generated clock of the signed-off form, and its clock-to-output tables leave out the wire between the output's driver and
the pin.
Each arc is therefore replaced by the flat block's own figure, timed in OpenSTA on the netlist with the corner's SPEF and
the mode's constraints for the integrator (section 6.3), as the sign-off times it:

- a setup or hold check takes the flat figure with the sign-off's 5% derates, late on data and early on the clock for
  setup and the reverse for hold, because no derate of the chip reaches a check arc
- a clock-to-output table is shifted so that, at the load of the block's constraints, it gives the latest flat arrival
  without derates
- ``min_clock_tree_path`` and ``max_clock_tree_path`` take the earliest and latest flat arrival at the registers
  without derates

The chip applies its own derates to the delay arcs, as it does to its own cells, and with 5% it gets the sign-off's figures
back. Arcs that the sign-off does not time as checks keep the value of ``write_timing_model``. These are the reset inputs,
which are bounded by ``set_max_delay`` alone, the inputs into the clock mux's synchronizers, and ``scan_in`` into clk_cfg
in mode n, which is a bounded crossing. The supply ports, which the model gives as signal inputs, are rewritten as
``pg_pin`` groups with a ``voltage_map`` at the corner's voltage.

5.3 What they hold
------------------

A model holds, for each pin, what the chip sees at the block's boundary:

- setup and hold checks from each data input to the clock pin of its registers
- clock-to-output delays of each registered output, as tables over the output load
- the insertion delay of each clock pin (``min_clock_tree_path``, ``max_clock_tree_path``)
- the input pin capacitances, and VDD and VSS as supply pins

The minimum insertion delay of clk_w and clk_n also counts the clock mux's own enable flops, which may sit far earlier
on the clock than the core tree, so the core tree's insertion delay is the maximum. A model holds no port delay or load of
the block's constraints and no driving cell. The chip's constraints supply these, and its derates, as they do for its own
cells. Paths inside the block are not in the model. The block's sign-off times them on the flat layout in all three modes.

A clock-to-output arc has one table for the latest and the earliest arrival. On the block's registered outputs the two
paths are the same, and the earliest arrival that the chip gets with an early derate of 5% is at most 7 ps later than the
flat block's (run r26, the outputs of the tables in ``build/views/summary.txt``, every mode and corner; r09: 3 ps).

5.4 Check against flat timing
-----------------------------

``make views`` compares each model with the flat block's figures and fails if an arc of the model differs from its flat
figure by more than 2 ps, or if a flat figure has no arc in the model. The fold itself stops where a flat figure lies more
than 1 ns from the model's own, which would mean that the two count from different clock edges. An excerpt of mode w at the
slow corner of run r26 is listed below. The column ``written`` is the arc as ``write_timing_model`` gives it and ``model``
the arc of the hand-off model, both as the chip times them, with 5% derates on the delay arcs. ``flat`` is the flat
block's figure. All values are in ns, the clock-to-output arcs at the load of the block's constraints.

============================================  =======  =======  =======
Arc                                           Written  Model    Flat
============================================  =======  =======  =======
dfe_sample[0] rise, setup to clk_w            -1.105   -0.975   -0.975
dfe_sample[0] rise, hold to clk_w             1.189    1.343    1.343
rt_ready rise, setup to clk_w                 0.459    0.661    0.661
rt_ready rise, hold to clk_w                  0.701    0.888    0.888
cfg_wdata[0] rise, setup to clk_cfg           -1.223   -1.081   -1.081
cfg_wdata[0] rise, hold to clk_cfg            1.308    1.469    1.469
clk_w to rt_valid rise, latest, 20 fF         3.772    3.831    3.831
clk_w to rt_valid rise, earliest, 20 fF       3.413    3.466    3.460
clk_w to cand_tdata[0] rise, latest, 50 fF    3.038    3.210    3.210
clk_cfg to cfg_rdata[0] rise, latest, 20 fF   3.612    3.787    3.787
clk_w insertion, latest                       2.472    2.516    2.516
clk_cfg insertion, latest                     2.386    2.430    2.430
============================================  =======  =======  =======

Over the arcs of the summary's tables (36 for each mode and corner in w and n, 28 in shift), the model as written would
have been optimistic for the chip by up to 0.20 ns on setup checks, 0.19 ns on hold checks, 0.18 ns on clock-to-output
delays and 0.04 ns on the insertion delay at the slow corner, and by up to 0.08 ns, 0.08 ns, 0.06 ns and 0.02 ns at the
fast corner (run r26; r09, over all ports: 0.39, 0.32, 0.39 and 0.07 ns slow). The tables of every mode and corner stand in
``build/views/summary.txt``.

The comparison shows that the models carry the flat block's figures. It does not time a model in a chip netlist, so it
does not test how a chip tool reads the models' tables beyond OpenSTA's ``read_liberty``.

6 Hand-off Views
================

6.1 Files
---------

The views are written from one database, named by the make variable ``VIEWS_ODB`` (default ``build/flow/final.odb``),
into ``build/views/out``. The layout itself is the flow's ``build/flow/final.gds`` (``VIEWS_GDS``, ``make gds``), which
``make check-tm2`` checks (section 3.3). The views and their make targets are listed below.

====================================  ======================  ===================================================
File                                  Target                  Content
====================================  ======================  ===================================================
``festoon_rse.lef``                   ``views-lef``           abstract with signal pins on Metal4, VDD and VSS on
                                                              TopMetal1, obstructions on Metal1 to TopMetal1
``festoon_rse_MODE_CORNER.lib``       ``views-lib``,          timing models (section 5)
                                      ``views-lib-MODE``
``festoon_rse_MODE_CORNER.sdc``       ``views-sdc``,          the block's constraints for the integrator
                                      ``views-sdc-MODE``      (section 6.3)
``festoon_rse.v``                     ``views-netlist``       netlist without supplies and without the cells that
                                                              have no signal pin (fill, decap)
``festoon_rse.pg.v``                  ``views-netlist``       netlist with VDD and VSS and every cell
``festoon_rse_CORNER.spef``           ``views-spef``          parasitics of the routed layout (section 6.2)
``festoon_rse.pins``                  ``views-pins``          pin order file (section 4)
====================================  ======================  ===================================================

``views-pins`` copies the pin order file only if ``flow/pin_order.py`` still writes the same file from today's RTL. A
database without routing gets no SPEF, and so no constraints or models, which are computed from it. The target stops with
a message, and ``make views`` fails with it. The clock tree is found by the tree builder's buffer names.
``VIEWS_TREE=1`` or ``VIEWS_TREE=0`` overrides that, for a database whose tree was built another way.

6.2 Parasitics
--------------

The parasitics are extracted once with OpenRCX and the flow's IHP rules (``IHP_rcx_patterns.rules``), which hold nominal
RC, and written for three corners, as the sign-off's extraction does. The resistance is nominal at every corner, and the
capacitance, ground and coupling alike, is scaled as listed below.

=======  ====================================  ===============
Corner   File                                  Capacitance
=======  ====================================  ===============
slow     ``festoon_rse_slow.spef``             x 1.12 (max RC)
typ      ``festoon_rse_typ.spef``              x 1.00
fast     ``festoon_rse_fast.spef``             x 0.88 (min RC)
=======  ====================================  ===============

On run r09 the slow file's total net capacitance equals that of the sign-off's own slow extraction to the sixth digit.

OpenRCX writes no entry for a net without wires. Such a net in the block is driven but has no load: the unused output bits
of the history SRAMs (``A_DOUT[56]`` to ``A_DOUT[63]`` of three of them and ``A_DOUT[28]`` to ``A_DOUT[63]`` of the
fourth, 60 pins) and the outputs of two clock buffers that the ECO's clock splits left without loads. A reader counts
their drivers as unannotated, which was earlier taken for a mismatch of the SRAMs' bus pin names. The names are not the
cause. OpenSTA matches every connected ``A_DOUT`` pin in OpenRCX's file, with its hierarchy divider ``/`` and escaped bus
brackets in net names. Each net without wires now gets an entry without parasitics, so that the file names every net of
the netlist.

6.3 Constraints for the integrator
----------------------------------

The committed constraints place each port budget at the mean clock arrival of the port's registers through the
sign-off's helper script, which measures the tree when it is read. The integrator's files hold the result as plain values,
with no script, procedure or reference pin, one file for each mode and corner. The mean arrival moves with the corner
(the time added to the clk_core budgets of mode w is 3.05 ns at the slow corner and 1.31 ns at the fast corner), so one
file cannot serve all corners.

Each file is written by ``flow/views/plain_sdc.tcl`` in an OpenROAD session with the corner's Liberty and parasitics. It
reads the committed constraints after the tree, as the sign-off does, and records every command as it runs, with its
objects by name and under the comments that stand above it in the source. A budget with a reference pin is written as the
budget plus the reference register's clock arrival, late for ``-max`` and early for ``-min``, less the clock's insertion
at its own pin, which OpenSTA adds to a plain port delay. A comment above each group of budgets gives the register and the
time added. The clocks are propagated with ``set_propagated_clock``. A command that the writer does not know stops it, so
that none is lost.

6.4 Read-back
-------------

Each view is read back by the tool that uses it, and ``make views`` fails unless every check passes. The checks are listed
below. Each leaves a line in ``build/views/checks``, and ``build/views/summary.txt`` collects them with the step times and
the tables of section 5.4.

=================  =========================  ===================================================================
View               Tool                       Check
=================  =========================  ===================================================================
LEF                OpenROAD ``read_lef``      one macro of the die's size, the netlist's 276 signal pins, supply
                                              shapes on TopMetal1 only, obstructions over the whole outline on
                                              Metal1 to TopMetal1 and on no other layer
LEF against GDS    KLayout                    every pin shape of the abstract is a pin shape of the GDS on the same
                                              layer with the same box, every GDS pin shape is in the abstract, and
                                              each pin's label lies on its shapes
Netlist            OpenSTA ``link_design``    every cell has a Liberty view
Netlist, supplies  OpenROAD ``link_design``   links on the cells' abstracts, every supply pin on VDD or VSS
SPEF               OpenSTA ``read_spef``      ``report_parasitic_annotation -report_unannotated`` lists no driver
                                              with a net and none partly annotated
SDC                OpenSTA ``read_sdc``       no helper script or reference pin, ``check_setup`` clean, and the
                                              arrival at every input, the worst slack at every output and the
                                              design's worst slacks within 1 ps of the committed constraints'
Liberty            OpenSTA ``read_liberty``   one cell with its clock pins, and the comparison of section 5.4
=================  =========================  ===================================================================

The SPEF check allows only drivers without a net, which are the outputs of the tree builder's dummy loads (none in run
r26). The
``check_setup`` of the integrator's files is clean on clocks, endpoints and loops, and its input delay check finds exactly
what it finds with the committed constraints: ``rst_core_n``, ``rst_cfg_n`` and ``scan_clk`` in w and n, which carry no
clocked budget, and ``clk_cfg`` in shift.

``make views-check-bad`` gives each check a view with one fault and passes only if each check fails on it. The faults
are a SPEF without the entry of one SRAM output net, constraints without clk_n, a model cut off half way, a model with one
setup value changed, a netlist with one cell renamed and an abstract with one pin moved by 1 um.

On run r26 the results were as listed below.

======================  ======================================================================================
Check                   Result
======================  ======================================================================================
LEF                     2,133.60 x 1,254.96 um, 276 signal pins, supplies on TopMetal1
LEF against GDS         336 pin shapes equal (Metal4 276, TopMetal1 60), labels in place
Netlist                 54,114 cells of 54 masters linked
Netlist, supplies       279,850 cells, all 559,709 supply pins on VDD and VSS
SPEF                    every net annotated at each corner
SDC                     760 figures (768 in shift) within 0.1 ps of the committed constraints at each corner
Liberty                 every arc within 2 ps of flat timing (770 arcs in w, 766 in n, 776 in shift)
======================  ======================================================================================

``make -j 2 views`` took 10 minutes from a clean folder on run r09, with 19 minutes of sessions in all: 23 s for the
extraction, about 30 s for each set of constraints, 25 s for each model, 45 s for each flat timing and 10 to 20 s for
each read-back. On run r26, beside the sign-off run, the step times were 24 s for the extraction, 23 to 34 s for each
set of constraints and each model and 37 to 45 s for each flat timing.

7 Sign-off Status
=================

The block is signed off at commit 0498f9c (release 1.4). Its sign-off run, r35, gave SIGNOFF PASS with an empty pending
list, every own check of the project passed, and ``make views`` wrote 25 views whose 34 read-back checks passed. The
figures of this document come from run r26 (release 1.1) where it names that run, and they were not all measured again
on r35. On r35 the clk_core insertion at the slow corner is 2.498 ns in w and 2.507 ns in n, and the static drop is 1.13
mV on VDD and 0.93 mV on VSS at 54.7 mW. One assumption remains for
the chip to keep: the TopMetal2 grid of section 3.2. The IR drop figures hold for it and for any grid that feeds the block
at least as well.
