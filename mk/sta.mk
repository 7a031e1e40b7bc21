# flat timing over all levels
# STA_STAGE is the flow database that the flat sessions read (3_place, 4_cts,
# 5_route or 6_final), and the size figures come from each level's latest one.
STA_STAGE ?= 6_final
# the flow variant of the databases: eco after the repair on the routed ones
export STA_VARIANT ?= eco
STA_FIGURES_STAGE ?= latest
STA_THREADS ?= 4
export STA_ALLOW_VIOLATIONS ?= 0

.PHONY: flat-timing clock-report design-figures

flat-timing: platform
	sta/flat_timing.sh $(STA_STAGE) $(STA_THREADS)

clock-report: platform
	sta/clock_report.sh $(STA_STAGE) $(STA_THREADS)

design-figures:
	sta/design_figures.sh $(STA_FIGURES_STAGE) $(STA_THREADS)
