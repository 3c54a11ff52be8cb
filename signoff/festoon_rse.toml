# ----------------------------------------------------------------------------
# festoon_rse.toml : sign-off configuration of festoon_rse
# ----------------------------------------------------------------------------

include = ["signoff/festoon_rse.limits.toml", "signoff/power_sources.toml"]
name    = "festoon_rse"
design  = "design.json"
patience = 4

# A metal-only change is judged from its own folder (-D layout=...)
[vars]
layout = "build/flow"

[files]
synth = "build/flow/1_2_yosys.v"
odb   = "$layout/final.odb"
gds   = "$layout/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "w"
sdc  = ["constraints/festoon_rse_w.sdc"]

[[mode]]
name = "n"
sdc  = ["constraints/festoon_rse_n.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/festoon_rse_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# ----------------------------------------------------------------------------
# Ports that the locked limits leave open
# ----------------------------------------------------------------------------

[[timing.port]]
name     = ["rt_ready"]
modes    = ["w"]
input_ns = [0.0, 3.7]

[[timing.port]]
name     = ["rt_ready"]
modes    = ["n"]
input_ns = [0.0, 4.4]

[[timing.port]]
name     = ["cand_tready"]
modes    = ["w"]
input_ns = [0.0, 4.1]

[[timing.port]]
name     = ["cand_tready"]
modes    = ["n"]
input_ns = [0.0, 4.9]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["w"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["n"]
input_ns  = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name      = ["scan_in*", "scan_out*", "dfe_*", "rt_*", "cand_*", "cfg_*", "rst_*"]
modes     = ["shift"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name    = ["cand_tdata*", "cand_tvalid", "cand_tlast"]
load_ff = 50

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20

# ----------------------------------------------------------------------------
# Structure and crossings
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_0"]
reason = "lockup latch where chain 0 passes from the clk_cfg tree to the clk_core tree"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after synthesis and stitched after placement"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["w", "n"]
reason = "asynchronous resets, released through a reset synchronizer in each clock domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_bridge.req_toggle", "u_config_bridge.ack_toggle", "u_config_bridge.event_toggle"]
reason = "toggle handshakes and event toggles of the configuration bridge"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_clock_mux.enable_w_sync", "u_clock_mux.enable_n_sync"]
gated_by = ["u_scheduler.mode_select"]
reason   = "glitch-free clock mux, each enable synchronized on the other source clock"

[[crossing]]
scheme = "qualified"
from   = ["u_config_regs.req_addr", "u_config_regs.req_wdata", "u_config_regs.req_write",
          "u_config_bridge.core_rdata"]
reason = "held while the bridge request is open and taken on the synchronized toggle"

# ----------------------------------------------------------------------------
# Reset runs beyond the twelve of design.json
# ----------------------------------------------------------------------------

# The same testbench: resets from random start states, resets swept over
# register transfers with clk_core on clk_n, and configuration resets swept
# over writes to core resources
[[extra_bench]]
top      = "festoon_rse_tb"
files    = ["tb/festoon_rse_tb.sv"]
plusargs = ["+test=reset_random", "+test=reset_sweep", "+test=reset_writes"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The sustained W run gives the activity; the N run matches *workload* too.
# Feed points are in power_sources.toml.
[power]
workload = "test=workload"
