source [file join [file dirname [info script]] setup.tcl]

read_db $results/6_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

set block [ord::get_db_block]

# SETTINGS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# HOLD ECO
# Hold was repaired on the global routes to HOLD_MARGIN, and the detailed routes can come
# out a few picoseconds worse (a port-input path of the engine by 4.8 ps). On the routed
# database, with the route stage's extraction, the ends below HOLD_ECO_MARGIN get hold
# buffers; only the nets that these touch are routed again. The extraction matched
# sign-off's hold within 0.6 ps at release 1.0.
foreach view $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $view] : {}}] $results/6_route.spef
}
set margin $::env(HOLD_ECO_MARGIN)
set worst [sta::worst_slack -min]
puts [format "eco: worst hold slack %.1f ps before the ECO, margin %s ps" $worst $margin]

# SETUP ECO
# Detailed routing can lose setup that global routing had met. Ends under SETUP_MARGIN in
# functional mode are repaired on the routed database, ahead of the hold repair and in the
# same incremental round, so that few nets are routed again. In release 1.6 no level had
# such an end, so this repair changed nothing.
set setup_margin $::env(SETUP_MARGIN)
read_sdc $::env(FUNC_SDC_FILE)
set setup_worst [sta::worst_slack -max]
read_sdc $::env(SDC_FILE)
puts [format "eco: worst setup slack %.1f ps before the ECO, margin %s ps" $setup_worst $setup_margin]

# Each net's pins, to find the nets that the repair changes.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# PORT BUFFERS
# The placement stage buffers every switching port, but buffer_ports passes over the scan
# ports, which a repair or hold buffer then meets first. Where none does, as at the
# engine's scan_in[1] once its hold buffer was no longer needed, the port is given a
# buffer of its own here.
proc unbuffered_inputs {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk" || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal] && ![string match "BUF*" [[[$iterm getInst] getMaster] getName]]} {
        lappend ports [$bterm getName]
        break
      }
    }
  }
  return $ports
}
# USEFUL SKEW
# An end short of setup takes its register's clock later, through buffers on its clock
# pin, where every path that the register launches has twice the time to give. The hold
# repair that follows covers the paths into it. The buffers raise the level's latest clock
# arrival, which its timing view gives the top's tree, and spread the clock over both
# levels (runs/repair-release-1.6.rst, section 2).
proc skew_short_ends {margin} {
  set buffer_delay 20.0
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 20 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set short [expr {$margin - [get_property $path slack]}]
    set register [get_cells -of_objects $end]
    set clock_pin [get_pins -of_objects $register -filter "is_clock==1"]
    if {[llength $clock_pin] != 1} {
      continue
    }
    set launched [find_timing_paths -path_delay max -from $clock_pin]
    set spare [expr {[llength $launched] ? [get_property [lindex $launched 0] slack] : 1e6}]
    if {$spare < 2 * $short} {
      puts [format "eco: %s %.1f ps short, launches with %.1f ps, left" [get_full_name $end] $short $spare]
      continue
    }
    set count [expr {int(ceil($short / $buffer_delay))}]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $clock_pin -buffer_name skew_buffer -net_name skew_net
    }
    puts [format "eco: %s %.1f ps short, launches with %.1f ps, %d clock buffers" [get_full_name $end] $short $spare $count]
  }
}

set unbuffered [unbuffered_inputs]
puts "eco: [llength $unbuffered] input ports meet logic with no buffer: $unbuffered"

if {$worst < $margin || $setup_worst < $setup_margin || [llength $unbuffered] > 0} {
  set before [net_pins]
  remove_fillers
  global_route -start_incremental
  foreach port $unbuffered {
    insert_buffer -buffer_cell BUFx3_ASAP7_75t_R -net [get_nets -of_objects [get_ports $port]] \
      -buffer_name port_buffer
  }
  # Only the short ends' clocks change, so that no data net is routed again: a full
  # setup repair touched 277 nets for one end of the bank, and sizing alone resized the
  # driver of a 16-load net, whose wire was then routed round the SRAMs (436 ps of slew
  # at sign-off against the library's 320).
  if {$setup_worst < $setup_margin} {
    read_sdc $::env(FUNC_SDC_FILE)
    skew_short_ends $setup_margin
    read_sdc $::env(SDC_FILE)
  }
  repair_timing -hold -hold_margin $margin -hold_missed_only
  detailed_placement
  set after [net_pins]
  set rerouted 0
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  puts "eco: $rerouted nets changed and are routed again"
  global_route -end_incremental
  detailed_route -output_drc $results/6_eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
  filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
  global_connect
  check_placement -verbose
} else {
  puts "eco: nothing to repair"
}

# OUTPUTS
# Cells without logic stay out of the netlist. The database and DEF are written before
# extraction, which drops the router's patches.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match "TAPCELL*" [$master getName]] || [string match "FILLER*" [$master getName]]
        || [string match "DECAP*" [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells $physical $results/6_final.v

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
foreach view $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $view] : {}}] $results/6_final.spef
}
# The route stage's lines stay, and those of an earlier run of this stage go.
set summary $results/6_route_summary.rpt
set channel [open $summary]
set kept [read $channel]
close $channel
set first [string first "final, extracted" $kept]
if {$first >= 0} {
  set kept [string range $kept 0 [expr {$first - 1}]]
}
set channel [open $summary w]
puts -nonewline $channel $kept
close $channel
summarize $summary "final, extracted"

# The report is in functional mode, with scan_en held low, as sign-off's first mode.
read_sdc $::env(FUNC_SDC_FILE)
set report $results/6_route.rpt
file delete $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pin} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pin} -digits 1 >> $report
report_clock_skew >> $report
report_design_area >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
puts [exec cat $summary]
