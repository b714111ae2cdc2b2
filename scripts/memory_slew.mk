# Memory input slews of the final layout at slow, on the routed ECO's wires and on
# sign-off's extraction, worst first against the memory's Liberty limits

MEMORY_SLEW_DIR := $(BUILD)/memory_slew$(LEVEL_SUFFIX)
MEMORY_SLEW_FLOW_SPEF ?= $(FLOW_BUILD)/7_eco_wires_slow.spef
MEMORY_SLEW_SIGNOFF_SPEF ?= $(BUILD)/signoff/$(LEVEL)/parasitics/slow_1p08V_125C.spef
MEMORY_SLEW_WORST ?= 20

.PHONY: memory-pin-slew
memory-pin-slew:
	@for file in $(SIGNOFF_FINAL_DEF) $(MEMORY_SLEW_FLOW_SPEF) $(MEMORY_SLEW_SIGNOFF_SPEF); do \
	  test -f $$file || { echo "FAIL memory_pin_slew: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(MEMORY_SLEW_DIR)
	@for pair in flow:$(MEMORY_SLEW_FLOW_SPEF) signoff:$(MEMORY_SLEW_SIGNOFF_SPEF); do \
	  name=$${pair%%:*}; spef=$${pair#*:}; \
	  SLEW_DEF=$(SIGNOFF_FINAL_DEF) SLEW_SPEF=$$spef SLEW_SDC=$(FLOW_SDC) SLEW_OUTPUT=$(MEMORY_SLEW_DIR)/$$name.tsv \
	    $(SIGNOFF_TCL) scripts/memory_pin_slew.tcl > $(MEMORY_SLEW_DIR)/$$name.log 2>&1 \
	    || { tail -5 $(MEMORY_SLEW_DIR)/$$name.log; echo "FAIL memory_pin_slew: no slews on the $$name wires"; exit 1; }; \
	  grep '^memory_pin_slew' $(MEMORY_SLEW_DIR)/$$name.log; \
	done
	python3 scripts/memory_pin_slew.py --liberty $(PLATFORM_DIR)/lib/$(shell sed -n 's/^set macro_master //p' $(FLOW_SETTINGS))_slow_1p08V_125C.lib \
	  --slews signoff=$(MEMORY_SLEW_DIR)/signoff.tsv --slews flow=$(MEMORY_SLEW_DIR)/flow.tsv \
	  --worst $(MEMORY_SLEW_WORST) --output $(MEMORY_SLEW_DIR)/worst.tsv

# The table must refuse a slew table with a row cut short.
.PHONY: test-memory-pin-slew
test-memory-pin-slew:
	@test -f $(MEMORY_SLEW_DIR)/signoff.tsv || { echo "FAIL test-memory-pin-slew: run make memory-pin-slew first"; exit 1; }
	@sed -f tests/cases/memory_pin_slew_cut_line.sed $(MEMORY_SLEW_DIR)/signoff.tsv > $(MEMORY_SLEW_DIR)/cut_line.tsv
	@! cmp -s $(MEMORY_SLEW_DIR)/signoff.tsv $(MEMORY_SLEW_DIR)/cut_line.tsv || { echo "test-memory-pin-slew: the case changed nothing"; exit 1; }
	@if python3 scripts/memory_pin_slew.py --liberty $(PLATFORM_DIR)/lib/$(shell sed -n 's/^set macro_master //p' $(FLOW_SETTINGS))_slow_1p08V_125C.lib \
	  --slews signoff=$(MEMORY_SLEW_DIR)/cut_line.tsv --output $(MEMORY_SLEW_DIR)/cut_line.out > $(MEMORY_SLEW_DIR)/cut_line.log 2>&1; then \
	  echo "test-memory-pin-slew: the table took a row without its slew"; exit 1; \
	fi
	@grep '^FAIL memory_pin_slew: .* line 3 has 4 fields, not 5' $(MEMORY_SLEW_DIR)/cut_line.log
	@echo "test-memory-pin-slew: the table refused the cut row, as it must"
