# Release 3.0: the Release 2.1 function at 1.2 GHz (833 ps at SS), a new
# implementation on the Release 2.1 footprint. Its sources are the Release
# 2.1 patched copy with one more patch of RTL and constraints (r3/r3.patch),
# applied to a copy in build/r3/src, so that every released source stays as
# it is. Every target runs the flow in a make of its own with BUILD=build/r3.
R3 := build/r3
R3_SRC := $(R3)/src
R3_PATCH := r3/r3.patch
R3_NETLIST := $(R3)/synth/npd.v
R3_SDC_FUNC := $(R3_SRC)/constraints/func.sdc
R3_SDC_SHIFT := $(R3_SRC)/constraints/shift.sdc
# the sub-make expands this, once r3-src has written the copy
R3_CONSTRAINTS = $$(sort $$(wildcard $(R3_SRC)/constraints/*.sdc $(R3_SRC)/constraints/*/*.sdc))
# the func period that synthesis maps for, in ps
R3_PERIOD_PS = 833
# The memories stay on taps two levels above the leaves but join the
# balance, this many ps ahead of the registers, so that the skew limit
# holds over every sink and their 50 ps of input hold takes few buffers.
R3_MACRO_LEAD = 45
# The balance times the tree on global routes and reaches its goal within
# the tolerance, in ps, with delay buffers of three flavors (their delays at
# SS, in ps, fastest first).
R3_BALANCE = CTS_BALANCE_ROUTED=1 CTS_DELAY_FLAVORS='SL 20 L 24 R 30' CTS_DELAY_TOLERANCE=3 CTS_BALANCE_PASSES=6 CTS_HOLD_REPAIR=0 GRT_HOLD_REPAIR=0
# Hold is repaired once, in the route repair, on the extraction of the
# detailed route, where the kit's delay cells in LVT may be used.
R3_HOLD_FREE = HB*_ASAP7_75t_L
# spare flops further than this from a free leaf, in um, get leaves of their own,
# driven from this many levels above the free leaves
R3_SPARE_REACH = 30
R3_SPARE_LEVELS = 2
# The setup ECO after the recovery (flow/setup_eco.tcl) swaps cells one
# flavor faster on every path under this margin at SS, in ps, but no cell
# whose hold slack at FF is under the guard, and fails if hold at FF falls
# under the floor.
R3_ECO_SETUP_MARGIN = 8
R3_ECO_HOLD_GUARD = 30
R3_ECO_HOLD_FLOOR = 5

# The flow of Release 2.0 (chains in tree order, scan_en repaired in mode
# shift, FF libraries first, spares) with the settings of Release 3.0.
R3_SETTINGS = BUILD=$(R3) NETLIST=$(R3_NETLIST) \
  SDC_FUNC=$(R3_SDC_FUNC) SDC_SHIFT=$(R3_SDC_SHIFT) \
  CONSTRAINTS='$(R3_CONSTRAINTS)' SHIFT_GATE_CASE=0 LIB_FIRST_CORNER=FF \
  CTS_SCAN_RESTITCH=1 CTS_SHIFT_REPAIR=1 CTS_MACRO_LEVELS=$(R2_MACRO_LEVELS) CTS_MACRO_UNBALANCED=0 CTS_MACRO_LEAD=$(R3_MACRO_LEAD) CTS_LEAF_SIZES='$(R2_LEAF_SIZES)' \
  $(R3_BALANCE) \
  SPARE_PITCH=$(R2_SPARE_PITCH) CTS_SPARE_REACH=$(R3_SPARE_REACH) CTS_SPARE_LEVELS=$(R3_SPARE_LEVELS) \
  CTS_HOLD_MARGIN=$(R2_CTS_HOLD_MARGIN) GRT_HOLD_MARGIN=$(R2_GRT_HOLD_MARGIN) ECO_HOLD_MARGIN=$(R2_ECO_HOLD_MARGIN) ECO_HOLD_FREE='$(R3_HOLD_FREE)' \
  VT_RETIME_SUMMARY=1 REPORT_CORNER_SESSIONS=1 \
  VT_SETUP_ECO=1 VT_ECO_SETUP_MARGIN=$(R3_ECO_SETUP_MARGIN) VT_ECO_HOLD_GUARD=$(R3_ECO_HOLD_GUARD) VT_ECO_HOLD_FLOOR=$(R3_ECO_HOLD_FLOOR) \
  RECORDS_RUN=build/signoff/npd_r3 RECORDS_DATABASE=$(R3)/final.odb RECORDS_REGISTERS=$(R3)/synth/registers.txt \
  VT_RECORD_CONFIG=signoff/npd_r3.toml VT_RECORD_REPORT=build/signoff/npd_r3/report.json

