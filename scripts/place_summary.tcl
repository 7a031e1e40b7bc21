# reads the placed database with the flow's own settings and prints the
# figures that runs/runs.csv records, one "key value" line each
source $::env(NBIS_VARS)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area_um2 {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

# cells
set cells 0
set cell_area 0.0
set flops 0
set scan_flops 0
set gates 0
set macro_area 0.0
set halo_area 0.0
set halo $::env(NBIS_MACRO_HALO)
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    set box [$inst getBBox]
    set halo_area [expr {$halo_area + ([$box getDX] / double($dbu) + 2 * $halo) * ([$box getDY] / double($dbu) + 2 * $halo)}]
    continue
  }
  if {[regexp {tapvpwrvgnd|__fill|__decap} $name]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {__s?e?df|__sdf} $name]} {
    incr flops
    if {[regexp {__s(e)?df} $name]} {
      incr scan_flops
    }
  }
  if {[regexp {dlclkp} $name]} {
    incr gates
  }
}
set core_area [area_um2 [$block getCoreArea]]
source [file join [file dirname [info script]] free_area.tcl]
set free_area [free_area_um2 $halo]
puts "figure cells $cells"
puts "figure flops $flops"
puts "figure scan_flops $scan_flops"
puts "figure clock_gates $gates"
puts [format "figure cell_area_um2 %.0f" $cell_area]
puts [format "figure core_area_um2 %.0f" $core_area]
puts [format "figure macro_area_um2 %.0f" $macro_area]
puts [format "figure free_area_um2 %.0f" $free_area]
puts [format "figure cells_over_free_pct %.1f" [expr {100.0 * $cell_area / $free_area}]]
puts [format "figure utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# timing at the slow corner, setup, per clock
foreach clock [get_clocks *] {
  set clock_name [get_name $clock]
  set paths [find_timing_paths -path_delay max -scenes slow -path_group $clock_name \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $paths {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set worst [find_timing_paths -path_delay max -scenes slow -path_group $clock_name]
  if {[llength $worst] > 0} {
    puts [format "figure wns_%s %.3f" $clock_name [get_property [lindex $worst 0] slack]]
  }
  puts [format "figure tns_%s %.1f" $clock_name $tns]
  puts [format "figure failing_%s %d" $clock_name [llength $paths]]
}
# hold: the worst endpoint over every path group
foreach scene {slow fast} {
  set worst {}
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst ne {}} {
    puts [format "figure hold_%s %.3f" $scene $worst]
  }
}

foreach clock [get_clocks *] {
  set clock_name [get_name $clock]
  puts "\nworst setup endpoints of $clock_name at the slow corner"
  report_checks -path_delay max -scenes slow -path_group $clock_name -group_path_count 25 -endpoint_path_count 1 -format summary
  puts "\nworst setup path of $clock_name at the slow corner"
  report_checks -path_delay max -scenes slow -path_group $clock_name -fields {fanout capacitance slew} -digits 3
}
puts "\nworst recovery and removal endpoints at the slow corner"
report_checks -path_delay max -scenes slow -path_group asynchronous -group_path_count 5 -format summary

puts "\nconstraint checks"
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks

# congestion from a global route of the placed cells
if {![info exists ::env(NBIS_SKIP_ROUTE_ESTIMATE)]} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
  }
  global_route -allow_congestion -congestion_iterations 10 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/place_congestion.rpt
}
