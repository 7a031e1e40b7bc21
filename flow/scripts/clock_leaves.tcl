# Leaf drivers of the clock tree
#
# Every register group of at most NBIS_LEAF_SINKS clock pins within
# NBIS_LEAF_SPAN um gets a driver of its own: a copy of its clock gate where
# the group is gated, a buffer where it is not. The tree builder then makes one
# tree from the clock pin to these drivers and to the SRAM clock pins, so that
# no gated net crosses the block. A gate's copies share its enable and test
# enable. A gate drives its group through a NBIS_LEAF_BUFFER, because
# sdlclkp_4 itself left 2,057 of 3,414 clock pins over 0.15 ns of slew at tt
# in excise's trial.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::leaf_sinks $::env(NBIS_LEAF_SINKS)
set ::leaf_span [expr {$::env(NBIS_LEAF_SPAN) * $dbu}]
set leaf_buffer [[ord::get_db] findMaster $::env(NBIS_LEAF_BUFFER)]

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# groups by halving the longer side at the median
proc leaf_groups {sinks} {
  set xs [lmap s $sinks {lindex [pin_location $s] 0}]
  set ys [lmap s $sinks {lindex [pin_location $s] 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $::leaf_sinks && max($dx, $dy) <= $::leaf_span} {
    return [list $sinks]
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -real -index 0 [lmap s $sinks {list [lindex [pin_location $s] $axis] $s}]]
  set half [expr {[llength $sorted] / 2}]
  set first [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 1}]
  set second [lmap entry [lrange $sorted $half end] {lindex $entry 1}]
  return [concat [leaf_groups $first] [leaf_groups $second]]
}

proc place_at_centroid {inst sinks} {
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    lassign [pin_location $sink] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {round($sum_x / [llength $sinks])}]
  set y [expr {round($sum_y / [llength $sinks])}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc register_clock_pins {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && [$master getType] ne "BLOCK" && ![string match *dlclkp* [$master getName]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# functional gates: a copy for each group of their registers
set roots {}
set gate_copies 0
foreach inst [$block getInsts] {
  if {![string match *sdlclkp* [[$inst getMaster] getName]] || [string match u_occ_* [$inst getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set root [[$inst findITerm CLK] getNet]
  if {$gated eq "NULL" || $root eq "NULL"} {
    continue
  }
  if {[lsearch -exact $roots $root] < 0} {
    lappend roots $root
  }
  $gated setSigType CLOCK
  $root setSigType CLOCK
  set sinks [register_clock_pins $gated]
  if {[llength $sinks] == 0} {
    continue
  }
  set groups [leaf_groups $sinks]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set copy $inst
      set net $gated
    } else {
      set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_leaf$index"]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_leaf$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      incr gate_copies
    }
    set buffer [odb::dbInst_create $block $leaf_buffer "[$gated getName]_leaf${index}_buffer"]
    set output [odb::dbNet_create $block "[$gated getName]_leaf${index}_out"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach sink $group {
      $sink disconnect
      $sink connect $output
    }
    place_at_centroid $copy $group
    place_at_centroid $buffer $group
    incr index
  }
  puts [format "clock leaves: %-40s %5d registers, %3d groups" [$inst getName] [llength $sinks] [llength $groups]]
}

# ungated registers on the roots: a buffer for each group. At the top the
# trunk's taps are roots too: in eco-6 their registers were left to the tree
# builder's clustering, whose nets ran up to 1,300 um (u_reg_reset_to_core's
# first stage hung 1,000 um from its driver, 372.66 ps of clock slew at tt).
if {[info exists ::clock_tree_nets]} {
  foreach name $::clock_tree_nets {
    set net [$block findNet $name]
    if {[string match clock_trunk_* $name] && $net ne "NULL" && [lsearch -exact $roots $net] < 0} {
      lappend roots $net
    }
  }
}
set leaf_buffers 0
foreach root $roots {
  set sinks [register_clock_pins $root]
  if {[llength $sinks] == 0} {
    continue
  }
  set groups [leaf_groups $sinks]
  set index 0
  foreach group $groups {
    incr index
    set buffer [odb::dbInst_create $block $leaf_buffer "clock_leaf_[$root getName]_$index"]
    [$buffer findITerm A] connect $root
    set net [odb::dbNet_create $block "clock_leaf_[$root getName]_${index}_out"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach sink $group {
      $sink disconnect
      $sink connect $net
    }
    place_at_centroid $buffer $group
    incr leaf_buffers
  }
  puts [format "clock leaves: %-40s %5d registers, %3d buffers" [$root getName] [llength $sinks] [llength $groups]]
}
puts "clock leaves: $gate_copies gate copies, $leaf_buffers leaf buffers"

global_connect
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# The tree is built on the roots only, so the leaf nets keep their one
# driver. At the top the trunk has named its taps and the other clocks' roots.
set tree_nets [lmap root $roots {$root getName}]
if {[info exists ::clock_tree_nets]} {
  foreach name $::clock_tree_nets {
    if {[lsearch -exact $tree_nets $name] < 0} {
      lappend tree_nets $name
    }
  }
}
set ::env(CTS_ARGS) "-sink_clustering_enable -repair_clock_nets -clk_nets {$tree_nets}"
puts "clock tree nets: $tree_nets"
