LEVELS = detect excise nbis
STAGES = synth floorplan place abstract
THREADS ?= 4

export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all platform ci ci-place check-floorplan $(LEVELS) \
  $(foreach l,$(LEVELS),$(foreach s,$(STAGES) report image check,$(l)-$(s)))

all: $(LEVELS)

platform:
	scripts/make_platform.sh build/platform

# stages
# Every stage target runs scripts/flow_stage.sh, which compares the hash of the
# stage's inputs with its stamp and runs ORFS only when they differ.
define level_rules
$(1): $(1)-place
$(1)-synth: platform
	scripts/flow_stage.sh $(1) synth $$(THREADS)
$(1)-floorplan: $(1)-synth
	scripts/flow_stage.sh $(1) floorplan $$(THREADS)
$(1)-place: $(1)-floorplan
	scripts/flow_stage.sh $(1) place $$(THREADS)
$(1)-abstract: $(1)-place
	scripts/flow_stage.sh $(1) abstract $$(THREADS)
$(1)-report: $(1)-place
	scripts/flow_report.sh $(1) $$(THREADS)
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

ci: ci-place
