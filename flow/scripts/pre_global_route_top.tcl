# the top is sparse, but its register file sits in the channel between the
# partitions, and the predictor's logic in the corner where the delay lines
# meet both partitions; with reductions of 0.20 and 0.15 on met1 and met2, 11
# edges there stayed one over capacity and the flow stopped (GRT-0116, eco-6),
# so the top's layers keep their full capacity
set_global_routing_layer_adjustment met1 0
set_global_routing_layer_adjustment met2 0
set_global_routing_layer_adjustment met3 0
set_global_routing_layer_adjustment met4 0

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# the repair after global routing keeps the same hold margin as after the tree
set ::env(HOLD_SLACK_MARGIN) $::env(NBIS_HOLD_MARGIN)

# diodes on the partitions' outputs
# The top sees none of a partition's own wiring. Where the router left metal
# on the pin's side that reaches the driver only through a higher layer
# (scripts/pin_metal.py lists it at the partition's abstract stage), that
# metal loads the top's gates with no driver joined. Every gate at the top
# that a partition output drives gets diodes beside it, enough that the
# technology LEF's limit with a diode joined (2,609 at 0.0225 um2, rising by
# 400 per um2) covers that metal over the gate's area with the margin; where
# the load is the other partition, the diodes stand at its pin.
proc antenna_gate_areas {lefs} {
  set areas {}
  foreach lef $lefs {
    set input [open $lef]
    while {[gets $input line] >= 0} {
      if {[regexp {^MACRO (\S+)} $line -> macro]} {
        set master $macro
      } elseif {[regexp {^\s*PIN (\S+)} $line -> pin]} {
        set name $pin
      } elseif {[regexp {^\s*ANTENNAGATEAREA\s+(\S+)} $line -> area]} {
        dict set areas $master/$name $area
      }
    }
    close $input
  }
  return $areas
}

proc diode_count {side gate} {
  set ratio [expr {$side * $::env(NBIS_DIODE_MARGIN) / $gate}]
  return [expr {max(1, int(ceil((($ratio - 2609.0) / 400.0 + 0.0225) / 0.4347)))}]
}

proc place_diodes {net location count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  if {$count > $::env(NBIS_DIODE_MAX)} {
    puts "partition output diodes: [$net getName] needs $count, placed $::env(NBIS_DIODE_MAX)"
    set count $::env(NBIS_DIODE_MAX)
  }
  for {set k 0} {$k < $count} {incr k} {
    set cell [odb::dbInst_create $block $master ANTENNA_PORT_$::antenna_port_diodes]
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
    [$cell findITerm DIODE] connect $net
    incr ::antenna_port_diodes
  }
}

proc box_centre {iterm} {
  set box [$iterm getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# the diodes go in once: the ECO round's sessions read this file for its
# layer settings, on a database that has them already
set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
  if {[string match ANTENNA_PORT_* [$inst getName]] || [string match ANTENNA_BUFFER_* [$inst getName]]} {
    set placed 1
    break
  }
}
if {!$placed} {
  set gate_areas [antenna_gate_areas [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]]
  set ::antenna_port_diodes 0
  set buffers 0
  set kept {}
  foreach partition $::env(NBIS_DIODE_DRIVERS) {
    set instance [$block findInst $partition]
    set level [[$instance getMaster] getName]
    set table $::env(NBIS_BLOCK_DIR)/$level/abstract/${level}_pin_metal.txt
    set pin_metal {}
    set input [open $table]
    while {[gets $input line] >= 0} {
      if {[string index $line 0] eq "#"} {
        continue
      }
      lassign $line pin layer side
      if {![dict exists $pin_metal $pin] || [dict get $pin_metal $pin] < $side} {
        dict set pin_metal $pin $side
      }
    }
    close $input

    foreach driver [$instance getITerms] {
      set net [$driver getNet]
      if {$net eq "NULL" || ![$driver isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [[$driver getMTerm] getName]
      set side [expr {[dict exists $pin_metal $pin] ? [dict get $pin_metal $pin] : 0.0}]
      set loads {}
      set most 0
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set master [[$load getInst] getMaster]
        set key [$master getName]/[[$load getMTerm] getName]
        if {![dict exists $gate_areas $key]} {
          error "no antenna gate area for $key"
        }
        set count [diode_count $side [dict get $gate_areas $key]]
        set most [expr {max($most, $count)}]
        if {[$master isBlock]} {
          lappend loads [list $load [box_centre $load] $count]
        } else {
          lappend loads [list $load [[$load getInst] getLocation] $count]
        }
      }

      # more metal than a gate's diodes can carry: a wide buffer at the pin
      # takes it on its input, and drives the loads from its own diffusion; it
      # is kept from the later repairs, which would size its input down
      if {$most > $::env(NBIS_DIODE_MAX)} {
        set master [[ord::get_db] findMaster $::env(NBIS_DIODE_BUFFER)]
        set buffer [odb::dbInst_create $block $master ANTENNA_BUFFER_$buffers]
        set output [odb::dbNet_create $block antenna_buffer_net_$buffers]
        $buffer setLocation {*}[box_centre $driver]
        $buffer setPlacementStatus PLACED
        foreach entry $loads {
          set load [lindex $entry 0]
          $load disconnect
          $load connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        lappend kept $buffer
        set count [diode_count $side [dict get $gate_areas [$master getName]/A]]
        puts "partition output diodes: [$net getName] needs $most at its loads, buffered with $count at [$master getName]"
        place_diodes $net [box_centre $driver] $count
        incr buffers
        continue
      }
      foreach entry $loads {
        place_diodes $net [lindex $entry 1] [lindex $entry 2]
      }
    }
  }
  puts "partition output diodes: $::antenna_port_diodes, buffers: $buffers"
  # global_connect skips a do-not-touch cell, so the buffers are marked after
  # their supplies are joined, and every new cell's supply pin is checked
  global_connect
  foreach buffer $kept {
    $buffer setDoNotTouch 1
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ANTENNA_PORT_* $name] && ![string match ANTENNA_BUFFER_* $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "partition output diodes: $name/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  check_placement -verbose
}
