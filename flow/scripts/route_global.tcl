set_thread_count $::env(NUM_THREADS)

read_db $::env(BUILD)/5_cts.odb

# timing views
define_corners ss ff
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner ff $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# The port budgets take the register nearest the mean clock arrival, so
# the constraints are read once the wires have an estimate.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set reports $::env(BUILD)/reports
file mkdir $reports

# layers
# Signals stay below the M8 and M9 supply mesh.
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_ROUTE_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route
# Without -allow_congestion the router stops with an error on any overflow
# left after its iterations, which fails the stage.
global_route -congestion_iterations 50 -congestion_report_file $reports/6_1_congestion.rpt -verbose

# antennas
if {[check_antennas -report_file $reports/6_1_antennas.rpt]} {
  repair_antennas -iterations 5 -ratio_margin 20
  check_placement -verbose
}

# repair on global-route parasitics
estimate_parasitics -global_routing
repair_design

global_route -start_incremental
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
global_route -end_incremental -congestion_report_file $reports/6_1_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

global_route -start_incremental
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
global_route -end_incremental -congestion_report_file $reports/6_1_congestion_repair_timing.rpt

# Buffers that repair puts on wires to the macros' top pins land in the pin
# channels, and legalization moves them far away. Setup is repaired again
# from the legal places.
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100

global_route -start_incremental
source [file join [file dirname [info script]] port_buffers.tcl]
buffer_ports
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
global_route -end_incremental -congestion_report_file $reports/6_1_congestion_repair_setup.rpt

check_placement -verbose
estimate_parasitics -global_routing

# reports
set ss [sta::find_scene ss]
set ff [sta::find_scene ff]
set setup_wns [sta::worst_slack_scene $ss max]
set hold_wns [sta::worst_slack_scene $ff min]

set file [open $reports/6_1_grt_timing.rpt w]
puts $file [format "setup at SS  worst slack %8.1f ps  tns %10.1f ps" [expr {$setup_wns * 1e12}] \
  [expr {[sta::total_negative_slack_scene_cmd $ss max] * 1e12}]]
puts $file [format "hold at FF   worst slack %8.1f ps  tns %10.1f ps" [expr {$hold_wns * 1e12}] \
  [expr {[sta::total_negative_slack_scene_cmd $ff min] * 1e12}]]
close $file
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $reports/6_1_grt_timing.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 >> $reports/6_1_grt_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_1_grt_drv.rpt
report_design_area

utl::info FLW 60 [format "setup WNS at SS %.1f ps, hold WNS at FF %.1f ps" \
  [expr {$setup_wns * 1e12}] [expr {$hold_wns * 1e12}]]

write_db $::env(BUILD)/6_1_grt.odb
