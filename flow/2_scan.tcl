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
# Plain flops
# ============================================================================

# The glitch-free mux's four enable flops and the four flops of its reset
# synchronizers on clk_w and clk_n stay plain flops, out of the chains. They
# are exactly the flops clocked straight from the clk_w and clk_n ports.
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

set plain_flops [lsort [concat [source_clocked_flops clk_w] [source_clocked_flops clk_n]]]
set plain_groups {
  u_clock_mux/enable_w_*   2
  u_clock_mux/enable_n_*   2
  u_reset_sync_w/stage*    2
  u_reset_sync_n/stage*    2
}
set grouped 0
foreach {pattern count} $plain_groups {
  set found [llength [lsearch -all -glob $plain_flops $pattern]]
  if {$found != $count} {
    error "expected $count flops $pattern on clk_w or clk_n, found $found"
  }
  incr grouped $found
}
if {$grouped != [llength $plain_flops]} {
  error "flops clocked from clk_w or clk_n outside the clock mux and its reset synchronizers: $plain_flops"
}
foreach name $plain_flops {
  [$block findInst $name] setDoNotTouch 1
}

# ============================================================================
# Replacement
# ============================================================================

scan_replace

# scan_replace swaps instances, so the flops are looked up again by name
foreach name $plain_flops {
  [$block findInst $name] setDoNotTouch 0
}

# Every scan flop shifts on scan_en. Chain inputs are stitched after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set plain {}
set scan 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  set data [$inst findITerm SCD]
  if {$enable eq "NULL" || $data eq "NULL"} {
    if {[is_flop $inst]} {
      lappend plain [$inst getName]
    }
    continue
  }
  incr scan
  if {[$enable getNet] eq "NULL"} {
    $enable connect $scan_enable
  }
}
if {[lsort $plain] ne $plain_flops} {
  error "plain flops after replacement are [lsort $plain], not $plain_flops"
}

set report [open $flow_out/reports/scan.txt w]
puts $report "Scan flops:   $scan"
puts $report "Plain flops:  [llength $plain_flops] (allowed: clock mux enables and their reset synchronizers)"
foreach name $plain_flops {
  puts $report [format "  %-40s %s" $name [[[$block findInst $name] getMaster] getName]]
}
close $report

save_stage 2_scan
