source [file join [file dirname [info script]] setup.tcl]

read_db $results/3_pdn.odb
# Placement weighs and repairs timing in functional mode: scan_en is a mode signal, which
# sign-off times in shift mode alone, at the 10 ns shift period. Timed at the functional
# period, as the flow's own constraints leave it, it had drawn timing-repair buffers (311,
# 44 um2, in a bank at release 1.0, runs/area-recovery.rst). The flow's constraints, with
# scan_en free, return for design and hold repair, so that scan_en gets its buffer tree and
# the shift paths their hold buffers.
read_sdc $::env(FUNC_SDC_FILE)
source $platform/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SETTINGS
# Repair takes no fractional-drive cell, as in synthesis.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# GLOBAL PLACEMENT
# Timing weights the nets. Where PLACE_KEEP_REPAIR is 0 the netlist is left as it is: the
# placer's own repair times against ideal clocks, and kept 118.6 um2 of buffers in the
# engine at release 1.0 (runs/area-recovery.rst, line E4); timing is repaired once the
# tree stands.
global_placement -timing_driven -keep_resize_below_overflow $::env(PLACE_KEEP_REPAIR) \
  -density $::env(PLACE_DENSITY)

# PORT BUFFERS
# Every switching port gets a buffer of its own, so that its load and drive are the
# buffer's, whatever the logic behind it becomes.
buffer_ports -inputs -outputs

# SCAN CHAINS
# A chain whose scan_out the netlist holds low by a tie, straight or through a port
# buffer, takes this level's flops; a chain that the netlist runs through the partitions
# is left as it is. The flops are walked from the first scan_in pin, always to the nearest
# flop left, cut into equal parts, and joined from scan_in, QN to SI, to scan_out. Bands
# swept back and forth put a hop across every bank into each band at the top, where the
# flops stand in separate channels.
proc tie_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match "TIE*" $master]} {
        return $iterm
      }
      if {[string match "BUF*" $master] && [tie_driver [[$driver findITerm A] getNet]] ne ""} {
        return [$driver findITerm A]
      }
    }
  }
  return ""
}

set free_chains {}
foreach port [get_ports scan_out*] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  if {[tie_driver [$bterm getNet]] ne ""} {
    regexp {\[([0-9]+)\]} $name -> chain
    lappend free_chains $chain
  }
}

# Flops are kept in bins of 10 um, and the search widens ring by ring around the last
# flop. A nearer flop can still lie one ring further out, so that ring is searched too.
set bin [expr {10 * $dbu}]
set left 0
foreach inst [$block getInsts] {
  if {[string match "SDF*" [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend bins([expr {$x / $bin}],[expr {$y / $bin}]) [list $x $y $inst]
    incr left
  }
}

if {$left > 0 && [llength $free_chains] == 0} {
  error "scan: $left flops and no free chain"
}

proc nearest_flop {x y rings} {
  global bins bin
  set column [expr {$x / $bin}]
  set row [expr {$y / $bin}]
  set best {}
  set best_distance {}
  set last_ring $rings
  for {set ring 0} {$ring <= $last_ring} {incr ring} {
    for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
      for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
        if {max(abs($i - $column), abs($j - $row)) != $ring || ![info exists bins($i,$j)]} {
          continue
        }
        foreach flop $bins($i,$j) {
          set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best [list $i $j $flop]
            set best_distance $distance
          }
        }
      }
    }
    if {$best ne "" && $last_ring == $rings} {
      set last_ring [expr {$ring + 1}]
    }
  }
  return $best
}

set flops {}
if {$left > 0} {
  set start [[lindex [[$block findBTerm "scan_in\[[lindex $free_chains 0]\]"] getBPins] 0] getBBox]
  set x [expr {([$start xMin] + [$start xMax]) / 2}]
  set y [expr {([$start yMin] + [$start yMax]) / 2}]
}
set rings [expr {max([[$block getDieArea] dx], [[$block getDieArea] dy]) / $bin + 1}]
while {$left > 0} {
  lassign [nearest_flop $x $y $rings] i j flop
  set bins($i,$j) [lsearch -all -inline -not -exact $bins($i,$j) $flop]
  if {[llength $bins($i,$j)] == 0} {
    unset bins($i,$j)
  }
  lassign $flop x y
  lappend flops $flop
  incr left -1
}
set length [expr {int(ceil([llength $flops] / double(max(1, [llength $free_chains]))))}]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

