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
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_ROUTE_LAYERS)

# The platform estimates clock wires at 51 ohm/um, more than any layer the
# tree routes on, so the tree is sized for the layer given here.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $::env(BUILD)/reports
file mkdir $reports

proc update_timing {} {
  sta::worst_slack_cmd max
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Clock arrival at a pin for one corner, early (min) or late (max), in
# seconds. The caller brings the timing up to date first (update_timing).
proc clock_arrival {pin corner side} {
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
# Each macro's clock pin stands 84 um above the nearest row and loads 25 fF,
# so the last stage of its branch is mostly wire, which does not speed up
# at FF. Each macro gets a buffer below it, fed by a buffer of its own that
# taps the register tree. The tap moves until the macro leads its latest
# launching register by the lead at FF. A branch taken deep in the tree
# shares more of the registers' path, so its lead grows less at SS and
# loses less to the derates. Where even the port net is too late, the
# register tree is delayed behind it by one more buffer and the taps are
# chosen again.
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

# lead against the latest and the earliest launching register
proc lead {inst} {
  global launch
  update_timing
  set latest -1
  set earliest 1
  foreach pin [dict get $launch [$inst getName]] {
    set arrival [clock_arrival $pin ff min]
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
  }
  set sram [clock_arrival [get_pins [$inst getName]/$::env(MACRO_CLOCK_PIN)] ff max]
  return [list [expr {$latest - $sram}] [expr {$earliest - $sram}]]
}

# arrival at the net's driver, or at a root buffer's input for the port net
proc net_arrival {net} {
  global clock_net
  if {$net eq $clock_net} {
    return [clock_arrival [lindex [root_loads] 0] ff max]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [clock_arrival [get_pins [$iterm getName]] ff max]
    }
  }
}

# the port net's loads that are not sram feeds
proc root_loads {} {
  global clock_net feeds
  set pins {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $feeds [[$iterm getInst] getName]]} {
      lappend pins [get_pins [$iterm getName]]
    }
  }
  return $pins
}

# The port net and every net of the register tree outside the clock gates,
# earliest first: {net arrival x y}.
proc taps {} {
  global clock_net feeds leaves root_xy
  update_timing
  set found {}
  set queue [list $clock_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq $clock_net} {
      lappend found [list $net [net_arrival $net] {*}$root_xy]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $feeds [$inst getName]] || [dict exists $leaves [$inst getName]]
          || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL"} {
        continue
      }
      lappend queue [$output getNet]
      lappend found [list [$output getNet] [net_arrival [$output getNet]] {*}[lrange [$output getAvgXY] 1 2]]
    }
  }
  return [lsort -real -index 1 $found]
}

set lead_target [expr {$::env(SRAM_LEAD) * 1e-12}]
set lead_ceiling [expr {$lead_target + 15e-12}]

# With both bounds set, the lead over the earliest launching register is held
# at or above the floor for hold and the lead over the latest at or below the
# top for setup. A tap moves both leads alike, so the search steers their
# middle to SRAM_LEAD_MIDDLE and leaves the spread to the register tree.
if {[info exists ::env(SRAM_LEAD_LATEST_MAX)]} {
  set lead_floor [expr {$::env(SRAM_LEAD_EARLIEST_MIN) * 1e-12}]
  set lead_top [expr {$::env(SRAM_LEAD_LATEST_MAX) * 1e-12}]
  set lead_target [expr {$::env(SRAM_LEAD_MIDDLE) * 1e-12}]
  if {$lead_target < $lead_floor || $lead_target > $lead_top} {
    utl::error FLW 64 "the sram lead target $::env(SRAM_LEAD_MIDDLE) ps is outside $::env(SRAM_LEAD_EARLIEST_MIN) to $::env(SRAM_LEAD_LATEST_MAX) ps"
  }
}

# the earliest and the latest launching register at FF: {pin arrival pin arrival}
proc lead_ends {inst} {
  global launch
  update_timing
  set ends {}
  foreach pin [dict get $launch [$inst getName]] {
    lappend ends [list [get_full_name $pin] [clock_arrival $pin ff min]]
  }
  set ends [lsort -real -index 1 $ends]
  return [concat [lindex $ends 0] [lindex $ends end]]
}

