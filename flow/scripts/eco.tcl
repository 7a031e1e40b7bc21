# Second session of the ECO round. The base flow repairs before the antenna
# diodes go in, so this session repairs the routed database again with its
# diodes, on the clock trees as the first session (eco_clock.tcl) left them,
# and routes only the nets it touched.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_clock.odb 6_0_eco_in.sdc
source [file join [file dirname [info script]] eco_procs.tcl]

# the port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
source $::env(NBIS_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]
eco_snapshot $block

# Repair reads global-route parasitics with the diodes in place. Extracted
# nets cannot be mixed with estimates of the nets that repair makes
# (EST-0104), and without estimates those read as bare wires.
source $::env(PRE_GLOBAL_ROUTE_TCL)
eco_start $block
estimate_parasitics -global_routing
eco_report before

# The buffers at the ports stay, which repair would otherwise take out (round
# 1 removed the one at scan_out[0], round 2 the one at scan_in[0]). A port net
# over the slew limit and an input that meets logic with no buffer stay free
# for repair, and get a buffer after it if they have none: scan stitching
# joined excise's scan_in[4] to a flop 800 um away, and the top's scan_out
# nets run from their buffers to the pins at 0.87 ns.
set unbuffered [eco_unbuffered_inputs $block]
# and the ports that the clock session found over its slew bound with the
# final report's extraction
set handle [open $::env(RESULTS_DIR)/6_0_eco_slow_ports.txt]
set slow_ports [split [string trim [read $handle]] "\n"]
close $handle
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ni {INPUT OUTPUT} || $net eq "NULL" || [$net getSigType] in {POWER GROUND}
      || [$net isDoNotTouch] || $bterm in $unbuffered || [$bterm getName] in $::eco_slow_pins
      || [$bterm getName] in $slow_ports} {
    continue
  }
  $net setDoNotTouch 1
  lappend port_nets $net
}

# slew and load, then setup and hold
repair_design -slew_margin $::env(NBIS_ECO_SLEW_MARGIN) -cap_margin $::env(NBIS_ECO_CAP_MARGIN) -verbose
eco_trim_delay_cells $::env(NBIS_ECO_TRIM_SLACK) $::env(NBIS_ECO_TRIM_HOLD)
# setup is mended by sizing and pin swaps only, because new buffers on
# excise's reset tree made incremental global routing lose count of an
# edge's usage (GRT-0228, usage 65534)
repair_timing -setup -setup_margin $::env(NBIS_ECO_SETUP_MARGIN) -sequence sizeup,swap -verbose
repair_timing -hold -hold_margin $::env(NBIS_ECO_HOLD_MARGIN) -verbose
# antenna repair may still put diodes on the port nets
foreach net $port_nets {
  $net setDoNotTouch 0
}

# Inputs still without a buffer get one at their pin. It goes in only now,
# because its net has no global route until the session ends (EST-0005), and
# by odb, since insert_buffer stopped in the placer's legality check.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
foreach bterm [eco_unbuffered_inputs $block] {
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 10 * $dbu) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 10 * $dbu) / double($dbu)}]
  set net [$bterm getNet]
  set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] port_buffer_$name]
  set output [odb::dbNet_create $block port_buffer_${name}_out]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  puts "eco: buffer at input [$bterm getName]"
}
foreach bterm [eco_unbuffered_outputs $block] {
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 10 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 10 * $dbu)}]
  set net [$bterm getNet]
  set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] port_buffer_$name]
  set input [odb::dbNet_create $block port_buffer_${name}_in]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "eco: buffer at output [$bterm getName]"
}

eco_legalize $block
eco_end_incremental eco
estimate_parasitics -global_routing
eco_report repaired
eco_detailed_route 6_0_eco

orfs_write_db $::env(RESULTS_DIR)/6_0_eco_routed.odb

# the padding kept conb_1 clear of its neighbours while legalizing, and the
# fillers may abut it
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $::env(FILL_CELLS)
global_connect
check_placement


orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
