set_thread_count $::env(NUM_THREADS)

# One corner a session, because with several loaded the timing model of the
# fast corner takes the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set libraries [dict get [list ss $::env(SLOW_LIB_FILES) ff $::env(FAST_LIB_FILES)] $corner]

read_db $::env(BUILD)/final.odb
foreach lib $libraries {
  read_liberty $lib
}

# constraints without the driving cell
# write_timing_model counts the driving cell of the clock port into every arc,
# which makes hold at the top look better than it is. The views read a copy of
# the constraints with set_driving_cell dropped, because OpenSTA cannot remove
# a driving cell once set and a later set_input_transition does not replace it.
set stream [open $::env(FUNC_SDC)]
set lines [split [read $stream] "\n"]
close $stream
set kept {}
set dropping 0
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    set dropping 1
  }
  if {!$dropping} {
    lappend kept $line
  }
  if {$dropping && ![regexp {\\$} $line]} {
    set dropping 0
  }
}
set sdc $::env(BUILD)/views_$corner.sdc
set stream [open $sdc w]
puts $stream [join $kept "\n"]
close $stream
if {[string first set_driving_cell [join $kept "\n"]] >= 0} {
  utl::error FLW 90 "$sdc still sets a driving cell"
}

# parasitics before and after the constraints, as at sign-off
read_spef $::env(BUILD)/final_$corner.spef
set ::clock_tree_built 1
read_sdc $sdc
read_spef $::env(BUILD)/final_$corner.spef

# timing view
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $::env(BUILD)/$::env(DESIGN_NAME)_$corner.lib

# The abstract does not depend on the corner, so the slow session writes it.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD)/$::env(DESIGN_NAME).lef
}