proc lead_middle {inst} {
  lassign [lead $inst] lead_latest lead_earliest
  return [expr {($lead_latest + $lead_earliest) / 2}]
}

# How far the middle may stray from the target: what keeps 5 ps to both
# bounds, at most 7.5 ps and at least 2.5 ps where the spread leaves no room.
proc lead_tolerance {inst} {
  global lead_floor lead_top
  lassign [lead $inst] lead_latest lead_earliest
  set room [expr {($lead_top - $lead_floor - ($lead_latest - $lead_earliest)) / 2 - 5e-12}]
  return [expr {min(7.5e-12, max(2.5e-12, $room))}]
}
set launch {}
foreach inst $srams {
  dict set launch [$inst getName] [launch_pins $inst]
  if {![llength [dict get $launch [$inst getName]]]} {
    utl::error FLW 52 "[$inst getName] has no launching register"
  }
}

set feeds {}
set leaves {}
set root_xy [[$block findInst [get_full_name [get_cells -of_objects [lindex [root_loads] 0]]]] getLocation]
set root_location [lmap value $root_xy {expr {$value / double($dbu)}}]

foreach inst $srams {
  connect_pin [$clock_net getName] [$inst getName]/$::env(MACRO_CLOCK_PIN)
}
estimate_parasitics -placement

