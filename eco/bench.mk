# Release 1.2: SWAP_ENABLE at six lanes, outside CI
# The patched copy runs at LANES = 6 under tests/cases/lanes_six_swap_tb.sv with the
# patched model, once for each seed: lines 0 to 2 go off and on while proposals are
# left over at every vector.
LANES_SIX_ECO_SEEDS ?= 1 2 3
LANES_SIX_ECO_SOURCE ?= $(ECO_SRC)
LANES_SIX_ECO_RUN ?= eco

.PHONY: lanes-six-eco test-lanes-six-eco lanes-six-eco-case

# $(1) run name, $(2) folder with the patched rtl/ and tb/
define lanes_six_eco
	@rm -rf $(LANES_SIX_DIR)/$(1)
	@mkdir -p $(LANES_SIX_DIR)/$(1)
	@sed -E 's/^( *parameter int LANES = )[0-9]+;/\16;/' $(2)/rtl/nse_pkg.sv > $(LANES_SIX_DIR)/$(1)/nse_pkg.sv
	@grep -q '^ *parameter int LANES = 6;' $(LANES_SIX_DIR)/$(1)/nse_pkg.sv \
	  || { echo "FAIL lanes_six_swap: no LANES parameter in $(2)/rtl/nse_pkg.sv"; exit 1; }
	@printf '%s\n' $(patsubst $(ECO_SRC)/%,$(2)/%,$(patsubst $(ECO_SRC)/rtl/nse_pkg.sv,$(LANES_SIX_DIR)/$(1)/nse_pkg.sv,$(ECO_DESIGN_FILES))) \
	  > $(LANES_SIX_DIR)/$(1)/files.f
	@status=0; \
	for seed in $(LANES_SIX_ECO_SEEDS); do \
	  log=$(LANES_SIX_DIR)/$(1)/seed$$seed.log; \
	  echo "Six lanes with SWAP_ENABLE on $(2), seed $$seed"; \
	  timeout $(LANES_SIX_LIMIT) $(SIM_CHECK) lanes_six_swap_tb +seed=$$seed $(2)/tb/nse_model_pkg.sv \
	    tests/cases/lanes_six_swap_tb.sv -f $(LANES_SIX_DIR)/$(1)/files.f $(IHP_MODELS) > $$log 2>&1 \
	    && run=0 || run=$$?; \
	  grep -E '^(lanes_six_swap|PASS|FAIL)' $$log || true; \
	  grep -E -A1 '^ERROR' $$log | head -20 || true; \
	  if [ $$run -ne 0 ] || ! grep -q '^PASS lanes_six_swap' $$log; then \
	    grep -q '^FAIL lanes_six_swap' $$log || echo "FAIL lanes_six_swap: seed $$seed ended with status $$run"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
endef

lanes-six-eco: $(ECO_SRC)/applied $(KIT_IHP)/kit.mk
	$(call lanes_six_eco,eco,$(ECO_SRC))

lanes-six-eco-case: $(KIT_IHP)/kit.mk
	$(call lanes_six_eco,$(LANES_SIX_ECO_RUN),$(LANES_SIX_ECO_SOURCE))

# The run must fail on the patched RTL with the monitor's mask taken out, which
# sends the proposals of lines 0 to 2 and counts them as drops.
LANES_SIX_ECO_BAD := $(LANES_SIX_DIR)/eco_no_mask_src
LANES_SIX_ECO_EXPECT := ^FAIL cycle [0-9]+: proposal [0-9a-f]+ \(tone [0-9]+ line [0-2]\) is not in the model's list

test-lanes-six-eco: $(ECO_SRC)/applied $(KIT_IHP)/kit.mk
	@rm -rf $(LANES_SIX_ECO_BAD)
	@mkdir -p $(LANES_SIX_ECO_BAD)
	@cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(LANES_SIX_ECO_BAD)/
	@sed -f tests/cases/lanes_six_swap_no_mask.sed $(ECO_SRC)/rtl/nse_monitor.sv > $(LANES_SIX_ECO_BAD)/rtl/nse_monitor.sv
	@! cmp -s $(ECO_SRC)/rtl/nse_monitor.sv $(LANES_SIX_ECO_BAD)/rtl/nse_monitor.sv \
	  || { echo "FAIL lanes_six_swap: tests/cases/lanes_six_swap_no_mask.sed changed nothing"; exit 1; }
	@if $(MAKE) --no-print-directory lanes-six-eco-case LANES_SIX_ECO_SEEDS=1 LANES_SIX_ECO_RUN=eco_no_mask \
	  LANES_SIX_ECO_SOURCE=$(LANES_SIX_ECO_BAD) > $(LANES_SIX_DIR)/eco_no_mask.out 2>&1; then \
	  cat $(LANES_SIX_DIR)/eco_no_mask.out; echo "test-lanes-six-eco: the run passed the RTL without the mask"; exit 1; \
	fi
	@grep -E '^FAIL' $(LANES_SIX_DIR)/eco_no_mask.out | head -4
	@grep -Eq "$(LANES_SIX_ECO_EXPECT)" $(LANES_SIX_DIR)/eco_no_mask.out
	@echo "test-lanes-six-eco: the run failed the RTL without the mask, as it must"
