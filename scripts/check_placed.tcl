source flow/setup.tcl

set layout $::env(LAYOUT)
read_db $layout.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# CONSTRAINTS
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $layout.setup_check.rpt
if {[file size $layout.setup_check.rpt] > 0} {
  error "check_setup found gaps in $::env(SDC): see $layout.setup_check.rpt"
}

# PLACEMENT AND MACROS
check_placement -verbose

# SUPPLIES
check_power_grid -net VDD
check_power_grid -net VSS