set index 0
foreach inst $srams {
  set pin_box [[$inst findITerm $::env(MACRO_CLOCK_PIN)] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set y [expr {[[$inst getBBox] yMin] / double($dbu) - $::env(MACRO_HALO_Y) - 1.0}]
  set leaf [insert_buffer -load_pins [get_pins [$inst getName]/$::env(MACRO_CLOCK_PIN)] \
    -buffer_cell $::env(SRAM_CLOCK_BUFFER) -location [list $x $y] \
    -buffer_name clkbuf_sram_$index -net_name clknet_sram_$index]
  set feed [insert_buffer -load_pins [get_pins [get_full_name $leaf]/A] \
    -buffer_cell $::env(CTS_ROOT_BUFFER) -location $root_location \
    -buffer_name clkbuf_sram_feed_$index -net_name clknet_sram_feed_$index]
  dict set leaves [get_full_name $leaf] $inst
  dict set feeds [get_full_name $feed] $inst
  incr index
}
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
estimate_parasitics -placement

# Each feed's taps and the leads they gave are kept, since moving one feed
# shifts the others a little and the rounds can circle without settling.
set delays 0
set tried {}
if {[info exists lead_floor]} {
  for {set round 1} {$round <= 20} {incr round} {
    set candidates [taps]
    set moved 0
    set short 0
    set round_leads {}
    dict for {feed inst} $feeds {
      set middle [lead_middle $inst]
      set tolerance [lead_tolerance $inst]
      set feed_inst [$block findInst $feed]
      dict lappend tried $feed [list [[$feed_inst findITerm A] getNet] $middle {*}[$feed_inst getLocation]]
      lappend round_leads [ps $middle]
      if {abs($middle - $lead_target) <= $tolerance} {
        continue
      }
      # the tap that brings the middle nearest the target
      set tap [[$feed_inst findITerm A] getNet]
      set now [net_arrival $tap]
      set best ""
      foreach row $candidates {
        set miss [expr {abs($middle - ([lindex $row 1] - $now) - $lead_target)}]
        if {$best eq "" || $miss < [lindex $best 0]} {
          set best [list $miss {*}$row]
        }
      }
      lassign $best miss net arrival x y
      if {$net eq [lindex $candidates 0 0] && $middle - ($arrival - $now) < $lead_target - $tolerance} {
        incr short
      }
      if {$net ne $tap} {
        disconnect_pin [$tap getName] $feed/A
        connect_pin [$net getName] $feed/A
        $feed_inst setLocation $x $y
        incr moved
      }
    }
    utl::info FLW 65 "round $round: middle of the sram leads [lsort -real $round_leads] ps, $moved feeds moved"
    if {$short && !$moved} {
      if {$delays == $::env(CTS_MAX_DELAY_BUFFERS)} {
        break
      }
      insert_buffer -load_pins [root_loads] -buffer_cell $::env(CTS_ROOT_BUFFER) -location $root_location \
        -buffer_name clkbuf_delay_$delays -net_name clknet_delay_$delays
      incr delays
    } elseif {!$moved} {
      break
    }
    detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
    estimate_parasitics -placement
  }

  # a feed still off the target goes back to the tap that served it best
  set restored 0
  dict for {feed inst} $feeds {
    if {abs([lead_middle $inst] - $lead_target) <= [lead_tolerance $inst]} {
      continue
    }
    set best ""
    foreach row [dict get $tried $feed] {
      set miss [expr {abs([lindex $row 1] - $lead_target)}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss {*}$row]
      }
    }
    lassign $best miss net value x y
    set tap [[[$block findInst $feed] findITerm A] getNet]
    if {$net ne $tap} {
      disconnect_pin [$tap getName] $feed/A
      connect_pin [$net getName] $feed/A
      [$block findInst $feed] setLocation $x $y
      incr restored
    }
  }
  if {$restored} {
    detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
    estimate_parasitics -placement
  }
  utl::info FLW 63 "$restored sram feeds restored to their best tap"

  set sram_misses {}
  foreach inst $srams {
    lassign [lead $inst] lead_latest lead_earliest
    lassign [lead_ends $inst] earliest_pin earliest latest_pin latest
    utl::info FLW 66 [format "%s: lead at FF %s ps over %s, %s ps over %s, spread %s ps" [$inst getName] \
      [ps $lead_earliest] $earliest_pin [ps $lead_latest] $latest_pin [ps [expr {$latest - $earliest}]]]
    if {$lead_earliest < $lead_floor} {
      lappend sram_misses "[$inst getName] lead_earliest [ps $lead_earliest] ps under $::env(SRAM_LEAD_EARLIEST_MIN) ps"
    }
    if {$lead_latest > $lead_top} {
      lappend sram_misses "[$inst getName] lead_latest [ps $lead_latest] ps over $::env(SRAM_LEAD_LATEST_MAX) ps"
    }
  }
  utl::info FLW 56 "register tree delayed by $delays buffers, [llength $sram_misses] sram lead bounds missed"
} else {
  for {set round 1} {$round <= 20} {incr round} {
    set candidates [taps]
    set moved 0
    set short 0
    set round_leads {}
    dict for {feed inst} $feeds {
      set lead_latest [lindex [lead $inst] 0]
      set feed_inst [$block findInst $feed]
      dict lappend tried $feed [list [[$feed_inst findITerm A] getNet] $lead_latest {*}[$feed_inst getLocation]]
      lappend round_leads [ps $lead_latest]
      if {$lead_latest >= $lead_target && $lead_latest <= $lead_ceiling} {
        continue
      }
      # the latest tap that keeps the lead, else the port net
      set tap [[[$block findInst $feed] findITerm A] getNet]
      set now [net_arrival $tap]
      set best ""
      foreach row $candidates {
        if {$lead_latest - ([lindex $row 1] - $now) >= $lead_target} {
          set best $row
        }
      }
      if {$best eq ""} {
        set best [lindex $candidates 0]
        incr short
      }
      lassign $best net arrival x y
      if {$net ne $tap} {
        disconnect_pin [$tap getName] $feed/A
        connect_pin [$net getName] $feed/A
        [$block findInst $feed] setLocation $x $y
        incr moved
      }
    }
    utl::info FLW 62 "round $round: sram leads [lsort -real $round_leads] ps, $moved feeds moved"
    if {$short && !$moved} {
      if {$delays == $::env(CTS_MAX_DELAY_BUFFERS)} {
        break
      }
      insert_buffer -load_pins [root_loads] -buffer_cell $::env(CTS_ROOT_BUFFER) -location $root_location \
        -buffer_name clkbuf_delay_$delays -net_name clknet_delay_$delays
      incr delays
    } elseif {!$moved} {
      break
    }
    detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
    estimate_parasitics -placement
  }

  # a feed still under the minimum goes back to the tap that served it best,
  # the lead nearest the target within the ceiling, else the largest
  set restored 0
  dict for {feed inst} $feeds {
    if {[lindex [lead $inst] 0] >= $::env(SRAM_LEAD_MIN) * 1e-12} {
      continue
    }
    set best ""
    foreach row [dict get $tried $feed] {
      set value [lindex $row 1]
      set fits [expr {$value >= $lead_target && $value <= $lead_ceiling}]
      set score [expr {$fits ? 1.0 - abs($value - $lead_target) : $value}]
      if {$best eq "" || $score > [lindex $best 0]} {
        set best [list $score {*}$row]
      }
    }
    if {$best eq ""} {
      continue
    }
    lassign $best score net value x y
    set tap [[[$block findInst $feed] findITerm A] getNet]
    if {$net ne $tap} {
      disconnect_pin [$tap getName] $feed/A
      connect_pin [$net getName] $feed/A
      [$block findInst $feed] setLocation $x $y
      incr restored
    }
  }
  if {$restored} {
    detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
    estimate_parasitics -placement
  }
  utl::info FLW 63 "$restored sram feeds restored to their best tap"

  set leads {}
  foreach inst $srams {
    lappend leads [ps [lindex [lead $inst] 0]]
  }
  utl::info FLW 56 "sram leads at FF [lsort -real $leads] ps, register tree delayed by $delays buffers"
  if {[tcl::mathfunc::min {*}$leads] < $::env(SRAM_LEAD_MIN)} {
    utl::error FLW 53 "sram clock lead under $::env(SRAM_LEAD_MIN) ps at FF"
  }
}

