set_thread_count $::env(NUM_THREADS)

read_db $::env(BUILD)/6_2_drt.odb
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
read_parasitics $::env(BUILD)/6_2_drt
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_parasitics $::env(BUILD)/6_2_drt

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
# supply via stacks
# pdngen sizes each via of the M5 to M8 stacks to the whole crossing, which
# leaves M6 pads 1.5 um tall (the deck's M6.W.2 allows 0.64) and V7 cuts
# with no M7 enclosure at their ends (V7.M7.EN.1 wants 11 nm on two
# opposite sides). The arrays are cut down in place, so every pad only
# shrinks and no signal wire needs to move.
set m6_max_height 640
foreach via [$block getVias] {
  if {![$via hasParams]} {
    continue
  }
  set params [$via getViaParams]
  set cut [[$params getCutLayer] getName]
  set rows [$params getNumCutRows]
  set pitch [expr {[$params getYCutSize] + [$params getYCutSpacing]}]
  if {$cut in {V5 V6}} {
    set enclosure [expr {max([$params getYBottomEnclosure], [$params getYTopEnclosure])}]
    set fit [expr {($m6_max_height - 2 * $enclosure + [$params getYCutSpacing]) / $pitch}]
    if {$rows <= $fit} {
      continue
    }
    $params setNumCutRows $fit
  } elseif {$cut eq "V7" && [$params getYBottomEnclosure] < 11} {
    $params setNumCutRows [expr {$rows - 1}]
    $params setYBottomEnclosure 11
  } else {
    continue
  }
  $via setViaParams $params
  lappend summary "supply via [$via getName]: $rows cut rows to [$params getNumCutRows]"
}

# pdngen also joins the stacked pads with an M6 patch as tall as the
# crossing. Each is cut to the height of the new pads, about its centre.
set m6 [[ord::get_db_tech] findLayer M6]
set pad_height 0
foreach via [$block getVias] {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $m6} {
      set pad_height [expr {max($pad_height, [$box getDY])}]
    }
  }
}
set patches {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m6 && [$box getDY] > $m6_max_height} {
        lappend patches [list $swire $box]
      }
    }
  }
}
foreach patch $patches {
  lassign $patch swire box
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set corners [list [$box xMin] [expr {$middle - $pad_height / 2}] [$box xMax] [expr {$middle + $pad_height / 2}]]
  set type [$box getWireShapeType]
  odb::dbSBox_destroy $box
  odb::dbSBox_create $swire $m6 {*}$corners $type
}
lappend summary "[llength $patches] M6 patches cut to [ord::dbu_to_microns $pad_height] um"

# long clock branches
# A register clock pin over the slew limit sits at the end of a long branch
# of its net. A buffer halfway along splits the wire in two.
proc location {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The buffer is SLVT, since a register on a port path must stay within 5%
# of the period of the mean arrival and the buffer's delay counts there.
set clock_buffer [regsub {_ASAP7_75t_[LR]$} [lindex $::env(CTS_BUFFERS) end] _ASAP7_75t_SL]
set clock_buffers {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $::env(CLOCK_SLEW_LIMIT)} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {$driver eq ""} {
    continue
  }
  set slew [get_property $pin slew_max]
  lassign [location $driver] x0 y0
  lassign [location $pin] x1 y1
  set name clkbuf_eco_[llength $clock_buffers]
  set buffer [insert_buffer -load_pins $pin -buffer_cell $clock_buffer \
    -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] -buffer_name $name -net_name ${name}_net]
  lappend clock_buffers [get_full_name $buffer]
  lappend summary "clock pin [get_full_name $pin] at [format %.1f $slew] ps slew: [get_full_name $buffer] halfway"
}

# late port registers
# A register on a port path must lie within 5% of the period of the mean
# arrival. The leaf buffer of one that is late by 80% of that is swapped to
# SLVT, which keeps its place and its wires. The scan ports are left out,
# since functional mode holds scan_en.
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend outputs $port
  }
}
set port_clock_pins {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
                [get_fanin -to $outputs -startpoints_only -only_cells -flat]] {
  lappend port_clock_pins {*}[get_pins -quiet -of_objects $cell -filter "is_register_clock"]
}
set mean [mean_clock_arrival clk ss]
set bar [expr {0.8 * $::env(PORT_SKEW_SHARE) * [get_property [get_clocks clk] period]}]
set swapped {}
foreach pin [lsort -unique $port_clock_pins] {
  set late [expr {[get_property $pin arrival_max_rise] - $mean}]
  if {$late <= $bar} {
    continue
  }
  set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  set master [get_property $leaf ref_name]
  if {[regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL faster] && [lsearch $swapped [get_full_name $leaf]] < 0} {
    replace_cell $leaf [lindex [get_lib_cells */$faster] 0]
    lappend swapped [get_full_name $leaf]
    lappend summary "port register [get_full_name $pin] [format %.1f $late] ps after the mean: [get_full_name $leaf] to $faster"
  }
}

# The slew margin covers the nets that the router lengthens after repair.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# port buffers
# Scan stitching and buffer removal during repair leave some inputs driving
# logic directly. Each of those gets a buffer at its pin, after the hold
# repair, which fails to insert at a port that drives a new buffer
# (RSZ-3009). The buffer only adds delay to a hold path.
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$net getName] eq [get_name [get_ports clk]]} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getMTerm] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set box [$bterm getBBox]
  set name port_buffer_[llength $port_buffers]
  set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(BUFFER_CELL) \
    -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
    -buffer_name $name -net_name ${name}_net]
  lappend port_buffers [get_full_name $buffer]
}

# An output driven by a cell other than a buffer or an inverter, which the
# slew repair can leave behind when it splits a net's loads, gets a buffer
# of its own in front of the pin.
set buffer_master [[ord::get_db] findMaster $::env(BUFFER_CELL)]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set name port_buffer_[llength $port_buffers]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set port_net [odb::dbNet_create $block ${name}_net]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [$bterm getBBox]
  $buffer setLocation [$box xCenter] [$box yCenter]
  $buffer setPlacementStatus PLACED
  lappend port_buffers $name
}
lappend summary "[llength $clock_buffers] clock buffers added, [llength $swapped] clock buffers swapped, [llength $port_buffers] port buffers added: [join $port_buffers]"
lappend summary [slack_summary repaired]

# Unchanged cells are locked, so that only new and resized cells move.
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
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
utl::info FLW 101 "eco: [llength $changed] cells new or changed, [dict size $touched] nets rerouted"

# detailed route
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_ITERS) -output_drc $reports/eco_drc.rpt -verbose 1

set markers 0
set stream [open $reports/eco_drc.rpt]
while {[gets $stream line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $stream

global_connect
check_placement -verbose

if {$markers > 0 || ![design_is_routed -verbose]} {
  write_db $::env(BUILD)/6_3_eco_failed.odb
  utl::error FLW 102 "eco route left $markers violations, see $reports/eco_drc.rpt"
}

set stream [open $reports/6_3_eco.rpt w]
puts $stream [join $summary "\n"]
puts $stream "[llength $changed] cells new or changed, [dict size $touched] nets rerouted, $markers router violations"
close $stream

write_db $::env(BUILD)/6_3_eco.odb
