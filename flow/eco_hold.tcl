# Second stage of the release ECO: hold after routing. Reads the routed database that
# flow/eco_release.tcl wrote and sign-off's extraction of it, and repairs every end whose
# hold slack lies under HOLD_FLOOR plus ECO_HOLD_MARGIN (ps), with the SRAMs' setup and hold
# times taken SRAM_DERATE percent longer as in the first stage. Routing the first stage's
# nets again moves neighbouring wires, the clock's among them, by a picosecond or two of
# delay, which only an extraction of the routed result shows. HOLD_FLOOR is the level's
# hold slack at its release 1.1 sign-off. Writes the final database, DEF, netlist and the
# flow's extraction under RESULTS_DIR; with nothing to repair, the routed database as it is.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

foreach name {START_DB START_PARASITICS SRAM_DERATE HOLD_FLOOR ECO_HOLD_MARGIN SETUP_GUARD SHIFT_SDC_FILE} {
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
# Sign-off's extraction of the first stage's routed database, one file a corner.
foreach view $corners {
  read_spef -corner $view $::env(START_PARASITICS)/[dict get {slow SS typical TT fast FF} $view].spef
}

# CHECKS
set memories [get_lib_cells */fakeram*]
set derate [expr {$::env(SRAM_DERATE) / 100.0}]
set_timing_derate -early [expr {1.0 + $derate}] -cell_check $memories
set_timing_derate -late [expr {1.0 + $derate}] -cell_check $memories
set target [expr {$::env(HOLD_FLOOR) + $::env(ECO_HOLD_MARGIN)}]
set guard $::env(SETUP_GUARD)

proc hold_ends {limit} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $limit -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [list [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]]
  }
  return [lsort -real -index 1 $ends]
}

set short [hold_ends $target]
puts [format "eco: routed: setup %.1f ps, hold %.1f ps; %d ends under %.1f ps of hold" \
  [sta::worst_slack -max] [sta::worst_slack -min] [llength $short] $target]
foreach end $short {
  puts [format "eco:   %s %.2f ps" {*}$end]
}

if {[llength $short]} {
  set before_area [area_of]
  set before [net_pins]
  remove_fillers
  global_route -start_incremental
  # A slower driver of the same width first, then hold cells for what stays short.
  set swapped [slow_drivers $short $target $guard]
  set cells_before [llength [$block getInsts]]
  if {[llength [hold_ends $target]]} {
    repair_timing -hold -hold_margin $target -hold_missed_only
  }
  set added [expr {[llength [$block getInsts]] - $cells_before}]
  puts [format "eco: %d drivers resized, %d hold cells added, %d ends left under %.1f ps; cell area %.1f to %.1f um2" \
    $swapped $added [llength [hold_ends $target]] $target $before_area [area_of]]
  place_and_route $before $results
} else {
  puts "eco: nothing to repair"
}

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
puts $channel [format "eco: cell area %.1f um2" [area_of]]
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
