proc fail {message} {
  puts "sram_margin: FAIL $message"
  exit 1
}
source [file join [file dirname [info script]] timing_common.tcl]

foreach name {LEVEL CORNER MODE OUT NOMINAL_DERATE TOP_SIGNOFF ENGINE_SIGNOFF BANK_SIGNOFF} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT)
set nominal [expr {$::env(NOMINAL_DERATE) / 100.0}]
if {![dict exists {bank trex_bank engine trex_engine top trex} $level]} { fail "no level $level" }
if {![dict exists {slow SS fast FF} $corner]} { fail "no corner $corner: slow or fast" }
set design [dict get {bank trex_bank engine trex_engine top trex} $level]
set suffix [dict get {slow SS fast FF} $corner]
set signoff [dict create top $::env(TOP_SIGNOFF) engine $::env(ENGINE_SIGNOFF) bank $::env(BANK_SIGNOFF)]
file mkdir $out

# LIBRARIES
read_cell_libraries $suffix

# NETLISTS
# The top is read flat, with the partitions' final netlists, since its SRAMs lie inside them.
set levels [expr {$level eq "top" ? {bank engine top} : [list $level]}]
foreach part $levels {
  read_verilog [need [dict get $signoff $part]/layout/final.v]
}
if {![link_design $design]} { fail "$design does not link" }

# PARASITICS
read_parasitics [need [dict get $signoff $level]/parasitics/$suffix.spef]
if {$level eq "top"} {
  foreach part {bank engine} {
    set copies [get_cells -quiet -filter "ref_name == trex_$part" *]
    if {![llength $copies]} { fail "the top has no trex_$part" }
    foreach copy $copies {
      read_parasitics [need [dict get $signoff $part]/parasitics/$suffix.spef] [get_full_name $copy]
    }
  }
}
set unannotated [unannotated_loads]
if {$unannotated} { fail "$unannotated loaded drivers have no parasitics" }

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc [need constraints/$design.$mode.sdc]

# SRAMS
set srams [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*" *]
if {![llength $srams]} { fail "no SRAM in $design" }
set memories [get_lib_cells */fakeram*]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input && !is_clock"]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]

# A derate d scales the SRAMs' delays by 1 - d early and 1 + d late, as the SDC does with
# its doubled derate. With checks, their setup and hold times grow by 1 + d as well; the
# early factor is the one that OpenSTA applies to a hold check.
proc derate {delays checks} {
  global memories
  set_timing_derate -early [expr {1.0 - $delays}] -cell_delay $memories
  set_timing_derate -late [expr {1.0 + $delays}] -cell_delay $memories
  set_timing_derate -early [expr {1.0 + $checks}] -cell_check $memories
  set_timing_derate -late [expr {1.0 + $checks}] -cell_check $memories
}

proc worst {delay} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
}

# Slack of the worst path of the kind, read at once, since the next search frees the path.
proc worst_through {delay args} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {![llength $ends]} { return "" }
  return [format %.2f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

proc closes {delays checks} {
  derate $delays $checks
  return [expr {[worst max] >= 0 && [worst min] >= 0}]
}

# Largest derate, to the step, at which setup and hold close; checks follow the delays when
# with_checks is 1. Returns the derate and whether it stopped at the ceiling.
set step 0.0025
set ceiling 0.95
proc largest {with_checks} {
  global step ceiling
  if {![closes 0.0 0.0]} { return [list -1 0] }
  set low 0.0
  set high 0.1
  while {[closes $high [expr {$with_checks * $high}]]} {
    set low $high
    if {$high >= $ceiling} { return [list $ceiling 1] }
    set high [expr {min(2 * $high, $ceiling)}]
  }
  while {$high - $low > $step} {
    set middle [expr {($low + $high) / 2}]
    if {[closes $middle [expr {$with_checks * $middle}]]} { set low $middle } else { set high $middle }
  }
  return [list $low 0]
}

proc binding {name delays checks} {
  global out
  derate $delays $checks
  set check [expr {[worst max] < [worst min] ? "max" : "min"}]
  report_checks -path_delay $check -digits 1 > $out/$name.rpt
  return [dict get {max setup min hold} $check]
}

# SLACK AT THE SDC'S DERATE
set summary [open $out/summary.txt w]
puts $summary "level $level"
puts $summary "corner $corner"
puts $summary "mode $mode"
puts $summary "layouts [join [lmap part $levels { dict get $signoff $part }]]"
puts $summary "srams [llength $srams]"
puts $summary "nominal_pct $::env(NOMINAL_DERATE)"
derate $nominal 0.0
foreach {check delay} {setup max hold min} {
  puts $summary "${check}_worst [format %.2f [worst $delay]]"
  puts $summary "${check}_from_sram [worst_through $delay -through $sram_outputs]"
  puts $summary "${check}_to_sram [worst_through $delay -to $sram_inputs]"
  report_checks -path_delay $delay -through $sram_outputs -group_path_count 5 -digits 1 > $out/${check}_from_sram.rpt
  report_checks -path_delay $delay -to $sram_inputs -group_path_count 5 -digits 1 > $out/${check}_to_sram.rpt
}

# MARGIN
foreach {kind with_checks words} {delays 0 "delays" all 1 "delays, setup and hold times"} {
  lassign [largest $with_checks] found capped
  puts $summary "margin_${kind}_pct [format %.2f [expr {100 * $found}]]"
  puts $summary "capped_$kind $capped"
  if {$found >= 0 && !$capped} {
    set beyond [expr {$found + $step}]
    puts $summary "binding_$kind [binding binding_$kind $beyond [expr {$with_checks * $beyond}]]"
  }
  puts "sram_margin: $level $corner $mode: setup and hold close up to [format %.2f [expr {100 * $found}]]% on the SRAMs' $words"
}
# ENDS SHORT OF THE MARGIN
# Every SRAM input end whose hold or setup fails with the delays and the checks both taken
# at the nominal derate: the pin, its kind, the cell that drives it and the slack there.
derate $nominal $nominal
set short [open $out/short_ends.tsv w]
puts $short "check\tpin\tslack\tdriver\tdriver_cell"
set count 0
foreach {check delay} {hold min setup max} {
  foreach path [find_timing_paths -path_delay $delay -to $sram_inputs -slack_max -0.0 \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$path pin]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set driver_cell [expr {[llength $driver] ? [get_property [get_cells -of_objects $driver] ref_name] : "port"}]
    set driver_name [expr {[llength $driver] ? [get_full_name $driver] : [get_full_name [get_ports -quiet -of_objects [get_nets -of_objects $pin]]]}]
    puts $short [format "%s\t%s\t%.2f\t%s\t%s" $check [get_full_name $pin] [sta::time_sta_ui [$path slack]] $driver_name $driver_cell]
    incr count
  }
}
close $short
puts $summary "short_ends $count"
close $summary
