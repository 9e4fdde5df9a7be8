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
