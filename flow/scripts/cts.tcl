set_thread_count $::env(NUM_THREADS)

read_db $::env(BUILD)/4_2_dpl.odb

# timing views
# Setup is repaired at SS and hold at FF. TT is loaded for the clock slew limit.
define_corners ss ff tt
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner ff $lib
}
foreach lib $::env(TYPICAL_LIB_FILES) {
  read_liberty -corner tt $lib
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform estimates clock wires at 51 ohm/um, more than any layer the
# tree routes on, so the tree is sized for the layer given here.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $::env(BUILD)/reports
file mkdir $reports

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Clock arrival at a pin for one corner, early (min) or late (max), in seconds.
proc clock_arrival {pin corner side} {
  sta::worst_slack_cmd max
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq $corner && [string match "*(clock prop)*" [$path tag]]} {
      lappend found [$path arrival]
    }
  }
  $paths finish
  if {![llength $found]} {
    return ""
  }
  return [tcl::mathfunc::$side {*}$found]
}

# sram clock pins off the tree
# The tree builder would give the macros a tree of their own, balanced
# loosely against the registers. Their pins are hung on the register tree
# afterwards, where their arrival can be chosen.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(MACRO_NAME)} {
    continue
  }
  set iterm [$inst findITerm $::env(MACRO_CLOCK_PIN)]
  set clock_net [$iterm getNet]
  if {$clock_net eq "NULL"} {
    utl::error FLW 50 "[$inst getName] has no clock"
  }
  $iterm disconnect
  lappend srams $inst
}
if {![llength $srams]} {
  utl::error FLW 51 "no $::env(MACRO_NAME) in the design"
}

# register tree
# Dummy loads are left out because the tree builder looks for their master
# among the fast corner's cells and stops (CTS-0118).
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -repair_clock_nets \
  -dont_use_dummy_load

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# sram branch
# Each macro's clock pin gets a buffer of its own below the macro row, fed
# from the tree net whose arrival puts the macro ahead of its latest
# launching register by the lead. The choice is measured and revised until
# every lead lies within its window at FF.
set lead_min [expr {$::env(SRAM_LEAD_MIN) * 1e-12}]
set lead_target [expr {$::env(SRAM_LEAD) * 1e-12}]
set lead_max [expr {$lead_target + 20e-12}]

