# Spare stage of release 1.3 (doc/floorplan.rst, "Spare cells"). Reads a level's release 1.2
# routed database and sign-off's extraction of it, and adds clusters of spare gates in
# sites freed from fill: one on each node of a square grid of pitch SPARE_PITCH (um) over
# the level's standard-cell area, and one beside each interface's port registers
# (PORT_CLUSTERS). Each cluster's inputs are tied low through one tie cell of its own, its
# outputs stay open, and its cells and tie net are marked don't-touch. A partition pays
# for its spares where needed: until its cells with the spares fill no more than
# SPARE_UTILIZATION percent of its outline less the SRAMs, cells with setup slack take a
# smaller size where they stand, as the release 1.2 ECO did in the bank. No start cell
# moves; only fill gives way. The new nets and those of the resized cells are routed, the
# rows are filled again, and the database, DEF, netlist and the flow's extraction are
# written under RESULTS_DIR, with the list of spares (spares.csv).
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

foreach name {START_DB START_PARASITICS SRAM_DERATE SPARE_PITCH SPARE_UTILIZATION SETUP_GUARD HOLD_GUARD
              ECO_MAX_SLEW PORT_CLUSTERS SHIFT_SDC_FILE} {
  if {![info exists ::env($name)]} {
    puts "spare: $name is not set"
    exit 1
  }
}
read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# SETTINGS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# PARASITICS
# Sign-off's extraction of the start database, one file a corner.
foreach view $corners {
  read_spef -corner $view $::env(START_PARASITICS)/[dict get {slow SS typical TT fast FF} $view].spef
}

# The SRAMs' setup and hold times are taken SRAM_DERATE percent longer, as `make sram-margin`
# takes them, so that no resize eats into the margin of the SRAM inputs.
set memories [get_lib_cells */fakeram*]
set derate [expr {$::env(SRAM_DERATE) / 100.0}]
set_timing_derate -early [expr {1.0 + $derate}] -cell_check $memories
set_timing_derate -late [expr {1.0 + $derate}] -cell_check $memories

set start_area [area_of]
set start_setup [sta::worst_slack -max]
set start_hold [sta::worst_slack -min]
puts [format "spare: start: cell area %.1f um2 over %.1f um2 (%.2f%%), setup %.1f ps, hold %.1f ps with the SRAM checks %s%% longer" \
  $start_area [free_area] [expr {100 * $start_area / [free_area]}] $start_setup $start_hold $::env(SRAM_DERATE)]

# CLUSTER
# One cell of each kind, in RVT and at sizes that the flow's stages may use; the tie cell
# drives every input of its cluster low.
set kinds {
  buf BUFx2_ASAP7_75t_R
  inv INVx2_ASAP7_75t_R
  nand NAND2x1_ASAP7_75t_R
  nor NOR2x1_ASAP7_75t_R
  and AND2x2_ASAP7_75t_R
  or OR2x2_ASAP7_75t_R
  aoi AOI21x1_ASAP7_75t_R
  oai OAI21x1_ASAP7_75t_R
}
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
set cluster_width [$tie_master getWidth]
set cluster_area [expr {[$tie_master getWidth] * [$tie_master getHeight] / double($dbu * $dbu)}]
foreach {kind name} $kinds {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    puts "spare: no master $name"
    exit 1
  }
  set cluster_width [expr {$cluster_width + [$master getWidth]}]
  set cluster_area [expr {$cluster_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# SITES
# Macros (SRAMs, partitions) with the floorplan's halo block the grid. A grid node on a
# macro moves to just outside its nearest edge if that lies within half a pitch, so that
# channels beside macros get their clusters; a node deeper inside is dropped.
set core [$block getCoreArea]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round(2.16 * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc inside_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return $box }
  }
  return ""
}

