# Release 2.1: the decision enable, a metal-only ECO on the Release 2.0
# layout. The patch is applied to a copy of the Release 1.1 patched copy, so
# the released sources stay as they are.
ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCH := eco/eco2/eco2.patch
ECO2_NETLIST := $(ECO2)/synth/npd.v
ECO2_SDC_FUNC := $(ECO2_SRC)/constraints/func.sdc
ECO2_SDC_SHIFT := $(ECO2_SRC)/constraints/shift.sdc
ECO2_START := $(R2)/final.odb
ECO2_SPEF := $(R2)/final.spef

# Every change stays on M2 to M5, below the clock tree's layers and the
# power grid.
ECO2_SIGNAL_LAYERS = M2-M5
# the flop comes from a group within this distance of the address decode
ECO2_FLOP_REACH = 40
# hold target of the new paths at FF before routing, in ps
ECO2_HOLD_TARGET = 10
ECO2_HOLD_ROUNDS = 4
# An x1 spare reaches the 320 ps slew limit at SS at about 110 um of wire.
ECO2_X1_REACH = 90

ECO2_SCRIPTS := eco/eco2/common.tcl eco/eco2/gates.tcl eco/eco2/scan.tcl
eco2_edit_inputs := $(ECO2_START) $(ECO2_SPEF) $(ECO2_SRC)/design.json $(ECO2_SDC_FUNC) $(ECO2_SDC_SHIFT) \
  $(FLOW_COMMON) $(ECO2_SCRIPTS) eco/eco2/edit.tcl
eco2_route_inputs := $(ECO2)/eco2_edit.odb $(FLOW_COMMON) $(ECO2_SCRIPTS) eco/eco2/route.tcl
eco2_finish_inputs := $(ECO2)/eco2_route.odb $(FLOW_COMMON) $(ECO2_SCRIPTS) eco/eco2/finish.tcl
eco2_synth_inputs := $(R2_NETLIST) $(ECO2)/eco2_cells.txt $(FLOW_COMMON) eco/eco2/gates.tcl eco/eco2/edit_synth.tcl
eco2_edit_settings := $(library_settings) ECO2_SIGNAL_LAYERS ECO2_FLOP_REACH ECO2_HOLD_TARGET ECO2_HOLD_ROUNDS ECO2_X1_REACH \
  ROUTING_CLOCK_LAYERS GRT_ADJUSTMENTS
eco2_route_settings := $(library_settings) ROUTING_SIGNAL_LAYERS ROUTING_CLOCK_LAYERS DRT_END_ITERATION
eco2_finish_settings := $(library_settings)
eco2_synth_settings := $(library_settings)

# the sessions of the ECO read the Release 2.1 constraints
ECO2_ENV = ECO2_BUILD=$(ECO2) ECO2_START=$(ECO2_START) ECO2_SPEF=$(ECO2_SPEF) \
  ECO2_SDC_FUNC=$(ECO2_SDC_FUNC) ECO2_SDC_SHIFT=$(ECO2_SDC_SHIFT) SDC_FUNC=$(ECO2_SDC_FUNC) SDC_SHIFT=$(ECO2_SDC_SHIFT) \
  SHIFT_GATE_CASE=0

.PHONY: eco2 eco2-src eco2-synth
eco2: $(ECO2)/final.gds $(ECO2)/reports/final_layout.png
eco2-src: $(ECO2_SRC)/design.json
eco2-synth: $(ECO2_NETLIST)

$(ECO2)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@$(call stamp,eco2_$*)

# The Release 2.0 database is read, never made, here: a prerequisite would
# meet the flow's stage rule. signoff-release-2.1 builds it first.
$(ECO2)/stamps/edit.sha: $(ECO2_SRC)/design.json
$(ECO2)/stamps/route.sha: $(ECO2)/eco2_edit.odb
$(ECO2)/stamps/finish.sha: $(ECO2)/eco2_route.odb
$(ECO2)/stamps/synth.sha: $(ECO2)/eco2_edit.odb

# the patched copy, made from the Release 1.1 copy
eco2_src_inputs := $(ECO2_PATCH) eco/eco2/relocate.py $(ECO1_SRC)/design.json
eco2_src_settings :=
$(ECO2)/stamps/src.sha: $(ECO1_SRC)/design.json

$(ECO2_SRC)/design.json: $(ECO2)/stamps/src.sha
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(ECO1_SRC)/. $(ECO2_SRC)/
	patch -s -p1 -d $(ECO2_SRC) < $(ECO2_PATCH)
	$(PYTHON) eco/eco2/relocate.py $(ECO1_SRC) $(ECO2_SRC)

