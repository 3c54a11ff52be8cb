# ----------------------------------------------------------------------------
# spares.tcl : spare cells for metal-only changes
# ----------------------------------------------------------------------------

namespace eval spares {
  # Cells of one group: short name, master, count
  variable mix {
    inv    sg13g2_inv_1      4
    nand2  sg13g2_nand2_1    3
    nor2   sg13g2_nor2_1     3
    a21oi  sg13g2_a21oi_1    2
    mux2   sg13g2_mux2_1     1
    xor2   sg13g2_xor2_1     1
    buf2   sg13g2_buf_2      1
    buf8   sg13g2_buf_8      1
    sdfrbp sg13g2_sdfrbpq_1  3
    slgcp  sg13g2_slgcp_1    1
  }

  variable tie_fanout 8
  variable cluster_width 48.0
  variable cluster_rows 4
  variable report_name spare_cells.txt
}

# ============================================================================
# Netlist hooks
# ============================================================================

# The net behind an input port's own buffer, or the port's net if it has none
proc spares::port_net {name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $name] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

proc spares::driven_net {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "spares: no instance $inst_name"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "spares: $inst_name/$pin drives no net"
  }
  return $net
}

# ============================================================================
# Group sites
# ============================================================================

# Leaf regions of the clock H-tree, made by halving the core across its
# longer side once for each level
proc spares::regions {levels} {
  set core [[ord::get_db_block] getCoreArea]
  set regions [list [list [$core xMin] [$core yMin] [expr {[$core xMax] + 1}] [expr {[$core yMax] + 1}]]]
  for {set level 1} {$level <= $levels} {incr level} {
    set next {}
    foreach box $regions {
      lassign $box left bottom right top
      if {$right - $left >= $top - $bottom} {
        set middle [expr {($left + $right) / 2}]
        lappend next [list $left $bottom $middle $top] [list $middle $bottom $right $top]
      } else {
        set middle [expr {($bottom + $top) / 2}]
        lappend next [list $left $bottom $right $middle] [list $left $middle $right $top]
      }
    }
    set regions $next
  }
  return $regions
}

