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
# (LEVEL_clock_slow.txt of its abstract). Needs the extraction read, and
# eco_trim_apply runs between eco_start and eco_legalize.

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

proc eco_skew_partition_latency {level} {
  set file [file join $::env(NBIS_BLOCK_DIR) $level abstract ${level}_clock_slow.txt]
  set handle [open $file]
  set line [gets $handle]
  close $handle
  if {![regexp {^slow pins \d+ min (\S+) max (\S+)} $line -> low high]} {
    error "eco skew: unreadable line in $file: $line"
  }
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
    lassign [eco_skew_partition_latency [$master getName]] low high
    lappend targets [list $pin [expr {$arrival + $low}] [expr {$arrival + $high}] [$inst getName] partition]
  }
  return $targets
}

# chooses the cells for each early target; returns {iterm cells label}
proc eco_skew_plan {block window} {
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
      # a buffer that carries the partition past the latest still goes in
      # where it narrows the whole range (in the top's eco-7 round, detect
      # needed 0.178 ns with 0.185 ns of room and stayed at 0.579 ns)
      while {$sum < $need} {
        set step [expr {$sum + 0.26}]
        if {$step > $room + 0.05
            && max($latest, $high + $step) - min($floor, $low + $step) >= $latest - ($low + $sum)} {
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

# puts the planned cells in front of each target, nearest the target last
proc eco_skew_apply {block plan} {
  set index 0
  set core [$block getCoreArea]
  foreach entry $plan {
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
  puts "eco skew: $index cells in front of [llength $plan] targets"
  global_connect
}
