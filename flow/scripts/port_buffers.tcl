# port buffers
# Every signal port meets the logic through a buffer at its pin. Scan
# stitching joins ports straight to flops, and repair may remove or split
# such a buffer, so each stage adds the missing ones before it legalizes.
# They are not marked dont_touch, since repair_design then cannot buffer the
# net in front of an output's buffer (RSZ-3006). A buffer is added by odb,
# because insert_buffer stops at a port that already drives a buffer
# (RSZ-3009) and skips ports under case analysis.
proc port_buffer_of {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return ""
  }
  set iterms [$net getITerms]
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $iterms] != 1} {
      return ""
    }
    set inst [[lindex $iterms 0] getInst]
    return [expr {[string match BUF* [[$inst getMaster] getName]] ? $inst : ""}]
  }
  foreach iterm $iterms {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      return [expr {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] ? $inst : ""}]
    }
  }
  return ""
}

proc buffer_ports {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(BUFFER_CELL)]
  set added {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq $::env(CLOCK_PORT)} {
      continue
    }
    set buffer [port_buffer_of $bterm]
    if {$buffer eq ""} {
      set name port_buffer_[$bterm getName]
      regsub -all {[][]} $name _ name
      set buffer [odb::dbInst_create $block $master $name]
      set port_net [odb::dbNet_create $block ${name}net]
      $bterm disconnect
      $bterm connect $port_net
      if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $net
      } else {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
      }
      set box [$bterm getBBox]
      $buffer setLocation [$box xCenter] [$box yCenter]
      $buffer setPlacementStatus PLACED
      lappend added [$bterm getName]
    }
  }
  utl::info FLW 90 "[llength $added] port buffers added: [lrange $added 0 19]"
  return $added
}
