set_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 833.3 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# the sram macro has a typical view only, so its arcs take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# functional mode
# scan_en is held low because it is static in functional operation, and
# holding it lets the timer drop the scan inputs of the flops and the test
# enable of the clock gates. shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]

# west ingest stream
set_input_delay {*}$outside -max 450 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$outside -max 450 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# east result stream
set_input_delay {*}$outside -max 550 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set_output_delay {*}$outside -max 400 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_data[*]}]

# south reset and scan
set_input_delay {*}$outside -max 500 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