# Free stretches of each row, less every blockage and macro halo
proc spares::row_spans {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set keep_out {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set halo [expr {round($::env(HALO_PIN_EDGE) * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach area $keep_out {
      lassign $area left bottom right top
      if {$top <= $y || $bottom >= [$box yMax]} continue
      set cut {}
      foreach piece $pieces {
        lassign $piece low high
        if {$right <= $low || $left >= $high} {
          lappend cut $piece
          continue
        }
        if {$left > $low} { lappend cut [list $low $left] }
        if {$right < $high} { lappend cut [list $right $high] }
      }
      set pieces $cut
    }
    foreach piece $pieces {
      lappend spans [list $y {*}$piece]
    }
  }
  return $spans
}

# Lower left corner of the free block of rows nearest the region's centre,
# or nothing where the region has no such block
proc spares::site {region spans width rows row_height} {
  lassign $region left bottom right top
  set centre_x [expr {($left + $right) / 2.0}]
  set centre_y [expr {($bottom + $top) / 2.0}]
  set by_row [dict create]
  foreach span $spans {
    dict lappend by_row [lindex $span 0] [lrange $span 1 2]
  }
  set best ""
  set best_distance Inf
  foreach span $spans {
    lassign $span y low high
    if {$y < $bottom || $y + $rows * $row_height > $top} continue
    set low [expr {max($low, $left)}]
    set high [expr {min($high, $right)}]
    if {$high - $low < $width} continue
    set x [expr {min(max($centre_x - $width / 2.0, $low), $high - $width)}]
    set fits 1
    for {set row 1} {$row < $rows} {incr row} {
      set found 0
      if {[dict exists $by_row [expr {$y + $row * $row_height}]]} {
        foreach piece [dict get $by_row [expr {$y + $row * $row_height}]] {
          lassign $piece start end
          if {$start <= $x && $x + $width <= $end} { set found 1 }
        }
      }
      if {!$found} {
        set fits 0
        break
      }
    }
    if {!$fits} continue
    set distance [expr {abs($x + $width / 2.0 - $centre_x) + abs($y + $rows * $row_height / 2.0 - $centre_y)}]
    if {$distance < $best_distance} {
      set best [list [expr {round($x)}] $y]
      set best_distance $distance
    }
  }
  return $best
}

# ============================================================================
# Cells of a group
# ============================================================================

# Cells are laid out row by row from the site, and the legaliser settles them
proc spares::put {inst cursor_name} {
  upvar $cursor_name cursor
  dict with cursor {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $limit} {
      set x $start
      set y [expr {$y + $row_height}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + $width}]
  }
}

proc spares::make {group short master index cursor_name} {
  upvar $cursor_name cursor
  set name spare_${group}_${short}_$index
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "spares: cannot create $name ($master)"
  }
  put $inst cursor
  return $inst
}

proc spares::power {inst} {
  set block [ord::get_db_block]
  foreach iterm [$inst getITerms] {
    switch -- [[$iterm getMTerm] getSigType] {
      POWER { $iterm connect [$block findNet VDD] }
      GROUND { $iterm connect [$block findNet VSS] }
    }
  }
}

# Tie cells, each with at most tie_fanout loads
proc spares::tie {group level iterms cursor_name} {
  variable tie_fanout
  upvar $cursor_name cursor
  set block [ord::get_db_block]
  set master [expr {$level ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set pin [expr {$level ? "L_HI" : "L_LO"}]
  set short [expr {$level ? "tiehi" : "tielo"}]
  set cells {}
  for {set first 0} {$first < [llength $iterms]} {incr first $tie_fanout} {
    set index [llength $cells]
    set cell [make $group $short $master $index cursor]
    set net [odb::dbNet_create $block spare_${group}_${short}_${index}_net]
    [$cell findITerm $pin] connect $net
    foreach iterm [lrange $iterms $first [expr {$first + $tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend cells $cell
  }
  return $cells
}

# ============================================================================
# Insertion
# ============================================================================

# Spares of one group at a site: gates and ties held, the flops clocked
# through the group's clock gate
proc spares::group {group site clock_net reset_net scan_net width row_height} {
  set block [ord::get_db_block]
  lassign $site x y
  set cursor [dict create x $x y $y start $x limit [expr {$x + $width}] row_height $row_height]

  set low {}
  set high {}
  set flops {}
  set held {}
  set gate ""
  foreach {short master count} $spares::mix {
    for {set index 0} {$index < $count} {incr index} {
      set inst [spares::make $group $short $master $index cursor]
      switch -- $short {
        sdfrbp {
          lappend flops $inst
        }
        slgcp {
          set gate $inst
        }
        buf8 {
          # Keeps the tiehi loaded for a fix that moves GATE onto it
          lappend high [$inst findITerm A]
          lappend held $inst
        }
        default {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend low $iterm }
          }
          lappend held $inst
        }
      }
    }
  }

  # Flops and gate stay free of dont_touch, because the tree stage rewires
  # their clock pins and a held instance refuses that (ODB-0370)
  set gated [odb::dbNet_create $block spare_${group}_clock]
  $gated setSigType CLOCK
  [$gate findITerm CLK] connect $clock_net
  [$gate findITerm GCLK] connect $gated
  [$gate findITerm SCE] connect $scan_net
  foreach flop $flops {
    lappend low [spares::flop $flop $gated $reset_net $scan_net]
  }

  # GATE follows the first flop, which resets low, so the group clocks only
  # in shift. A tied-low GATE would leave the flops unclocked for the timer.
  [$gate findITerm GATE] connect [[[lindex $flops 0] findITerm Q] getNet]

  # Held once tied and powered, since a held instance takes no new
  # connection (ODB-0369) and global_connect passes it over
  foreach inst [concat $held [spares::tie $group 0 $low cursor] [spares::tie $group 1 $high cursor]] {
    spares::power $inst
    $inst setDoNotTouch 1
  }
}

# Clock, reset and scan enable of a spare flop; returns its D pin. Q gets a
# net before stitching, which the chain then extends.
proc spares::flop {flop clock_net reset_net scan_net} {
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm RESET_B] connect $reset_net
  [$flop findITerm SCE] connect $scan_net
  [$flop findITerm Q] connect [odb::dbNet_create [ord::get_db_block] [$flop getName]_q]
  return [$flop findITerm D]
}

# The output net of a reset synchronizer, checked by its driver
proc spares::reset_net {name synchronizer} {
  set net [[ord::get_db_block] findNet $name]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || ![string match $synchronizer/* [[$driver getInst] getName]]} {
    error "spares: $name is not the output of $synchronizer"
  }
  return $net
}

# Channels between facing SRAMs, as boxes
proc spares::channels {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set channels {}
  foreach lower $macros {
    foreach upper $macros {
      set gap [expr {[$upper yMin] - [$lower yMax]}]
      if {$gap <= 0 || $gap > 150 * $dbu} continue
      set left [expr {max([$lower xMin], [$upper xMin])}]
      set right [expr {min([$lower xMax], [$upper xMax])}]
      if {$right - $left < 100 * $dbu} continue
      lappend channels [list $left [$lower yMax] $right [$upper yMin]]
    }
  }
  return $channels
}

# Spare flops join the scan chains, so they must exist before stitching.
# Their clock comes through the group's clock gate from clk_core's root net,
# which the tree stage hangs on the region's tap like any gate of the design.
proc insert_spare_cells {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  set clock_net [spares::driven_net u_clock_mux/u_test_core X]
  set reset_net [spares::reset_net rst_n u_reset_sync_core]
  set scan_net [spares::port_net scan_en]

  set levels [lindex $::env(HTREE_BUFFERED) end]
  set width [expr {round($spares::cluster_width * $dbu)}]
  set spans [spares::row_spans]
  set group_index -1
  set sites {}
  set skipped {}
  foreach region [spares::regions $levels] {
    set group [format g%02d [incr group_index]]
    set site [spares::site $region $spans $width $spares::cluster_rows $row_height]
    if {$site eq ""} {
      lappend skipped $group
      continue
    }
    lappend sites $site
    spares::group $group $site $clock_net $reset_net $scan_net $width $row_height
  }

  # A channel between SRAMs is reached only through its mouths, so one that
  # holds no group gets its own
  foreach channel [spares::channels] {
    lassign $channel left bottom right top
    set inside 0
    foreach site $sites {
      lassign $site x y
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} { set inside 1 }
    }
    if {$inside} continue
    set site [spares::site $channel $spans $width $spares::cluster_rows $row_height]
    if {$site eq ""} continue
    set group [format g%02d [incr group_index]]
    lappend sites $site
    spares::group $group $site $clock_net $reset_net $scan_net $width $row_height
  }

  # Two clk_cfg flops beside the configuration registers, for a late change
  # of the register file. They take clk_cfg's root and reset, and join the
  # configuration part of chain 0.
  set config_box [spares::unit_box u_config_regs]
  set site [spares::site $config_box $spans [expr {round(12 * $dbu)}] 1 $row_height]
  if {$site eq ""} {
    error "spares: no room for the clk_cfg spares"
  }
  lassign $site x y
  set cursor [dict create x $x y $y start $x limit [expr {$x + round(12 * $dbu)}] row_height $row_height]
  set cfg_clock [spares::driven_net u_clock_mux/u_test_cfg X]
  set cfg_reset [spares::reset_net rst_cfg_sync_n u_reset_sync_cfg]
  set low {}
  foreach index {0 1} {
    set flop [spares::make cfg sdfrbp sg13g2_sdfrbpq_1 $index cursor]
    lappend low [spares::flop $flop $cfg_clock $cfg_reset $scan_net]
  }
  foreach inst [spares::tie cfg 0 $low cursor] {
    spares::power $inst
    $inst setDoNotTouch 1
  }

  puts "Spare cell groups: [llength $sites] placed, [llength $skipped] regions without room ([join $skipped {, }])"
  report_spare_cells "global placement, ahead of legalisation"
}

# Bounding box of a unit's placed cells
proc spares::unit_box {prefix} {
  set box ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $prefix/* [$inst getName]]} continue
    set cell [$inst getBBox]
    if {$box eq ""} {
      set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    } else {
      lassign $box left bottom right top
      set box [list [expr {min($left, [$cell xMin])}] [expr {min($bottom, [$cell yMin])}] \
        [expr {max($right, [$cell xMax])}] [expr {max($top, [$cell yMax])}]]
    }
  }
  if {$box eq ""} {
    error "spares: no cell under $prefix"
  }
  return $box
}

# ============================================================================
# Report
# ============================================================================

proc report_spare_cells {stage {file ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {$file eq ""} {
    set file $::flow_out/reports/$spares::report_name
  }
  set rows {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(g\d+|cfg)_} [$inst getName] -> group]} continue
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    lassign [$inst getLocation] x y
    lappend rows [format "%-28s %-18s %9.2f %9.2f  %s" [$inst getName] [$master getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $group]
  }
  set handle [open $file w]
  puts $handle "# Spare cells of [$block getName], written by flow/spares.tcl"
  puts $handle "# [llength $rows] cells, [format %.1f $area] um2, lower left corners in um after $stage"
  puts $handle [format "# %-26s %-18s %9s %9s  %s" name cell x y group]
  foreach row [lsort $rows] {
    puts $handle $row
  }
  close $handle
}
