VIEW_MODES := func shift
VIEW_CORNERS := SS FF
VIEWS := npd.gds npd.lef npd.v npd_pg.v npd.spef \
  $(foreach mode,$(VIEW_MODES),npd_$(mode).sdc $(foreach corner,$(VIEW_CORNERS),npd_$(mode)_$(corner).lib))
VIEW_FILES := $(addprefix $(BUILD)/views/,$(VIEWS))
view_script := flow/views.tcl $(FLOW_COMMON) flow/corners.tcl

.PHONY: views
views: $(VIEW_FILES) scripts/view_figures.py
	@for view in $(VIEW_FILES); do \
	  test -s $$view || { echo "views: $$view is missing or empty"; exit 1; }; \
	done
	$(PYTHON) scripts/view_figures.py $(BUILD)/views --timing $(BUILD)/reports/final_timing.txt

# a views session must end with status 0 and leave no error in its log
view_session = @mkdir -p $(BUILD)/views $(BUILD)/logs; \
  log=$(BUILD)/logs/views_$(1).log; \
  echo "views $(1) started $$(date +%T)"; \
  start=$$SECONDS; \
  $(2) $(OPENROAD) flow/views.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
  if grep -n -E '\[ERROR|Error' $$log; then echo "views: errors in $$log"; exit 1; fi; \
  echo "views $(1) finished in $$((SECONDS - start)) s"

$(BUILD)/views/npd.gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(BUILD)/views/npd.spef: $(BUILD)/final.spef
	@mkdir -p $(@D)
	cp $< $@

$(BUILD)/views/npd.lef $(BUILD)/views/npd.v $(BUILD)/views/npd_pg.v &: $(BUILD)/final.odb $(view_script)
	$(call view_session,physical,VIEW=physical)
	@test -s $(BUILD)/views/npd.lef && test -s $(BUILD)/views/npd.v && test -s $(BUILD)/views/npd_pg.v

# Each mode's SDC is written by the timer after the flow's own reading of
# the constraints, with the corners of the final timing report.
$(BUILD)/views/npd_%.sdc: $(BUILD)/final.odb $(CONSTRAINTS) $(view_script)
	$(call view_session,sdc_$*,VIEW=sdc MODE=$* TIMING_CORNERS="$(ECO_CORNERS)")
	@test -s $@

# One corner a session, since a model written with several corners loaded
# takes the slow clock-to-output at the fast corner too. The flow extracts
# one SPEF, so every model reads it.
$(BUILD)/views/npd_func_%.lib: $(BUILD)/final.odb $(BUILD)/views/npd_func.sdc $(BUILD)/views/npd.spef $(view_script)
	$(call view_session,func_$*,VIEW=liberty MODE=func LIB_CORNER=$*)
	@test -s $@

$(BUILD)/views/npd_shift_%.lib: $(BUILD)/final.odb $(BUILD)/views/npd_shift.sdc $(BUILD)/views/npd.spef $(view_script)
	$(call view_session,shift_$*,VIEW=liberty MODE=shift LIB_CORNER=$*)
	@test -s $@
