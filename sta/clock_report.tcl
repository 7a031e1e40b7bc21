# insertion delay and skew of each functional clock over the registers and
# SRAM clock pins of all levels, func mode at ss with propagated clocks
set root [file normalize [file join [file dirname [info script]] ..]]
set stage $::env(STA_STAGE)
set corner ss
set variant base
if {[info exists ::env(STA_VARIANT)]} {
  set variant $::env(STA_VARIANT)
}
set views $root/build/sta/$variant/$stage
set report $::env(STA_REPORT)

source $root/sta/flat_load.tcl

set ::clock_tree_built 1
cd $root
source constraints/nbis/func.sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Latency of one clock at a pin in ns, late arrival less the time of the
# source edge that it comes from, so that an inverting tree is counted right.
proc clock_latency {pin clock_name} {
  set vertex [lindex [$pin vertices] 0]
  set latency {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark] || $clock ne $clock_name} {
      continue
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
    if {$latency eq {} || $time > $latency} {
      set latency $time
    }
  }
  $paths finish
  return $latency
}

# sinks of each clock, with the SRAM clock pins counted on their own
set sinks [dict create]
set macro_pins 0
foreach pin [all_registers -clock_pins] {
  set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
  if {[string match sky130_sram_* $cell]} {
    incr macro_pins
  }
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [get_name $clock] $pin
  }
}
if {$macro_pins != 14} {
  error "found $macro_pins SRAM clock pins among the register clock pins, 7 macros have 14"
}

set file [open $report w]
puts $file "stage $stage, func mode at ss, parasitics $parasitics, propagated clocks, late arrivals from the clock port\n"
set targets {core_clk {3.8 0.6} adc_clk {3.3 0.6} reg_clk {- 0.6}}
foreach clock_name {core_clk adc_clk reg_clk} {
  if {![dict exists $sinks $clock_name]} {
    error "$clock_name reaches no register"
  }
  set port [sta::find_pin $clock_name]
  set source [clock_latency $port $clock_name]
  if {$source eq {}} {
    error "$clock_name has no arrival at its port"
  }

  # the OCC's own flops sit on the clock pin ahead of its gate and mux
  set rows {}
  foreach pin [dict get $sinks $clock_name] {
    set latency [clock_latency $pin $clock_name]
    if {$latency eq {}} {
      error "[get_full_name $pin] has no arrival of $clock_name"
    }
    set name [get_full_name $pin]
    set group [expr {[string match u_occ_* $name] ? "occ" : "tree"}]
    set macro [string match sky130_sram_* [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]
    lappend rows [list [expr {$latency - $source}] $group $macro $name]
  }
  set rows [lsort -real -index 0 $rows]

  foreach group {tree occ} {
    set members [lsearch -all -inline -index 1 $rows $group]
    if {![llength $members]} {
      continue
    }
    set low [lindex $members 0 0]
    set high [lindex $members end 0]
    set macros [llength [lsearch -all -index 2 $members 1]]
    lassign [dict get $targets $clock_name] insertion skew
    puts [format "clock %s %s %d %d %.3f %.3f %.3f %s %s" $clock_name $group [llength $members] $macros \
      $low $high [expr {$high - $low}] $insertion $skew]
    puts $file [format "%s, %s sinks: %d (%d SRAM clock pins), latency %.3f to %.3f ns, skew %.3f ns" \
      $clock_name $group [llength $members] $macros $low $high [expr {$high - $low}]]

    # the port budgets count from a mean arrival, which differs between the
    # flat design and the top's own registers
    set top [lsearch -all -inline -not -regexp -index 3 [lsearch -all -inline -index 2 $members 0] {^u_(detect|excise)/}]
    set all_mean [expr {[tcl::mathop::+ {*}[lmap row $members {lindex $row 0}]] / [llength $members]}]
    if {[llength $top]} {
      set top_mean [expr {[tcl::mathop::+ {*}[lmap row $top {lindex $row 0}]] / [llength $top]}]
      puts $file [format "  mean %.3f ns over all sinks, %.3f ns over the top's own %d registers" $all_mean $top_mean [llength $top]]
    }
    puts $file "  earliest"
    foreach row [lrange $members 0 4] {
      puts $file [format "    %7.3f %s" [lindex $row 0] [lindex $row 3]]
    }
    puts $file "  latest"
    foreach row [lrange $members end-4 end] {
      puts $file [format "    %7.3f %s" [lindex $row 0] [lindex $row 3]]
    }
  }
}
close $file
report_clock_skew -setup >> $report
