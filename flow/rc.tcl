# ----------------------------------------------------------------------------
# rc.tcl : wire capacitance fitted to the sign-off extraction
# ----------------------------------------------------------------------------

# The kit's layer capacitances come from a correlation on small blocks and
# give Metal5 0.086 fF/um. On this block the long channel nets run on Metal5
# beside the SRAM straps, where the sign-off's extraction reads 0.184 fF/um
# at the slow corner (run r24, 6,545 nets over 100 um, scripts/rc_fit). The
# resizer then drove 500 to 700 um nets to SRAM inputs from sg13g2_buf_2
# cells and the edges came out 0.64 ns against 0.595. Each corner takes the
# capacitance fitted to the sign-off's parasitics of that corner. Resistance
# and the clock wires stay as the kit has them.

set fitted_capacitance {
  slow {Metal2 1.697e-4 Metal3 2.018e-4 Metal4 1.381e-4 Metal5 1.844e-4 mean 1.871e-4}
  typ  {Metal2 1.515e-4 Metal3 1.802e-4 Metal4 1.233e-4 Metal5 1.646e-4 mean 1.670e-4}
  fast {Metal2 1.333e-4 Metal3 1.585e-4 Metal4 1.085e-4 Metal5 1.449e-4 mean 1.470e-4}
}
set kit_resistance {Metal2 2.53519e-3 Metal3 1.54329e-3 Metal4 6.31424e-4 Metal5 6.84051e-4 mean 2.07259e-3}

proc set_fitted_rc {corners} {
  foreach corner $corners {
    set capacitance [dict get $::fitted_capacitance $corner]
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
      set_layer_rc -layer $layer -corner $corner \
        -resistance [dict get $::kit_resistance $layer] -capacitance [dict get $capacitance $layer]
    }
    set_wire_rc -signal -corner $corner \
      -resistance [dict get $::kit_resistance mean] -capacitance [dict get $capacitance mean]
  }
}
