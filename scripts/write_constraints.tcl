source flow/setup.tcl

read_db $results/6_final.odb
foreach view $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $view] : {}}] $results/6_final.spef
}

# The signed-off constraints after the tree, so that every port delay counts from the
# register nearest the mean clock arrival at all three corners at once. The timer writes
# them back with the numbers filled in and nothing sourced.
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -digits 4 $::env(OUT)

# The reference pin stands only for a time: the clock arrival at the register nearest the
# mean arrival over all of the level's registers, midway between early and late. Its name
# is the netlist's own; the comment at the end gives the time at each corner, so that the
# budgets can be taken against any pin, or the clock, with that arrival.
set reference [lindex [at_mean_arrival clk] end]
set arrivals [::clock_arrival::sinks clk]
set channel [open $::env(OUT) a]
puts $channel "# -reference_pin [get_full_name $reference]: the register clock pin nearest the mean clock"
puts $channel "# arrival over the level's registers, which the port budgets count from. Its arrival,"
puts $channel "# midway between early and late:"
dict for {view pins} $arrivals {
  puts $channel [format "#   %s: %.1f ps (mean over all registers %.1f ps)" $view \
    [dict get $pins $reference] [::clock_arrival::mean $pins]]
}
close $channel
