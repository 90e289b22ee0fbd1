# hearne_fdb, constraints of the flow's last repair (times in ps, capacitance in fF)
#
# The functional constraints with scan_en left free. With scan_en held low the
# scan paths (scan_in to a chain's first SI, and each QN to the next SI) are not
# timed and the scan enable tree is a constant, so the flow would repair neither
# the shift mode's hold nor the enable tree's slew. Sign-off holds scan_en by
# case analysis in each mode and reads constraints/func.sdc and
# constraints/shift.sdc, never this file.

source $::env(FUNC_SDC)

unset_case_analysis [get_ports scan_en]

# Both of the specification's modes hold scan_en constant, so sign-off times no
# path from it; the flow repairs its tree for slew and capacitance only.
set_false_path -from [get_ports scan_en]

# Shift times both resets synchronously to clk with a hold of 0 ps at the port,
# and func holds them false for hold. The flow times them as shift does, so
# that its hold repair sees the paths into the synchronizers' first stages.
unset_path_exceptions -hold -from [get_ports {rst_n aresetn}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {rst_n aresetn}]
