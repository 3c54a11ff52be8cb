# ----------------------------------------------------------------------------
# 11_eco.tcl : repair on extracted parasitics of the routed block
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] extract.tcl]
source [file join [file dirname [info script]] touchup.tcl]

# The mode-by-mode hold repair of 8_repair.tcl serves here too
set hold_procedures_only 1
source [file join [file dirname [info script]] 8_repair.tcl]
set eco_script [file normalize [info script]]
set steps $flow_out/11_eco_steps

# ============================================================================
# Reroute
# ============================================================================

# The block is routed again in a session of its own, from the database that
# the last hold repair wrote
proc reroute {odb} {
  global flow_out
  load_stage 11_eco_steps/[file tail $odb] $::hold_corners
  set block [ord::get_db_block]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layer_adjustments
  foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_dont_use $::env(DONT_USE_CELLS)
  check_placement -verbose

  # Every signal wire and guide is cleared and the block is routed again.
  # After a reload, incremental global routing ran for over half an hour here
  # without an end, and a plain global route did nothing while the old guides
  # stayed.
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    $net clearGuides
  }

  pin_access
  global_route -congestion_report_file $flow_out/reports/congestion_eco.rpt \
    -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -verbose

  # The repairs before saw wires that are now gone, and the hold cells they
  # added drive some long nets to SRAM inputs with a slow edge (run r17:
  # 1.37 ns at A_DIN after the reroute, against 0.6). Slew and capacitance
  # are repaired again on the new global routes, with a margin for the step
  # to detailed routes, before any wire is drawn.
  set ::clock_tree_built 1
  read_mode_sdc w
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  set_placement_padding -global -left 1 -right 1
  global_route -start_incremental
  # The SRAM inputs' limit (0.595 ns) is the one that binds. With the fitted
  # capacitance (flow/rc.tcl), one net in a hundred over 400 um still
  # extracts 1.46 times its estimate (run r24), so the margins are 40% on
  # slew and 35% on capacitance.
  repair_design -slew_margin 40 -cap_margin 35
  # A sharper edge at an SRAM input raises the macro's hold time (run r19:
  # 0.61 to 0.96 ns at A_DIN once a slew buffer went in), so hold in mode w
  # is repaired again after the slew repair, on the same global routes
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 2
  detailed_placement
  global_route -end_incremental -congestion_report_file $flow_out/reports/congestion_eco_design.rpt
  report_check_types -max_slew -max_capacitance -max_fanout

  repair_antennas -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
  check_placement -verbose

  filler_placement $::env(ROUTE_FILL_CELLS)
  global_connect
  check_placement -verbose

  route_with_antenna_rounds eco

  if {$::env(ECO_TOUCHUP)} {
    touch_up $::hold_corners
  }

  global_connect
  check_supply_pins
  if {![design_is_routed]} {
    error "the design has unrouted nets"
  }

  save_stage 11_eco
}

if {[info exists ::env(REPAIR_ROLE)]} {
  reroute $::env(REPAIR_IN)
  exit
}

# ============================================================================
# Routed block
# ============================================================================

load_stage 10_route.odb $hold_corners
set block [ord::get_db_block]
rename_nets_apart
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layer_adjustments
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $::env(DONT_USE_CELLS)

# ============================================================================
# Parasitics
# ============================================================================

# The extraction rules hold nominal RC. Maximum and minimum RC take their
# capacitance 12% up and down, as the sign-off's extraction does.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $flow_out/eco_slow.spef
adjust_rc -res_factor 1.0 -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $flow_out/eco_fast.spef
set spef [list $flow_out/eco_slow.spef $flow_out/eco_fast.spef]
foreach corner $hold_corners file $spef {
  read_spef -corner $corner $file
}

# ============================================================================
# Constraints
# ============================================================================

# Mode w with the test nets free, as for the repairs after the tree. Hold in
# every mode, the reset removal checks of shift among them, is repaired
# further down, one mode a session.
set ::clock_tree_built 1
read_mode_sdc w
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

remove_fillers

# ============================================================================
# Clock nets
# ============================================================================

# Fanout and slew splits and late SRAM clocks, on the routed block's wires.
# The touch-up runs the same step again on the ECO's own wires.
clock_step eco

# ============================================================================
# Design and setup
# ============================================================================

# Margins are small, because the parasitics are now extracted
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

file delete -force $steps
file mkdir $steps
write_db $steps/setup.odb

# ============================================================================
# Hold in every mode
# ============================================================================

# The hold margin is that of 8_repair. The block is routed again afterwards,
# so it also covers the change from these wires to the new ones.
set repaired [repair_hold_in_modes 11_eco $steps/setup.odb $spef]
run_session route w $hold_corners $repaired "" route {} $eco_script
