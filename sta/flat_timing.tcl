# one mode at one corner of the whole design, partitions as their netlists
set root [file normalize [file join [file dirname [info script]] ..]]
set stage $::env(STA_STAGE)
set mode $::env(STA_MODE)
set corner $::env(STA_CORNER)
set variant base
if {[info exists ::env(STA_VARIANT)]} {
  set variant $::env(STA_VARIANT)
}
set views $root/build/sta/$variant/$stage
set report $::env(STA_REPORT)

source $root/sta/flat_load.tcl

# constraints of the top, with the tree's latencies once it is built
if {$stage ni {1_synth 2_floorplan 3_place}} {
  set ::clock_tree_built 1
}
cd $root
source constraints/nbis/$mode.sdc
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set setup_count [sta::endpoint_violation_count max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set hold_count [sta::endpoint_violation_count min]

# report
set clocks [expr {[info exists ::clock_tree_built] ? "propagated" : "ideal"}]
set file [open $report w]
puts $file "stage $stage, mode $mode, corner $corner, parasitics $parasitics, clocks $clocks"
foreach name [lsort [array names ::clock_arrival::chosen]] {
  puts $file "port budgets of [lindex [split $name ,] 0] count from [lindex [split $name ,] 1]"
}
puts $file ""
close $file
report_check_types -max_delay -min_delay -recovery -removal -clock_gating_setup -clock_gating_hold >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 1 -fields {fanout capacitance slew} -digits 3 >> $report
report_checks -path_delay min -group_path_count 1 -fields {fanout capacitance slew} -digits 3 >> $report
check_setup -verbose >> $report

puts [format "result %s %s %s %s %.3f %.3f %d %.3f %.3f %d" $mode $corner $parasitics $clocks \
  $setup_wns $setup_tns $setup_count $hold_wns $hold_tns $hold_count]
