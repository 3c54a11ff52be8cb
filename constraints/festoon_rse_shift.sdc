# ----------------------------------------------------------------------------
# festoon_rse_shift.sdc : constraints for mode shift, scan chains on scan_clk
# ----------------------------------------------------------------------------

# ============================================================================
# Mode
# ============================================================================

# Test mode: the test muxes pass scan_clk to the core and configuration trees
set_case_analysis 1 [get_ports test_mode]

# Shift: every scan flop loads its chain input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# OpenSTA carries a clock through a pin held by case analysis, so the branch
# from the glitch-free mux, which the test mux deselects, is cut there
set_disable_timing -from A0 -to X [get_cells u_clock_mux/u_test_core]

# ============================================================================
# Clocks
# ============================================================================

# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

# clk_w and clk_n keep running the clock mux's enable flops, which stay out of
# the chains
create_clock -name clk_w -period 8.138 [get_ports clk_w]
set_clock_uncertainty -setup 0.245 [get_clocks clk_w]
set_clock_uncertainty -hold  0.050 [get_clocks clk_w]

create_clock -name clk_n -period 9.765 [get_ports clk_n]
set_clock_uncertainty -setup 0.293 [get_clocks clk_n]
set_clock_uncertainty -hold  0.050 [get_clocks clk_n]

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
# scan_clk interfaces
# ============================================================================

set outside [at_mean_arrival scan_clk]
set tester 8.0

# Scan chains
set_input_delay  {*}$outside -max $tester [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0     [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $tester [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0     [get_ports {scan_out[*]}]

# Functional pins and resets, held or strobed by the tester on scan_clk
set held_inputs [get_ports {dfe_* rt_ready cand_tready cfg_* rst_*} -filter "direction == input"]
set strobed_outputs [get_ports {rt_* cand_* cfg_*} -filter "direction == output"]
set_input_delay  {*}$outside -max $tester $held_inputs
set_input_delay  {*}$outside -min 0.0     $held_inputs
set_output_delay {*}$outside -max $tester $strobed_outputs
set_output_delay {*}$outside -min 0.0     $strobed_outputs

# ============================================================================
# Crossings
# ============================================================================

# mode_select shifts on scan_clk and feeds both enable synchronizers of the
# clock mux, which are asynchronous to it. Each path is bounded to one period
# of the capturing clock.
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_w]
set_max_delay 9.765 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_n]

# rst_core_n also reaches the reset synchronizers of the clock mux, which run
# on clk_w and clk_n. That path is asynchronous too and is bounded to the
# tester's delay plus one clk_w period.
set_max_delay [expr {$tester + 8.138}] -ignore_clock_latency \
  -from [get_ports rst_core_n] -to [get_clocks {clk_w clk_n}]

# Hold is not checked on the synchronizer inputs bounded above
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {clk_w clk_n}]

# clk_w and clk_n are asynchronous. Their only paths run between the clock
# mux's two enable synchronizers, so each direction is bounded to one period
# of the capturing clock.
set_max_delay 9.765 -ignore_clock_latency -from [get_clocks clk_w] -to [get_clocks clk_n]
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks clk_n] -to [get_clocks clk_w]

# Hold is not checked on the asynchronous crossings bounded above
set_false_path -hold -from [get_clocks clk_w] -to [get_clocks clk_n]
set_false_path -hold -from [get_clocks clk_n] -to [get_clocks clk_w]
