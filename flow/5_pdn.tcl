# ----------------------------------------------------------------------------
# 5_pdn.tcl : power grid of the block
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 4_pins.odb

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# TopMetal1 straps are the block's supply pins. TopMetal2 belongs to the chip
# and carries nothing of the block, so the ring takes Metal5 and TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths 5.0 -spacings 2.0 \
  -core_offsets 4.5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# Metal5 straps run mid-row, each between a VDD and a VSS rail, through the
# SRAM channels and the gaps between the macros too, and meet the rails
# through the TopMetal1 stacks. Laid over a rail instead, pdngen joins the two
# along the whole row with one via whose Metal2 to Metal4 enclosure runs the
# row's length and cuts every vertical track.
set block [ord::get_db_block]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double([$block getDbUnitsPerMicron])}]
set m5_pitch $::env(CORE_M5_PITCH)
set m5_width $::env(CORE_M5_WIDTH)
set rows_per_pitch [expr {$m5_pitch / $row_height}]
if {abs($rows_per_pitch - 2 * round($rows_per_pitch / 2)) > 1e-6} {
  error "CORE_M5_PITCH $m5_pitch is not an even number of $row_height um rows"
}
add_pdn_stripe -grid core -layer Metal5 -width $m5_width \
  -spacing [expr {$row_height - $m5_width}] -pitch $m5_pitch \
  -offset [expr {$m5_pitch + $row_height / 2}] -starts_with GROUND -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $::env(CORE_STRAP_PITCH) \
  -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ============================================================================
# SRAM grids
# ============================================================================

# An SRAM's supplies are upright Metal4 pins: VDD! and VSS! over the
# periphery, the lowest 38.8 um, and VDDARRAY! and VSS! over the array. The
# Metal5 straps cross them east to west, in the direction of the signals
# that pass over the macro, and a 32 um pitch from 16 um puts a VDD strap
# over both parts in R0 and in MX while leaving most Metal5 tracks free.
# TopMetal1 joins them from above.
foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
                RM_IHPSG13_1P_256x48_c2_bm_bist} {
  define_pdn_grid -name $master -macro -cells $master -orient {R0 MX} \
    -halo 1.0 -grid_over_boundary
  add_pdn_stripe -grid $master -layer Metal5 -width $::env(SRAM_STRAP_WIDTH) \
    -spacing $::env(SRAM_STRAP_WIDTH) -pitch $::env(SRAM_STRAP_PITCH) -offset 16.0 \
    -starts_with POWER
  add_pdn_connect -grid $master -layers {Metal4 Metal5}
  add_pdn_connect -grid $master -layers {Metal5 TopMetal1}
}

pdngen

# ============================================================================
# Checks
# ============================================================================

check_supply_pins

# Every SRAM supply pin shape must carry a Metal4 to Metal5 via of its net
proc supply_vias {net} {
  set buckets [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      if {[[$via getBottomLayer] getName] ne "Metal4"} continue
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      for {set bin [expr {[$box xMin] / 10000}]} {$bin <= [$box xMax] / 10000} {incr bin} {
        dict lappend buckets $bin $rect
      }
    }
  }
  return $buckets
}

set vias [dict create VDD [supply_vias [$block findNet VDD]] VSS [supply_vias [$block findNet VSS]]]
set shapes 0
set bare {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set buckets [dict get $vias [[$iterm getNet] getName]]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] ne "Metal4"} continue
      incr shapes
      set x0 [$rect xMin]; set y0 [$rect yMin]; set x1 [$rect xMax]; set y1 [$rect yMax]
      set touched 0
      set bin [expr {(($x0 + $x1) / 2) / 10000}]
      if {[dict exists $buckets $bin]} {
        foreach via [dict get $buckets $bin] {
          lassign $via vx0 vy0 vx1 vy1
          if {$vx0 < $x1 && $x0 < $vx1 && $vy0 < $y1 && $y0 < $vy1} {
            set touched 1
            break
          }
        }
      }
      if {!$touched} {
        lappend bare "[$inst getName]/[[$iterm getMTerm] getName] at [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}]"
      }
    }
  }
}
puts "SRAM supply pin shapes: $shapes, without a via: [llength $bare]"
if {[llength $bare]} {
  error "SRAM supply pin shapes without a via: [lrange $bare 0 9]"
}

# Every supply net in one piece, SRAM pins included, before the cells are placed
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 5_pdn
