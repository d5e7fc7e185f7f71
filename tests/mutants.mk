# survivors of the sign-off mutant draw
MUTANT_BUILD = $(BUILD)/mutants
MUTANT_PATCHES := tests/cases/mutants
SURVIVORS := mutant19_load_valid mutant95_capture_select
CHECK_MUTANTS = $(PIN_CPUS) $(PYTHON) tests/mutants/check_mutants.py

.PHONY: mutants-own mutant-lockstep mutant-marks mutants-planted

mutants-own: mutant-lockstep mutant-marks mutants-planted

mutant-lockstep:
	$(CHECK_MUTANTS) lockstep --build $(MUTANT_BUILD) --threads $(NUM_THREADS) $(SURVIVORS:%=$(MUTANT_PATCHES)/%.patch)

mutant-marks:
	$(CHECK_MUTANTS) marks --build $(MUTANT_BUILD) $(if $(MARKS_PATCH),--proof-patch $(MARKS_PATCH)) $(MUTANT_PATCHES)/mutant19_load_valid.patch

# Each check on an input that it must reject: a mutant that changes the
# outputs, and the load-order proof with one mark too few and one too many.
mutants-planted: mutant-marks
	$(CHECK_MUTANTS) lockstep --planted --build $(MUTANT_BUILD) --threads $(NUM_THREADS) $(MUTANT_PATCHES)/planted_leading_capture.patch
	$(CHECK_MUTANTS) marks --planted --build $(MUTANT_BUILD) --proof-patch $(MUTANT_PATCHES)/marks_one_too_few.patch $(MUTANT_PATCHES)/mutant19_load_valid.patch
	$(CHECK_MUTANTS) marks --planted --build $(MUTANT_BUILD) --proof-patch $(MUTANT_PATCHES)/marks_one_too_many.patch $(MUTANT_PATCHES)/mutant19_load_valid.patch
