source [file join [file dirname [info script]] setup.tcl]

read_db $results/4_place.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# SETTINGS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 and M5
# at about 20, which made the stock estimate build deeper trees than needed.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# CLOCK TREE
set tree_buffers [lmap size $::env(CTS_BUFFERS) {string cat BUF${size}_ASAP7_75t_L}]
clock_tree_synthesis -root_buf [lindex $tree_buffers end] -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr root_only {*}$::env(CTS_ARGS)

# The SRAMs stay on the tree as sinks. Taken off it and fed by script from the tree's
# nets, they came within 10 ps of the flops at the slow corner but 110 ps late at the
# fast one, where the long feed wire weighs more.

# TIMING REPAIR
# Port budgets follow the tree once it stands, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report $results/5_cts.rpt
set summary $results/5_cts_summary.rpt
file delete $report $summary
foreach {mode constraints} [list flow $::env(SDC_FILE) func $::env(FUNC_SDC_FILE)] {
  read_sdc $constraints
  set channel [open $report a]
  puts $channel "MODE $mode ($constraints)"
  close $channel
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout capacitance slew input_pin} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout capacitance slew input_pin} -digits 1 >> $report
  set channel [open $summary a]
  foreach view $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $view] : {}}]
    puts $channel [format "mode %s, %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps)" \
      $mode $view [sta::worst_slack -max {*}$scope] [sta::total_negative_slack -max {*}$scope] \
      [sta::worst_slack -min {*}$scope] [sta::total_negative_slack -min {*}$scope]]
  }
  close $channel
}
report_clock_skew >> $report
report_clock_latency >> $report
report_design_area >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
puts [exec cat $summary]

write_db $results/5_cts.odb
