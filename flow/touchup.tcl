# ----------------------------------------------------------------------------
# touchup.tcl : last repairs on the ECO's own wires, in the routing session
# ----------------------------------------------------------------------------

# The ECO routes the whole block again after its repairs, and what the new
# wires break is small but real (run r19): a slew repair on the new global
# routes sharpened the edges at coefficient SRAM inputs, whose hold time grows
# with a sharp edge (0.61 to 0.96 ns), so that hold into A_DIN missed by
# 0.24 ns; clock-gate enables missed setup by 0.26 ns; seven SRAM inputs
# missed the slew limit by up to 47 ps. These are repaired on the routed
# block, with parasitics extracted as sign-off extracts them, and the
# detailed router, still holding the routed block, routes what changed.
#
# This runs in the session that routed the block. A routed database read
# back into a new session did not route again here: the router stopped on
# its own wires at off-grid SRAM pins and ports (DRT-1010, a non-orthogonal
# wire); with those nets cleared it read the remaining wires with 490,000
# violations (shorts and minimum area), so the touch-up stays in the session
# whose router holds the wires it drew.

proc touchup_state {label} {
  set handle [open $::flow_out/reports/touchup.txt a]
  puts $handle [format "%-9s setup %7.3f ns  hold %7.3f ns  (slow and fast corners, mode w, test nets free)" \
    $label [sta::worst_slack -max] [sta::worst_slack -min]]
  close $handle
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout
}

# The resizer takes its parasitics from the source last named. The routing
# session estimated them from the global routes, and repair_design went on
# re-estimating every net from those routes over the extracted values: in
# run r20 it left six SRAM inputs over the slew limit (up to 0.707 ns) that
# the extraction shows. With the source set to the detailed routes, the
# repairs read the extraction and estimate only the nets they change.
proc touchup_extract {tag corners} {
  foreach corner $corners {
    extract_as_signoff $corner $::flow_out/${tag}_$corner.spef
  }
  foreach corner $corners {
    read_spef -corner $corner $::flow_out/${tag}_$corner.spef
  }
  est::set_parasitics_src detailed_routing
}

# A clock buffer (CTS_ROOT_BUF) named TAG at X Y, between a clock pin and
# its net. Returns the buffer and its output net.
proc buffer_clock_pin {iterm tag x y} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUF)] $tag]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block ${tag}_net]
  $new_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $new_net
  $iterm disconnect
  $iterm connect $new_net
  return [list $buffer $new_net]
}

# An SRAM clock pin that arrives before every register clock pin of clk_core
# sets the tree's skew (run r20: both map SRAMs at 1.866 ns, the earliest
# register at 1.919 ns, skew 0.601 ns against 0.6). Sizing the pin's own
# buffer down moved it by 8 to 13 ps only (buf_16 to buf_2, trial on r20),
# so such a pin gets one more buffer beside it, up to two, until it arrives
# no earlier than that register. A buffer that would take the pin's edge
# past 0.19 ns at the slow corner (the stand-in for 150 ps at the typical
# corner, as in the ECO's clock splits) is taken out again. The repairs
# that follow see the later SRAM clock. The ECO calls this on the routed
# block's extraction, ahead of its repairs.
proc balance_sram_clocks {} {
  set block [ord::get_db_block]
  set_case_analysis 0 [get_ports test_mode]
  set earliest 1e30
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} continue
    if {[lsearch [lmap clock [get_property $pin clocks] { get_name $clock }] clk_core] < 0} continue
    set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
  }
  if {$earliest >= 1e30} {
    error "balance_sram_clocks: no register clocked by clk_core"
  }
  set handle [open $::flow_out/reports/sram_clocks.txt w]
  puts $handle [format "earliest register clock pin of clk_core: %.3f ns" $earliest]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set pin [get_pins $name/A_CLK]
    set before [get_property $pin arrival_max_rise]
    set added {}
    while {[get_property $pin arrival_max_rise] < $earliest && [llength $added] < 2} {
      set tag clk_sram_late_[string map {/ _} $name]_[llength $added]
      set iterm [$inst findITerm A_CLK]
      set net [$iterm getNet]
      set box [$iterm getBBox]
      lassign [buffer_clock_pin $iterm $tag [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - 10000}]] \
        buffer new_net
      if {[get_property $pin slew_max_rise] > 0.19} {
        $iterm disconnect
        $iterm connect $net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $new_net
        break
      }
      lappend added $tag
    }
    puts $handle [format "%-40s A_CLK %.3f -> %.3f ns, buffers added: %s" $name $before \
      [get_property $pin arrival_max_rise] [expr {[llength $added] ? [join $added] : "none"}]]
  }
  close $handle
  unset_case_analysis [get_ports test_mode]
}

