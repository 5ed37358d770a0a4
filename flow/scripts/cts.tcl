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
# CTS_IGNORE_OBSTRUCTIONS keeps the branch buffers near their sinks beside
# the macro row instead of detouring them, and legalization then moves those
# that landed on blocked sites.
set tree_options [list -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load]
if {[info exists ::env(CTS_IGNORE_OBSTRUCTIONS)]} {
  lappend tree_options -no_obstruction_aware
}
clock_tree_synthesis {*}$tree_options
if {[info exists ::env(CTS_IGNORE_OBSTRUCTIONS)]} {
  detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock gate feeds
# The tree builder takes the clock gates for macros and builds each gated
# net as a tree of its own, so the gated groups arrive far apart. Each gate,
# and each branch of the ungated tree that spreads wider than
# CLOCK_BRANCH_SPREAD, gets a feed buffer on the tree ahead of the gates.
# The feed stands at its tap, within CLOCK_GATE_FEED_REACH of the group, and
# the tap is the one that brings the middle of the group's arrivals at SS
# nearest a common target. Feeds moved together load their taps, so the
# rounds need not settle, and each feed ends on the tap that served it best.
if {[info exists ::env(CLOCK_GATE_FEED_REACH)]} {
  proc master_is {inst pattern} {
    return [string match $pattern [[$inst getMaster] getName]]
  }

  proc net_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend found $iterm
      }
    }
    return $found
  }

  # a clock gate anywhere below the net, through buffers
  proc gated_below {net} {
    global gated_nets
    if {[dict exists $gated_nets [$net getName]]} {
      return [dict get $gated_nets [$net getName]]
    }
    set found 0
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[master_is $inst ICG*]} {
        set found 1
      } elseif {[master_is $inst BUF*] && [[$inst findITerm Y] getNet] ne "NULL"} {
        set found [gated_below [[$inst findITerm Y] getNet]]
      }
      if {$found} {
        break
      }
    }
    dict set gated_nets [$net getName] $found
    return $found
  }

  # register clock pins below the net, through buffers and gates
  proc registers_below {net} {
    set pins {}
    set queue [list $net]
    while {[llength $queue]} {
      set net [lindex $queue end]
      set queue [lreplace $queue end end]
      foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[master_is $inst BUF*]} {
          set output [$inst findITerm Y]
        } elseif {[master_is $inst ICG*]} {
          set output [$inst findITerm GCLK]
        } else {
          lappend pins [get_pins [$iterm getName]]
          continue
        }
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
    return $pins
  }

  # the nets ahead of the gates, the port net first
  proc gate_taps {} {
    global clock_net gate_feeds
    set found {}
    set queue [list $clock_net]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      lappend found $net
      foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[dict exists $gate_feeds [$inst getName]] || ![master_is $inst BUF*]} {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [gated_below $output]} {
          lappend queue $output
        }
      }
    }
    return $found
  }

  # late arrival at SS where a feed on the net would take the clock, and the place
  proc tap_row {net} {
    global clock_net
    if {$net eq $clock_net} {
      set arrival ""
      foreach iterm [net_loads $net] {
        set time [clock_arrival [get_pins [$iterm getName]] ss max]
        if {$time ne "" && ($arrival eq "" || $time < $arrival)} {
          set arrival $time
        }
      }
      set box [[lindex [$net getBTerms] 0] getBBox]
      return [list $net $arrival [$box xMin] [$box yMin]]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [list $net [clock_arrival [get_pins [$iterm getName]] ss max] {*}[lrange [$iterm getAvgXY] 1 2]]
      }
    }
  }

  # late arrivals at SS of a group: {middle earliest latest mean}, the middle
  # taken between the 2nd and the 98th percentile, so that a lone register
  # far out does not steer its group
  proc group_arrivals {pins} {
    set times {}
    foreach pin $pins {
      set time [clock_arrival $pin ss max]
      if {$time ne ""} {
        lappend times $time
      }
    }
    set times [lsort -real $times]
    set last [expr {[llength $times] - 1}]
    set low [lindex $times [expr {int(0.02 * $last)}]]
    set high [lindex $times [expr {int(ceil(0.98 * $last))}]]
    return [list [expr {($low + $high) / 2}] [lindex $times 0] [lindex $times end] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }

  # groups: each gate, and the ungated branches off the tree ahead of them
  update_timing
  set gated_nets {}
  set gate_feeds {}
  set groups {}
  foreach net [gate_taps] {
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[master_is $inst ICG*]} {
        dict set groups [$inst getName] [list CLK [registers_below [[$inst findITerm GCLK] getNet]]]
      } elseif {[master_is $inst BUF*] && ![gated_below [[$inst findITerm Y] getNet]]} {
        dict set groups [$inst getName] [list A [registers_below [[$inst findITerm Y] getNet]]]
      }
    }
  }

  # An ungated branch spreading wider than the bar gives way to the
  # branches below its root buffer, past any chain of single buffers, down
  # to three levels.
  set spread_bar [expr {$::env(CLOCK_BRANCH_SPREAD) * 1e-12}]
  for {set level 0} {$level < 3} {incr level} {
    set split 0
    dict for {name group} $groups {
      lassign $group input pins
      if {$input ne "A"} {
        continue
      }
      lassign [group_arrivals $pins] middle earliest latest
      if {$latest - $earliest <= $spread_bar} {
        continue
      }
      set root [$block findInst $name]
      set loads [net_loads [[$root findITerm Y] getNet]]
      while {[llength $loads] == 1 && [master_is [[lindex $loads 0] getInst] BUF*]} {
        set root [[lindex $loads 0] getInst]
        set loads [net_loads [[$root findITerm Y] getNet]]
      }
      set branches {}
      foreach iterm $loads {
        if {[master_is [$iterm getInst] BUF*]} {
          lappend branches [$iterm getInst]
        }
      }
      if {[llength $branches] < 2 || [llength $branches] != [llength $loads]} {
        continue
      }
      dict unset groups $name
      foreach inst $branches {
        dict set groups [$inst getName] [list A [registers_below [[$inst findITerm Y] getNet]]]
      }
      utl::info FLW 75 [format "%s split into %d branches, its registers spreading %s ps at SS" \
        [$root getName] [llength $branches] [ps [expr {$latest - $earliest}]]]
      incr split
    }
    if {!$split} {
      break
    }
  }

  set index 0
  dict for {name group} $groups {
    lassign $group input pins
    lassign [tap_row [[[$block findInst $name] findITerm $input] getNet]] net arrival x y
    set feed [insert_buffer -load_pins [get_pins $name/$input] -buffer_cell $::env(CTS_ROOT_BUFFER) \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clkbuf_gate_feed_$index -net_name clknet_gate_feed_$index]
    dict set gate_feeds [get_full_name $feed] $name
    incr index
  }
  estimate_parasitics -placement

  set reach [expr {$::env(CLOCK_GATE_FEED_REACH) * $dbu}]

  # A tap is judged by its arrival against the feed's tap now, and by the
  # wire the feed would drive to its group, whose delay each round fits to
  # the distance over all feeds.
  proc head_pin {feed} {
    global block
    foreach iterm [net_loads [[[$block findInst $feed] findITerm Y] getNet]] {
      return $iterm
    }
  }

  proc feed_distance {name x y} {
    global block
    lassign [[$block findInst $name] getLocation] head_x head_y
    return [expr {abs($x - $head_x) + abs($y - $head_y)}]
  }

  set gate_target ""
  set gate_tried {}
  for {set round 1} {$round <= 8} {incr round} {
    update_timing
    set candidates [lmap net [gate_taps] {tap_row $net}]
    set standing {}
    set middles {}
    set sums {0 0 0 0 0}
    dict for {feed name} $gate_feeds {
      set feed_inst [$block findInst $feed]
      set middle [lindex [group_arrivals [lindex [dict get $groups $name] 1]] 0]
      set now [lindex [tap_row [[$feed_inst findITerm A] getNet]] 1]
      set delay [expr {[clock_arrival [get_pins [[head_pin $feed] getName]] ss max] - $now}]
      set length [feed_distance $name {*}[$feed_inst getLocation]]
      dict set middles $feed $middle
      dict set standing $feed [list $now $length]
      set sums [lmap sum $sums value [list 1 $length $delay [expr {$length * $length}] [expr {$length * $delay}]] \
        {expr {$sum + $value}}]
    }
    lassign $sums count length_sum delay_sum square_sum product_sum
    set slope [expr {($count * $product_sum - $length_sum * $delay_sum) / max(1e-30, $count * $square_sum - $length_sum * $length_sum)}]
    set slope [expr {max(0.0, $slope)}]
    set intercept [expr {($delay_sum - $slope * $length_sum) / $count}]

    # estimates of the middle on each tap within reach: {estimate net arrival x y}
    set choices {}
    dict for {feed name} $gate_feeds {
      lassign [dict get $standing $feed] now length_now
      set rows {}
      foreach row $candidates {
        lassign $row net arrival x y
        set length [feed_distance $name $x $y]
        if {$length <= $reach} {
          set estimate [expr {[dict get $middles $feed] + $arrival - $now + $slope * ($length - $length_now)}]
          lappend rows [list $estimate {*}$row]
        }
      }
      if {[llength $rows]} {
        dict set choices $feed [lsort -real -index 0 $rows]
      }
    }
    # The target starts where the latest group would land from its earliest
    # tap and only rises, to a group that stays later on every tap it has.
    if {$gate_target eq ""} {
      set gate_target 0
      dict for {feed rows} $choices {
        set gate_target [expr {max($gate_target, [lindex $rows 0 0])}]
      }
    } else {
      dict for {feed rows} $choices {
        set middle [dict get $middles $feed]
        if {$middle > $gate_target && [lindex $rows 0 0] > $middle - 1e-12} {
          set gate_target $middle
        }
      }
    }

    set moved 0
    set misses {}
    dict for {feed name} $gate_feeds {
      set feed_inst [$block findInst $feed]
      set tap [[$feed_inst findITerm A] getNet]
      set middle [dict get $middles $feed]
      dict lappend gate_tried $feed [list $tap $middle {*}[$feed_inst getLocation]]
      lappend misses [ps [expr {$middle - $gate_target}]]
      if {abs($middle - $gate_target) <= 3e-12} {
        continue
      }
      if {![dict exists $choices $feed]} {
        continue
      }
      set best ""
      foreach row [dict get $choices $feed] {
        if {$best eq "" || abs([lindex $row 0] - $gate_target) < abs([lindex $best 0] - $gate_target)} {
          set best $row
        }
      }
      lassign $best estimate net arrival x y
      if {$best ne "" && $net ne $tap && abs($estimate - $gate_target) < abs($middle - $gate_target) - 1e-12} {
        disconnect_pin [$tap getName] $feed/A
        connect_pin [$net getName] $feed/A
        $feed_inst setLocation $x $y
        incr moved
      }
    }
    utl::info FLW 70 [format "round %d: clock groups against %s ps at SS %s ps, feed delay %.1f ps + %.3f ps/um, %d feeds moved" \
      $round [ps $gate_target] [lsort -real $misses] [expr {$intercept * 1e12}] [expr {$slope * 1e12 * $dbu}] $moved]
    if {!$moved} {
      break
    }
    estimate_parasitics -placement
  }

  # each feed back on the tap that served it best
  set restored 0
  dict for {feed name} $gate_feeds {
    set best ""
    foreach row [dict get $gate_tried $feed] {
      set miss [expr {abs([lindex $row 1] - $gate_target)}]
      if {$best eq "" || $miss < [lindex $best 0] - 1e-12} {
        set best [list $miss {*}$row]
      }
    }
    lassign $best miss net middle x y
    set feed_inst [$block findInst $feed]
    set tap [[$feed_inst findITerm A] getNet]
    if {$net ne $tap} {
      disconnect_pin [$tap getName] $feed/A
      connect_pin [$net getName] $feed/A
      $feed_inst setLocation $x $y
      incr restored
    }
  }

  # buffers of the tree left without loads
  set removed 0
  while {1} {
    set idle {}
    set queue [list $clock_net]
    while {[llength $queue]} {
      set net [lindex $queue end]
      set queue [lreplace $queue end end]
      foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {![master_is $inst BUF*]} {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        if {[llength [net_loads $output]]} {
          lappend queue $output
        } elseif {![dict exists $gate_feeds [$inst getName]]} {
          lappend idle $inst
        }
      }
    }
    if {![llength $idle]} {
      break
    }
    foreach inst $idle {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
  detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
  estimate_parasitics -placement
  utl::info FLW 71 "[dict size $gate_feeds] clock group feeds, $restored restored to their best tap, $removed idle tree buffers removed"

  update_timing
  set all_times {}
  dict for {feed name} $gate_feeds {
    lassign [dict get $groups $name] input pins
    lassign [group_arrivals $pins] middle earliest latest mean
    utl::info FLW 72 [format "%s: %d registers at SS %s to %s ps, mean %s, middle %s" $name [llength $pins] \
      [ps $earliest] [ps $latest] [ps $mean] [ps $middle]]
    foreach pin $pins {
      lappend all_times [clock_arrival $pin ss max]
    }
  }
  set all_times [lsort -real [lsearch -all -inline -not -exact $all_times ""]]
  utl::info FLW 73 [format "register clock at SS late %s to %s ps, mean %s ps" [ps [lindex $all_times 0]] \
    [ps [lindex $all_times end]] [ps [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]]]
}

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

# sram launch spread
# On run 11's routed layout the launching registers of each window macro
# spread over 30 to 34 ps at FF, more than the 30 ps that the two lead
# bounds leave, and a dozen of them (the issue unit's read address and
# enable, the window's fill half) stood 20 to 25 ps after the rest on five
# leaves of the ungated tree. With SRAM_LAUNCH_SPREAD set, a macro's
# launching registers that arrive more than that after its earliest move,
# leaf by leaf, to a copy of their leaf buffer placed among them, fed from
# the leaf's input and then from its ancestors in turn. The tap whose latest
# register comes nearest the middle of the allowed spread is kept.
if {[info exists ::env(SRAM_LAUNCH_SPREAD)]} {
  set spread_bar [expr {$::env(SRAM_LAUNCH_SPREAD) * 1e-12}]
  update_timing
  proc launch_copy_input {buffer net} {
    disconnect_pin [get_full_name [get_nets -of_objects [get_pins $buffer/A]]] [get_pins $buffer/A]
    connect_pin [get_full_name $net] [get_pins $buffer/A]
  }
  proc group_latest {names} {
    update_timing
    return [tcl::mathfunc::max {*}[lmap name $names {clock_arrival [get_pins $name] ff min}]]
  }
  # A copy loads the net it taps, which delays the other registers below
  # that net, so the late registers are found again each round, and a copy
  # already made may move further up.
  set copied 0
  for {set round 1} {$round <= 3} {incr round} {
    update_timing
    # each late register with the arrival it aims at, the least over its macros
    set late_aim {}
    set spreads {}
    foreach inst $srams {
      set times {}
      foreach pin [dict get $launch [$inst getName]] {
        lappend times [list [get_full_name $pin] [clock_arrival $pin ff min]]
      }
      set arrivals [lmap row $times {lindex $row 1}]
      set earliest [tcl::mathfunc::min {*}$arrivals]
      lappend spreads [ps [expr {[tcl::mathfunc::max {*}$arrivals] - $earliest}]]
      set aim [expr {$earliest + $spread_bar / 2}]
      foreach row $times {
        lassign $row name arrival
        if {$arrival > $earliest + $spread_bar
            && (![dict exists $late_aim $name] || $aim < [dict get $late_aim $name])} {
          dict set late_aim $name $aim
        }
      }
    }
    utl::info FLW 82 "round $round: sram launching registers spread [lsort -real $spreads] ps at FF, [dict size $late_aim] late"
    if {![dict size $late_aim]} {
      break
    }
    # grouped by the buffer that drives them
    set late_groups {}
    dict for {name aim} $late_aim {
      set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
      set leaf [get_cells -of_objects $driver]
      if {[string match BUF* [get_property $leaf ref_name]]} {
        dict lappend late_groups [get_full_name $leaf] $name
      }
    }
    dict for {leaf names} $late_groups {
      set aim [tcl::mathfunc::min {*}[lmap name $names {dict get $late_aim $name}]]
      set before [group_latest $names]
      if {[string match clkbuf_launch_* $leaf]} {
        # a copy of an earlier round: its own tap and those above it
        set copy $leaf
        set net [get_nets -of_objects [get_pins $copy/A]]
      } else {
        set places [lmap name $names {[sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]] getLocation}]
        set xs [lmap place $places {lindex $place 0}]
        set ys [lmap place $places {lindex $place 1}]
        set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
        set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
        set copy [get_full_name [insert_buffer -load_pins [lmap name $names {get_pins $name}] \
          -buffer_cell [get_property [get_cells $leaf] ref_name] -location [list $x $y] \
          -buffer_name clkbuf_launch_$copied -net_name clknet_launch_$copied]]
        estimate_parasitics -placement
        incr copied
        # the leaf's input net, then each ancestor's input net
        set net [get_nets -of_objects [get_pins $leaf/A]]
      }
      set best ""
      for {set step 0} {$step < 4} {incr step} {
        launch_copy_input $copy $net
        estimate_parasitics -placement
        set latest [group_latest $names]
        if {$best eq "" || abs($latest - $aim) < abs([lindex $best 0] - $aim)} {
          set best [list $latest $net]
        }
        set driver_pin [get_pins -of_objects $net -filter "direction == output"]
        if {![llength $driver_pin] || ![string match BUF* [get_property [get_cells -of_objects $driver_pin] ref_name]]} {
          break
        }
        set net [get_nets -of_objects [get_pins [get_full_name [get_cells -of_objects $driver_pin]]/A]]
      }
      launch_copy_input $copy [lindex $best 1]
      estimate_parasitics -placement
      utl::info FLW 78 [format "%s: %d late sram launching registers on %s, fed from %s, latest %s ps at FF, before %s, aim %s" \
        $leaf [llength $names] $copy [get_full_name [lindex $best 1]] [ps [group_latest $names]] [ps $before] [ps $aim]]
    }
  }
  if {$copied} {
    detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
    estimate_parasitics -placement
  }
  utl::info FLW 79 "$copied leaf buffers copied for late sram launching registers"
}

