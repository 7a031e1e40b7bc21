# scan_en and test_mode against the flow constraints' 12 ns bound, flat at ss
# with max RC; the sign-off modes hold both constant and so never time them
set root [file normalize [file join [file dirname [info script]] ..]]
set variant eco
if {[info exists ::env(STA_VARIANT)]} {
  set variant $::env(STA_VARIANT)
}
set views $root/build/sta/$variant/6_final
set corner ss
set report $::env(STA_REPORT)
source $root/sta/flat_load.tcl

set ::clock_tree_built 1
source $root/constraints/nbis/flow.sdc
set_propagated_clock [all_clocks]

foreach port {scan_en test_mode} {
  set ends [find_timing_paths -from [get_ports $port] -path_delay max]
  if {[llength $ends] == 0} {
    error "no timed path from $port"
  }
  set end [lindex $ends 0]
  set points [get_property $end points]
  puts [format "test control %s: %.3f ns at %s, slack %.3f ns" $port \
    [get_property [lindex $points end] arrival] [get_full_name [get_property $end endpoint]] [get_property $end slack]]
}
report_checks -from [get_ports scan_en] -path_delay max -format full -digits 3 > $report
