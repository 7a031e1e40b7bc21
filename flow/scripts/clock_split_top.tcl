# Overloaded nets of the top's trees
#
# A tree net whose loads see more than NBIS_SPLIT_SLEW (ns) at ss gets a copy
# of its driver, fed from the same net, which takes the farther half of its
# loads. In the top's trial one fourth-level net read 0.81 ns, and the leaf
# balance then delayed the other 160 leaves by 0.6 ns to meet its 14. The
# balance cells placed before the split are taken out and the leaves balanced
# again. The trunk's own cells are left as they are.
set block [ord::get_db_block]

proc load_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

set_propagated_clock [all_clocks]
# A net is halved at the median of its loads along its longer side, and the
# half farther from the driver goes to the copy at that half's centroid. In
# eco-6 the farther half by distance lay on both sides of the driver, and its
# copy between them still ran 1,300 um. The halves are judged again until none
# is over the bound, for at most NBIS_SPLIT_ROUNDS rounds.
set splits 0
for {set round 1} {$round <= $::env(NBIS_SPLIT_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set round_splits 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match clock_trunk_* [$net getName]]} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] < 2 || ![string match *clkbuf_16 [[$driver getMaster] getName]]
        || [string match clock_trunk_* [$driver getName]]} {
      continue
    }
    set slew [load_slew $net]
    if {$slew <= $::env(NBIS_SPLIT_SLEW)} {
      continue
    }
    set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index 0 [lmap iterm $loads {list [lindex [$iterm getAvgXY] $axis] $iterm}]]
    set half [expr {[llength $sorted] / 2}]
    set low [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 1}]
    set high [lmap entry [lrange $sorted $half end] {lindex $entry 1}]
    set driver_at [expr {$axis == 1 ? [[$driver getBBox] xMin] : [[$driver getBBox] yMin]}]
    set middle [lindex [lindex $sorted $half] 0]
    set far [expr {$driver_at < $middle ? $high : $low}]
    set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split$round"]
    set output [odb::dbNet_create $block "[$net getName]_split$round"]
    $output setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm X] connect $output
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $far {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $iterm disconnect
      $iterm connect $output
    }
    $copy setLocation [expr {round($sum_x / [llength $far])}] [expr {round($sum_y / [llength $far])}]
    $copy setPlacementStatus PLACED
    puts [format "clock split %d: %s at %.3f ns, %d of %d loads to a copy of %s" $round [$net getName] $slew [llength $far] [llength $loads] [$driver getName]]
    incr round_splits
  }
  incr splits $round_splits
  if {$round_splits == 0} {
    break
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
}
puts "clock split: $splits nets"

if {$splits > 0} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clock_balance_* [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  puts "clock split: $removed balance cells taken out"
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  source [file join [file dirname [info script]] clock_balance.tcl]
}
