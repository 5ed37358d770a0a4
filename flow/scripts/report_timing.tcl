set_thread_count $::env(NUM_THREADS)

set odb $::env(BUILD)/4_2_dpl.odb
if {[info exists ::env(TIMING_ODB)]} {
  set odb $::env(TIMING_ODB)
}
set stem $::env(BUILD)/reports/[file rootname [file tail $odb]]
file mkdir [file dirname $stem]

read_db $odb

# corners
define_corners ss ff
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner ff $lib
}

# constraints and parasitics
# One mode a session, since the port budgets of the second SDC would be
# taken against the first one's propagated clock. A routed database is
# timed on its extracted parasitics, read before and after the constraints.
set mode $::env(TIMING_MODE)
set sdc [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]
if {[info exists ::env(TIMING_SPEF)]} {
  set parasitics "extracted parasitics"
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(TIMING_SPEF)_$corner.spef
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(TIMING_SPEF)_$corner.spef
  }
} else {
  set parasitics "placement parasitics"
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_sdc $sdc
  estimate_parasitics -placement
}
set tag [expr {$mode eq "func" ? "" : "_$mode"}]

# timing by corner
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  set file [open ${stem}_timing${tag}_$corner.rpt w]
  puts $file "[file tail $odb], mode $mode, corner $corner, $parasitics"
  foreach side {max min} check {setup hold} {
    set worst [sta::worst_slack_scene $scene $side]
    set wns [sta::format_time [expr {min(0.0, $worst)}] 1]
    set tns [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 1]
    set failing [llength [find_timing_paths -path_delay $side -corner $corner -slack_max -0.001 \
                            -group_path_count 1000000 -endpoint_path_count 1]]
    puts $file [format "%-6s worst slack %8s ps  wns %8s ps  tns %10s ps  failing endpoints %d" \
                  $check [sta::format_time $worst 1] $wns $tns $failing]
  }
  puts $file ""
  close $file
  report_checks -path_delay max -corner $corner -group_path_count 5 -fields {fanout cap slew} \
    -digits 1 >> ${stem}_timing${tag}_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -fields {fanout cap slew} \
    -digits 1 >> ${stem}_timing${tag}_$corner.rpt
}

# enable paths
# a clock gate's enable ends at its ENA pin. the registers behind a gate are
# found by walking each GCLK net through the buffers and inverters of the
# clock tree, and their data pins are the other endpoints.
set gates [get_cells -hierarchical * -filter "ref_name =~ ICG*"]
set enable_pins [get_pins -of_objects $gates -filter "name == ENA"]

set gated_pins {}
set queue [get_pins -of_objects $gates -filter "name == GCLK"]
while {[llength $queue]} {
  set driver [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[regexp {^(BUF|INV|CKINV|HB)} [get_property $cell ref_name]]} {
      lappend queue {*}[get_pins -of_objects $cell -filter "direction == output"]
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {$pin ne $load} { lappend gated_pins $pin }
    }
  }
}

# registers loaded under a stall
# a register without a clock gate takes its load enable as a multiplexer in
# front of D, so it is found by the fan-out of the stall-controlled enables
# in the rtl. each line of the list is one register bit, by every name that
# its flop can take.
set stall_pins {}
set stall_missing {}
set stream [open $::env(STALL_REGISTERS)]
foreach line [split [read $stream] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set pin NULL
  foreach name $line {
    set pin [sta::find_pin $name/D]
    if {$pin ne "NULL"} break
  }
  if {$pin ne "NULL"} {
    lappend stall_pins $pin
  } else {
    lappend stall_missing [lindex $line 0]
  }
}
close $stream
if {![llength $stall_pins]} {
  utl::error FLW 115 "no register of $::env(STALL_REGISTERS) found in [file tail $odb]"
}

proc report_endpoints {file title pins corner side} {
  set slacks {}
  if {[llength $pins]} {
    foreach end [find_timing_paths -to $pins -path_delay $side -corner $corner -unconstrained \
                   -group_path_count [llength $pins] -endpoint_path_count 1] {
      if {![$end is_unconstrained]} {
        dict set slacks [get_full_name [$end pin]] [$end slack]
      }
    }
  }
  set rows {}
  set untimed {}
  set failing 0
  foreach pin $pins {
    set name [get_full_name $pin]
    if {![dict exists $slacks $name]} {
      dict incr untimed [get_property $pin lib_pin_name]
      continue
    }
    set slack [dict get $slacks $name]
    lappend rows [list $name $slack]
    if {$slack < 0} { incr failing }
  }
  set rows [lsort -real -index 1 $rows]
  set worst none
  if {[llength $rows]} {
    set worst "[sta::format_time [lindex $rows 0 1] 1] ps"
  }

  set check [expr {$side eq "max" ? "setup" : "hold"}]
  puts $file "\n$title, corner $corner, $check"
  puts $file "endpoints [llength $pins], timed [llength $rows], failing $failing, worst slack $worst"
  if {[dict size $untimed]} {
    puts $file "untimed by pin: [join [lmap {pin count} $untimed { list $pin $count }] {, }]"
  }
  foreach row $rows {
    puts $file [format "  %10s  %s" [sta::format_time [lindex $row 1] 1] [lindex $row 0]]
  }
  return [list $failing [tcl::mathop::+ 0 {*}[dict values $untimed]]]
}

set file [open ${stem}_enable_paths_$mode.rpt w]
puts $file "[file tail $odb], mode $mode ($sdc), $parasitics"
puts $file "clock gates [llength $gates], enable pins [llength $enable_pins], gated register inputs [llength $gated_pins]"
puts $file "registers loaded under a stall: [llength $stall_pins] data pins, [llength $stall_missing] not in the database"
foreach name $stall_missing {
  puts $file "  not in the database: $name"
}
set misses {}
if {[llength $stall_missing]} {
  lappend misses "[llength $stall_missing] registers loaded under a stall not in the database"
}
foreach corner {ss ff} {
  foreach side {max min} {
    lassign [report_endpoints $file "clock-gate enables" $enable_pins $corner $side] failing untimed
    if {$failing || $untimed} {
      lappend misses "clock-gate enables $corner $side: $failing failing, $untimed untimed"
    }
    lassign [report_endpoints $file "registers behind clock gates" $gated_pins $corner $side] failing untimed
    if {$failing || ($mode eq "shift" && $untimed)} {
      lappend misses "registers behind clock gates $corner $side: $failing failing, $untimed untimed"
    }
    lassign [report_endpoints $file "registers loaded under a stall" $stall_pins $corner $side] failing untimed
    if {$failing || $untimed} {
      lappend misses "registers loaded under a stall $corner $side: $failing failing, $untimed untimed"
    }
  }
}
close $file

# verdict
# A routed database must have every enable path timed and met. Only in the
# functional mode may the scan pins of gated registers stay untimed, because
# scan_en is held low there and free in the shift mode.
if {[info exists ::env(TIMING_SPEF)] && [llength $misses]} {
  utl::error FLW 41 "enable paths in mode $mode: [join $misses {; }]"
}
if {[info exists ::env(TIMING_SPEF)]} {
  utl::info FLW 42 "enable paths in mode $mode: every clock-gate enable and stall register timed, every path met"
}
