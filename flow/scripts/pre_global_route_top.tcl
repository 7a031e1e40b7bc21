# the top is sparse, but its register file sits in the channel between the
# partitions, which block met1 to met4, and with the partitions' reductions
# 25 edges there stayed over capacity (GRT-0232 after repair)
set_global_routing_layer_adjustment met1 0.20
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# the repair after global routing keeps the same hold margin as after the tree
set ::env(HOLD_SLACK_MARGIN) $::env(NBIS_HOLD_MARGIN)
