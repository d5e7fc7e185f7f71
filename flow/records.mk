# run records: the placement picture and the timing record of a full build
RECORDS_DATABASE ?= $(BUILD)/final.odb
RECORDS_REGISTERS ?= $(dir $(NETLIST))registers.txt
RECORDS_RUN ?= $(BUILD)/signoff/npd

# The records are redrawn on every call and never rebuild the layout or
# rerun sign-off, which take hours. A missing input fails the script.
.PHONY: records
records: $(BUILD)/reports/final_placement.png $(BUILD)/reports/timing_record.md

$(BUILD)/reports/final_placement.png: FORCE
	@mkdir -p $(@D) $(BUILD)/logs
	$(OPENROAD_PYTHON) flow/placement_image.py $(RECORDS_DATABASE) $(RECORDS_REGISTERS) $@ \
	  > $(BUILD)/logs/placement_image.log 2>&1 || { tail -n 20 $(BUILD)/logs/placement_image.log; exit 1; }
	@tail -n 1 $(BUILD)/logs/placement_image.log

$(BUILD)/reports/timing_record.md: FORCE
	@mkdir -p $(@D)
	$(PIN_CPUS) $(PYTHON) scripts/timing_record.py $(RECORDS_RUN) > $@
