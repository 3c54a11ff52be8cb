# ----------------------------------------------------------------------------
# extract.tcl : extraction of a routed block as sign-off extracts it
# ----------------------------------------------------------------------------

set ::extract_dir [file dirname [file normalize [info script]]]

# The resistance of every cut layer in the kit's technology LEF
proc kit_cut_resistances {lef} {
  set handle [open $lef]
  set text [read $handle]
  close $handle
  set cuts {}
  set layer {}
  set type {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
      set type {}
      continue
    }
    regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type
    if {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      dict set cuts $layer $ohms
    }
    if {[regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $layer} {
      set layer {}
      set type {}
    }
  }
  return $cuts
}

# The platform's pattern rules at nominal RC, the kit's via resistances in
# place of the platform's 2 ohm, and capacitance 12% up at the slow corner and
# 12% down at the fast one. The kit's OpenRCX max and min rules are not used,
# because they give about 2.8 times the capacitance of these rules. The timer
# sees the extraction only once it is read back as SPEF.
proc extract_as_signoff {corner spef} {
  set tech_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
  set cuts [kit_cut_resistances $tech_lef]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT"} continue
    set name [$layer getName]
    if {![dict exists $cuts $name]} {
      error "the kit's LEF $tech_lef gives no resistance for $name"
    }
    $layer setResistance [dict get $cuts $name]
  }
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  define_process_corner -ext_model_index 0 X
  if {[info exists ::env(PLATFORM_DIR)]} {
    set platform $::env(PLATFORM_DIR)
  } else {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  }
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  write_spef $spef
  return $scale
}

# The extraction orders the wires of the block it holds again and drops the
# router's patches: a block saved after an extraction in the same session
# showed 0 of the 84,348 patches of run r29's routed block, and the
# minimum-area markers of the touch-up in runs r20 and r22 came from it. A
# session that goes on routing therefore extracts a saved copy in a session
# of its own and reads the SPEF files back.
proc extract_apart {tag corners} {
  set odb $::flow_out/${tag}_extract.odb
  foreach corner $corners {
    file delete $::flow_out/${tag}_$corner.spef
  }
  write_db $odb
  set command [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  array set ::env [list EXTRACT_ODB $odb EXTRACT_CORNERS $corners EXTRACT_PREFIX $::flow_out/$tag]
  try {
    set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
    exec $command -exit -no_init -no_splash -threads $threads [file join $::extract_dir extract_session.tcl] \
      >@ stdout 2>@ stderr
  } finally {
    unset ::env(EXTRACT_ODB) ::env(EXTRACT_CORNERS) ::env(EXTRACT_PREFIX)
    file delete $odb
  }
  foreach corner $corners {
    if {![file exists $::flow_out/${tag}_$corner.spef]} {
      error "extraction of $tag at $corner wrote no SPEF"
    }
  }
}

# ============================================================================
# Wire order
# ============================================================================

# Paths of a net's wire as {layer type rule items}. Items are {point x y},
# {point x y ext}, {via via} and {rect dx1 dy1 dx2 dy2}. Only the router's
# plain paths are expected, and any other opcode stops the flow.
proc wire_paths {net} {
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH} {
      if {[llength $path]} { lappend paths $path }
      set path [list [$decoder getLayer] [$decoder getWireType] "" {}]
      continue
    }
    if {![llength $path]} {
      error "net [$net getName]: the wire does not begin with a path"
    }
    set items [lindex $path 3]
    if {$op == $odb::dbWireDecoder_RULE} {
      lset path 2 [$decoder getRule]
      continue
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lappend items [concat point [$decoder getPoint]]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lappend items [concat point [$decoder getPoint_ext]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend items [list via [$decoder getTechVia]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      # The decoder hands a patch's offsets back only by reference, so they
      # are read from the wire's data
      set index [$decoder getJunctionId]
      lappend items [concat rect [lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }]]
    } else {
      error "net [$net getName]: wire opcode $op is not a plain router path"
    }
    lset path 3 $items
  }
  if {[llength $path]} { lappend paths $path }
  return $paths
}

# First and last point of a path, each as {x y layer}
proc path_ends {path} {
  lassign $path layer type rule items
  set first ""
  foreach item $items {
    switch [lindex $item 0] {
      point {
        lassign $item kind x y
        if {$first eq ""} { set first [list $x $y [$layer getName]] }
      }
      via {
        set via [lindex $item 1]
        set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
      }
    }
  }
  return [list $first [list $x $y [$layer getName]]]
}

proc paths_chain {before after} {
  if {$before eq "" || $after eq ""} { return 0 }
  return [expr {[lindex [path_ends $before] 1] eq [lindex [path_ends $after] 0]}]
}

proc chained_paths {paths} {
  set count 0
  for {set index 1} {$index < [llength $paths]} {incr index} {
    incr count [paths_chain [lindex $paths [expr {$index - 1}]] [lindex $paths $index]]
  }
  return $count
}

# The extractor orders every wire again from its paths, and a path that
# starts on the point where the one before it ended becomes one run through
# that point. Where three more wire ends or vias meet on such a point, the
# ordering kept the wrong one of their overlaps and cut the net in two,
# although the shapes join (run r30, spare_g08_tielo_2_net at 146.88 780.78
# on Metal2). Each such path is written from its other end when it is a
# single segment, or else moved to where it joins neither neighbour. The
# shapes stay exactly as routed.
proc unchain_wires {} {
  set changed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] eq "NULL"} continue
    set paths [wire_paths $net]
    if {![chained_paths $paths]} continue

    # Reversal first
    set written {}
    set moved {}
    foreach path $paths {
      set reversed $path
      set items [lindex $path 3]
      if {[llength $items] == 2 && [lsearch -not -index 0 $items point] < 0} {
        lset reversed 3 [lreverse $items]
      }
      if {![paths_chain [lindex $written end] $path]} {
        lappend written $path
      } elseif {![paths_chain [lindex $written end] $reversed]} {
        lappend written $reversed
      } else {
        lappend moved $path
      }
    }

    # Vias and patches that are left
    foreach path $moved {
      set placed 0
      for {set index 0} {$index <= [llength $written] && !$placed} {incr index} {
        set before [expr {$index ? [lindex $written [expr {$index - 1}]] : ""}]
        if {![paths_chain $before $path] && ![paths_chain $path [lindex $written $index]]} {
          set written [linsert $written $index $path]
          set placed 1
        }
      }
      if {!$placed} {
        error "net [$net getName]: a path joins its neighbours wherever it is placed"
      }
    }

    set encoder [odb::dbWireEncoder]
    $encoder begin [$net getWire]
    foreach path $written {
      lassign $path layer type rule items
      if {$rule eq ""} {
        $encoder newPath $layer $type
      } else {
        $encoder newPath $layer $type $rule
      }
      foreach item $items {
        switch [lindex $item 0] {
          point { $encoder addPoint {*}[lrange $item 1 end] }
          via { $encoder addTechVia [lindex $item 1] }
          rect { $encoder addRect {*}[lrange $item 1 end] }
        }
      }
    }
    $encoder end
    set after [wire_paths $net]
    if {[llength $after] != [llength $paths] || [chained_paths $after]} {
      error "net [$net getName]: the wire was not written again as planned"
    }
    incr changed
  }
  puts "Wire order: $changed nets written again"
}
