set_thread_count $::env(NUM_THREADS)

set odb $::env(BUILD)/final.odb
set spef $::env(BUILD)/final_ff.spef
set limit $::env(SRAM_LEAD_MIN)
set bounded [info exists ::env(SRAM_LEAD_LATEST_MAX)]
set expected [llength $::env(MACRO_ORDER)]
foreach path [list $odb $spef] {
  if {![file readable $path]} {
    puts "FAIL cannot read $path"
    exit 1
  }
}

read_db $odb

# fast corner
# The session holds the FF Liberty alone, so no slow delay can reach the
# fast view. The port budgets are taken before the parasitics are read,
# which moves input and output delays only, never a clock arrival.
define_corners ff
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner ff $lib
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
read_spef -corner ff $spef
set_propagated_clock [all_clocks]

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

source [file join [file dirname [info script]] clock_arrivals.tcl]

# macros
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $::env(MACRO_NAME)} {
    lappend srams [$inst getName]
  }
}
set srams [lsort $srams]

set failures {}
if {![llength $srams]} {
  lappend failures "FAIL count: no instance of $::env(MACRO_NAME)"
} elseif {[llength $srams] != $expected} {
  lappend failures "FAIL count: [llength $srams] instances of $::env(MACRO_NAME), the floorplan places $expected"
}

# lead at FF
# The arrivals are read straight off the timing graph, so a search is run
# first to fill it.
sta::worst_slack_cmd max
set rows {}
set leads {}
foreach name $srams {
  set registers [launch_pins $name]
  if {![llength $registers]} {
    lappend failures "FAIL $name: no launching register"
    lappend rows [list $name 0 - - -]
    continue
  }

  set untimed {}
  set latest ""
  set earliest ""
  set latest_pin ""
  set earliest_pin ""
  foreach pin $registers {
    set arrival [clock_arrival $pin ff min]
    if {$arrival eq ""} {
      lappend untimed [get_full_name $pin]
      continue
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
  }
  set clock_pin [get_pins $name/$::env(MACRO_CLOCK_PIN)]
  set sram [clock_arrival $clock_pin ff max]
  if {$sram eq ""} {
    lappend untimed [get_full_name $clock_pin]
  }
  if {[llength $untimed]} {
    lappend failures "FAIL $name: untimed at FF, [llength $untimed] clock pins ([lrange $untimed 0 2])"
    lappend rows [list $name [llength $registers] - - -]
    continue
  }

  set lead_latest [expr {$latest - $sram}]
  set lead_earliest [expr {$earliest - $sram}]
  if {$bounded} {
    lappend leads [list [ps $lead_earliest] [ps $lead_latest]]
    lappend rows [list $name [llength $registers] [ps $lead_latest] [ps $lead_earliest] [ps [expr {$latest - $earliest}]] \
      $latest_pin $earliest_pin]
    if {[ps $lead_earliest] < $::env(SRAM_LEAD_EARLIEST_MIN)} {
      lappend failures "FAIL $name: lead_earliest [ps $lead_earliest] ps under $::env(SRAM_LEAD_EARLIEST_MIN) ps"
    }
    if {[ps $lead_latest] > $::env(SRAM_LEAD_LATEST_MAX)} {
      lappend failures "FAIL $name: lead_latest [ps $lead_latest] ps over $::env(SRAM_LEAD_LATEST_MAX) ps"
    }
    continue
  }
  lappend leads [ps $lead_latest]
  lappend rows [list $name [llength $registers] [ps $lead_latest] [ps $lead_earliest] $latest_pin]
  if {[ps $lead_latest] < $limit} {
    lappend failures "FAIL $name: lead_latest [ps $lead_latest] ps under $limit ps"
  }
}

# report
if {$bounded} {
  set lines [list "[file tail $odb] with [file tail $spef], corner ff, lead_earliest at least\
$::env(SRAM_LEAD_EARLIEST_MIN) ps, lead_latest at most $::env(SRAM_LEAD_LATEST_MAX) ps" \
    "lead: the latest and the earliest launching register's early clock arrival less the macro's late one" ""]
  lappend lines [format "%-30s %9s %11s %13s %7s  %s" macro registers lead_latest lead_earliest spread \
    "latest_register earliest_register"]
  foreach row $rows {
    if {[llength $row] == 5} {
      lappend row - -
    }
    lappend lines [format "%-30s %9s %11s %13s %7s  %s %s" {*}$row]
  }
} else {
  set lines [list "[file tail $odb] with [file tail $spef], corner ff, limit $limit ps" \
    "lead: the latest and the earliest launching register's early clock arrival less the macro's late one" ""]
  lappend lines [format "%-30s %9s %11s %13s  %s" macro registers lead_latest lead_earliest latest_register]
  foreach row $rows {
    lappend lines [format "%-30s %9s %11s %13s  %s" {*}$row]
  }
}
lappend lines ""
lappend lines {*}$failures
if {[llength $failures]} {
  lappend lines "FAIL sram clock lead at FF, failures: [llength $failures]"
} elseif {$bounded} {
  lappend lines [format "PASS sram clock lead at FF: %d macros, least lead_earliest %s ps, most lead_latest %s ps" $expected \
    [lindex [lsort -real -index 0 $leads] 0 0] [lindex [lsort -real -index 1 $leads] end 1]]
} else {
  lappend lines "PASS sram clock lead at FF: $expected macros, least lead_latest [lindex [lsort -real $leads] 0] ps"
}

file mkdir $::env(BUILD)/reports
set file [open $::env(BUILD)/reports/final_sram_lead.rpt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

if {[llength $failures]} {
  exit 1
}