# The grid is centred on the core, with as many nodes a side as it takes to leave no cell
# further than half a pitch from a node in either direction.
set columns [expr {int(ceil([$core dx] / double($pitch)))}]
set lines [expr {int(ceil([$core dy] / double($pitch)))}]
set x_first [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set y_first [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch) / 2}]
set targets {}
set dropped 0
for {set column 0} {$column < $columns} {incr column} {
  for {set line 0} {$line < $lines} {incr line} {
    set x [expr {$x_first + $column * $pitch}]
    set y [expr {$y_first + $line * $pitch}]
    set name "g${column}_$line"
    set box [inside_macro $x $y]
    if {$box ne ""} {
      lassign $box x0 y0 x1 y1
      set moves [list [list [expr {$x - $x0}] [expr {$x0 - $row_height}] $y] [list [expr {$x1 - $x}] [expr {$x1 + $row_height}] $y] \
                      [list [expr {$y - $y0}] $x [expr {$y0 - $row_height}]] [list [expr {$y1 - $y}] $x [expr {$y1 + $row_height}]]]
      set move [lindex [lsort -integer -index 0 $moves] 0]
      lassign $move distance new_x new_y
      if {$distance > $pitch / 2 || [inside_macro $new_x $new_y] ne ""
          || $new_x < [$core xMin] || $new_x > [$core xMax] || $new_y < [$core yMin] || $new_y > [$core yMax]} {
        incr dropped
        continue
      }
      set x_at $new_x
      set y_at $new_y
    } else {
      set x_at $x
      set y_at $y
    }
    lappend targets [list $name $x_at $y_at]
  }
}
puts "spare: grid of [format %.2f $::env(SPARE_PITCH)] um, $columns by $lines: [llength $targets] nodes, $dropped dropped deep inside macros"

