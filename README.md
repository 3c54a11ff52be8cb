# FESTOON-RSE

FESTOON-RSE is the multiband RSSI scan engine of a network-scanner receiver. It takes 14-bit complex samples from the
digital front end, splits them into 64 channels with a polyphase filter bank and a streaming 64-point FFT, accumulates
channel power into a 512-point raster map per band, ranks the strongest points and streams them to the measurement DSP,
while a scheduler walks a channel list and retunes the LO between dwells. It is one flat block, `festoon_rse`, in IHP
SG13G2 at 122.88 MHz (slow corner), with nine SRAM macros. The specification is in `doc/specification.rst`, the ports and
registers in `doc/interface.rst`, the design review in `doc/design_review.rst` and the chip integration notes in
`doc/integration.rst`.

![Routed layout, run r35](runs/routed.png)

## Sign-off

Release 1.4 is commit 0498f9c, signed off at festoon_rse with every target of the specification met and every own check
passing. Its sign-off run, r35, is `make signoff` from a fresh clone with an empty `build/` and the locked limits beside
the clone: the whole flow at eight threads, the sign-off command (`signoff run signoff/festoon_rse.toml -j 8 --record`)
and every own check beside it, and `make views` after it. It gives SIGNOFF PASS with 29 checks passing, the lock check
among them, and an empty `signoff/pending`. `runs/r34_r35_release.rst` records r34 and r35 with the figures below. The
commits after 0498f9c add documents, records and the picture of the routed GDS (`make routed-picture`), which no stage
reads, so the main branch builds release 1.4's layout.

Release 1.4 mends three faults of the register port and the configuration bridge, and lays the block out again with the
whole flow:

- A write to an unmapped address with partial strobes answers DECERR, because the address is now checked before the
  strobes (interface specification, section 5.1).
- Each side of the configuration bridge takes the other side's reset at its own clock edges (specification, section
  7.3). A configuration reset during a write no longer clears part of the bridge's copy under its target, so the word
  is left old or new. A core reset no longer raises an event that did not happen, or ends an open access OKAY with
  partly cleared read data, where the reset tree clears the flops of a pair at different instants.
- Each fault has a test that fails on the RTL before the mend: partial-strobe writes in the `registers` run, the
  `reset_writes` run, and `make reset-skew`, an Icarus simulation of the block in which every flop of the bridge meets
  its reset after a lag of its own (`scripts/reset_skew/README.rst`).
- The specification and the interface specification now say what the design does at resets, START, STOP and the
  register port's ordering, at full scale in the FFT and in the retune latency, and the review of the bridge's reset
  handling adds B1 to B8 to the design review.
- The bridge has 10 more flops. Utilization at the floorplan is 52.56% on the frozen outline, and the floorplan check
  allows 1 point around 52% (specification, section 8.1). Setup in w at the slow corner is +0.061 ns (r33: +0.257 ns),
  on a path through the power unit's squaring in the new placement.

Release 1.3 is commit 76fb721 (run r33, `runs/r32_r33_release.rst`), signed off with every target met. It added the
equal-depth clock tree (clk_core skew 0.382 ns at the slow corner, against 0.622 ns in r29), the ECO's touch-up on its
own wires, the spare clock gates' enable from a spare flop, and wires written in an order that the extraction keeps
whole. The main branch no longer rebuilds release 1.3, whose RTL is that before the mend.

Release 1.2 is commit 331b62e, signed off at festoon_rse with one target missed: clk_core skew was 0.622 ns at the slow
corner against 0.6 ns in its run r29 (`runs/r28_r30_release.rst`). It added the spare cells and their list, decap in
the fill, the antenna split and the metal-only change route (`make metal-trial`). Its cost against release 1.1 was
57.03 against 54.86 mW of power, 965,751 against 949,657 um2 of standard cells, and the skew.

Release 1.1 is commit 6ad5f00, signed off at festoon_rse with every own check passing. Its sign-off run, r26, is
`make signoff FLOW_CORES=8` from a fresh clone with an empty `build/`, with `make views` beside it, and gives SIGNOFF
PASS with 28 checks; `runs/r25_r26_wire_capacitance.rst` records it. Commit 29fb28c names release 1.1; its flow inputs
are those of 6ad5f00, and `flow/flow.mk` defaults to the eight threads that r24 to r26 were given. The main branch no
longer rebuilds release 1.1.

