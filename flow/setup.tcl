# Scripts that only read a saved layout may leave out the level and its folder.
set platform $::env(PLATFORM_DIR)
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
set design [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : ""}]
set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : ""}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]

# TECHNOLOGY AND CELLS
# Synthesis maps to RVT and LVT cells.
set flavors {R L}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef

# A session loads one corner, or the CORNERS it names, each under its own name, so that
# hold is repaired at the fast corner while setup is repaired at the slow one.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach view $corners {
  set process [dict get {slow SS typical TT fast FF} $view]
  set scope [expr {[llength $corners] > 1 ? [list -corner $view] : {}}]
  foreach flavor $flavors {
    set vt [dict get {R RVT L LVT} $flavor]
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      read_liberty {*}$scope [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$date.lib*]
    }
  }
  read_liberty {*}$scope $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty {*}$scope $platform/lib/NLDM/fakeram7_64x256.lib

  # PARTITIONS
  if {$level eq "top"} {
    set views [file dirname $results]
    foreach partition {bank engine} {
      read_liberty {*}$scope $views/pnr-$partition/trex_${partition}_$view.lib
    }
  }
}
if {$level eq "top"} {
  foreach partition {bank engine} {
    read_lef $views/pnr-$partition/trex_$partition.lef
  }
}

# One line a corner of worst setup and hold slack, appended to a stage's summary. Setup is
# taken in functional mode, hold with scan_en free, as the flow repairs them; the flow's
# constraints stay loaded.
proc summarize {summary stage} {
  global corners
  read_sdc $::env(FUNC_SDC_FILE)
  foreach view $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $view] : {}}]
    set setup($view) [list [sta::worst_slack -max {*}$scope] [sta::total_negative_slack -max {*}$scope]]
  }
  read_sdc $::env(SDC_FILE)
  set channel [open $summary a]
  foreach view $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $view] : {}}]
    puts $channel [format "%s, %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps)" \
      $stage $view {*}$setup($view) [sta::worst_slack -min {*}$scope] [sta::total_negative_slack -min {*}$scope]]
  }
  close $channel
}
