# A 256x256 macro draws about 7 mA per rail, so the M5 straps over the macros are
# wider and denser than over logic, and the M8 pitch over the macro band is finer
# than over the south channel. M8 pairs fill the south channel up to the macro
# band, because its M5 straps end below the macros. M6 and M7 carry no straps
# because M6 is the only horizontal signal layer over the macros. M9 pairs every
# 20 um carry the bumps, one rail every 40 um, and are the block's supply pins.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# macro band, in um above the core's bottom edge
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set band_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_bottom [expr {min($band_bottom, [[$inst getBBox] yMin])}]
  }
}
set band_bottom [expr {($band_bottom - [$core yMin]) / $dbu}]
set pair_height 9.1
set south_pairs [expr {int(($band_bottom - 0.5 - $pair_height) / 15.0) + 1}]
set south_offset [expr {$band_bottom - 0.5 - $pair_height - ($south_pairs - 1) * 15.0}]
set band_pairs [expr {int(([$core dy] / $dbu - $band_bottom - 8.6) / 10.0) + 1}]

# core grid
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Each M5 strap lands on every rail of its net through M3 and M4 pads as wide
# as the strap. At 0.216 um, a quarter of run c1's M2 markers and half of its M3
# markers stood at the straps, so they keep the kit's 0.12 um.
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -spacing 5.9 -pitch 15.0 -offset $south_offset \
  -number_of_straps $south_pairs
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 \
  -offset [expr {$band_bottom + 2.0}] -number_of_straps $band_pairs
add_pdn_stripe -grid core_grid -layer M9 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 5.0
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}

# Default via arrays above M5 break the V6, V7 and V8 spacing rules, hence the
# cut pitches. The stack from M5 to M8 leaves an M6 pad as tall as the cut
# array, and the deck allows M6 at most 640 nm tall (rule M6.W.2; run a2 had
# 610 of them under the 1.6 um M8 straps), so the array keeps to five rows.
add_pdn_connect -grid core_grid -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 5
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids: M5 straps centred on the macro, crossing its M4 supply bars over
# the whole height and reaching the core grid's M8.
set strap_width 0.312
set strap_spacing 0.072
set strap_pitch 2.7
foreach master {fakeram7_2048x39 fakeram7_256x256} {
  set width [expr {[[[ord::get_db] findMaster $master] getWidth] / $dbu}]
  set pair [expr {2 * $strap_width + $strap_spacing}]
  set pairs [expr {int(($width - 0.6 - $pair) / $strap_pitch) + 1}]
  set offset [expr {($width - ($pairs - 1) * $strap_pitch - $pair) / 2 + $strap_width / 2}]
  define_pdn_grid -name grid_$master -voltage_domains CORE -macro -cells $master \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
  add_pdn_stripe -grid grid_$master -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $offset -snap_to_grid
  add_pdn_connect -grid grid_$master -layers {M4 M5}
  add_pdn_connect -grid grid_$master -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 5
}
