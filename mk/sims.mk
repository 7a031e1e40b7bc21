# own simulations of the OCCs, of unknown values after reset and of scan shift
SIMS_BUILD = build/sims

.PHONY: occ-sim occ-sim-rtl occ-sim-netlist

occ-sim: occ-sim-rtl occ-sim-netlist

occ-sim-rtl:
	OCC_RTL=$(OCC_RTL) sim/occ/run.sh rtl $(SIMS_BUILD)/occ

occ-sim-netlist:
	OCC_NETLIST=$(OCC_NETLIST) sim/occ/run.sh netlist $(SIMS_BUILD)/occ

# the partitions and the top as gate-level netlists; set XPROP_TOP, XPROP_DETECT
# and XPROP_EXCISE to run on other netlists, for example the routed 6_final.v
.PHONY: xprop-sim

xprop-sim:
	XPROP_TOP=$(XPROP_TOP) XPROP_DETECT=$(XPROP_DETECT) XPROP_EXCISE=$(XPROP_EXCISE) sim/xprop/run.sh $(SIMS_BUILD)/xprop

# scan shift through all 16 chains of the top with both partitions; the
# netlists default to the stitched databases after clock tree synthesis, and
# SCAN_TOP, SCAN_DETECT and SCAN_EXCISE select others (6_final.v)
.PHONY: scan-sim

SCAN_TOP ?= $(SIMS_BUILD)/netlists/nbis_cts.v
SCAN_DETECT ?= $(SIMS_BUILD)/netlists/detect_cts.v
SCAN_EXCISE ?= $(SIMS_BUILD)/netlists/excise_cts.v

define sims_netlist_rule
$(SIMS_BUILD)/netlists/$(1)_cts.v: build/flow/$(1)/results/sky130hd/$(1)/base/4_cts.odb
	mkdir -p $$(@D)
	NETLIST_DB=$$< NETLIST_OUT=$$@ openroad -exit -no_init -threads 1 sim/scan/write_netlist.tcl > $$@.log 2>&1 || { tail -5 $$@.log; exit 1; }
endef
$(foreach l,$(LEVELS),$(eval $(call sims_netlist_rule,$(l))))

scan-sim: $(SCAN_TOP) $(SCAN_DETECT) $(SCAN_EXCISE)
	SCAN_TOP=$(SCAN_TOP) SCAN_DETECT=$(SCAN_DETECT) SCAN_EXCISE=$(SCAN_EXCISE) sim/scan/run.sh $(SIMS_BUILD)/scan

# each partition alone
.PHONY: scan-sim-detect scan-sim-excise

scan-sim-detect: $(SCAN_DETECT)
	SCAN_LEVEL=detect SCAN_DETECT=$(SCAN_DETECT) sim/scan/run.sh $(SIMS_BUILD)/scan-detect

scan-sim-excise: $(SCAN_EXCISE)
	SCAN_LEVEL=excise SCAN_EXCISE=$(SCAN_EXCISE) sim/scan/run.sh $(SIMS_BUILD)/scan-excise

# the refinement bound at four cancellers, and elaboration at every count from
# three to six, on run-time copies of the package
.PHONY: cancellers-check

cancellers-check:
	sim/cancellers/run.sh $(SIMS_BUILD)/cancellers

# the refinement latency bound of the decision port over every stream of up to
# REFINE_BOUND_DEPTH decisions and a random stream, at three and four cancellers
REFINE_BOUND_DEPTH ?= 4
REFINE_BOUND_RANDOM ?= 200000
.PHONY: refine-bound

refine-bound:
	sim/refine_bound/run.sh $(SIMS_BUILD)/refine-bound $(REFINE_BOUND_DEPTH) $(REFINE_BOUND_RANDOM)
