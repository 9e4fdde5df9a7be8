source flow/setup.tcl

foreach name {RESULTS_DIR SPEF SDC PINS} {
  if {![info exists ::env($name)]} {
    error "end_slack: $name is not set"
  }
}
read_db $results/6_final.odb
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# SLACK AT THE ENDS
# Worst setup and hold slack at each pin named, and the start of its worst hold path.
foreach pattern $::env(PINS) {
  set pins [get_pins -quiet $pattern]
  if {![llength $pins]} {
    error "end_slack: $pattern matches no pin"
  }
  foreach pin $pins {
    set hold [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
    set setup [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
    if {$hold eq "" || $setup eq ""} {
      error "end_slack: no constrained path to [get_full_name $pin]"
    }
    puts [format "end_slack %s %s setup %.1f hold %.1f from %s" $corner [get_full_name $pin] \
      [sta::time_sta_ui [$setup slack]] [sta::time_sta_ui [$hold slack]] [get_full_name [$hold startpoint]]]
  }
}
