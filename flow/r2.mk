# Release 2.0: the Release 1.1 function implemented again on the same
# outline. The design is the patched copy that eco1-src writes, synthesized
# afresh with the Release 1.0 script, and the flow is that of Release 1.0
# with the settings below. Every target runs the flow in a make of its own
# with BUILD=build/r2.
R2 := build/r2
R2_SRC := build/eco1/src
R2_NETLIST := $(R2)/synth/npd.v
# the sub-make expands this, once eco1-src has written the copy
R2_CONSTRAINTS = $$(sort $$(wildcard $(R2_SRC)/constraints/*.sdc $(R2_SRC)/constraints/*/*.sdc))

# Release 1.0's flow with chains in tree order, scan_en repaired in mode
# shift, the shift constraints read as written, the FF libraries read first
# as sign-off times them, and spares
R2_SETTINGS = BUILD=$(R2) NETLIST=$(R2_NETLIST) \
  SDC_FUNC=$(R2_SRC)/constraints/func.sdc SDC_SHIFT=$(R2_SRC)/constraints/shift.sdc \
  CONSTRAINTS='$(R2_CONSTRAINTS)' SHIFT_GATE_CASE=0 LIB_FIRST_CORNER=FF \
  CTS_SCAN_RESTITCH=1 CTS_SHIFT_REPAIR=1 CTS_MACRO_LEVELS=$(R2_MACRO_LEVELS) CTS_MACRO_UNBALANCED=1 CTS_LEAF_SIZES='$(R2_LEAF_SIZES)' \
  SPARE_PITCH=$(R2_SPARE_PITCH) \
  CTS_HOLD_MARGIN=$(R2_CTS_HOLD_MARGIN) GRT_HOLD_MARGIN=$(R2_GRT_HOLD_MARGIN) ECO_HOLD_MARGIN=$(R2_ECO_HOLD_MARGIN) \
  RECORDS_RUN=build/signoff/npd_r2 RECORDS_DATABASE=$(R2)/final.odb RECORDS_REGISTERS=$(R2)/synth/registers.txt VT_RECORD_CONFIG=signoff/npd_r2.toml VT_RECORD_REPORT=build/signoff/npd_r2/report.json

# a grid that keeps every row point within 25 um of a group
R2_SPARE_PITCH = 30

# The memories' inputs need 50 ps of hold and had at least 272 ps of setup
# slack at SS, so the memories take their clock two levels above the leaves.
R2_MACRO_LEVELS = 2

# leaves of up to 9 and up to 19 registers
R2_LEAF_SIZES = 9 BUFx4f_ASAP7_75t_SL 19 BUFx6f_ASAP7_75t_SL

# The route repair routes every signal wire again after repairing, which
# moved FF hold by up to 12.7 ps at 99.9% of the endpoints that it had left
# alone in Release 1.0. The extraction and timing equal sign-off's.
R2_CTS_HOLD_MARGIN = 5
R2_GRT_HOLD_MARGIN = 5
R2_ECO_HOLD_MARGIN = 13

# The HB delay cells stay on the don't-use list of Release 1.0. The hold
# repair takes one buffer master for every repair, so they could not be
# kept to the paths that need more than one buffer's delay, and with BUFx2
# alone the repair stays well under its target of 1,500 cells. No trial
# route of them was made.

R2_MAKE = $(MAKE) --no-print-directory $(R2_SETTINGS)