# port registers
# Registers on port paths must lie within 5% of the period of the mean
# arrival, the midpoint of early and late, at every corner. An early one
# gets a buffer of its own, acted on at 80% of the limit to leave room for
# routing. The scan ports are left out, since functional mode holds scan_en
# and the shift period is ten times longer.
# PORT_REGISTER_SKIP narrows what is left out, and PORT_SKEW_TARGET puts a
# tighter bar than the limit in its place, at every corner.
proc port_registers {} {
  set skip [expr {[info exists ::env(PORT_REGISTER_SKIP)] ? $::env(PORT_REGISTER_SKIP) : "scan_*"}]
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match $skip [get_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match $skip [get_name $port]]} {
      lappend outputs $port
    }
  }
  set found {}
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    if {[$end is_check]} {
      dict set found [get_full_name [[$end target_clk_path] pin]] 1
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    dict set found [get_full_name $pin] 1
  }
  return $found
}

# offsets from the mean arrival at one corner, in seconds
proc port_offsets {corner} {
  global at_ports
  set sinks [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $::env(CLOCK_PORT)]
  set times {}
  dict for {pin corners} $sinks {
    lappend times [dict get $corners $corner]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set offsets {}
  dict for {pin corners} $sinks {
    if {[dict exists $at_ports [get_full_name $pin]]} {
      dict set offsets [get_full_name $pin] [expr {[dict get $corners $corner] - $mean}]
    }
  }
  return $offsets
}

# worst offset at each corner, for the log
proc port_summary {} {
  set words {}
  foreach corner {ss tt ff} {
    set worst 0
    set worst_pin ""
    dict for {name offset} [port_offsets $corner] {
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_pin $name
      }
    }
    lappend words "$corner [ps $worst] ps ($worst_pin)"
  }
  return [join $words ", "]
}

