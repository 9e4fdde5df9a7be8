source flow/setup.tcl

set layout $::env(LAYOUT)
read_db $layout.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# CONSTRAINTS
set report $layout.[file rootname [file tail $::env(SDC)]].rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
if {[file size $report] > 0} {
  error "check_setup found gaps in $::env(SDC): see $report"
}

# PLACEMENT AND MACROS
check_placement -verbose

# SUPPLIES
check_power_grid -net VDD
check_power_grid -net VSS