$(ECO2_SDC_FUNC) $(ECO2_SDC_SHIFT): $(ECO2_SRC)/design.json
	@test -s $@

eco2_session = @mkdir -p $(ECO2)/logs $(ECO2)/reports; \
  echo "eco2 $(1) started $$(date +%T)"; \
  start=$$SECONDS; \
  $(ECO2_ENV) $(2) $(OPENROAD) eco/eco2/$(1).tcl > $(ECO2)/logs/$(1).log 2>&1 || { tail -n 30 $(ECO2)/logs/$(1).log; exit 1; }; \
  grep '^eco2:' $(ECO2)/logs/$(1).log | head -n 60 || true; \
  echo "eco2 $(1) finished in $$((SECONDS - start)) s" | tee $(ECO2)/reports/$(1)_runtime.txt

# The edit times the new paths at FF alone, as sign-off does.
$(ECO2)/eco2_edit.odb $(ECO2)/eco2_cells.txt $(ECO2)/enable_flop.txt &: $(ECO2)/stamps/edit.sha
	$(call eco2_session,edit,LIB_CORNER=FF)

$(ECO2)/eco2_route.odb: $(ECO2)/stamps/route.sha
	$(call eco2_session,route)

$(ECO2)/final.odb: $(ECO2)/stamps/finish.sha
	$(call eco2_session,finish)
	@$(MAKE) --no-print-directory eco2-report STAGE=final

$(ECO2)/final.def $(ECO2)/final.v $(ECO2)/final.sdc $(ECO2)/final.spef $(ECO2)/scan_chains.txt: $(ECO2)/final.odb
	@test -s $@

$(ECO2)/final.gds: $(ECO2)/final.def flow/gds.py
	$(PIN_CPUS) $(KLAYOUT_PYTHON) flow/gds.py $(ECO2)/final.def $@ > $(ECO2)/logs/gds.log 2>&1 || { tail -n 20 $(ECO2)/logs/gds.log; exit 1; }
	@tail -n 1 $(ECO2)/logs/gds.log

$(ECO2)/reports/final_layout.png: $(ECO2)/final.gds flow/layout_image.py
	$(PIN_CPUS) $(KLAYOUT_PYTHON) flow/layout_image.py $< $@ > $(ECO2)/logs/layout_image.log 2>&1 || { tail -n 20 $(ECO2)/logs/layout_image.log; exit 1; }

# The synthesized netlist of Release 2.1 is that of Release 2.0 with the
# same edit as the layout, so that equivalence compares like with like.
$(ECO2_NETLIST): $(ECO2)/stamps/synth.sha
	@mkdir -p $(@D) $(ECO2)/logs
	ECO2_SYNTH_INPUT=$(R2_NETLIST) ECO2_CELLS=$(ECO2)/eco2_cells.txt ECO2_NETLIST=$@ \
	  $(OPENROAD) eco/eco2/edit_synth.tcl > $(ECO2)/logs/synth.log 2>&1 || { tail -n 20 $(ECO2)/logs/synth.log; exit 1; }
	@grep '^eco2:' $(ECO2)/logs/synth.log

# timing of a stage, one mode and one corner a session, as sign-off reads
# it, the six sessions side by side
ECO2_REPORT_CORNERS = SS TT FF
.PHONY: eco2-report
eco2-report:
	@mkdir -p $(ECO2)/reports $(ECO2)/logs
	@rm -f $(ECO2)/reports/$(STAGE)_timing.txt
	@pids=""; \
	for mode in func shift; do \
	  for corner in $(ECO2_REPORT_CORNERS); do \
	    $(ECO2_ENV) ECO2_ODB=$(ECO2)/$(STAGE).odb ECO2_SPEF=$(ECO2)/$(STAGE).spef MODE=$$mode CORNER=$$corner \
	      ECO2_TIMING_REPORT=$(ECO2)/reports/$(STAGE)_timing_$${mode}_$$corner.txt \
	      $(OPENROAD) eco/eco2/report.tcl > $(ECO2)/logs/$(STAGE)_timing_$${mode}_$$corner.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then tail -n 5 $(ECO2)/logs/$(STAGE)_timing_*.log; exit 1; fi
	@$(PYTHON) eco/eco2/timing_summary.py $(ECO2)/reports/$(STAGE)_timing $(ECO2_REPORT_CORNERS) > $(ECO2)/reports/$(STAGE)_timing.txt
	@cat $(ECO2)/reports/$(STAGE)_timing.txt

