# Procedures shared by the ECO stages (flow/eco_release.tcl, flow/eco_hold.tcl) and the
# spare stages (flow/spare.tcl, flow/spare_hold.tcl).

# Cell area as the specification counts it for utilization: standard cells with buffers,
# clock tree and taps, fill and decap aside, over the outline less the SRAMs.
proc area_of {} {
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match "FILLER*" [$master getName]] && ![string match "DECAP*" [$master getName]]} {
      set total [expr {$total + [$master getWidth] * [$master getHeight] / 1e6}]
    }
  }
  return $total
}

proc free_area {} {
  set die [[ord::get_db_block] getDieArea]
  set free [expr {[$die dx] * [$die dy] / 1e6}]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set free [expr {$free - [$master getWidth] * [$master getHeight] / 1e6}]
    }
  }
  return $free
}

proc hold_at {pin} {
  return [get_property [get_pins $pin] slack_min]
}

proc setup_through {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $inst]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF"} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# The worst slew at a cell's outputs over the corners loaded (ps).
proc output_slew {name} {
  set slew 0.0
  foreach output [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set slew [expr {max($slew, [get_property $output slew_max])}]
  }
  return $slew
}

# Slew and capacitance violations, counted with the flow's constraints, which leave scan_en
# free: under either sign-off mode its nets are constant, and the timer gives them no slew.
# The functional constraints, by which the ECOs judge their trials, are loaded again after.
proc electrical_violations {} {
  read_sdc $::env(SDC_FILE)
  set count [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  read_sdc $::env(FUNC_SDC_FILE)
  return $count
}

# Each net's pins with their cells' places and masters, to find the nets that the ECO changes.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]:[[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Masters of the same function and width as a cell, from its name: the same kind in the
# other sizes of the library, at the cell's threshold or a higher one (RVT for LVT).
proc alternatives {inst} {
  set master [$inst getMaster]
  if {![regexp {^([A-Za-z0-9]+?)(x[0-9p]+f?)_ASAP7_75t_([RL])$} [$master getName] -> kind size flavor]} {
    return {}
  }
  set flavors [dict get {L {L R} R {R}} $flavor]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {[regexp "^${kind}x\[0-9p\]+f?_ASAP7_75t_(\[RL\])\$" [$other getName]  -> other_flavor]
          && $other_flavor in $flavors
          && [$other getName] ne [$master getName]
          && [$other getWidth] == [$master getWidth] && [$other getHeight] == [$master getHeight]} {
        lappend found [$other getName]
      }
    }
  }
  return $found
}

# Slowest-first choices for the drivers of hold ends: each end's driver takes a slower size
# or threshold of the same width, the least change that reaches the target, while every
# path through it keeps the setup guard. Returns the number of drivers changed.
proc slow_drivers {ends target guard} {
  set block [ord::get_db_block]
  set swapped 0
  foreach end $ends {
    set pin [lindex $end 0]
    if {[hold_at $pin] >= $target} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {[$inst isDoNotTouch]} continue
    set original [[$inst getMaster] getName]
    set choices {}
    foreach name [alternatives $inst] {
      replace_cell [$inst getName] $name
      set hold [hold_at $pin]
      set setup [setup_through [$inst getName]]
      if {$setup >= $guard} {
        lappend choices [list $name $hold $setup]
      }
      replace_cell [$inst getName] $original
    }
    set start [hold_at $pin]
    set best ""
    foreach choice [lsort -real -index 1 $choices] {
      lassign $choice name hold setup
      if {$hold >= $target} {
        set best $choice
        break
      }
      if {$hold > $start && ($best eq "" || $hold > [lindex $best 1])} {
        set best $choice
      }
    }
    if {$best ne ""} {
      replace_cell [$inst getName] [lindex $best 0]
      incr swapped
      puts [format "eco: %s: %s from %s to %s, hold %.2f to %.2f ps, setup through it %.1f ps" \
        $pin [$inst getName] $original [lindex $best 0] $start [hold_at $pin] [setup_through [$inst getName]]]
    }
  }

  return $swapped
}

proc smaller {inst} {
  set master [$inst getMaster]
  if {![regexp {^([A-Za-z0-9]+?)(x[0-9p]+f?)_ASAP7_75t_([RL])$} [$master getName] -> kind size flavor]} {
    return {}
  }
  set flavors [dict get {L {L R} R {R}} $flavor]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {[regexp "^${kind}x\[0-9p\]+f?_ASAP7_75t_(\[RL\])\$" [$other getName] -> other_flavor]
          && $other_flavor in $flavors
          && [$other getWidth] < [$master getWidth] && [$other getHeight] == [$master getHeight]} {
        lappend found [list [$other getName] [$other getWidth]]
      }
    }
  }
  # Smallest first.
  return [lmap item [lsort -integer -index 1 $found] { lindex $item 0 }]
}

# Worst hold slack of the paths through a driver pin, any load; a pin on no path reads high.
proc driver_hold {pin} {
  set slack [get_property $pin slack_min]
  return [expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}]
}

# Start cells are locked, so that only new cells are placed; then the nets whose pins or
# cells changed since `before` (from net_pins) lose their wires and are routed again, and
# the rows are filled.
proc place_and_route {before results} {
  set block [ord::get_db_block]
  set statuses [dict create]
  foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]]} {
      $inst setPlacementStatus [dict get $statuses [$inst getName]]
    }
  }
  set after [net_pins]
  set rerouted 0
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  puts "eco: $rerouted nets changed and are routed again"
  global_route -end_incremental
  detailed_route -output_drc $results/6_eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
  filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
  global_connect
  check_placement -verbose
}

# The database, DEF and netlist, without the cells that hold no logic. They are written
# before extraction, which drops the router's patches.
proc write_results {results} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match "TAPCELL*" [$master getName]] || [string match "FILLER*" [$master getName]]
          || [string match "DECAP*" [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_db $results/6_final.odb
  write_def $results/6_final.def
  write_verilog -remove_cells $physical $results/6_final.v
}
