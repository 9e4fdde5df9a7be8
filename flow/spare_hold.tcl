# Second stage of release 1.3's spare stage: hold after routing, with no cell added. Reads the
# routed database that flow/spare.tcl wrote and sign-off's extraction of it. Routing the
# spares' tie nets and the resized cells' nets again can move a neighbouring clock wire by
# a fraction of a femtofarad, which only an extraction of the routed result shows. Every
# end whose hold slack lies under HOLD_FLOOR plus HOLD_MARGIN (ps) gets a slower driver
# where it stands: a slower size or threshold of the same kind, or for a buffer a hold
# buffer, no wider than the cell it replaces, while every path through it keeps
# SETUP_GUARD (ps) of setup slack and its outputs' slew stays under ECO_MAX_SLEW (ps), both
# at the slow corner, where sign-off judges them. HOLD_FLOOR is the level's release 1.2 sign-off figure;
# an end that stays under it fails the stage, one between it and the margin is reported.
# The same is done for every SRAM input whose hold, with the SRAMs' setup and hold times
# SRAM_DERATE percent longer, lies under SRAM_HOLD_MARGIN (ps): rerouted neighbours change
# the coupling on the nets into them too. Such an input that no longer closes fails the
# stage. Writes the final database, DEF, netlist and the flow's extraction under
# RESULTS_DIR; with nothing to repair, the routed database as it is.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

foreach name {START_DB START_PARASITICS SRAM_DERATE SRAM_HOLD_MARGIN HOLD_FLOOR HOLD_FLOOR_FAILS HOLD_MARGIN SETUP_GUARD ECO_MAX_SLEW SHIFT_SDC_FILE} {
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

# SETTINGS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# PARASITICS
# The session loads the slow and the fast corner, each with its own extraction: hold binds
# at the fast one, setup and slew at the slow one.
foreach view $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $view] : {}}] \
    $::env(START_PARASITICS)/[dict get {slow SS typical TT fast FF} $view].spef
}

# CHECKS
# Hold is judged as sign-off judges it, the SRAM inputs also with the SRAMs' checks longer.
set memories [get_lib_cells */fakeram*]
set derate [expr {$::env(SRAM_DERATE) / 100.0}]
set target [expr {$::env(HOLD_FLOOR) + $::env(HOLD_MARGIN)}]
set guard $::env(SETUP_GUARD)
set max_slew $::env(ECO_MAX_SLEW)

proc hold_ends {limit} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $limit -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [list [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]]
  }
  return [lsort -real -index 1 $ends]
}

# Slower masters that fit where a cell stands: the same kind at its threshold or a higher
# one, and for a buffer the hold buffers, no wider than the cell.
proc slower_fits {inst} {
  set master [$inst getMaster]
  if {![regexp {^([A-Za-z0-9]+?)(x[0-9p]+f?)_ASAP7_75t_([RL])$} [$master getName] -> kind size flavor]} {
    return {}
  }
  set flavors [dict get {L {L R} R {R}} $flavor]
  set kinds [expr {$kind eq "BUF" ? {BUF HB} : [list $kind]}]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {[regexp {^([A-Za-z0-9]+?)x[0-9p]+f?_ASAP7_75t_([RL])$} [$other getName] -> other_kind other_flavor]
          && [regsub {^HB[0-9]$} $other_kind HB] in $kinds && $other_flavor in $flavors
          && [$other getName] ne [$master getName]
          && [$other getWidth] <= [$master getWidth] && [$other getHeight] == [$master getHeight]} {
        lappend found [$other getName]
      }
    }
  }
  return $found
}

# Each end under its target gets the slower driver that reaches the target with the least
# change, or else the one that gains most, while every path through it keeps the setup
# guard and its outputs' slew stays under the bound. Returns the number of drivers changed.
proc slow_down {ends target} {
  global block guard max_slew
  set swapped 0
  foreach end $ends {
    set pin [lindex $end 0]
    if {[hold_at $pin] >= $target} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {[$inst isDoNotTouch]} continue
    set original [[$inst getMaster] getName]
    set start [hold_at $pin]
    puts "spare:   $pin: driver [$inst getName] ($original), choices [slower_fits $inst]"
    set best ""
    foreach name [slower_fits $inst] {
      replace_cell [$inst getName] $name
      set hold [hold_at $pin]
      set setup [setup_through [$inst getName]]
      set slew [output_slew [$inst getName]]
      replace_cell [$inst getName] $original
      if {$setup < $guard || $slew > $max_slew || $hold <= $start} continue
      if {$best eq "" || ($hold >= $target && ([lindex $best 1] < $target || $hold < [lindex $best 1]))
          || ([lindex $best 1] < $target && $hold > [lindex $best 1])} {
        set best [list $name $hold $setup]
      }
    }
    if {$best ne ""} {
      replace_cell [$inst getName] [lindex $best 0]
      incr swapped
      puts [format "spare: %s: %s from %s to %s, hold %.2f to %.2f ps, setup through it %.1f ps" \
        $pin [$inst getName] $original [lindex $best 0] $start [hold_at $pin] [setup_through [$inst getName]]]
    }
  }
  return $swapped
}

