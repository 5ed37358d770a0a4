set_thread_count $::env(NUM_THREADS)

read_db $::env(BUILD)/6_1_grt.odb

set reports $::env(BUILD)/reports
file mkdir $reports

proc count_markers {file} {
  set count 0
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $stream
  return $count
}

# detailed route
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_ROUTE_LAYERS)
set arguments [list -droute_end_iter $::env(DETAILED_ROUTE_ITERS) -output_drc $reports/6_2_drc.rpt \
  -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$arguments

# antennas
if {[check_antennas -report_file $reports/6_2_antennas.rpt]} {
  repair_antennas -iterations 5
  detailed_route {*}$arguments
}

# checks
set markers [count_markers $reports/6_2_drc.rpt]
set antennas [check_antennas -report_file $reports/6_2_antennas.rpt]
report_design_area
utl::info FLW 70 "router violations $markers, antenna violations $antennas"

if {$markers > 0 || $antennas > 0 || ![design_is_routed -verbose]} {
  write_db $::env(BUILD)/6_2_drt_failed.odb
  utl::error FLW 71 "detailed route left $markers violations and $antennas antenna violations, see $reports/6_2_drc.rpt"
}

write_db $::env(BUILD)/6_2_drt.odb
