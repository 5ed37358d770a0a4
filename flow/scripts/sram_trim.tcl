# SRAM branch trim on the routed database
# Sourced with the routed parasitics read, by eco.tcl and by finish.tcl
# where the level sets SRAM_TRIM_CELLS. The clock tree stage places each
# macro's lead on estimated wires, and routing moves it: in run 09 the leads
# over the latest register grew by 0.7 to 19.4 ps from the tree to the
# routed layout. Each macro whose lead misses a bound, or whose middle of
# the two leads stands off SRAM_LEAD_MIDDLE by more than SRAM_TRIM_SLACK
# (ps), has its branch cells (the leaf below the macro and, where the tree
# stage placed one, the trim buffer through SRAM_TRIM_CELLS, the feed at its
# tap through the strong SRAM_FEED_CELLS) sized again. A choice that slows
# the macro's clock pin at SS past the clock pin limit, or past what it had,
# is dropped, and of the rest the one within the bounds whose middle comes
# nearest the target is kept. Only cells change, never a tap, so every net
# keeps its extracted parasitics while the choices are timed; eco.tcl then
# legalizes the swapped cells and routes their nets again ("run size").
#
# The route after the last sizing moves the leads again (run 13: 50.9 /
# 66.9 ps expected on u_win_a_lo, 56.7 / 70.5 ps routed). So the finish
# stage, after the last route, takes each macro that misses a bound and
# tries the same cells in the other threshold flavours of VT_TAGS ("run
# flavour"). A flavour has the same outline and pin shapes, so the wires
# and their parasitics stand and nothing is routed again.
source [file join [file dirname [info script]] clock_arrivals.tcl]

namespace eval sram_trim {
  variable block [ord::get_db_block]

  proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
  }

  # {lead_latest lead_earliest} in seconds
  proc leads {name registers} {
    sta::worst_slack_cmd max
    set latest -1
    set earliest 1
    foreach pin $registers {
      set value [clock_arrival $pin ff min]
      if {$value eq ""} {
        utl::error FLW 110 "sram trim: [get_full_name $pin] untimed at FF"
      }
      set latest [expr {max($latest, $value)}]
      set earliest [expr {min($earliest, $value)}]
    }
    set sram [clock_arrival [get_pins $name/$::env(MACRO_CLOCK_PIN)] ff max]
    return [list [expr {$latest - $sram}] [expr {$earliest - $sram}]]
  }

  # worst slew at a pin at SS (ps), the macro's clock pin kept under the
  # clock pin limit or under what it had
  proc slew {pin} {
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    set ss [sta::find_scene ss]
    return [expr {max([$vertex slew_scenes_string rise [list $ss] max 0 3], [$vertex slew_scenes_string fall [list $ss] max 0 3])}]
  }

  # distance outside the bounds, weighted to come first, plus the middle's
  # distance from the target
  proc score {name registers floor top target} {
    lassign [leads $name $registers] latest earliest
    set outside [expr {max(0.0, $floor - $earliest) + max(0.0, $latest - $top)}]
    return [expr {1000.0 * $outside + abs(($latest + $earliest) / 2 - $target)}]
  }

  proc middle {name registers} {
    lassign [leads $name $registers] latest earliest
    return [expr {($latest + $earliest) / 2}]
  }

  # the instance driving an input pin's net
  proc driver_of {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
    return ""
  }

  # the branch above a macro: {leaf trim feed}, trim empty where there is none
  proc branch {inst} {
    set leaf [driver_of $inst $::env(MACRO_CLOCK_PIN)]
    if {$leaf eq "" || ![string match clkbuf_sram_* [$leaf getName]]} {
      utl::error FLW 111 "sram trim: [$inst getName] has no leaf buffer of its own"
    }
    set upper [driver_of $leaf A]
    set trim ""
    if {$upper ne "" && [string match clkbuf_sram_trim* [$upper getName]]} {
      set trim $upper
      set upper [driver_of $trim A]
    }
    if {$upper eq "" || ![string match clkbuf_sram_feed_* [$upper getName]]} {
      utl::error FLW 112 "sram trim: [$inst getName] has no feed buffer of its own"
    }
    return [list $leaf $trim $upper]
  }

  # the same cell in each threshold flavour that the libraries hold
  proc flavours {master} {
    if {![regexp {^(.*_ASAP7_75t_)[A-Z]+$} $master -> base]} {
      utl::error FLW 114 "sram trim: no threshold flavour in the cell name $master"
    }
    set found {}
    foreach tag $::env(VT_TAGS) {
      if {[get_lib_cells -quiet */$base$tag] ne ""} {
        lappend found $base$tag
      }
    }
    return $found
  }

  # mode size: the cell lists of the level, for a middle off the target too;
  # mode flavour: the present cells' own flavours, for a missed bound only
  proc run {mode} {
    variable block
    set floor [expr {$::env(SRAM_LEAD_EARLIEST_MIN) * 1e-12}]
    set top [expr {$::env(SRAM_LEAD_LATEST_MAX) * 1e-12}]
    set target [expr {$::env(SRAM_LEAD_MIDDLE) * 1e-12}]
    set slack [expr {$mode eq "flavour" ? 1.0 : $::env(SRAM_TRIM_SLACK) * 1e-12}]
    set lines {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $::env(MACRO_NAME)} {
        continue
      }
      set name [$inst getName]
      set registers [launch_pins $name]
      lassign [leads $name $registers] latest earliest
      set value [expr {($latest + $earliest) / 2}]
      if {$earliest >= $floor && $latest <= $top && abs($value - $target) <= $slack} {
        continue
      }
      lassign [branch $inst] leaf trim feed
      set cells [list $leaf $feed]
      set lists [list $::env(SRAM_TRIM_CELLS) $::env(SRAM_FEED_CELLS)]
      if {$trim ne ""} {
        lappend cells $trim
        lappend lists $::env(SRAM_TRIM_CELLS)
      }
      if {$mode eq "flavour"} {
        set lists [lmap cell $cells {flavours [[$cell getMaster] getName]}]
      }
      set start [lmap cell $cells {[$cell getMaster] getName}]
      # The same cells again must give the same middle, or the swaps have
      # cost the nets their parasitics.
      foreach cell $cells master $start {
        replace_cell [$cell getName] $master
      }
      if {abs([middle $name $registers] - $value) > 0.05e-12} {
        utl::error FLW 113 "sram trim: $name moved by a swap to the same cells, the parasitics are not kept"
      }
      set clock_pin [get_pins $name/$::env(MACRO_CLOCK_PIN)]
      set slew_bar [expr {max($::env(CLOCK_SLEW_LIMIT), [slew $clock_pin])}]
      # Each timing of a choice takes seconds, so the cells are sized one at
      # a time, each through the whole list with the others held, for two
      # passes. A choice within the bounds beats any outside them, then the
      # middle nearest the target wins.
      set best_score [score $name $registers $floor $top $target]
      for {set pass 0} {$pass < 2} {incr pass} {
        set changed 0
        foreach cell $cells masters $lists {
          set held [[$cell getMaster] getName]
          set keep $held
          foreach master $masters {
            if {$master eq $held} {
              continue
            }
            replace_cell [$cell getName] $master
            set choice [score $name $registers $floor $top $target]
            if {[slew $clock_pin] <= $slew_bar && $choice < $best_score} {
              set best_score $choice
              set keep $master
            }
          }
          replace_cell [$cell getName] $keep
          if {$keep ne $held} {
            incr changed
          }
        }
        if {!$changed} {
          break
        }
      }
      lassign [leads $name $registers] new_latest new_earliest
      lappend lines [format "sram trim (%s) %s: lead %s / %s ps over earliest / latest, cells %s, now %s / %s ps, cells %s" \
        $mode $name [ps $earliest] [ps $latest] $start [ps $new_earliest] [ps $new_latest] \
        [lmap cell $cells {[$cell getMaster] getName}]]
    }
    return $lines
  }
}

