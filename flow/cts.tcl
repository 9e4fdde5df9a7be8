source [file join [file dirname [info script]] setup.tcl]

read_db $results/4_place.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# SETTINGS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 and M5
# at about 20, which made the stock estimate build deeper trees than needed.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# CLOCK TREE
set tree_buffers [lmap size $::env(CTS_BUFFERS) {string cat BUF${size}_ASAP7_75t_L}]
clock_tree_synthesis -root_buf [lindex $tree_buffers end] -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr root_only {*}$::env(CTS_ARGS)

# The SRAMs stay on the tree as sinks. Taken off it and fed by script from the tree's
# nets, they came within 10 ps of the flops at the slow corner but 110 ps late at the
# fast one, where the long feed wire weighs more.

# SCAN ORDER BY CLOCK LEAF
# Placement stitched the chains by location alone, so a hop often joined flops of two
# leaves or two clock gates whose arrivals differ by 20 ps, and hold repair then put a
# buffer before the scan input: most of a partition's hold buffers stood there at
# release 1.0 (runs/area-recovery.rst). In a partition the chains are stitched again
# now that the tree stands: the flops of one leaf net follow each other, nearest first,
# and the leaves follow each other nearest first, so that most hops share a clock net.
# Each chain keeps its scan_in net, its end toward scan_out and its share of the flops.
# The top's chains run through the partitions and stay as placed.
proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_of {x y items} {
  # items: {name x y ...}; returns the index of the nearest
  set best -1
  set best_distance 0
  set index 0
  foreach item $items {
    lassign $item name item_x item_y
    set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# The flop whose scan input a net feeds, straight or through buffers that repair put on
# the hop; the buffers passed are added to the list named by buffers_name.
proc scan_successor {net buffers_name} {
  upvar $buffers_name buffers
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match "BUF*" [[$inst getMaster] getName]]} {
      set found [scan_successor [[$inst findITerm Y] getNet] buffers]
      if {$found ne ""} {
        lappend buffers $inst
        return $found
      }
    }
  }
  return ""
}

