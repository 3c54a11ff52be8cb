# ----------------------------------------------------------------------------
# common.tcl : shared loading and checks of the flow stages
# ----------------------------------------------------------------------------

set flow_out $::env(FLOW_OUT)
set project  [file normalize [file join [file dirname [info script]] ..]]
file mkdir $flow_out/reports
source [file join [file dirname [info script]] rc.tcl]

# ============================================================================
# Loading and saving
# ============================================================================

proc load_stage {odb {corners slow}} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::flow_out/$odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_fitted_rc $corners
}

proc save_stage {name} {
  write_db $::flow_out/$name.odb
  puts "Saved $::flow_out/$name.odb"
}

# Verilog and SPEF keep cells and nets in one name space. The tree stage
# names its trunk, H-tree and delay nets after their driving buffers, and
# OpenSTA then reads a SPEF node "net:7" of such a net as pin 7 of the cell:
# the node is dropped with STA-1652 and the net loses its wire (run r19: the
# ECO saw 65 fF on H-tree nets that carry 264 fF). Each such net takes a
# suffix before any parasitics are written.
proc rename_nets_apart {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
      incr renamed
    }
  }
  puts "Nets renamed apart from cells: $renamed"
  return $renamed
}

# ============================================================================
# Detailed routing
# ============================================================================

# Detailed route, then antenna repair while the checker still finds a
# violation: each repair reruns the router's early passes. The diodes need
# the fill cells out of the way while they are legalized. Reports are named
# after the tag: TAG_drc.rpt, antennas_TAG_N.txt, antennas_TAG.txt.
proc route_with_antenna_rounds {tag args} {
  detailed_route \
    -output_drc $::flow_out/reports/${tag}_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -verbose 1 {*}$args
  for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
    if {![check_antennas -report_file $::flow_out/reports/antennas_${tag}_$round.txt]} break
    remove_fillers
    repair_antennas
    detailed_placement
    filler_placement $::env(ROUTE_FILL_CELLS)
    global_connect
    check_placement -verbose
    detailed_route \
      -output_drc $::flow_out/reports/${tag}_drc_$round.rpt \
      -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
      -verbose 1
  }
  check_antennas -report_file $::flow_out/reports/antennas_$tag.txt
}

# ============================================================================
# Constraints
# ============================================================================

# Reads one mode's SDC and stops on any name in it that matches nothing.
# OpenSTA only warns about those, so its messages are collected and counted.
proc read_mode_sdc {mode} {
  set sdc $::project/constraints/festoon_rse_$mode.sdc
  set log $::flow_out/reports/sdc_$mode.log
  sta::redirect_file_begin $log
  set failed [catch {read_sdc $sdc} message]
  sta::redirect_file_end
  if {$failed} {
    error "reading $sdc failed: $message"
  }
  set text [read [set handle [open $log]]]
  close $handle
  set misses [regexp -all -line {^.*(not found|matches nothing|No such).*$} $text]
  if {$misses} {
    puts $text
    error "$sdc: $misses names match nothing (see $log)"
  }
}

# Inputs that may go without an input delay in each mode: clock pins whose
# clock the mode does not define, and inputs covered by a bound or exception
array set idle_inputs {
  w     {scan_clk rst_core_n rst_cfg_n}
  n     {scan_clk rst_core_n rst_cfg_n}
  shift {clk_cfg}
}

# Stops on an unconstrained endpoint, a register without a clock or with two,
# a loop, a generated clock without a path, or an input without a delay that
# the mode does not expect.
proc check_constraints {mode} {
  set report $::flow_out/reports/check_setup_$mode.txt
  sta::redirect_file_begin $report
  check_setup -verbose
  sta::redirect_file_end
  set text [read [set handle [open $report]]]
  close $handle
  set problems {}
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> message]} {
      set section [expr {[regexp {input ports? missing set_input_delay} $message] ? "inputs" : "other"}]
      if {$section eq "other"} {
        lappend problems $message
      }
      continue
    }
    if {$section eq "inputs" && [regexp {^\s+(\S+)} $line -> port]} {
      set expected 0
      foreach pattern $::idle_inputs($mode) {
        if {[string match $pattern $port]} { set expected 1 }
      }
      if {!$expected} {
        lappend problems "input $port has no input delay"
      }
    }
  }
  if {[llength $problems]} {
    error "mode $mode: [join $problems {; }] (see $report)"
  }
}

# ============================================================================
# Routing
# ============================================================================

# Global-route capacity by layer, kept low on Metal2 and Metal3 where the
# cells' pins crowd the tracks. Set before placement and again before routing.
proc set_routing_layer_adjustments {} {
  set_global_routing_layer_adjustment Metal1 0.80
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.50
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
}

# ============================================================================
# Netlist queries
# ============================================================================

# A kit flop has CLK and Q; the clock gates drive GCLK instead
proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"}]
}

# ============================================================================
# Supplies
# ============================================================================

# Every supply pin of every instance must sit on VDD or VSS
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $want} {
        incr open
        if {$open <= 10} {
          puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    error "$open supply pins are not on VDD or VSS"
  }
}

# ============================================================================
# Repair clean-up
# ============================================================================

# repair_timing can leave strings of rebuffer cells, each with one load, on a
# path that it then fails on. Every buffer of a string of three or more is
# removed by name; an empty list would make remove_buffers strip them all.
proc remove_buffer_chains {{shortest 3}} {
  set single {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [lindex [split [$inst getName] /] end]]} continue
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    dict set single $inst 1
  }
  set next [dict create]
  set has_previous [dict create]
  dict for {inst _} $single {
    set net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0 && [dict exists $single [lindex $loads 0]]} {
      dict set next $inst [lindex $loads 0]
      dict set has_previous [lindex $loads 0] 1
    }
  }
  set names {}
  set chains 0
  dict for {inst _} $single {
    if {[dict exists $has_previous $inst] || ![dict exists $next $inst]} continue
    set chain [list $inst]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] < $shortest} continue
    incr chains
    foreach cell $chain {
      lappend names [$cell getName]
    }
  }
  puts "Buffer strings of $shortest or more: $chains, [llength $names] buffers"
  if {[llength $names]} {
    remove_buffers {*}[get_cells $names]
  }
  return [llength $names]
}