# The ECO's timing sessions against sign-off, on the Release 2.0 database
# and its sign-off run
.PHONY: eco2-timing-agreement
eco2-timing-agreement:
	@test -s $(R2)/final.odb && test -s $(R2)/final.spef || { echo "eco2-timing-agreement: no Release 2.0 database"; exit 1; }
	@mkdir -p $(ECO2)/agreement
	@for mode in func shift; do \
	  for corner in SS FF; do \
	    ECO2_SDC_FUNC=$(R2_SRC)/constraints/func.sdc ECO2_SDC_SHIFT=$(R2_SRC)/constraints/shift.sdc \
	      ECO2_ODB=$(R2)/final.odb ECO2_SPEF=$(R2)/final.spef MODE=$$mode CORNER=$$corner \
	      ECO2_TIMING_REPORT=$(ECO2)/agreement/$${mode}_$$corner.txt \
	      $(OPENROAD) eco/eco2/report.tcl > $(ECO2)/agreement/$${mode}_$$corner.log 2>&1 \
	      || { tail -n 30 $(ECO2)/agreement/$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	$(PYTHON) eco/eco2/timing_agreement.py build/signoff/npd_r2/report.json $(ECO2)/agreement

# hand-off views of Release 2.1, from the ECO's final database
ECO2_VIEW_FILES := $(addprefix $(ECO2)/views/,$(VIEWS))
eco2_view_script := eco/eco2/views.tcl $(ECO2_SCRIPTS) $(FLOW_COMMON) flow/corners.tcl

.PHONY: eco2-views
eco2-views: $(ECO2_VIEW_FILES) scripts/view_figures.py
	@for view in $(ECO2_VIEW_FILES); do \
	  test -s $$view || { echo "views: $$view is missing or empty"; exit 1; }; \
	done
	$(PYTHON) scripts/view_figures.py $(ECO2)/views

eco2_view_session = @mkdir -p $(ECO2)/views $(ECO2)/logs; \
  log=$(ECO2)/logs/views_$(1).log; \
  echo "eco2 views $(1) started $$(date +%T)"; \
  start=$$SECONDS; \
  $(ECO2_ENV) $(2) $(OPENROAD) eco/eco2/views.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
  if grep -n -E '\[ERROR|Error' $$log; then echo "views: errors in $$log"; exit 1; fi; \
  echo "eco2 views $(1) finished in $$((SECONDS - start)) s"

$(ECO2)/views/npd.gds: $(ECO2)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO2)/views/npd.spef: $(ECO2)/final.spef
	@mkdir -p $(@D)
	cp $< $@

$(ECO2)/views/npd.lef $(ECO2)/views/npd.v $(ECO2)/views/npd_pg.v &: $(ECO2)/final.odb $(eco2_view_script)
	$(call eco2_view_session,physical,VIEW=physical)
	@test -s $(ECO2)/views/npd.lef && test -s $(ECO2)/views/npd.v && test -s $(ECO2)/views/npd_pg.v

$(ECO2)/views/npd_%.sdc: $(ECO2)/final.odb $(ECO2_SRC)/design.json $(eco2_view_script)
	$(call eco2_view_session,sdc_$*,VIEW=sdc MODE=$* TIMING_CORNERS="$(ECO_CORNERS)" LIB_FIRST_CORNER=FF)
	@test -s $@

$(ECO2)/views/npd_func_%.lib: $(ECO2)/final.odb $(ECO2)/views/npd_func.sdc $(ECO2)/views/npd.spef $(eco2_view_script)
	$(call eco2_view_session,func_$*,VIEW=liberty MODE=func LIB_CORNER=$*)
	@test -s $@

$(ECO2)/views/npd_shift_%.lib: $(ECO2)/final.odb $(ECO2)/views/npd_shift.sdc $(ECO2)/views/npd.spef $(eco2_view_script)
	$(call eco2_view_session,shift_$*,VIEW=liberty MODE=shift LIB_CORNER=$*)
	@test -s $@

# The enable flop changes the inversion of every later flop of its chain,
# so the chain order and the ATPG cell constraints are written again.
ECO2_SCAN_VIEWS := $(ECO2)/views/npd.scandef $(ECO2)/views/npd_atpg_constraints.txt
eco2-views: $(ECO2_SCAN_VIEWS)

$(ECO2)/views/npd.scandef: $(ECO2)/final.odb scripts/write_scandef.py checks/scan_flush.py
	@mkdir -p $(@D)
	$(PIN_CPUS) $(PYTHON) scripts/write_scandef.py $< $@

