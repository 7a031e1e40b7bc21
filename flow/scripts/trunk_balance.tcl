# Balance of the trunk's branches on each level's midpoint
#
# A partition's registers arrive at its clock pin's arrival plus the minimum
# to maximum latency of its own tree, which its abstract stage writes beside
# its views (LEVEL_clock_slow.txt). The top's registers are measured here, on
# their built trees. The branch of every level whose midpoint lies more than
# NBIS_TRUNK_BALANCE (ns) before the latest midpoint gets one clkbuf_16 at its
# tap per round, as long as that brings it nearer. Since one buffer adds about
# 0.2 ns at ss, the midpoints end within the larger of NBIS_TRUNK_BALANCE and
# half a buffer's delay. Needs the procedures of clock_balance.tcl.
source [file join [file dirname [info script]] clock_split_top.tcl]

set block [ord::get_db_block]
set ::buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

proc partition_latency {level} {
  set file [file join $::env(NBIS_BLOCK_DIR) $level abstract ${level}_clock_slow.txt]
  if {![file exists $file]} {
    error "trunk balance: no clock latency of $level ($file)"
  }
  set handle [open $file]
  set line [gets $handle]
  close $handle
  if {![regexp {^slow pins \d+ min (\S+) max (\S+)} $line -> low high]} {
    error "trunk balance: unreadable line in $file: $line"
  }
  return [list $low $high]
}

# one buffer between a tap net's driver and all its loads
proc delay_tap {net_name index} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set buffer [odb::dbInst_create $block $::buffer_master "clock_trunk_delay_$index"]
  set out [odb::dbNet_create $block "clock_trunk_delay_${index}_out"]
  $out setSigType CLOCK
  set driver_box ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_box [[$iterm getInst] getBBox]
      continue
    }
    $iterm disconnect
    $iterm connect $out
  }
  foreach bterm [$net getBTerms] {
    error "trunk balance: tap net $net_name reaches a port"
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  $buffer setLocation [$driver_box xMin] [$driver_box yMin]
  $buffer setPlacementStatus PLACED
  # supplies first, since global_connect skips a dont_touch cell (84 supply
  # pins on no net in nbis-7)
  global_connect
  $buffer setDoNotTouch 1
  assign_ndr -ndr trunk -net [$out getName]
  return $out
}

# the top's own registers under each branch, found by walking up their tree
proc branch_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    dict for {branch tap} $::trunk_taps {
      if {[$net getName] eq $tap} {
        return $branch
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input ""
    foreach other [$driver getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} {
        set input $other
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set top_pins [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [is_clock_sink $iterm]} {
      set branch [branch_of $iterm]
      if {$branch ne ""} {
        dict lappend top_pins $branch [iterm_name $iterm]
      }
    }
  }
}

# each level's minimum and maximum arrival, and the branches that carry it
proc level_spans {top_pins} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set levels [dict create]
  dict for {branch tap} $::trunk_taps {
    if {[string match u_detect* $branch] || [string match u_excise* $branch]} {
      set level [string range $branch 2 end]
      foreach iterm [[$block findNet $tap] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] eq $branch} {
          set pin [iterm_name $iterm]
        }
      }
      set arrival [clock_arrival $pin]
      lassign [partition_latency $level] low high
      dict set levels $level [list [expr {$arrival + $low}] [expr {$arrival + $high}] [list $branch]]
    } elseif {[dict exists $top_pins $branch]} {
      # each of the top's branches is a level of its own: taken together in
      # eco-6, the fine step slowed one branch by 0.33 ns and left the top's
      # own registers 0.666 ns apart
      set arrivals [lmap pin [dict get $top_pins $branch] {clock_arrival $pin}]
      set arrivals [lsearch -all -inline -not $arrivals {}]
      dict set levels top:$branch [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [list $branch]]
    }
  }
  return $levels
}

proc latest_midpoint {levels} {
  set latest 0
  dict for {level entry} $levels {
    lassign $entry low high
    set latest [expr {max($latest, ($low + $high) / 2.0)}]
  }
  return $latest
}

proc report_levels {levels stage} {
  dict for {level entry} $levels {
    lassign $entry low high
    puts [format "trunk balance %s: %-7s %.3f to %.3f ns, midpoint %.3f" $stage $level $low $high [expr {($low + $high) / 2.0}]]
  }
}

