set_thread_count $::env(NUM_THREADS)

# Detailed route of an ECO round, in a session of its own on the database
# that eco.tcl wrote after legalization and incremental global route.
# The router can stop on a pin it finds no access to (DRT-1231), on a net
# the round never touched, once new cells stand beside it. In run 09's first
# round a retry in the same session kept the failed route's state and stayed
# at 475 violations, so the retry starts from the written database in a new
# session: the pin is added to the stuck list, this session exits with 3,
# and eco_round.sh starts the next one. Clearing only the stuck cell's
# neighbourhood cost release 1.0's run 09 three sessions a round, and run
# 12's first round stopped on a different untouched pin in each of four
# sessions, each about 30 minutes to its stop, as long as a whole route.
# So where ECO_ROUTE_ALL is 1, and in any session after a stop, the session
# removes the wires of every signal net, keeps the global-route guides and
# routes them all again; the wires of the nets on each listed pin's cell and
# its neighbours go too. Clock nets keep their wires.
read_db $::env(BUILD)/$::env(ECO_TO)_placed.odb
set block [ord::get_db_block]
set reports $::env(BUILD)/reports
set stuck_file $::env(BUILD)/$::env(ECO_TO)_stuck.txt
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_ROUTE_LAYERS)

set stuck {}
if {[file exists $stuck_file]} {
  set stream [open $stuck_file]
  set stuck [split [string trim [read $stream]] "\n"]
  close $stream
}
# A routed signal net without guides would be left without a route, so
# that stops the session.
if {$::env(ECO_ROUTE_ALL) == 1 || [llength $stuck]} {
  set rerouted 0
  set unguided {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  if {[llength $unguided]} {
    utl::error FLW 106 "[llength $unguided] routed signal nets have no global-route guide: [lrange $unguided 0 9]"
  }
  utl::info FLW 107 "wires removed from all $rerouted routed signal nets, guides kept, [llength $stuck] pins stopped on earlier"
}

# The cell is looked up by its name as the router prints it, and with the
# escapes taken off. Its own nets lose their wires, and so do the signal nets
# of the cells beside it (one row up and down, 1 um either side), so that
# the router has room to reach the pin.
set reach [expr {round(1.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
foreach pin $stuck {
  set inst [$block findInst [file dirname $pin]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} [file dirname $pin]]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 104 "no instance for the stuck pin $pin"
  }
  set box [$inst getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  set cleared {}
  foreach other [$block getInsts] {
    set near [$other getBBox]
    if {$other ne $inst && ([$near xMax] < [$box xMin] - $reach || [$near xMin] > [$box xMax] + $reach
                            || [$near yMax] < [$box yMin] - $height || [$near yMin] > [$box yMax] + $height)} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      if {$other ne $inst && [$net getSigType] ne "SIGNAL"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      lappend cleared [$net getName]
    }
  }
  utl::info FLW 103 "no access to $pin in an earlier session, wires removed from [llength $cleared] nets: [join $cleared]"
}

utl::teeStringBegin
set failed [catch {
  detailed_route -droute_end_iter $::env(DETAILED_ROUTE_ITERS) -output_drc $reports/$::env(ECO_TO)_drc.rpt -verbose 1
} message]
set log [utl::teeStringEnd]
if {$failed} {
  if {[regexp {Pin (\S+) does not have access point} $log -> pin]} {
    set stream [open $stuck_file a]
    puts $stream $pin
    close $stream
    utl::warn FLW 105 "detailed route stopped on $pin without access point, next session routes it again"
    exit 3
  }
  error $message
}

set markers 0
set stream [open $reports/$::env(ECO_TO)_drc.rpt]
while {[gets $stream line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $stream

global_connect
check_placement -verbose

if {$markers > 0 || ![design_is_routed -verbose]} {
  write_db $::env(BUILD)/$::env(ECO_TO)_failed.odb
  utl::error FLW 102 "eco route left $markers violations, see $reports/$::env(ECO_TO)_drc.rpt"
}

set stream [open $reports/$::env(ECO_TO).rpt a]
puts $stream "$markers router violations after [expr {[llength $stuck] + 1}] route sessions"
close $stream

write_db $::env(BUILD)/$::env(ECO_TO).odb