# Port clusters: NAME:ports:PATTERN takes the registers that the matching input ports feed
# or that feed the matching output ports; NAME:cells:PATTERN the registers of that name.
# The cluster stands at their median place.
proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
proc is_register {cell} {
  return [regexp {^(SDF|DFF|ASYNC_DFF)} [get_property $cell ref_name]]
}
foreach spec $::env(PORT_CLUSTERS) {
  lassign [split $spec :] name how pattern
  set registers {}
  if {$how eq "ports"} {
    set inputs [get_ports -quiet -filter "direction == input" $pattern]
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    set cells {}
    if {[llength $inputs]} {
      set cells [concat $cells [get_fanout -from $inputs -endpoints_only -only_cells -flat]]
    }
    if {[llength $outputs]} {
      set cells [concat $cells [get_fanin -to $outputs -startpoints_only -only_cells -flat]]
    }
    foreach cell $cells {
      if {[is_register $cell]} { lappend registers [get_full_name $cell] }
    }
  } elseif {$how eq "cells"} {
    foreach inst [$block getInsts] {
      # Names as the netlist gives them, without the database's escapes.
      if {[string match $pattern [string map {\\ {}} [$inst getName]]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend registers [$inst getName]
      }
    }
  } else {
    puts "spare: FAIL port cluster $spec: not NAME:ports:PATTERN or NAME:cells:PATTERN"
    exit 1
  }
  set registers [lsort -unique $registers]
  if {![llength $registers]} {
    puts "spare: FAIL port cluster $name: $pattern finds no register"
    exit 1
  }
  set xs {}
  set ys {}
  foreach register $registers {
    set box [[$block findInst $register] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lappend targets [list $name [median $xs] [median $ys]]
  puts [format "spare: port cluster %s beside %d registers of %s at (%.2f, %.2f) um" $name [llength $registers] $pattern \
    [expr {[median $xs] / double($dbu)}] [expr {[median $ys] / double($dbu)}]]
}
set spare_area [expr {[llength $targets] * $cluster_area}]
puts [format "spare: %d clusters of %.3f um2 (%d cells and a tie cell each): %.1f um2" \
  [llength $targets] $cluster_area [expr {[llength $kinds] / 2}] $spare_area]

set before [net_pins]
remove_fillers
global_route -start_incremental

# AREA
# Until the cells with the spares fill at most SPARE_UTILIZATION percent of the outline less
# the SRAMs, cells take a smaller size of the same kind, at their threshold or a higher one,
# where every path through them keeps SETUP_GUARD (ps) of setup slack and their outputs'
# slew stays under ECO_MAX_SLEW (ps). Hold is kept well clear: every pin of the cell, and
# every path through the drivers of its inputs, which a smaller load speeds up, keeps
# HOLD_GUARD (ps) over the level's worst hold slack, before and after, so that the nets
# routed again, whose delays move by a picosecond or two, touch no end near the level's
# hold figure or the SRAM margin. The clock tree, its gates and the cells on port paths
# keep their sizes, so that the tree and the timing views stay as they are. The cells with
# the most setup slack go first.
set goal [expr {$::env(SPARE_UTILIZATION) / 100.0 * [free_area] - $spare_area}]
set area_start [area_of]
set area $area_start
set resized 0
if {$area > $goal} {
  set guard $::env(SETUP_GUARD)
  set hold_guard $::env(HOLD_GUARD)
  set max_slew $::env(ECO_MAX_SLEW)
  lassign [electrical_violations] slew_violations capacitance_violations
  # The floor is taken under the constraints that the trials are judged by, as in the
  # release ECO.
  set floor [sta::worst_slack -min]
  set kept {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      foreach iterm [$net getITerms] { lappend kept [[$iterm getInst] getName] }
    }
  }
  foreach inst [$block getInsts] {
    if {[string match "ICG*" [[$inst getMaster] getName]]} { lappend kept [$inst getName] }
  }
  foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -only_cells -trace_arcs all] \
                  [get_fanin -to [all_outputs] -only_cells]] {
    if {[get_full_name $cell] ne ""} { lappend kept [get_full_name $cell] }
  }
  set kept [dict create {*}[concat {*}[lmap name [lsort -unique $kept] { list $name 1 }]]]
  puts "spare: [dict size $kept] cells of the clock tree and the port paths keep their size"

  # Hold clear of the floor on every pin of a cell.
  proc hold_clear {name limit} {
    foreach pin [get_pins -of_objects [get_cells $name]] {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack ne "INF" && $slack < $limit} { return 0 }
    }
    return 1
  }
  set candidates {}
  foreach inst [$block getInsts] {
    if {[dict exists $kept [$inst getName]] || [$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {![llength [smaller $inst]]} continue
    set slack [setup_through [$inst getName]]
    if {$slack > $guard} { lappend candidates [list [$inst getName] $slack] }
  }
  puts "spare: [llength $candidates] cells could take a smaller size"
  set dbu2 [expr {double($dbu) * $dbu}]
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    if {$area <= $goal} break
    set name [lindex $candidate 0]
    if {![hold_clear $name [expr {$floor + $hold_guard}]]} continue
    set inst [$block findInst $name]
    set original [$inst getMaster]
    set drivers {}
    foreach input [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
        lappend drivers $driver
      }
    }
    set clear 1
    foreach driver $drivers {
      if {[driver_hold $driver] < $floor + $hold_guard} { set clear 0 }
    }
    if {!$clear} continue
    foreach other [smaller $inst] {
      replace_cell $name $other
      set slew [output_slew $name]
      set held [hold_clear $name [expr {$floor + $hold_guard}]]
      foreach driver $drivers {
        if {[driver_hold $driver] < $floor + $hold_guard} { set held 0 }
      }
      if {$held && $slew <= $max_slew && [setup_through $name] >= $guard && [sta::worst_slack -min] >= $floor} {
        incr resized
        set area [expr {$area - ([$original getWidth] - [[$inst getMaster] getWidth]) * [$original getHeight] / $dbu2}]
        break
      }
      replace_cell $name [$original getName]
    }
  }
  lassign [electrical_violations] slew_after capacitance_after
  puts "spare: slew violations $slew_violations to $slew_after, capacitance violations $capacitance_violations to $capacitance_after"
  if {$slew_after > $slew_violations || $capacitance_after > $capacitance_violations} {
    puts "spare: FAIL the smaller cells break slew or capacitance limits"
    exit 1
  }
  if {$area > $goal} {
    puts [format "spare: FAIL cell area %.1f um2 stays over the goal of %.1f um2" $area $goal]
    exit 1
  }
}
puts [format "spare: %d cells take a smaller size: cell area %.1f to %.1f um2 (goal before spares %.1f um2), setup %.1f ps, hold %.1f ps" \
  $resized $area_start [area_of] $goal [sta::worst_slack -max] [sta::worst_slack -min]]

