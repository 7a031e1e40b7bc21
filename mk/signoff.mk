# full rebuild and sign-off of every level, then the project's own checks
SIGNOFF_JOBS ?= 8
FINAL = build/flow/$(1)/results/sky130hd/$(1)/eco/6_final

.PHONY: signoff signoff-detect signoff-excise signoff-nbis own-checks own-sta own-sims own-occ-gate own-antenna views

# Run with -k (make -k signoff): a check that misses then still lets the
# others run, and make exits non-zero at the end.
signoff: signoff-detect signoff-excise signoff-nbis own-checks

signoff-detect: detect-eco
	signoff run signoff/detect.toml -j $(SIGNOFF_JOBS) --out build/signoff/detect

signoff-excise: excise-eco
	signoff run signoff/excise.toml -j $(SIGNOFF_JOBS) --out build/signoff/excise

signoff-nbis: nbis-eco detect-abstract excise-abstract
	signoff run signoff/nbis.toml -j $(SIGNOFF_JOBS) --out build/signoff/nbis

own-checks: own-sta own-sims own-occ-gate own-antenna

# flat timing, the clock report and the design figures, each run even when
# one before it misses (the clock report exits 3 on a miss)
own-sta: nbis-eco detect-abstract excise-abstract
	$(MAKE) --no-print-directory -k flat-timing clock-report design-figures STA_STAGE=6_final

own-sims: nbis-eco detect-abstract excise-abstract
	$(MAKE) --no-print-directory occ-sim xprop-sim \
	  XPROP_TOP=$(call FINAL,nbis).v XPROP_DETECT=$(call FINAL,detect).v XPROP_EXCISE=$(call FINAL,excise).v
	$(MAKE) --no-print-directory scan-sim \
	  SCAN_TOP=$(call FINAL,nbis).v SCAN_DETECT=$(call FINAL,detect).v SCAN_EXCISE=$(call FINAL,excise).v

# antennas on each level's merged GDS, with the macros' own layout
own-antenna: nbis-eco detect-abstract excise-abstract
	$(MAKE) --no-print-directory -k antenna-gds-probe antenna-gds-detect antenna-gds-excise antenna-gds-nbis

# the gate-level OCC run reads the sign-off extraction of the top
own-occ-gate: signoff-nbis
	$(MAKE) --no-print-directory occ-sim-gate OCC_GATE_SIGNOFF=build/signoff/nbis

# hand-off views of each level: GDS, LEF, Liberty per corner, netlist, SPEF and
# the SDC of every mode
VIEWS = build/views

views: nbis-eco detect-abstract excise-abstract
	scripts/hand_off_views.sh $(VIEWS) $(LEVELS)
	sta/model_check.py $(VIEWS) build/platform/sram $(VIEWS)/model_check
