set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc port_names {patterns} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$term getName]]} {
        lappend names [$term getName]
        break
      }
    }
  }
  return $names
}

# edge is left, right, top or bottom; from and to in um along it
proc pin_side {edge from to patterns} {
  set names [port_names $patterns]
  if {[llength $names] == 0} {
    utl::error FLW 911 "no port matches $patterns"
  }
  set_io_pin_constraint -pin_names $names -region $edge:[format %.2f $from]-[format %.2f $to]
  puts "pins $edge [format %.0f $from]-[format %.0f $to]: [llength $names] ($patterns)"
}
# AFE and PLL at the southwest corner, streams north, host and tester east.
# The east pins stand above detect, whose outline ends 71 um short of the
# east edge: beside it, the scan_out pins of eco-4 had their buffers 1,660 um
# away on detect's west side and read up to 2.07 ns of slew.
set detect [$block findInst u_detect]
if {$detect eq "NULL" || [$detect getPlacementStatus] ni {FIRM LOCKED COVER}} {
  utl::error FLW 912 "u_detect is not placed ahead of the pins"
}
set east_from [expr {[[$detect getBBox] yMax] / double($dbu) + 20}]

pin_side left 0 400 {core_clk adc_clk core_rst_n adc_rst_n}
pin_side bottom 0 400 {adc_data*}
pin_side top 0 $die_width {dec_* out_*}
pin_side right $east_from $die_height {reg_* scan_* test_mode}
