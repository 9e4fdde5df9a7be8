source [file join [file dirname [info script]] setup.tcl]

read_db $results/4_place.odb

# The views take the SDC without its driving cells, because a model would count the clock
# port's driver into every arc.
set constraints $results/5_abstract.sdc
set input [open $::env(SDC_FILE)]
set output [open $constraints w]
foreach line [split [read $input] "\n"] {
  if {![string match "*set_driving_cell*" $line]} {
    puts $output $line
  }
}
close $input
close $output
read_sdc $constraints
source $platform/setRC.tcl
estimate_parasitics -placement

# VIEWS
write_timing_model -library_name ${design}_$corner -cell_name $design $results/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