R3_MAKE = $(MAKE) --no-print-directory $(R3_SETTINGS)

# the patched copy, made from the Release 2.1 copy
r3_src_inputs := $(R3_PATCH) eco/eco2/relocate.py $(ECO2_SRC)/design.json
r3_src_settings :=
r3_synth_inputs = $(sort $(wildcard $(R3_SRC)/rtl/*.sv flow/synth/*))
r3_synth_settings := LANES R3_PERIOD_PS

$(R3)/stamps/r3_%.sha: FORCE
	@mkdir -p $(@D)
	@$(call stamp,r3_$*)

# The copy is made at the top level alone: in a sub-make with BUILD=build/r3
# the Release 2.1 copy would be looked for under build/r3.
ifeq ($(BUILD),build)
$(R3)/stamps/r3_src.sha: $(ECO2_SRC)/design.json
$(R3_SRC)/design.json: $(R3)/stamps/r3_src.sha
	rm -rf $(R3_SRC)
	mkdir -p $(R3_SRC)
	cp -r $(ECO2_SRC)/. $(R3_SRC)/
	patch -s -p1 -d $(R3_SRC) < $(R3_PATCH)
	$(PYTHON) eco/eco2/relocate.py $(ECO2_SRC) $(R3_SRC)
endif

$(R3_SDC_FUNC) $(R3_SDC_SHIFT): $(R3_SRC)/design.json
	@test -s $@

$(R3)/stamps/r3_synth.sha: $(R3_SRC)/design.json
$(R3_NETLIST): $(R3)/stamps/r3_synth.sha
	SYNTH_ROOT=$(R3)/synth SYNTH_FILES="$(wildcard $(R3_SRC)/rtl/*.sv)" LANES=$(LANES) NUM_THREADS=$(NUM_THREADS) \
	  SYNTH_PERIOD_PS=$(R3_PERIOD_PS) SYNTH_SDC=$(R3_SDC_FUNC) $(PIN_CPUS) bash flow/synth/run.sh
	@test -s $@

.PHONY: r3-src r3-synth r3-place r3-cts r3-final r3-views r3-own-checks r3-planted r3-records r3-function r3-early \
  r3-floorplan-check r3-signoff-run r3-trial
r3-src: $(R3_SRC)/design.json

r3-synth: r3-src
	$(R3_MAKE) $(R3_NETLIST)

r3-place: r3-src
	$(R3_MAKE) detail_place

r3-cts: r3-src
	$(R3_MAKE) $(R3)/cts.odb

r3-final: r3-src
	$(R3_MAKE) final

r3-views: r3-final
	$(R3_MAKE) views r2-scan-views

r3-own-checks: r3-final
	$(R3_MAKE) -k r3-checks

# the planted checks of Release 2.0 on the Release 3.0 build: spare groups
# with a group removed, an input left open or a flop clock cut
r3-planted: r3-final
	$(R3_MAKE) r2-planted-checks

r3-records: r3-final
	$(R3_MAKE) vt-record records r2-scan-en-tree

r3-function: r3-src
	signoff run signoff/npd_r3.toml --only lock,design,bench -j 3 --out build/signoff/r3_function

r3-early: r3-place
	signoff run signoff/npd_r3.toml --early $(R3)/detail_place.odb --out build/signoff/r3_early

r3-floorplan-check: r3-place
	$(R3_MAKE) check-floorplan

r3-signoff-run: r3-views
	@mkdir -p build/signoff
	$(if $(RECORD),$(PIN_CPUS) flock build/signoff/record.lock signoff run signoff/npd_r3.toml --record --out build/signoff/r3_record -j $(SIGNOFF_JOBS))
	$(PIN_CPUS) signoff run signoff/npd_r3.toml --release --out build/signoff/npd_r3 -j $(SIGNOFF_JOBS)

# the flow's final corner report against the sign-off figures
.PHONY: r3-timing-agreement
r3-timing-agreement:
	@mkdir -p $(R3)/reports
	$(PYTHON) r3/timing_agreement.py build/signoff/npd_r3/report.json $(R3)/reports/final_timing.txt \
	  | tee $(R3)/reports/timing_agreement.md

# one stage of the flow and those before it, while working
r3-stage-%: r3-src
	$(R3_MAKE) $*

# Below, BUILD is build/r3.
R3_CHECKS := r3-reset-x-sim r2-scan-flush r2-scan-capture clock-tree vt-share r2-hold-cells r2-spare-cells
.PHONY: r3-checks r3-reset-x-sim
r3-checks: $(R3_CHECKS)

r3-reset-x-sim:
	$(PYTHON) checks/reset_x_sim.py --work $(BUILD)/checks/reset_x_r3 $(foreach file,$(wildcard rtl/*.sv),--replace $(file) $(R3_SRC)/$(file))

# Trial placements: the routed slack and the RVT share projected from the
# placed timing, with the growth that Release 2.0 showed from its detailed
# placement to its LVT closure point.
R3_TRIAL := $(R3)/trial
R2_TRIAL := $(R2)/trial
trial_env = mkdir -p $(3); LIB_CORNER=SS BUILD=$(1) STAGE=$(2) TRIAL_OUT=$(3) SDC_FUNC=$(4)/func.sdc SDC_SHIFT=$(4)/shift.sdc TRIAL_SPEF=$(5)

$(R2_TRIAL)/placed/endpoints.txt: $(R2)/detail_place.odb r3/trial_report.tcl
	$(call trial_env,$(R2),detail_place,$(@D),$(R2_SRC)/constraints,) $(OPENROAD) r3/trial_report.tcl > $(@D).log 2>&1 || { tail -n 20 $(@D).log; exit 1; }

$(R2_TRIAL)/routed/endpoints.txt: $(R2)/route_repair.odb $(R2)/route_repair_after.spef r3/trial_report.tcl
	$(call trial_env,$(R2),route_repair,$(@D),$(R2_SRC)/constraints,$(R2)/route_repair_after.spef) $(OPENROAD) r3/trial_report.tcl > $(@D).log 2>&1 || { tail -n 20 $(@D).log; exit 1; }

$(R3_TRIAL)/placed/endpoints.txt: $(R3)/detail_place.odb r3/trial_report.tcl
	$(call trial_env,$(R3),detail_place,$(@D),$(R3_SRC)/constraints,) $(OPENROAD) r3/trial_report.tcl > $(@D).log 2>&1 || { tail -n 20 $(@D).log; exit 1; }

# Release 2.0 is read, never made, here: make r2-final first.
r3-trial: r3-place
	$(R3_MAKE) r3-trial-report

.PHONY: r3-trial-report
r3-trial-report: $(R3_TRIAL)/placed/endpoints.txt $(R2_TRIAL)/placed/endpoints.txt $(R2_TRIAL)/routed/endpoints.txt r3/trial_projection.py
	$(PYTHON) r3/trial_projection.py $(R3_TRIAL)/placed $(R2_TRIAL)/placed $(R2_TRIAL)/routed | tee $(R3)/reports/trial_projection.txt

# Finding H1: the growth from a stage's logic to its routed delay by unit,
# and the offset between gated and free-running clock branches, measured on
# the Release 2.0 database (make r2-final first).
R3_GROWTH := $(R3)/growth
growth_session = LIB_CORNER=SS GROWTH_SDC=$(R2_SRC)/constraints/func.sdc $(1) $(OPENROAD) r3/growth.tcl > $(R3_GROWTH)/$(2).log 2>&1 \
  || { tail -n 5 $(R3_GROWTH)/$(2).log; exit 1; }

.PHONY: r3-growth
r3-growth: r3-src
	@mkdir -p $(R3_GROWTH) $(R3)/reports
	$(call growth_session,GROWTH_NETLIST=$(R2)/synth/npd.v GROWTH_OUT=$(R3_GROWTH)/netlist.tsv,netlist)
	$(call growth_session,GROWTH_DATABASE=$(R2)/route_repair.odb GROWTH_SPEF=$(R2)/route_repair_after.spef GROWTH_OUT=$(R3_GROWTH)/routed.tsv,routed)
	$(call growth_session,GROWTH_DATABASE=$(R2)/final.odb GROWTH_SPEF=$(R2)/final.spef GROWTH_OUT=$(R3_GROWTH)/final.tsv,final)
	$(PYTHON) r3/growth.py $(R3_GROWTH)/netlist.tsv $(R3_GROWTH)/routed.tsv $(R3_GROWTH)/final.tsv > $(R3)/reports/growth.txt
	LIB_CORNER=SS OFFSET_DATABASE=$(R2)/route_repair.odb OFFSET_SPEF=$(R2)/route_repair_after.spef \
	  OFFSET_SDC=$(R2_SRC)/constraints/func.sdc OFFSET_OUT=$(R3_GROWTH)/offset $(OPENROAD) r3/clock_offset.tcl \
	  > $(R3_GROWTH)/offset.log 2>&1 || { tail -n 5 $(R3_GROWTH)/offset.log; exit 1; }
	@head -n 12 $(R3)/reports/growth.txt

# Sign-off of Release 3.0 in make signoff, on CPUs of its own (R3_CPUS),
# beside the chains of Releases 1.0 and 2.0. Its frozen check reads the
# Release 2.0 database, which signoff-releases-2 marks as done.
R3_CPUS ?= $(CPUS)
R2_FINAL_DONE := build/signoff/r2_final.done
R2_FINAL_WAIT = 7200

.PHONY: signoff-release-3.0 r3-wait-for-r2
signoff-release-3.0:
	@status=0; \
	$(MAKE) --no-print-directory r3-final CPUS=$(R3_CPUS) || exit 1; \
	$(MAKE) --no-print-directory r3-views CPUS=$(R3_CPUS) || status=1; \
	$(MAKE) --no-print-directory r3-wait-for-r2 || exit 1; \
	$(MAKE) --no-print-directory r3-signoff-run CPUS=$(R3_CPUS) || status=1; \
	$(MAKE) --no-print-directory r3-timing-agreement || status=1; \
	$(MAKE) --no-print-directory r3-own-checks CPUS=$(R3_CPUS) || status=1; \
	$(MAKE) --no-print-directory r3-planted CPUS=$(R3_CPUS) || status=1; \
	$(MAKE) --no-print-directory r3-records CPUS=$(R3_CPUS) || status=1; \
	exit $$status

r3-wait-for-r2:
	@waited=0; \
	until test -f $(R2_FINAL_DONE); do \
	  test $$waited -lt $(R2_FINAL_WAIT) || { echo "r3: no Release 2.0 database after $$waited s"; exit 1; }; \
	  sleep 30; waited=$$((waited + 30)); \
	done

# CI: the 3.0 bench, the flow through detailed placement with the early
# sign-off and the floorplan and scan check, the bench equality and the
# mutants of the new lines
.PHONY: ci-r3
ci-r3: r3-function r3-early r3-floorplan-check r3-bench-equal r3-mutants r3-bench28 r3-cases-check

# The setup ECO's hold check on a planted input: the recovered database
# with a planted record of FF hold before the swaps of 20 ps and a floor of
# 10 ps, so that its 8.7 ps reads as a fall below the floor and the verify
# session must stop with FLW-0121.
R3_ECO_PLANTED := $(R3)/eco_planted
.PHONY: r3-eco-planted eco-planted-sessions
r3-eco-planted: r3-final
	rm -rf $(R3_ECO_PLANTED)
	mkdir -p $(R3_ECO_PLANTED)/logs $(R3_ECO_PLANTED)/reports $(R3_ECO_PLANTED)/setup_eco
	cp $(R3)/vt_recover.odb $(R3)/route_repair_after.spef $(R3_ECO_PLANTED)/
	$(R3_MAKE) BUILD=$(R3_ECO_PLANTED) eco-planted-sessions

eco-planted-sessions:
	echo 20.0 > $(BUILD)/setup_eco/hold_before.txt
	! SETUP_ECO_PHASE=verify VT_ECO_HOLD_FLOOR=10 $(OPENROAD) flow/setup_eco.tcl > $(BUILD)/logs/verify.log 2>&1
	grep -h "FLW-0121" $(BUILD)/logs/verify.log