set feeds {}
set leaves {}
set trims {}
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
  # the trim buffer of the fine trim below, of the middle size to begin with
  if {[info exists ::env(SRAM_TRIM_CELLS)]} {
    set trim [insert_buffer -load_pins [get_pins [get_full_name $leaf]/A] \
      -buffer_cell [lindex $::env(SRAM_TRIM_CELLS) [expr {[llength $::env(SRAM_TRIM_CELLS)] / 2}]] \
      -location [list $x $y] -buffer_name clkbuf_sram_trim_$index -net_name clknet_sram_trim_$index]
    dict set trims [get_full_name $feed] [get_full_name $trim]
  }
  incr index
}
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
estimate_parasitics -placement

# Each feed's taps and the leads they gave are kept, since moving one feed
# shifts the others a little and the rounds can circle without settling.
# With both bounds the rounds also stop once the feeds stand on taps they
# held before.
set bounded [info exists lead_floor]
set delays 0
set tried {}
set held {}
for {set round 1} {$round <= 20} {incr round} {
  set candidates [taps]
  set moved 0
  set short 0
  set round_leads {}
  dict for {feed inst} $feeds {
    if {$bounded} {
      set value [lead_middle $inst]
      set tolerance [lead_tolerance $inst]
      set fits [expr {abs($value - $lead_target) <= $tolerance}]
    } else {
      set value [lindex [lead $inst] 0]
      set fits [expr {$value >= $lead_target && $value <= $lead_ceiling}]
    }
    set feed_inst [$block findInst $feed]
    dict lappend tried $feed [list [[$feed_inst findITerm A] getNet] $value {*}[$feed_inst getLocation]]
    lappend round_leads [ps $value]
    if {$fits} {
      continue
    }
    set tap [[$feed_inst findITerm A] getNet]
    set now [net_arrival $tap]
    set best ""
    if {$bounded} {
      # the tap that brings the middle nearest the target
      foreach row $candidates {
        set miss [expr {abs($value - ([lindex $row 1] - $now) - $lead_target)}]
        if {$best eq "" || $miss < [lindex $best 0]} {
          set best [list $miss {*}$row]
        }
      }
      set best [lrange $best 1 end]
      if {[lindex $best 0] eq [lindex $candidates 0 0] && $value - ([lindex $best 1] - $now) < $lead_target - $tolerance} {
        incr short
      }
    } else {
      # the latest tap that keeps the lead, else the port net
      foreach row $candidates {
        if {$value - ([lindex $row 1] - $now) >= $lead_target} {
          set best $row
        }
      }
      if {$best eq ""} {
        set best [lindex $candidates 0]
        incr short
      }
    }
    lassign $best net arrival x y
    if {$net ne $tap} {
      disconnect_pin [$tap getName] $feed/A
      connect_pin [$net getName] $feed/A
      $feed_inst setLocation $x $y
      incr moved
    }
  }
  if {$bounded} {
    utl::info FLW 65 "round $round: middle of the sram leads [lsort -real $round_leads] ps, $moved feeds moved"
  } else {
    utl::info FLW 62 "round $round: sram leads [lsort -real $round_leads] ps, $moved feeds moved"
  }
  if {$short && !$moved} {
    if {$delays == $::env(CTS_MAX_DELAY_BUFFERS)} {
      break
    }
    insert_buffer -load_pins [root_loads] -buffer_cell $::env(CTS_ROOT_BUFFER) -location $root_location \
      -buffer_name clkbuf_delay_$delays -net_name clknet_delay_$delays
    incr delays
    # the leads measured so far do not hold behind the added delay
    set tried {}
    set held {}
  } elseif {!$moved} {
    break
  }
  detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
  estimate_parasitics -placement
  if {$bounded} {
    set state [list $delays]
    dict for {feed inst} $feeds {
      lappend state [[[$block findInst $feed] findITerm A] getNet]
    }
    if {$state in $held} {
      break
    }
    lappend held $state
  }
}