# A tie at the end of a chain is replaced by a buffer; a port buffer behind a tie is
# kept and fed from the chain.
foreach chain $free_chains {
  set index [lsearch $free_chains $chain]
  set members [lrange $flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]

  # The chain ends at the flop nearer its scan_out pin, which keeps the functional-mode
  # path to the port short.
  set port_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  lassign [lindex $members 0] first_x first_y
  lassign [lindex $members end] last_x last_y
  if {abs($first_x - $port_x) + abs($first_y - $port_y) < abs($last_x - $port_x) + abs($last_y - $port_y)} {
    set members [lreverse $members]
  }
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set hops 0
  set longest 0
  lassign [lindex $members 0] last_x last_y
  foreach member $members {
    lassign $member x y inst
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    set hop [expr {abs($x - $last_x) + abs($y - $last_y)}]
    set hops [expr {$hops + $hop}]
    set longest [expr {max($longest, $hop)}]
    lassign $member last_x last_y
  }

  set output [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set tied [tie_driver $output]
  set driver [$tied getInst]
  if {[string match "TIE*" [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output
    $buffer setLocation [lindex $members end 0] [lindex $members end 1]
    $buffer setPlacementStatus PLACED
  } else {
    $tied disconnect
    $tied connect $previous
  }
  puts [format "scan: chain %s has %d flops, %.0f um of hops, the longest %.1f um" \
    $chain [llength $members] [expr {double($hops) / $dbu}] [expr {double($longest) / $dbu}]]
}

# LOCKUP LATCHES
# Where a chain leaves a partition for another clocked end, a latch open while the clock
# is low holds the bit for half a cycle, so that end takes it safely however early or late
# its clock comes. A hop to a port gets none, because a port takes no clock on the die and
# the latch would only launch it on the falling edge. Nor does a hop back into the
# partition it left: both ends hang on that partition's own tree, and the hop's top wire
# only adds hold margin.
# Repair may have buffered the hop already, so the search passes buffers.
proc clocked_load {net origin} {
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set master [[$load getInst] getMaster]
    if {[$master isBlock] && [[$load getInst] getName] eq $origin} {
      continue
    }
    if {[$master isBlock] || [string match "SDF*" [$master getName]]} {
      return 1
    }
    if {[regexp {^(BUF|INV)} [$master getName]] && [clocked_load [[[$load getInst] findITerm Y] getNet] $origin]} {
      return 1
    }
  }
  return 0
}

set clock_net [[$block findBTerm clk] getNet]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string match "fakeram*" [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match "scan_out*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set chain_net [$iterm getNet]
    if {![clocked_load $chain_net [$inst getName]]} {
      continue
    }
    set name [string map {/ _ [ _ ] {}} "[$inst getName]_[[$iterm getMTerm] getName]"]
    set partition_net [odb::dbNet_create $block "${name}_lockup"]
    $iterm disconnect
    $iterm connect $partition_net
    set latch [odb::dbInst_create $block $latch_master "${name}_lockup_latch"]
    [$latch findITerm D] connect $partition_net
    [$latch findITerm Q] connect $chain_net
    [$latch findITerm CLK] connect $clock_net
    set box [$iterm getBBox]
    $latch setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $latch setPlacementStatus PLACED
    puts "scan: lockup latch after [$inst getName]/[[$iterm getMTerm] getName]"
  }
}
global_connect

# DESIGN REPAIR
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
# Repair saw the flow's constraints, with scan_en free; the functional mode, with scan_en
# held low, is reported after them.
estimate_parasitics -placement
set report $results/4_place.rpt
set summary $results/4_place_summary.rpt
file delete $report $summary
foreach {mode constraints} [list flow $::env(SDC_FILE) func $::env(FUNC_SDC_FILE)] {
  read_sdc $constraints
  set channel [open $report a]
  puts $channel "MODE $mode ($constraints)"
  close $channel
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew input_pin} -digits 1 >> $report
  set channel [open $summary a]
  puts $channel [format "mode %s: worst slack %.1f ps, total negative slack %.1f ps" \
    $mode [sta::worst_slack -max] [sta::total_negative_slack -max]]
  close $channel
}
report_design_area >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
puts [exec cat $summary]

write_db $results/4_place.odb
write_def $results/4_place.def
