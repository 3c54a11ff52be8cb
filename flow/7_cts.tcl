# ----------------------------------------------------------------------------
# 7_cts.tcl : clock mux, trunk, H-tree, leaf trees and clk_cfg balance
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 6_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layer_adjustments

# The tree is built in mode w, with the test nets free so that the scan
# clock gates count as gates
read_mode_sdc w
unset_case_analysis [get_ports {scan_en test_mode}]
set_dont_use $::env(DONT_USE_CELLS)

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_cell {master name x y} {
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $cell setLocation [expr {int($x)}] [expr {int($y)}]
  $cell setPlacementStatus PLACED
  return $cell
}

proc new_clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# Every load of a net moves to a new net
proc move_loads {from to} {
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $to
  }
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# A point off every macro, so that a tree cell placed there stays close to
# where the tree wants it once legalized
proc off_macros {x y} {
  set margin [expr {5 * $::dbu}]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set left   [expr {[$box xMin] - $margin}]
    set right  [expr {[$box xMax] + $margin}]
    set bottom [expr {[$box yMin] - $margin}]
    set top    [expr {[$box yMax] + $margin}]
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
    set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
      [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
    set core [$::block getCoreArea]
    foreach move [lsort -real -index 0 $moves] {
      lassign $move distance new_x new_y
      if {$new_x > [$core xMin] && $new_x < [$core xMax] && $new_y > [$core yMin] && $new_y < [$core yMax]} {
        set x $new_x
        set y $new_y
        break
      }
    }
  }
  return [list $x $y]
}

# ============================================================================
# Clock mux
# ============================================================================

set mux_w     [$block findInst u_clock_mux/u_gate_w]
set mux_n     [$block findInst u_clock_mux/u_gate_n]
set merge     [$block findInst u_clock_mux/u_merge]
set test_core [$block findInst u_clock_mux/u_test_core]
set test_cfg  [$block findInst u_clock_mux/u_test_cfg]

# buffer_ports gave every clock port the smallest buffer
set port_buffers {}
foreach port {clk_w clk_n clk_cfg scan_clk} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set cell [$iterm getInst]
    if {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
      $cell swapMaster [[ord::get_db] findMaster $::env(CLOCK_PORT_BUFFER)]
      dict set port_buffers $port $cell
    }
  }
}

# The smaller merge and test mux switch more evenly for their light loads:
# at the slow corner or2_2 falls 80 ps slower than it rises, or2_1 52 ps, and
# mux2_1 driving the first trunk buffer 34 ps.
$merge swapMaster [[ord::get_db] findMaster $::env(CLOCK_MERGE_CELL)]
foreach mux [list $test_core $test_cfg] {
  $mux swapMaster [[ord::get_db] findMaster $::env(CLOCK_TEST_MUX)]
}

# A cell put on the row that holds the point, on the site grid, and held
# there while the other cells are legalized around it
set held {}
proc put_on_row {inst x y {mirror 0}} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} continue
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
    set orient [$row getOrient]
    if {$mirror} {
      set orient [dict get {R0 MY MX R180} $orient]
    }
    $inst setOrient $orient
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    lappend ::held $inst
    return
  }
  error "no row at [expr {$x / $::dbu}] [expr {$y / $::dbu}] for [$inst getName]"
}

# The mux cells are stacked in rows below the port buffers of clk_w and
# clk_n: the gates side by side and mirrored, then the merge, then the test
# mux, so that both sources see the same path. The enable and reset flops
# that each port buffer also clocks stand below their gate.
#
# An or2 falls through its series pull-up. With the sharp edge of a gate
# right beside it, its fall is 52 ps slower than its rise at the slow corner.
# The merge therefore stands CLOCK_MERGE_ROWS rows below the gates, so that
# their output wires slow its input edge. Five rows (19 um) left 50.2 ps in
# run r24. The kit's tables give 38 ps with 12 fF of wire on each gate, about
# 18 rows, for 0.05 ns more through gate and merge.
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]

