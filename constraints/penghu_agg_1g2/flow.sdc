# flow only
# placement, the clock tree and repair read this copy of the functional
# constraints with scan_en free, so that the shift paths get hold repair and
# the clock reaches the registers behind every gate. sign-off reads func.sdc
# and shift.sdc, which hold scan_en in each mode.
source [file join [file dirname [info script]] func.sdc]
unset_case_analysis [get_ports scan_en]

# scan_en changes only in test, where the clock runs at 10 ns, so it takes
# the shift budget over ten cycles and keeps its hold check at the launch edge.
set_input_delay {*}$outside -max 5000 [get_ports scan_en]
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