$(ECO2)/views/npd_atpg_constraints.txt: $(ECO2)/final.odb scripts/atpg_constraints.py
	@mkdir -p $(@D)
	$(PIN_CPUS) $(PYTHON) scripts/atpg_constraints.py $< $@

# continuous integration: the patched copy's bench and its constraints
.PHONY: eco2-function
eco2-function: $(ECO2_SRC)/design.json
	signoff run signoff/npd_eco2.toml --only lock,design,bench -j 3 --out build/signoff/eco2_function

# own checks on the ECO database
ECO2_OWN_CHECKS := eco2-start eco2-masks eco2-new-nets eco2-reset-x-sim eco2-scan-flush eco2-scan-capture eco2-clock-tree eco2-vt-share \
  eco2-hold-cells eco2-spare-cells eco2-scan-en-tree
.PHONY: eco2-own-checks $(ECO2_OWN_CHECKS) eco2-planted
eco2-own-checks: $(ECO2_OWN_CHECKS)

# the ECO starts from the Release 2.0 database of the release run
eco2-start:
	@sha256sum --quiet -c eco/eco2/release_2.0.sha256 \
	  || { echo "eco2-start: $(ECO2_START) is not the Release 2.0 database of the release run"; exit 1; }
	@echo "PASS eco2-start: $(ECO2_START) is the Release 2.0 database"

# The masks that the ECO changed against Release 2.0. On M1 only the pads
# of V1 vias at the connected pins may change.
eco2-masks: $(ECO2)/final.odb
	$(OPENROAD_PYTHON) eco/eco2/masks.py $(ECO2_START) $(ECO2)/final.odb --pads-only M1 > $(ECO2)/reports/masks.txt 2> $(ECO2)/logs/masks.log \
	  || { tail -n 20 $(ECO2)/reports/masks.txt $(ECO2)/logs/masks.log; exit 1; }
	@cat $(ECO2)/reports/masks.txt

# every touched net routed and within the slew and capacitance limits at SS
eco2-new-nets: $(ECO2)/final.odb $(ECO2)/final.spef
	$(ECO2_ENV) ECO2_ODB=$(ECO2)/final.odb ECO2_SPEF=$(ECO2)/final.spef ECO2_TOUCHED=$(ECO2)/eco2_touched.txt \
	  NEW_NETS_REPORT=$(ECO2)/reports/new_nets.txt $(OPENROAD) eco/eco2/new_nets.tcl > $(ECO2)/logs/new_nets.log 2>&1 \
	  || { tail -n 20 $(ECO2)/logs/new_nets.log; exit 1; }
	@cat $(ECO2)/reports/new_nets.txt

