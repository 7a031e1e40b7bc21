export DESIGN_NAME = nbis
export DESIGN_NICKNAME = nbis
# the 256x32 view is read only so that its wrapper in rtl/cells elaborates
NBIS_SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
NBIS_RTL = $(sort $(wildcard $(NBIS_ROOT)/rtl/top/*.sv $(NBIS_ROOT)/rtl/detect/*.sv $(NBIS_ROOT)/rtl/excise/*.sv))

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# partitions
# They are kept as black boxes in synthesis and read as the abstracts of their
# placed databases from the floorplan on.
NBIS_BLOCKS = detect excise
export NBIS_BLOCK_DIR = $(NBIS_ROOT)/build/flow
export SYNTH_BLACKBOXES = $(NBIS_BLOCKS)
export SYNTH_CANONICALIZE_TCL = $(NBIS_SCRIPTS)/blackbox_params.tcl
export ADDITIONAL_LEFS += $(foreach b,$(NBIS_BLOCKS),$(NBIS_BLOCK_DIR)/$(b)/abstract/$(b).lef)
NBIS_SLOW_BLOCK_LIBS = $(foreach b,$(NBIS_BLOCKS),$(NBIS_BLOCK_DIR)/$(b)/abstract/$(b)_slow.lib)
NBIS_FAST_BLOCK_LIBS = $(foreach b,$(NBIS_BLOCKS),$(NBIS_BLOCK_DIR)/$(b)/abstract/$(b)_fast.lib)
NBIS_TYPICAL_BLOCK_LIBS = $(foreach b,$(NBIS_BLOCKS),$(NBIS_BLOCK_DIR)/$(b)/abstract/$(b)_typical.lib)
# the partitions' layouts are merged into the top's GDS, after their repair
# on the routed database
NBIS_BLOCK_VARIANT ?= eco
export ADDITIONAL_GDS += $(foreach b,$(NBIS_BLOCKS),$(NBIS_BLOCK_DIR)/$(b)/results/sky130hd/$(b)/$(NBIS_BLOCK_VARIANT)/6_final.gds)

# floorplan
# outline derived in the run record of the first synthesis
export DIE_AREA = 0 0 2875.92 2061.76
export CORE_AREA = 10.12 10.88 2865.80 2050.88

# no cell row starts within this (um) of u_line0's read edge, 5 um beyond the
# halo, so that the global-route row above its read pins holds no cell
# (tapcell_top.tcl)
export TAPCELL_TCL = $(NBIS_SCRIPTS)/tapcell_top.tcl
export NBIS_READ_EDGE_CLEAR = 15

# side of the southwest region that holds the ADC front end, FIFO and OCCs
export NBIS_SOUTHWEST = 400
export POST_PDN_TCL = $(NBIS_SCRIPTS)/post_pdn_top.tcl

# the OCCs' own counter, synchronizer and clock-control flops stay off the chains
export NBIS_SCAN_EXCLUDE = u_occ_core/* u_occ_adc/*

# scan chains, by the root of their clock tree
export NBIS_SCAN_CHAINS = u_occ_core/* {11 12} u_occ_adc/* {13} u_reg_clock_mux/* {14}

# placement
# the partitions block met1 to met4 over half the core, so the placer's
# congestion estimate reads half the tiles as overflowed wherever the cells
# go; the top's routing is judged at global route instead
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 0
# the timing-driven pass stopped the placer with a logger error after
# RSZ-2005 on a partition output that arrives over its slew limit; the top
# met timing by 1.2 ns at placement, and repair follows the placement anyway
export GPL_TIMING_DRIVEN = 0
export PRE_DETAIL_PLACE_TCL = $(NBIS_SCRIPTS)/pre_detail_place_top.tcl
# scan_en gets a two-level tree by position ahead of the repair, about 40
# loads a leaf buffer and six branches
export PRE_RESIZE_TCL = $(NBIS_SCRIPTS)/scan_enable_tree.tcl
export NBIS_SCAN_ENABLE_LOADS = 40
export NBIS_SCAN_ENABLE_BRANCHES = 6

# routing
# 27 edges stayed one over capacity in the register file's channel between
# the partitions, at 8% of all tracks in use; they are left to the detailed
# router rather than stopping the flow
export PRE_GLOBAL_ROUTE_TCL = $(NBIS_SCRIPTS)/pre_global_route_top.tcl
# instances whose outputs get diodes at each gate they drive, sized on their
# pin-side metal with a margin for the top's own wire, at most this many a
# gate, and past that a buffer at the pin
export NBIS_DIODE_DRIVERS = u_detect u_excise
export NBIS_DIODE_MARGIN = 1.3
export NBIS_DIODE_MAX = 8
export NBIS_DIODE_BUFFER = sky130_fd_sc_hd__buf_16
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# The repair after the global route reroutes its nets incrementally, which
# stops on the edges left over capacity (GRT-0232 in eco-6, 38 edges where the
# predictor's logic meets the corner of the delay lines and both partitions).
# The top is repaired after the tree and again in its ECO round.
export SKIP_INCREMENTAL_REPAIR = 1

# clock tree
# a designed core_clk trunk from the OCC to each partition and to the top's
# own sinks; the partitions' branches run north beside the delay lines and
# east along the channel between the partitions to their clock pins, and
# after the tree each level's branch is delayed until the midpoints of the
# levels' arrivals agree
export PRE_CTS_TCL = $(NBIS_SCRIPTS)/pre_cts_top.tcl
export NBIS_TRUNK_STEP = 400
export NBIS_TRUNK_VIA = 783.8 1126
# a tree net of the top whose loads see more than this (ns) at ss is split
# before the leaves are balanced
export NBIS_SPLIT_SLEW = 0.25
export NBIS_SPLIT_ROUNDS = 3
export PRE_IO_PLACEMENT_TCL = $(NBIS_SCRIPTS)/pin_sides_top.tcl
export NBIS_TRUNK_GROUPS = u_decision_port u_register_file u_sample_fifo u_predictor
# a group whose sinks leave a gap wider than this (um) gets two branches
export NBIS_TRUNK_SPLIT = 400
# its branches are balanced at their taps, and after the tree the levels'
# midpoints, to this (ns) at ss
export NBIS_TRUNK_BALANCE = 0.1
# With NBIS_ECO_CLOCK set, the top's ECO round edits its trees again:
# in eco-4 the router had left trunk nets open after both its sessions, on
# nets with a non-default rule that it mended in part (DRT-0206 on
# clock_trunk_u_detect_5_out after the clock session, twelve open trunk nets
# without a warning after the repair session alone). Those nets are now
# routed again whole, and the stage checks the final extraction for opens.
# The decision port's registers lie in two groups 850 um apart (y 1,115 to
# 1,156 um and 1,982 to 2,015 um) under leaf buffers in a row at y 1,150 um,
# so its leaf nets are halved and the second-level nets above them as well.
export NBIS_ECO_SPLIT_FEED = 1
# the delay-cell trim is left out at the top, whose setup is not bound by
# delay cells
export NBIS_ECO_TRIM_SLACK = -100
# the ECO round trims the clock arrivals on the extraction until every sink
# lies within this (ns) of the latest (eco_skew.tcl)
export NBIS_ECO_SKEW_WINDOW = 0.4
# The round's first session (eco_trunk.tcl) shortens the core_clk trunk:
# clkinv_8 first stages on every branch (0.41 pF of clkinv_16 inputs on the
# root's clkbuf_16 in eco-11), detect's branch without its third and fourth
# inverters, and each branch that the tree stage's balance delayed without
# one of its clkbuf_16 delay buffers
export NBIS_ECO_TRUNK_FIRST = sky130_fd_sc_hd__clkinv_8
export NBIS_ECO_TRUNK_DROP = u_detect 3 4
export NBIS_ECO_TRUNK_DELAYS = 1
# The same session puts delay cells in front of each clock mux's select,
# timed against its scan_clk input in the shift constraints, until hold keeps
# NBIS_ECO_SELECT_HOLD (ns) at ss and ff while setup keeps
# NBIS_ECO_SELECT_SETUP (ns) at ss; setup there assumes scan_en 16 ns after
# the fall of scan_clk, where the OCC description lets scan_clk rise no
# earlier than 18 ns after scan_en
export NBIS_SHIFT_SDC = $(NBIS_ROOT)/constraints/nbis/shift.sdc
export NBIS_ECO_SELECT_MUXES = u_occ_core/u_output_mux/u_cell u_occ_adc/u_output_mux/u_cell u_reg_clock_mux/u_cell
export NBIS_ECO_SELECT_CELL = sky130_fd_sc_hd__clkdlybuf4s50_1
export NBIS_ECO_SELECT_HOLD = 0.2
export NBIS_ECO_SELECT_SETUP = 0.1
# and buffers signal nets whose loads beyond NBIS_ECO_FAR_REACH (um) of the
# driver read over NBIS_ECO_FAR_SLEW (ns) at ss on the max-RC extraction,
# half-way to them: sign-off read the four request-gate copies' SCE pins at
# 0.756 ns in eco-7, 1,100 um from their driver (eco_skew.tcl)
export NBIS_ECO_FAR_SLEW = 0.65
export NBIS_ECO_FAR_REACH = 400
# the sign-off extraction read the predictor's u_line0 SRAM output dout1[5] at
# 27.82 fF against 27.56 where the round's estimate had kept it under the
# common 20% margin (eco-6), so the top's round aims 30% under the limit
export NBIS_ECO_CAP_MARGIN = 30
