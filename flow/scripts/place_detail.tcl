set_thread_count $::env(NUM_THREADS)

read_db $::env(BUILD)/4_1_gpl.odb

# timing views, setup at SS and hold at FF
define_corners ss ff
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner ff $lib
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set reports $::env(BUILD)/reports
file mkdir $reports

# repair
# Global placement and repair both put some cells into the pin channels,
# where there are no rows, and legalization takes them down to the band below
# the macros. The design is legalized before each round of repair, so that
# the second round sees the wires that the first one left.
detailed_placement
foreach round {1 2} {
  estimate_parasitics -placement
  repair_design
  detailed_placement
}

# Setup is repaired and reported in the functional view. With scan_en free,
# its 500 ps budget at the functional period fails at every flop, which
# sign-off never times (scan_en is low in func and shift runs at 10 ns).
set_case_analysis 0 [get_ports scan_en]

if {$::env(PLACE_REPAIR_TIMING)} {
  estimate_parasitics -placement
  repair_timing -setup -skip_last_gasp
  detailed_placement
}

source [file join [file dirname [info script]] port_buffers.tcl]
if {[llength [buffer_ports]]} {
  detailed_placement
}

optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement

report_worst_slack -max > $reports/4_place_setup_ss.rpt
report_tns -max >> $reports/4_place_setup_ss.rpt
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 \
  -format end >> $reports/4_place_setup_ss.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} >> $reports/4_place_setup_ss.rpt

report_worst_slack -min > $reports/4_place_hold_ff.rpt
report_tns -min >> $reports/4_place_hold_ff.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 \
  -format end >> $reports/4_place_hold_ff.rpt

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_drv.rpt
tee -quiet -file $reports/4_place_area.rpt {report_design_area}

set block [ord::get_db_block]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}
utl::info FLW 41 [format "standard cells fill %.1f%% of the rows" [expr {100.0 * $cell_area / $row_area}]]

utl::info FLW 40 [format "setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]

write_db $::env(BUILD)/4_2_dpl.odb
