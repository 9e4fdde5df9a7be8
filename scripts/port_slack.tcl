source flow/setup.tcl

read_db $results/6_final.odb
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Worst setup slack of the paths through each group of ports, or of partition pins where a
# pattern names an instance, each direction on its own.
foreach {group pattern} $::env(PORT_GROUPS) {
  foreach direction {input output} {
    if {[string first / $pattern] >= 0} {
      set points [get_pins -quiet -filter "direction == $direction" $pattern]
      set side -through
    } else {
      set points [get_ports -quiet -filter "direction == $direction" $pattern]
      set side [expr {$direction eq "input" ? "-from" : "-to"}]
    }
    if {![llength $points]} continue
    set paths [find_timing_paths $side $points -path_delay max -group_path_count 1]
    if {![llength $paths]} {
      error "port_slack: no path through the $direction ports of $group"
    }
    puts [format "port_slack %s %s %.1f" $group $direction [get_property [lindex $paths 0] slack]]
  }
}
