source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set channel $::env(CHANNEL_WIDTH)
lassign $::env(MACRO_HALO) halo_x halo_y

# Rows are 0.27 um and sites 0.054 um. Heights snap to 8 rows (2.16 um) and widths to
# 0.432 um, so that a mirrored copy keeps its rails and its M4 and M5 pins on track.
set row 0.27
set x_grid 0.432
set y_grid 2.16
set core_margin_x 0.432
set core_margin_y 0.54

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# CELL AREA
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[string match "DFF*" [$master getName]]} {
    incr flops
  }
}

# Each flop grows by the difference to its scan twin, and the tree, repair and hold
# buffers add CELL_GROWTH on top of the scan netlist.
set scan_growth [expr {[master_area [$db findMaster SDFHx1_ASAP7_75t_R]] - [master_area [$db findMaster DFFHQNx1_ASAP7_75t_R]]}]
set tap_area [master_area [$db findMaster TAPCELL_ASAP7_75t_R]]
set routed_area [expr {($cell_area + $flops * $scan_growth) * $::env(CELL_GROWTH)}]
puts [format "floorplan: %s cells %.1f um2, %d flops, macros %.1f um2, routed estimate %.1f um2" \
  $design $cell_area $flops $macro_area $routed_area]

# OUTLINE
set die_margin_y 1.08

# The die holds the 2 x 2 bank array east of the engine, with channels of CHANNEL_WIDTH
# between all partitions, and is DIE_ASPECT wide for its height. The bank row starts 4 rows
# up, so the mirrored banks' M4 pins land on the top's tracks. The engine fills the column
# west of the banks, so its width follows from the banks' outline.
proc die_outline {bank_width bank_height} {
  global die_margin_y channel core_margin_x x_grid
  set height [expr {2 * $die_margin_y + 2 * $bank_height + $channel}]
  set bank_west [snap_up [expr {$::env(DIE_ASPECT) * $height - 2 * $bank_width - $channel - $core_margin_x}] $x_grid]
  set width [expr {$bank_west + 2 * $bank_width + $channel + $core_margin_x}]
  return [list $width $height $bank_west]
}

# Since RTL freeze the partitions keep the outline that FROZEN_OUTLINE gives (width and
# height in um). The sized outline is still reported, so that growth against the frozen one
# shows before placement.
proc frozen_outline {} {
  global design width height routed_area macro_area tap_area row
  if {![info exists ::env(FROZEN_OUTLINE)] || $::env(FROZEN_OUTLINE) eq ""} {
    return
  }
  puts [format "floorplan: %s sized for %.3f x %.3f um, frozen at %s um" $design $width $height $::env(FROZEN_OUTLINE)]
  lassign $::env(FROZEN_OUTLINE) width height
  set taps [expr {($height / $row) * ($width / 12.5 + 2)}]
  set free [expr {$width * $height - $macro_area}]
  puts [format "floorplan: %s expected utilization %.1f%% in the frozen outline" $design \
    [expr {100.0 * ($routed_area + $taps * $tap_area * $::env(CELL_GROWTH)) / $free}]]
}