# Placement pulls the clock port buffers toward the mux's own flops, wherever
# those landed. The buffers are put back in the top row under their pins,
# clk_w's and clk_n's on either side of the middle between the two pins and
# the other two outside them, so that the mux below starts where the clocks
# enter and the trunk starts as close to the core centre as the pins allow.
proc pin_x {port} {
  set box [[$::block findBTerm $port] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set entry_x [expr {([pin_x clk_w] + [pin_x clk_n]) / 2}]
set top_y [expr {[[$block getCoreArea] yMax] - $row_height / 2}]
set buffer_gap [expr {2 * $site_width}]
set west_x [expr {$entry_x - $buffer_gap / 2}]
set east_x [expr {$entry_x + $buffer_gap / 2}]
foreach {port side} {clk_w -1 clk_cfg -1 clk_n 1 scan_clk 1} {
  set buffer [dict get $port_buffers $port]
  set width [[$buffer getMaster] getWidth]
  if {$side < 0} {
    put_on_row $buffer [expr {$west_x - $width}] $top_y
    set west_x [expr {$west_x - $width - $buffer_gap}]
  } else {
    put_on_row $buffer $east_x $top_y 1
    set east_x [expr {$east_x + $width + $buffer_gap}]
  }
}

lassign [center [dict get $port_buffers clk_w]] w_x w_y
lassign [center [dict get $port_buffers clk_n]] n_x n_y
set mux_x [expr {($w_x + $n_x) / 2}]
set mux_y [expr {min($w_y, $n_y) - $row_height}]
set gap [expr {2 * $site_width}]
put_on_row $mux_w [expr {$mux_x - $gap / 2 - [[$mux_w getMaster] getWidth]}] $mux_y
put_on_row $mux_n [expr {$mux_x + $gap / 2}] $mux_y 1
set row_y [expr {$mux_y - $row_height}]
set merge_y [expr {$mux_y - $::env(CLOCK_MERGE_ROWS) * $row_height}]
put_on_row $merge [expr {$mux_x - [[$merge getMaster] getWidth] / 2}] $merge_y
foreach {port gate side} [list clk_w $mux_w -1 clk_n $mux_n 1] {
  set x [expr {$mux_x + $side * $gap / 2}]
  foreach iterm [[[[dict get $port_buffers $port] findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $gate} continue
    set flop [$iterm getInst]
    set width [[$flop getMaster] getWidth]
    put_on_row $flop [expr {$side < 0 ? $x - $width : $x}] $row_y [expr {$side > 0}]
    set x [expr {$x + $side * ($width + $gap)}]
  }
}
put_on_row $test_core [expr {$mux_x - [[$test_core getMaster] getWidth] / 2}] \
  [expr {$merge_y - $row_height}]
lassign [center [dict get $port_buffers clk_cfg]] cfg_x cfg_y
$test_cfg setLocation [expr {$cfg_x - [[$test_cfg getMaster] getWidth] / 2}] \
  [expr {$cfg_y - 2 * $row_height}]

# ============================================================================
# clk_core sinks
# ============================================================================

# The mux output feeds registers, clock gates and SRAM clock pins. Each is
# taken off the net here and hung on the new tree below.
set root_net [[$test_core findITerm X] getNet]
set free_sinks {}
set gates {}
set memories {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend memories $iterm
  } elseif {[$master findMTerm GCLK] ne "NULL"} {
    lappend gates $inst
  } elseif {[is_flop $inst] || [$master findMTerm GATE_N] ne "NULL"} {
    lappend free_sinks $iterm
  } else {
    error "unexpected cell [$inst getName] ([$master getName]) on [$root_net getName]"
  }
  $iterm disconnect
}

# Positions of every register clock pin below clk_core, for the H-tree's
# regions. SRAM clock pins are left out, since they follow their capture
# registers: a region that held an SRAM pin alone would get an idle tap.
set sink_points {}
foreach iterm $free_sinks {
  lappend sink_points [center [$iterm getInst]]
}
foreach gate $gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sink_points [center [$iterm getInst]]
    }
  }
}
puts "clk_core: [llength $free_sinks] free sinks, [llength $gates] clock gates,\
 [llength $memories] SRAMs, [llength $sink_points] register clock pins"

# ============================================================================
# Trunk
# ============================================================================

# The trunk runs from the test mux down to the centre of the core. Its first
# buffer sits at the mux, the rest in equal steps, and the last drives the
# tap net, the root of the H-tree.
lassign [center $test_core] root_x root_y
set core [$block getCoreArea]
set tap_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set tap_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set tap_net [new_clock_net clk_core_tap]

