# timing figures of a loaded design at each corner, for openroad and sta
# alike, so that two sessions can be compared line by line

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

proc slack_ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
}

# {key value} pairs: each endpoint's slack in each path group, each group's
# worst slack, negative total and endpoint count, the clocks, and the design
# rules
proc timing_figures {} {
  set figures {}
  foreach scene [sta::scenes] {
    foreach side {max min} {
      foreach group [sta::path_group_names] {
        set ends [find_timing_paths -path_delay $side -scenes $scene -path_group [list $group] \
          -group_path_count 100000000 -endpoint_path_count 1]
        set worst ""
        set total 0.0
        foreach end $ends {
          set slack [$end slack]
          set key [list end $scene $side $group [$end check_role] [get_full_name [$end pin]]]
          if {[dict exists $figures $key]} {
            error "two paths end at [lrange $key 1 end]"
          }
          dict set figures $key [slack_ns $slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
          if {$slack < 0} {
            set total [expr {$total + $slack}]
          }
        }
        if {[llength $ends]} {
          dict set figures [list group $scene $side $group] [list [llength $ends] [slack_ns $worst] [slack_ns $total]]
        }
      }
    }
  }

  # after the searches, which give the generated clocks their periods
  foreach clock [all_clocks] {
    set sources [lsort [lmap pin [$clock sources] { get_full_name $pin }]]
    dict set figures [list clock [get_name $clock]] \
      [list [slack_ns [$clock period]] [$clock is_propagated] [$clock is_generated] $sources]
  }
  foreach rule {slew capacitance fanout} {
    dict set figures [list rule $rule] [list [format %.6g [sta::max_${rule}_check_slack]] [sta::max_${rule}_violation_count]]
  }
  return $figures
}

proc write_timing_figures {path} {
  set file [open $path w]
  dict for {key value} [timing_figures] {
    puts $file [join [concat $key [list $value]] \t]
  }
  close $file
}

proc read_timing_figures {path} {
  set figures {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    dict set figures [lrange $fields 0 end-1] [lindex $fields end]
  }
  close $file
  return $figures
}

# counts and names agree exactly, and slacks to the last of their six
# decimals, so that a rounding in the sixth place is not taken for a
# difference
proc same_figures {key own reference} {
  if {[llength $own] != [llength $reference]} {
    return 0
  }
  set index 0
  foreach mine $own theirs $reference {
    set tolerance 0.000002
    if {[lindex $key 0] eq "group" && $index == 2} {
      set tolerance [expr {0.000002 * [lindex $own 0]}]
    }
    incr index
    if {[string is integer -strict $mine] || ![string is double -strict $mine] || ![string is double -strict $theirs]} {
      if {$mine ne $theirs} {
        return 0
      }
    } elseif {abs($mine - $theirs) > $tolerance} {
      return 0
    }
  }
  return 1
}

proc compare_timing_figures {reference_path} {
  set reference [read_timing_figures $reference_path]
  set figures [timing_figures]
  set differences {}
  set largest 0.0
  dict for {key value} $reference {
    if {![dict exists $figures $key]} {
      lappend differences "[join $key { }]: only in the reference"
      continue
    }
    set own [dict get $figures $key]
    if {[lindex $key 0] eq "end"} {
      set largest [expr {max($largest, abs($own - $value))}]
    }
    if {![same_figures $key $own $value]} {
      lappend differences "[join $key { }]: $own, reference $value"
    }
  }
  dict for {key value} $figures {
    if {![dict exists $reference $key]} {
      lappend differences "[join $key { }]: not in the reference"
    }
  }
  set groups 0
  set endpoints 0
  puts [format "%-8s %-4s %-14s %9s %11s %11s" corner side group endpoints "worst (ns)" "total (ns)"]
  dict for {key value} $figures {
    if {[lindex $key 0] ne "group"} continue
    lassign $key - scene side group
    lassign $value count worst total
    puts [format "%-8s %-4s %-14s %9d %11s %11s" $scene $side $group $count $worst $total]
    incr groups
    incr endpoints $count
  }
  puts "compared: $groups path groups, $endpoints endpoints, largest slack difference [format %.6f $largest] ns"
  if {$groups == 0} {
    lappend differences "no path group was timed"
  }
  if {[llength $differences]} {
    error "[llength $differences] differences from $reference_path, first:\n[join [lrange $differences 0 9] \n]"
  }
}
