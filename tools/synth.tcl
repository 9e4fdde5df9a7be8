# Words: top=NAME out=FOLDER sdc=FILE platform=FOLDER threads=N boxes=NAME,NAME files...
set files {}
foreach word $argv {
  if {[regexp {^(\w+)=(.*)$} $word -> key value]} {
    set option($key) $value
  } else {
    lappend files $word
  }
}
set top $option(top)
set out $option(out)
file mkdir $out

# LIBRARIES
# The slow corner sets the clock. RVT comes first, so its Liberty gives the time unit, and
# the SRAM views come last because they are written in ns.
set cells $option(platform)/lib/NLDM
foreach vt {RVT LVT} {
  read_liberty $cells/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $cells/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $cells/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $cells/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $cells/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $cells/fakeram_256x128.lib
read_liberty $cells/fakeram7_64x256.lib

# CELLS
# Flops with a Q output (DFFHQx4, DFFLQx4) and the set/reset flop have no scan twin, so
# scan replacement after the floorplan could not swap them. Scan flops and latches come
# from later steps only. The fractional-drive cells are barred as in the platform's flow.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# REGISTERS
# Registers keep their names, polarity and equal copies, so the final netlist can be
# matched to the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_gates -where_needed
set_thread_count $option(threads)

# DESIGN
set boxes {}
foreach box [split $option(boxes) ,] {
  if {$box ne ""} {
    lappend boxes -blackbox $box
  }
}
read_rtl -top $top {*}$boxes {*}$files
read_sdc -read_dir /opt/signoff $option(sdc)

# BUILD
synthesize -stages $out/stages
write_netlist $out/synth.v
write_hints $out/hints
write_register_record $out/registers.tsv

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt
