# First stage of the release ECO on a released level: reads the level's final routed
# database and the parasitics that sign-off extracted from it, repairs hold into the SRAMs
# to their margin, recovers cell area where setup allows, routes the changed nets again
# and writes the routed database, DEF, netlist and the flow's extraction under RESULTS_DIR,
# for flow/eco_hold.tcl. Every start cell keeps its place: cells change size or threshold
# where they stand, and a new cell takes free room only.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

foreach name {START_DB START_PARASITICS SRAM_DERATE SRAM_HOLD_MARGIN SETUP_GUARD AREA_RECOVERY AREA_UTILIZATION ECO_MAX_SLEW ECO_HOLD_GUARD SHIFT_SDC_FILE} {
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

proc sram_hold_ends {limit} {
  global sram_inputs
  set ends {}
  foreach path [find_timing_paths -path_delay min -to $sram_inputs -slack_max $limit \
                  -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [list [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]]
  }
  return [lsort -real -index 1 $ends]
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
set swapped [slow_drivers $short $target $guard]
set delay_cells 0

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
# level's worst hold slack gets no worse than it is before recovery, and whose outputs' slew
# stays under ECO_MAX_SLEW (ps). A smaller cell loads its inputs' drivers less, so their
# other paths get faster: no path through such a driver may fall below ECO_HOLD_GUARD (ps)
# beyond the worst hold slack, unless it already lay below, and then it may not fall. The
# guard is for the nets that are routed again, whose delays change by a picosecond or two.
# A smaller cell keeps its origin, so it stays legal where it stands. The clock tree, its gates and the cells on port paths keep their sizes,
# so that the tree and the level's timing views stay as they are. The cells with the most
# setup slack go first.
if {$::env(AREA_RECOVERY)} {
  set max_slew $::env(ECO_MAX_SLEW)
  set hold_guard $::env(ECO_HOLD_GUARD)
  lassign [electrical_violations] slew_violations capacitance_violations
  # The floor is taken under the constraints that the trials are judged by, which the
  # count above leaves loaded: taken before it, under the flow's constraints, it read
  # 4.27 ps against 4.05 ps, and the repaired bank gave up every candidate.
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
  # Every arc, so that the scan enable's tree, constant in either mode, is kept too.
  set port_cone [concat [get_fanout -from [all_inputs -no_clocks] -only_cells -trace_arcs all] \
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
    # The drivers of the cell's inputs, whose other loads speed up when the cell gets smaller.
    set drivers {}
    foreach input [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
        lappend drivers $driver [driver_hold $driver]
      }
    }
    foreach other [smaller $inst] {
      replace_cell $name $other
      set slew [output_slew $name]
      set held 1
      foreach {driver was} $drivers {
        if {[driver_hold $driver] < min($was, $floor + $hold_guard)} { set held 0 }
      }
      if {$held && $slew <= $max_slew && [setup_through $name] >= $guard && [sta::worst_slack -min] >= $floor} {
        incr resized
        set area [expr {$area - ([$original getWidth] - [[$inst getMaster] getWidth]) * [$original getHeight] / double($dbu)}]
        break
      }
      replace_cell $name [$original getName]
    }
  }
  puts [format "eco: %d cells take a smaller size: cell area %.1f to %.1f um2 (goal %.1f um2), setup %.1f ps, hold %.1f ps" \
    $resized $area_start [area_of] $goal [sta::worst_slack -max] [sta::worst_slack -min]]
  lassign [electrical_violations] slew_after capacitance_after
  puts "eco: slew violations $slew_violations to $slew_after, capacitance violations $capacitance_violations to $capacitance_after"
  if {$slew_after > $slew_violations || $capacitance_after > $capacitance_violations} {
    puts "eco: FAIL the smaller cells break slew or capacitance limits"
    exit 1
  }
}

# PLACEMENT AND ROUTING
place_and_route $before $results

# OUTPUTS
write_results $results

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
