SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

include flow/settings.mk
export

PYTHON ?= python3
PIN_CPUS := $(if $(CPUS),taskset -c $(CPUS))
OPENROAD := $(PIN_CPUS) openroad -no_splash -threads $(NUM_THREADS) -exit
OPENROAD_PYTHON := $(PIN_CPUS) openroad -no_splash -threads $(NUM_THREADS) -python -exit

STAGES := floorplan scan_swap global_place scan_stitch detail_place
TIMED_STAGES := global_place scan_stitch detail_place
CLOCKED_STAGES := cts global_route
ROUTE_STAGES := cts global_route detail_route route_repair vt_recover
PICTURED_STAGES := floorplan global_place detail_place
CONSTRAINTS ?= $(sort $(wildcard constraints/*.sdc constraints/*/*.sdc constraints/*.tcl constraints/*/*.tcl))
FLOW_COMMON := flow/common.tcl $(PLATFORM_DIR)/setRC.tcl

# what each stage reads
synth_inputs := $(sort $(wildcard rtl/*.sv rtl/*.svh flow/synth/*)) flow/synth/run.sh
floorplan_inputs := $(NETLIST) $(CONSTRAINTS) $(FLOW_COMMON) flow/floorplan.tcl
scan_swap_inputs := $(BUILD)/floorplan.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/scan_swap.tcl
global_place_inputs := $(BUILD)/scan_swap.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/global_place.tcl flow/report.tcl
scan_stitch_inputs := $(BUILD)/global_place.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/scan_stitch.tcl flow/spares.tcl flow/report.tcl
detail_place_inputs := $(BUILD)/scan_stitch.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/detail_place.tcl flow/mirror.tcl flow/report.tcl
cts_inputs := $(BUILD)/detail_place.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/corners.tcl flow/cts.tcl flow/mirror.tcl flow/scan_restitch.tcl
global_route_inputs := $(BUILD)/cts.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/corners.tcl flow/global_route.tcl
detail_route_inputs := $(BUILD)/global_route.odb $(FLOW_COMMON) flow/detail_route.tcl
route_repair_inputs := $(BUILD)/detail_route.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/corners.tcl flow/route_repair.tcl
vt_recover_inputs := $(BUILD)/route_repair.odb $(BUILD)/route_repair_after.spef $(CONSTRAINTS) $(FLOW_COMMON) flow/corners.tcl flow/vt_recover.tcl \
  $(if $(VT_SETUP_ECO),flow/setup_eco.tcl)
finish_inputs := $(BUILD)/vt_recover.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/finish.tcl

# settings each stage reads
library_settings := PLATFORM_DIR LIB_CORNER LIB_FLAVORS MACRO_MASTERS DONT_USE SDC_FUNC SDC_SHIFT SHIFT_GATE_CASE
synth_settings := LANES
floorplan_settings := $(library_settings) $(sort $(filter FP_% ROUTING_%,$(.VARIABLES)))
scan_swap_settings := $(library_settings)
global_place_settings := $(library_settings) SCAN_PORT_BUFFER $(sort $(filter GPL_%,$(.VARIABLES)))
scan_stitch_settings := $(library_settings) FP_MACRO_HALO $(sort $(filter SCAN_% SPARE_%,$(.VARIABLES)))
detail_place_settings := $(library_settings) $(sort $(filter REPAIR_% DPL_%,$(.VARIABLES)))
cts_settings := $(library_settings) TIMING_CORNERS LIB_FIRST_CORNER SCAN_CHAINS DPL_PAD_SITES FP_MACRO_HALO ROUTING_CLOCK_LAYERS $(sort $(filter CTS_%,$(.VARIABLES))) \
  $(if $(filter 1,$(CTS_BALANCE_ROUTED)),ROUTING_SIGNAL_LAYERS GRT_ADJUSTMENTS GRT_CONGESTION_ITERATIONS)
global_route_settings := $(cts_settings) REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN ROUTING_SIGNAL_LAYERS ROUTING_CLOCK_LAYERS $(sort $(filter GRT_%,$(.VARIABLES)))
detail_route_settings := $(library_settings) ROUTING_SIGNAL_LAYERS ROUTING_CLOCK_LAYERS $(sort $(filter DRT_%,$(.VARIABLES)))
route_repair_settings := $(cts_settings) ROUTING_SIGNAL_LAYERS ROUTING_CLOCK_LAYERS GRT_ADJUSTMENTS DRT_END_ITERATION $(sort $(filter ECO_%,$(.VARIABLES)))
vt_recover_settings := $(library_settings) ECO_CORNERS LIB_FIRST_CORNER $(sort $(filter VT_%,$(.VARIABLES)))
finish_settings := $(library_settings) FILL_CELLS

.PHONY: synth $(STAGES) $(ROUTE_STAGES) place route final ci-place check-floorplan clean-place FORCE

synth: build/synth/npd.v
place: detail_place
route: vt_recover
$(foreach stage,$(STAGES) $(ROUTE_STAGES),$(eval $(stage): $(BUILD)/$(stage).odb))

# A stamp is rewritten only when the fingerprint of its stage's inputs and
# settings changes, so a stage reruns on new content and never on a new date.
stamp = $(PYTHON) scripts/stamp.py $@ '$(foreach name,$($(1)_settings),$(name)=$($(name)))' $($(1)_inputs)

build/stamps/synth.sha: FORCE
	@$(call stamp,synth)

$(BUILD)/stamps/%.sha: FORCE
	@$(call stamp,$*)

build/synth/npd.v: build/stamps/synth.sha
	LANES=$(LANES) NUM_THREADS=$(NUM_THREADS) $(PIN_CPUS) bash flow/synth/run.sh
	@test -s $@

$(BUILD)/stamps/floorplan.sha: $(NETLIST)
$(BUILD)/stamps/scan_swap.sha: $(BUILD)/floorplan.odb
$(BUILD)/stamps/global_place.sha: $(BUILD)/scan_swap.odb
$(BUILD)/stamps/scan_stitch.sha: $(BUILD)/global_place.odb
$(BUILD)/stamps/detail_place.sha: $(BUILD)/scan_stitch.odb
$(BUILD)/stamps/cts.sha: $(BUILD)/detail_place.odb
$(BUILD)/stamps/global_route.sha: $(BUILD)/cts.odb
$(BUILD)/stamps/detail_route.sha: $(BUILD)/global_route.odb
$(BUILD)/stamps/route_repair.sha: $(BUILD)/detail_route.odb
$(BUILD)/stamps/vt_recover.sha: $(BUILD)/route_repair.odb
$(BUILD)/stamps/finish.sha: $(BUILD)/vt_recover.odb

$(BUILD)/%.odb: $(BUILD)/stamps/%.sha
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "$* started $$(date +%T)"
	@start=$$SECONDS; \
	$(OPENROAD) flow/$*.tcl > $(BUILD)/logs/$*.log 2>&1 || { tail -n 30 $(BUILD)/logs/$*.log; exit 1; }; \
	echo "$* finished in $$((SECONDS - start)) s" | tee $(BUILD)/reports/$*_runtime.txt
	$(if $(filter $*,$(TIMED_STAGES)),@$(MAKE) --no-print-directory timing-report STAGE=$*)
	$(if $(filter $*,$(CLOCKED_STAGES)),@$(MAKE) --no-print-directory corner-report STAGE=$*)
	$(if $(filter $*,$(PICTURED_STAGES)),@$(OPENROAD_PYTHON) scripts/density_map.py $@ $(BUILD)/reports/$*_density.png \
	  > $(BUILD)/logs/$*_density.log 2>&1 || { tail -n 20 $(BUILD)/logs/$*_density.log; exit 1; })

.PHONY: timing-report
timing-report:
	@rm -f $(BUILD)/reports/$(STAGE)_timing.txt
	@for mode in func shift; do \
	  STAGE=$(STAGE) MODE=$$mode $(OPENROAD) flow/report.tcl > $(BUILD)/logs/$(STAGE)_timing_$$mode.log 2>&1 \
	    || { tail -n 30 $(BUILD)/logs/$(STAGE)_timing_$$mode.log; exit 1; }; \
	done
	@grep -E '^(mode|wns|tns)' $(BUILD)/reports/$(STAGE)_timing.txt | paste - - - | sed 's/^/$(STAGE) /'

# Timing with the built tree, at every corner and in both modes, on the
# stage's own parasitics where it wrote them.
.PHONY: corner-report
corner-report:
	@rm -f $(BUILD)/reports/$(STAGE)_timing.txt
	@for mode in func shift; do \
	  for corners in $(if $(filter 1,$(REPORT_CORNER_SESSIONS)),$(TIMING_CORNERS),'$(TIMING_CORNERS)'); do \
	    log=$(BUILD)/logs/$(STAGE)_timing_$${mode}$(if $(filter 1,$(REPORT_CORNER_SESSIONS)),_$$corners).log; \
	    STAGE=$(STAGE) MODE=$$mode TIMING_CORNERS="$$corners" $(OPENROAD) flow/corner_report.tcl > $$log 2>&1 \
	      || { tail -n 30 $$log; exit 1; }; \
	  done; \
	done
	@awk '/^mode/ { mode = $$2 } /^corner/ { print "$(STAGE)", mode, $$0 }' $(BUILD)/reports/$(STAGE)_timing.txt

# finish: fill, hand-off files and the layout
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

final: $(BUILD)/final.gds $(BUILD)/reports/final_layout.png

$(BUILD)/final.odb: $(BUILD)/stamps/finish.sha
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "finish started $$(date +%T)"
	@start=$$SECONDS; \
	$(OPENROAD) flow/finish.tcl > $(BUILD)/logs/finish.log 2>&1 || { tail -n 30 $(BUILD)/logs/finish.log; exit 1; }; \
	echo "finish finished in $$((SECONDS - start)) s" | tee $(BUILD)/reports/finish_runtime.txt
	@$(MAKE) --no-print-directory corner-report STAGE=final TIMING_CORNERS="$(ECO_CORNERS)"

$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.sdc $(BUILD)/final.spef: $(BUILD)/final.odb
	@test -s $@

$(BUILD)/final.gds: $(BUILD)/final.def flow/gds.py
	$(PIN_CPUS) $(KLAYOUT_PYTHON) flow/gds.py $(BUILD)/final.def $@ > $(BUILD)/logs/gds.log 2>&1 || { tail -n 20 $(BUILD)/logs/gds.log; exit 1; }
	@tail -n 1 $(BUILD)/logs/gds.log

$(BUILD)/reports/final_layout.png: $(BUILD)/final.gds flow/layout_image.py
	$(PIN_CPUS) $(KLAYOUT_PYTHON) flow/layout_image.py $< $@ > $(BUILD)/logs/layout_image.log 2>&1 || { tail -n 20 $(BUILD)/logs/layout_image.log; exit 1; }

# hand-off views
include flow/views.mk

# sign-off: the command on the rebuilt layout, and the project's own checks
SIGNOFF_JOBS ?= $(NUM_THREADS)
OWN_CHECKS := reset-x-sim scan-flush clock-tree vt-share
.PHONY: signoff signoff-run own-checks vt-record repeat-check $(OWN_CHECKS)

# signoff/npd.toml names build/final.odb and build/final.gds, so a
# sign-off run needs the default build folder.
signoff:
	$(if $(filter build,$(BUILD)),,$(error signoff/npd.toml reads build/, run make signoff with BUILD=build))
	@rm -f $(R2_FINAL_DONE)
	@status=0; \
	$(MAKE) --no-print-directory -j 3 --output-sync=recurse signoff-releases-1 signoff-releases-2 signoff-release-3.0 || status=1; \
	exit $$status

# Release 2.0 is laid out once, then signed off beside the ECO of Release
# 2.1, which starts from its final database. The ECO's timing sessions are
# then held to the Release 2.0 sign-off.
.PHONY: signoff-releases-2
signoff-releases-2:
	$(MAKE) --no-print-directory r2-final CPUS=$(R2_CPUS)
	@mkdir -p build/signoff && touch $(R2_FINAL_DONE)
	@status=0; \
	$(MAKE) --no-print-directory -j 2 --output-sync=recurse signoff-release-2.0 signoff-release-2.1 || status=1; \
	$(MAKE) --no-print-directory eco2-timing-agreement CPUS=$(R2_CPUS) || status=1; \
	exit $$status

# Release 2.0 is laid out beside Release 1.0 on CPUs of its own (R2_CPUS).
.PHONY: signoff-releases-1
signoff-releases-1:
	$(MAKE) --no-print-directory final
	@status=0; \
	$(MAKE) --no-print-directory -j 2 --output-sync=recurse signoff-release-1.0 signoff-release-1.1 || status=1; \
	exit $$status

# Release 1.0 and the ECO of Release 1.1 are signed off side by side, the
# ECO on CPUs of its own (ECO1_CPUS), since its stages start from the
# Release 1.0 database and nothing else.
.PHONY: signoff-release-1.0 signoff-release-1.1
signoff-release-1.0:
	@status=0; \
	$(MAKE) --no-print-directory release-1.0-hashes || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	$(MAKE) --no-print-directory vt-record || status=1; \
	$(MAKE) --no-print-directory records || status=1; \
	exit $$status

signoff-release-1.1:
	@status=0; \
	$(MAKE) --no-print-directory eco1 CPUS=$(ECO1_CPUS) || exit 1; \
	$(MAKE) --no-print-directory eco1-views CPUS=$(ECO1_CPUS) || status=1; \
	$(MAKE) --no-print-directory eco1-signoff-run CPUS=$(ECO1_CPUS) || status=1; \
	$(MAKE) --no-print-directory -k eco1-own-checks CPUS=$(ECO1_CPUS) || status=1; \
	$(MAKE) --no-print-directory eco1-planted CPUS=$(ECO1_CPUS) || status=1; \
	$(MAKE) --no-print-directory eco1-records CPUS=$(ECO1_CPUS) || status=1; \
	exit $$status

# The release bars leave nothing open and hold the figures to
# runs/signoff.csv, which a release cannot write. RECORD=1 writes it first, in
# a whole run of its own on the same build.
signoff-run:
	@mkdir -p $(BUILD)/signoff
	$(if $(RECORD),$(PIN_CPUS) flock $(BUILD)/signoff/record.lock signoff run signoff/npd.toml --record --out $(BUILD)/signoff/record -j $(SIGNOFF_JOBS))
	$(PIN_CPUS) signoff run signoff/npd.toml --release --out $(BUILD)/signoff/npd -j $(SIGNOFF_JOBS)

# Vt record: the database before recovery timed by the sign-off command
# beside the final one
VT_RECORD_CONFIG ?= signoff/npd.toml
VT_RECORD_REPORT ?= $(BUILD)/signoff/npd/report.json
vt-record: $(BUILD)/route_repair.odb $(BUILD)/final.odb
	@mkdir -p $(BUILD)/logs
	@# a failing verdict still records its figures; the table prints it
	$(PIN_CPUS) signoff run $(VT_RECORD_CONFIG) --only timing -D odb=$(BUILD)/route_repair.odb \
	  --out $(BUILD)/signoff/pre_recovery -j $(SIGNOFF_JOBS) > $(BUILD)/logs/pre_recovery.log 2>&1 || test $$? -eq 1
	@tail -n 1 $(BUILD)/logs/pre_recovery.log
	$(PIN_CPUS) $(PYTHON) scripts/vt_record.py $(BUILD)/route_repair.odb $(BUILD)/signoff/pre_recovery/report.json \
	  $(BUILD)/final.odb $(VT_RECORD_REPORT) $(BUILD)/reports/vt_recover.txt > $(BUILD)/reports/vt_record.md
	@cat $(BUILD)/reports/vt_record.md

own-checks: $(OWN_CHECKS)

# Release 1.0 as released: every stage output against the recorded hashes
.PHONY: release-1.0-hashes
release-1.0-hashes: $(BUILD)/final.gds
	$(PIN_CPUS) $(PYTHON) scripts/stage_hashes.py $(BUILD) --record eco/eco1/release_1.0_stages.txt > $(BUILD)/logs/release_1.0_hashes.log 2>&1 \
	  || { grep -E "DIFFERS|FAIL" $(BUILD)/logs/release_1.0_hashes.log; exit 1; }
	@tail -n 1 $(BUILD)/logs/release_1.0_hashes.log

reset-x-sim:
	$(PYTHON) checks/reset_x_sim.py

scan-flush: $(BUILD)/final.odb
	$(PYTHON) checks/scan_flush.py $(BUILD)/final.odb --chains $(BUILD)/scan_chains.txt

clock-tree: $(BUILD)/final.odb $(BUILD)/final.spef
	tclsh checks/clock_tree.tcl $(BUILD)/final.odb -spef SS=$(BUILD)/final.spef -spef FF=$(BUILD)/final.spef -threads $(NUM_THREADS)

vt-share: $(BUILD)/final.odb
	$(PYTHON) checks/vt_share.py $(BUILD)/final.odb --timing $(BUILD)/reports/final_timing.txt

# Two builds of the same inputs at the same thread count must agree file
# for file: make repeat-check OTHER=path/to/other/build
repeat-check:
	$(if $(OTHER),,$(error name the other build folder with OTHER=))
	$(PIN_CPUS) $(PYTHON) scripts/stage_hashes.py $(BUILD) $(OTHER)

ci-place: $(BUILD)/global_place.odb
	@for mode in func shift; do \
	  STAGE=global_place MODE=$$mode $(OPENROAD) scripts/place_checks.tcl > $(BUILD)/logs/ci_place_$$mode.log 2>&1 \
	    || { grep -E '^(PASS|FAIL|  )|Error|ERROR' $(BUILD)/logs/ci_place_$$mode.log | head -n 60; exit 1; }; \
	  grep -E '^(PASS|FAIL)' $(BUILD)/logs/ci_place_$$mode.log; \
	done

check-floorplan: $(BUILD)/detail_place.odb
	$(OPENROAD_PYTHON) checks/floorplan_check.py

clean-place:
	rm -rf $(addprefix $(BUILD)/,$(addsuffix .odb,$(STAGES)) $(addsuffix .sdc,$(STAGES)) stamps logs reports scan_chains.txt)

# verification
.PHONY: test model-test cases-check flush-sweep formal bench function-signoff early ci ci-function ci-flow ci-r2 ci-eco2 ci-r3

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

cases-check:
	$(PYTHON) tests/gen_cases.py --check

flush-sweep:
	$(PYTHON) tests/check_flush_sweep.py --build $(BUILD)/flush_sweep

# window capture and load order, proved for the sequencer and the window, and the array timing
# that the proofs assume
FORMAL_RUNS := capture_order load_order:window load_order:array

formal:
	@mkdir -p $(BUILD)/formal
	@for run in $(FORMAL_RUNS); do \
	  file=$${run%%:*}; task=$$(echo $$run | sed -n 's/.*://p'); name=$$(echo $$run | tr : _); \
	  echo "sby $$name"; \
	  sby -f -d $(BUILD)/formal/$$name tests/formal/$$file.sby $$task > $(BUILD)/formal/$$name.log 2>&1 \
	    || { tail -n 5 $(BUILD)/formal/$$name.log; exit 1; }; \
	done
	NUM_THREADS=$(NUM_THREADS) tests/unit/run.sh 31

include tests/mutants.mk

bench:
	tests/run_bench.sh all

function-signoff:
	signoff run signoff/npd.toml --only lock,design,bench,coverage,mutants -j 3 --out $(BUILD)/signoff/function

test: model-test cases-check flush-sweep mutants-own function-signoff

early: $(BUILD)/detail_place.odb
	signoff run signoff/npd.toml --early $(BUILD)/detail_place.odb --out $(BUILD)/signoff/early

# continuous integration: function checks beside the flow through placement
ci-function: test eco1-function

ci-flow: ci-place check-floorplan early eco1-early

# Release 2.0: the patched copy's design check, and its flow through
# detailed placement with the spares
ci-r2: r2-function r2-early r2-placed-spares r2-planted-spares

# Release 2.1: the patched copy's bench, the model's enable and the mutants
# of the new lines
ci-eco2: eco2-function eco2-model-test eco2-mutants

ci:
	$(MAKE) --no-print-directory -j 5 --output-sync=target ci-function ci-flow ci-r2 ci-eco2 ci-r3

include flow/records.mk
include eco/eco1/eco1.mk
include flow/r2.mk
include eco/eco2/eco2.mk
include tests/eco2.mk
include r3/r3.mk
include tests/r3.mk
