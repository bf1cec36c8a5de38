# Macros are found by master and told apart by the unit key in the instance name
# (lb0 to lb3, tm0 and tm1, fq0 to fq3), whatever the hierarchy above them.
proc rfe_macros_by_unit {block} {
  set units {lb fakeram7_2048x39 4 tm fakeram7_256x256 2 fq fakeram7_256x256 4}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    set unit ""
    foreach {key unit_master count} $units {
      set pattern [format {(?:^|[./_])%s(\d)(?:[./_]|$)} $key]
      if {$master eq $unit_master && [regexp $pattern [$inst getName] -> index]} {
        set unit $key
        break
      }
    }
    if {$unit eq ""} {
      utl::error FLW 901 "macro [$inst getName] ($master) has no unit key lbN, tmN or fqN in its name"
    }
    dict set macros $unit $index $inst
  }

  foreach {key unit_master count} $units {
    if {![dict exists $macros $key] || [dict size [dict get $macros $key]] != $count} {
      utl::error FLW 902 "expected $count instances of $unit_master named ${key}0 to ${key}[expr {$count - 1}]"
    }
  }
  return $macros
}
