proc fail {message} {
  puts "flat: FAIL $message"
  exit 1
}
source [file join [file dirname [info script]] timing_common.tcl]

foreach name {CORNER MODE OUT TOP_SIGNOFF ENGINE_SIGNOFF BANK_SIGNOFF} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT)
file mkdir $out

# LIBRARIES
set suffix [dict get {slow SS typical TT fast FF} $corner]
read_cell_libraries $suffix

# NETLISTS
read_verilog [need $::env(BANK_SIGNOFF)/layout/final.v]
read_verilog [need $::env(ENGINE_SIGNOFF)/layout/final.v]
read_verilog [need $::env(TOP_SIGNOFF)/layout/final.v]
if {![link_design trex]} { fail "the top does not link" }

set banks [lsort [lmap cell [get_cells -quiet -filter "ref_name == trex_bank" *] { get_full_name $cell }]]
set engines [lmap cell [get_cells -quiet -filter "ref_name == trex_engine" *] { get_full_name $cell }]
if {[llength $banks] != 4 || [llength $engines] != 1} { fail "expected four banks and one engine, found $banks $engines" }

# PARASITICS
read_parasitics [need $::env(TOP_SIGNOFF)/parasitics/$suffix.spef]
foreach bank $banks { read_parasitics [need $::env(BANK_SIGNOFF)/parasitics/$suffix.spef] $bank }
read_parasitics [need $::env(ENGINE_SIGNOFF)/parasitics/$suffix.spef] [lindex $engines 0]
set unannotated [unannotated_loads]
if {$unannotated} { fail "$unannotated loaded drivers have no parasitics" }

# CONSTRAINTS
# The tree is built, so the SDC propagates the clock and budgets the ports from the mean arrival.
set ::clock_tree_built 1
read_sdc [need constraints/trex.$mode.sdc]
if {[llength [all_clocks]] != 1} { fail "the $mode constraints define [llength [all_clocks]] clocks" }

# SLACK
set summary [open $out/summary.txt w]
puts $summary "corner $corner"
puts $summary "mode $mode"
puts $summary "layouts $::env(TOP_SIGNOFF) $::env(ENGINE_SIGNOFF) $::env(BANK_SIGNOFF)"
puts $summary "unannotated $unannotated"
foreach {check delay} {setup max hold min} {
  puts $summary "${check}_wns [format %.2f [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_cmd $delay]])}]]"
  puts $summary "${check}_worst [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd $delay]]]"
  puts $summary "${check}_tns [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]]"
  report_checks -path_delay $delay -group_path_count 5 -fields {slew capacitance} -digits 1 > $out/$check.rpt
}
close $summary

if {$mode ne "func"} { exit 0 }

# CLOCK ARRIVALS
# Every rising-edge register and SRAM clock pin, with the late and the early arrival of the rise.
set sinks [all_registers -edge_triggered -rise_clock clk -clock_pins]
set arrivals [open $out/clock.tsv w]
puts $arrivals "pin\tlevel\tlate\tearly"
foreach pin $sinks {
  set name [get_full_name $pin]
  set level top
  regexp {^(u_bank\d|u_engine)/} $name -> level
  set cell [get_property [$pin instance] ref_name]
  if {[string match fakeram* $cell]} { set kind sram } else { set kind flop }
  puts $arrivals "$name\t$level/$kind\t[get_property $pin arrival_max_rise]\t[get_property $pin arrival_min_rise]"
}
close $arrivals

# PARTITION CLOCK ENTRIES
# A hierarchical pin has no arrival of its own, so each partition's clock is taken at the
# first cells inside it, the earliest of which stands for its pin.
set entries [open $out/clock_entry.tsv w]
puts $entries "partition\tpin\tlate\tearly"
foreach partition [concat $banks $engines] {
  set loads [get_pins -quiet -of_objects [get_nets $partition/clk] -filter "direction == input && !is_hierarchical"]
  if {![llength $loads]} { fail "no cell inside $partition takes its clock" }
  set first [lindex [lsort -real -index 1 [lmap pin $loads { list $pin [get_property $pin arrival_max_rise] }]] 0 0]
  puts $entries "$partition\t[get_full_name $first]\t[get_property $first arrival_max_rise]\t[get_property $first arrival_min_rise]"
}
close $entries

# CROSSBAR STATIONS
# Hold from the request station into each bank, and from each bank into its response station.
proc station {pattern} {
  set found [get_cells -quiet $pattern]
  if {![llength $found]} { fail "no register matches $pattern" }
  return $found
}
set requests [station u_gate_stations.bank_req_*]
set responses [station u_gate_stations.station_*]

proc worst_hold {args} {
  set paths [find_timing_paths -path_delay min -group_path_count 1 {*}$args]
  if {![llength $paths]} { fail "no hold path $args" }
  return [format %.2f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}
set stations [open $out/station.tsv w]
puts $stations "bank\trequest\tresponse"
foreach bank $banks {
  set inputs [get_pins $bank/req_*]
  set outputs [get_pins $bank/rsp_*]
  set request [worst_hold -from $requests -through $inputs]
  set response [worst_hold -through $outputs -to $responses]
  puts $stations "$bank\t$request\t$response"
  report_checks -path_delay min -from $requests -through $inputs -digits 1 > $out/station_$bank.rpt
  report_checks -path_delay min -through $outputs -to $responses -digits 1 >> $out/station_$bank.rpt
}
close $stations
