export DESIGN_NAME = excise
export DESIGN_NICKNAME = excise
NBIS_SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8
NBIS_RTL = $(sort $(wildcard $(NBIS_ROOT)/rtl/excise/*.sv))

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# floorplan
# At 63.7 percent of the free area excise overflowed the global route (3,425)
# and missed timing; at 54.9 percent it routed and met it, so the outline is
# sized for 55 percent (see the excise-place-3 run record).
export NBIS_FREE_DENSITY = 55
export DIE_AREA = 0 0 1588.84 799.68
export CORE_AREA = 5.52 5.44 1583.32 794.24

# placement
export PLACE_DENSITY = 0.72

# scan chains, by the root of their clock tree
export NBIS_SCAN_CHAINS = core_clk {0 1 2 3 4 5 6 7}

# routing
export PRE_GLOBAL_ROUTE_TCL = $(NBIS_SCRIPTS)/pre_global_route_excise.tcl
# Sign-off read 0.19 ns less setup slack than the ECO round's global-route
# estimate on excise's worst paths (-0.228 ns against -0.041 ns in eco-3, from
# u_refine/queue_count into u_registers/read_data), so the repairs before
# routing and in the ECO round aim that far above zero.
export SETUP_SLACK_MARGIN = 0.2
export NBIS_ECO_SETUP_MARGIN = 0.2
# refine_clk's second-level net fed four fourth-level buffers and their two
# copies at 0.95 ns after the clock session of round 4 had moved them among
# their leaves (sign-off of excise-5): such a feed net is halved as well
export NBIS_ECO_SPLIT_FEED = 1
