# ----------------------------------------------------------------------------
# 12_final.tcl : final database, netlists and DEF
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] extract.tcl]

load_stage 11_eco.odb
set block [ord::get_db_block]

# Earlier stages rename nets apart from cells already; a name that still
# clashes here is renamed too
rename_nets_apart

# Nothing is written while an antenna violation is left
if {[check_antennas -report_file $flow_out/reports/antennas_final.txt]} {
  error "antenna violations in the final block (see $flow_out/reports/antennas_final.txt)"
}

# The router's patches stay in the database, written ahead of any extraction
unchain_wires
write_db $flow_out/final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $flow_out/final.v
write_verilog -include_pwr_gnd $flow_out/final_pg.v

# ============================================================================
# Checks
# ============================================================================

check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
report_design_area
report_spare_cells "the ECO" $flow_out/reports/spare_cells_final.txt

# Last, because the extractor orders the wires again in the database it
# holds and leaves the router's patches out
extract_as_signoff slow $flow_out/reports/final_slow.spef
if {[catch {exec python3 [file join [file dirname [info script]] spef_opens.py] \
    $flow_out/reports/final_slow.spef} opens]} {
  file delete $flow_out/final.odb
  error "the extraction splits routed nets\n$opens"
}
puts $opens
puts "Saved $flow_out/final.odb"
