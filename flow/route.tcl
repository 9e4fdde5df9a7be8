source [file join [file dirname [info script]] setup.tcl]

read_db $results/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

set block [ord::get_db_block]

# SETTINGS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# GLOBAL ROUTE
# Overflow stops the stage, and the congestion report shows where.
global_route -congestion_report_file $results/6_congestion.rpt -verbose

# TIMING REPAIR
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
# Setup in functional mode, hold with scan_en free (see flow/place.tcl).
read_sdc $::env(FUNC_SDC_FILE)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
read_sdc $::env(SDC_FILE)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only
detailed_placement
global_route -end_incremental -congestion_report_file $results/6_congestion_repair.rpt

estimate_parasitics -global_routing
set summary $results/6_route_summary.rpt
file delete $summary
summarize $summary "global route"

# ANTENNAS
# The kit's technology LEF states no antenna rules, so both steps are expected to find
# nothing; they stay for a kit that has them.
repair_antennas
check_antennas

# DETAILED ROUTE
detailed_route -output_drc $results/6_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
check_antennas

# FILL
# Plain fillers of both flavors close every gap, taps stay where the floorplan put them. Decap cells are
# left out, since their metal can come too close to wires placed before them.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# OUTPUTS
# The database goes to the hold ECO, with the extraction that it judges hold by. It is
# written first, since extraction drops the router's patches.
write_db $results/6_route.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_route.spef
foreach view $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $view] : {}}] $results/6_route.spef
}
summarize $summary "routed, extracted"
puts [exec cat $summary]
