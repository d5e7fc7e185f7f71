# Release 1.1: the scan-shift ECO on the Release 1.0 layout. The patch
# holds every RTL, bench and constraint change and is applied to a copy, so
# the Release 1.0 sources and database stay as they are.
ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCH := eco/eco1/eco1.patch
ECO1_COPIED := rtl tb constraints design.json
ECO1_BUILD := $(ECO1)
ECO1_SDC_FUNC := $(ECO1_SRC)/constraints/func.sdc
ECO1_SDC_SHIFT := $(ECO1_SRC)/constraints/shift.sdc
ECO1_NETLIST := $(ECO1)/synth/npd.v

# hold target at the scan_en endpoints, in ps
ECO1_HOLD_TARGET = 10
ECO1_HOLD_ROUNDS = 8
# the delay stage on a scan_en branch; the HB delay cells are on the
# don't-use list of the flow
ECO1_DELAY_CELL = BUFx2_ASAP7_75t_R

ECO1_SCRIPTS := eco/eco1/common.tcl eco/eco1/gates.tcl
eco1_src_inputs := $(ECO1_PATCH) eco/eco1/relocate.py $(sort $(shell find rtl tb constraints -type f)) design.json
eco1_synth_inputs := $(NETLIST) $(FLOW_COMMON) eco/eco1/gates.tcl eco/eco1/edit_synth.tcl
eco1_place_inputs := $(BUILD)/final.odb $(BUILD)/final.spef eco/eco1/release_1.0.sha256 $(ECO1_SRC)/design.json \
  $(FLOW_COMMON) flow/corners.tcl $(ECO1_SCRIPTS) eco/eco1/place.tcl
eco1_route_inputs := $(ECO1)/eco1_place.odb $(FLOW_COMMON) $(ECO1_SCRIPTS) eco/eco1/route.tcl
eco1_finish_inputs := $(ECO1)/eco1_route.odb $(FLOW_COMMON) $(ECO1_SCRIPTS) eco/eco1/finish.tcl
eco1_place_settings := $(library_settings) ECO_CORNERS ECO1_HOLD_TARGET ECO1_HOLD_ROUNDS ECO1_DELAY_CELL FP_MACRO_HALO ROUTING_SIGNAL_LAYERS ROUTING_CLOCK_LAYERS GRT_ADJUSTMENTS
eco1_route_settings := $(library_settings) ROUTING_SIGNAL_LAYERS ROUTING_CLOCK_LAYERS DRT_END_ITERATION
eco1_finish_settings := $(library_settings) FILL_CELLS
eco1_synth_settings := $(library_settings)
eco1_src_settings :=

.PHONY: eco1 eco1-src eco1-synth eco1-report
eco1: $(ECO1)/final.gds $(ECO1)/reports/final_layout.png
eco1-src: $(ECO1_SRC)/design.json
eco1-synth: $(ECO1_NETLIST)

$(ECO1)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@$(call stamp,eco1_$*)

$(ECO1)/stamps/src.sha: $(ECO1_PATCH)
$(ECO1)/stamps/synth.sha: $(NETLIST)
$(ECO1)/stamps/place.sha: $(BUILD)/final.odb $(BUILD)/final.spef $(ECO1_SRC)/design.json
$(ECO1)/stamps/route.sha: $(ECO1)/eco1_place.odb
$(ECO1)/stamps/finish.sha: $(ECO1)/eco1_route.odb

# the patched copy
$(ECO1_SRC)/design.json: $(ECO1)/stamps/src.sha
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	patch -s -p1 -d $(ECO1_SRC) < $(ECO1_PATCH)
	$(PYTHON) eco/eco1/relocate.py $(ECO1_SRC)

# The synthesized netlist of Release 1.1 is that of Release 1.0 with the
# same edit as the layout, so that equivalence compares like with like.
$(ECO1_NETLIST): $(ECO1)/stamps/synth.sha
	@mkdir -p $(@D) $(ECO1)/logs
	$(OPENROAD) eco/eco1/edit_synth.tcl > $(ECO1)/logs/synth.log 2>&1 || { tail -n 20 $(ECO1)/logs/synth.log; exit 1; }
	@grep '^eco1:' $(ECO1)/logs/synth.log

