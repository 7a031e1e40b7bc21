# writes one level's netlist and parasitics for the flat sessions in sta
set root [file normalize [file join [file dirname [info script]] ..]]
set level $::env(STA_LEVEL)
set stage $::env(STA_STAGE)
set parasitics $::env(STA_PARASITICS)
set out $::env(STA_OUT)

set variant base
if {[info exists ::env(STA_VARIANT)]} {
  set variant $::env(STA_VARIANT)
}
read_db $root/build/flow/$level/results/sky130hd/$level/$variant/$stage.odb
set block [ord::get_db_block]

# liberty gives the netlist the bus ports of macros and partitions
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set blocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $blocks} {
    lappend blocks $master
  }
}
foreach master [lsort $blocks] {
  if {[string match sky130_sram_* $master]} {
    read_liberty $root/build/platform/sram/${master}_slow.lib
  } else {
    read_liberty $root/build/flow/$master/abstract/${master}_slow.lib
  }
}

# A net that has the name of an instance (the clock trunk's repeaters and
# their output nets) makes sta read the net's SPEF nodes as pins of that
# instance and drop them, so such nets take a suffix in these views.
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [$inst getName] 1
}
foreach net [$block getNets] {
  if {[dict exists $instances [$net getName]]} {
    puts "views: net [$net getName] renamed [$net getName]_net"
    $net rename "[$net getName]_net"
  }
}

# netlist without taps, fill and decap
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
if {$parasitics in {estimate max}} {
  write_verilog -remove_cells $physical $out/$level.v.tmp
  file rename -force $out/$level.v.tmp $out/$level.v
}

# parasitics
# Before routing the wires are estimated from placement with the platform's
# layer values, and one file serves both corners.
if {$parasitics eq "estimate"} {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement -spef_file $out/${level}_estimate.spef.tmp
} else {
  define_process_corner -ext_model_index 0 $parasitics
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$parasitics.calibre
  write_spef $out/${level}_$parasitics.spef.tmp
}
file rename -force $out/${level}_$parasitics.spef.tmp $out/${level}_$parasitics.spef