set at_ports [port_registers]
set period [expr {[get_property [get_clocks $::env(CLOCK_PORT)] period] * 1e-12}]
set port_bar [expr {$::env(PORT_SKEW_SHARE) * $period}]
set port_aim $port_bar
set early_corners ss
if {[info exists ::env(PORT_SKEW_TARGET)]} {
  set port_aim [expr {$::env(PORT_SKEW_TARGET) * 1e-12}]
  set early_corners {ss tt ff}
  utl::info FLW 67 "[dict size $at_ports] port registers before the moves, target [ps $port_aim] ps: [port_summary]"
}
set early {}
foreach corner $early_corners {
  dict for {name offset} [port_offsets $corner] {
    if {$offset < -0.8 * $port_aim} {
      dict set early $name 1
    }
  }
}
set index 0
foreach name [dict keys $early] {
  insert_buffer -load_pins [get_pins $name] -buffer_cell [lindex $::env(CTS_BUFFERS) 0] \
    -buffer_name clkbuf_port_$index -net_name clknet_port_$index
  incr index
}
if {$index} {
  detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
  estimate_parasitics -placement
}
utl::info FLW 57 "$index early port registers delayed"

# late and far registers
# The tree serves a lone register at the die's edge from a leaf buffer far
# away, so its clock comes late and slow (out_valid_reg was 82 ps after the
# mean at SS and captured_ready_reg had 169 ps of slew). The registers of a
# leaf that are late by 60% of the limit, or over 80% of the slew limit,
# move to a copy of the leaf buffer placed among them and fed from the
# leaf's own input, which takes the long wire off their path. If they are
# still late, the copy is fed from the leaf's ancestors in turn, and the
# nearest to the mean is kept. The move is undone if it makes them worse.
proc clock_slew {pin} {
  update_timing
  set vertex [lindex [$pin vertices] 0]
  set tt [sta::find_scene tt]
  return [expr {max([$vertex slew_scenes_string rise [list $tt] max 0 3], [$vertex slew_scenes_string fall [list $tt] max 0 3])}]
}

# worst offset from the mean over the corners, zero for a register off the ports
proc worst_offset {names} {
  global at_ports
  set worst 0
  foreach corner {ss ff tt} {
    set offsets [port_offsets $corner]
    foreach name $names {
      if {[dict exists $offsets $name] && abs([dict get $offsets $name]) > abs($worst)} {
        set worst [dict get $offsets $name]
      }
    }
  }
  return $worst
}

proc worst_slew {names} {
  set worst 0
  foreach name $names {
    set worst [expr {max($worst, [clock_slew [get_pins $name]])}]
  }
  return $worst
}

set far {}
foreach corner {ss ff tt} {
  dict for {name offset} [port_offsets $corner] {
    if {$offset > 0.6 * $port_aim} {
      dict set far $name 1
    }
  }
}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne $::env(MACRO_NAME)
      && [clock_slew $pin] > 0.8 * $::env(CLOCK_SLEW_LIMIT)} {
    dict set far [get_full_name $pin] 1
  }
}

# grouped by leaf buffer
set groups {}
foreach name [dict keys $far] {
  set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]]
  if {[string match BUF* [get_property $leaf ref_name]]} {
    dict lappend groups [get_full_name $leaf] $name
  }
}