eco2-reset-x-sim: $(ECO2_SRC)/design.json
	$(PYTHON) checks/reset_x_sim.py --work $(BUILD)/checks/reset_x_eco2 $(foreach file,$(wildcard rtl/*.sv),--replace $(file) $(ECO2_SRC)/$(file))

eco2-scan-flush: $(ECO2)/final.odb $(ECO2)/scan_chains.txt $(ECO2)/views/npd.scandef
	$(PYTHON) checks/scan_flush.py $(ECO2)/final.odb --chains $(ECO2)/scan_chains.txt \
	  --scandef $(ECO2)/views/npd.scandef --idle-memories --runs 3

eco2-scan-capture: $(ECO2)/final.odb $(ECO2)/views/npd_atpg_constraints.txt $(ECO2)/enable_flop.txt
	$(PYTHON) checks/scan_capture.py $(ECO2)/final.odb $(ECO2)/views/npd_atpg_constraints.txt \
	  --loaded-both "$$(cat $(ECO2)/enable_flop.txt)"

eco2-clock-tree: $(ECO2)/final.odb $(ECO2)/final.spef
	tclsh checks/clock_tree.tcl $(ECO2)/final.odb -spef SS=$(ECO2)/final.spef -spef FF=$(ECO2)/final.spef -threads $(NUM_THREADS)

eco2-vt-share: $(ECO2)/final.odb
	$(PYTHON) checks/vt_share.py $(ECO2)/final.odb --timing $(ECO2)/reports/final_timing.txt

eco2-hold-cells: $(ECO2)/final.odb
	$(PIN_CPUS) $(OPENROAD_PYTHON) checks/hold_cells.py $< --max $(R2_HOLD_CELLS_MAX)

eco2-spare-cells: $(ECO2)/final.odb $(ECO2)/eco2_cells.txt
	$(PIN_CPUS) $(OPENROAD_PYTHON) checks/spare_cells.py $(ECO2)/final.odb --pitch-limit 35 --coverage $(R2_SPARE_COVERAGE) \
	  --chains $(ECO2)/scan_chains.txt --used $(ECO2)/eco2_cells.txt

eco2-scan-en-tree: $(ECO2)/final.odb $(ECO2)/final.spef scripts/scan_en_tree.tcl
	@rm -f $(ECO2)/reports/scan_en_tree.txt
	@for corner in SS FF; do \
	  LIB_CORNER=$$corner SCAN_EN_ODB=$(ECO2)/final.odb SCAN_EN_SPEF=$(ECO2)/final.spef $(ECO2_ENV) $(OPENROAD) scripts/scan_en_tree.tcl \
	    > $(ECO2)/logs/scan_en_tree_$$corner.log 2>&1 || { tail -n 20 $(ECO2)/logs/scan_en_tree_$$corner.log; exit 1; }; \
	  grep -A 4 '^scan_en tree' $(ECO2)/logs/scan_en_tree_$$corner.log >> $(ECO2)/reports/scan_en_tree.txt; \
	done
	@cat $(ECO2)/reports/scan_en_tree.txt

# The Release 2.1 own checks must fail on bad inputs: the spare check with
# the used cells left unlisted, and the capture test on a flop that no
# chain loads.
eco2-planted: $(ECO2)/final.odb $(ECO2)/views/npd_atpg_constraints.txt
	@mkdir -p $(ECO2)/planted
	@$(PIN_CPUS) $(OPENROAD_PYTHON) checks/spare_cells.py $(ECO2)/final.odb --pitch-limit 35 --coverage $(R2_SPARE_COVERAGE) \
	  --chains $(ECO2)/scan_chains.txt > $(ECO2)/planted/spares_unlisted.log 2>&1 \
	  && { echo "eco2-planted: the used spares passed unlisted"; exit 1; } || true
	@grep -E "^FAIL" $(ECO2)/planted/spares_unlisted.log | head -n 2
	@$(PYTHON) checks/scan_capture.py $(ECO2)/final.odb $(ECO2)/views/npd_atpg_constraints.txt \
	  --loaded-both spare_0_flop0 > $(ECO2)/planted/capture_unchained.log 2>&1 \
	  && { echo "eco2-planted: an unchained flop passed the capture test"; exit 1; } || true
	@grep -E "^FAIL" $(ECO2)/planted/capture_unchained.log | head -n 2
	@echo "PASS eco2-planted"

# sign-off of Release 2.1
ECO2_CPUS ?= $(R2_CPUS)
.PHONY: eco2-signoff-run eco2-records
eco2-signoff-run: $(ECO2_SRC)/design.json $(ECO2_NETLIST)
	@mkdir -p build/signoff
	$(if $(RECORD),$(PIN_CPUS) flock build/signoff/record.lock signoff run signoff/npd_eco2.toml --record --out build/signoff/eco2_record -j $(SIGNOFF_JOBS))
	$(PIN_CPUS) signoff run signoff/npd_eco2.toml --release --out build/signoff/npd_eco2 -j $(SIGNOFF_JOBS)

# run records: the worst paths of the sign-off and the picture of the ECO
# windows
eco2-records:
	$(PIN_CPUS) $(PYTHON) scripts/timing_record.py build/signoff/npd_eco2 > $(ECO2)/reports/timing_record.md
	$(OPENROAD_PYTHON) eco/eco2/window_image.py $(ECO2_START) $(ECO2)/final.odb $(ECO2)/eco2_touched.txt $(ECO2)/eco2_cells.txt \
	  $(ECO2)/reports/eco2_windows.png > $(ECO2)/logs/window_image.log 2>&1 || { tail -n 20 $(ECO2)/logs/window_image.log; exit 1; }
	@tail -n 1 $(ECO2)/logs/window_image.log

.PHONY: signoff-release-2.1
signoff-release-2.1:
	@status=0; \
	$(MAKE) --no-print-directory r2-final CPUS=$(ECO2_CPUS) || exit 1; \
	$(MAKE) --no-print-directory eco2 eco2-synth CPUS=$(ECO2_CPUS) || exit 1; \
	$(MAKE) --no-print-directory eco2-views CPUS=$(ECO2_CPUS) || status=1; \
	$(MAKE) --no-print-directory eco2-signoff-run CPUS=$(ECO2_CPUS) || status=1; \
	$(MAKE) --no-print-directory -k eco2-own-checks CPUS=$(ECO2_CPUS) || status=1; \
	$(MAKE) --no-print-directory eco2-planted CPUS=$(ECO2_CPUS) || status=1; \
	$(MAKE) --no-print-directory eco2-records CPUS=$(ECO2_CPUS) || status=1; \
	exit $$status
