# crossing cases over pclk offsets, outside CI
# At 8.0 ns five clk cycles take two pclk cycles, so a run sees pclk rise at one offset
# from clk and that offset plus 4 ns. Each crossing case of design.json's bench runs
# over seeds whose pclk phases cover every 0.5 ns bin of that 4 ns window. The offsets
# are measured from a dump of clk and pclk over the start of each run.
CROSSING_DIR ?= $(BUILD)/crossing_offsets
CROSSING_CASES ?= apbreset resets registers
CROSSING_BINS ?= 8

# The simulator keeps a second busy thread beside the one that it is given, so two
# runs at a time fill four threads.
ifndef CROSSING_JOBS
CROSSING_JOBS := $(shell echo $$(( $(THREADS) > 1 ? $(THREADS) / 2 : 1 )))
endif
CROSSING_LIMIT ?= 300

# Each list starts with design.json's seed and release 1.3's. The others were picked from
# the table of make crossing-phases, one near the middle of each bin left.
CROSSING_SEEDS_apbreset ?= 42 8 24 58 26 17 20 31 18
CROSSING_SEEDS_resets ?= 27 9 43 59 34 22 25 36 29
CROSSING_SEEDS_registers ?= 36 10 45 42 53 27 65 37 33
CROSSING_PHASE_SEEDS ?= 400

CROSSING_PERIOD := $(shell python3 -c 'import json; print("%.3f" % json.load(open("design.json"))["clocks"][0]["period_ns"])' 2>/dev/null)
CROSSING_SEED_LAST = $(shell printf '%s\n' 1 $(foreach case,$(CROSSING_CASES),$(CROSSING_SEEDS_$(case))) | sort -n | tail -n 1)

.PHONY: crossing-offsets test-crossing-offsets crossing-phases

# The jobs run side by side, each simulation on one thread.
crossing-offsets crossing-phases: override THREADS := 1

# phases the bench draws for seeds 1 to $(1), into $(2)
define crossing_draw
	@timeout 120 $(SIM_CHECK) pclk_phase_tb +first_seed=1 +last_seed=$(1) tb/nse_model_pkg.sv scripts/pclk_phase_tb.sv \
	  > $(2) 2>&1 || { cat $(2); echo "FAIL crossing_offsets: the phase program did not run"; exit 1; }
	@test "$$(grep -c '^PHASE ' $(2))" -eq $(1) || { cat $(2); echo "FAIL crossing_offsets: $(2) lacks phases"; exit 1; }
endef

crossing-phases: $(KIT_IHP)/kit.mk
	@mkdir -p $(CROSSING_DIR)
	$(call crossing_draw,$(CROSSING_PHASE_SEEDS),$(CROSSING_DIR)/phases_all.txt)
	@python3 scripts/crossing_offsets.py --bins $(CROSSING_BINS) phases $(CROSSING_DIR)/phases_all.txt

crossing-offsets: $(KIT_IHP)/kit.mk
	@test -n "$(CROSSING_PERIOD)" || { echo "FAIL crossing_offsets: no clk period in design.json"; exit 1; }
	@rm -rf $(CROSSING_DIR)/runs
	@mkdir -p $(CROSSING_DIR)/runs
	@python3 scripts/crossing_offsets.py runs $(CROSSING_DIR)/runs.tsv \
	  $(foreach case,$(CROSSING_CASES),--case $(case) --seeds '$(CROSSING_SEEDS_$(case))')
	$(call crossing_draw,$(CROSSING_SEED_LAST),$(CROSSING_DIR)/phases.txt)
	@echo "Crossing runs at $(CROSSING_PERIOD) ns, $$(wc -l < $(CROSSING_DIR)/runs.tsv) runs, $(CROSSING_JOBS) at a time"
	@start=$$(date +%s); \
	while IFS=$$'\t' read -r case seed plusargs; do \
	  while [ "$$(jobs -rp | wc -l)" -ge $(CROSSING_JOBS) ]; do wait -n || true; done; \
	  stem=$(CROSSING_DIR)/runs/$${case}_$$seed; \
	  { timeout $(CROSSING_LIMIT) $(SIM_CHECK) crossing_clocks_tb +clock_dump=$$stem.vcd $$plusargs +seed=$$seed \
	      +period_ns=$(CROSSING_PERIOD) scripts/crossing_clocks_tb.sv $(BENCH_FILES) $(DESIGN_FILES) $(IHP_MODELS) \
	      < /dev/null > $$stem.log 2>&1 && status=0 || status=$$?; echo $$status > $$stem.status; } & \
	done < $(CROSSING_DIR)/runs.tsv; \
	wait; \
	echo "Crossing runs took $$(( $$(date +%s) - start )) s"
	@python3 scripts/crossing_offsets.py --bins $(CROSSING_BINS) judge $(CROSSING_DIR)/runs.tsv $(CROSSING_DIR)/phases.txt \
	  $(CROSSING_DIR)/runs $(CROSSING_DIR)/offsets.tsv

