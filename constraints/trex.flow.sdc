source constraints/trex.func.sdc

# MODE
# The layout flow leaves scan_en free, so that the shift paths into the scan inputs get hold
# repair and scan_en gets its buffer tree. The sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
