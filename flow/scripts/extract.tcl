# The extraction rules and the technology LEF hold no via resistance, so
# the cuts take the kit's values from its RC settings (kohm there, ohm here).
# ASAP7 has one set of extraction rules, so both corners take the same
# parasitics, each in a file of its own.
proc extract_corners {prefix} {
  set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
  while {[gets $stream line] >= 0} {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
      [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
    }
  }
  close $stream

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  foreach corner {ss ff} {
    write_spef ${prefix}_$corner.spef
  }
  file delete -force $::env(DESIGN_NAME).totCap
}

proc read_parasitics {prefix} {
  foreach corner {ss ff} {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}
