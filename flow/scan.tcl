source [file join [file dirname [info script]] setup.tcl]

read_db $results/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN SWAP
# Every functional flop becomes its scan twin (DFFHQNxN to SDFHxN, DFFLQNxN to SDFLxN),
# with the enable on scan_en. The twins have two more pins, which the database cannot
# swap in place, so each flop is rebuilt under its own name on the same nets.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match "DFF*" $master_name]} {
    continue
  }
  if {![regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> edge strength flavor]} {
    error "scan: $master_name of [$inst getName] has no scan twin"
  }
  set twin [$db findMaster SDF${edge}${strength}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops replaced by scan flops"

write_db $results/2_scan.odb
