# Release 2.1: the model's decision enable, its cases and the mutants of the new lines
ECO2_SRC ?= build/eco2/src
ECO2_MUTANT_BUILD = $(BUILD)/eco2_mutants
ECO2_MUTANTS := $(filter-out %/planted_no_change.patch,$(wildcard tests/mutants/eco2/*.patch))
ECO2_CHECK_MUTANTS = $(PIN_CPUS) $(PYTHON) tests/eco2_mutants.py --source $(ECO2_SRC) --threads $(NUM_THREADS)

.PHONY: eco2-model-test eco2-cases-check eco2-mutants

eco2-model-test:
	$(PYTHON) -m pytest -q tests/test_model.py -k enable

eco2-cases-check:
	$(PYTHON) tests/gen_cases.py --check

# The planted copy differs from the patched copy in a comment alone, so the
# check must report it as a survivor.
eco2-mutants: $(ECO2_SRC)/design.json
	$(ECO2_CHECK_MUTANTS) --build $(ECO2_MUTANT_BUILD) $(ECO2_MUTANTS)
	$(ECO2_CHECK_MUTANTS) --build $(ECO2_MUTANT_BUILD)/planted --planted tests/mutants/eco2/planted_no_change.patch
