set_thread_count $::env(NUM_THREADS)

read_db $::env(MAP_ODB)

# slow corner, routed parasitics or placement estimates
define_corners ss
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner ss $lib
}
if {[info exists ::env(MAP_SPEF)]} {
  set ::clock_tree_built 1
  read_sdc $::env(MAP_SDC)
  read_spef -corner ss $::env(MAP_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_sdc $::env(MAP_SDC)
  estimate_parasitics -placement
}
set limit 0
if {[info exists ::env(MAP_SLACK)]} {
  set limit $::env(MAP_SLACK)
}

# groups
# a register's group is its name with every index and bit replaced by *,
# a macro pin's group is its unit and pin name.
proc group {pin} {
  set name [get_full_name $pin]
  if {![string match */* $name]} {
    regsub -all {\[[0-9]+\]} $name {[*]} name
    return $name
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq $::env(MACRO_NAME)} {
    regsub {u_[a-z]+_[0-9a-z_]+\.u_macro/} $name {MACRO/} name
  } else {
    regsub {/[A-Z]+$} $name {} name
  }
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub -all {_[0-9]+_reg} $name {_*_reg} name
  return $name
}

set ends [find_timing_paths -path_delay max -corner ss -slack_max $limit \
            -group_path_count 1000000 -endpoint_path_count 1]
set classes {}
foreach end $ends {
  set key [list [group [get_property $end startpoint]] [group [get_property $end endpoint]]]
  set slack [get_property $end slack]
  if {[dict exists $classes $key]} {
    lassign [dict get $classes $key] count worst
    dict set classes $key [list [incr count] [expr {min($worst, $slack)}]]
  } else {
    dict set classes $key [list 1 $slack]
  }
}

set rows {}
dict for {key value} $classes {
  lappend rows [list {*}$value {*}$key]
}
set file [open $::env(MAP_REPORT) w]
puts $file "[file tail $::env(MAP_ODB)], [file tail $::env(MAP_SDC)], corner ss, setup endpoints under $limit ps: [llength $ends]"
puts $file [format "%8s %10s  %s" count worst "start group -> end group"]
foreach row [lsort -real -index 1 $rows] {
  lassign $row count worst start finish
  puts $file [format "%8d %10.1f  %s -> %s" $count $worst $start $finish]
}
close $file
