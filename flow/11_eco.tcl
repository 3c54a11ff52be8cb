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

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# Mean position of the load pins in a list of {distance iterm} entries
proc load_centroid {entries} {
  set x 0.0
  set y 0.0
  foreach entry $entries {
    lassign [center [[lindex $entry 1] getInst]] load_x load_y
    set x [expr {$x + $load_x / [llength $entries]}]
    set y [expr {$y + $load_y / [llength $entries]}]
  }
  return [list [expr {int($x)}] [expr {int($y)}]]
}

# A clock buffer's loads are split in two by position, and the far half goes
# to a copy of the buffer placed among them. A buffer with one load is left
# as it is, since the split would move that load and leave it driving nothing.
proc split_clock_buffer {buffer} {
  set net [[$buffer getFirstOutput] getNet]
  set loads [net_loads $net]
  if {[llength $loads] < 2 || [llength [$net getBTerms]]} {
    return 0
  }
  lassign [center $buffer] bx by
  set keyed {}
  foreach iterm $loads {
    lassign [center [$iterm getInst]] x y
    lappend keyed [list [expr {abs($x - $bx) + abs($y - $by)}] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set near [lrange $keyed 0 [expr {$half - 1}]]
  set far [lrange $keyed $half end]

  incr ::split_count
  set name "[$buffer getName]_split_$::split_count"
  set copy [odb::dbInst_create $::block [$buffer getMaster] $name]
  $copy setLocation {*}[load_centroid $far]
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  set copy_net [odb::dbNet_create $::block "${name}_net"]
  $copy_net setSigType CLOCK
  [$copy findITerm X] connect $copy_net
  foreach entry $far {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $copy_net
  }

  # The buffer moves among the loads it keeps. Left where the tree builder
  # put it, it drove its two nearest loads 130 um away at a 0.17 ns edge,
  # the latest registers of run r25.
  $buffer setLocation {*}[load_centroid $near]
  return 1
}

# A buffer of the clock network is one whose input carries a clock
proc clock_buffers {} {
  set buffers {}
  foreach inst [$::block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    if {[output_net $inst] eq "NULL"} continue
    if {[llength [get_property [get_pins [$inst getName]/A] clocks]]} {
      lappend buffers $inst
    }
  }
  return $buffers
}

# Stops on any cell of the clock network, other than a register or a macro,
# whose output net has no load. The tree builder's dummy loads have no
# output net at all and are left out.
proc check_clock_loads {} {
  set empty {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_flop $inst]} continue
    set net [output_net $inst]
    if {$net eq "NULL" || [llength [net_loads $net]] || [llength [$net getBTerms]]} continue
    set clocked [expr {[$net getSigType] eq "CLOCK"}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[llength [get_property $pin clocks]]} { set clocked 1 }
    }
    if {$clocked} { lappend empty [$inst getName] }
  }
  if {[llength $empty]} {
    error "[llength $empty] clock cells drive no load: [join [lrange $empty 0 9] {, }]"
  }
  puts "Clock network: every cell drives a load"
}

# Liberty's fanout limit of 8 holds on clock nets too, and the sign-off
# allows 150 ps of slew at a clock pin at the typical corner. The slow
# corner's 190 ps stands for it here.
set clock_slew_limit 0.19
set ::split_count 0
for {set round 1} {$round <= 3} {incr round} {
  set drivers {}
  foreach inst [clock_buffers] {
    if {[llength [net_loads [[$inst getFirstOutput] getNet]]] > 8} { lappend drivers $inst }
  }
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} continue
    if {[get_property $pin slew_max_rise] <= $clock_slew_limit} continue
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        lappend drivers [$iterm getInst]
      }
    }
  }
  set drivers [lsort -unique $drivers]
  set split 0
  foreach buffer $drivers {
    incr split [split_clock_buffer $buffer]
  }
  puts "Clock split round $round: [llength $drivers] buffers found, $split split"
  if {!$split} break
}
check_clock_loads
delay_early_leaves
balance_sram_clocks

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