# the fresh synthesis of the patched copy
r2_synth_inputs = $(sort $(wildcard $(R2_SRC)/rtl/*.sv flow/synth/*))
r2_synth_settings := LANES

$(R2)/stamps/r2_synth.sha: FORCE
	@mkdir -p $(@D)
	@$(call stamp,r2_synth)

$(R2_NETLIST): $(R2)/stamps/r2_synth.sha
	SYNTH_ROOT=$(R2)/synth SYNTH_FILES="$(wildcard $(R2_SRC)/rtl/*.sv)" LANES=$(LANES) NUM_THREADS=$(NUM_THREADS) \
	  $(PIN_CPUS) bash flow/synth/run.sh
	@test -s $@

.PHONY: r2-synth r2-place r2-final r2-views r2-own-checks r2-planted r2-planted-spares r2-early r2-placed-spares r2-function r2-signoff-run r2-records
r2-synth: eco1-src
	$(R2_MAKE) $(R2_NETLIST)

r2-place: eco1-src
	$(R2_MAKE) detail_place

r2-final: eco1-src
	$(R2_MAKE) final

r2-views: r2-final
	$(R2_MAKE) views r2-scan-views

r2-own-checks: r2-final
	$(R2_MAKE) -k r2-checks

# The own checks of Release 2.0 must fail on bad inputs: spare groups with
# a group removed, an input left open or a flop clock cut, and the hold
# cells of Release 1.0.
r2-planted: r2-final
	$(R2_MAKE) r2-planted-checks
	@test -s build/final.odb || { echo "r2-planted: build/final.odb of Release 1.0 is missing, make final first"; exit 1; }
	@$(OPENROAD_PYTHON) checks/hold_cells.py build/final.odb --max $(R2_HOLD_CELLS_MAX) > $(R2)/logs/planted_hold_cells.log 2>&1 \
	  && { echo "r2-planted: the Release 1.0 hold cells passed"; exit 1; } || true
	@grep -E "^FAIL" $(R2)/logs/planted_hold_cells.log || { echo "r2-planted: no hold cell failure reported"; exit 1; }
	@echo "PASS r2-planted"

r2-planted-spares: r2-place
	$(R2_MAKE) r2-planted-checks

r2-records: r2-final
	$(R2_MAKE) vt-record records r2-scan-en-tree

r2-function: eco1-src
	signoff run signoff/npd_r2.toml --only lock,design -j 3 --out build/signoff/r2_function

r2-early: r2-place
	signoff run signoff/npd_r2.toml --early $(R2)/detail_place.odb --out build/signoff/r2_early

r2-placed-spares: r2-place
	$(PIN_CPUS) $(OPENROAD_PYTHON) checks/spare_cells.py $(R2)/detail_place.odb --pitch-limit 35 --coverage $(R2_SPARE_COVERAGE)

r2-signoff-run: r2-views
	@mkdir -p build/signoff
	$(if $(RECORD),$(PIN_CPUS) flock build/signoff/record.lock signoff run signoff/npd_r2.toml --record --out build/signoff/r2_record -j $(SIGNOFF_JOBS))
	$(PIN_CPUS) signoff run signoff/npd_r2.toml --release --out build/signoff/npd_r2 -j $(SIGNOFF_JOBS)

# Below, BUILD is build/r2.
.PHONY: r2-scan-views r2-checks r2-planted-checks r2-scan-en-tree
# the scan_en tree in mode shift at both ends of the range, one corner a
# session
r2-scan-en-tree: $(BUILD)/final.odb $(BUILD)/final.spef scripts/scan_en_tree.tcl
	@rm -f $(BUILD)/reports/scan_en_tree.txt
	@for corner in SS FF; do \
	  LIB_CORNER=$$corner SCAN_EN_ODB=$(BUILD)/final.odb SCAN_EN_SPEF=$(BUILD)/final.spef $(OPENROAD) scripts/scan_en_tree.tcl \
	    > $(BUILD)/logs/scan_en_tree_$$corner.log 2>&1 || { tail -n 20 $(BUILD)/logs/scan_en_tree_$$corner.log; exit 1; }; \
	  grep -A 4 '^scan_en tree' $(BUILD)/logs/scan_en_tree_$$corner.log >> $(BUILD)/reports/scan_en_tree.txt; \
	done
	@cat $(BUILD)/reports/scan_en_tree.txt
r2-planted-checks: $(BUILD)/detail_place.odb
	@mkdir -p $(BUILD)/planted
	$(PIN_CPUS) $(OPENROAD_PYTHON) tests/faults/spare_faults.py $< $(BUILD)/planted/spares
r2-scan-views: $(BUILD)/views/npd.scandef $(BUILD)/views/npd_atpg_constraints.txt

$(BUILD)/views/npd.scandef: $(BUILD)/final.odb scripts/write_scandef.py checks/scan_flush.py
	@mkdir -p $(@D)
	$(PIN_CPUS) $(PYTHON) scripts/write_scandef.py $< $@

$(BUILD)/views/npd_atpg_constraints.txt: $(BUILD)/final.odb scripts/atpg_constraints.py
	@mkdir -p $(@D)
	$(PIN_CPUS) $(PYTHON) scripts/atpg_constraints.py $< $@

R2_CHECKS := r2-reset-x-sim r2-scan-flush r2-scan-capture clock-tree vt-share r2-hold-cells r2-spare-cells
r2-checks: $(R2_CHECKS)

r2-reset-x-sim:
	$(PYTHON) checks/reset_x_sim.py --work $(BUILD)/checks/reset_x $(foreach file,$(wildcard rtl/*.sv),--replace $(file) $(R2_SRC)/$(file))

r2-scan-flush: $(BUILD)/final.odb $(BUILD)/views/npd.scandef
	$(PYTHON) checks/scan_flush.py $(BUILD)/final.odb --chains $(BUILD)/scan_chains.txt \
	  --scandef $(BUILD)/views/npd.scandef --idle-memories --runs 3

r2-scan-capture: $(BUILD)/final.odb $(BUILD)/views/npd_atpg_constraints.txt
	$(PYTHON) checks/scan_capture.py $(BUILD)/final.odb $(BUILD)/views/npd_atpg_constraints.txt

# targets of Release 2.0 that the sign-off command does not measure
R2_HOLD_CELLS_MAX = 1500
R2_SPARE_COVERAGE = 25

r2-hold-cells: $(BUILD)/final.odb
	$(PIN_CPUS) $(OPENROAD_PYTHON) checks/hold_cells.py $< --max $(R2_HOLD_CELLS_MAX)

r2-spare-cells: $(BUILD)/detail_place.odb $(BUILD)/final.odb
	$(PIN_CPUS) $(OPENROAD_PYTHON) checks/spare_cells.py $(BUILD)/detail_place.odb --pitch-limit 35 --coverage $(R2_SPARE_COVERAGE) --chains $(BUILD)/scan_chains.txt
	$(PIN_CPUS) $(OPENROAD_PYTHON) checks/spare_cells.py $(BUILD)/final.odb --pitch-limit 35 --coverage $(R2_SPARE_COVERAGE) --chains $(BUILD)/scan_chains.txt

# one stage of the flow and those before it, while working
r2-stage-%: eco1-src
	$(R2_MAKE) $*

# sign-off of Release 2.0 in make signoff
R2_CPUS ?= $(CPUS)
.PHONY: signoff-release-2.0
signoff-release-2.0:
	@status=0; \
	$(MAKE) --no-print-directory r2-final CPUS=$(R2_CPUS) || exit 1; \
	$(MAKE) --no-print-directory r2-views CPUS=$(R2_CPUS) || status=1; \
	$(MAKE) --no-print-directory r2-signoff-run CPUS=$(R2_CPUS) || status=1; \
	$(MAKE) --no-print-directory r2-own-checks CPUS=$(R2_CPUS) || status=1; \
	$(MAKE) --no-print-directory r2-planted CPUS=$(R2_CPUS) || status=1; \
	$(MAKE) --no-print-directory r2-records CPUS=$(R2_CPUS) || status=1; \
	exit $$status
