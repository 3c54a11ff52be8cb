# FESTOON-RSE

FESTOON-RSE is the multiband RSSI scan engine of a network-scanner receiver. It takes 14-bit complex samples from the
digital front end, splits them into 64 channels with a polyphase filter bank and a streaming 64-point FFT, accumulates
channel power into a 512-point raster map per band, ranks the strongest points and streams them to the measurement DSP,
while a scheduler walks a channel list and retunes the LO between dwells. It is one flat block, `festoon_rse`, in IHP
SG13G2 at 122.88 MHz (slow corner), with nine SRAM macros. The specification is in `doc/specification.rst`, the ports and
registers in `doc/interface.rst`, the design review in `doc/design_review.rst` and the chip integration notes in
`doc/integration.rst`.

![Routed layout, run r29](runs/routed.png)

## Sign-off

Release 1.2 is commit 331b62e, signed off at festoon_rse with one target of the specification missed. Its sign-off run,
r29, is `make signoff` from a fresh clone with an empty `build/`: the whole flow at eight threads, the sign-off command
(`signoff run signoff/festoon_rse.toml -j 8 --record`) and every own check beside it, and `make views` after the flow.
It gives SIGNOFF PASS with 28 checks passing and an empty `signoff/pending`. Every own check passes except the clock
check, which reads clk_core skew 0.622 ns at the slow corner in w and n against the specification's 0.6 ns (0.281 ns at
the fast corner). `runs/r28_r30_release.rst` records r29 with the figures below.

The commits after 331b62e add documents, records and the metal-only change route (`flow/metal_eco/`,
`flow/metal_eco.mk`), which no stage of `make signoff` reads. Commit d2fb54e changed the ECO's clock step and was
reverted by b953564 after its run r30 missed skew again (0.616 ns) and failed the sign-off's parasitics check on one
spare tie net, so the main branch builds release 1.2's layout.

Release 1.2 adds to release 1.1:

- Spare cells for a metal-only fix (specification, section 8.4): 32 groups of 25 cells, one in each leaf region of
  the clock H-tree that holds rows and one in the coefficient channel, and two clk_cfg spare flops, 803 cells and
  13,140 um2 (1.38% of release 1.1's standard cells). The list of spare instances is written to
  `build/flow/reports/spare_cells.txt` after placement and `spare_cells_final.txt` after the ECO.
- Decap in the fill ahead of detailed routing (section 8.5): 14,264 `decap_4` and 39,959 `decap_8` cells in r29,
  1,673 pF between VDD and VSS at the typical corner, with `make decap-report`. DRC reads 0 markers with them.
- A review of both with the requirements (design review S1 to S7), whose fixes S1 and S2 are in.
- An antenna net that its diodes leave over the limit is split by a buffer halfway to its driver, and the route stages
  and the final stage stop on any violation left (`runs/r28_r30_release.rst`). r27 failed on such a net.
- A metal-only change is routed with every other net held (`make metal-trial`). A trial on r27's block, two spare
  inverters in series into one net, passed structure, equivalence, the frozen base layers, pins and outline, routing
  and DRC with no clock trunk touched (`runs/r26_r27_post_route_eco.rst`, trial r27u).

The cost of the spares and decap against release 1.1: power 57.03 against 54.86 mW (clock network 17.92 against
16.33 mW), standard-cell area 965,751 against 949,657 um2, insertion 2.660 against 2.516 ns, and clk_core skew 0.622
against 0.457 ns.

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
2,098.08 x 1,217.16 um (specification, section 8.1), and it is a setting of the floorplan stage. One RTL change followed,
with its reason from a run: the channelizer's pair and sum registers are split by multiplier side, with an unchanged
output (specification, section 13).

Closed:

- Specification, interface, design review (R1 to R18, F1 to F7 for the revised floorplan, S1 to S7 for spares and
  decap) and integration notes.
- Reference model and its twelve generated cases; 41 self-checks pass.
- RTL at full size, `SORT_DEPTH` 8, 40,917 cells at synthesis by the sign-off's count (38,826 by the flow's count
  without buffers); Icarus, Verilator and Yosys all read it.
- Testbench: twelve runs and two extra reset runs (`reset_random`, `reset_sweep`), all BENCH PASS; the reset
  requirements are mapped to runs in `tb/README.rst`. Coverage 99.83% of lines and 99.57% of branches. Mutants 30 of 30
  and 17 of 20 in control logic caught; the three survivors are proved equivalent at the outputs (`make proofs`).
