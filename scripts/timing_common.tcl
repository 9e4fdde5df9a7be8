# Shared by the flat timing and SRAM margin sessions. Each caller defines `fail`, which
# prints its own verdict prefix and exits.

proc need {path} {
  if {![file readable $path] || [file size $path] == 0} { fail "cannot read $path" }
  return $path
}

# The SRAMs have a typical view only, which serves every corner under the SDC's own derate.
proc read_cell_libraries {suffix} {
  set libraries /opt/orfs/flow/platforms/asap7/lib/NLDM
  foreach flavour {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty [need $libraries/asap7sc7p5t_[format $group $flavour $suffix]]
    }
  }
  read_liberty [need $libraries/fakeram_256x128.lib]
  read_liberty [need $libraries/fakeram7_64x256.lib]
}

# The same extraction serves every corner, and each partition's SPEF is read once for every copy.
proc read_parasitics {file {path ""}} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  if {$divider eq ""} { fail "$file has no *DIVIDER line" }
  sta::set_path_divider $divider
  set scope [expr {$path eq "" ? {} : [list -path $path]}]
  if {![read_spef {*}$scope $file]} { fail "read_spef $path $file" }
}

# A level left without its SPEF leaves thousands of nets at zero load. Outputs that drive nothing
# (an adder's unused carry) and unread ports have no parasitics, and are not counted.
proc unannotated_loads {} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found \d+ unannotated drivers} $annotation]} { fail "no parasitic annotation report" }
  set unannotated 0
  foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $name]
    }
    if {[llength $net]} {
      if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr unannotated }
    } elseif {![llength $driver]} {
      incr unannotated
    }
  }
  return $unannotated
}