if {$level ne "top"} {
  set block [ord::get_db_block]
  # Each flop by its scan input net, and the chains' heads, whose scan input no flop drives.
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match "SDF*" [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set chains {}
  foreach port [lsort -dictionary [get_ports scan_in*]] {
    set name [get_full_name $port]
    regexp {\[([0-9]+)\]} $name -> chain
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    # The port's buffer, if any, stands between the pin and the first flop.
    set head ""
    while {$head eq ""} {
      set next ""
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set head [$iterm getInst]
        } elseif {[string match "BUF*" [[[$iterm getInst] getMaster] getName]]} {
          set next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      if {$head eq ""} {
        if {$next eq ""} {
          error "scan: chain $chain has no flop after its scan_in"
        }
        set net $next
      }
    }
    set start_net $net
    # Walk the chain to its end.
    set members [list $head]
    set inst $head
    while 1 {
      set qn [[$inst findITerm QN] getNet]
      set following [scan_successor $qn hop_buffers]
      if {$following eq ""} {
        break
      }
      lappend members $following
      set inst $following
    }
    # The chain's end: the input of the buffer nearest the last flop among those that lead
    # from it to scan_out and drive nothing else. The walk stops at a net with other loads:
    # a buffer that also feeds logic stays on its flop. Walked through such a buffer, the
    # restitch moved the buffer's input to the new last flop, and so the logic behind it
    # (a layer's merge registers into its written flags, in release 1.6's bank).
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set end_iterm ""
    while {$net ne $qn} {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$end_iterm eq "" && $loads > 0} {
        error "scan: the net of scan_out\[$chain\] also feeds logic"
      }
      if {$end_iterm ne "" && $loads > 1} {
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match "BUF*" [[[$iterm getInst] getMaster] getName]]} {
          set driver [[$iterm getInst] findITerm A]
        }
      }
      if {$driver eq ""} {
        error "scan: chain $chain does not end in buffers after its last flop"
      }
      set end_iterm $driver
      set net [$driver getNet]
    }
    lappend chains [list $chain $start_net $end_iterm [llength $members] $pin_x $pin_y]
  }
  if {![info exists hop_buffers]} {
    set hop_buffers {}
  }
  set chained 0
  foreach item $chains {
    incr chained [lindex $item 3]
  }
  if {$chained != [llength $flops]} {
    error "scan: the chains hold $chained flops of [llength $flops]"
  }

  # Leaves: the flops of each clock net.
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set leaf_items {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [flop_center $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    lappend leaf_items [list $leaf [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }

  # One walk over the leaves from the first chain's scan_in, nearest leaf next; in a
  # leaf, nearest flop next from where the walk stands.
  lassign [lrange [lindex $chains 0] 4 5] x y
  set order {}
  while {[llength $leaf_items] > 0} {
    set index [nearest_of $x $y $leaf_items]
    set leaf [lindex $leaf_items $index 0]
    set leaf_items [lreplace $leaf_items $index $index]
    set items {}
    foreach inst [dict get $leaves $leaf] {
      lassign [flop_center $inst] item_x item_y
      lappend items [list $inst $item_x $item_y]
    }
    while {[llength $items] > 0} {
      set index [nearest_of $x $y $items]
      lassign [lindex $items $index] inst x y
      set items [lreplace $items $index $index]
      lappend order $inst
    }
  }

  # Each chain takes as many flops as before, in walk order, and ends at the flop nearer
  # its scan_out pin.
  set offset 0
  foreach item $chains {
    lassign $item chain start_net end_iterm count
    set members [lrange $order $offset [expr {$offset + $count - 1}]]
    incr offset $count
    set port_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
    lassign [flop_center [lindex $members 0]] first_x first_y
    lassign [flop_center [lindex $members end]] last_x last_y
    if {abs($first_x - $port_x) + abs($first_y - $port_y) < abs($last_x - $port_x) + abs($last_y - $port_y)} {
      set members [lreverse $members]
    }
    set previous $start_net
    set leaf ""
    set crossings 0
    foreach inst $members {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      set clock [[[$inst findITerm CLK] getNet] getName]
      if {$clock ne $leaf} {
        incr crossings
        set leaf $clock
      }
    }
    $end_iterm disconnect
    $end_iterm connect $previous
    puts "scan: chain $chain stitched again, [llength $members] flops over $crossings clock nets"
  }

  # Buffers that repair had put on the old hops and that now drive nothing go.
  set removed 0
  foreach buffer [lsort -unique $hop_buffers] {
    set output [[$buffer findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
    }
  }
  puts "scan: [llength [lsort -unique $hop_buffers]] buffers stood on the old hops, $removed of them now unloaded and removed"
}

# PARTITION CLOCK ENTRIES
# The tree builder balances a partition's clock pin against the latest register inside it
# (the longest clock tree path of its view). With the banks' registers spread over 35 ps
# and one of them later still, the banks' registers came 110 ps on average before the
# top's at SS, which broke the skew over both levels and the ports' budgets, since those
# count from the mean arrival over both levels. So each partition's pin now takes delay
# buffers until the mean arrival at its registers (the pin's arrival plus the partition's
# own mean from the clock port, written by its abstract stage) is within half a buffer of
# the mean at the top's flops, at the slow corner. A pin that is already late keeps its
# arrival.
if {$level eq "top"} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -placement
  proc top_register_mean {} {
    set total 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -rise_clock clk -clock_pins] {
      if {![get_property [$pin instance] is_macro]} {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
      }
    }
    if {!$count} {
      error "cts: the top has no flops on clk"
    }
    return [expr {$total / $count}]
  }
  set views [file dirname $results]
  # A BUFx4 of the faster flavor, about 25 ps at SS before a partition's clock pin; the
  # slower flavor took 36 ps a step, too coarse for the balance.
  set delay_cell BUFx4_ASAP7_75t_L
  foreach instance [get_cells -filter "ref_name =~ trex_*"] {
    set partition [string range [get_property $instance ref_name] 5 end]
    set source $views/pnr-$partition/trex_${partition}_slow.clock
    set channel [open $source]
    set line [read $channel]
    close $channel
    if {![regexp {mean_register_clock_ps ([0-9.]+)} $line -> inside]} {
      error "cts: $source holds no mean clock arrival"
    }
    set name [get_full_name $instance]
    set pin [get_pins $name/clk]
    set added 0
    set step 25.0
    while 1 {
      set top_mean [top_register_mean]
      set arrival [get_property $pin arrival_max_rise]
      set gap [expr {$top_mean - ($arrival + $inside)}]
      if {$added == 0} {
        puts [format "cts: %s registers at %.1f ps on average, the top's at %.1f ps" $name [expr {$arrival + $inside}] $top_mean]
      }
      if {$gap < $step / 2 || $added >= 12} {
        break
      }
      insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
      estimate_parasitics -placement
      set step [expr {[get_property $pin arrival_max_rise] - $arrival}]
      incr added
    }
    puts [format "cts: %s clock pin delayed by %d buffers, its registers %.1f ps from the top's on average" \
      $name $added [expr {[get_property $pin arrival_max_rise] + $inside - [top_register_mean]}]]
  }
}

# TIMING REPAIR
# Port budgets follow the tree once it stands, so the constraints are read again. Setup is
# repaired in functional mode, design rules and hold with scan_en free (see flow/place.tcl).
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
repair_design
read_sdc $::env(FUNC_SDC_FILE)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
read_sdc $::env(SDC_FILE)
# Hold is repaired where it misses the margin, and no further: the repair would also pad
# ends that meet it, for crosstalk and variation (RSZ-9495), which sign-off's hold
# uncertainty already covers; that padding took 309 hold buffers in the engine and most of
# 265 in the bank after global routing (runs/area-recovery.rst). The same holds in
# flow/route.tcl.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report $results/5_cts.rpt
set summary $results/5_cts_summary.rpt
file delete $report $summary
foreach {mode constraints} [list flow $::env(SDC_FILE) func $::env(FUNC_SDC_FILE)] {
  read_sdc $constraints
  set channel [open $report a]
  puts $channel "MODE $mode ($constraints)"
  close $channel
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout capacitance slew input_pin} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout capacitance slew input_pin} -digits 1 >> $report
  set channel [open $summary a]
  foreach view $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $view] : {}}]
    puts $channel [format "mode %s, %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps)" \
      $mode $view [sta::worst_slack -max {*}$scope] [sta::total_negative_slack -max {*}$scope] \
      [sta::worst_slack -min {*}$scope] [sta::total_negative_slack -min {*}$scope]]
  }
  close $channel
}
report_clock_skew >> $report
report_clock_latency >> $report
report_design_area >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
puts [exec cat $summary]

write_db $results/5_cts.odb