# The port net is left out, since its only loads must be the root buffers.
set tree_nets {}
set queue [list $clock_net]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net ne $clock_net} {
    lappend tree_nets $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc tap_arrival {net} {
  return [clock_arrival [get_pins [[net_driver $net] getName]] ff max]
}

# tree nets with their arrival at FF and their driver's place
proc tap_table {} {
  global tree_nets
  set rows {}
  foreach net $tree_nets {
    set arrival [tap_arrival $net]
    if {$arrival ne ""} {
      lappend rows [list $net $arrival {*}[lrange [[net_driver $net] getAvgXY] 1 2]]
    }
  }
  return $rows
}

proc choose_tap {table wanted location} {
  set best ""
  set best_cost ""
  foreach row $table {
    lassign $row net arrival x y
    if {$arrival > $wanted} {
      continue
    }
    set distance [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}]
    # a picosecond of arrival weighs as much as 2 um of wire
    set cost [expr {($wanted - $arrival) * 1e12 + $distance / 2000.0}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

proc launch_pins {inst} {
  set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  set clocks {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[get_property $pin is_register_clock] && $cell ne $::env(MACRO_NAME)} {
      lappend clocks $pin
    }
  }
  return $clocks
}

proc launch_window {inst} {
  global launch
  set latest -1
  set earliest 1
  foreach pin [dict get $launch [$inst getName]] {
    set arrival [clock_arrival $pin ff min]
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
  }
  return [list $latest $earliest]
}

# lead against the latest and the earliest launching register, and the macro's arrival
proc lead {inst} {
  lassign [launch_window $inst] latest earliest
  set sram [clock_arrival [get_pins [$inst getName]/$::env(MACRO_CLOCK_PIN)] ff max]
  return [list [expr {$latest - $sram}] [expr {$earliest - $sram}] $sram]
}

set launch {}
foreach inst $srams {
  dict set launch [$inst getName] [launch_pins $inst]
  if {![llength [dict get $launch [$inst getName]]]} {
    utl::error FLW 52 "[$inst getName] has no launching register"
  }
}

# The first choice assumes 20 ps from the tap to the macro pin.
set table [tap_table]
set taps {}
foreach inst $srams {
  set name [$inst getName]
  set box [$inst getBBox]
  set pin_box [[$inst findITerm $::env(MACRO_CLOCK_PIN)] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {[$box yMin] - round($::env(MACRO_HALO_Y) * $dbu) - $dbu}]
  set wanted [expr {[lindex [launch_window $inst] 0] - $lead_target - 20e-12}]
  connect_pin [[choose_tap $table $wanted [list $x $y]] getName] $name/$::env(MACRO_CLOCK_PIN)
  dict set taps $name [list $x $y]
}
estimate_parasitics -placement

set index 0
foreach inst $srams {
  set name [$inst getName]
  lassign [dict get $taps $name] x y
  set buffer [insert_buffer -load_pins [get_pins $name/$::env(MACRO_CLOCK_PIN)] \
    -buffer_cell $::env(SRAM_CLOCK_BUFFER) -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clkbuf_sram_$index -net_name clknet_sram_$index]
  dict set taps $name [list [get_full_name $buffer] $x $y]
  incr index
}
detailed_placement
estimate_parasitics -placement

for {set round 1} {$round <= 5} {incr round} {
  set table [tap_table]
  set moved 0
  foreach inst $srams {
    lassign [dict get $taps [$inst getName]] buffer x y
    lassign [lead $inst] lead_latest lead_earliest sram
    if {$lead_latest >= $lead_min && $lead_latest <= $lead_max} {
      continue
    }
    set tap [[[$block findInst $buffer] findITerm A] getNet]
    set branch [expr {$sram - [tap_arrival $tap]}]
    set wanted [expr {[lindex [launch_window $inst] 0] - $lead_target - $branch}]
    set net [choose_tap $table $wanted [list $x $y]]
    if {$net eq "" || $net eq $tap} {
      continue
    }
    disconnect_pin [$tap getName] $buffer/A
    connect_pin [$net getName] $buffer/A
    incr moved
  }
  utl::info FLW 56 "sram taps, round $round: $moved moved"
  if {!$moved} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

set short {}
foreach inst $srams {
  lassign [lead $inst] lead_latest
  if {$lead_latest < $lead_min} {
    lappend short "[$inst getName] [ps $lead_latest] ps"
  }
}
if {[llength $short]} {
  utl::error FLW 53 "sram clock lead under $::env(SRAM_LEAD_MIN) ps at FF: $short"
}

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# repair
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
set ss [sta::find_scene ss]
set ff [sta::find_scene ff]
set setup_wns [sta::worst_slack_scene $ss max]
set hold_wns [sta::worst_slack_scene $ff min]

set file [open $reports/5_cts_timing.rpt w]
puts $file [format "setup at SS  wns %8s ps  tns %10s ps" [ps [expr {min(0, $setup_wns)}]] \
  [ps [sta::total_negative_slack_scene_cmd $ss max]]]
puts $file [format "hold at FF   wns %8s ps  tns %10s ps" [ps [expr {min(0, $hold_wns)}]] \
  [ps [sta::total_negative_slack_scene_cmd $ff min]]]
close $file
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded -digits 1 >> $reports/5_cts_timing.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 >> $reports/5_cts_timing.rpt

# sram pins
# Setup at SS and hold at FF on every pin of every macro: the inputs as
# endpoints, the read data through the pin.
set file [open $reports/5_cts_sram.rpt w]
puts $file [format "%-36s %9s %9s %9s %9s" macro lead_late lead_early setup_ss hold_ff]
foreach inst $srams {
  lassign [lead $inst] lead_latest lead_earliest
  set name [$inst getName]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set setup [sta::worst_slack_scene $ss max]
  set setup ""
  set hold ""
  foreach end [find_timing_paths -to $inputs -path_delay max -corner ss -group_path_count [llength $inputs] -endpoint_path_count 1] {
    lappend setup [$end slack]
  }
  foreach end [find_timing_paths -to $inputs -path_delay min -corner ff -group_path_count [llength $inputs] -endpoint_path_count 1] {
    lappend hold [$end slack]
  }
  puts $file [format "%-36s %9s %9s %9s %9s" $name [ps $lead_latest] [ps $lead_earliest] \
    [ps [tcl::mathfunc::min {*}$setup]] [ps [tcl::mathfunc::min {*}$hold]]]
}
puts $file "\nlead at FF: launching register (latest, earliest) early arrival less the macro's late arrival"
foreach inst $srams {
  set name [$inst getName]
  set pins [get_pins -of_objects [get_cells $name] -filter "direction != internal"]
  puts $file "\n$name"
  puts $file [format "  %-16s %9s %9s" pin setup_ss hold_ff]
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set pin_name [get_property $pin lib_pin_name]
    if {$pin_name eq $::env(MACRO_CLOCK_PIN)} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set setup [lindex [find_timing_paths -to $pin -path_delay max -corner ss] 0]
      set hold [lindex [find_timing_paths -to $pin -path_delay min -corner ff] 0]
    } else {
      set setup [lindex [find_timing_paths -through $pin -path_delay max -corner ss] 0]
      set hold [lindex [find_timing_paths -through $pin -path_delay min -corner ff] 0]
    }
    set setup [expr {$setup eq "" ? "untimed" : [ps [$setup slack]]}]
    set hold [expr {$hold eq "" ? "untimed" : [ps [$hold slack]]}]
    puts $file [format "  %-16s %9s %9s" $pin_name $setup $hold]
  }
}
close $file

# clock tree
report_clock_latency -scenes ss > $reports/5_cts_clock.rpt
report_clock_latency -scenes ff >> $reports/5_cts_clock.rpt
report_clock_skew -setup -scenes ss >> $reports/5_cts_clock.rpt
report_clock_skew -hold -scenes ff >> $reports/5_cts_clock.rpt
report_cts >> $reports/5_cts_clock.rpt

# clock slew at the register pins, limit at TT
set slews {}
foreach pin [all_registers -clock_pins] {
  lappend slews [list [get_full_name $pin] [get_property $pin slew_max]]
}
set file [open $reports/5_cts_clock_slew.rpt w]
set over 0
foreach row [lsort -real -index 1 -decreasing $slews] {
  if {[lindex $row 1] > $::env(CLOCK_SLEW_LIMIT) * 1e-12} {
    incr over
  }
}
puts $file "clock pins [llength $slews], over $::env(CLOCK_SLEW_LIMIT) ps $over"
foreach row [lrange [lsort -real -index 1 -decreasing $slews] 0 19] {
  puts $file [format "  %8s  %s" [ps [lindex $row 1]] [lindex $row 0]]
}
close $file

report_design_area

utl::info FLW 54 [format "setup WNS at SS %s ps, hold WNS at FF %s ps" [ps $setup_wns] [ps $hold_wns]]
if {$setup_wns < $::env(SETUP_WNS_LIMIT) * 1e-12} {
  write_db $::env(BUILD)/5_cts_failed.odb
  utl::error FLW 55 "setup WNS [ps $setup_wns] ps after repair is past the $::env(SETUP_WNS_LIMIT) ps limit"
}

write_db $::env(BUILD)/5_cts.odb
