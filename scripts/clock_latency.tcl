# openroad -exit scripts/clock_latency.tcl, with LATENCY_DB, LATENCY_SDC,
# LATENCY_CORNER (slow or fast), LATENCY_OUT, and either LATENCY_RCX (the
# extraction rules of the RC corner that goes with LATENCY_CORNER, for a
# routed database) or LATENCY_SPEF, or neither (placement estimate)
set corner $::env(LATENCY_CORNER)
set library [dict get {slow sky130_fd_sc_hd__ss_100C_1v60 fast sky130_fd_sc_hd__ff_n40C_1v95} $corner]
set root [file normalize [file join [file dirname [info script]] ..]]

read_db $::env(LATENCY_DB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/$library.lib
foreach lib [glob $root/build/platform/sram/*_$corner.lib] {
  read_liberty $lib
}
read_sdc $::env(LATENCY_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(LATENCY_RCX)] && $::env(LATENCY_RCX) ne ""} {
  # a routed database is extracted with the kit's rules at the RC corner
  # that goes with the cell corner, as the flat clock report reads it: in
  # eco-7 the flow's own extraction read detect's tree 0.27 ns earlier than
  # the clock report's max-RC extraction
  set rc [dict get {slow max fast min} $corner]
  define_process_corner -ext_model_index 0 $rc
  extract_parasitics -ext_model_file $::env(LATENCY_RCX)
  set spef $::env(LATENCY_OUT).spef
  write_spef $spef
  read_spef $spef
  file delete $spef
} elseif {[info exists ::env(LATENCY_SPEF)] && $::env(LATENCY_SPEF) ne ""} {
  read_spef $::env(LATENCY_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# register and SRAM clock pins
set pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    foreach iterm [$inst getITerms] {
      if {[string match clk* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  } elseif {[$master isSequential] && ![string match *dlclkp* [$master getName]]} {
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend pins [$inst getName]/CLK
    }
  }
}

# latest rising arrival of a propagated clock at each pin
proc latency_measure {pins} {
  set latencies {}
  foreach name $pins {
    set vertex [lindex [[get_pins $name] vertices] 0]
    set latest {}
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {clock prop} [$path tag]]} {
        set arrival [sta::time_sta_ui [$path arrival]]
        if {$latest eq {} || $arrival > $latest} {
          set latest $arrival
        }
      }
    }
    $paths finish
    if {$latest ne {}} {
      lappend latencies [list $latest $name]
    }
  }
  if {[llength $latencies] < [llength $pins]} {
    error "[expr {[llength $pins] - [llength $latencies]}] of [llength $pins] clock pins have no clock arrival"
  }
  return [lsort -real -index 0 $latencies]
}

proc latency_line {prefix latencies} {
  return [format "%s pins %d min %.3f max %.3f earliest %s latest %s" $prefix [llength $latencies] \
    [lindex $latencies 0 0] [lindex $latencies end 0] [lindex $latencies 0 1] [lindex $latencies end 1]]
}

set latencies [latency_measure $pins]
set out [open $::env(LATENCY_OUT) w]
puts $out [latency_line $corner $latencies]
close $out
puts "clock latency: [exec cat $::env(LATENCY_OUT)]"

# The same at several transitions at the clock pins, in a file of its own
# (LEVEL_clock_CORNER_slews.txt), for the top's ECO trim, which reads the
# transition that the top's trunk gives each pin. The views' constraints have
# no driving cell, so the first measure has an ideal edge at the pin: in
# eco-7 the trunk gave detect's pin 0.17 ns at ss, and the flat clock report
# read detect's latest register 0.10 ns later than the pin's arrival plus
# that first measure.
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_ports [get_full_name $source]]
  }
}
set slews_out [file rootname $::env(LATENCY_OUT)]_slews.txt
set out [open $slews_out w]
foreach slew {0.0 0.1 0.2 0.3 0.4} {
  set_input_transition $slew $sources
  # the path walk reads arrivals as last searched
  sta::worst_slack_cmd max
  puts $out [latency_line "$corner slew $slew" [latency_measure $pins]]
}
close $out
puts "clock latency by transition:\n[exec cat $slews_out]"
