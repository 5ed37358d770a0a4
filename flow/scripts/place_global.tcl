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
