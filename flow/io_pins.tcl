# Each interface gets an edge and a span, and place_pins orders the pins inside it.
#
#   west, south channel      pt_in_* (lower), smp_* and frm_* (upper)
#   east, south channel      pt_out_*
#   east, macro band         tone_*, beside the output registers
#   north, over the FFT area scan_* and test_mode, core_clk and core_rst_n at
#                            the centre, fab_clk, fab_rst_n and ahb_*

source [file join [file dirname [info script]] units.tcl]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set macros [rfe_macros_by_unit $block]

# south channel top
set macro_bottom [$core yMax]
foreach unit {lb tm fq} {
  foreach inst [dict values [dict get $macros $unit]] {
    set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin])}]
  }
}

# FFT area between the banks and the first coefficient column
set fft_west [$core xMin]
foreach inst [dict values [dict get $macros tm]] {
  set fft_west [expr {max($fft_west, [[$inst getBBox] xMax])}]
}
set fft_east [$core xMax]
foreach inst [dict values [dict get $macros fq]] {
  set fft_east [expr {min($fft_east, [[$inst getBBox] xMin])}]
}

set south_top [expr {$macro_bottom / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]
set centre [expr {([$core xMin] + [$core xMax]) / 2 / $dbu}]
set fft_west [expr {$fft_west / $dbu + 2.0}]
set fft_east [expr {$fft_east / $dbu - 2.0}]

# interface, port patterns, edge, span in um
set interfaces [list \
  pt_in   {pt_in_*}                 left  [expr {$core_bottom + 2.0}] [expr {$south_top - 22.0}] \
  samples {smp_* frm_*}             left  [expr {$south_top - 20.0}]  [expr {$south_top - 1.0}] \
  pt_out  {pt_out_*}                right [expr {$core_bottom + 2.0}] [expr {$south_top - 1.0}] \
  tone    {tone_*}                  right [expr {$south_top + 1.0}]   [expr {$core_top - 1.0}] \
  test    {scan_* test_mode}        top   $fft_west                   [expr {$centre - 2.0}] \
  core    {core_clk core_rst_n}     top   [expr {$centre - 1.0}]      [expr {$centre + 1.0}] \
  ahb     {ahb_* fab_clk fab_rst_n} top   [expr {$centre + 2.0}]      $fft_east]

set assigned {}
foreach {name patterns edge from to} $interfaces {
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set port [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $port] && ![dict exists $assigned $port]} {
        lappend pins $port
        dict set assigned $port $name
      }
    }
  }
  if {![llength $pins]} {
    utl::error FLW 911 "interface $name ($patterns) matches no port"
  }
  utl::info FLW 912 [format "%-8s %4d pins on %-5s %.2f to %.2f um" $name [llength $pins] $edge $from $to]
  set_io_pin_constraint -pin_names $pins -region [format "%s:%.3f-%.3f" $edge $from $to]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $assigned [$bterm getName]]} {
    utl::error FLW 913 "port [$bterm getName] belongs to no interface"
  }
}
