# ----------------------------------------------------------------------------
# festoon_rse_n.sdc : constraints for mode n, narrowband on clk_n
# ----------------------------------------------------------------------------

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# ============================================================================
# Mode
# ============================================================================

# Functional mode: the test muxes pass clk_core and clk_cfg, not scan_clk
set_case_analysis 0 [get_ports test_mode]

# Functional mode: scan flops load D and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# Mux select in N: mode_select holds 1, since it only changes while the core
# is idle, and the switch itself is checked in simulation
set_case_analysis 1 [get_pins u_scheduler/mode_select*/Q]

# OpenSTA carries a clock through a pin held by case analysis, so the gated
# clk_w branch, which stays low once the mux has settled on clk_n, is cut at
# the merge gate
set_disable_timing -from A -to X [get_cells u_clock_mux/u_merge]

# ============================================================================
# Clocks
# ============================================================================

# clk_w
create_clock -name clk_w -period 8.138 [get_ports clk_w]
set_clock_uncertainty -setup 0.245 [get_clocks clk_w]
set_clock_uncertainty -hold  0.050 [get_clocks clk_w]

# clk_n
create_clock -name clk_n -period 9.765 [get_ports clk_n]
set_clock_uncertainty -setup 0.293 [get_clocks clk_n]
set_clock_uncertainty -hold  0.050 [get_clocks clk_n]

# clk_core
# The tree builder stops on a generated clock at the mux output (CTS-0114),
# so clk_core is created once the tree exists. Before that, clk_n reaches the
# core registers through the mux and stands in for it. The generated clock is
# combinational, so its latency never runs through the mux's enable flops.
if {$tree_built} {
  create_generated_clock -name clk_core -combinational \
    -source [get_ports clk_n] [get_pins u_clock_mux/u_merge/X]
  set_clock_uncertainty -setup 0.293 [get_clocks clk_core]
  set_clock_uncertainty -hold  0.050 [get_clocks clk_core]
  set core_clock clk_core
} else {
  set core_clock clk_n
}

# clk_cfg
create_clock -name clk_cfg -period 16.276 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.489 [get_clocks clk_cfg]
set_clock_uncertainty -hold  0.050 [get_clocks clk_cfg]

# ============================================================================
# Environment
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports {cand_tdata[*] cand_tvalid cand_tlast}]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

source /opt/signoff/sdc.tcl

# ============================================================================
# clk_core interfaces
# ============================================================================

set outside [at_mean_arrival $core_clock]

# DFE samples
set dfe_inputs [get_ports {dfe_sample[*] dfe_valid dfe_gain[*] dfe_settle}]
set_input_delay {*}$outside -max 3.9 $dfe_inputs
set_input_delay {*}$outside -min 0.8 $dfe_inputs

# Retune command
set rt_outputs [get_ports {rt_data[*] rt_valid}]
set_output_delay {*}$outside -max 4.4 $rt_outputs
set_output_delay {*}$outside -min 0.0 $rt_outputs
set_input_delay  {*}$outside -max 4.4 [get_ports rt_ready]
set_input_delay  {*}$outside -min 0.0 [get_ports rt_ready]

# Candidate stream
set cand_outputs [get_ports {cand_tdata[*] cand_tvalid cand_tlast}]
set_output_delay {*}$outside -max 4.9 $cand_outputs
set_output_delay {*}$outside -min 0.0 $cand_outputs
set_input_delay  {*}$outside -max 4.9 [get_ports cand_tready]
set_input_delay  {*}$outside -min 0.0 [get_ports cand_tready]

# ============================================================================
# clk_cfg interfaces
# ============================================================================

set outside [at_mean_arrival clk_cfg]

# AXI4-Lite
set cfg_inputs  [get_ports -filter "direction == input"  cfg_*]
set cfg_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay  {*}$outside -max 8.1 $cfg_inputs
set_input_delay  {*}$outside -min 0.0 $cfg_inputs
set_output_delay {*}$outside -max 8.1 $cfg_outputs
set_output_delay {*}$outside -min 0.0 $cfg_outputs

# ============================================================================
# Crossings
# ============================================================================

set n_family [get_clocks [expr {$tree_built ? {clk_n clk_core} : {clk_n}}]]

# clk_cfg is asynchronous to clk_core in N. Only the configuration bridge's
# handshakes cross, with address and data held while a request is open, so
# each direction is bounded to one period of the capturing clock.
set_max_delay 9.765  -ignore_clock_latency -from [get_clocks clk_cfg] -to $n_family
set_max_delay 16.276 -ignore_clock_latency -from $n_family -to [get_clocks clk_cfg]

# Hold is not checked on the bridge crossings bounded above
set_false_path -hold -from [get_clocks clk_cfg] -to $n_family
set_false_path -hold -from $n_family -to [get_clocks clk_cfg]

# clk_w is asynchronous to clk_n. With mode_select held, its one path runs
# from the clk_w enable synchronizer of the clock mux into the clk_n one, and
# is bounded to one clk_n period.
set_max_delay 9.765 -ignore_clock_latency -from [get_clocks clk_w] -to $n_family

# Hold is not checked on the asynchronous crossing bounded above
set_false_path -hold -from [get_clocks clk_w] -to $n_family

# ============================================================================
# Resets
# ============================================================================

# Both resets assert asynchronously and are released through reset_sync, so
# they carry no clocked budget. The bound keeps every synchronizer's
# assertion within one clk_n period of the pin.
set reset_inputs [get_ports {rst_core_n rst_cfg_n}]
set_max_delay 9.765 -ignore_clock_latency -from $reset_inputs

# Hold is not checked on the asynchronous reset inputs bounded above
set_false_path -hold -from $reset_inputs

# ============================================================================
# Test ports
# ============================================================================

# The chains do not shift in N, so scan_in only reaches deselected scan
# inputs and scan_out follows the functional register that ends each chain.
# Both take half the core period, rounded down, against the core clock.
set outside [at_mean_arrival $core_clock]
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max 4.8 $scan_inputs
set_input_delay  {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 4.8 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
