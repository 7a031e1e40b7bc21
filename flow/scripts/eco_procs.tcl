# Procedures shared by the two sessions of the ECO round (eco_clock.tcl,
# eco.tcl).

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

# Pins of the clock trees are judged against NBIS_ECO_CLOCK_SLEW, below the
# specification's limit: sign-off's extraction read the leaf buffers' inputs
# up to 0.9 ns where the round's global-route estimate had kept them under
# 0.75 ns (eco-3).
proc eco_clock_slow_pins {tag} {
  set handle [open $::env(NBIS_SDC)]
  set sdc [read $handle]
  close $handle
  if {![regexp {set_max_transition\s+(\S+)\s+\[current_design\]} $sdc -> limit]} {
    error "eco: no set_max_transition on the design in $::env(NBIS_SDC)"
  }
  set_max_transition $::env(NBIS_ECO_CLOCK_SLEW) [current_design]
  set report $::env(REPORTS_DIR)/6_0_eco_${tag}_clock_slew.rpt
  sta::redirect_file_begin $report
  report_check_types -max_slew -violators
  sta::redirect_file_end
  set_max_transition $limit [current_design]
  return [eco_slew_violators $report]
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

# the sinks of every net that a clock buffer or inverter drives: pin name
# (as timing reports give it) to its net, driver and pin
proc eco_clock_sinks {block} {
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
    # synthesis also uses clkbuf and clkinv cells in logic: only the trees'
    # nets count (the top's round upsized 18 logic buffers before this test)
    if {[$net getSigType] ne "CLOCK" && ![regexp {^(clknet_|clock_trunk_|port_buffer_)} [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver && ![string match *diode* [[[$iterm getInst] getMaster] getName]]} {
        dict set sink_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] [list $net $driver $iterm]
      }
    }
  }
  return $sink_pins
}

proc eco_centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# placement and pins before the edits
proc eco_snapshot {block} {
  set ::before [dict create]
  foreach inst [$block getInsts] {
    dict set ::before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  set ::pins_before [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set ::pins_before [$net getName] [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
  }
}

# Incremental global routing is known to fail around the tree's non-default
# rules, so they are dropped until it ends. The clock nets keep their routed
# wires, and get their rules back before detailed routing, which otherwise
# left two of the top's trunk nets open.
proc eco_start {block} {
  set ::eco_rules {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend ::eco_rules $net [$net getNonDefaultRule]
      $net setNonDefaultRule NULL
    }
  }
  remove_fillers
  global_route -start_incremental
}

# only new, moved and resized cells are legalized, and the wires of every net
# whose pins changed or moved are routed again
proc eco_legalize {block} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before $name] && [lindex [dict get $::before $name] 0] eq [[$inst getMaster] getName]
        && [lindex [dict get $::before $name] 1] eq [$inst getLocation] && [$inst getPlacementStatus] eq "PLACED"} {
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
    if {[dict exists $::before $name]} {
      lassign [dict get $::before $name] master location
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
    if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne $pins} {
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
    if {![dict exists $::before [$inst getName]]} {
      incr added
    }
  }
  puts "eco: $added cells added, $rewired nets to route again"
}

# The detailed router takes up and mends the routed wires of the whole
# design in a round, and where it mended part of a net with a non-default
# rule it left that net open without a warning (twelve of the top's trunk
# nets in eco-4, found in the final report's extraction). Those nets'
# wires are therefore taken up whole, and they are routed from their guides
# as in the base flow's routing, which left none open.
proc eco_end_incremental {tag} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_${tag}.rpt
  set rerouted 0
  foreach {net rule} $::eco_rules {
    $net setNonDefaultRule $rule
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco: $rerouted nets with a non-default rule to route again whole"
}

# The router can stop on a pin that it finds no access point for, on a net
# that the round did not touch (DRT-1231, excise's
# g_canceller[1].u_canceller/frequency[6] RESET_B in the first clock session).
# The wires of that cell's nets are then taken up and the route runs again.
proc eco_detailed_route_once {route_args} {
  for {set attempt 0} {$attempt < 5} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {Pin (\S+) does not have access point} $text -> pin]} {
      error $message
    }
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no cell for $pin ($message)"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "eco: wires of [$net getName] taken up for $pin"
      }
    }
  }
  error "eco: detailed routing failed on pin access five times"
}

# detailed route of the open nets, with antenna repair
proc eco_detailed_route {tag} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/${tag}_drc.rpt -droute_end_iter 64 -verbose 1]
  if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  eco_detailed_route_once $route_args
  for {set round 0} {$round < 5 && [check_antennas]} {incr round} {
    repair_antennas -ratio_margin 30
    eco_detailed_route_once $route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/${tag}_antennas.log
  if {![design_is_routed]} {
    error "eco: nets left unrouted"
  }
}

# Delay cells on paths whose setup slack is under BOUND are made faster, as
# far as hold through them keeps FLOOR at every corner. Hold repair puts them
# on paths that setup binds at the slow corner, where they take three times
# their fast-corner delay: excise-5 missed setup by 0.385 ns through two
# dlygate4sd3_1 on dcs_data[32], whose hold sign-off read at +0.639 ns at ff.
# Each cell tries the faster cells of the ladder, fastest first, and keeps
# the first that holds FLOOR and gains setup.
proc eco_trim_delay_cells {bound floor} {
  set ladder {sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__dlymetal6s2s_1
    sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd3_1}
  # the command takes ns, a path's slack is in seconds
  set unit 1e-9
  set cells {}
  foreach end [find_timing_paths -path_delay max -slack_max $bound \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL"} {
        continue
      }
      set cell [$inst liberty_cell]
      if {$cell eq "NULL" || ![regexp {^sky130_fd_sc_hd__(dlygate|dlymetal|clkdlybuf)} [$cell name]]} {
        continue
      }
      set name [get_full_name $inst]
      if {$name ni $cells} {
        lappend cells $name
      }
    }
  }
  set trimmed 0
  foreach name $cells {
    set inst [get_cells $name]
    set pin [get_pins $name/X]
    set original [get_property $inst ref_name]
    # a cell on the top's scan_clk logic has no constrained path through it
    set through [lindex [find_timing_paths -path_delay max -through $pin] 0]
    if {$through eq ""} {
      continue
    }
    set setup [$through slack]
    set position [lsearch $ladder $original]
    if {$position < 0} {
      set position [llength $ladder]
    }
    set kept ""
    foreach candidate [lrange $ladder 0 [expr {$position - 1}]] {
      if {[catch {replace_cell $inst $candidate}]} {
        break
      }
      # each search frees the paths of the one before, so a slack is read at once
      # (reading both after the second search stopped detect's round with a
      # segmentation fault)
      set hold_path [lindex [find_timing_paths -path_delay min -through $pin] 0]
      if {$hold_path eq ""} {
        break
      }
      set hold [$hold_path slack]
      set setup_path [lindex [find_timing_paths -path_delay max -through $pin] 0]
      if {$setup_path eq ""} {
        break
      }
      set gained [$setup_path slack]
      if {$hold >= $floor * $unit && $gained > $setup} {
        set kept $candidate
        break
      }
    }
    if {$kept eq ""} {
      replace_cell $inst $original
      continue
    }
    puts [format "eco: %s from %s to %s, setup %.3f to %.3f ns" $name \
            [regsub {^sky130_fd_sc_hd__} $original {}] [regsub {^sky130_fd_sc_hd__} $kept {}] \
            [expr {$setup / $unit}] [expr {$gained / $unit}]]
    incr trimmed
  }
  puts "eco: $trimmed of [llength $cells] delay cells on paths under $bound ns made faster"
}