# The ECO starts from the Release 1.0 database of the release run and from
# no other.
$(ECO1)/eco1_place.odb: $(ECO1)/stamps/place.sha
	@mkdir -p $(ECO1)/logs $(ECO1)/reports
	@cd $(BUILD) && sha256sum --quiet -c $(CURDIR)/eco/eco1/release_1.0.sha256 \
	  || { echo "eco1: $(BUILD)/final.odb is not the Release 1.0 database"; exit 1; }
	$(call eco1_session,place)
	@$(MAKE) --no-print-directory eco1-report STAGE=eco1_place

$(ECO1)/eco1_route.odb: $(ECO1)/stamps/route.sha
	$(call eco1_session,route)

$(ECO1)/final.odb: $(ECO1)/stamps/finish.sha
	$(call eco1_session,finish)
	@$(MAKE) --no-print-directory eco1-report STAGE=final

$(ECO1)/final.def $(ECO1)/final.v $(ECO1)/final.sdc $(ECO1)/final.spef: $(ECO1)/final.odb
	@test -s $@

$(ECO1)/final.gds: $(ECO1)/final.def flow/gds.py
	$(PIN_CPUS) $(KLAYOUT_PYTHON) flow/gds.py $(ECO1)/final.def $@ > $(ECO1)/logs/gds.log 2>&1 || { tail -n 20 $(ECO1)/logs/gds.log; exit 1; }
	@tail -n 1 $(ECO1)/logs/gds.log

$(ECO1)/reports/final_layout.png: $(ECO1)/final.gds flow/layout_image.py
	$(PIN_CPUS) $(KLAYOUT_PYTHON) flow/layout_image.py $< $@ > $(ECO1)/logs/layout_image.log 2>&1 || { tail -n 20 $(ECO1)/logs/layout_image.log; exit 1; }

eco1_session = @mkdir -p $(ECO1)/logs $(ECO1)/reports; \
  echo "eco1 $(1) started $$(date +%T)"; \
  start=$$SECONDS; \
  $(OPENROAD) eco/eco1/$(1).tcl > $(ECO1)/logs/$(1).log 2>&1 || { tail -n 30 $(ECO1)/logs/$(1).log; exit 1; }; \
  grep '^eco1:' $(ECO1)/logs/$(1).log | head -n 40 || true; \
  echo "eco1 $(1) finished in $$((SECONDS - start)) s" | tee $(ECO1)/reports/$(1)_runtime.txt

eco1-report:
	@rm -f $(ECO1)/reports/$(STAGE)_timing.txt
	@for mode in func shift; do \
	  STAGE=$(STAGE) MODE=$$mode TIMING_CORNERS="$(ECO_CORNERS)" $(OPENROAD) eco/eco1/report.tcl > $(ECO1)/logs/$(STAGE)_timing_$$mode.log 2>&1 \
	    || { tail -n 30 $(ECO1)/logs/$(STAGE)_timing_$$mode.log; exit 1; }; \
	done
	@awk '/^mode/ { mode = $$2 } /^corner/ { print "$(STAGE)", mode, $$0 }' $(ECO1)/reports/$(STAGE)_timing.txt

# hand-off views of Release 1.1, from the ECO's final database
ECO1_VIEW_FILES := $(addprefix $(ECO1)/views/,$(VIEWS))
eco1_view_script := eco/eco1/views.tcl $(ECO1_SCRIPTS) $(FLOW_COMMON) flow/corners.tcl

.PHONY: eco1-views
eco1-views: $(ECO1_VIEW_FILES) scripts/view_figures.py
	@for view in $(ECO1_VIEW_FILES); do \
	  test -s $$view || { echo "views: $$view is missing or empty"; exit 1; }; \
	done
	$(PYTHON) scripts/view_figures.py $(ECO1)/views --timing $(ECO1)/reports/final_timing.txt

eco1_view_session = @mkdir -p $(ECO1)/views $(ECO1)/logs; \
  log=$(ECO1)/logs/views_$(1).log; \
  echo "eco1 views $(1) started $$(date +%T)"; \
  start=$$SECONDS; \
  $(2) $(OPENROAD) eco/eco1/views.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
  if grep -n -E '\[ERROR|Error' $$log; then echo "views: errors in $$log"; exit 1; fi; \
  echo "eco1 views $(1) finished in $$((SECONDS - start)) s"

