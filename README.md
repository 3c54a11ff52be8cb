# FESTOON-RSE

FESTOON-RSE is the multiband RSSI scan engine of a network-scanner receiver. It takes 14-bit complex samples from the
digital front end, splits them into 64 channels with a polyphase filter bank and a streaming 64-point FFT, accumulates
channel power into a 512-point raster map per band, ranks the strongest points and streams them to the measurement DSP,
while a scheduler walks a channel list and retunes the LO between dwells. It is one flat block, `festoon_rse`, in IHP
SG13G2 at 122.88 MHz (slow corner), with nine SRAM macros. The specification is in `doc/specification.rst`, the ports and
registers in `doc/interface.rst`, and the design review in `doc/design_review.rst`.

![Placed layout](runs/placed.png)

## Status

The design is not signed off. This landing takes it from specification to a placed database; the figures below come
from the commit that adds this text (`make ci` on it, and the runs listed in `runs/README.rst`).

Closed:

- Specification, interface and design review (`doc/`), with the bit-exact numerics and the dwell, retune, drop and STOP rules.
- Reference model (`model/`) and its generated cases (`tests/cases/`); 40 self-checks pass.
- RTL of every unit at full size, `SORT_DEPTH` 8, 37,834 cells at the first synthesis (per unit in
  `doc/specification.rst`, section 2.1).
- Testbench (`tb/`): twelve runs, all BENCH PASS through `signoff`'s bench check; the mutant check passes its bars.
- Constraints for modes w, n and shift, and the flow through placement with scan chains, floorplan, pins and power grid.
  Placed setup WNS at the slow corner, ideal clocks: +0.38 ns (w), +1.96 ns (n), +6.80 ns (shift), TNS 0.
- `signoff run --early` on the placed database: lock, sdc, constrained and exceptions pass (SIGNOFF PARTIAL).
- `scripts/check_floorplan.py` passes on the placed design and was seen to fail on a rotated macro and on swapped pins.

Open:

- Clock tree, hold repair, routing, GDS and the whole `signoff run`, so no slack at the fast corner, no skew, insertion
  delay, IR drop, DRC or LVS figure exists yet. Hold misses by 0.62 ns at SRAM data inputs with ideal clocks.
- The project's own scripts for scan shift, four-state reset, clock tree, mode-switch simulation and TopMetal2 are not
  written. Icarus does not parse `rtl/fft64.sv` and `rtl/channelizer.sv` yet, which the four-state check needs.
- Coverage is not measured (it joins CI at RTL freeze); RTL freeze is not declared.
- Mutants that survive the bench are listed under Known weaknesses.

## Targets

The targets below are the specification's. Measured figures name the run that made them; "not run" means nothing has
measured the target yet.

| Target | Value | Measured | Run |
|---|---|---|---|
| Setup and hold, modes w, n, shift, slow and fast corners | no negative slack | setup met at placement (+0.38 ns w, +1.96 ns n, +6.80 ns shift, slow corner, ideal clocks); hold -0.62 ns before hold repair; fast corner not run | r04 |
| Static IR drop, each rail | 3% or less | not run | |
| Signal routing | Metal5 and below | set in the flow; not routed | |
| clk_core skew, w and n | 0.6 ns or less | not run (no clock tree) | |
| Insertion delay | 2.7 ns or less, w and n within 0.2 ns | not run (no clock tree) | |
| Utilization at the floorplan | 52% | 51.91% | r04, `make check-floorplan` |
| Die aspect | 1.7:1, long side south | 2,133.60 x 1,254.96 um, 1.700:1 | r04 |
| Mode switch W to N to W, final netlist | no clk_core phase shorter than clk_w's | not run (RTL mux checked in a unit simulation only) | |
| Retune latency, rt_ready high | 6 core cycles or less | 4 | `+test=workload` |
| Sorter rate | 1 map entry per cycle | 1.0 | `+test=workload` |
| Sustained throughput | 4 cycles per sample in w, 8 in n | 4 (w), 8 (n) | `+test=workload`, `+test=workload_n` |
| Size | about 33,000 cells | 37,834 at synthesis, SORT_DEPTH 8 | r03 |

## Test command

CI (`.ci/run`) installs its packages and calls the test command:

    make ci

It regenerates and compares the test cases, runs the model's self-checks, runs
`signoff run signoff/festoon_rse.toml --only lock,design,bench,mutants`, builds the flow through placement, runs
`signoff run signoff/festoon_rse.toml --early build/flow/6_place.odb`, and holds the placed design to the floorplan and scan
targets with `scripts/check_floorplan.py`.

## Tools

| Tool | Use |
|---|---|
| `signoff` (installed command) | the project's sign-off; only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`) | synthesis |
| OpenROAD, OpenSTA | scan, floorplan, power grid, placement and timing stages |
| Yosys with read_slang | synthesis |
| Verilator | testbench (through `signoff`) |
| KLayout | layout picture |
| Python 3.11 with NumPy and pytest | reference model and case generator |
| IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`) | cells, SRAM macros |

## Make targets

| Target | Result |
|---|---|
| `cases`, `check-cases`, `test-model` | regenerate, compare and self-check the model's test cases |
| `bench`, `mutants` | function checks through `signoff` |
| `synth`, `scan`, `floorplan`, `pins`, `pdn`, `placed` | flow stages, each saving a database in `build/flow/` |
| `early`, `check-floorplan` | early sign-off and the floorplan check on the placed database |
| `signoff` | the whole sign-off run |

Stages are rebuilt when the content of their inputs changes. `build/` may be a link to a cache folder.

## Known weaknesses

These were found by the mutant check (`signoff run --only mutants`, default draw), by reading the design, or by the
engineers' own unit runs. Each stays listed until a test shows it or the design changes for a reason of its own.

| Item | What is missing |
|---|---|
| Mutant: `rtl/raster_map.sv:219`, bit 3 of dwell 4's valid-frame count stuck at 0 | no case gives dwell position 4 nine or more valid frames with a point in the list |
| Mutant: `rtl/scheduler.sv:381`, epoch stuck at 0 | no run restarts a scan while frames of the stopped one are still in the pipeline |
| Mutant: `rtl/scheduler.sv:299`, pending term of `frame_valid` stuck | by reasoning redundant: the clean run restarts at every frame end with the retune pending, so it is under 512 there; not proved |
| Mutants: `rtl/config_bridge.sv:112` and `:139`, acknowledge handling while the core is in reset | no run holds an access open across the exact cycles where the core reset and the acknowledge meet |
| Uneven clearing of the clk_cfg holding registers by rst_cfg_n (review finding R17) | RTL simulation clears every bit at once; the three-cycle hold and the asynchronous discard are shown only in RTL |
| SRAM contents after a core reset (R16) | specified as undefined and guarded by MEM_LOADED; no simulation reproduces the clock pulse itself |
| Four-state check | Icarus does not yet parse `rtl/fft64.sv` and `rtl/channelizer.sv` |
| scan_en distribution | placement builds a chain of over 20 `buf_1` cells on scan_en; to be rebuilt with the clock tree |
