set_thread_count $::env(NUM_THREADS)

read_db $::env(BUILD)/$::env(ECO_FROM).odb
source [file join [file dirname [info script]] extract.tcl]

define_corners ss ff
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner ff $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_ROUTE_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set reports $::env(BUILD)/reports
file mkdir $reports

# routed parasitics
# The flow SDC leaves scan_en free, so that shift paths get hold repair.
read_parasitics $::env(BUILD)/$::env(ECO_FROM)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_parasitics $::env(BUILD)/$::env(ECO_FROM)

proc slack_summary {title} {
  set ss [sta::find_scene ss]
  set ff [sta::find_scene ff]
  return [format "%-8s setup at SS %7.1f ps (tns %8.1f), hold at SS %7.1f ps, at FF %7.1f ps (tns %8.1f), %d slew misses" \
    $title [expr {[sta::worst_slack_scene $ss max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $ss max] * 1e12}] \
    [expr {[sta::worst_slack_scene $ss min] * 1e12}] [expr {[sta::worst_slack_scene $ff min] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $ff min] * 1e12}] [sta::max_slew_violation_count]]
}
set summary [list [slack_summary before]]

# cells and nets as they stand
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

global_route -start_incremental

# edits
if {$::env(ECO_EDITS) ne ""} {
  source $::env(ECO_EDITS)
}
# SRAM branch trim on the routed parasitics, in the levels that set it
if {[info exists ::env(SRAM_TRIM_CELLS)]} {
  source [file join [file dirname [info script]] sram_trim.tcl]
  set sram_trim_lines [sram_trim::run size]
  lappend summary {*}$sram_trim_lines
  lappend summary "sram trim: [llength $sram_trim_lines] branches sized again"
}
# repair
# The slew margin covers the nets that the router lengthens after repair.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Hold repair can leave a few endpoints short of the margin (RSZ-0064).
# Each gets a buffer in front of its pin.
set ff [sta::find_scene ff]
set residual 0
foreach end [find_timing_paths -path_delay min -corner ff -slack_max [expr {$::env(ECO_HOLD_MARGIN) / 2.0}] \
               -group_path_count 1000 -endpoint_path_count 1] {
  set pin [$end pin]
  if {[$pin is_top_level_port]} {
    continue
  }
  set setup [lindex [find_timing_paths -to $pin -path_delay max -corner ss] 0]
  if {$setup ne "" && [$setup slack] < 50e-12} {
    lappend summary "hold endpoint [get_full_name $pin] left at [format %.1f [expr {[$end slack] * 1e12}]] ps, setup slack [format %.1f [expr {[$setup slack] * 1e12}]] ps"
    continue
  }
  set name hold_eco_$residual
  insert_buffer -load_pins $pin -buffer_cell $::env(BUFFER_CELL) -buffer_name $name -net_name ${name}_net
  lappend summary "hold endpoint [get_full_name $pin] at [format %.1f [expr {[$end slack] * 1e12}]] ps: $name"
  incr residual
}

source [file join [file dirname [info script]] port_buffers.tcl]
set port_buffers [buffer_ports]

# An output driven from afar keeps a long wire between its last cell and the
# pin, which the timing views model only as the port's load, so they came
# out up to 9.4 ps early at FF (out_data[220] to [239] after run 09's first
# ECO round). Each such output gets a buffer at its pin.
set buffer_master [[ord::get_db] findMaster $::env(BUFFER_CELL)]
set reach [expr {round($::env(PORT_BUFFER_REACH) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [port_buffer_of $bterm]
  if {$driver eq ""} {
    continue
  }
  set pin [$bterm getBBox]
  set box [$driver getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - [$pin xCenter]) + abs(([$box yMin] + [$box yMax]) / 2 - [$pin yCenter])}]
  if {$distance <= $reach} {
    continue
  }
  set name port_buffer_[$bterm getName]_near
  regsub -all {[][]} $name _ name
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set port_net [odb::dbNet_create $block ${name}net]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation [$pin xCenter] [$pin yCenter]
  $buffer setPlacementStatus PLACED
  lappend port_buffers [$bterm getName]
}
lappend summary "$residual hold buffers added after repair, [llength $port_buffers] port buffers added: [join $port_buffers]"
lappend summary [slack_summary repaired]
puts [join $summary "\n"]

# Unchanged cells are locked, so that only new and resized cells move.
# Each of those keeps a site clear on either side: in run 09's first round
# the router found no access to the pin of a register that a new cell
# abutted (DRT-1231).
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $changed {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement -max_displacement $::env(DPL_MAX_DISPLACEMENT)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved lose their wires and are routed again.
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/$::env(ECO_TO)_congestion.rpt
utl::info FLW 101 "eco: [llength $changed] cells new or changed, [dict size $touched] nets rerouted"

set stream [open $reports/$::env(ECO_TO).rpt w]
puts $stream [join $summary "\n"]
puts $stream "[llength $changed] cells new or changed, [dict size $touched] nets rerouted"
close $stream

# The detailed route runs in sessions of its own (eco_route.tcl). A round
# that changed nothing needs none, since the router has no option to work on
# some nets only.
if {[dict size $touched]} {
  write_db $::env(BUILD)/$::env(ECO_TO)_placed.odb
} else {
  global_connect
  check_placement -verbose
  write_db $::env(BUILD)/$::env(ECO_TO).odb
}
