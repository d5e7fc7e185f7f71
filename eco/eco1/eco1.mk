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
eco1_place_settings := $(library_settings) ECO_CORNERS ECO1_HOLD_TARGET ECO1_HOLD_ROUNDS ECO1_DELAY_CELL FP_MACRO_HALO FP_HOLD_STRIP ROUTING_SIGNAL_LAYERS ROUTING_CLOCK_LAYERS GRT_ADJUSTMENTS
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