- Flow from synthesis to GDS in own stages, each saving a database. The SRAM stack stands 200 um off the west core edge
  with its channels open at both ends and its capture registers fixed at the pins (runs r13 to r16). The clock tree is
  an H-tree to 32 leaf regions with clock gates cloned per region (run r10). Hold is repaired in w, n and shift at the
  slow and fast corners (run r12). Control nets (scan_en, resets) are balanced buffer trees. The ECO times the clock
  tree with its wires and repairs hold again after its last slew repair (runs r20 to r23). Wire capacitance in every
  stage is fitted to the sign-off's extraction (`flow/rc.tcl`, `make rc-fit` on run r24). Spares are placed before the
  tree, decap before each detailed route, and antenna violations are repaired by diodes and, where those fail, by a
  split (runs r27, r29).
- Sign-off run r29: design, size, structure, equivalence, antenna, crossings, placement, parasitics, electrical,
  slack (setup and hold in every mode and corner), corners, grid, bench, routing (0 router violations), clocks,
  constrained, exceptions, sdc, coverage, power, LVS, macros, RTL, gate simulation, IR drop, mutants, DRC (3 of 3 items,
  0 markers) and goals pass. The lock check is not applicable in a clone without the locked file beside it;
  `signoff lock` in the project's checkout passes.
- Own checks on r29: floorplan, scan shift of the final netlist (8 chains), four-state reset simulation, mode-switch
  simulation (16 of 16, slow and fast corners, eight offsets), TopMetal2 (0 shapes) and the mutant proofs pass; the
  clock check fails on skew alone. Each own check has a `-bad` target that was run once and saw the check fail.
- Hand-off views (`make views`) on r29, each read back by its consumer: LEF against the GDS pins, Liberty per mode and
  corner (one corner a session) equal to flat timing within the check's 2 ps, SPEF per corner with every net annotated,
  a plain SDC per mode and corner, the netlists and the pin order (`doc/integration.rst`, section 6.4).

Open:

- clk_core skew: 0.622 ns in r29 against 0.6. The latest sinks are channelizer registers whose leaf buffers drive long
  wires (edges of 154 to 194 ps at the slow corner), and the earliest is `u_history_3`'s clock pin, which the ECO held
  only to the earliest register. r30's fix (split at 150 ps, SRAM clocks to the early-leaf floor) reached 0.616 ns, and
  r31 with the floor at the first percentile 0.603 ns; neither is in the main branch (`runs/r28_r30_release.rst`).
- The post-route ECO on the final wires: the ECO stage, which places new cells, still routes the whole block again;
  the held-wiring route serves metal-only changes so far (Known weaknesses, ECO routing).
- The spares' clock power (design review S7): 1.6 mW more in the clock network than release 1.1.
- The parasitics failure of r30 and r31 on `spare_g08_tielo_2_net` (routing and LVS whole, the extracted network in
  two parts): its cause is not found, and release 1.2's layout does not show it.

The known weaknesses below stay listed.

## Targets

The targets below are the specification's. Measured figures name the run that made them.

