# Clock arrivals for the SRAM lead check and the ECO round's SRAM trim.

# early (min) or late (max) clock arrival at a pin at one corner in seconds,
# empty if untimed; the caller brings the timing up to date first
proc clock_arrival {pin corner side} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq $corner && [string match "*(clock prop)*" [$path tag]]} {
      lappend found [$path arrival]
    }
  }
  $paths finish
  if {![llength $found]} {
    return ""
  }
  return [tcl::mathfunc::$side {*}$found]
}

# register clock pins in the fan-in of a macro's inputs
proc launch_pins {name} {
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set clocks {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[get_property $pin is_register_clock] && $cell ne $::env(MACRO_NAME)} {
      lappend clocks $pin
    }
  }
  return $clocks
}