$(ECO1)/views/npd.gds: $(ECO1)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO1)/views/npd.spef: $(ECO1)/final.spef
	@mkdir -p $(@D)
	cp $< $@

$(ECO1)/views/npd.lef $(ECO1)/views/npd.v $(ECO1)/views/npd_pg.v &: $(ECO1)/final.odb $(eco1_view_script)
	$(call eco1_view_session,physical,VIEW=physical)
	@test -s $(ECO1)/views/npd.lef && test -s $(ECO1)/views/npd.v && test -s $(ECO1)/views/npd_pg.v

$(ECO1)/views/npd_%.sdc: $(ECO1)/final.odb $(ECO1_SRC)/design.json $(eco1_view_script)
	$(call eco1_view_session,sdc_$*,VIEW=sdc MODE=$* TIMING_CORNERS="$(ECO_CORNERS)")
	@test -s $@

$(ECO1)/views/npd_func_%.lib: $(ECO1)/final.odb $(ECO1)/views/npd_func.sdc $(ECO1)/views/npd.spef $(eco1_view_script)
	$(call eco1_view_session,func_$*,VIEW=liberty MODE=func LIB_CORNER=$*)
	@test -s $@

$(ECO1)/views/npd_shift_%.lib: $(ECO1)/final.odb $(ECO1)/views/npd_shift.sdc $(ECO1)/views/npd.spef $(eco1_view_script)
	$(call eco1_view_session,shift_$*,VIEW=liberty MODE=shift LIB_CORNER=$*)
	@test -s $@

# continuous integration: the patched copy's bench and its constraints on
# the edited synthesized netlist
.PHONY: eco1-function eco1-early
eco1-function: $(ECO1_SRC)/design.json
	signoff run signoff/npd_eco1.toml --only lock,design,bench -j 3 --out $(BUILD)/signoff/eco1_function

eco1-early: $(ECO1_NETLIST) $(ECO1_SRC)/design.json
	signoff run signoff/npd_eco1.toml --early $(ECO1_NETLIST) --out $(BUILD)/signoff/eco1_early

# the chain order and the ATPG cell constraints, handed over beside the views
ECO1_SCAN_VIEWS := $(ECO1)/views/npd.scandef $(ECO1)/views/npd_atpg_constraints.txt
eco1-views: $(ECO1_SCAN_VIEWS)

$(ECO1)/views/npd.scandef: $(ECO1)/final.odb scripts/write_scandef.py checks/scan_flush.py
	@mkdir -p $(@D)
	$(PIN_CPUS) $(PYTHON) scripts/write_scandef.py $< $@

$(ECO1)/views/npd_atpg_constraints.txt: $(ECO1)/final.odb scripts/atpg_constraints.py
	@mkdir -p $(@D)
	$(PIN_CPUS) $(PYTHON) scripts/atpg_constraints.py $< $@

# own checks on the ECO database. The ECO keeps the chains of Release 1.0,
# so the stitch record of that build serves.
ECO1_OWN_CHECKS := eco1-reset-x-sim eco1-scan-flush eco1-scan-capture eco1-clock-tree eco1-vt-share
.PHONY: eco1-own-checks $(ECO1_OWN_CHECKS) eco1-planted
eco1-own-checks: $(ECO1_OWN_CHECKS)

