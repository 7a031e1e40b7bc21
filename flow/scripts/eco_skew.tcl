# Post-route trim of the top's core_clk arrivals, read on the extraction
#
# The clock-tree stage balances the levels on placement parasitics, which in
# eco-6 read the partitions' branches 0.22 to 0.25 ns and the register file's
# 0.40 ns slower than the extraction of the routed top, and the predictor's
# only 0.08 ns: the flat skew came out at 0.666 ns after 0.45 ns at the
# tree's stage. Here every target whose earliest sink arrives more than
# NBIS_ECO_SKEW_WINDOW (ns) before the latest sink of the design gets delay
# cells in front of it, chosen so that its own latest sink stays before that
# latest. A target is a leaf driver of the top (its input), or a clock pin of
# the top without one, or a partition's clock pin, whose registers arrive at
# the pin's arrival plus the minimum to maximum of the partition's own tree
# at the pin's transition (LEVEL_clock_slow_slews.txt of its abstract). eco_skew_plan reads the routed
# top's max-RC extraction, and eco_skew_apply runs between eco_start and
# eco_legalize.

# the latest core_clk arrival at the slow corner
proc eco_skew_arrival {pin_name {partition 0}} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set latest {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop\)} [$path tag] -> clock] && $clock eq "core_clk"} {
      set arrival [sta::time_sta_ui [$path arrival]]
      if {$latest eq {} || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $paths finish
  if {$latest eq {} && $partition} {
    # a partition's clock pin, which the arrival search can leave without
    # paths to walk; only core_clk reaches it in the flow's constraints
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set latest $arrival
    }
  }
  return $latest
}

proc eco_skew_sink {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[string match u_occ_* [$inst getName]]} {
    return 0
  }
  if {[$master getType] eq "BLOCK"} {
    return [expr {[string match sky130_sram* [$master getName]] && [string match clk* [[$iterm getMTerm] getName]]}]
  }
  return [expr {[$master isSequential] && ![string match *dlclkp* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}

proc eco_skew_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the partition's minimum and maximum latency from its clock pin, at the
# transition that the top gives the pin, interpolated between the measures of
# LEVEL_clock_slow_slews.txt (0 to 0.4 ns)
proc eco_skew_partition_latency {level slew} {
  set file [file join $::env(NBIS_BLOCK_DIR) $level abstract ${level}_clock_slow_slews.txt]
  set handle [open $file]
  set rows {}
  foreach line [split [string trim [read $handle]] "\n"] {
    if {![regexp {^slow slew (\S+) pins \d+ min (\S+) max (\S+)} $line -> at low high]} {
      error "eco skew: unreadable line in $file: $line"
    }
    lappend rows [list $at $low $high]
  }
  close $handle
  if {[llength $rows] < 2} {
    error "eco skew: fewer than two transitions in $file"
  }
  set rows [lsort -real -index 0 $rows]
  # the two measures around the transition, or the last two beyond them
  set pair [lrange $rows end-1 end]
  for {set i 0} {$i < [llength $rows] - 1} {incr i} {
    if {$slew <= [lindex $rows [expr {$i + 1}] 0]} {
      set pair [lrange $rows $i [expr {$i + 1}]]
      break
    }
  }
  lassign $pair first second
  set t [expr {($slew - [lindex $first 0]) / ([lindex $second 0] - [lindex $first 0])}]
  set low [expr {[lindex $first 1] + $t * ([lindex $second 1] - [lindex $first 1])}]
  set high [expr {[lindex $first 2] + $t * ([lindex $second 2] - [lindex $first 2])}]
  return [list $low $high]
}

# {input low high label kind}: the targets with their arrivals
proc eco_skew_targets {block} {
  sta::worst_slack_cmd max
  set targets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks {}
    set others 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[eco_skew_sink $iterm]} {
        lappend sinks $iterm
      } else {
        incr others
      }
    }
    if {[llength $sinks] == 0} {
      continue
    }
    set arrivals [lmap sink $sinks {eco_skew_arrival [eco_skew_name $sink]}]
    set leaf 0
    if {$driver ne "" && $others == 0 && [llength [$net getBTerms]] == 0} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![string match u_occ_* [$inst getName]] && [regexp {clkbuf|dlclkp} $master]} {
        set leaf 1
        set input [$inst findITerm [expr {[string match *dlclkp* $master] ? "CLK" : "A"}]]
      }
    }
    if {$leaf} {
      set found [lsearch -all -inline -not $arrivals {}]
      if {[llength $found] > 0} {
        lappend targets [list $input [tcl::mathfunc::min {*}$found] [tcl::mathfunc::max {*}$found] [$inst getName] leaf]
      }
    } else {
      foreach sink $sinks arrival $arrivals {
        if {$arrival ne {}} {
          lappend targets [list $sink $arrival $arrival [eco_skew_name $sink] pin]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK" || [string match sky130_sram* [$master getName]]} {
      continue
    }
    set pin [$inst findITerm core_clk]
    set arrival [eco_skew_arrival [eco_skew_name $pin] 1]
    if {$arrival eq {}} {
      error "eco skew: no core_clk arrival at [eco_skew_name $pin]"
    }
    set slew [get_property [get_pins [eco_skew_name $pin]] slew_max_rise]
    if {![string is double -strict $slew]} {
      error "eco skew: no transition at [eco_skew_name $pin]"
    }
    lassign [eco_skew_partition_latency [$master getName] $slew] low high
    puts [format "eco skew: %s pin at %.3f ns with %.3f ns of transition, its tree %.3f to %.3f ns" \
      [$inst getName] $arrival $slew $low $high]
    lappend targets [list $pin [expr {$arrival + $low}] [expr {$arrival + $high}] [$inst getName] partition]
  }
  return $targets
}

