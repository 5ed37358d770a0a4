yosys -import
package require json

set top $::env(DESIGN_NAME)
set build $::env(BUILD)
file mkdir $build/reports

# kit cells and the sram macro as black boxes
set liberty {}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -lib $lib
  lappend liberty -liberty $lib
}
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}

# rtl
# assertions are dropped by the reader, because slang stops at SVA system
# functions that Yosys cannot lower. chformal catches any that remain.
set defines {}
foreach define $::env(RTL_DEFINES) {
  lappend defines -D $define
}
read_slang --top $top --keep-hierarchy --ignore-assertions {*}$defines {*}$::env(RTL_FILES)
hierarchy -check -top $top
chformal -remove

# units stay whole until they are counted
set units {u_ingest u_window u_issue u_lanes u_merge u_output}
set all_modules [tee -q -s result.string select -list-mod *]
set unit_modules {}
foreach unit $units {
  set module [lsearch -inline -glob $all_modules "*\$$top.$unit"]
  if {$module eq ""} {
    log -warning "unit $unit not found in $top"
    continue
  }
  dict set unit_modules $unit $module
  setattr -mod -set keep_hierarchy 1 $top/$unit %M
}
flatten

# generic synthesis
# the kit's full and half adder map is left out, because ABC maps plain gates
# faster at 1 GHz. multipliers are Booth encoded and carries use a
# Kogge-Stone lookahead.
synth -top $top -noabc -booth -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# flops keep the names of their registers
splitnets
yosys rename -wire -suffix _reg t:*DFF*
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$dont_use
opt
setundef -zero

# cell mapping at the clock period
# the flow's speed script maps for delay alone, and gates are then downsized
# where paths meet the period. each output is loaded with about four buffer
# inputs.
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(BUFFER_CELL)"
puts $file "set_load 3.898"
close $file
abc -script "+source,$::env(FLOW_HOME)/scripts/abc_speed.script;,dnsize,{D};,stime,-p" \
  {*}$liberty {*}$dont_use -D $::env(CLOCK_PERIOD) -constr $constraints
opt_clean -purge

# cells by unit
# the log lines that stat writes ahead of its JSON are cut off.
set stat_file $build/reports/synth_stat_by_module.json
tee -q -o $stat_file stat -json {*}$liberty -top $top
set file [open $stat_file]
set text [read $file]
close $file
set text [string range $text [string first "\{" $text] end]
set file [open $stat_file w]
puts -nonewline $file $text
close $file
set modules [dict get [json::json2dict $text] modules]

proc unit_row {name module_stat} {
  set cells 0
  set area 0.0
  set flops 0
  set slvt 0
  set macros 0
  dict for {type count} [dict get $module_stat num_cells_by_type] {
    if {[string match {$*} $type] || ![rtlil::has_attr -mod $type area]} continue
    if {$type eq $::env(MACRO_NAME)} {
      incr macros $count
      continue
    }
    incr cells $count
    set area [expr {$area + $count * [rtlil::get_attr -mod -string $type area]}]
    if {[string match DFF* $type]} { incr flops $count }
    if {[string match *_SL $type]} { incr slvt $count }
  }
  return [list $name $cells [format %.1f $area] $flops $slvt $macros]
}

set rows {}
dict for {unit module} $unit_modules {
  lappend rows [unit_row $unit [dict get $modules "\\$module"]]
}
lappend rows [unit_row other [dict get $modules "\\$top"]]

set file [open $build/reports/synth_cells_by_unit.txt w]
set layout "%-10s %8s %12s %7s %7s %7s"
puts $file [format $layout unit cells area_um2 flops slvt macros]
set total {total 0 0.0 0 0 0}
foreach row $rows {
  puts $file [format $layout {*}$row]
  foreach index {1 2 3 4 5} {
    lset total $index [expr {[lindex $total $index] + [lindex $row $index]}]
  }
}
lset total 2 [format %.1f [lindex $total 2]]
puts $file [format $layout {*}$total]
puts $file [format "\nslvt share %.1f%%" [expr {100.0 * [lindex $total 4] / max(1, [lindex $total 1])}]]
foreach unit $units {
  if {![dict exists $unit_modules $unit]} { puts $file "$unit not found" }
}
close $file

# flat netlist
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge
hilomap -singleton -hicell $::env(TIEHI_CELL) H -locell $::env(TIELO_CELL) L
insbuf -buf $::env(BUFFER_CELL) A Y

tee -o $build/reports/synth_check.txt check -mapped -assert
tee -o $build/reports/synth_stat.txt stat {*}$liberty
write_verilog -noattr $build/1_synth.v
