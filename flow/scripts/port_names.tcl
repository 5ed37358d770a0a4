# port net names
# buffer_ports moves a port onto a new net and leaves the port's name on
# the net behind its buffer. A netlist writer names a net by its net name,
# so that net would be written as the port itself (Verilator: ASSIGNIN on
# in_data). The names are swapped back, so that every port's net carries
# the port's name.
proc name_port_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getName] eq $name} {
      continue
    }
    set other [$block findNet $name]
    if {$other ne "NULL"} {
      set spare ${name}_core
      set count 0
      while {[$block findNet $spare] ne "NULL"} {
        set spare ${name}_core[incr count]
      }
      $other rename $spare
    }
    $net rename $name
    incr renamed
  }
  utl::info FLW 91 "$renamed port nets given their port's name"
  return $renamed
}
