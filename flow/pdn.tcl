source [file join [file dirname [info script]] setup.tcl]

read_db $results/2_scan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails on M1 and M2 follow the rows at every level. Strap pitches are whole multiples of
# the M5 track (0.048 um) and the row pair (0.54 um).
switch $level {
  bank {
    # M5 straps cover the bank and cross the SRAMs' M4 supply pins, and become the bank's
    # pins for the top's M6 straps.
    define_pdn_grid -name core -pins M5
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.008 -extend_to_boundary
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}

    define_pdn_grid -name sram -macro -cells fakeram_256x128 -halo {2.16 1.08}
    add_pdn_connect -grid sram -layers {M4 M5}
  }
  engine {
    # M5 straps as in the bank, under M6 straps that become the engine's pins.
    define_pdn_grid -name core -pins M6
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.008
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.08 -extend_to_boundary
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}

    define_pdn_grid -name sram -macro -cells fakeram7_64x256 -halo {2.16 1.08}
    add_pdn_connect -grid sram -layers {M4 M5}
  }
  top {
    # M7 straps everywhere, fed from above, and M6 straps over the banks and the channels.
    # The top's own rows reach M6 through M5 straps, which stop at the partitions. Cuts
    # between M6 and M7 stand at a 0.078 um pitch, since the default array breaks the V6
    # spacing rule.
    define_pdn_grid -name core -pins M7
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.008
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.08
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.12 -offset 1.024
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

    define_pdn_grid -name bank -macro -cells trex_bank -halo {0 0}
    add_pdn_connect -grid bank -layers {M5 M6}
    define_pdn_grid -name engine -macro -cells trex_engine -halo {0 0}
    add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078
  }
}
pdngen

# LANDING POINTS
# The chip feeds the top only where its M8 straps cross the top's M7 straps, so the pins
# shrink from whole straps to one M7 square a crossing. The chip's straps repeat every
# 20 um a rail, VDD and VSS 10 um apart. VSS takes the middle row, which keeps the rows
# symmetric, so a copy flipped about x still has each pin under a strap of its own rail.
if {$level eq "top"} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set pin_layer [[ord::get_db_tech] findLayer M7]
  set landing_pitch 20.0
  set row_step [expr {round($landing_pitch / 2 * $units)}]
  set die [$block getDieArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set rows_each_side [expr {($middle - [$die yMin]) / $row_step}]

  foreach net_name {VSS VDD} parity {0 1} {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $pin_layer && [$box getDY] > [$box getDX]} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }

    set bterm [$block findBTerm $net_name]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    set landings 0
    for {set row [expr {-$rows_each_side}]} {$row <= $rows_each_side} {incr row} {
      if {($row & 1) != $parity} {
        continue
      }
      set y [expr {$middle + $row * $row_step}]
      foreach strap $straps {
        lassign $strap x_min y_min x_max y_max
        set half [expr {($x_max - $x_min) / 2}]
        if {$y - $half >= $y_min && $y + $half <= $y_max} {
          odb::dbBox_create $bpin $pin_layer $x_min [expr {$y - $half}] $x_max [expr {$y + $half}]
          incr landings
        }
      }
    }
    $bpin setPlacementStatus FIRM
    if {$landings == 0} {
      error "pdn: no M8 crossing lands on an M7 strap of $net_name"
    }
    puts "pdn: $net_name lands at $landings points on M7, [llength $straps] straps, rails $landing_pitch um apart"
  }
}

write_db $results/3_pdn.odb
