# ----------------------------------------------------------------------------
# final_outputs.tcl : final database, DEF and netlists from the spliced DEF
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. spares.tcl]

set work $::env(METAL_WORK)

# ============================================================================
# Spliced design
# ============================================================================

# Fresh LEFs are read, not the start's database. With the start's chip
# replaced, the libraries keep the old block's pin access, and drt::check_drc
# then crashes in getPinAccess.
foreach lef [split [string trim [read [open $work/def/lefs.txt]]]] {
  read_lef $lef
}
read_def $work/def/spliced.def
set block [ord::get_db_block]

# DEF carries no dont_touch, and its wildcard supply connections make every
# supply pin special. Both are set back to the start's by name.
set restored {inst 0 net 0 plain 0}
set start_cells -1
set handle [open $work/def/start_holds.txt]
while {[gets $handle line] >= 0} {
  lassign $line kind name pin
  if {$kind eq "cells"} {
    set start_cells $name
    continue
  }
  switch $kind {
    inst    { set object [$block findInst $name] }
    net     { set object [$block findNet $name] }
    plain   { set object [[$block findInst $name] findITerm $pin] }
    default { error "start_holds.txt: cannot read '$line'" }
  }
  if {$object eq "NULL"} {
    error "$kind $name $pin not found"
  }
  if {$kind eq "plain"} {
    $object clearSpecial
  } else {
    $object setDoNotTouch 1
  }
  dict incr restored $kind
}
close $handle
puts "Restored: [dict get $restored inst] dont_touch cells,\
  [dict get $restored net] dont_touch nets, [dict get $restored plain] plain supply pins"

set cells [llength [$block getInsts]]
puts "Cells: $cells, start $start_cells"
if {$cells != $start_cells} {
  error "the cell count differs from the start's"
}

define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_fitted_rc slow

# ============================================================================
# Outputs
# ============================================================================

rename_nets_apart
write_db $flow_out/final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $flow_out/final.v
write_verilog -include_pwr_gnd $flow_out/final_pg.v

# ============================================================================
# Checks
# ============================================================================

check_placement -verbose
# A diode would be a new cell. Violations are only reported here, and the
# report is compared with the start's afterwards.
set antenna_violations [check_antennas -report_file $flow_out/reports/antennas_final.txt]
puts "Antenna violations: $antenna_violations"
foreach net {VDD VSS} {
  check_power_grid -net $net
}
report_design_area
report_spare_cells "the metal-only change" $flow_out/reports/spare_cells_final.txt
puts "Saved $flow_out/final.odb"
