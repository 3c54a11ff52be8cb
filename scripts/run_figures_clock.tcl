# ----------------------------------------------------------------------------
# run_figures_clock.tcl : clock network of a database, by cell
# ----------------------------------------------------------------------------

# Environment: FIGURES_ODB, FIGURES_OUT (result file), FIGURES_LIB_FILES

foreach lib $::env(FIGURES_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FIGURES_ODB)
set block [ord::get_db_block]
source [file join [file dirname [file normalize [info script]]] clock_trace.tcl]

set out [open $::env(FIGURES_OUT) w]

# ============================================================================
# Clock network from the ports
# ============================================================================

# The tracer starts from the sources of the defined clocks, so each port is
# given a clock of its own, whose period is never used. The functional ports
# are traced first, as the mode SDC defines them, and scan_clk is added after.
proc trace_from {ports} {
  foreach port $ports {
    if {[$::block findBTerm $port] eq "NULL"} {
      error "clock port $port is not in the database"
    }
    create_clock -name $port -period 10 [get_ports $port]
  }
  return [trace_clock_network $::block]
}

lassign [trace_from {clk_w clk_n clk_cfg}] functional_nets functional_cells
puts $out "functional\t[dict size $functional_nets]\t[dict size $functional_cells]"
lassign [trace_from scan_clk] nets cells

foreach name [dict keys $cells] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set added [expr {![dict exists $functional_cells $name]}]
  puts $out "cell\t$name\t$master\t$added"
}

# ============================================================================
# Loads of the clock nets
# ============================================================================

# Every input on a traced net is a sink (register or latch clock pin, SRAM
# A_CLK), a cell of the network, a cell without outputs (antenna diode) or
# anything else, which is reported
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  set added [expr {![dict exists $functional_nets $name]}]
  puts $out "net\t$name\t[$net getSigType]\t$added"
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      set kind [expr {$pin eq "A_CLK" ? "sram" : "macro_other"}]
    } elseif {[dict exists $cells [$inst getName]]} {
      set kind tree
    } elseif {[sequential $master]} {
      set lib_pin [get_lib_pins -quiet */[$master getName]/$pin]
      if {[llength $lib_pin] && [get_property [lindex $lib_pin 0] is_register_clock]} {
        set kind register
      } else {
        set kind register_other
      }
    } else {
      set kind no_output
    }
    puts $out "load\t$name\t[$inst getName]/$pin\t[$master getName]\t$kind"
  }
}

set clock_type 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { incr clock_type }
}
puts $out "clock_type\t$clock_type"
puts $out "end"
close $out