# The check must fail on a resets list that leaves bins uncovered.
CROSSING_BAD_SEEDS := 9 15 16

test-crossing-offsets: $(KIT_IHP)/kit.mk
	@mkdir -p $(CROSSING_DIR)
	@if $(MAKE) --no-print-directory crossing-offsets CROSSING_DIR=$(CROSSING_DIR)/few_bins CROSSING_CASES=resets \
	  CROSSING_SEEDS_resets='$(CROSSING_BAD_SEEDS)' > $(CROSSING_DIR)/few_bins.out 2>&1; then \
	  cat $(CROSSING_DIR)/few_bins.out; echo "test-crossing-offsets: the check passed seeds $(CROSSING_BAD_SEEDS)"; exit 1; \
	fi
	@grep -E '^(resets|crossing_offsets|FAIL)' $(CROSSING_DIR)/few_bins.out
	@grep -Eq '^FAIL crossing_offsets: resets covers [0-7] of $(CROSSING_BINS) bins' $(CROSSING_DIR)/few_bins.out \
	  || { echo "test-crossing-offsets: no missing bins reported"; exit 1; }
	@echo "test-crossing-offsets: the check failed seeds $(CROSSING_BAD_SEEDS) of resets, as it must"

# The same runs with one log gone and one dump cut short must fail as well.
	@rm -rf $(CROSSING_DIR)/few_bins/cut
	@cp -r $(CROSSING_DIR)/few_bins/runs $(CROSSING_DIR)/few_bins/cut
	@rm $(CROSSING_DIR)/few_bins/cut/resets_15.log
	@head -c 200 $(CROSSING_DIR)/few_bins/runs/resets_16.vcd > $(CROSSING_DIR)/few_bins/cut/resets_16.vcd
	@if python3 scripts/crossing_offsets.py --bins $(CROSSING_BINS) judge $(CROSSING_DIR)/few_bins/runs.tsv \
	  $(CROSSING_DIR)/few_bins/phases.txt $(CROSSING_DIR)/few_bins/cut $(CROSSING_DIR)/few_bins/cut.tsv \
	  > $(CROSSING_DIR)/few_bins/cut.out 2>&1; then \
	  cat $(CROSSING_DIR)/few_bins/cut.out; echo "test-crossing-offsets: the check passed a missing log and a cut dump"; exit 1; \
	fi
	@grep -E '^FAIL' $(CROSSING_DIR)/few_bins/cut.out
	@grep -q '^FAIL crossing_offsets: resets seed 15: no log' $(CROSSING_DIR)/few_bins/cut.out \
	  && grep -q '^FAIL crossing_offsets: resets seed 16: clock dump unusable' $(CROSSING_DIR)/few_bins/cut.out \
	  || { echo "test-crossing-offsets: the missing log or the cut dump was not reported"; exit 1; }
	@echo "test-crossing-offsets: the check failed the missing log and the cut dump, as it must"
