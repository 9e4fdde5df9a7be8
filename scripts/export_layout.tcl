set layout $::env(LAYOUT)
read_db $layout.odb

# Cells without logic (taps, fill, decap) stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [string match "TAPCELL*" [$master getName]] || [string match "FILLER*" [$master getName]]
        || [string match "DECAP*" [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

write_def $layout.def
write_verilog -remove_cells $physical $layout.v
