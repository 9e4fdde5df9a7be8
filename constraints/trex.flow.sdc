source constraints/trex.func.sdc

# MODE
# The layout flow leaves scan_en free, so that the shift paths into the scan inputs get hold
# repair and scan_en gets its buffer tree. The sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# HOLD AT THE INPUTS
# The input budgets count from the mean clock arrival, whose reference register the flow's
# timer picks by its own reading of the tree. At release 1.8's top it took one 5.3 ps later
# at the fast corner than sign-off's (236.7 against 231.3 ps, both on sign-off's
# extraction), so an input end that the flow had repaired to +5.0 ps read -0.1 ps at
# sign-off. The flow repairs hold at the inputs as if each arrived 8 ps before the
# specification's budget; sign-off judges the budget itself (constraints/trex.func.sdc).
set_input_delay {*}$outside -min -8 [all_inputs -no_clocks]
