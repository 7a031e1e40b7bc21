# First session of the ECO round: the clock trees' edits, routed before the
# repair session (eco.tcl) so that its setup and hold repair see them. The
# edits read the final report's extraction, since the round's global-route
# estimate kept the leaf buffers' inputs under the slew limit where sign-off
# read up to 0.91 ns (eco-3).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc
source [file join [file dirname [info script]] eco_procs.tcl]

set ::clock_tree_built 1
source $::env(NBIS_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set spef $::env(RESULTS_DIR)/6_0_eco_in.spef
if {![file exists $spef]} {
  error "eco: no extraction of the routed database ($spef)"
}
read_spef $spef
set ::eco_clock_pins [eco_clock_slow_pins extracted]
puts "eco: [llength $::eco_clock_pins] pins over $::env(NBIS_ECO_CLOCK_SLEW) ns of slew with extracted parasitics"
# the ports among them, for the repair session
set handle [open $::env(RESULTS_DIR)/6_0_eco_slow_ports.txt w]
puts $handle [join [lsearch -all -inline -not $::eco_clock_pins */*] "\n"]
close $handle

# The top trims its clock arrivals on the extraction (eco_skew.tcl).
set skew_plan {}
if {[env_var_exists_and_non_empty NBIS_ECO_SKEW_WINDOW]} {
  source [file join [file dirname [info script]] eco_skew.tcl]
  set skew_plan [eco_skew_plan $block $::env(NBIS_ECO_SKEW_WINDOW)]
}

# With NBIS_ECO_CLOCK 0 the trees stay as routed, and this session only names
# the ports over the bound on the extraction, whose nets the repair session
# then frees, and makes the top's trim. In eco-6 every port net stayed
# untouched, and sign-off read detect's cfg_rdata[17], 426 um from its
# buffer, at 0.778 ns.
if {!$::env(NBIS_ECO_CLOCK) && [llength $skew_plan] == 0} {
  puts "eco: the trees stay as routed (NBIS_ECO_CLOCK 0)"
  file copy -force $::env(RESULTS_DIR)/6_0_eco_in.odb $::env(RESULTS_DIR)/6_0_eco_clock.odb
  exit
}

eco_snapshot $block
source $::env(PRE_GLOBAL_ROUTE_TCL)
eco_start $block
if {[llength $skew_plan] > 0} {
  eco_skew_apply $block $skew_plan
  # new nets have no parasitics yet, so this reads them as bare pins
  set after [eco_skew_targets $block]
  puts [format "eco skew after: %.3f to %.3f ns at ss, new nets unextracted" \
    [tcl::mathfunc::min {*}[lmap t $after {lindex $t 1}]] [tcl::mathfunc::max {*}[lmap t $after {lindex $t 2}]]]
}

# the edits of the trees themselves, with NBIS_ECO_CLOCK set
if {$::env(NBIS_ECO_CLOCK)} {

# A register that the tree hung on a net between its levels, far from that
# net's driver, gets a slow clock edge (detect's u_collector/start_half, 534 um
# from clkbuf_3_4_0_core_clk_regs, broke the clock slew limit). Such a
# register moves to the nearest leaf net of the same tree. Clock gates stay
# where the tree put them.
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

# A tree net whose sinks break the slew limit gets the largest driver of its
# kind. detect's engine_clk and excise's refine_clk drove their leaf buffers at
# 0.913 and 0.883 ns at ss (eco-3).
set sink_pins [eco_clock_sinks $block]
set upsized 0
set ::eco_largest_driver_pins {}
foreach pin $::eco_clock_pins {
  if {![dict exists $sink_pins $pin]} {
    continue
  }
  set driver [[lindex [dict get $sink_pins $pin] 1] getInst]
  set master [[$driver getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__clk(buf|inv))_(\d+)$} $master -> family kind size]} {
    continue
  }
  if {$size >= 16} {
    # left to the split below
    lappend ::eco_largest_driver_pins $pin
    continue
  }
  set bigger [[ord::get_db] findMaster ${family}_16]
  if {$bigger eq "NULL"} {
    error "eco: no ${family}_16 in the library"
  }
  puts "eco: [$driver getName] from $master to ${family}_16 for $pin"
  $driver swapMaster $bigger
  incr upsized
}
puts "eco: $upsized clock drivers upsized"

# A clock input whose own net breaks the slew limit gets a clkbuf_16 at
# its pin, as the top's clock ports have. detect's core_clk runs 1,270 um from
# its pin to clkbuf_0_core_clk (1.007 ns at ss in sign-off). The buffer moves
# both branches of the port net by about the same delay.
set over [lsort -unique [concat $::eco_clock_pins]]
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

# A tree net whose sinks (registers, macro clock pins, or the inputs of the
# next level's buffers) break the slew limit with the largest driver is
# split: a copy of its driver, fed from the same net, is placed among those
# sinks and takes them over. The top's decision port leaf spans 860 um, and its delay-line SRAMs
# hang on a first-level net 900 um from its buffer.
# Where most of a net's sinks break the limit, its sinks are halved along
# the wider side of their spread: the driver moves among the first half and
# the copy takes the second (detect's clknet_4_14_0_engine_clk fed 26 leaf
# buffers over 740 um at 0.91 ns). Pins behind a buffer that this round put
# at a clock port are left alone: the port's own step has mended them.
set sink_pins [eco_clock_sinks $block]
set far_sinks [dict create]
foreach pin $::eco_largest_driver_pins {
  if {[dict exists $sink_pins $pin]} {
    lassign [dict get $sink_pins $pin] net driver iterm
    # the top's designed trunk keeps its shape
    if {![dict exists $::before [[$driver getInst] getName]] || [string match clock_trunk_* [$net getName]]} {
      continue
    }
    dict lappend far_sinks [$net getName] $iterm
  }
}
# Splits the tree net NAME: a copy of its driver takes ITERMS over, or, where
# they are at least half of four or more sinks, the sinks are halved. Returns
# the net that feeds the driver when the driver moved, else "".
proc eco_split {block name iterms} {
  set net [$block findNet $name]
  set driver ""
  set all {}
  set moved ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {![string match *diode* [[[$iterm getInst] getMaster] getName]]
              && ![string match clkload* [[$iterm getInst] getName]]} {
      # the tree's dummy loads go with the driver
      lappend all $iterm
    }
  }
  set feed [[$driver findITerm A] getNet]
  if {2 * [llength $iterms] >= [llength $all] && [llength $all] >= 4} {
    set xs [lmap iterm $all { lindex [[$iterm getInst] getLocation] 0 }]
    set ys [lmap iterm $all { lindex [[$iterm getInst] getLocation] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -command [list apply {{axis a b} {
      expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
    }} $axis] $all]
    set half [expr {[llength $sorted] / 2}]
    set kept [lrange $sorted 0 [expr {$half - 1}]]
    set iterms [lrange $sorted $half end]
    lassign [eco_centroid $kept] kx ky
    $driver setLocation $kx $ky
    $driver setPlacementStatus PLACED
    set moved [$feed getName]
    puts "eco: [$driver getName] moved among [llength $kept] of its sinks"
    foreach iterm [$net getITerms] {
      if {[string match clkload* [[$iterm getInst] getName]]} {
        [$iterm getInst] setLocation $kx $ky
        [$iterm getInst] setPlacementStatus PLACED
      }
    }
  } else {
    set iterms [lsearch -all -inline -not [lmap iterm $iterms {
      expr {[string match clkload* [[$iterm getInst] getName]] ? "" : $iterm}
    }] ""]
  }
  if {[llength $iterms] == 0} {
    return $moved
  }
  lassign [eco_centroid $iterms] x y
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
  return $moved
}

set feeds {}
dict for {name iterms} $far_sinks {
  set feed [eco_split $block $name $iterms]
  if {$feed ne "" && $feed ni $feeds} {
    lappend feeds $feed
  }
}

# A driver that moved among its sinks lengthens the net that feeds it, which
# then carries one more buffer: excise's clknet_2_1_0_refine_clk drove four
# fourth-level buffers and their two copies at 0.95 ns after round 4 had
# moved them (sign-off of excise-5). With NBIS_ECO_SPLIT_FEED, such a feed
# net whose driver is of the largest size is halved in turn, one level up
# only, and never on the top's designed trunk. Only a feed net whose own
# sinks broke the bound on the extraction is halved: in eco-5 the step also
# halved excise's core_clk_regs first-level nets, which met it, and made the
# decision registers' branch 0.64 ns late against the other port registers.
if {[env_var_equals NBIS_ECO_SPLIT_FEED 1]} {
  foreach name $feeds {
    set net [$block findNet $name]
    if {$net eq "NULL" || [string match clock_trunk_* $name] || [string match port_buffer_* $name]} {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {![string match *diode* [[[$iterm getInst] getMaster] getName]]
                && ![string match clkload* [[$iterm getInst] getName]]} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || ![dict exists $::before [$driver getName]]
        || ![regexp {^sky130_fd_sc_hd__clk(buf|inv)_16$} [[$driver getMaster] getName]]
        || [llength $sinks] < 4} {
      continue
    }
    set over_bound 0
    foreach iterm $sinks {
      if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" in $::eco_clock_pins} {
        set over_bound 1
      }
    }
    if {!$over_bound} {
      puts "eco: feed net $name kept, its sinks met the slew bound"
      continue
    }
    puts "eco: feed net $name of [llength $sinks] sinks halved"
    eco_split $block $name $sinks
  }
}

}

eco_legalize $block
eco_end_incremental eco_clock
eco_detailed_route 6_0_eco_clock

orfs_write_db $::env(RESULTS_DIR)/6_0_eco_clock.odb
