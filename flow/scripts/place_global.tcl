set_thread_count $::env(NUM_THREADS)

read_db $::env(BUILD)/3_pdn.odb

# timing views
# Placement is driven by the functional constraints, with scan_en held low.
# The flow's copy leaves scan_en free for the shift paths, which at the
# functional period would steer the placer toward the scan enable tree.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
# the flow stops on a constraint that names nothing
sta::with_output_to_variable sdc_messages { read_sdc $::env(FUNC_SDC) }
puts -nonewline $sdc_messages
if {[regexp {STA-0(36[3-9]|47[01])} $sdc_messages]} {
  utl::error FLW 41 "the constraints name objects that are not in the design"
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# scan stitching
# Flops are ordered along a serpentine of narrow columns, west to east, with
# each clock-gate domain kept together, and the order is cut into chains of
# equal length. A chain then crosses a domain boundary only where the order
# passes from one domain to the next.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set column [expr {round($::env(SCAN_COLUMN) * $dbu)}]
set height [$core dy]

foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$core xMin]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$core yMin]}]
  set index [expr {$x / $column}]
  set along [expr {$index % 2 == 0 ? $y : $height - $y}]
  set key [expr {$index * $height + $along}]
  set domain [[[$inst findITerm CLK] getNet] getName]
  dict lappend members $domain [list $inst $key $x $y]
}

set domains {}
dict for {domain list} $members {
  set sum 0
  foreach member $list {
    set sum [expr {$sum + [lindex $member 1]}]
  }
  lappend domains [list $domain [expr {$sum / double([llength $list])}]]
}

set order {}
foreach entry [lsort -real -index 1 $domains] {
  foreach member [lsort -integer -index 1 [dict get $members [lindex $entry 0]]] {
    lappend order $member
  }
}

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}

# chain ends beside the south pins
# With a reach set, both ends of every chain are taken from the flops
# nearest the scan pins, since sign-off holds the registers of scan_in and
# scan_out to the mean clock arrival in functional mode. They come out of
# the order and are paired with the pins west to east. Port registers of
# the other ports and the reset capture flop are passed over, since each
# already serves a port of its own.
if {[info exists ::env(SCAN_END_REACH)]} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_name $port]]} {
      lappend outputs $port
    }
  }
  set at_ports {}
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    if {[$end is_check]} {
      dict set at_ports [get_full_name [get_cells -of_objects [[$end target_clk_path] pin]]] 1
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    dict set at_ports [get_full_name [get_cells -of_objects $pin]] 1
  }

  set scan_pins {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      set box [[$block findBTerm $name] getBBox]
      lappend scan_pins [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }

  set nearest {}
  foreach member $order {
    set inst [lindex $member 0]
    if {[dict exists $at_ports [$inst getName]]
        || [llength [[[$inst findITerm QN] getNet] getBTerms]] || [llength [[[$inst findITerm D] getNet] getBTerms]]} {
      continue
    }
    set x [expr {[lindex $member 2] + [$core xMin]}]
    set y [expr {[lindex $member 3] + [$core yMin]}]
    set distance ""
    foreach pin $scan_pins {
      set reach [expr {abs($x - [lindex $pin 1]) + abs($y - [lindex $pin 2])}]
      if {$distance eq "" || $reach < $distance} {
        set distance $reach
      }
    }
    lappend nearest [list $distance $member]
  }
  if {[llength $nearest] < [llength $scan_pins]} {
    utl::error FLW 34 "[llength $nearest] flops can end a chain, [llength $scan_pins] chain ends"
  }
  set picked [lmap entry [lrange [lsort -integer -index 0 $nearest] 0 [llength $scan_pins]-1] {lindex $entry 1}]

  set chain_ends {}
  foreach pin [lsort -integer -index 1 $scan_pins] member [lsort -integer -index 2 $picked] {
    set x [expr {[lindex $member 2] + [$core xMin]}]
    set y [expr {[lindex $member 3] + [$core yMin]}]
    set distance [expr {(abs($x - [lindex $pin 1]) + abs($y - [lindex $pin 2])) / double($dbu)}]
    dict set chain_ends [lindex $pin 0] [list $member $distance]
  }
  set taken {}
  foreach member $picked {
    dict set taken [[lindex $member 0] getName] 1
  }
  set order [lmap member $order {
    if {[dict exists $taken [[lindex $member 0] getName]]} continue
    set member
  }]
}
set total [llength $order]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  lappend chains [lrange $order $first $last]
}

