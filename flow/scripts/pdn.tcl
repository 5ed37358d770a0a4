set_thread_count $::env(NUM_THREADS)

read_db $::env(BUILD)/2_floorplan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2, thin M5 straps to pick them up, and the M8 and M9 mesh
# that carries the block's supply pins. M6 and M7 stay free for signals apart
# from the via stacks between M5 and M8. The M5 straps stand at twice the
# kit's density, because the rails under dense flops dropped 4.4% at 5.4 um
# in an estimate at placement and 1.6% at 2.7 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.24
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# sram grid
# The macros' VDD and VSS pins are horizontal M4 bars across the whole body.
# M5 straps cross them and climb to the M8 mesh. The halo is kept to the
# back-to-back gap. pdngen applies it on both sides, and a channel-wide halo
# took the strap vias from the rows beside the outer macros, whose rails then
# dropped 12%.
set halo $::env(MACRO_GAP)
define_pdn_grid -name sram -macro -cells $::env(MACRO_NAME) -voltage_domains CORE \
  -halo [list $halo $::env(MACRO_HALO_Y) $halo 0]

add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078}

pdngen

# supply via stacks
# pdngen sizes each via of the M5 to M8 stacks to the whole crossing, which
# leaves M6 pads 1.5 um tall (the deck's M6.W.2 allows 0.64) and V7 cuts
# with no M7 enclosure at their ends (V7.M7.EN.1 wants 11 nm on two
# opposite sides). The arrays are cut down once drawn.
set block [ord::get_db_block]
set m6_max_height 640
foreach via [$block getVias] {
  if {![$via hasParams]} {
    continue
  }
  set params [$via getViaParams]
  set cut [[$params getCutLayer] getName]
  set rows [$params getNumCutRows]
  set pitch [expr {[$params getYCutSize] + [$params getYCutSpacing]}]
  if {$cut in {V5 V6}} {
    set enclosure [expr {max([$params getYBottomEnclosure], [$params getYTopEnclosure])}]
    set fit [expr {($m6_max_height - 2 * $enclosure + [$params getYCutSpacing]) / $pitch}]
    if {$rows <= $fit} {
      continue
    }
    $params setNumCutRows $fit
  } elseif {$cut eq "V7" && [$params getYBottomEnclosure] < 11} {
    $params setNumCutRows [expr {$rows - 1}]
    $params setYBottomEnclosure 11
  } else {
    continue
  }
  $via setViaParams $params
  utl::info FLW 21 "supply via [$via getName]: $rows cut rows to [$params getNumCutRows]"
}

# pdngen also joins the stacked pads with an M6 patch as tall as the
# crossing. Each is cut to the height of the new pads, about its centre.
set m6 [[ord::get_db_tech] findLayer M6]
set pad_height 0
foreach via [$block getVias] {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $m6} {
      set pad_height [expr {max($pad_height, [$box getDY])}]
    }
  }
}
set patches {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m6 && [$box getDY] > $m6_max_height} {
        lappend patches [list $swire $box]
      }
    }
  }
}
foreach patch $patches {
  lassign $patch swire box
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set corners [list [$box xMin] [expr {$middle - $pad_height / 2}] [$box xMax] [expr {$middle + $pad_height / 2}]]
  set type [$box getWireShapeType]
  odb::dbSBox_destroy $box
  odb::dbSBox_create $swire $m6 {*}$corners $type
}
utl::info FLW 22 "[llength $patches] M6 patches cut to [ord::dbu_to_microns $pad_height] um"

# checks
foreach net {VDD VSS} {
  check_power_grid -net $net
}

set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected] > 0} {
  utl::error FLW 20 "[llength $unconnected] supply pins on no net: [lrange $unconnected 0 4]"
}

# The kit gives M8 and M9 no resistance, which stops any drop analysis on
# this grid. The values of the extraction rules are kept in the database.
# They are in the units of the kit's Liberty, none of which is loaded here.
set_cmd_units -resistance kohm -distance um
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

write_db $::env(BUILD)/3_pdn.odb