# Taps come about every 12.5 um of a row, so a second pass adds them. The SRAMs and logic
# channels of 10.8 um beside them set the least outline.
set logic_channel 10.8
set area [expr {$macro_area + $routed_area / $utilization}]
switch $level {
  bank {
    set least_width [expr {4 * 16.72 + 2 * $logic_channel + 2 * $core_margin_x}]
    set least_height [expr {84.0 + $logic_channel + 2 * $core_margin_y}]
    set aspect $::env(CORE_ASPECT_RATIO)
    for {set pass 0} {$pass < 2} {incr pass} {
      set width [snap_up [expr {max(sqrt($area / $aspect), $least_width)}] $x_grid]
      set height [snap_up [expr {max($area / $width, $least_height)}] $y_grid]
      set taps [expr {($height / $row) * ($width / 12.5 + 2)}]
      set area [expr {$macro_area + ($routed_area + $taps * $tap_area * $::env(CELL_GROWTH)) / $utilization}]
    }
    frozen_outline
    set outline [open $results/1_floorplan_outline.tcl w]
    puts $outline "set bank_width $width"
    puts $outline "set bank_height $height"
    close $outline
  }
  engine {
    source [file dirname $results]/pnr-bank/1_floorplan_outline.tcl
    lassign [die_outline $bank_width $bank_height] die_width die_height bank_west
    set width [snap_down [expr {$bank_west - $channel - $core_margin_x}] $x_grid]
    if {$width < 33.25 + $logic_channel + 2 * $core_margin_x} {
      error "floorplan: the column west of the banks is $width um wide, too narrow for the engine's SRAM"
    }
    for {set pass 0} {$pass < 2} {incr pass} {
      set height [snap_up [expr {$area / $width}] $y_grid]
      set taps [expr {($height / $row) * ($width / 12.5 + 2)}]
      set area [expr {$macro_area + ($routed_area + $taps * $tap_area * $::env(CELL_GROWTH)) / $utilization}]
    }
    frozen_outline
    if {$height > $die_height - 2 * $core_margin_y} {
      error "floorplan: the engine needs $height um, more than the die's $die_height um; a taller bank (CORE_ASPECT_RATIO) widens the column"
    }
  }
  top {
    set bank_master [$db findMaster trex_bank]
    set engine_master [$db findMaster trex_engine]
    set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
    set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
    set engine_width [expr {double([$engine_master getWidth]) / $dbu}]
    set engine_height [expr {double([$engine_master getHeight]) / $dbu}]
    lassign [die_outline $bank_width $bank_height] width height bank_west
    set engine_west [expr {$bank_west - $channel - $engine_width}]
    if {$engine_west < $core_margin_x - 1e-6 || $engine_height > $height - 2 * $core_margin_y} {
      error "floorplan: the engine ($engine_width x $engine_height um) does not fit west of the banks"
    }
  }
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$width - $core_margin_x}] [expr {$height - $core_margin_y}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: %s outline %.3f x %.3f um" $design $width $height]

# MACROS
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Macros stand on the M4 track grid (pitch 0.048 um from 0.012 um), so their M4 pins are
# on track.
set track 0.048
switch $level {
  bank {
    # Two facing pairs along the outer (north) edge. Each pair holds one layer's two
    # buffers, MY then R0, so the pins face the logic channel between them; the rest of the
    # logic lies south of them toward the port corner.
    set srams [instances_of fakeram_256x128]
    if {[llength $srams] != 4} {
      error "floorplan: a bank needs four fakeram_256x128, found [llength $srams]"
    }
    set sram_width 16.72
    # The middle pair closes M2 to M4 between the two channels, so nets that join the
    # channels near the north edge cross in a strip above the SRAMs. Flush with the core
    # edge, one clock net of the gated-SRAM bank was routed round the pair's south end
    # (275 um against 92); with a strip of 2.16 um, a chi-square unit split between the
    # channel tops overflowed it (153% of its tracks). At 4.32 um both route.
    set north_strip 4.32
    set sram_y [snap_down [expr {$core_uy - 84.0 - $north_strip}] $track]
    # The middle two abut exactly: snapped apart, they left 20 nm between their M4
    # obstructions, which the router reported as a spacing fault along the whole edge.
    set gap [expr {($core_ux - $core_lx - 4 * $sram_width) / 2}]
    set middle [snap_down [expr {$core_lx + $sram_width + $gap}] 0.054]
    set columns [list \
      $core_lx MY \
      $middle R0 \
      [expr {$middle + $sram_width}] MY \
      [expr {$core_ux - $sram_width}] R0]
    foreach sram $srams {x orientation} $columns {
      place_macro -macro_name $sram -location [list $x $sram_y] -orientation $orientation
    }
  }
  engine {
    # The context SRAM stands at the west edge, mirrored so its pins face the logic.
    set srams [instances_of fakeram7_64x256]
    if {[llength $srams] != 1} {
      error "floorplan: the engine needs one fakeram7_64x256, found [llength $srams]"
    }
    set sram_y [snap_down [expr {($core_ly + $core_uy - 46.8) / 2}] $track]
    place_macro -macro_name [lindex $srams 0] -location [list $core_lx $sram_y] -orientation MY
  }
  top {
    # Bank k by name; each orientation turns the bank's port corner toward the centre.
    set banks [instances_of trex_bank]
    set engines [instances_of trex_engine]
    if {[llength $banks] != 4 || [llength $engines] != 1} {
      error "floorplan: the top needs four trex_bank and one trex_engine"
    }
    set bank_east [expr {$bank_west + $bank_width + $channel}]
    set bank_south $die_margin_y
    set bank_north [expr {$die_margin_y + $bank_height + $channel}]
    set places [list \
      $bank_west $bank_north R0 \
      $bank_east $bank_north MY \
      $bank_west $bank_south MX \
      $bank_east $bank_south R180]
    foreach bank $banks {x y orientation} $places {
      place_macro -macro_name $bank -location [list $x $y] -orientation $orientation
    }
    set engine_south [snap_down [expr {($height - $engine_height) / 2}] $y_grid]
    place_macro -macro_name [lindex $engines 0] -location [list $engine_west $engine_south] -orientation R0
  }
}

# TAPS AND KEEP-OUTS
# Rows are cut HALO around every macro, which keeps cells clear of the macros' pin edges.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# PINS
# Pins go one by one onto every fourth track of their layer, or every SPACING-th, from a
# start point along the edge in the given direction.
proc place_edge_pins {ports edge layer start direction {spacing 4}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set die [$block getDieArea]
  if {$edge in {east west}} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set origin [lindex $tracks 0]
  set pitch [expr {$spacing * ([lindex $tracks 1] - $origin)}]
  set position [expr {$origin + round((($start * $dbu) - $origin) / double($pitch)) * $pitch}]
  foreach port $ports {
    switch $edge {
      east  { set location [list [expr {[$die xMax] / double($dbu)}] [expr {$position / double($dbu)}]] }
      west  { set location [list [expr {[$die xMin] / double($dbu)}] [expr {$position / double($dbu)}]] }
      north { set location [list [expr {$position / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] }
      south { set location [list [expr {$position / double($dbu)}] [expr {[$die yMin] / double($dbu)}]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $direction * $pitch}]
  }
}

proc ports_matching {args} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

switch $level {
  bank {
    # The port corner is the south-east one: clock first at the corner, fill, evt and cfg
    # up the east edge on M4, request, response, reset and scan west along the south edge
    # on M5. The four copies share this placement.
    set east_ports [concat clk [ports_matching fill_* evt_* cfg_*]]
    set south_ports [ports_matching req_* rsp_* rst_n scan_*]
    place_edge_pins $east_ports east M4 [expr {$core_ly + 0.5}] 1
    place_edge_pins $south_ports south M5 [expr {$core_ux - 0.5}] -1
  }
  engine {
    # Every port faces the crossbar on the east edge, centred on the engine's middle,
    # with the clock in the middle of them where the trunk passes.
    set north_half [ports_matching trk_* cfg_* evt_*]
    set south_half [ports_matching req_* rsp_* res_* rst_n scan_*]
    set middle [expr {($core_ly + $core_uy) / 2}]
    place_edge_pins [concat clk $north_half] east M4 $middle 1
    place_edge_pins $south_half east M4 [expr {$middle - 0.192}] -1
  }
  top {
    # Hit links come down the vertical channel between the bank columns, tracks enter
    # north-west of the engine, results leave along the horizontal channel, and the clock
    # and reset sit at the south-west corner. Scan pins stand at the south end of the
    # vertical channel, nearest the banks' scan ports, because a chain's last hop is timed
    # in functional mode too. M6 and M7 pins pass over the banks.
    set hit_ports [ports_matching hit*]
    set channel_x [expr {$bank_west + $bank_width + $channel / 2}]
    set channel_y [expr {$die_margin_y + $bank_height + $channel / 2}]
    place_edge_pins $hit_ports north M7 [expr {$channel_x - 0.096 * [llength $hit_ports]}] 1
    # The strip north of the engine is narrow, so the track input takes every other track.
    set track_ports [ports_matching trk_in_*]
    set engine_north [expr {$engine_south + $engine_height}]
    place_edge_pins $track_ports west M4 [expr {($engine_north + $core_uy) / 2 - 0.048 * [llength $track_ports]}] 1 2
    set result_ports [ports_matching res_out_*]
    place_edge_pins $result_ports east M6 [expr {$channel_y - 0.096 * [llength $result_ports]}] 1
    place_edge_pins {clk} south M5 [expr {$core_lx + 2.0}] 1
    set scan_ports [ports_matching scan_*]
    place_edge_pins $scan_ports south M5 [expr {$channel_x - 0.096 * [llength $scan_ports]}] 1
    place_edge_pins {rst_n} west M4 [expr {$core_ly + 2.0}] 1
  }
}

# Every port must have a place.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place"
  }
}

# PIN ORDER
# One row a port, edge by edge counterclockwise from the south, each edge in order of the
# offset of the pin's centre from the die's south-west corner. The banks share one file,
# since their copies are only mirrored.
set die [$block getDieArea]
set pin_rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {[$box yMin] == [$die yMin]} {
        lappend pin_rows [list 0 $x [$bterm getName] south [[$box getTechLayer] getName]]
      } elseif {[$box xMax] == [$die xMax]} {
        lappend pin_rows [list 1 $y [$bterm getName] east [[$box getTechLayer] getName]]
      } elseif {[$box yMax] == [$die yMax]} {
        lappend pin_rows [list 2 $x [$bterm getName] north [[$box getTechLayer] getName]]
      } elseif {[$box xMin] == [$die xMin]} {
        lappend pin_rows [list 3 $y [$bterm getName] west [[$box getTechLayer] getName]]
      } else {
        error "floorplan: port [$bterm getName] is not on the die's edge"
      }
    }
  }
}
set pin_order [open $results/1_floorplan_pins.csv w]
puts $pin_order "# Generated by flow/floorplan.tcl from the pins of $design as placed; do not edit."
puts $pin_order "port,edge,layer,offset_um"
foreach row [lsort -real -index 1 [lsort -dictionary -index 2 $pin_rows]] {
  lassign $row side offset port edge layer
  lappend by_edge($side) [format "%s,%s,%s,%.3f" $port $edge $layer [expr {$offset / $dbu}]]
}
foreach side {0 1 2 3} {
  if {[info exists by_edge($side)]} {
    puts $pin_order [join $by_edge($side) "\n"]
  }
}
close $pin_order

write_db $results/1_floorplan.odb