A rebuild repeats the verdict and the main figures within the 2% that the sign-off's record check allows, not to the
last digit. A rebuild of commit 393e2a0 from a clean checkout, at eight threads on another machine of the same kind and
with the locked limits beside it, gave SIGNOFF PASS with 29 checks (lock included) and every own check passing, in
2 h 26 min, with cell area 949,630 against 949,657 um2, setup in w at the slow corner +0.5117 against +0.5113 ns,
power 54.837 against 54.859 mW and insertion 2.517 against 2.516 ns.

Release 1.0 (commit a23c88e, run r24) was not signed off: five SRAM-input slews and two capacitance pins failed the
electrical check, and the merge cell's rise and fall were 50.2 ps apart. Commit 6517db0 fitted the flow's wire
capacitance to the sign-off's extraction (the kit gives Metal5 less than half of what this block extracts) and moved the
merge cell's input wires to 18 rows. Its run r25 passed every slew and capacitance item and the merge cell, and missed
clk_core skew (0.625 ns); commit 6ad5f00 balanced the clock's two outlying leaves in the ECO.

The RTL was frozen at commit bdd89ff. The die outline at freeze is 2,133.60 x 1,254.96 um (2,677,582.66 um2), the core
2,098.08 x 1,217.16 um (specification, section 8.1), and it is a setting of the floorplan stage. Two RTL changes
followed, each with its reason (specification, section 13): the channelizer's pair and sum registers are split by
multiplier side, with an unchanged output, and the register port and configuration bridge are mended (release 1.4).

The metal-only change (`make metal-trial`, `flow/metal_eco/`) stays in the tree, outside the build and CI. Its change
file names nets of the synthesis of commit fb8bc43 and runs on that commit's routed block (run r27, trial r27u).

Closed:

- Specification, interface, design review (R1 to R18, F1 to F7 for the revised floorplan, S1 to S7 for spares and
  decap, C1 to C6 and P1 to P3 for the equal-depth tree and the spare clock enable, B1 to B8 for the bridge's reset
  handling) and integration notes.
- Reference model and its twelve generated cases; 41 self-checks pass.
- RTL at full size, `SORT_DEPTH` 8, 41,059 cells at synthesis by the sign-off's count (38,947 by the flow's count
  without buffers); Icarus, Verilator and Yosys all read it.
- Testbench: twelve runs and three extra reset runs (`reset_random`, `reset_sweep`, `reset_writes`), all BENCH PASS;
  the reset requirements are mapped to runs in `tb/README.rst`. Coverage 99.8% of lines and 99.6% of branches. Mutants
  30 of 30 and 19 of 20 in control logic caught; the one survivor is proved equivalent at the outputs (`make proofs`).
