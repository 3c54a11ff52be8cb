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
# the fill cells out of the way while they are legalized. A net that the
# diodes leave in violation is split by a buffer (split_antenna_nets), and
# the stage stops if one is still left. Reports are named after the tag:
# TAG_drc.rpt, antennas_TAG_N.txt, antennas_TAG_split_N.txt, antennas_TAG.txt.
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
  for {set round 1} {$round <= $::env(ANTENNA_SPLIT_ROUNDS)} {incr round} {
    set report $::flow_out/reports/antennas_${tag}_split_$round.txt
    if {![check_antennas -report_file $report]} break
    split_antenna_nets $report
    detailed_route \
      -output_drc $::flow_out/reports/${tag}_drc_split_$round.rpt \
      -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
      -verbose 1
  }
  if {[check_antennas -report_file $::flow_out/reports/antennas_$tag.txt]} {
    error "antenna violations remain after the diode and split rounds\
      (see $::flow_out/reports/antennas_$tag.txt)"
  }
}

# Pairs {net pin} of a check_antennas report, one for each pin it lists.
# Stops on a report with a net and no pin, or a pin that names no pin of
# its net.
proc antenna_report_pins {report} {
  set block [ord::get_db_block]
  set pairs {}
  set net NULL
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {^Net: (\S+)\s*$} $line -> name]} {
      if {$net ne "NULL" && !$pins} {
        error "$report: net [$net getName] has no pin"
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "$report: no net $name" }
      set pins 0
    } elseif {[regexp {^\s+Pin:\s+(\S+)\s+\(} $line -> name]} {
      if {$net eq "NULL"} { error "$report: pin $name before any net" }
      set found NULL
      foreach iterm [$net getITerms] {
        set iterm_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {$iterm_name eq $name || [string map {\\ {}} $iterm_name] eq [string map {\\ {}} $name]} {
          set found $iterm
        }
      }
      if {$found eq "NULL"} { error "$report: $name is no pin of [$net getName]" }
      lappend pairs [list $net $found]
      incr pins
    }
  }
  close $handle
  if {$net ne "NULL" && !$pins} { error "$report: net [$net getName] has no pin" }
  if {![llength $pairs]} { error "$report: no violating pin read" }
  return $pairs
}

# The diodes that repair_antennas adds after detailed routing stand beside
# the violating gate, but the router may join them to the net above the
# violating layer, and then they protect nothing on it (run r27:
# u_channelizer/_00186_, 311.52 against 200 on Metal2 after three rounds,
# its diodes joined through short Metal3 hops). Such a pin gets a buffer
# placed halfway between it and the net's driver: the gate then collects
# at most about half of the run, at a larger gate area (sg13g2_buf_4's
# input has 0.31 um2 against 0.23 at a scan flop's D), and the buffer's
# output diffusion protects the other half. Only the new buffer is placed;
# every other cell is locked while it is legalized, and only the split
# nets lose their wires and get new global routes.
proc split_antenna_nets {report} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ANTENNA_SPLIT_BUFFER)]
  if {$master eq "NULL"} { error "no master $::env(ANTENNA_SPLIT_BUFFER)" }
  set pairs [antenna_report_pins $report]
  set dbu [$block getDbUnitsPerMicron]
  remove_fillers
  set changed {}
  set buffers {}
  foreach pair $pairs {
    lassign $pair net sink
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne "NULL"} {
      lassign [$driver getAvgXY] ok dx dy
    } else {
      set bterms [$net getBTerms]
      if {![llength $bterms]} { error "net [$net getName] has no driver" }
      lassign [[lindex $bterms 0] getFirstPinLocation] ok dx dy
    }
    lassign [$sink getAvgXY] ok sx sy
    incr ::antenna_splits
    set name "antenna_split_$::antenna_splits"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {($dx + $sx) / 2}] [expr {($dy + $sy) / 2}]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    set new_net [odb::dbNet_create $block "${name}_net"]
    $sink disconnect
    $sink connect $new_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $new_net
    puts "Antenna split: [$net getName] at [[$sink getInst] getName]/[[$sink getMTerm] getName]\
      by $name at [expr {($dx + $sx) / 2.0 / $dbu}] [expr {($dy + $sy) / 2.0 / $dbu}] um"
    lappend changed $net $new_net
  }
  set held {}
  foreach inst [$block getInsts] {
    if {$inst in $buffers} continue
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  global_connect
  foreach net [lsort -unique $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  # A plain global route gives the new nets guides and keeps the others'
  # (incremental global routing starts only where every net has guides)
  global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS)
  filler_placement $::env(ROUTE_FILL_CELLS)
  global_connect
  check_placement -verbose
}
set ::antenna_splits 0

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
