# ECO on a released level: reads the level's final routed database and the parasitics that
# sign-off extracted from it, repairs hold into the SRAMs to their margin, recovers cell
# area where setup allows, routes the changed nets again and writes a new final database,
# DEF, netlist and extraction under RESULTS_DIR. Every start cell keeps its place: cells
# change size or threshold where they stand, and a new cell takes free room only.
source [file join [file dirname [info script]] setup.tcl]

foreach name {START_DB START_PARASITICS SRAM_DERATE SRAM_HOLD_MARGIN SETUP_GUARD AREA_RECOVERY AREA_UTILIZATION SHIFT_SDC_FILE} {
  if {![info exists ::env($name)]} {
    puts "eco: $name is not set"
    exit 1
  }
}
read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
source $platform/setRC.tcl
set block [ord::get_db_block]

# SETTINGS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# PARASITICS
# Sign-off's extraction of the start database, one file a corner.
foreach view $corners {
  read_spef -corner $view $::env(START_PARASITICS)/[dict get {slow SS typical TT fast FF} $view].spef
}

# SRAM CHECKS
# The SRAMs' views are typical only. Their margin is judged with their delays derated by
# SRAM_DERATE percent on top of the constraints, as the constraints already do, and with
# their setup and hold times longer by as much: 10% of a 50 ps hold time asks 5 ps more at
# each input. Repair aims SRAM_HOLD_MARGIN beyond that, for the nets that are routed again.
set memories [get_lib_cells */fakeram*]
set derate [expr {$::env(SRAM_DERATE) / 100.0}]
set_timing_derate -early [expr {1.0 + $derate}] -cell_check $memories
set_timing_derate -late [expr {1.0 + $derate}] -cell_check $memories
set srams [get_cells -filter "ref_name =~ fakeram*" *]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input && !is_clock"]
set target $::env(SRAM_HOLD_MARGIN)
set guard $::env(SETUP_GUARD)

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

proc sram_hold_ends {limit} {
  global sram_inputs
  set ends {}
  foreach path [find_timing_paths -path_delay min -to $sram_inputs -slack_max $limit \
                  -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [list [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]]
  }
  return [lsort -real -index 1 $ends]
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

set before_area [area_of]
set before_setup [sta::worst_slack -max]
set before_hold [sta::worst_slack -min]
set short [sram_hold_ends $target]
puts [format "eco: start: cell area %.1f um2 over %.1f um2, setup %.1f ps, hold %.1f ps with the SRAM checks %s%% longer" \
  $before_area [free_area] $before_setup $before_hold $::env(SRAM_DERATE)]
puts "eco: [llength $short] SRAM input ends under $target ps of hold"
foreach end $short {
  puts [format "eco:   %s %.2f ps" {*}$end]
}

set before [net_pins]
remove_fillers
global_route -start_incremental

# HOLD INTO THE SRAMS
# First what costs no area: the cell that drives the end takes a slower size or threshold of
# the same width, the least change that reaches the margin, while every path through it
# keeps SETUP_GUARD of setup slack. An end that this does not close gets delay cells.
set swapped 0
set delay_cells 0
foreach end $short {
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

# What stays short gets hold buffers from the repair, which sees no other end under the
# margin, since every other end is judged with the SRAMs' checks alone lengthened.
set still [sram_hold_ends $target]
if {[llength $still]} {
  set cells_before [llength [$block getInsts]]
  repair_timing -hold -hold_margin $target -hold_missed_only
  set delay_cells [expr {[llength [$block getInsts]] - $cells_before}]
}
puts "eco: $swapped drivers resized, $delay_cells hold cells added, [llength [sram_hold_ends $target]] SRAM ends left under $target ps"

# AREA
# Where AREA_RECOVERY is 1, until the cells fill AREA_UTILIZATION percent of the outline
# less the SRAMs, cells take a smaller size of the same kind, at their threshold or
# a higher one, where every path through them keeps SETUP_GUARD of setup slack and the
# level's worst hold slack gets no worse than it is before recovery. A smaller cell keeps its origin, so it stays legal
# where it stands. The clock tree, its gates and the cells on port paths keep their sizes,
# so that the tree and the level's timing views stay as they are. The cells with the most
# setup slack go first.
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

if {$::env(AREA_RECOVERY)} {
  set floor [sta::worst_slack -min]
  set kept {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      foreach iterm [$net getITerms] {
        lappend kept [[$iterm getInst] getName]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[string match "ICG*" [[$inst getMaster] getName]]} { lappend kept [$inst getName] }
  }
  set port_cone [concat [get_fanout -from [all_inputs -no_clocks] -only_cells] \
    [get_fanin -to [all_outputs] -only_cells]]
  foreach cell $port_cone {
    if {[get_full_name $cell] ne ""} { lappend kept [get_full_name $cell] }
  }
  set kept [dict create {*}[concat {*}[lmap name [lsort -unique $kept] { list $name 1 }]]]
  puts "eco: [dict size $kept] cells of the clock tree and the port paths keep their size"

  set area_start [area_of]
  set area $area_start
  set goal [expr {$::env(AREA_UTILIZATION) / 100.0 * [free_area]}]
  set dbu [expr {[[ord::get_db_tech] getDbUnitsPerMicron] ** 2}]
  set candidates {}
  foreach inst [$block getInsts] {
    if {[dict exists $kept [$inst getName]] || [$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {![llength [smaller $inst]]} continue
    set slack [setup_through [$inst getName]]
    if {$slack > $guard} { lappend candidates [list [$inst getName] $slack] }
  }
  puts "eco: [llength $candidates] cells could take a smaller size"
  set resized 0
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    if {$area <= $goal} break
    set name [lindex $candidate 0]
    set inst [$block findInst $name]
    set original [$inst getMaster]
    foreach other [smaller $inst] {
      replace_cell $name $other
      if {[setup_through $name] >= $guard && [sta::worst_slack -min] >= $floor} {
        incr resized
        set area [expr {$area - ([$original getWidth] - [[$inst getMaster] getWidth]) * [$original getHeight] / double($dbu)}]
        break
      }
      replace_cell $name [$original getName]
    }
  }
  puts [format "eco: %d cells take a smaller size: cell area %.1f to %.1f um2 (goal %.1f um2), setup %.1f ps, hold %.1f ps" \
    $resized $area_start [area_of] $goal [sta::worst_slack -max] [sta::worst_slack -min]]
}

# PLACEMENT
# Start cells are locked, so that only new cells are placed.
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

# ROUTING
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

# OUTPUTS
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

# REPORTS
# The flow's own extraction of the result, which the timing views are written from.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
foreach view $corners {
  read_spef -corner $view $results/6_final.spef
}
set summary $results/6_eco_summary.rpt
file delete $summary
set channel [open $summary w]
puts $channel [format "eco: cell area %.1f to %.1f um2" $before_area [area_of]]
puts $channel "eco: [llength [sram_hold_ends $target]] SRAM input ends under $target ps of hold, extracted"
foreach end [sram_hold_ends [expr {$target + 3}]] {
  puts $channel [format "eco:   %s %.2f ps" {*}$end]
}
set_timing_derate -early 1.0 -cell_check $memories
set_timing_derate -late 1.0 -cell_check $memories
foreach mode {func shift} sdc [list $::env(FUNC_SDC_FILE) $::env(SHIFT_SDC_FILE)] {
  read_sdc $sdc
  foreach view $corners {
    puts $channel [format "final %s, %s: setup %.1f ps, hold %.1f ps" $mode $view \
      [sta::worst_slack -max -corner $view] [sta::worst_slack -min -corner $view]]
  }
}
close $channel
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [exec cat $summary]
