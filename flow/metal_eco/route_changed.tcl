# ----------------------------------------------------------------------------
# route_changed.tcl : changed nets routed among held special nets
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]

set work $::env(METAL_WORK)
set changed [split [string trim [read [open $work/def/changed_nets.txt]]]]

foreach lef [split [string trim [read [open $work/def/lefs.txt]]]] {
  read_lef $lef
}
# Read from the DEF, because the same session started from the .odb crashes
read_def $work/def/scratch.def
set block [ord::get_db_block]

# Only the changed nets may be left to route
set regular {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    lappend regular [$net getName]
  }
}
puts "Regular nets: [llength $regular] ($regular)"
if {[lsort $regular] ne [lsort $changed]} {
  error "regular nets of the scratch DEF are not the changed nets ($changed)"
}

# ============================================================================
# Global route
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layer_adjustments
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
  -congestion_report_file $work/route/congestion.rpt -verbose

# ============================================================================
# Detailed route
# ============================================================================

set report $work/route/route_drc.rpt
detailed_route \
  -output_drc $report \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1
if {[file exists $report] && [regexp {violation type} [read [open $report]]]} {
  error "the router left violations (see $report)"
}
foreach name $changed {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "net $name has no wire"
  }
}

write_def $work/route/scratch_routed.def
puts "Saved $work/route/scratch_routed.def"