# SPARES
# Each cluster's cells go in a row from its point, the tie cell first; the detailed placer,
# with every other cell locked, moves them into the nearest free sites.
set spares {}
foreach target $targets {
  lassign $target cluster x y
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  set x [expr {$x - $cluster_width / 2}]
  set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie]
  set net [odb::dbNet_create $block spare_${cluster}_lo]
  $net setSigType SIGNAL
  foreach iterm [$tie getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      $iterm connect $net
    }
  }
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  lappend spares $tie
  set x [expr {$x + [$tie_master getWidth]}]
  foreach {kind name} $kinds {
    set master [[ord::get_db] findMaster $name]
    set inst [odb::dbInst_create $block $master spare_${cluster}_$kind]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq "INPUT"} {
        $iterm connect $net
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spares $inst
    set x [expr {$x + [$master getWidth]}]
  }
}
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $spares $inst] >= 0} continue
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match "spare_*" [$net getName]]} { $net setDoNotTouch 1 }
}

# ROUTING AND FILL
place_and_route $before $results

# OUTPUTS
write_results $results

# SPARE LIST
# Each spare with its cluster, kind, master and place, and each cluster's spread.
set channel [open $results/spares.csv w]
puts $channel "cluster,cell,kind,master,x_um,y_um"
set centres [dict create]
foreach inst $spares {
  regexp {^spare_(.+)_([a-z]+)$} [$inst getName] -> cluster kind
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  puts $channel [format "%s,%s,%s,%s,%.3f,%.3f" $cluster [$inst getName] $kind [[$inst getMaster] getName] $cx $cy]
  dict lappend centres $cluster [list $cx $cy]
}
close $channel
set spread 0.0
set points {}
dict for {cluster places} $centres {
  set xs [lmap place $places { lindex $place 0 }]
  set ys [lmap place $places { lindex $place 1 }]
  set spread [expr {max($spread, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  lappend points [list [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}] \
                       [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]]
}
# The furthest any logic cell lies from the centre of its nearest cluster (Manhattan).
set distances {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match "spare_*" [$inst getName]]
      || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set nearest 1e9
  foreach point $points {
    set nearest [expr {min($nearest, abs($cx - [lindex $point 0]) + abs($cy - [lindex $point 1]))}]
  }
  lappend distances $nearest
}
set distances [lsort -real $distances]

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
foreach view $corners {
  read_spef -corner $view $results/6_final.spef
}
set summary $results/6_spare_summary.rpt
file delete $summary
set channel [open $summary w]
puts $channel [format "spare: %d clusters, %d spare cells and %d tie cells, %.1f um2; largest cluster spread %.1f um" \
  [dict size $centres] [expr {[llength $spares] - [dict size $centres]}] [dict size $centres] $spare_area $spread]
puts $channel [format "spare: logic cells from their nearest cluster: largest %.1f um, 99%% within %.1f um (pitch %.2f um)" \
  [lindex $distances end] [lindex $distances [expr {int(0.99 * ([llength $distances] - 1))}]] $::env(SPARE_PITCH)]
puts $channel [format "spare: cell area %.1f to %.1f um2 over %.1f um2: %.2f%% to %.2f%%, %d cells resized" \
  $start_area [area_of] [free_area] [expr {100 * $start_area / [free_area]}] [expr {100 * [area_of] / [free_area]}] $resized]
puts $channel [format "spare: hold with the SRAM checks %s%% longer: %.1f ps (start %.1f ps)" \
  $::env(SRAM_DERATE) [sta::worst_slack -min] $start_hold]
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
