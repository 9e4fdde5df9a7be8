source [file join [file dirname [info script]] setup.tcl]

read_db $results/6_final.odb

# The views take the constraints without their driving cells, because a model would count
# the clock port's driver into every arc. Sourced constraint files are copied in, so that
# their driving cells go too.
proc without_drivers {path output} {
  set input [open $path]
  foreach line [split [read $input] "\n"] {
    if {[regexp {^\s*source\s+(constraints/\S+)} $line -> inner]} {
      without_drivers $inner $output
    } elseif {![string match "*set_driving_cell*" $line]} {
      puts $output $line
    }
  }
  close $input
}

set constraints $results/7_abstract_$corner.sdc
set output [open $constraints w]
without_drivers $::env(SDC_FILE) $output
close $output
set ::clock_tree_built 1
read_sdc $constraints
source $platform/setRC.tcl
read_spef $results/6_final.spef

# CLOCK ARRIVAL
# The mean late clock arrival at the flops from the clock port, which the top's tree needs
# to balance the partition's flops against its own (flow/cts.tcl). A view gives only the
# earliest and latest arrival.
set total 0.0
set count 0
foreach pin [all_registers -edge_triggered -rise_clock clk -clock_pins] {
  if {![get_property [$pin instance] is_macro]} {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
}
if {!$count} {
  error "abstract: no flop on clk"
}
set channel [open $results/${design}_$corner.clock w]
puts $channel [format "mean_register_clock_ps %.2f" [expr {$total / $count}]]
close $channel

# VIEWS
write_timing_model -library_name ${design}_$corner -cell_name $design $results/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