# The plan reads the kit's max-RC extraction, which the flat clock report
# reads, with the partitions' latencies read the same way (their abstract
# stage). In eco-7 the trim planned on the flow's own extraction, which read
# detect's branch and tree 0.27 ns earlier than the clock report: it added a
# buffer ahead of detect and the skew rose from 0.666 to 0.772 ns. The
# round's own extraction, which eco_clock.tcl read, is read again afterwards.
proc eco_skew_plan {block window} {
  set spef $::env(RESULTS_DIR)/6_0_eco_in.spef
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
  if {![file exists $rules]} {
    error "eco skew: no extraction rules $rules"
  }
  # The extraction runs in a session of its own on the round's input
  # database, which this session has not changed yet: OpenRCX rewrites the
  # routed wires that it reads, and the router of this session then stopped
  # on them (DRT-1010, non-orthogonal wires on 27 nets).
  set max $::env(RESULTS_DIR)/6_0_eco_skew_max.spef
  set script $::env(RESULTS_DIR)/6_0_eco_skew_max.tcl
  set handle [open $script w]
  puts $handle "read_db $::env(RESULTS_DIR)/6_0_eco_in.odb"
  puts $handle "define_process_corner -ext_model_index 0 max"
  puts $handle "extract_parasitics -ext_model_file $rules"
  puts $handle "write_spef $max.tmp"
  puts $handle "file rename -force $max.tmp $max"
  close $handle
  file delete -force $max
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  exec $openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) $script \
    > $::env(LOG_DIR)/6_0_eco_skew_max.log 2>@1
  if {![file exists $max]} {
    error "eco skew: the max-RC extraction wrote no $max"
  }
  read_spef $max
  set plan [eco_skew_choose $block $window]
  set plan [concat $plan [eco_far_loads $block]]
  read_spef $spef
  return $plan
}

# Signal nets whose far loads read over NBIS_ECO_FAR_SLEW (ns) at ss on the
# max-RC extraction get a buffer half-way to those loads, which then drives
# them: a wire's own slew grows with the square of its length. In eco-7 a
# clkbuf_16 of the scan-enable tree drove the register file's four
# request-gate copies 1,100 um away, whose SCE pins sign-off read at
# 0.756 ns, while the repair session's estimate had kept them under its
# margin (0.67 ns on the flow's extraction). Port nets are left to the
# repair session, and clock nets to the trees' edits. Returns
# {far net_name load_iterms x y} entries, in dbu.
proc eco_far_loads {block} {
  set bound $::env(NBIS_ECO_FAR_SLEW)
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::env(NBIS_ECO_FAR_REACH) * $dbu}]
  set handle [open $::env(NBIS_SDC)]
  set sdc [read $handle]
  close $handle
  if {![regexp {set_max_transition\s+(\S+)\s+\[current_design\]} $sdc -> limit]} {
    error "eco far loads: no set_max_transition on the design in $::env(NBIS_SDC)"
  }
  set_max_transition $bound [current_design]
  set report $::env(REPORTS_DIR)/6_0_eco_far_loads.rpt
  sta::redirect_file_begin $report
  report_check_types -max_slew -violators
  sta::redirect_file_end
  set_max_transition $limit [current_design]
  set nets [dict create]
  foreach name [eco_slew_violators $report] {
    if {[string first / $name] < 0} {
      continue
    }
    set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]] > 0} {
      continue
    }
    dict set nets [$net getName] 1
  }
  set plan {}
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set far {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || [string match *diode* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $dx) + abs($y - $dy) > $reach} {
        lappend far $iterm
      }
    }
    if {[llength $far] == 0} {
      puts "eco far loads: $name kept, no load beyond the reach"
      continue
    }
    set cx 0
    set cy 0
    foreach iterm $far {
      lassign [$iterm getAvgXY] found x y
      set cx [expr {$cx + $x}]
      set cy [expr {$cy + $y}]
    }
    set cx [expr {$cx / [llength $far]}]
    set cy [expr {$cy / [llength $far]}]
    set spread 0
    foreach iterm $far {
      lassign [$iterm getAvgXY] found x y
      set spread [expr {max($spread, abs($x - $cx) + abs($y - $cy))}]
    }
    if {$spread > $reach / 2} {
      puts [format "eco far loads: %s kept, its %d far loads spread %.0f um" $name [llength $far] [expr {$spread / $dbu}]]
      continue
    }
    set x [expr {round(($dx + $cx) / 2.0)}]
    set y [expr {round(($dy + $cy) / 2.0)}]
    puts [format "eco far loads: %s, %d loads %.0f um from the driver, buffer at (%.0f, %.0f) um" $name [llength $far] \
      [expr {(abs($cx - $dx) + abs($cy - $dy)) / $dbu}] [expr {$x / $dbu}] [expr {$y / $dbu}]]
    lappend plan [list far $name $far $x $y]
  }
  return $plan
}

