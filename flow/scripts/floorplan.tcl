set_thread_count $::env(NUM_THREADS)

# netlist and views
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(BUILD)/1_synth.v
link_design penghu_agg

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# core and die
set margin $::env(DIE_MARGIN)
set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $::env(CORE_WIDTH)}]
set core_uy [expr {$margin + $::env(CORE_HEIGHT)}]
set die_ux [expr {$core_ux + $margin}]
set die_uy [expr {$core_uy + $margin}]

initialize_floorplan \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] \
  -site $::env(PLACE_SITE)

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# macro row
# Pins face each other in pairs: the west macro of a pair is turned R180 so
# its pins point east, the east one is mirrored MX with its pins to the west.
# Both are upside down against R0, which puts the address, enable and clock
# pins next to the logic band, since the macro's input setup paths are the
# tight ones. The read data, with 600 ps of slack, comes from the far end.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(MACRO_NAME)} {
    lappend macros $inst
  }
}

proc find_macro {macros key} {
  set found {}
  foreach inst $macros {
    if {[regexp "(^|\[./\\\\\])${key}(\[./\\\\\]|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 10 "expected one $::env(MACRO_NAME) named $key, found [llength $found]"
  }
  return [lindex $found 0]
}

set order $::env(MACRO_ORDER)
if {[llength $macros] != [llength $order]} {
  utl::error FLW 11 "netlist has [llength $macros] macros, the row holds [llength $order]"
}

set master [[lindex $macros 0] getMaster]
set macro_w [expr {[$master getWidth] / double($dbu)}]
set macro_h [expr {[$master getHeight] / double($dbu)}]
set site_w [[[lindex [$block getRows] 0] getSite] getWidth]

set row_w [expr {[llength $order] * $macro_w + 5 * $::env(MACRO_CHANNEL) + 4 * $::env(MACRO_GAP)}]
set x [expr {$core_lx + ($::env(CORE_WIDTH) - $row_w) / 2.0}]
set macro_y [expr {$core_uy - $macro_h}]

set index 0
foreach key $order {
  set inst [find_macro $macros $key]
  set x_dbu [expr {int(round(($x - $core_lx) * $dbu / $site_w)) * $site_w + round($core_lx * $dbu)}]
  set orient [expr {$index % 2 == 0 ? "R180" : "MX"}]
  $inst setOrient $orient
  $inst setLocation $x_dbu [expr {round($macro_y * $dbu)}]
  $inst setPlacementStatus FIRM
  set x [expr {$x_dbu / double($dbu) + $macro_w}]
  set x [expr {$x + ($index % 2 == 0 ? $::env(MACRO_CHANNEL) : $::env(MACRO_GAP))}]
  incr index
}

# Turned upside down, the pins sit half an M4 pitch off the tracks, so the
# row is lowered by that much to put every pin centre on an M4 track.
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_tracks [$m4_grid getGridY]
set m4_pitch [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]
set m4_first [lindex $m4_tracks 0]
set probe [[lindex $macros 0] findITerm rd_out\[0\]]
set pin_y [expr {([[$probe getBBox] yMin] + [[$probe getBBox] yMax]) / 2}]
set drop [expr {($pin_y - $m4_first) % $m4_pitch}]
foreach inst $macros {
  set location [$inst getLocation]
  $inst setPlacementStatus PLACED
  $inst setLocation [lindex $location 0] [expr {[lindex $location 1] - $drop}]
  $inst setPlacementStatus FIRM
}
set macro_y [expr {([lindex [[lindex $macros 0] getLocation] 1]) / double($dbu)}]

# rows
# Rows are cut across the whole macro row, channels and gaps included, and
# for a halo around it, so that no cell and no tap lands in a pin channel.
set row_lx [expr {$core_ux * $dbu}]
set row_ux 0
foreach inst $macros {
  set box [$inst getBBox]
  set row_lx [expr {min($row_lx, [$box xMin])}]
  set row_ux [expr {max($row_ux, [$box xMax])}]
}
set cut_lx [expr {$row_lx - round($::env(MACRO_HALO_X) * $dbu)}]
set cut_ux [expr {$row_ux + round($::env(MACRO_HALO_X) * $dbu)}]
set cut_ly [expr {round($macro_y * $dbu) - round($::env(MACRO_HALO_Y) * $dbu)}]

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $cut_ly} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set orient [$row getOrient]
  set origin_x [$box xMin]
  set origin_y [$box yMin]
  set end_x [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($cut_lx - $origin_x) / $site_w}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $site_w
  }
  set east_x [expr {$origin_x + (($cut_ux - $origin_x + $site_w - 1) / $site_w) * $site_w}]
  set east_sites [expr {($end_x - $east_x) / $site_w}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orient HORIZONTAL $east_sites $site_w
  }
}

# taps and endcaps
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL)