set index 0
dict for {leaf names} $groups {
  set offset_before [worst_offset $names]
  set slew_before [worst_slew $names]
  set x 0
  set y 0
  foreach name $names {
    set box [[sta::sta_to_db_inst [[get_pins $name] instance]] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $names]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $names]}]
  }
  set pins [get_pins $names]
  set buffer [get_full_name [insert_buffer -load_pins $pins -buffer_cell [get_property [get_cells $leaf] ref_name] \
    -location [list $x $y] -buffer_name clkbuf_far_$index -net_name clknet_far_$index]]
  set leaf_net [get_nets -of_objects [get_pins $buffer/A]]
  set taps [list [get_nets -of_objects [get_pins $leaf/A]]]
  while {1} {
    set driver [get_pins -quiet -of_objects [lindex $taps end] -filter "direction == output"]
    if {$driver eq "" || ![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
      break
    }
    lappend taps [get_nets -of_objects [get_pins [get_full_name [get_cells -of_objects $driver]]/A]]
  }
  set best ""
  foreach tap $taps {
    disconnect_pin [get_full_name [get_nets -of_objects [get_pins $buffer/A]]] [get_pins $buffer/A]
    connect_pin [get_full_name $tap] [get_pins $buffer/A]
    estimate_parasitics -placement
    set offset [worst_offset $names]
    set slew [worst_slew $names]
    if {$slew <= $::env(CLOCK_SLEW_LIMIT) && ($best eq "" || abs($offset) < abs([lindex $best 1]))} {
      set best [list $tap $offset $slew]
    }
    if {$offset <= 0.6 * $port_aim} {
      break
    }
  }
  if {$best eq ""} {
    set best [list [lindex $taps 0] $offset $slew]
  }
  lassign $best feed offset_after slew_after
  if {[get_full_name [get_nets -of_objects [get_pins $buffer/A]]] ne [get_full_name $feed]} {
    disconnect_pin [get_full_name [get_nets -of_objects [get_pins $buffer/A]]] [get_pins $buffer/A]
    connect_pin [get_full_name $feed] [get_pins $buffer/A]
    estimate_parasitics -placement
  }
  if {abs($offset_after) < abs($offset_before) && $slew_after <= $::env(CLOCK_SLEW_LIMIT)
      || $slew_before > 0.8 * $::env(CLOCK_SLEW_LIMIT) && $slew_after < $slew_before} {
    set verdict kept
    incr index
  } else {
    set verdict undone
    set far_net [get_full_name [get_nets -of_objects [get_pins $buffer/Y]]]
    foreach name $names {
      disconnect_pin $far_net [get_pins $name]
      connect_pin [get_full_name $leaf_net] [get_pins $name]
    }
    odb::dbInst_destroy [$block findInst $buffer]
    odb::dbNet_destroy [$block findNet $far_net]
    estimate_parasitics -placement
  }
  utl::info FLW 58 [format "%s, %d registers: %s ps from the mean and %.1f ps slew, with a copy on %s %s ps and %.1f ps, %s" \
    $leaf [llength $names] [ps $offset_before] $slew_before [get_full_name $feed] [ps $offset_after] $slew_after $verdict]
}
if {$index} {
  detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
  estimate_parasitics -placement
}
utl::info FLW 59 "$index leaf buffers copied for late or slow registers"
if {[info exists ::env(PORT_SKEW_TARGET)]} {
  utl::info FLW 68 "port registers after the moves: [port_summary]"
}

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# repair
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)

# Buffers that repair puts on wires to the macros' top pins land in the pin
# channels, and legalization moves them far away. Setup is repaired again
# from the legal places.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
source [file join [file dirname [info script]] port_buffers.tcl]
buffer_ports
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
check_placement -verbose
estimate_parasitics -placement

# reports
set ss [sta::find_scene ss]
set ff [sta::find_scene ff]
set setup_wns [sta::worst_slack_scene $ss max]
set hold_wns [sta::worst_slack_scene $ff min]

set file [open $reports/5_cts_timing.rpt w]
puts $file [format "setup at SS  worst slack %8s ps  tns %10s ps" [ps $setup_wns] \
  [ps [sta::total_negative_slack_scene_cmd $ss max]]]
puts $file [format "hold at FF   worst slack %8s ps  tns %10s ps" [ps $hold_wns] \
  [ps [sta::total_negative_slack_scene_cmd $ff min]]]
close $file
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded -digits 1 >> $reports/5_cts_timing.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 >> $reports/5_cts_timing.rpt

# sram pins
# Setup at SS and hold at FF on every pin of every macro, the inputs as
# endpoints and the read data through the pin. A path end lives only until
# the next search, so its slack is read at once.
proc worst_slack {args} {
  set slack ""
  foreach end [find_timing_paths {*}$args] {
    if {$slack eq "" || [$end slack] < $slack} {
      set slack [$end slack]
    }
  }
  return [expr {$slack eq "" ? "untimed" : [ps $slack]}]
}

