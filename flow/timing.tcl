# ----------------------------------------------------------------------------
# timing.tcl : slow-corner timing of one mode at placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set mode $::env(TIMING_MODE)
load_stage 6_place.odb

read_mode_sdc $mode
check_constraints $mode
estimate_parasitics -placement

set report $flow_out/reports/timing_place_$mode.txt
sta::redirect_file_begin $report
puts "Mode $mode, slow corner, ideal clocks, placement parasitics"
puts ""
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
puts ""
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -max_fanout
sta::redirect_file_end