- Flow from synthesis to GDS in own stages, each saving a database. The SRAM stack stands 200 um off the west core edge
  with its channels open at both ends and its capture registers fixed at the pins (runs r13 to r16). The clock tree is
  an H-tree to 32 leaf regions with clock gates cloned per region (run r10), every sink at the same depth (r32, r33).
  Hold is repaired in w, n and shift at the slow and fast corners (run r12). Control nets (scan_en, resets) are balanced
  buffer trees. The ECO times the clock tree with its wires, repairs hold again after its last slew repair (runs r20 to
  r23), and its touch-up repeats the clock step and the repairs on the ECO's own wires (r33). Wire capacitance in every
  stage is fitted to the sign-off's extraction (`flow/rc.tcl`, `make rc-fit` on run r24). Spares are placed before the
  tree, decap before each detailed route, and antenna violations are repaired by diodes and, where those fail, by a
  split (runs r27, r29; the split's first use in a whole flow was r32b). The final stage writes wires in an order the
  extraction keeps whole and stops on a net that its own extraction shows in parts (r32b, r33).
- Sign-off run r35: lock, design, size, structure, equivalence, antenna, crossings, placement, parasitics, electrical,
  slack (setup and hold in every mode and corner), corners, grid, bench, routing (0 router violations), clocks,
  constrained, exceptions, sdc, coverage, power, LVS, macros, RTL, gate simulation, IR drop, mutants, DRC (3 of 3 items,
  0 markers) and goals pass.
- Own checks on r35: floorplan, scan shift of the final netlist (8 chains), four-state reset simulation, clock check,
  mode-switch simulation, TopMetal2, the mutant proof and the reset-skew simulation pass. Each own check has a `-bad`
  target that was run once and saw the check fail. The tree stage's depth check was seen to stop on a tree with
  single-register nets one level short, and the final stage's split-net check on r30's final block.
- Hand-off views (`make views`) on r35, each read back by its consumer: LEF against the GDS pins, Liberty per mode and
  corner (one corner a session) equal to flat timing within the check's 2 ps, SPEF per corner with every net annotated,
  a plain SDC per mode and corner, the netlists and the pin order (`doc/integration.rst`, section 6.4).

Open:

- The ECO's whole-block route stays, and the clock nets are routed again in it. Their wires are final from the touch-up
  on. An ECO that routes only its changed nets with every other net held did not converge over its new cells (trial
  r29e, Known weaknesses, ECO routing).
- A block whose ECO route needs an antenna split stopped in the touch-up's design repair (r32, RSZ-0074); r33 to r35
  needed no split. The cause is not confirmed.
- The clk_cfg spare pair stands ahead of clk_cfg's delay chain, so a fix that uses it for function needs hold delay
  from a nearby group (design review P2).
- No simulation models a synchronizer that resolves late, so the priority of each side's reset flag over a launch or
  an acknowledge at the same edge (design review B4) rests on reading the RTL.

The known weaknesses below stay listed.

## Targets

The targets below are the specification's. Measured figures name the run that made them.

| Target | Value | Measured | Run |
|---|---|---|---|
| Setup, modes w, n, shift, slow, typical and fast corners | no negative slack | met in every mode and corner; w +0.061 ns slow, +2.186 typical, +2.813 fast; n +1.640 slow; shift +3.659 slow | r35 |
| Hold, modes w, n, shift | no negative slack | met in every mode and corner; worst +0.040 ns (w and n, fast); w and n +0.122 typical, +0.218 slow; shift +0.053 fast | r35 |
| Slew, capacitance and fanout | Liberty limits | met at every pin in every mode and corner; worst SRAM-input edge 0.504 ns against 0.595 at the slow corner | r29 |
| Static IR drop, each rail | 3% or less | VDD 0.09% (1.13 mV), VSS 0.08% (0.93 mV) at 54.7 mW, 240 feed points a rail under the assumed TopMetal2 straps (`doc/integration.rst`, section 3.2) | r35 |
| Signal routing | Metal5 and below | Metal2 to Metal5, 0 router violations by the sign-off's routing check; LVS clean; DRC 0 markers; 0 antenna nets | r35 |
| clk_core skew, w and n | 0.6 ns or less | 0.411 ns (w) and 0.412 ns (n) slow, 0.207 ns fast | r35, `make clock-check` |
| Insertion delay | 2.7 ns or less, w and n within 0.2 ns | 2.498 ns (w), 2.507 ns (n) slow; 1.096 / 1.098 ns fast; w and n within 0.010 ns in the mean | r35, `make clock-check` |
| clk_cfg against clk_core | within 0.3 ns | +0.069 ns slow, +0.017 ns fast, in the mean | r35, `make clock-check` |
| SRAM clock against its capture registers | 0.3 ns or less | -0.157 to +0.027 ns | r35, `make clock-check` |
| Clock fanout, clock-pin slew at typical | 8, 150 ps | 8, 108 ps | r35, `make clock-check` |
| Mux cells' rise against fall | within 50 ps | merge 39 ps (0.152 / 0.191 ns, w) and 38 ps (n), gate 35 ps, test mux 35 ps (slow) | r35, `make clock-check` |
| Utilization at the floorplan | 52% | 51.89% at the RTL freeze; 52.56% on the frozen outline after the RTL changes of section 13 | r07, r35, `make check-floorplan` |
| Die aspect | 1.7:1, long side south | 2,133.60 x 1,254.96 um, 1.700:1 | r16 |
| Mode switch W to N to W, final netlist | no clk_core phase shorter than clk_w's | no shorter phase at 8 offsets at the slow corner (duty distortion 0.039 ns against 4.069 ns) and the fast corner (0.017 ns), 16 of 16; lines in `runs/excerpts/switch_sim_r35.txt` | r35, `make switch-sim` |
| Retune latency, rt_ready high | 6 core cycles or less | 4: `rt_valid` is set at the third rising edge after the one at which the dwell's last sample was presented, and the retune is accepted at the fourth | `+test=workload` |
| Sorter rate | 1 map entry per cycle | 1.0 | `+test=workload` |
| Sustained throughput | 4 cycles per sample in w, 8 in n | 4 (w), 8 (n) | `+test=workload`, `+test=workload_n` |
| Size | about 33,000 cells | 38,947 at synthesis without buffers (41,059 by the sign-off's count), SORT_DEPTH 8; 55,231 cells placed and routed without fill, 803 spare cells among them | r35 |

Cell area grew from 807,433 um2 at the floorplan to 949,657 um2 in r26 (+18%; r24 944,866, r18 944,486, r09 942,673
um2), to 965,751 um2 in r29 with the spare cells, to 967,015 um2 in r33 and to 969,472 um2 in r35 with the bridge's
mend, with the nine macros adding 533,224 um2
(`runs/r13_r16_sram_stack.rst` breaks the growth down by class for r09 and r18, `runs/r28_r30_release.rst` for r29).

## Test command

CI (`.ci/run`) installs its packages and calls the test command:

    make ci

It regenerates and compares the test cases, runs the model's self-checks, runs
`signoff run signoff/festoon_rse.toml --only lock,design,bench,coverage,mutants`, runs the reset-skew simulation, builds
the flow through placement, runs
`signoff run signoff/festoon_rse.toml --early build/flow/6_place.odb`, holds the placed design to the floorplan and scan
targets with `scripts/check_floorplan.py`, and shifts patterns through every scan chain of the placed netlist.

## Tools

| Tool | Use |
|---|---|
| `signoff` (installed command) | the project's sign-off; only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`) | synthesis, GDS streaming |
| OpenROAD, OpenSTA | every physical stage, timing models, clock check |
| Yosys with read_slang | synthesis, cell models for the scan simulation, the bridge netlist of the reset-skew simulation |
| Verilator | testbench (through `signoff`), scan shift simulation |
| Icarus Verilog 13 | four-state simulation, mode-switch simulation, reset-skew simulation |
| KLayout (`$PYTHON_EXE`) | GDS, TopMetal2 check, layout pictures |
| Python 3.11 with NumPy and pytest | reference model and case generator |
| IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`) | cells, SRAM macros |

## Make targets

| Target | Result |
|---|---|
| `cases`, `check-cases`, `test-model` | regenerate, compare and self-check the model's test cases |
| `bench`, `mutants`, `function` | function checks through `signoff` (`function` adds coverage) |
| `synth`, `scan`, `floorplan`, `pins`, `pdn`, `placed` | flow stages up to placement, each saving a database in `build/flow/` |
| `cts`, `repair`, `grt`, `route`, `eco`, `final`, `gds` | clock tree to GDS (`build/flow/final.odb`, `final.gds`); `ECO_TOUCHUP` in `flow/layout.mk` turns on the touch-up after the ECO's reroute (on) |
| `early`, `check-floorplan` | early sign-off and the floorplan check on the placed database |
| `signoff` | the whole sign-off run (`--record`) with every own check beside it; fails if any of them fails |
| `own-checks-bad` | each own check on its bad input, which must make it fail |
| `scan-shift`, `four-state`, `clock-check`, `switch-sim`, `check-tm2`, `proofs`, `reset-skew` | the own checks one by one, with `-bad` twins |
| `views`, `views-check-bad` | hand-off views in `build/views/out`, each read back (LEF, Liberty per mode and corner, netlists, SPEF, SDC, pin order); the read-back checks on bad views |
| `picture` | the placed pictures `runs/placed.png` and `runs/placed_stack.png` |
| `power-sources` | IR drop feed points into `signoff/power_sources.toml` |
| `power-groups`, `power-groups-bad` | the sign-off's power split into clock network, registers, logic and macros, with the clock network's cells, nets and sinks (`build/power_groups/power_groups.txt`); stops when its sum is not the sign-off's total within 1% |
| `decap-report` | decap cells of the final block by count, capacitance and region |
| `area-classes` | cell count and area of the final block by class (flops, logic, clock network, spares, decap, fill, macros) |
| `metal-trial`, `metal-trial-signoff`, `metal-trial-bad` | a metal-only change from a change file (`METAL_CHANGE`, default `flow/metal_eco/trial_g30.txt`) on a routed block (`METAL_BASE`), routed with every other net held, with its checks; the sign-off's trial configuration on the result; the held-net check on a broken scratch DEF, which must make it fail |

Stages are rebuilt when the content of their inputs changes. `build/` may be a link to a cache folder.

Two scripts make the tables of the run records: `scripts/clock_tree_sinks.py` renders two runs' clk_core sinks
(histogram, the 20 latest and earliest with the cells above them), and `scripts/run_figures.py BUILD` prints a run's
worst paths, slack by mode and corner, clock network by cell and power by group.

## Known weaknesses

These were found by the mutant check, by the sign-off and own checks, or by reading the design. Each stays listed until
a test shows it or the design changes for a reason of its own.

| Item | What is missing |
|---|---|
| SRAM clocks in r18 | eight SRAM clock pins hung behind clock gates; found by sign-off's equivalence and gate simulation, not by the own clock check, which measures arrival only. The tree stage is corrected and stops on such a pin; r19, r20 and r23 pass equivalence and gate simulation |
| Placement estimate of the clock tree | the tree stage reads insertion 0.25 ns above the routed extraction (2.71 against 2.46 ns in r18), so clk_cfg's delay chain is set with an allowance taken from r18 |
| Merge cell | the kit's `sg13g2_or2_1` rises and falls 52 to 56 ps apart on a sharp edge; 18 rows of gate output wire slow its input edge and bring it to 40 ps (r25, r26), where five rows left 50.2 ps (r18 to r24). The margin rests on that wire's capacitance |
| ECO routing | the ECO routes the whole block again after its repairs, clock nets included, and its touch-up repairs and routes what changed on the final wires in the routing session. Six trials of a stage that repairs the routed block in sessions of its own and routes only the changed nets did not end clean (`runs/r26_r27_post_route_eco.rst`). Holding every other net as a special net cures the trunk damage of those trials for a metal-only change (trial r27u), but not for the ECO, which places new cells: on r29 its route of 295 changed nets stopped at 125 to 141 Metal2 shorts and spacing faults, 113 of 131 over new cells under held wires, and the held wiring had lost the router's patches to the ECO's extraction (trial r29e, `runs/r32_r33_release.rst`) |
| Antenna split | a pin that the diodes leave over the antenna limit gets a buffer halfway to its driver. It cleared `u_channelizer/_00190_` in r32b's ECO route, its first use in a whole flow, but after it the touch-up's design repair stopped on a net it did not touch (RSZ-0074, r32), likely on global routes that the split's plain global route left incomplete. r33 to r35 needed no split |
| Metal-only trial | r27u was not timed (no extraction), and LVS and the kit's stricter antenna deck were not run on it; the trial's spare group g30 stands 21.6 um from an H-tree trunk |
| Clock balance in the ECO | the ECO's first clock step reads the routed block before its reroute, which moves sinks by up to 48.5 ps (r33); the touch-up repeats the step on the ECO's own wires, within 5.2 ps of the sign-off's extraction at every sink. Splits and SRAM buffers that the touch-up adds are repaired for hold in mode w only, where the ECO's main repair covers every mode; r33's touch-up added none |
| Fitted wire capacitance | fitted on r24's layout; on r26 `make rc-fit` gives each layer within 4% of the values in use (Metal5 0.177 against 0.184 fF/um). A later layout needs the same reading |
| Extraction of crowded junctions | the extraction that sign-off and the flow share orders each wire again from its paths, and cut `spare_g08_tielo_2_net` in two in r30 and r31 where four Metal2 wire ends and a via met on a point through which two paths ran in a row; an 11-line case of two cells splits the same way. The final stage writes such paths in another order with the same shapes and stops if its own extraction still shows a net in parts. A junction in mid-segment could in principle do the same, and that check would stop on it |
| Leaf cells moved by legalization | the tree stage places each leaf cell at its loads' centroid, and legalization moves 119 of 763 more than 20 um (up to 111 um) where the rows near the loads are full; their part of the 0.382 ns was not separated |
| Timing inside the routing session | the touch-up of r20 and r22 read setup 0.6 ns worse than sign-off because it timed on parasitics estimated from the global routes. The touch-up now reads an extraction made in a session of its own on a saved copy, and its last figure equals sign-off's (+0.257 ns in r33, +0.061 ns in r35) |
| Uneven clearing by a reset (review findings R17, B4) | `make reset-skew` gives each flop of the bridge its own reset lag, from 0 to 1.5 ns, an assumed range not taken from the layout. The other modules, the reset synchronizers and every release stay zero-delay, metastability is not modelled, and its scenarios run in W only (`scripts/reset_skew/README.rst`) |
| SRAM contents after a core reset (R16) | specified as undefined and guarded by MEM_LOADED; no simulation reproduces the clock pulse itself |
| Testbench from a random register state | the runs other than `reset_random` hold their resets from time 0, so a reset net that starts low sees no edge under `+verilator+rand+reset+2` and they fail in the first cycles (`tb/README.rst`) |
| Mutant proof | the scheduler proof holds `scan_en` at 0; sign-off still lists the survivor, since it takes no proof |
| Four-state check | zero-delay, no scan mode; `scan_out` of the netlist is counted, not judged (`scripts/four_state/README.rst`) |
| Scan shift simulation | zero-delay and two-state; capture and test coverage are not measured |
| Hand-off views | built and read back on r35, one corner a session; the model arcs are copied from flat timing, so their agreement with it holds by construction (`doc/integration.rst`) |
