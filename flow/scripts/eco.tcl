set_thread_count $::env(NUM_THREADS)

read_db $::env(BUILD)/final.odb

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

# sign-off parasitics
# Sign-off writes a slash inside a flat name as '|' and says so in the
# header, so each file is read with its own divider. Without a sign-off
# run the flow's own extraction stands in. They are read before and after
# the constraints, as sign-off does.
set spefs {}
foreach corner {ss ff} {
  set spef $::env(ECO_SPEF_DIR)/[string toupper $corner].spef
  if {![file exists $spef]} {
    utl::warn FLW 100 "no sign-off parasitics for $corner in $::env(ECO_SPEF_DIR), reading the flow's"
    set spef $::env(BUILD)/final_$corner.spef
  }
  dict set spefs $corner $spef
}
proc read_parasitics {} {
  global spefs
  dict for {corner spef} $spefs {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_parasitics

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

remove_fillers
global_route -start_incremental

# edits
if {$::env(ECO_EDITS) ne ""} {
  source $::env(ECO_EDITS)
}
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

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

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

if {$markers > 0 || ![design_is_routed -verbose]} {
  write_db $::env(BUILD)/eco_failed.odb
  utl::error FLW 102 "eco route left $markers violations, see $reports/eco_drc.rpt"
}

write_db $::env(BUILD)/eco.odb
