LEVELS = detect excise nbis
STAGES = synth floorplan place cts grt route finish eco abstract
# Each level runs at its own pinned thread count, which is part of every
# stage's hash (OPENROAD_ARGS), so that a stage repeats exactly and a chain
# started from the top does not redo the partitions at another count.
THREADS_detect = 6
THREADS_excise = 8
THREADS_nbis = 12

# the stage whose database gives the partitions' views to the top
export NBIS_ABSTRACT_FROM ?= eco

export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all platform ci ci-bench ci-early ci-place $(LEVELS) \
  $(foreach l,$(LEVELS),$(foreach s,$(STAGES) report image check,$(l)-$(s)))

all: $(LEVELS)

platform:
	scripts/make_platform.sh build/platform

# stages
# Every stage target runs scripts/flow_stage.sh, which compares the hash of the
# stage's inputs with its stamp and runs ORFS only when they differ.
define level_rules
$(1): $(1)-eco
$(1)-synth: platform
	scripts/flow_stage.sh $(1) synth $$(THREADS_$(1))
$(1)-floorplan: $(1)-synth
	scripts/flow_stage.sh $(1) floorplan $$(THREADS_$(1))
$(1)-place: $(1)-floorplan
	scripts/flow_stage.sh $(1) place $$(THREADS_$(1))
$(1)-cts: $(1)-place
	scripts/flow_stage.sh $(1) cts $$(THREADS_$(1))
$(1)-grt: $(1)-cts
	scripts/flow_stage.sh $(1) grt $$(THREADS_$(1))
$(1)-route: $(1)-grt
	scripts/flow_stage.sh $(1) route $$(THREADS_$(1))
$(1)-finish: $(1)-route
	scripts/flow_stage.sh $(1) finish $$(THREADS_$(1))
$(1)-eco: $(1)-finish
	scripts/flow_stage.sh $(1) eco $$(THREADS_$(1))
$(1)-abstract: $(1)-$(NBIS_ABSTRACT_FROM)
	scripts/flow_stage.sh $(1) abstract $$(THREADS_$(1))
$(1)-report: $(1)-place
	scripts/flow_report.sh $(1) $$(THREADS_$(1))
$(1)-image: $(1)-place
	scripts/flow_image.sh $(1)
$(1)-check: $(1)-place
	scripts/flow_check.sh $(1)
endef
$(foreach l,$(LEVELS),$(eval $(call level_rules,$(l))))

# the top places against the partitions' abstracts
nbis-synth: detect-abstract excise-abstract

# continuous integration: the main partition through placement, then its
# floorplan, scan and constraint checks
ci-place: platform
	scripts/flow_stage.sh excise synth 8 ci
	scripts/flow_stage.sh excise floorplan 8 ci
	scripts/flow_stage.sh excise place 8 ci
	scripts/flow_check.sh excise build/flow/excise/results/sky130hd/excise/ci/3_place.odb

# the testbench, its design checks and its mutants
ci-bench: platform
	signoff run signoff/nbis.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/bench

# constraints and taps of every level before routing: excise on the database
# that ci-place made, detect and the top on their synthesized netlists
NBIS_CI_NETLIST = build/flow/nbis/results/sky130hd/nbis/ci/1_2_yosys.v
ci-early: ci-place platform
	scripts/flow_stage.sh detect synth 8
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/nbis/config.mk \
	  FLOW_VARIANT=ci NUM_CORES=8 $(CURDIR)/$(NBIS_CI_NETLIST)
	signoff run signoff/excise.toml -j 8 --out build/ci/early-excise \
	  --early build/flow/excise/results/sky130hd/excise/ci/3_place.odb
	signoff run signoff/detect.toml -j 8 --out build/ci/early-detect \
	  --early build/flow/detect/results/sky130hd/detect/base/1_2_yosys.v
	signoff run signoff/nbis.toml -D partitions=rtl -j 8 --out build/ci/early-nbis \
	  --early $(NBIS_CI_NETLIST)

ci: ci-bench ci-place ci-early cancellers-check refine-bound antenna-gds-probe

# own simulations and timing scripts
-include $(wildcard mk/*.mk)
