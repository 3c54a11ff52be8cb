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
# whose router holds the wires it drew. The clock step of the ECO runs here
# again, so that its splits and SRAM buffers are judged on the wires that
# sign-off reads, and every extraction is made in a session of its own on a
# saved copy, which keeps the router's patches in this one.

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
  extract_apart $tag $corners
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
proc balance_sram_clocks {tag} {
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
  set handle [open $::flow_out/reports/sram_clocks_$tag.txt w]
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

# ============================================================================
# Clock step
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
  set name "[$buffer getName]_${::split_tag}_split_$::split_count"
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

set ::split_count 0
# Liberty's fanout limit of 8 holds on clock nets too, and the sign-off
# allows 150 ps of slew at a clock pin at the typical corner. The slow
# corner's 190 ps stands for it here.
proc clock_step {tag} {
  set ::split_tag $tag
  set clock_slew_limit 0.19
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
  balance_sram_clocks $tag
}

proc touch_up {corners} {
  set block [ord::get_db_block]
  set ::block $block
  rename_nets_apart
  file delete -force $::flow_out/reports/touchup.txt
  touchup_extract touchup $corners
  touchup_state before

  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental

  # The clock step reads the wires that sign-off reads
  clock_step touchup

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

  # Only the cells that move get a free site each side, because some
  # neighbours in the routed block stand closer and the placer's own check
  # then fails on them (DPL-0033)
  set_placement_padding -global -left 0 -right 0
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] ||
        [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus PLACED
      dpl::set_padding_inst $inst 1 1
      incr added
    }
  }
  puts "Touch-up: $added new, resized or moved cells"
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
  write_clock_sinks $::flow_out/reports/eco_clock_sinks.txt
}

# Late and early arrival and slew at every clk_core sink, in the clock
# check's format, from the parasitics last read
proc write_clock_sinks {file} {
  set_case_analysis 0 [get_ports test_mode]
  set handle [open $file w]
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */A_CLK]] {
    if {![get_property $pin is_register_clock]} continue
    if {[lsearch [lmap clock [get_property $pin clocks] { get_name $clock }] clk_core] < 0} continue
    puts $handle [format "sink %s clk_core %.4f %.4f %.4f" [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_property $pin slew_max_rise]]
  }
  close $handle
  unset_case_analysis [get_ports test_mode]
}
