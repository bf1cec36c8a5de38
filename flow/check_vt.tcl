read_db $::env(RFE_CHECK_ODB)
set limit $::env(RFE_SLVT_LIMIT_PCT)

set counts [dict create LVT 0 SLVT 0 RVT 0]
set physical 0
set macros 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  # fill, tap and decap cells have no signal pin
  if {$signal_pins == 0} {
    incr physical
    continue
  }
  switch -regexp -matchvar flavour -- [$master getName] {
    {_ASAP7_75t_L$} { dict incr counts LVT }
    {_ASAP7_75t_SL$} { dict incr counts SLVT }
    {_ASAP7_75t_R$} { dict incr counts RVT }
    default { lappend unknown [$master getName] }
  }
}

set cells [expr {[dict get $counts LVT] + [dict get $counts SLVT] + [dict get $counts RVT] + [llength $unknown]}]
if {$cells == 0} {
  utl::error FLW 970 "no standard cells in $::env(RFE_CHECK_ODB)"
}
set share [expr {100.0 * [dict get $counts SLVT] / $cells}]

puts "cell flavours of [file tail $::env(RFE_CHECK_ODB)]"
puts [format "%-8s %8s %7s" flavour cells share]
foreach flavour {LVT SLVT RVT} {
  set count [dict get $counts $flavour]
  puts [format "%-8s %8d %6.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
puts [format "%-8s %8d" total $cells]
puts "left out: $physical fill, tap and decap cells (no signal pin) and $macros macros"

set findings 0
if {[llength $unknown]} {
  incr findings
  puts "FAIL [llength $unknown] cells of no known flavour, such as [lindex [lsort -unique $unknown] 0]"
}
# SLVT limit (Lecce-RFE specification, Cell flavours)
if {$share > $limit} {
  incr findings
  puts [format "FAIL SLVT share %.1f%% over the limit of %s%%" $share $limit]
}
if {$findings} {
  utl::error FLW 971 "$findings findings in $::env(RFE_CHECK_ODB)"
}
puts [format "check_vt: SLVT share %.1f%% within %s%%" $share $limit]