# chooses the cells for each early target; returns {iterm cells label}
proc eco_skew_choose {block window} {
  # ss delays of the cells, as clock_balance.tcl measured them on the top's tree
  set delays {sky130_fd_sc_hd__clkdlybuf4s50_1 0.9 sky130_fd_sc_hd__clkdlybuf4s25_1 0.55
    sky130_fd_sc_hd__clkbuf_1 0.25 sky130_fd_sc_hd__clkbuf_4 0.2}
  set targets [eco_skew_targets $block]
  set latest [tcl::mathfunc::max {*}[lmap t $targets {lindex $t 2}]]
  set earliest [tcl::mathfunc::min {*}[lmap t $targets {lindex $t 1}]]
  set floor [expr {$latest - $window}]
  puts [format "eco skew: %d targets, %.3f to %.3f ns at ss, floor %.3f ns" [llength $targets] $earliest $latest $floor]
  foreach target [lrange [lsort -real -decreasing -index 2 $targets] 0 4] {
    lassign $target iterm low high label kind
    puts [format "eco skew: latest %s (%s) %.3f to %.3f ns" $label $kind $low $high]
  }
  set plan {}
  foreach target $targets {
    lassign $target iterm low high label kind
    if {$low >= $floor} {
      continue
    }
    set need [expr {$floor - $low}]
    set room [expr {$latest - $high}]
    set aim [expr {($need + min($room, $need + $window / 2.0)) / 2.0}]
    set cells {}
    set sum 0.0
    if {$kind eq "partition"} {
      # a clkbuf_16 in front of a partition's clock pin added 0.255 and
      # 0.267 ns in the top's trial on eco-6, and may pass the latest by a
      # little
      # a buffer that would carry the partition past the latest stays out,
      # since the latest sets the insertion delay (in eco-11 one such buffer
      # narrowed the range and made excise's registers the latest at
      # 5.960 ns in the flat clock report, 0.028 ns past the plan's latest)
      while {$sum < $need} {
        set step [expr {$sum + 0.26}]
        if {$step > $room} {
          break
        }
        lappend cells sky130_fd_sc_hd__clkbuf_16
        set sum $step
      }
    } else {
      foreach {master delay} $delays {
        while {$sum + $delay <= $aim + 0.05 && $sum + $delay <= $room} {
          lappend cells $master
          set sum [expr {$sum + $delay}]
        }
      }
    }
    if {[llength $cells] == 0} {
      puts [format "eco skew: %s (%s) %.3f to %.3f ns stays, %.3f ns needed and %.3f ns of room" $label $kind $low $high $need $room]
      continue
    }
    puts [format "eco skew: %s (%s) %.3f to %.3f ns, %.3f ns needed, %.3f ns in %d cells" $label $kind $low $high $need $sum [llength $cells]]
    lappend plan [list $iterm $cells $label]
  }
  return $plan
}

# puts the planned cells in front of each target, nearest the target last,
# and a buffer half-way to each net's far loads
proc eco_skew_apply {block plan} {
  set index 0
  set far 0
  set trims 0
  set core [$block getCoreArea]
  foreach entry $plan {
    if {[lindex $entry 0] eq "far"} {
      lassign $entry kind name loads x y
      incr far
      set net [$block findNet $name]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8] "eco_far_$far"]
      set out [odb::dbNet_create $block "eco_far_${far}_out"]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
      }
      [$inst findITerm A] connect $net
      [$inst findITerm X] connect $out
      $inst setLocation [expr {max([$core xMin], min($x, [$core xMax] - 10000))}] [expr {max([$core yMin], min($y, [$core yMax] - 2720))}]
      $inst setPlacementStatus PLACED
      continue
    }
    incr trims
    lassign $entry iterm cells label
    foreach master $cells {
      incr index
      set net [$iterm getNet]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco_skew_$index"]
      set out [odb::dbNet_create $block "eco_skew_${index}_out"]
      $out setSigType CLOCK
      [$inst findITerm A] connect $net
      $iterm disconnect
      $iterm connect $out
      [$inst findITerm X] connect $out
      set box [[$iterm getInst] getBBox]
      if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        lassign [$iterm getAvgXY] found x y
      } else {
        set x [$box xMin]
        set y [$box yMin]
      }
      $inst setLocation [expr {max([$core xMin], min($x, [$core xMax] - 10000))}] [expr {max([$core yMin], min($y, [$core yMax] - 2720))}]
      $inst setPlacementStatus PLACED
    }
  }
  puts "eco skew: $index cells in front of $trims targets, $far buffers to far loads"
  global_connect
}