set steps [llength $::env(TRUNK_BUFFERS)]
set previous $root_net
set trunk_nets [list $root_net]
set step 0
foreach master $::env(TRUNK_BUFFERS) {
  set fraction [expr {double($step) / ($steps - 1)}]
  incr step
  set x [expr {$root_x + ($tap_x - $root_x) * $fraction}]
  set y [expr {$root_y - $row_height + ($tap_y - $root_y + $row_height) * $fraction}]
  set buffer [place_cell $master clk_core_trunk_$step {*}[off_macros $x $y]]
  [$buffer findITerm A] connect $previous
  if {$step == $steps} {
    set previous $tap_net
  } else {
    set previous [new_clock_net clk_core_trunk_$step]
    lappend trunk_nets $previous
  }
  [$buffer findITerm X] connect $previous
}

# ============================================================================
# H-tree
# ============================================================================

# Each level halves every region across its longer side. The levels listed
# in HTREE_BUFFERED put a buffer at the centre of each half, the others only
# branch the wire, so that a buffer drives the four corners of an H. Every
# path from the tap to a leaf tap has the same wire length and the same
# cells. Halves without sinks get no branch.
proc inside {point box} {
  lassign $point x y
  lassign $box left bottom right top
  return [expr {$x >= $left && $x < $right && $y >= $bottom && $y < $top}]
}

set levels [lindex $::env(HTREE_BUFFERED) end]
set regions [list [list [list [$core xMin] [$core yMin] [expr {[$core xMax] + 1}] \
  [expr {[$core yMax] + 1}]] $tap_net $sink_points]]
set htree_nets [list $tap_net]
for {set level 1} {$level <= $levels} {incr level} {
  set buffered [expr {$level in $::env(HTREE_BUFFERED)}]
  set next {}
  set index 0
  foreach region $regions {
    lassign $region box net points
    lassign $box left bottom right top
    if {$right - $left >= $top - $bottom} {
      set middle [expr {($left + $right) / 2}]
      set halves [list [list $left $bottom $middle $top] [list $middle $bottom $right $top]]
    } else {
      set middle [expr {($bottom + $top) / 2}]
      set halves [list [list $left $bottom $right $middle] [list $left $middle $right $top]]
    }
    foreach half $halves {
      set inner {}
      foreach point $points {
        if {[inside $point $half]} { lappend inner $point }
      }
      incr index
      if {![llength $inner]} continue
      lassign $half left bottom right top
      set x [expr {($left + $right) / 2}]
      set y [expr {($bottom + $top) / 2}]
      set child $net
      if {$buffered} {
        set name clk_core_h${level}_$index
        set buffer [place_cell $::env(HTREE_BUFFER) $name {*}[off_macros $x $y]]
        [$buffer findITerm A] connect $net
        set child [new_clock_net $name]
        [$buffer findITerm X] connect $child
        if {$level < $levels} { lappend htree_nets $child }
      }
      lappend next [list $half $child $inner [list $x $y]]
    }
  }
  set regions $next
}

# Leaf taps: net and ideal position of each
set taps {}
foreach region $regions {
  lappend taps [list [lindex $region 1] [lindex $region 3]]
}
puts "H-tree: [llength $taps] leaf taps, buffers after halvings $::env(HTREE_BUFFERED)"

proc nearest_tap {point} {
  lassign $point x y
  set best -1
  set best_distance Inf
  set index 0
  foreach tap $::taps {
    lassign [lindex $tap 1] tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# ============================================================================
# Leaf regions
# ============================================================================

# Loads split in halves across their longer spread until no part holds more
# than the limit
proc partition {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [partition [lrange $sorted 0 $half-1] $limit] \
    [partition [lrange $sorted $half end] $limit]]
}

# Loads on both sides of an SRAM are split at its middle. In run r29 the
# loads of one gate lay north and south of coefficient SRAM 1, their centroid
# fell on the SRAM, and the clone was legalized at its north edge, 170 um
# from the registers to the south: the latest sinks of that run.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc split_at_macros {loads} {
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    set below {}
    set above {}
    foreach load $loads {
      lassign $load iterm x y
      if {$y < ($bottom + $top) / 2} { lappend below $load } else { lappend above $load }
      if {$x > $left && $x < $right} {
        if {$y < $bottom} { set south 1 }
        if {$y > $top} { set north 1 }
      }
    }
    if {[info exists south] && [info exists north]} {
      return [concat [split_at_macros $below] [split_at_macros $above]]
    }
    unset -nocomplain south north
  }
  return [list $loads]
}

proc leaf_groups {loads limit} {
  set groups {}
  foreach part [split_at_macros $loads] {
    lappend groups {*}[partition $part $limit]
  }
  return $groups
}

