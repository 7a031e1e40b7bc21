# process antenna check of each level's final GDS with the macros' own layout,
# which check_antennas sees only through their LEF
ANTENNA_THREADS ?= 8
export ANTENNA_THREADS
# a Python with the klayout module, for the summary and the probe layouts
PYTHON_EXE ?= $(shell command -v python3)
export PYTHON_EXE

.PHONY: antenna-gds antenna-gds-probe $(foreach l,$(LEVELS),antenna-gds-$(l))

antenna-gds: $(foreach l,$(LEVELS),antenna-gds-$(l))

# The target checks the GDS that the level's ECO stage left and does not
# rebuild it, so that it can run while the flow works on another level.
define antenna_rules
antenna-gds-$(1):
	scripts/antenna_gds.sh $(1) build/flow/$(1)/results/sky130hd/$(1)/eco/6_final.gds build/antenna/$(1)
endef
$(foreach l,$(LEVELS),$(eval $(call antenna_rules,$(l))))

# the instance pin and net of each reported gate, from the level's final database
.PHONY: $(foreach l,$(LEVELS),antenna-nets-$(l))
define antenna_nets_rules
antenna-nets-$(1):
	openroad -python -no_splash -exit scripts/antenna_gds_nets.py \
	  build/flow/$(1)/results/sky130hd/$(1)/eco/6_final.odb build/antenna/$(1)
endef
$(foreach l,$(LEVELS),$(eval $(call antenna_nets_rules,$(l))))

# the check on three probe layouts: it must fail on a met3 wire at a gate with
# no diode and with a diode joined only through met4, and pass with the diode
# joined at met1 (runs/antenna-gds-check.rst)
antenna-gds-probe:
	scripts/antenna_gds_selftest.sh build/antenna/probe
