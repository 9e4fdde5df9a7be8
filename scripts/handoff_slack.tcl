source flow/setup.tcl

foreach name {RESULTS_DIR SPEF SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "handoff_slack: $name is not set or cannot be read"
  }
}

read_db $results/6_final.odb
read_spef $::env(SPEF)

# The hand-off file stands alone, so it is read as integration reads it, with no sign-off
# procedures and no tree flag.
read_sdc $::env(SDC)
check_setup -verbose

# WORST SLACK
# A file that constrains nothing leaves no path to time, which must not read as a pass.
foreach {kind option} {setup -max hold -min} {
  set paths [find_timing_paths -path_delay [string range $option 1 end] -group_path_count 1]
  if {![llength $paths]} {
    error "handoff_slack: no constrained $kind path under $::env(SDC)"
  }
  puts [format "handoff_slack %s %s %.1f" $corner $kind [get_property [lindex $paths 0] slack]]
}
