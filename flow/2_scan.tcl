# ----------------------------------------------------------------------------
# 2_scan.tcl : scan flop replacement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 1_synth.odb
set block [ord::get_db_block]

# ============================================================================
# Synthesis buffers
# ============================================================================

# Ties first, so that no tie drives buffers to several loads
set tielo [get_lib_pins */[join $::env(TIELO_CELL_AND_PORT) /]]
set tiehi [get_lib_pins */[join $::env(TIEHI_CELL_AND_PORT) /]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) $tielo
repair_tie_fanout -separation $::env(TIE_SEPARATION) $tiehi

if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# ============================================================================
# Clock mux enable flops
# ============================================================================

# The four enable flops of the glitch-free mux stay plain flops. They are
# found as the flops of u_clock_mux clocked straight from clk_w or clk_n.
proc source_clocked_flops {port} {
  set flops {}
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops [$inst getName]
    }
  }
  return $flops
}

set source_flops [concat [source_clocked_flops clk_w] [source_clocked_flops clk_n]]
set enable_flops [lsearch -all -inline -glob $source_flops u_clock_mux/*]
if {[llength $enable_flops] != 4} {
  error "expected 4 enable flops in u_clock_mux, found [llength $enable_flops]"
}
foreach name $enable_flops {
  [$block findInst $name] setDoNotTouch 1
}

# ============================================================================
# Replacement
# ============================================================================

scan_replace

# scan_replace swaps instances, so the flops are looked up again by name
foreach name $enable_flops {
  [$block findInst $name] setDoNotTouch 0
}

# Every scan flop shifts on scan_en. Chain inputs are stitched after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  set data [$inst findITerm SCD]
  if {$enable eq "NULL" || $data eq "NULL"} {
    if {[is_flop $inst]} {
      incr plain
    }
    continue
  }
  incr scan
  if {[$enable getNet] eq "NULL"} {
    $enable connect $scan_enable
  }
}
if {$plain != 4} {
  error "expected the 4 enable flops to stay plain flops, found $plain"
}

set report [open $flow_out/reports/scan.txt w]
puts $report "Scan flops:        $scan"
puts $report "Plain flops:       $plain"
foreach name $enable_flops {
  puts $report "  $name"
}
puts $report "Scan flops clocked from clk_w or clk_n, left out of the chains:"
foreach name $source_flops {
  if {$name ni $enable_flops} {
    puts $report "  $name ([[[$block findInst $name] getMaster] getName])"
  }
}
close $report

save_stage 2_scan
