source [file join [file dirname [info script]] setup.tcl]

foreach name {START_DB START_SPEF SHIFT_SDC_FILE MASK_CHAIN} {
  if {![info exists ::env($name)]} {
    puts "masked: $name is not set"
    exit 1
  }
}
read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
source $platform/setRC.tcl
set block [ord::get_db_block]

# SETTINGS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

foreach view $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $view] : {}}] $::env(START_SPEF)
}

proc fail {message} {
  puts "masked: $message"
  exit 1
}

# The one cell input that a net drives.
proc only_pin {net} {
  set iterms {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend iterms $iterm
    }
  }
  if {[llength $iterms] != 1} {
    fail "[$net getName] drives [llength $iterms] cell inputs, not one"
  }
  return [lindex $iterms 0]
}

proc slack_line {label pin} {
  set setup [get_property [get_pins $pin] slack_max]
  set hold [get_property [get_pins $pin] slack_min]
  puts [format "masked: %s %s: setup %s ps, hold %s ps" $label $pin $setup $hold]
}

# START
# Each link's valid register must be the only reader of its hitK_valid port past the port
# buffer and the reset gate, and hitK_data[28] must read nothing, before anything changes.
set links {0 1 2 3}
foreach link $links {
  set registers [get_cells -quiet "u_hit_links.link_valid\\\[$link\\\]*"]
  if {[llength $registers] != 1} {
    fail "link $link: [llength $registers] valid registers"
  }
  set register [get_full_name $registers]
  set port_net [$block findNet "hit${link}_data\[28\]"]
  if {$port_net eq "NULL" || [llength [$port_net getITerms]] != 0} {
    fail "hit${link}_data\[28\] is missing or already read"
  }
  set port_buffer [[only_pin [$block findNet "hit${link}_valid"]] getInst]
  set valid_reader [only_pin [[$port_buffer findITerm Y] getNet]]
  set gate_out [[[$valid_reader getInst] findITerm Y] getNet]
  set cone [[[only_pin $gate_out] getInst] getName]
  dict set plan $link register $register
  dict set plan $link port_net $port_net
  puts "masked: link $link: hit${link}_valid reaches only [[$valid_reader getInst] getName] ([[[$valid_reader getInst] getMaster] getName]), then $cone, then $register/D"
  slack_line "before, link $link" $register/D
}

# CONNECTIONS
# Each link takes spares of its own cluster (hitK). MASK_CHAIN carries hitK_data[28] from
# the port through the spares that it names, each as KIND:PINS, the pins that join the
# chain while its other inputs stay on the tie net; it must invert, so that its end is
# the inverse of bit 28. The cluster's AND2 then takes the register's old D net and the
# chain's end, and drives D. Cells of the chain beyond the one buffer and one inverter
# that the function needs give the new path its hold delay.
set changed {}
foreach link $links {
  set cluster hit$link
  set register [dict get $plan $link register]
  set tie [$block findNet "spare_${cluster}_lo"]
  if {$tie eq "NULL"} {
    fail "link $link: no tie net spare_${cluster}_lo"
  }
  $tie setDoNotTouch 0
  set d_pin [[$block findInst $register] findITerm D]
  set old_net [$d_pin getNet]
  set port_net [dict get $plan $link port_net]
  lappend changed [$port_net getName] [$old_net getName] [$tie getName]

  set stages {}
  foreach stage [concat $::env(MASK_CHAIN) and:A,B] {
    lassign [split $stage :] kind pins
    set inst [$block findInst "spare_${cluster}_$kind"]
    if {$inst eq "NULL"} {
      fail "link $link: no spare_${cluster}_$kind"
    }
    $inst setDoNotTouch 0
    foreach pin [split $pins ,] {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] ne $tie} {
        fail "link $link: spare_${cluster}_$kind/$pin is not on $tie"
      }
      $iterm disconnect
    }
    lappend stages $inst $pins
  }

  set net $port_net
  set names [$port_net getName]
  foreach {inst pins} [lrange $stages 0 end-2] {
    foreach pin [split $pins ,] {
      [$inst findITerm $pin] connect $net
    }
    set net [odb::dbNet_create $block "masked_hit${link}_[llength $names]"]
    [$inst findITerm Y] connect $net
    lappend changed [$net getName]
    lappend names [$inst getName]
  }
  set gate [lindex $stages end-1]
  $d_pin disconnect
  [$gate findITerm A] connect $old_net
  [$gate findITerm B] connect $net
  set valid [odb::dbNet_create $block "masked_hit${link}_valid"]
  [$gate findITerm Y] connect $valid
  $d_pin connect $valid
  lappend changed [$valid getName]
  foreach {inst pins} $stages {
    $inst setDoNotTouch 1
  }
  $tie setDoNotTouch 1
  puts "masked: link $link: [join $names { -> }] -> [$gate getName]/B; [$old_net getName] -> [$gate getName]/A; [$gate getName]/Y -> $register/D"
}

# ROUTING
# Only the changed nets lose their wires; cells, fill and every other wire stay.
global_route -start_incremental
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "masked: [llength $changed] nets routed again: [join $changed {, }]"
global_route -end_incremental
detailed_route -output_drc $results/6_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
global_connect

# OUTPUTS
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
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
foreach link $links {
  set register [dict get $plan $link register]
  slack_line "after, link $link" $register/D
  foreach path [find_timing_paths -path_delay min -through [get_pins $register/D] -group_path_count 4 -endpoint_path_count 4] {
    puts [format "masked: link %s hold from %s: %.1f ps" $link [get_full_name [$path startpoint]] [sta::time_sta_ui [$path slack]]]
  }
}
set summary $results/6_masked_summary.rpt
set channel [open $summary w]
foreach mode {func shift} sdc [list $::env(FUNC_SDC_FILE) $::env(SHIFT_SDC_FILE)] {
  read_sdc $sdc
  foreach view $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $view] : {}}]
    puts $channel [format "final %s, %s: setup %.1f ps, hold %.1f ps" $mode $view \
      [sta::worst_slack -max {*}$scope] [sta::worst_slack -min {*}$scope]]
  }
}
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [exec cat $summary]