| Target | Value | Measured | Run |
|---|---|---|---|
| Setup, modes w, n, shift, slow, typical and fast corners | no negative slack | met in every mode and corner; w +0.295 ns slow, +2.347 typical, +2.886 fast; n +1.874 slow; shift +3.341 slow | r29 |
| Hold, modes w, n, shift | no negative slack | met in every mode and corner; worst +0.015 ns (w and n, fast); w and n +0.102 typical, +0.184 slow; shift +0.045 fast | r29 |
| Slew, capacitance and fanout | Liberty limits | met at every pin in every mode and corner; worst SRAM-input edge 0.504 ns against 0.595 at the slow corner | r29 |
| Static IR drop, each rail | 3% or less | VDD 0.11% (1.27 mV), VSS 0.12% (1.48 mV) at 57.0 mW, 240 feed points a rail under the assumed TopMetal2 straps (`doc/integration.rst`, section 3.2) | r29 |
| Signal routing | Metal5 and below | Metal2 to Metal5, 0 router violations by the sign-off's routing check; LVS clean; DRC 0 markers; 0 antenna nets | r29 |
| clk_core skew, w and n | 0.6 ns or less | **missed**: 0.622 ns slow, 0.281 ns fast (w and n) | r29, `make clock-check` |
| Insertion delay | 2.7 ns or less, w and n within 0.2 ns | 2.660 ns (w), 2.643 ns (n) slow; 1.157 / 1.151 ns fast; w and n within 0.017 ns in the mean | r29, `make clock-check` |
| clk_cfg against clk_core | within 0.3 ns | +0.120 ns slow, +0.025 ns fast, in the mean | r29, `make clock-check` |
| SRAM clock against its capture registers | 0.3 ns or less | -0.154 to +0.039 ns, on ungated nets | r29, `make clock-check` |
| Clock fanout, clock-pin slew at typical | 8, 150 ps | 8, 135 ps | r29, `make clock-check` |
| Mux cells' rise against fall | within 50 ps | merge 45 ps (0.150 / 0.195 ns, w) and 44 ps (n), gate 29 ps, test mux 31 ps (slow) | r29, `make clock-check` |
| Utilization at the floorplan | 52% | 52.50% on the frozen outline after the RTL change of section 13 | r16, `make check-floorplan` |
| Die aspect | 1.7:1, long side south | 2,133.60 x 1,254.96 um, 1.700:1 | r16 |
| Mode switch W to N to W, final netlist | no clk_core phase shorter than clk_w's | no shorter phase at 8 offsets at the slow corner (reference 4.025 ns, duty distortion 0.044 ns) and the fast corner (4.050 ns, 0.019 ns), 16 of 16; table in `runs/excerpts/switch_sim_r29.txt` | r29, `make switch-sim` |
| Retune latency, rt_ready high | 6 core cycles or less | 4 | `+test=workload` |
| Sorter rate | 1 map entry per cycle | 1.0 | `+test=workload` |
| Sustained throughput | 4 cycles per sample in w, 8 in n | 4 (w), 8 (n) | `+test=workload`, `+test=workload_n` |
| Size | about 33,000 cells | 38,826 at synthesis without buffers (40,917 by the sign-off's count), SORT_DEPTH 8; 54,991 cells placed and routed without fill, 803 spare cells among them | r16, r29 |

Cell area grew from 807,433 um2 at the floorplan to 949,657 um2 in r26 (+18%; r24 944,866, r18 944,486, r09 942,673
um2) and to 965,751 um2 in r29 with the spare cells, with the nine macros adding 533,224 um2
(`runs/r13_r16_sram_stack.rst` breaks the growth down by class for r09 and r18, `runs/r28_r30_release.rst` for r29).

## Test command

CI (`.ci/run`) installs its packages and calls the test command:

    make ci

It regenerates and compares the test cases, runs the model's self-checks, runs
`signoff run signoff/festoon_rse.toml --only lock,design,bench,coverage,mutants`, builds the flow through placement, runs
`signoff run signoff/festoon_rse.toml --early build/flow/6_place.odb`, holds the placed design to the floorplan and scan
targets with `scripts/check_floorplan.py`, and shifts patterns through every scan chain of the placed netlist.

## Tools

| Tool | Use |
|---|---|
| `signoff` (installed command) | the project's sign-off; only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`) | synthesis, GDS streaming |
| OpenROAD, OpenSTA | every physical stage, timing models, clock check |
| Yosys with read_slang | synthesis, cell models for the scan simulation |
| Verilator | testbench (through `signoff`), scan shift simulation |
| Icarus Verilog 13 | four-state simulation, mode-switch simulation |
| KLayout (`$PYTHON_EXE`) | GDS, TopMetal2 check, layout pictures |
| Python 3.11 with NumPy and pytest | reference model and case generator |
| IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`) | cells, SRAM macros |

## Make targets

| Target | Result |
|---|---|
| `cases`, `check-cases`, `test-model` | regenerate, compare and self-check the model's test cases |
| `bench`, `mutants`, `function` | function checks through `signoff` (`function` adds coverage) |
| `synth`, `scan`, `floorplan`, `pins`, `pdn`, `placed` | flow stages up to placement, each saving a database in `build/flow/` |
| `cts`, `repair`, `grt`, `route`, `eco`, `final`, `gds` | clock tree to GDS (`build/flow/final.odb`, `final.gds`); `ECO_TOUCHUP` in `flow/layout.mk` turns on the touch-up after the ECO's reroute (off, see Known weaknesses) |
| `early`, `check-floorplan` | early sign-off and the floorplan check on the placed database |
| `signoff` | the whole sign-off run (`--record`) with every own check beside it; fails if any of them fails |
| `own-checks-bad` | each own check on its bad input, which must make it fail |
| `scan-shift`, `four-state`, `clock-check`, `switch-sim`, `check-tm2`, `proofs` | the own checks one by one, with `-bad` twins |
| `views`, `views-check-bad` | hand-off views in `build/views/out`, each read back (LEF, Liberty per mode and corner, netlists, SPEF, SDC, pin order); the read-back checks on bad views |
| `picture` | the placed pictures `runs/placed.png` and `runs/placed_stack.png` |
| `power-sources` | IR drop feed points into `signoff/power_sources.toml` |
| `power-groups`, `power-groups-bad` | the sign-off's power split into clock network, registers, logic and macros, with the clock network's cells, nets and sinks (`build/power_groups/power_groups.txt`); stops when its sum is not the sign-off's total within 1% |
| `decap-report` | decap cells of the final block by count, capacitance and region |
| `area-classes` | cell count and area of the final block by class (flops, logic, clock network, spares, decap, fill, macros) |
| `metal-trial`, `metal-trial-signoff`, `metal-trial-bad` | a metal-only change from a change file (`METAL_CHANGE`, default `flow/metal_eco/trial_g30.txt`) on a routed block (`METAL_BASE`), routed with every other net held, with its checks; the sign-off's trial configuration on the result; the held-net check on a broken scratch DEF, which must make it fail |

Stages are rebuilt when the content of their inputs changes. `build/` may be a link to a cache folder.

## Known weaknesses

These were found by the mutant check, by the sign-off and own checks, or by reading the design. Each stays listed until
a test shows it or the design changes for a reason of its own.

| Item | What is missing |
|---|---|
| SRAM clocks in r18 | eight SRAM clock pins hung behind clock gates; found by sign-off's equivalence and gate simulation, not by the own clock check, which measures arrival only. The tree stage is corrected and stops on such a pin; r19, r20 and r23 pass equivalence and gate simulation |
| Placement estimate of the clock tree | the tree stage reads insertion 0.25 ns above the routed extraction (2.71 against 2.46 ns in r18), so clk_cfg's delay chain is set with an allowance taken from r18 |
| Merge cell | the kit's `sg13g2_or2_1` rises and falls 52 to 56 ps apart on a sharp edge; 18 rows of gate output wire slow its input edge and bring it to 40 ps (r25, r26), where five rows left 50.2 ps (r18 to r24). The margin rests on that wire's capacitance |
| ECO routing | the ECO routes the whole block again after its repairs, and nothing repairs the block on its final wires. The causes of the earlier failures are known (`runs/r26_r27_post_route_eco.rst`): an extraction rewrites the routed wires of its session's database (DRT-1010 at off-grid SRAM pins, the minimum-area markers of r20 and r22), and the antenna repair leaves global routes as wires on unrouted nets (DRT-1231). Six trials of a stage that repairs the routed block in sessions of its own and routes only the changed nets did not end clean: a detailed route in a new session rewrites the H-tree trunks beside changed nets and leaves minimum-area faults and opens on them without reporting them, and hold misses appear on the final wires (-0.083 ns at the fast corner on r27). Holding every other net as a special net cures the first: a metal-only change on r27 routed so passed structure, equivalence, the frozen base layers, pins and outline, routing and DRC with no trunk touched (trial r27u, `make metal-trial`). The ECO stage, which places new cells, does not use that route yet, so the whole-block reroute stays; its last slew repair works on global routes with the fitted wire capacitance and margins of 40% on slew and 35% on capacitance |
| Antenna split | a pin that the diodes leave over the antenna limit gets a buffer halfway to its driver; it cleared r27's net on a copy of r27's ECO block, and no split was needed in r29 or r30, so the split has not run inside a whole flow |
| Metal-only trial | r27u was not timed (no extraction), and LVS and the kit's stricter antenna deck were not run on it; the trial's spare group g30 stands 21.6 um from an H-tree trunk |
| Clock balance in the ECO | the splits and the delays of early leaves are decided on the extraction of the block before the ECO's reroute, which moves single sinks by 20 to 30 ps; the final skew (0.622 ns in r29, over the target) is read only by the clock check afterwards |
| Fitted wire capacitance | fitted on r24's layout; on r26 `make rc-fit` gives each layer within 4% of the values in use (Metal5 0.177 against 0.184 fF/um). A later layout needs the same reading |
| Timing inside the routing session | the touch-up of r20 and r22 read setup 0.6 ns worse than sign-off because it timed on parasitics estimated from the global routes; on r26 that estimate reads +0.076 ns against the extraction's +0.511 ns (`runs/r26_r27_post_route_eco.rst`). No figure is taken from a session that has not extracted |
| Uneven clearing of the clk_cfg holding registers by rst_cfg_n (review finding R17) | RTL and zero-delay gate simulation clear every bit at once |
| SRAM contents after a core reset (R16) | specified as undefined and guarded by MEM_LOADED; no simulation reproduces the clock pulse itself |
| Testbench from a random register state | the runs other than `reset_random` hold their resets from time 0, so a reset net that starts low sees no edge under `+verilator+rand+reset+2` and they fail in the first cycles (`tb/README.rst`) |
| Mutant proofs | the scheduler proof holds `scan_en` at 0 and the register-port proof holds `test_mode` static; sign-off still lists the three survivors, since it takes no proof |
| Four-state check | zero-delay, no scan mode; `scan_out` of the netlist is counted, not judged (`scripts/four_state/README.rst`) |
| Scan shift simulation | zero-delay and two-state; capture and test coverage are not measured |
| Hand-off views | built and read back on r29, one corner a session; the model arcs are copied from flat timing, so their agreement with it holds by construction (`doc/integration.rst`) |
