# Second stage of release 1.3's spare stage: hold after routing, with no cell added. Reads the
# routed database that flow/spare.tcl wrote and sign-off's extraction of it. Routing the
# spares' tie nets and the resized cells' nets again can move a neighbouring clock wire by
# a fraction of a femtofarad, which only an extraction of the routed result shows. Every
# end whose hold slack lies under HOLD_FLOOR plus HOLD_MARGIN (ps) gets a slower driver
# where it stands: a slower size or threshold of the same kind, or for a buffer a hold
# buffer, no wider than the cell it replaces, while every path through it keeps
# SETUP_GUARD (ps) of setup slack. HOLD_FLOOR is the level's release 1.2 sign-off figure;
# an end that stays under it fails the stage, one between it and the margin is reported.
# Hold into the SRAMs with their setup and hold times SRAM_DERATE percent longer must still
# close afterwards. Writes the final database, DEF, netlist and the flow's extraction under
# RESULTS_DIR; with nothing to repair, the routed database as it is.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

foreach name {START_DB START_PARASITICS SRAM_DERATE HOLD_FLOOR HOLD_MARGIN SETUP_GUARD SHIFT_SDC_FILE} {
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
foreach view $corners {
  read_spef -corner $view $::env(START_PARASITICS)/[dict get {slow SS typical TT fast FF} $view].spef
}

# CHECKS
# Hold is judged as sign-off judges it; the SRAM margin, with the SRAMs' setup and hold times
# SRAM_DERATE percent longer, is checked after the repair and must close.
set memories [get_lib_cells */fakeram*]
set derate [expr {$::env(SRAM_DERATE) / 100.0}]
set target [expr {$::env(HOLD_FLOOR) + $::env(HOLD_MARGIN)}]
set guard $::env(SETUP_GUARD)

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

set short [hold_ends $target]
puts [format "spare: routed: setup %.1f ps, hold %.1f ps; %d ends under %.1f ps of hold" \
  [sta::worst_slack -max] [sta::worst_slack -min] [llength $short] $target]
foreach end $short {
  puts [format "spare:   %s %.2f ps" {*}$end]
}

if {[llength $short]} {
  set before [net_pins]
  remove_fillers
  global_route -start_incremental
  set swapped 0
  foreach end $short {
    set pin [lindex $end 0]
    if {[hold_at $pin] >= $target} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {[$inst isDoNotTouch]} continue
    set original [[$inst getMaster] getName]
    set start [hold_at $pin]
    puts "spare:   $pin: driver [$inst getName] ($original), choices [slower_fits $inst]"
    # The least change that reaches the target, else the one that gains most.
    set best ""
    foreach name [slower_fits $inst] {
      replace_cell [$inst getName] $name
      set hold [hold_at $pin]
      set setup [setup_through [$inst getName]]
      set worst [sta::worst_slack -min]
      replace_cell [$inst getName] $original
      if {$setup < $guard || $hold <= $start} continue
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
  set left [hold_ends $target]
  puts [format "spare: %d drivers resized, %d ends left under %.1f ps" $swapped [llength $left] $target]
  foreach end $left {
    puts [format "spare:   left %s %.2f ps" {*}$end]
  }
  # The margin is aimed at, the floor is held: an end left under the release 1.2 figure
  # fails the stage.
  set below [hold_ends $::env(HOLD_FLOOR)]
  if {[llength $below]} {
    puts "spare: FAIL [llength $below] hold ends under the release 1.2 figure of $::env(HOLD_FLOOR) ps that no slower driver closes"
    exit 1
  }
  place_and_route $before $results
} else {
  puts "spare: nothing to repair"
}

# SRAM MARGIN
set_timing_derate -early [expr {1.0 + $derate}] -cell_check $memories
set_timing_derate -late [expr {1.0 + $derate}] -cell_check $memories
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "direction == input && !is_clock"]
set sram_hold [sta::worst_slack -min]
if {[llength $sram_inputs]} {
  set paths [find_timing_paths -path_delay min -to $sram_inputs -group_path_count 1 -endpoint_path_count 1]
  set sram_hold [sta::time_sta_ui [[lindex $paths 0] slack]]
}
puts [format "spare: hold into the SRAMs with their checks %s%% longer: %.2f ps" $::env(SRAM_DERATE) $sram_hold]
set_timing_derate -early 1.0 -cell_check $memories
set_timing_derate -late 1.0 -cell_check $memories
if {$sram_hold < 0} {
  puts "spare: FAIL the SRAM margin is lost"
  exit 1
}

# OUTPUTS
write_results $results
file copy -force [file join [file dirname $::env(START_DB)] spares.csv] $results/spares.csv

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
foreach view $corners {
  read_spef -corner $view $results/6_final.spef
}
set summary $results/6_spare_hold_summary.rpt
file delete $summary
set channel [open $summary w]
puts $channel [format "spare: cell area %.1f um2" [area_of]]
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