# A few small leaf trees near the clock entry reach their registers well
# ahead of the rest (run r25: two registers of the configuration bridge at
# 1.974 ns, the first percentile at 2.101 ns, skew 0.625 ns against 0.6).
# A leaf buffer whose every register arrives more than 20 ps before that
# percentile gets one more buffer in front of it, once. The repairs that
# follow see the later clock.
proc delay_early_leaves {} {
  set block [ord::get_db_block]
  set_case_analysis 0 [get_ports test_mode]
  set arrivals {}
  set arrival_at [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} continue
    if {[lsearch [lmap clock [get_property $pin clocks] { get_name $clock }] clk_core] < 0} continue
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    dict set arrival_at [[sta::sta_to_db_pin $pin] getId] $arrival
  }
  if {[llength $arrivals] < 100} {
    error "delay_early_leaves: [llength $arrivals] registers clocked by clk_core"
  }
  set arrivals [lsort -real $arrivals]
  set floor [expr {[lindex $arrivals [expr {[llength $arrivals] / 100}]] - 0.02}]
  set handle [open $::flow_out/reports/early_leaves.txt w]
  puts $handle [format "registers of clk_core: %d, first percentile less 20 ps: %.3f ns" [llength $arrivals] $floor]

  set early {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    set latest ""
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {![dict exists $arrival_at [$iterm getId]]} { set latest ""; break }
      set arrival [dict get $arrival_at [$iterm getId]]
      if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
    if {$latest ne "" && $latest < $floor} {
      lappend early [list $inst $latest]
    }
  }

  foreach entry $early {
    lassign $entry leaf latest
    set tag clk_early_[string map {/ _ \\ _ [ _ ] _} [$leaf getName]]
    set box [$leaf getBBox]
    buffer_clock_pin [$leaf findITerm A] $tag [$box xMin] [$box yMin]
    puts $handle [format "%-60s latest register %.3f ns, buffer %s" [$leaf getName] $latest $tag]
  }
  puts $handle "leaf buffers delayed: [llength $early]"
  close $handle
  puts "Early clock leaves: [llength $early] delayed"
  unset_case_analysis [get_ports test_mode]
}

proc touch_up {corners} {
  set block [ord::get_db_block]
  rename_nets_apart
  file delete -force $::flow_out/reports/touchup.txt
  touchup_extract touchup $corners
  touchup_state before

  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [[$inst getMaster] getName]
  }

  remove_fillers
  global_route -start_incremental

  # Unchanged cells stay where they are; only new and resized cells move
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  # The new nets are timed on a placement estimate until they are routed.
  # A buf_1 chosen on that estimate drove 390 um to an SRAM input at a
  # 0.93 ns edge once routed (trial on r19's block), so the smallest buffer
  # is left out here and the slew margin is that of the reroute's repair.
  set_dont_use [concat $::env(DONT_USE_CELLS) sg13g2_buf_1]
  repair_design -slew_margin 25 -cap_margin 20
  repair_timing -setup -setup_margin 0.03 -skip_last_gasp
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 2

  set_placement_padding -global -left 1 -right 1
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] ||
        [dict get $cells_before $name] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
      incr added
    }
  }
  puts "Touch-up: $added new or resized cells"
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  set_dont_use $::env(DONT_USE_CELLS)
  touchup_state repaired

  global_route -end_incremental -congestion_report_file $::flow_out/reports/congestion_touchup.rpt
  filler_placement $::env(ROUTE_FILL_CELLS)
  global_connect
  route_with_antenna_rounds touchup

  # The new wires extracted once more, for the record. With the global
  # routes as the source this figure read far worse than a new session's
  # timing of the saved block (run r20: setup -0.563 ns here, +0.072 ns at
  # sign-off); sign-off and the clock check judge the saved block.
  touchup_extract touchup_routed $corners
  touchup_state routed
}