# Where the tree stage puts each leaf cell, and where it stands once legalized
set leaf_cells {}
proc place_leaf {cell x y} {
  lassign [off_macros $x $y] x y
  $cell setLocation [expr {int($x)}] [expr {int($y)}]
  $cell setPlacementStatus PLACED
  lappend ::leaf_cells [list $cell [expr {int($x)}] [expr {int($y)}]]
}

# Loads of each leaf tap: one clock gate clone for each gate that has
# registers in the region, and one buffer for the region's ungated
# registers. The clone takes the place of that buffer, so gated and free
# registers see the same number of cells below the tap. A region's share of
# more than LEAF_NET_SINKS registers is split among several clones or
# buffers, which keeps the stock trees below them to two levels.
array set tap_loads {}
array set free_nets {}
set leaf_nets {}
set leaf_tap {}

# A clone joins its gate's enable nets even where placement has built them
# into a held tree. Such a net is released for the connection and held again,
# and noted if it then drives more than the fanout limit.
set held_nets {}
proc connect_held {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  if {$held} {
    dict set ::held_nets [$net getName] $net
  }
}

proc with_points {iterms} {
  return [lmap iterm $iterms { list $iterm {*}[center [$iterm getInst]] }]
}

foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  array unset by_tap
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend by_tap([nearest_tap [center [$iterm getInst]]]) $iterm
  }

  # The original gate serves its largest region, clones the others
  set order [lsort -integer -decreasing -stride 2 -index 1 [concat {*}[lmap tap [array names by_tap] {
    list $tap [llength $by_tap($tap)]
  }]]]
  set first 1
  foreach {tap count} $order {
    set part 0
    foreach group [leaf_groups [with_points $by_tap($tap)] $::env(LEAF_NET_SINKS)] {
      set loads [lmap load $group { lindex $load 0 }]
      set place [centroid [lmap load $group { lrange $load 1 2 }]]
      set suffix [expr {[incr part] == 1 ? "_r$tap" : "_r${tap}_$part"}]
      if {$first} {
        set cell $gate
        set net $gated_net
        set first 0
      } else {
        set cell [place_cell [[$gate getMaster] getName] [$gate getName]$suffix {*}$place]
        foreach iterm [$gate getITerms] {
          if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK" || [$iterm getNet] eq "NULL"} continue
          connect_held [$cell findITerm [[$iterm getMTerm] getName]] [$iterm getNet]
        }
        set net [new_clock_net [$gate getName]$suffix]
        [$cell findITerm GCLK] connect $net
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $net
        }
      }
      place_leaf $cell {*}$place
      dict set leaf_tap [$net getName] $tap
      lappend tap_loads($tap) [list [$cell findITerm CLK] {*}[center $cell]]
      lappend leaf_nets $net
    }
  }
}

array unset free_by_tap
foreach iterm $free_sinks {
  lappend free_by_tap([nearest_tap [center [$iterm getInst]]]) $iterm
}
foreach tap [array names free_by_tap] {
  set part 0
  foreach group [leaf_groups [with_points $free_by_tap($tap)] $::env(LEAF_NET_SINKS)] {
    set name clk_core_free_r$tap[expr {[incr part] == 1 ? "" : "_$part"}]
    set buffer [place_cell $::env(LEAF_FREE_BUFFER) $name 0 0]
    place_leaf $buffer {*}[centroid [lmap load $group { lrange $load 1 2 }]]
    set net [new_clock_net $name]
    dict set leaf_tap $name $tap
    lappend free_nets($tap) $net
    [$buffer findITerm X] connect $net
    foreach load $group {
      [lindex $load 0] connect $net
    }
    lappend tap_loads($tap) [list [$buffer findITerm A] {*}[center $buffer]]
    lappend leaf_nets $net
  }
}

# ============================================================================
# SRAM clocks
# ============================================================================