# rows beside the macro row
# A level that sets MACRO_SIDE_SOFT_BLOCKAGE keeps global placement out of the
# rows west and east of the macro row, which lie far from both ends of the
# lanes' data flow: the grade's placer split a lane slice between them. The
# blockages are soft, so legalization and repair may still use the rows.
if {[info exists ::env(MACRO_SIDE_SOFT_BLOCKAGE)] && $::env(MACRO_SIDE_SOFT_BLOCKAGE)} {
  set core [$block getCoreArea]
  foreach {lx ux} [list [$core xMin] $cut_lx $cut_ux [$core xMax]] {
    if {$ux > $lx} {
      set blockage [odb::dbBlockage_create $block $lx $cut_ly $ux [$core yMax]]
      $blockage setSoft
    }
  }
}

# io pins
# West and east buses run in bit order down the logic band below the macro
# row, alternating between the two horizontal layers.
proc place_pin_column {names edge layers top bottom} {
  global die_ux
  set count [llength $names]
  set step [expr {($top - $bottom) / ($count - 1.0)}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set y [snap_track $layer [expr {$top - $index * $step}]]
    set x [expr {$edge eq "west" ? 0.0 : $die_ux}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [pin_size $layer] -force_to_die_boundary
    incr index
  }
}

proc place_pin_row {names layers center pitch} {
  set count [llength $names]
  set start [expr {$center - ($count - 1) * $pitch / 2.0}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set x [snap_track $layer [expr {$start + $index * $pitch}]]
    place_pin -pin_name $name -layer $layer -location [list $x 0.0] \
      -pin_size [pin_size $layer] -force_to_die_boundary
    incr index
  }
}

# a pin runs along its layer's direction, one wire wide, so that the router
# can reach it on the track it sits on
proc pin_size {layer} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [expr {[$tech_layer getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    return [list 0.2 $width]
  }
  return [list $width 0.2]
}

proc snap_track {layer value} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
    set origins [$grid getGridY]
  } else {
    set origins [$grid getGridX]
  }
  set target [expr {round($value * $dbu)}]
  set best [lindex $origins 0]
  foreach origin $origins {
    if {abs($origin - $target) < abs($best - $target)} {
      set best $origin
    }
    if {$origin > $target} {
      break
    }
  }
  return [expr {$best / double($dbu)}]
}

# the bits of a port bus, most significant first
proc bus_names {bus} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${bus}\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
      lappend bits $bit
    }
  }
  set names {}
  foreach bit [lsort -integer -decreasing $bits] {
    lappend names "${bus}\[$bit\]"
  }
  return $names
}

set band_top [expr {$cut_ly / double($dbu) - 1.0}]
set band_bottom [expr {$core_ly + 1.0}]

place_pin_column [concat in_valid [bus_names in_data] in_ready] \
  west $::env(PIN_LAYERS_WEST_EAST) $band_top $band_bottom
place_pin_column [concat out_valid [bus_names out_data] out_ready] \
  east $::env(PIN_LAYERS_WEST_EAST) $band_top $band_bottom

# south pins pair each chain's input with its output, clock and reset in the middle
set scan_in [lreverse [bus_names scan_in]]
set scan_out [lreverse [bus_names scan_out]]
set half [expr {[llength $scan_in] / 2}]
set south {}
foreach input [lrange $scan_in 0 [expr {$half - 1}]] output [lrange $scan_out 0 [expr {$half - 1}]] {
  lappend south $input $output
}
lappend south rst_n clk scan_en
foreach input [lrange $scan_in $half end] output [lrange $scan_out $half end] {
  lappend south $input $output
}
place_pin_row $south $::env(PIN_LAYERS_SOUTH) [expr {$die_ux / 2.0}] $::env(PIN_PITCH_SOUTH)

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 12 "ports without a pin: [lrange $unplaced 0 9]"
}

# scan swap
# The kit's only scan flops without reset are SDFHx1 to SDFHx4, which have QN
# alone. DFFHQNx<n> maps one for one. SI is looped to the flop's own QN until
# the chains are stitched after global placement, which keeps the placer free
# of a tie net to every flop.
set scan_en [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_([A-Z]+)$} $name -> drive vt]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 13 "no SDFHx${drive}_ASAP7_75t_${vt} for [$inst getName]"
  }
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${inst_name}_qn]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach pin {D CLK QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SE] connect $scan_en
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}
utl::info FLW 14 "swapped $swapped flops to SDFH"

set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDFL)} $name]} {
    lappend plain "[$inst getName] ($name)"
  }
}
if {[llength $plain] > 0} {
  utl::error FLW 15 "[llength $plain] flops without a scan twin: [lrange $plain 0 4]"
}

# utilization
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy])}]
utl::info FLW 16 [format "utilization %.2f%% (%.0f um2 of cells, taps and macros in %.0f um2)" \
  [expr {100.0 * $cell_area / $core_area}] [expr {$cell_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]

write_db $::env(BUILD)/2_floorplan.odb