# The SRAM inputs' ends under a limit, with the SRAMs' checks SRAM_DERATE percent longer.
set srams [get_cells -quiet -filter "ref_name =~ fakeram*" *]
set sram_inputs [expr {[llength $srams] ? [get_pins -of_objects $srams -filter "direction == input && !is_clock"] : {}}]
proc sram_ends {limit} {
  global memories derate sram_inputs
  if {![llength $sram_inputs]} { return {} }
  set_timing_derate -early [expr {1.0 + $derate}] -cell_check $memories
  set_timing_derate -late [expr {1.0 + $derate}] -cell_check $memories
  set ends {}
  foreach path [find_timing_paths -path_delay min -to $sram_inputs -slack_max $limit -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [list [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]]
  }
  set_timing_derate -early 1.0 -cell_check $memories
  set_timing_derate -late 1.0 -cell_check $memories
  return [lsort -real -index 1 $ends]
}

set short [hold_ends $target]
set sram_short [sram_ends $::env(SRAM_HOLD_MARGIN)]
puts [format "spare: routed: setup %.1f ps, hold %.1f ps; %d ends under %.1f ps of hold, %d SRAM inputs under %s ps with the SRAM checks %s%% longer" \
  [sta::worst_slack -max] [sta::worst_slack -min] [llength $short] $target [llength $sram_short] $::env(SRAM_HOLD_MARGIN) $::env(SRAM_DERATE)]
foreach end [concat $short $sram_short] {
  puts [format "spare:   %s %.2f ps" {*}$end]
}

if {[llength $short] || [llength $sram_short]} {
  set before [net_pins]
  remove_fillers
  global_route -start_incremental
  set swapped [slow_down $short $target]
  # The SRAM inputs are judged with the SRAMs' checks longer, so the derate stays on while
  # their drivers are chosen.
  set_timing_derate -early [expr {1.0 + $derate}] -cell_check $memories
  set_timing_derate -late [expr {1.0 + $derate}] -cell_check $memories
  incr swapped [slow_down $sram_short $::env(SRAM_HOLD_MARGIN)]
  set_timing_derate -early 1.0 -cell_check $memories
  set_timing_derate -late 1.0 -cell_check $memories
  set left [hold_ends $target]
  puts [format "spare: %d drivers resized, %d ends left under %.1f ps" $swapped [llength $left] $target]
  foreach end $left {
    puts [format "spare:   left %s %.2f ps" {*}$end]
  }
  # The margins are aimed at, the floors are held: an end left under the release 1.2
  # figure, or an SRAM input that no longer closes with the checks longer, fails the stage,
  # where HOLD_FLOOR_FAILS is 1. At the top it is 0: there the timer reads the input-port
  # ends about 1.3 ps under sign-off, and sign-off's goal judges the floor.
  set below [hold_ends $::env(HOLD_FLOOR)]
  if {[llength $below] && $::env(HOLD_FLOOR_FAILS)} {
    puts "spare: FAIL [llength $below] hold ends under the release 1.2 figure of $::env(HOLD_FLOOR) ps that no slower driver closes"
    exit 1
  }
  place_and_route $before $results
} else {
  puts "spare: nothing to repair"
}

# SRAM MARGIN
set sram_left [sram_ends 0]
foreach end $sram_left {
  puts [format "spare:   SRAM input left %s %.2f ps" {*}$end]
}
if {[llength $sram_left]} {
  puts "spare: FAIL [llength $sram_left] SRAM inputs miss hold with the SRAM checks $::env(SRAM_DERATE)% longer"
  exit 1
}
puts "spare: every SRAM input closes hold with the SRAM checks $::env(SRAM_DERATE)% longer"

# OUTPUTS
write_results $results
file copy -force [file join [file dirname $::env(START_DB)] spares.csv] $results/spares.csv

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
foreach view $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $view] : {}}] $results/6_final.spef
}
set summary $results/6_spare_hold_summary.rpt
file delete $summary
set channel [open $summary w]
puts $channel [format "spare: cell area %.1f um2" [area_of]]
foreach mode {func shift} sdc [list $::env(FUNC_SDC_FILE) $::env(SHIFT_SDC_FILE)] {
  read_sdc $sdc
  foreach view $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $view] : {}}]
    puts $channel [format "final %s, %s: setup %.1f ps, hold %.1f ps" $mode $view \
      [sta::worst_slack -max {*}$scope] [sta::worst_slack -min {*}$scope]]
  }
}
close $channel
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [exec cat $summary]
