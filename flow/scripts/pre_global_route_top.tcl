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
# The top sees none of a partition's own wiring, and the driver inside may
# join its pin only through a higher metal, so every gate that a partition
# drives gets a diode beside it; where the load is the other partition, the
# diode stands at its pin.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diodes 0
foreach partition $::env(NBIS_DIODE_DRIVERS) {
  foreach driver [[$block findInst $partition] getITerms] {
    set net [$driver getNet]
    if {$net eq "NULL" || ![$driver isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set cell [odb::dbInst_create $block $diode ANTENNA_PORT_$diodes]
      if {[[[$load getInst] getMaster] isBlock]} {
        set box [$load getBBox]
        $cell setLocation [$box xCenter] [$box yCenter]
      } else {
        $cell setLocation {*}[[$load getInst] getLocation]
      }
      $cell setPlacementStatus PLACED
      [$cell findITerm DIODE] connect $net
      incr diodes
    }
  }
}
puts "partition output diodes: $diodes"
global_connect
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
