# ----------------------------------------------------------------------------
# check_drc.tcl : router's own rule check of a final database
# ----------------------------------------------------------------------------

set report $::env(METAL_DRC_REPORT)
file delete $report

read_db $::env(METAL_DRC_ODB)
set block [ord::get_db_block]
drt::check_drc -box {0 0 0 0} -output_file $report -marker_name metal_check
set category [$block findMarkerCategory metal_check]
set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
puts "Markers: $markers"

# Empty report for a clean block
if {!$markers && ![file exists $report]} {
  close [open $report w]
}