# Whole buffers toward the latest midpoint at the start, never past it by
# more than a quarter of a buffer (half a buffer let the predictor's branch
# pass it by 0.1 ns in the top's trial, and the fine step then chased the new
# latest). The cells of each branch are kept for the fine step.
set ::branch_cells [dict create]
dict for {branch tap} $::trunk_taps {
  set name [string map {/ _} $branch]
  foreach inst [$block getInsts] {
    if {[regexp "^clock_trunk_${name}_\\d+\$" [$inst getName]]} {
      dict lappend ::branch_cells $branch [$inst getName]
    }
  }
}
set levels [level_spans $top_pins]
report_levels $levels start
set target [latest_midpoint $levels]
set step 0.25
set index 0
for {set round 1} {$round <= 20} {incr round} {
  set added {}
  dict for {level entry} $levels {
    lassign $entry low high branches
    if {$target - ($low + $high) / 2.0 <= 0.75 * $step} {
      continue
    }
    foreach branch $branches {
      incr index
      dict set ::trunk_taps $branch [[delay_tap [dict get $::trunk_taps $branch] $index] getName]
      dict set ::branch_cells $branch [linsert [dict get $::branch_cells $branch] 0 clock_trunk_delay_$index]
      lappend added clock_trunk_delay_$index
    }
  }
  if {[llength $added] == 0} {
    break
  }
  set levels [level_spans $top_pins]
  report_levels $levels "round $round"
  set steps {}
  foreach buffer $added {
    set in [clock_arrival $buffer/A]
    set out [clock_arrival $buffer/X]
    if {$in ne {} && $out ne {}} {
      lappend steps [expr {$out - $in}]
    }
  }
  if {[llength $steps] > 0} {
    set step [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
  }
}

# Then the level earliest on that midpoint, if by more than
# NBIS_TRUNK_BALANCE, has one of its 16-drive cells, delay buffers first,
# changed to drive 8, which adds a few tens of picoseconds, one cell a round.
# A swap is taken back unless it brings its level nearer the midpoint without
# widening the range of all levels together: in the top's trial one swap moved
# the predictor's branch by 0.2 ns and past the latest register.
proc level_range {levels} {
  set lows {}
  set highs {}
  dict for {level entry} $levels {
    lassign $entry low high
    lappend lows $low
    lappend highs $high
  }
  return [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}]
}
set tried [dict create]
for {set round 1} {$round <= 40} {incr round} {
  set earliest ""
  set gap $::env(NBIS_TRUNK_BALANCE)
  set cell ""
  dict for {level entry} $levels {
    lassign $entry low high branches
    set level_gap [expr {$target - ($low + $high) / 2.0}]
    if {$level_gap <= $gap} {
      continue
    }
    foreach branch $branches {
      foreach name [dict get $::branch_cells $branch] {
        set master [[[$block findInst $name] getMaster] getName]
        if {![dict exists $tried $name] && [regexp {^sky130_fd_sc_hd__clk(buf|inv)_16$} $master]} {
          set earliest $level
          set gap $level_gap
          set cell $name
          break
        }
      }
      if {$cell eq $name} {
        break
      }
    }
  }
  if {$earliest eq ""} {
    break
  }
  dict set tried $cell 1
  set inst [$block findInst $cell]
  set master [[$inst getMaster] getName]
  regexp {^(sky130_fd_sc_hd__clk(buf|inv))_16$} $master -> family
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster ${family}_8]
  $inst setDoNotTouch $kept
  set before $levels
  set levels [level_spans $top_pins]
  lassign [dict get $levels $earliest] low high
  set new_gap [expr {abs($target - ($low + $high) / 2.0)}]
  if {$new_gap >= $gap || [level_range $levels] > [level_range $before] + 0.001} {
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setDoNotTouch $kept
    set levels $before
    puts [format "trunk balance fine %d: %s of %s taken back (midpoint %.3f, range %.3f ns)" $round $cell $earliest [expr {($low + $high) / 2.0}] [level_range [level_spans $top_pins]]]
    continue
  }
  puts [format "trunk balance fine %d: %s of %s to drive 8, midpoint %.3f, range %.3f ns" $round $cell $earliest [expr {($low + $high) / 2.0}] [level_range $levels]]
}
report_levels $levels final

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement
