set_thread_count $::env(NUM_THREADS)

read_db $::env(BUILD)/6_4_eco.odb
source [file join [file dirname [info script]] extract.tcl]

define_corners ss ff
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner ff $lib
}

set reports $::env(BUILD)/reports
file mkdir $reports

# SRAM branch flavours after the last route, in the levels that trim the
# SRAM branches: a macro whose clock lead misses a bound on the routed
# parasitics has its branch cells swapped to another threshold flavour,
# which keeps every wire (flow/scripts/sram_trim.tcl). The constraints and
# parasitics are read again below, after the final extraction.
if {[info exists ::env(SRAM_TRIM_CELLS)]} {
  read_parasitics $::env(BUILD)/6_4_eco
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  read_parasitics $::env(BUILD)/6_4_eco
  source [file join [file dirname [info script]] sram_trim.tcl]
  set lines [sram_trim::run flavour]
  set stream [open $reports/6_final_sram.rpt w]
  puts $stream [join [concat $lines [list "sram trim: [llength $lines] branches swapped to other flavours"]] "\n"]
  close $stream
  utl::info FLW 83 "sram trim: [llength $lines] branches swapped to other flavours after the last route"
}

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend unconnected [$iterm getName]
    }
  }
}
if {[llength $unconnected]} {
  utl::error FLW 80 "[llength $unconnected] supply pins on no net: [lrange $unconnected 0 4]"
}

# database, def and netlist
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
source [file join [file dirname [info script]] port_names.tcl]
name_port_nets
write_db $::env(BUILD)/final.odb
write_def $::env(BUILD)/final.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(BUILD)/final.v

file copy -force $::env(FUNC_SDC) $::env(BUILD)/final.sdc
file copy -force $::env(SHIFT_SDC) $::env(BUILD)/final_shift.sdc

# parasitics
extract_corners $::env(BUILD)/final

# sign-off timing
# The parasitics go in ahead of the constraints, whose port budgets take the
# register nearest the mean clock arrival, and again after them, since a
# load set later is not seen until the parasitics are read again.
read_parasitics $::env(BUILD)/final
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_parasitics $::env(BUILD)/final

set ss [sta::find_scene ss]
set ff [sta::find_scene ff]
set setup_wns [sta::worst_slack_scene $ss max]
set hold_wns [sta::worst_slack_scene $ff min]

set file [open $reports/6_final_timing.rpt w]
puts $file "mode func, extracted parasitics"
puts $file [format "setup at SS  worst slack %8.1f ps  tns %10.1f ps" [expr {$setup_wns * 1e12}] \
  [expr {[sta::total_negative_slack_scene_cmd $ss max] * 1e12}]]
puts $file [format "hold at FF   worst slack %8.1f ps  tns %10.1f ps" [expr {$hold_wns * 1e12}] \
  [expr {[sta::total_negative_slack_scene_cmd $ff min] * 1e12}]]
close $file
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $reports/6_final_timing.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 >> $reports/6_final_timing.rpt
report_clock_skew -setup -scenes ss >> $reports/6_final_timing.rpt
report_clock_skew -hold -scenes ff >> $reports/6_final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_drv.rpt
report_design_area

utl::info FLW 81 [format "setup WNS at SS %.1f ps, hold WNS at FF %.1f ps" \
  [expr {$setup_wns * 1e12}] [expr {$hold_wns * 1e12}]]
