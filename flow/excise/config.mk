export DESIGN_NAME = excise
export DESIGN_NICKNAME = excise
NBIS_SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8
NBIS_RTL = $(sort $(wildcard $(NBIS_ROOT)/rtl/excise/*.sv))

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# floorplan
# outline derived in the run record of the first synthesis
export DIE_AREA = 0 0 1448.08 799.68
export CORE_AREA = 5.52 5.44 1442.56 794.24

# placement
export PLACE_DENSITY = 0.72

# trial outline at about 56 percent of the free area, against congestion
ifeq ($(FLOW_VARIANT),wide)
export DIE_AREA = 0 0 1588.84 799.68
export CORE_AREA = 5.52 5.44 1583.32 794.24
endif
