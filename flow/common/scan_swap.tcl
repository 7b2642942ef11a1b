source $::env(FLOW_COMMON)/scan.tcl

scan_swap_flops

# The SDC holds scan_en at 0 in the functional mode. The flow leaves it free
# instead, so the enable's tree is buffered and the shift paths get hold repair;
# sign-off applies the case analysis of each mode.
unset_case_analysis [get_ports scan_en]