# chains go to the scan ports in west to east order, like the pins
set ranked {}
foreach members $chains {
  set sum 0
  foreach member $members {
    set sum [expr {$sum + [lindex $member 2]}]
  }
  lappend ranked [list [expr {$sum / double([llength $members])}] $members]
}
set chains {}
foreach entry [lsort -real -index 0 $ranked] {
  lappend chains [lindex $entry 1]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# removes a net that drives nothing, with the cells that only drove it
proc remove_dangling {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$iterm isSpecial] || [$other getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal] && $other ne $net} {
        return
      }
      if {[$iterm isInputSignal]} {
        lappend inputs $other
      }
    }
  }
  foreach inst $drivers {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dangling $input
  }
}

proc drives_port {net} {
  return [expr {[llength [$net getBTerms]] > 0}]
}

set chain 0
set length 0
set crossings 0
foreach members $chains {
  if {[info exists chain_ends]} {
    lassign [dict get $chain_ends "scan_in\[$chain\]"] first first_distance
    lassign [dict get $chain_ends "scan_out\[$chain\]"] last last_distance
    set members [concat [list $first] $members [list $last]]
    utl::info FLW 33 [format "chain %d starts on %s, %.1f um from scan_in\[%d\], and ends on %s, %.1f um from scan_out\[%d\]" \
      $chain [[lindex $first 0] getName] $first_distance $chain [[lindex $last 0] getName] $last_distance $chain]
  } else {
    # The chain ends on the last flop whose output is no port, and preferably
    # not on one that captures an input port (the reset capture flop among them).
    set index -1
    foreach rule {strict output} {
      for {set candidate [expr {[llength $members] - 1}]} {$candidate >= 0} {incr candidate -1} {
        set inst [lindex $members $candidate 0]
        if {[drives_port [[$inst findITerm QN] getNet]]} {
          continue
        }
        if {$rule eq "strict" && [drives_port [[$inst findITerm D] getNet]]} {
          continue
        }
        set index $candidate
        break
      }
      if {$index >= 0} {
        break
      }
    }
    if {$index < 0} {
      utl::error FLW 32 "chain $chain has no flop that can drive scan_out"
    }
    set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
  }

  set previous [port_net $block "scan_in\[$chain\]"]
  set previous_xy {}
  set previous_domain {}
  foreach member $members {
    set inst [lindex $member 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    set domain [[[$inst findITerm CLK] getNet] getName]
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      incr crossings
    }
    set previous_domain $domain
    set xy [lrange $member 2 3]
    if {$previous_xy ne ""} {
      set length [expr {$length + abs([lindex $xy 0] - [lindex $previous_xy 0]) + abs([lindex $xy 1] - [lindex $previous_xy 1])}]
    }
    set previous_xy $xy
  }

  # the scan output leaves its tie for the last flop
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tie [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  if {$tie ne "NULL"} {
    remove_dangling $tie
  }
  utl::info FLW 30 "chain $chain: [llength $members] flops"
  incr chain
}
utl::info FLW 31 [format "%d chains, %.0f um of flop to flop distance, %d domain crossings" \
  $chain_count [expr {$length / double($dbu)}] $crossings]

source [file join [file dirname [info script]] port_buffers.tcl]
buffer_ports

# and on an endpoint that no constraint reaches, once the chains are in
sta::with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints }
if {[string match "*unconstrained endpoint*" $setup_report]} {
  puts $setup_report
  utl::error FLW 42 "endpoints without a constraint after scan stitching"
}

write_db $::env(BUILD)/4_1_gpl.odb
