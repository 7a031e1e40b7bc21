# The base flow repairs before the antenna diodes go in, so this round
# repairs the routed database again with its diodes and routes only the nets
# it touched.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc

# the port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
source $::env(NBIS_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# pins over the slew limit in a report of report_check_types
proc eco_slew_violators {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set pins {}
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^max (\w+)} $line -> section]} {
      continue
    }
    if {$section eq "slew" && [regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc eco_report {tag} {
  puts "eco $tag:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  set report $::env(REPORTS_DIR)/6_0_eco_${tag}_electrical.rpt
  sta::redirect_file_begin $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end
  set violations [regexp -all {VIOLATED} [read [set handle [open $report]]]]
  close $handle
  set ::eco_slow_pins [eco_slew_violators $report]
  puts "eco $tag: $violations slew, load and fanout violations"
}

# placement before the edits
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
}

# inputs whose net meets logic with no buffer between
# outputs driven by logic with no buffer between
proc eco_unbuffered_outputs {block} {
  set ports {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]
          && ![regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [[[$iterm getInst] getMaster] getName]]} {
        lappend ports $bterm
      }
    }
  }
  return $ports
}

proc eco_unbuffered_inputs {block} {
  set ports {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}
        || [string match *clk* [$bterm getName]]} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[string match *diode* [$master getName]]} continue
      $master getName
    }]
    if {[llength $loads] == 0
        || ([llength $loads] == 1 && [regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [lindex $loads 0]])} {
      continue
    }
    lappend ports $bterm
  }
  return $ports
}

# Repair reads global-route parasitics with the diodes in place. Extracted
# nets cannot be mixed with estimates of the nets that repair makes
# (EST-0104), and without estimates those read as bare wires.
source $::env(PRE_GLOBAL_ROUTE_TCL)

# Incremental global routing is known to fail around the tree's non-default
# rules, so they are dropped until it ends. The clock nets keep their routed
# wires, and get their rules back before detailed routing, which otherwise
# left two of the top's trunk nets open.
set rules {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend rules $net [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}
remove_fillers
global_route -start_incremental

# A register that the tree hung on a net between its levels, far from that
# net's driver, gets a slow clock edge (detect's u_collector/start_half, 534 um
# from clkbuf_3_4_0_core_clk_regs, broke the clock slew limit). Such a
# register moves to the nearest leaf net of the same tree. Clock gates stay
# where the tree put them. The move is made inside the incremental session,
# which then routes it.
proc eco_tree_name {net_name} {
  regsub {^clknet_(leaf_)?[0-9]+(_[0-9]+)*_+(leaf_)?} $net_name {} tree
  return $tree
}
set leaf_drivers [dict create]
foreach net [$block getNets] {
  if {![string match clknet_*leaf_* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict lappend leaf_drivers [eco_tree_name [$net getName]] [list $net [$iterm getInst]]
    }
  }
}
set reach [expr {$::env(NBIS_ECO_SINK_REACH) * [$block getDbUnitsPerMicron]}]
set moved_sinks 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match clknet_* $name] || [string match clknet_*leaf_* $name]} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match *dlclkp* [$master getName]]} {
      lappend sinks $iterm
    }
  }
  set tree [eco_tree_name $name]
  if {$driver eq "" || ![dict exists $leaf_drivers $tree]} {
    continue
  }
  lassign [$driver getLocation] dx dy
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $dx) + abs($y - $dy) <= $reach} {
      continue
    }
    set best ""
    foreach candidate [dict get $leaf_drivers $tree] {
      lassign $candidate leaf leaf_driver
      lassign [$leaf_driver getLocation] lx ly
      set distance [expr {abs($x - $lx) + abs($y - $ly)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from $name to [$best getName]"
    $iterm disconnect
    $iterm connect $best
    incr moved_sinks
  }
}
puts "eco: $moved_sinks registers moved to a leaf of their tree"


estimate_parasitics -global_routing
eco_report before

# The buffers at the ports stay, which repair would otherwise take out (round
# 1 removed the one at scan_out[0], round 2 the one at scan_in[0]). A port net
# over the slew limit and an input that meets logic with no buffer stay free
# for repair, and get a buffer after it if they have none: scan stitching
# joined excise's scan_in[4] to a flop 800 um away, and the top's scan_out
# nets run from their buffers to the pins at 0.87 ns.
set unbuffered [eco_unbuffered_inputs $block]
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ni {INPUT OUTPUT} || $net eq "NULL" || [$net getSigType] in {POWER GROUND}
      || [$net isDoNotTouch] || $bterm in $unbuffered || [$bterm getName] in $::eco_slow_pins} {
    continue
  }
  $net setDoNotTouch 1
  lappend port_nets $net
}

# slew and load, then setup and hold
repair_design -slew_margin $::env(NBIS_ECO_SLEW_MARGIN) -cap_margin $::env(NBIS_ECO_CAP_MARGIN) -verbose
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

# A clock input whose own net still breaks the slew limit gets a clkbuf_16 at
# its pin, as the top's clock ports have. detect's core_clk runs 1,270 um from
# its pin to clkbuf_0_core_clk (1.007 ns at ss in sign-off). The buffer moves
# both branches of the port net by about the same delay.
set report $::env(REPORTS_DIR)/6_0_eco_clock_ports.rpt
sta::redirect_file_begin $report
report_check_types -max_slew -violators
sta::redirect_file_end
set over [eco_slew_violators $report]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || ![string match *clk* [$bterm getName]]
      || [$bterm getName] ni $over} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 20 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 20 * $dbu)}]
  set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] port_buffer_$name]
  set output [odb::dbNet_create $block port_buffer_${name}_out]
  $output setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "eco: clkbuf_16 at clock input [$bterm getName]"
}

# A tree net whose registers or macro clock pins break the slew limit is
# split: a copy of its driver, fed from the same net, is placed among those
# sinks and takes them over. The top's decision port leaf spans 860 um, and
# its delay-line SRAMs hang on a first-level net 900 um from its buffer.
set sink_pins [dict create]
foreach net [$block getNets] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![regexp {^sky130_fd_sc_hd__clk(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {$iterm ne $driver && ([$master isSequential] || [$master isBlock])} {
      dict set sink_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] [list $net $driver $iterm]
    }
  }
}
set far_sinks [dict create]
foreach pin $over {
  if {[dict exists $sink_pins $pin]} {
    lassign [dict get $sink_pins $pin] net driver iterm
    dict lappend far_sinks [$net getName] $iterm
  }
}
dict for {name iterms} $far_sinks {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set feed [[$driver findITerm A] getNet]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]
  set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split]
  set output [odb::dbNet_create $block ${name}_split]
  $output setSigType CLOCK
  [$copy findITerm A] connect $feed
  foreach iterm [$copy getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  puts "eco: [llength $iterms] sinks of $name moved to a copy of [$driver getName]"
}

# only new and resized cells are legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net whose pins changed or moved are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
set rewired 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
  }
}
puts "eco: $added cells added, $rewired nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
foreach {net rule} $rules {
  $net setNonDefaultRule $rule
}
estimate_parasitics -global_routing
eco_report repaired

# detailed route of the open nets, with antenna repair
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
for {set round 0} {$round < 5 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin 30
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}

orfs_write_db $::env(RESULTS_DIR)/6_0_eco_routed.odb

# the padding kept conb_1 clear of its neighbours while legalizing, and the
# fillers may abut it
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $::env(FILL_CELLS)
global_connect
check_placement


orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