# Registers that take an SRAM's read data, through any logic between
proc capture_registers {memory} {
  set queue {}
  foreach iterm [$memory getITerms] {
    if {[$iterm isOutputSignal] && [string match A_DOUT* [[$iterm getMTerm] getName]] &&
        [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  set seen {}
  set registers {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_flop $inst]} {
        dict set registers $inst 1
      } elseif {![[$inst getMaster] isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [dict keys $registers]
}

# An SRAM must see every clock edge, since its enable is its own pin. It is
# hung on the net that clocks most of the registers taking its read data.
# Where that net is a gate's, the SRAM takes the region's free-register net
# instead, which stands at the level of the gate. A region without one gets
# a buffer in place of the gate among the tap's loads, so that the splitters
# above count it: hung on a splitter net after the tree was built, two SRAM
# pins pushed one net over the fanout limit in run r29, and the split that
# followed put a level more above 90 registers, the latest of that run.
set memory_nets {}
foreach iterm $memories {
  set memory [$iterm getInst]
  array unset captures
  foreach register [capture_registers $memory] {
    set net [[$register findITerm CLK] getNet]
    if {$net ne "NULL" && [dict exists $leaf_tap [$net getName]]} { incr captures([$net getName]) }
  }
  if {![array size captures]} {
    error "no capture register found for [$memory getName]"
  }
  set best [lindex [lsort -stride 2 -index 1 -integer -decreasing [array get captures]] 0]
  set tap [dict get $leaf_tap $best]
  set driver [[[$block findNet $best] getFirstOutput] getInst]
  set name clk_sram_[string map {/ _} [$memory getName]]
  if {![string match *gcp* [[$driver getMaster] getName]]} {
    set chosen [$block findNet $best]
    set kind leaf
  } elseif {[info exists free_nets($tap)]} {
    set chosen [lindex $free_nets($tap) 0]
    set kind leaf
  } else {
    set buffer [place_cell $::env(LEAF_SPLIT_BUFFER) ${name}_1 0 0]
    place_leaf $buffer {*}[center $driver]
    set chosen [new_clock_net ${name}_1]
    [$buffer findITerm X] connect $chosen
    lappend tap_loads($tap) [list [$buffer findITerm A] {*}[center $buffer]]
    set kind gate
  }
  lappend memory_nets $iterm $chosen $kind
  puts "[$memory getName]: clocked from [$chosen getName] ($kind level), beside $best with $captures($best) of\
 [tcl::mathop::+ {*}[lmap {name count} [array get captures] { set count }]] capture registers"
}

# ============================================================================
# Splitters
# ============================================================================

# Splitters below each tap, as many levels below every tap as the fullest
# one needs. Taps with few loads had none in run r29, and their 817 sinks
# arrived a level early.
set splitters 0
proc drive {net loads prefix} {
  if {[llength $loads] <= $::env(CLOCK_MAX_FANOUT)} {
    foreach load $loads {
      [lindex $load 0] connect $net
    }
    return
  }
  set inputs {}
  foreach group [partition $loads $::env(CLOCK_MAX_FANOUT)] {
    set buffer [splitter $group $prefix]
    foreach load $group {
      [lindex $load 0] connect [[$buffer findITerm X] getNet]
    }
    lappend inputs [list [$buffer findITerm A] {*}[center $buffer]]
  }
  drive $net $inputs $prefix
}

# A buffer and its output net at the centroid of a group of loads
proc splitter {group prefix} {
  incr ::splitters
  set name ${prefix}_$::splitters
  set buffer [place_cell $::env(LEAF_SPLIT_BUFFER) $name 0 0]
  place_leaf $buffer {*}[centroid [lmap load $group { lrange $load 1 2 }]]
  [$buffer findITerm X] connect [new_clock_net $name]
  return $buffer
}

proc drive_levels {net loads prefix levels} {
  set fanout $::env(CLOCK_MAX_FANOUT)
  if {$levels == 0} {
    if {[llength $loads] > $fanout} {
      error "$prefix: [llength $loads] loads on one splitter net"
    }
    foreach load $loads {
      [lindex $load 0] connect $net
    }
    return
  }
  set groups [leaf_groups $loads [expr {int(pow($fanout, $levels))}]]
  if {[llength $groups] > $fanout} {
    error "$prefix: [llength $groups] splitters on one net"
  }
  foreach group $groups {
    set buffer [splitter $group $prefix]
    [$buffer findITerm A] connect $net
    drive_levels [[$buffer findITerm X] getNet] $group $prefix [expr {$levels - 1}]
  }
}

set splitter_levels 0
foreach tap [array names tap_loads] {
  set count [llength $tap_loads($tap)]
  for {set levels 0} {pow($::env(CLOCK_MAX_FANOUT), $levels + 1) < $count} {incr levels} {}
  set splitter_levels [expr {max($splitter_levels, $levels)}]
}
set tap_index 0
foreach tap $taps {
  if {[info exists tap_loads($tap_index)]} {
    drive_levels [lindex $tap 0] $tap_loads($tap_index) clk_core_split_r$tap_index $splitter_levels
  }
  incr tap_index
}
puts "Leaf regions: [llength $leaf_nets] gated and free nets, $splitters splitters in $splitter_levels levels"

# ============================================================================
# Leaf trees
# ============================================================================

# The stock builder works below the leaf nets alone, each net a tree of its
# own, so it neither rebuilds the H-tree nor pads one branch to another
set cfg_root [[$test_cfg findITerm X] getNet]
clock_tree_synthesis \
  -clk_nets [join [lmap net [concat $leaf_nets [list $cfg_root]] { $net getName }]] \
  -buf_list $::env(CTS_BUF_LIST) \
  -root_buf $::env(CTS_ROOT_BUF) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -no_insertion_delay \
  -dont_use_dummy_load \
  -apply_ndr none

# The builder leaves a net with a single register alone. That register
# gets two buffers, as its neighbours get the builder's root and cluster
# buffers; with one, in run r29, such registers were the earliest sinks.
set padded 0
foreach net $leaf_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1 || [string match clkbuf_* [[[lindex $loads 0] getInst] getName]]} continue
  set sink [lindex $loads 0]
  incr padded
  lassign [center [[$net getFirstOutput] getInst]] driver_x driver_y
  lassign [center [$sink getInst]] sink_x sink_y
  $sink disconnect
  set input $net
  foreach suffix {_single_1 _single} fraction {0.5 1.0} {
    set name [$net getName]$suffix
    set buffer [place_cell $::env(CTS_ROOT_BUF) $name 0 0]
    place_leaf $buffer [expr {$driver_x + ($sink_x - $driver_x) * $fraction}] \
      [expr {$driver_y + ($sink_y - $driver_y) * $fraction}]
    set output [new_clock_net $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    set input $output
  }
  $sink connect $output
}
puts "Single-register nets given two buffers: $padded"

# An SRAM clock pin on a leaf net gets a buffer of its own, driven from the
# builder's root on that net, so that it stands at the level of the cluster
# buffers. The buffer sits halfway between root and pin, which splits a long
# way into two. Clustered with the registers, a far SRAM pin slowed their
# buffer's edge and reached 198 ps of slew at the typical corner; a buffer
# beside the root, 218 ps at the pin. A pin whose first buffer stands in
# place of a gate gets two more, for the builder's root and cluster levels.
foreach {iterm net kind} $memory_nets {
  set root_net $net
  set root [[$net getFirstOutput] getInst]
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [string match clkbuf_0_* [[$load getInst] getName]]} {
      set root [$load getInst]
      set root_net [[$root findITerm X] getNet]
    }
  }
  set depth [expr {$kind eq "gate" || $root_net eq $net ? 2 : 1}]
  set memory [$iterm getInst]
  set name clk_sram_[string map {/ _} [$memory getName]]
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  lassign [center $root] root_x root_y
  set input $root_net
  for {set level 1} {$level <= $depth} {incr level} {
    set fraction [expr {double($level) / ($depth + 1)}]
    set suffix [expr {$level == $depth ? "" : "_[expr {$level + 1}]"}]
    set buffer [place_cell $::env(LEAF_SPLIT_BUFFER) $name$suffix 0 0]
    place_leaf $buffer [expr {$root_x + ($pin_x - $root_x) * $fraction}] \
      [expr {$root_y + ($pin_y - $root_y) * $fraction}]
    set output [new_clock_net $name$suffix]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    set input $output
  }
  $iterm connect $output
}

# No SRAM clock pin may sit behind a clock gate of the design; only the
# glitch-free mux's own gates lie on its path
foreach {iterm net kind} $memory_nets {
  set trace [$iterm getNet]
  while {1} {
    set driver [$trace getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {[string match u_clock_mux/* [$cell getName]]} break
    if {[string match *gcp* [[$cell getMaster] getName]]} {
      error "[[$iterm getInst] getName]/A_CLK is clocked through the gate [$cell getName]"
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} break
    set trace [$input getNet]
  }
}

# On a net of 60 registers or more the builder can leave its root driving
# 16 to 32 cluster buffers. Those loads are split again, since Liberty's
# fanout limit binds the clock tree.
set refanned 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[center [$iterm getInst]]]
    }
  }
  if {[llength $loads] <= $::env(CLOCK_MAX_FANOUT)} continue
  foreach load $loads {
    [lindex $load 0] disconnect
  }
  drive $net $loads clk_fanout
  incr refanned
}
puts "Clock nets split for fanout: $refanned"

# ============================================================================
# Control-net trees
# ============================================================================

# The gate clones joined the scan enable tree that placement built, which
# put up to 63 loads on some of its leaf nets. The control-net trees are
# therefore built again over their present sinks.
source [file join [file dirname [info script]] net_trees.tcl]
release_net_trees
estimate_parasitics -placement
build_net_trees [high_fanout_nets 64]

set_placement_padding -global -left 1 -right 1
detailed_placement
global_connect

# ============================================================================
# Clock arrivals
# ============================================================================

# Arrivals are read with the test muxes held, as in every functional mode
set ::clock_tree_built 1
read_mode_sdc w
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean late arrival at the clock pins of one clock's registers
proc mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# ============================================================================
# clk_cfg balance
# ============================================================================

# clk_cfg and clk_core are timed synchronously in w, so the short
# configuration tree is delayed at its root to the core tree's arrival
set core_arrival [mean_arrival clk_core]
set cfg_arrival [mean_arrival clk_cfg]
puts [format "Mean arrival before balance: clk_core %.3f ns, clk_cfg %.3f ns" $core_arrival $cfg_arrival]

# The delay is a chain of buffers, since delay cells would match at the slow
# corner only. Even so the chain, all cell delay, speeds up more than the
# wire-heavy core tree at the fast corner, so it is made at least as long as
# the core tree at the slow corner. Most of the chain is added at once, from
# the delay of its second buffer; the first one also unloads the test mux.
# The placement estimate reads the wire-heavy core tree slower than the
# routed extraction does, while the chain is nearly all cell delay: in run
# r18 the core tree's mean fell 0.32 ns from this stage to the routed block
# and the chain's 0.07 ns. The chain therefore aims that much below the core
# tree's estimated arrival.
set target [expr {$core_arrival - $::env(CFG_ROUTED_ALLOWANCE)}]
lassign [center $test_cfg] cfg_x cfg_y
set added 0
proc add_cfg_delay {count} {
  for {set step 0} {$step < $count} {incr step} {
    incr ::added
    set delay_net [new_clock_net clk_cfg_delay_$::added]
    move_loads $::cfg_root $delay_net
    set master [[ord::get_db] findMaster $::env(CFG_DELAY_BUFFER)]
    set buffer [place_cell $::env(CFG_DELAY_BUFFER) clk_cfg_delay_$::added \
      [expr {$::cfg_x + $::added * ([$master getWidth] + $::gap)}] [expr {$::cfg_y - $::row_height}]]
    [$buffer findITerm A] connect $::cfg_root
    [$buffer findITerm X] connect $delay_net
  }
  estimate_parasitics -placement
  return [mean_arrival clk_cfg]
}
if {$cfg_arrival < $target} {
  set first [add_cfg_delay 1]
  set cfg_arrival [add_cfg_delay 1]
  set step [expr {$cfg_arrival - $first}]
  set bulk [expr {int(($target - $cfg_arrival) / $step) - 1}]
  if {$bulk > 0} {
    set cfg_arrival [add_cfg_delay $bulk]
  }
  while {$cfg_arrival < $target && $added < 40} {
    set cfg_arrival [add_cfg_delay 1]
  }
}
detailed_placement
estimate_parasitics -placement
set core_arrival [mean_arrival clk_core]
set cfg_arrival [mean_arrival clk_cfg]
puts [format "After %d delay buffers: clk_core %.3f ns, clk_cfg %.3f ns" $added $core_arrival $cfg_arrival]

# ============================================================================
# Trunk rules
# ============================================================================

# Double width and double spacing on the trunk and H-tree wires. The clock
# layer range, which the database keeps for the routing stages, holds every
# clock net that drives no register on Metal4 and Metal5: without it the
# global router put nine tenths of the trunk and H-tree on Metal2 and Metal3.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock Metal4-Metal5
set layer4 [[ord::get_db_tech] findLayer Metal4]
set width [expr {2.0 * [$layer4 getWidth] / $dbu}]
set spacing [expr {2.0 * [$layer4 getSpacing] / $dbu}]
create_ndr -name clock_trunk -width [list Metal4 $width Metal5 $width] \
  -spacing [list Metal4 $spacing Metal5 $spacing]
foreach net [concat $trunk_nets $htree_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# ============================================================================
# Checks
# ============================================================================

source [file join $::project scripts clock_trace.tcl]
lassign [trace_clock_network $::block] clock_nets clock_cells
set problems {}
dict for {name fanout} $clock_nets {
  if {$fanout > $::env(CLOCK_MAX_FANOUT)} {
    lappend problems "clock net $name drives $fanout loads"
  }
}
dict for {name driven} $clock_cells {
  if {!$driven} {
    lappend problems "clock cell $name drives no load"
  }
}

# Rise and fall delay of each cell of the clk_w path through the mux
proc cell_delays {from to} {
  set from [get_pins $from]
  set to [get_pins $to]
  return [list [expr {[get_property $to arrival_max_rise] - [get_property $from arrival_max_rise]}] \
    [expr {[get_property $to arrival_max_fall] - [get_property $from arrival_max_fall]}]]
}

# Cells from the clk_core mux to each of its sinks
proc sink_depths {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] ||
      [string match *gcp* [[$inst getMaster] getName]] ? [$inst getFirstOutput] : "NULL"}]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      dict incr ::depth_counts $depth
      if {![dict exists $::depth_example $depth]} {
        dict set ::depth_example $depth "[$inst getName]/[[$iterm getMTerm] getName]"
      }
      continue
    }
    sink_depths [$output getNet] [expr {$depth + 1}]
  }
}
set depth_counts {}
set depth_example {}
sink_depths [[$test_core findITerm X] getNet] 0
if {[dict size $depth_counts] > 1} {
  lappend problems "clk_core sinks at [dict size $depth_counts] depths:\
 [join [lmap {depth count} $depth_counts { format "%d cells %d sinks (%s)" $depth $count [dict get $depth_example $depth] }] {, }]"
}

# Leaf cells moved by legalization
set moves {}
foreach entry $leaf_cells {
  lassign $entry cell x y
  lassign [$cell getLocation] now_x now_y
  lappend moves [list [expr {(abs($now_x - $x) + abs($now_y - $y)) / double($dbu)}] [$cell getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$now_x / double($dbu)}] [expr {$now_y / double($dbu)}]]
}
set moves [lsort -real -decreasing -index 0 $moves]

set report [open $flow_out/reports/clock_tree.txt w]
puts $report "sink depth (cells below the clk_core mux, sinks): [join [lmap {depth count} [lsort -stride 2 -integer $depth_counts] { format "%d:%d" $depth $count }] { }]"
set far 0
foreach move $moves {
  if {[lindex $move 0] > 20} { incr far }
}
puts $report [format "leaf cells placed: %d, moved over 20 um by legalization: %d, largest moves:" [llength $moves] $far]
foreach move [lrange $moves 0 9] {
  puts $report [format "  %7.1f um  %-44s from %7.1f %7.1f to %7.1f %7.1f" {*}$move]
}
puts $report [format "mean arrival, slow corner, mode w: clk_core %.3f ns, clk_cfg %.3f ns (%d delay buffers)" \
  $core_arrival $cfg_arrival $added]
puts $report "trunk: [join [lmap net $trunk_nets { $net getName }] { -> }]"
puts $report "H-tree: [llength $taps] leaf taps, [llength $leaf_nets] leaf nets, $splitters splitters"
puts $report "clock network: [dict size $clock_nets] nets, [dict size $clock_cells] cells,\
 largest fanout [tcl::mathfunc::max {*}[dict values $clock_nets]]"
foreach {cell from to} {
  u_clock_mux/u_gate_w    CLK GCLK
  u_clock_mux/u_merge     A   X
  u_clock_mux/u_test_core A0  X
} {
  lassign [cell_delays $cell/$from $cell/$to] rise fall
  puts $report [format "%-24s rise %.3f fall %.3f ns" $cell $rise $fall]
}
foreach point [list [[dict get $port_buffers clk_w] getName]/X u_clock_mux/u_test_core/X \
    clk_core_trunk_$steps/X] {
  if {[llength [get_pins -quiet $point]]} {
    puts $report [format "arrival %-24s %.3f ns" $point [get_property [get_pins $point] arrival_max_rise]]
  }
}
dict for {name net} $held_nets {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads > $::env(CLOCK_MAX_FANOUT)} {
    puts $report "held enable net $name drives $loads loads after cloning"
  }
}
foreach problem $problems {
  puts $report "problem: $problem"
}
close $report

report_clock_latency -clocks {clk_core clk_cfg}
if {[llength $problems]} {
  error "clock tree: [join $problems {; }]"
}

foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
check_supply_pins

rename_nets_apart
save_stage 7_cts