set file [open $reports/5_cts_sram.rpt w]
puts $file "lead at FF: the latest and the earliest launching register's early clock arrival less the macro's late one\n"
puts $file [format "%-36s %10s %10s %9s %9s" macro lead_latest lead_early setup_ss hold_ff]
foreach inst $srams {
  set name [$inst getName]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set count [llength $inputs]
  lassign [lead $inst] lead_latest lead_earliest
  puts $file [format "%-36s %10s %10s %9s %9s" $name [ps $lead_latest] [ps $lead_earliest] \
    [worst_slack -to $inputs -path_delay max -corner ss -group_path_count $count -endpoint_path_count 1] \
    [worst_slack -to $inputs -path_delay min -corner ff -group_path_count $count -endpoint_path_count 1]]
}
foreach inst $srams {
  set name [$inst getName]
  puts $file "\n$name"
  puts $file [format "  %-14s %9s %9s" pin setup_ss hold_ff]
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set pin_name [get_property $pin lib_pin_name]
    if {$pin_name eq $::env(MACRO_CLOCK_PIN)} {
      continue
    }
    set side [expr {[get_property $pin direction] eq "input" ? "-to" : "-through"}]
    puts $file [format "  %-14s %9s %9s" $pin_name \
      [worst_slack $side $pin -path_delay max -corner ss] [worst_slack $side $pin -path_delay min -corner ff]]
  }
}
close $file

# clock tree
report_cts -out_file $reports/5_cts_tree.rpt
report_clock_latency -scenes ss > $reports/5_cts_clock.rpt
report_clock_latency -scenes ff >> $reports/5_cts_clock.rpt
report_clock_skew -setup -scenes ss >> $reports/5_cts_clock.rpt
report_clock_skew -hold -scenes ff >> $reports/5_cts_clock.rpt

set file [open $reports/5_cts_clock.rpt a]
puts $file "\nport registers against the mean arrival, limit [ps $port_bar] ps"
foreach corner {ss ff tt} {
  set worst 0
  set worst_pin ""
  set over 0
  dict for {name offset} [port_offsets $corner] {
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_pin $name
    }
    if {abs($offset) > $port_bar} {
      incr over
    }
  }
  puts $file [format "%s  port registers %d  worst %s ps (%s)  over %d" $corner [dict size $at_ports] \
    [ps $worst] $worst_pin $over]
}
if {[info exists ::env(PORT_SKEW_TARGET)]} {
  puts $file "target [ps $port_aim] ps"
  foreach corner {ss ff tt} {
    set over 0
    dict for {name offset} [port_offsets $corner] {
      if {abs($offset) > $port_aim} {
        incr over
      }
    }
    puts $file "$corner  over the target $over"
  }
}
close $file

# clock slew at the register pins, limit at TT
set tt [sta::find_scene tt]
set slews {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(MACRO_NAME)} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set slew [expr {max([$vertex slew_scenes_string rise [list $tt] max 0 3], [$vertex slew_scenes_string fall [list $tt] max 0 3])}]
  lappend slews [list [get_full_name $pin] $slew]
}
set slews [lsort -real -index 1 -decreasing $slews]
set over 0
foreach row $slews {
  if {[lindex $row 1] > $::env(CLOCK_SLEW_LIMIT)} {
    incr over
  }
}
set file [open $reports/5_cts_clock_slew.rpt w]
puts $file "register clock pins [llength $slews] at TT, over $::env(CLOCK_SLEW_LIMIT) ps: $over"
foreach row [lrange $slews 0 19] {
  puts $file [format "  %8.1f  %s" [lindex $row 1] [lindex $row 0]]
}
close $file

report_design_area

utl::info FLW 54 [format "setup WNS at SS %s ps, hold WNS at FF %s ps" [ps $setup_wns] [ps $hold_wns]]
if {[info exists sram_misses] && [llength $sram_misses]} {
  write_db $::env(BUILD)/5_cts_failed.odb
  utl::error FLW 69 "sram clock lead at FF out of bounds: [join $sram_misses {; }]"
}
if {$setup_wns < $::env(SETUP_WNS_LIMIT) * 1e-12} {
  write_db $::env(BUILD)/5_cts_failed.odb
  utl::error FLW 55 "setup WNS [ps $setup_wns] ps after repair is past the $::env(SETUP_WNS_LIMIT) ps limit"
}

write_db $::env(BUILD)/5_cts.odb