eco1-reset-x-sim: $(ECO1_SRC)/design.json
	$(PYTHON) checks/reset_x_sim.py --work $(BUILD)/checks/reset_x_eco1 $(foreach file,$(wildcard rtl/*.sv),--replace $(file) $(ECO1_SRC)/$(file))

eco1-scan-flush: $(ECO1)/final.odb $(ECO1)/views/npd.scandef
	$(PYTHON) checks/scan_flush.py $(ECO1)/final.odb --chains $(BUILD)/scan_chains.txt \
	  --scandef $(ECO1)/views/npd.scandef --idle-memories --runs 3

eco1-scan-capture: $(ECO1)/final.odb $(ECO1)/views/npd_atpg_constraints.txt
	$(PYTHON) checks/scan_capture.py $(ECO1)/final.odb $(ECO1)/views/npd_atpg_constraints.txt

eco1-clock-tree: $(ECO1)/final.odb $(ECO1)/final.spef
	tclsh checks/clock_tree.tcl $(ECO1)/final.odb -spef SS=$(ECO1)/final.spef -spef FF=$(ECO1)/final.spef -threads $(NUM_THREADS)

eco1-vt-share: $(ECO1)/final.odb
	$(PYTHON) checks/vt_share.py $(ECO1)/final.odb --timing $(ECO1)/reports/final_timing.txt

# The Release 1.1 scan checks must fail on bad inputs: the Release 1.0
# database, whose memories are selected during shift, and a SCANDEF with two
# elements of a chain swapped.
eco1-planted: $(BUILD)/final.odb $(ECO1)/views/npd.scandef
	@mkdir -p $(ECO1)/planted
	@$(PYTHON) checks/scan_flush.py $(BUILD)/final.odb --idle-memories > $(ECO1)/planted/release_1.0.log 2>&1 \
	  && { echo "eco1-planted: the Release 1.0 database passed --idle-memories"; exit 1; } || true
	@grep -q "ce_in not 0" $(ECO1)/planted/release_1.0.log \
	  || { echo "eco1-planted: no memory selection reported on Release 1.0"; tail -n 5 $(ECO1)/planted/release_1.0.log; exit 1; }
	@grep -E "^FAIL|g_weight\[0\]" $(ECO1)/planted/release_1.0.log | head -n 3
	@$(PYTHON) eco/eco1/swap_scandef.py $(ECO1)/views/npd.scandef $(ECO1)/planted/swapped.scandef
	@$(PYTHON) checks/scan_flush.py $(ECO1)/final.odb --chains $(BUILD)/scan_chains.txt --scandef $(ECO1)/planted/swapped.scandef \
	  > $(ECO1)/planted/swapped.log 2>&1 && { echo "eco1-planted: the swapped SCANDEF passed"; exit 1; } || true
	@grep -q "the SCANDEF lists" $(ECO1)/planted/swapped.log \
	  || { echo "eco1-planted: the swap was not reported"; tail -n 5 $(ECO1)/planted/swapped.log; exit 1; }
	@grep -E "the SCANDEF lists|^FAIL" $(ECO1)/planted/swapped.log | head -n 2
	@echo "PASS eco1-planted"

# sign-off of Release 1.1. Both levels record into runs/signoff.csv, one at a
# time.
ECO1_CPUS ?= $(CPUS)
.PHONY: eco1-signoff-run
eco1-signoff-run: $(ECO1_SRC)/design.json $(ECO1_NETLIST)
	@mkdir -p $(BUILD)/signoff
	$(if $(RECORD),$(PIN_CPUS) flock $(BUILD)/signoff/record.lock signoff run signoff/npd_eco1.toml --record --out $(BUILD)/signoff/eco1_record -j $(SIGNOFF_JOBS))
	$(PIN_CPUS) signoff run signoff/npd_eco1.toml --release --out $(BUILD)/signoff/npd_eco1 -j $(SIGNOFF_JOBS)

# run records of Release 1.1: the worst paths of its sign-off and the ECO
# windows
.PHONY: eco1-records
eco1-records: eco1-window-image
	$(PIN_CPUS) $(PYTHON) scripts/timing_record.py $(BUILD)/signoff/npd_eco1 > $(ECO1)/reports/timing_record.md

# The picture reads both databases as they stand and never rebuilds them. A
# missing database fails the script.
.PHONY: eco1-window-image
eco1-window-image: $(ECO1)/reports/eco1_windows.png

$(ECO1)/reports/eco1_windows.png: FORCE
	@mkdir -p $(@D) $(ECO1)/logs
	$(OPENROAD_PYTHON) eco/eco1/window_image.py $(BUILD)/final.odb $(ECO1)/final.odb $@ \
	  > $(ECO1)/logs/window_image.log 2>&1 || { tail -n 20 $(ECO1)/logs/window_image.log; exit 1; }
	@tail -n 1 $(ECO1)/logs/window_image.log
