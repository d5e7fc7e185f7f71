# Release 3.0: the 2.1 bench held equal, its own cases and the mutants of the new lines
R3_VERIFY = $(BUILD)/r3_verify
# A survivor that no bench run can kill: it resets the parser also in the
# cycle after the ingress reset ends, when the slots are empty and no beat can
# arrive until b + 3. It runs on its own and must keep surviving.
R3_SURVIVORS := tests/mutants/r3/reset_window_late.patch
R3_MUTANTS := $(filter-out %/planted_no_change.patch $(R3_SURVIVORS),$(wildcard tests/mutants/r3/*.patch))
R3_CHECK_MUTANTS = $(PIN_CPUS) $(PYTHON) tests/eco2_mutants.py --source $(R3_SRC) --threads $(NUM_THREADS) \
  --period-ns 0.833 --random-init 1 --first r3/ --label "r3 mutants"

.PHONY: r3-bench-equal r3-cases-check r3-mutants r3-bench28

# The planted copy changes one line of the bench, so the check must fail on it.
r3-bench-equal: $(R3_SRC)/design.json
	$(PYTHON) checks/r3_bench_equal.py --reference $(ECO2_SRC) --source $(R3_SRC) --patch $(R3_PATCH)
	rm -rf $(R3_VERIFY)/planted_bench
	mkdir -p $(R3_VERIFY)/planted_bench
	cp -r $(R3_SRC) $(R3_VERIFY)/planted_bench/src
	$(PYTHON) eco/eco2/relocate.py $(R3_SRC) $(R3_VERIFY)/planted_bench/src
	sed -i -e 's/DRAIN_CYCLES = 400;/DRAIN_CYCLES = 200;/' $(R3_VERIFY)/planted_bench/src/tb/npd_tb.sv
	grep -q 'DRAIN_CYCLES = 200;' $(R3_VERIFY)/planted_bench/src/tb/npd_tb.sv
	! $(PYTHON) checks/r3_bench_equal.py --reference $(ECO2_SRC) --source $(R3_VERIFY)/planted_bench/src --patch $(R3_PATCH)

r3-cases-check:
	$(PYTHON) tests/gen_cases_r3.py --check

# the case sets of Release 3.0 that are generated for LANES 28 as well
R3_BENCH28_TESTS = r3/lanes28/weight_reset_tail

r3-bench28: $(R3_SRC)/design.json
	$(PIN_CPUS) bash tests/r3_bench28.sh $(R3_SRC) $(R3_VERIFY)/bench28 $(R3_BENCH28_TESTS)

# The planted copy differs from the patched copy in a comment alone, so the
# check must report it as a survivor.
r3-mutants: $(R3_SRC)/design.json
	$(R3_CHECK_MUTANTS) --build $(R3_VERIFY)/mutants $(R3_MUTANTS)
	$(R3_CHECK_MUTANTS) --build $(R3_VERIFY)/mutants/planted --planted tests/mutants/r3/planted_no_change.patch
	$(R3_CHECK_MUTANTS) --build $(R3_VERIFY)/mutants/survivors --planted --label "r3 known survivors" $(R3_SURVIVORS)