# A feed still off the target goes back to the tap that served it best. With
# both bounds that is the middle nearest the target; else, for a lead under
# the minimum, the lead nearest the target within the ceiling, or the largest.
set restored 0
dict for {feed inst} $feeds {
  if {$bounded} {
    if {abs([lead_middle $inst] - $lead_target) <= [lead_tolerance $inst]} {
      continue
    }
  } elseif {[lindex [lead $inst] 0] >= $::env(SRAM_LEAD_MIN) * 1e-12} {
    continue
  }
  set best ""
  foreach row [dict get $tried $feed] {
    set value [lindex $row 1]
    if {$bounded} {
      set score [expr {-abs($value - $lead_target)}]
    } else {
      set fits [expr {$value >= $lead_target && $value <= $lead_ceiling}]
      set score [expr {$fits ? 1.0 - abs($value - $lead_target) : $value}]
    }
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

# fine trim
# Taps stand a tree stage apart, 40 to 45 ps at FF in run 10g, which is
# coarser than the room that a spread of 20 to 26 ps leaves the window
# macros between the bounds. With SRAM_TRIM_CELLS set, each branch has a
# trim buffer between its feed and its leaf from the start. A macro whose
# middle is still off the target by more than its tolerance is sized on
# its present tap and, when its clock is too late, also on the latest tap
# that leaves its middle at or above the target: the trim buffer takes each
# cell of SRAM_TRIM_CELLS and the feed each of SRAM_FEED_CELLS, and the
# choice within the bounds whose middle comes nearest the target is kept.
# The feed keeps to strong cells: on run 11's routed layout the two branches
# whose feed the tree stage had made a BUFx2 came out 11 to 13 ps earlier
# against their registers than on estimated wires, the others 1 to 8 ps.
# The ECO round sizes these cells again on the routed parasitics.

# distance outside the bounds, weighted to come first, plus the middle's
# distance from the target
proc lead_score {inst} {
  global lead_floor lead_top lead_target
  lassign [lead $inst] lead_latest lead_earliest
  set outside [expr {max(0.0, $lead_floor - $lead_earliest) + max(0.0, $lead_latest - $lead_top)}]
  return [expr {1000.0 * $outside + abs(($lead_latest + $lead_earliest) / 2 - $lead_target)}]
}

# the best sizes of the feed and trim buffer on the feed's present tap:
# {score feed_cell trim_cell}
proc trim_branch {feed inst} {
  global trims
  set trim [dict get $trims $feed]
  set choices {}
  foreach trim_cell $::env(SRAM_TRIM_CELLS) {
    replace_cell $trim $trim_cell
    estimate_parasitics -placement
    foreach cell $::env(SRAM_FEED_CELLS) {
      replace_cell $feed $cell
      lappend choices [list [lead_score $inst] $cell $trim_cell]
    }
  }
  return [lindex [lsort -real -index 0 $choices] 0]
}

proc set_feed_tap {feed net x y} {
  global block
  set feed_inst [$block findInst $feed]
  set tap [[$feed_inst findITerm A] getNet]
  if {$net ne $tap} {
    disconnect_pin [$tap getName] $feed/A
    connect_pin [$net getName] $feed/A
    $feed_inst setLocation $x $y
  }
}

# A macro off the middle by more than its tolerance is sized on its present
# tap and, when its clock is too late, also on the latest tap that leaves
# its middle at or above the target; the best of the two is kept.
if {$bounded && [info exists ::env(SRAM_TRIM_CELLS)]} {
  set trimmed 0
  dict for {feed inst} $feeds {
    set value [lead_middle $inst]
    if {abs($value - $lead_target) <= [lead_tolerance $inst]} {
      continue
    }
    set feed_inst [$block findInst $feed]
    set tap [[$feed_inst findITerm A] getNet]
    set options [list [list $tap {*}[$feed_inst getLocation]]]
    if {$value < $lead_target} {
      set now [net_arrival $tap]
      set earlier ""
      foreach row [taps] {
        if {$value + $now - [lindex $row 1] >= $lead_target} {
          set earlier [list [lindex $row 0] {*}[lrange $row 2 3]]
        }
      }
      if {$earlier ne "" && [lindex $earlier 0] ne $tap} {
        lappend options $earlier
      }
    }
    set best ""
    foreach option $options {
      set_feed_tap $feed {*}$option
      estimate_parasitics -placement
      set result [trim_branch $feed $inst]
      if {$best eq "" || [lindex $result 0] < [lindex $best 0]} {
        set best [concat $result [list $option]]
      }
    }
    lassign $best score cell trim_cell option
    set_feed_tap $feed {*}$option
    replace_cell [dict get $trims $feed] $trim_cell
    replace_cell $feed $cell
    estimate_parasitics -placement
    lassign [lead $inst] lead_latest lead_earliest
    utl::info FLW 77 [format "%s: lead %s / %s ps over earliest / latest, feed %s on %s, trim %s" [$inst getName] \
      [ps $lead_earliest] [ps $lead_latest] $cell [[lindex $option 0] getName] $trim_cell]
    incr trimmed
  }
  if {$trimmed} {
    detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
    estimate_parasitics -placement
  }
  utl::info FLW 76 "$trimmed sram branches trimmed"
}

if {$bounded} {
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

# LEAF_COPY_ROUNDS makes the copies all at once instead and moves their taps
# up the tree together, one step a round for those still late, with the
# offsets measured again every round. A copy fed from high up loads that
# net, which delays the registers of the other leaves below it, so copies
# made one at a time drift apart.
proc all_port_offsets {} {
  global at_ports
  set sinks [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $::env(CLOCK_PORT)]
  set found {}
  foreach corner {ss ff tt} {
    set times {}
    dict for {pin corners} $sinks {
      lappend times [dict get $corners $corner]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict for {pin corners} $sinks {
      if {[dict exists $at_ports [get_full_name $pin]]} {
        dict set found $corner [get_full_name $pin] [expr {[dict get $corners $corner] - $mean}]
      }
    }
  }
  return $found
}

proc offset_among {offsets names} {
  set worst 0
  dict for {corner values} $offsets {
    foreach name $names {
      if {[dict exists $values $name] && abs([dict get $values $name]) > abs($worst)} {
        set worst [dict get $values $name]
      }
    }
  }
  return $worst
}

proc move_copy {buffer net} {
  disconnect_pin [get_full_name [get_nets -of_objects [get_pins $buffer/A]]] [get_pins $buffer/A]
  connect_pin [get_full_name $net] [get_pins $buffer/A]
}

if {[info exists ::env(LEAF_COPY_ROUNDS)]} {
  set offsets [all_port_offsets]
  set copies {}
  set count 0
  dict for {leaf names} $groups {
    set offset_before [offset_among $offsets $names]
    set slew_before [worst_slew $names]
    set x 0
    set y 0
    foreach name $names {
      set box [[sta::sta_to_db_inst [[get_pins $name] instance]] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $names]}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $names]}]
    }
    set buffer [get_full_name [insert_buffer -load_pins [get_pins $names] -buffer_cell [get_property [get_cells $leaf] ref_name] \
      -location [list $x $y] -buffer_name clkbuf_far_$count -net_name clknet_far_$count]]
    set leaf_net [get_nets -of_objects [get_pins $buffer/A]]
    set taps [list [get_nets -of_objects [get_pins $leaf/A]]]
    while {1} {
      set driver [get_pins -quiet -of_objects [lindex $taps end] -filter "direction == output"]
      if {$driver eq "" || ![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
        break
      }
      lappend taps [get_nets -of_objects [get_pins [get_full_name [get_cells -of_objects $driver]]/A]]
    }
    move_copy $buffer [lindex $taps 0]
    dict set copies $buffer [dict create leaf $leaf names $names leaf_net $leaf_net taps $taps step 0 \
      active 1 tried {} offset $offset_before slew $slew_before]
    incr count
  }

  for {set round 1} {$round <= $::env(LEAF_COPY_ROUNDS) && [dict size $copies]} {incr round} {
    estimate_parasitics -placement
    set offsets [all_port_offsets]
    set moved 0
    dict for {buffer copy} $copies {
      if {![dict get $copy active]} {
        continue
      }
      set step [dict get $copy step]
      set offset [offset_among $offsets [dict get $copy names]]
      set slew [worst_slew [dict get $copy names]]
      dict set copies $buffer tried [concat [dict get $copy tried] [list [list $step $offset $slew]]]
      if {$offset > 0.6 * $port_aim && $step + 1 < [llength [dict get $copy taps]]} {
        incr step
        move_copy $buffer [lindex [dict get $copy taps] $step]
        dict set copies $buffer step $step
        incr moved
      } else {
        dict set copies $buffer active 0
      }
    }
    utl::info FLW 74 "round $round: $moved of [dict size $copies] leaf copies moved up the tree"
    if {!$moved} {
      break
    }
  }

  # each copy on the tap that served it best, then the rest undone
  dict for {buffer copy} $copies {
    set best ""
    foreach row [dict get $copy tried] {
      lassign $row step offset slew
      if {$slew <= $::env(CLOCK_SLEW_LIMIT) && ($best eq "" || abs($offset) < abs([lindex $best 1]))} {
        set best $row
      }
    }
    set step [expr {$best eq "" ? 0 : [lindex $best 0]}]
    if {$step != [dict get $copy step]} {
      move_copy $buffer [lindex [dict get $copy taps] $step]
      dict set copies $buffer step $step
    }
  }
  estimate_parasitics -placement
  set offsets [all_port_offsets]
  set undone 0
  set index 0
  dict for {buffer copy} $copies {
    set names [dict get $copy names]
    set offset_before [dict get $copy offset]
    set slew_before [dict get $copy slew]
    set offset_after [offset_among $offsets $names]
    set slew_after [worst_slew $names]
    if {abs($offset_after) < abs($offset_before) && $slew_after <= $::env(CLOCK_SLEW_LIMIT)
        || $slew_before > 0.8 * $::env(CLOCK_SLEW_LIMIT) && $slew_after < $slew_before} {
      set verdict kept
      incr index
    } else {
      set verdict undone
      set far_net [get_full_name [get_nets -of_objects [get_pins $buffer/Y]]]
      foreach name $names {
        disconnect_pin $far_net [get_pins $name]
        connect_pin [get_full_name [dict get $copy leaf_net]] [get_pins $name]
      }
      odb::dbInst_destroy [$block findInst $buffer]
      odb::dbNet_destroy [$block findNet $far_net]
      incr undone
    }
    utl::info FLW 58 [format "%s, %d registers: %s ps from the mean and %.1f ps slew, with a copy on %s %s ps and %.1f ps, %s" \
      [dict get $copy leaf] [llength $names] [ps $offset_before] $slew_before \
      [get_full_name [lindex [dict get $copy taps] [dict get $copy step]]] [ps $offset_after] $slew_after $verdict]
  }
  if {$undone} {
    estimate_parasitics -placement
  }
} else {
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
# A lead out of its bounds is left to make sram-lead on the routed database,
# so that routing goes on.
if {[info exists sram_misses] && [llength $sram_misses]} {
  utl::warn FLW 69 "sram clock lead at FF out of bounds: [join $sram_misses {; }]"
}
if {$setup_wns < $::env(SETUP_WNS_LIMIT) * 1e-12} {
  write_db $::env(BUILD)/5_cts_failed.odb
  utl::error FLW 55 "setup WNS [ps $setup_wns] ps after repair is past the $::env(SETUP_WNS_LIMIT) ps limit"
}

write_db $::env(BUILD)/5_cts.odb
