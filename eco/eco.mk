# Release 1.2: the patched copy of release 1.1's sources and its netlists

ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := eco/design.json
ECO_DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["bench"]["files"]))')
ECO_SKY130_FILES := $(subst /rtl/tech/ihp/,/rtl/tech/sky130/,$(ECO_DESIGN_FILES))

.PHONY: eco-src eco-synth eco-synth-sky130
eco-src: $(ECO_SRC)/applied

# The copy is made again whenever a patch or a frozen source changes, and a patch
# that does not apply exactly stops the build.
$(STAMPS)/eco_src.sum: FORCE
	@$(STAMP) $@ 'patch -p1' $(ECO_PATCHES) $(shell find rtl tb -type f | sort)

$(ECO_SRC)/applied: $(STAMPS)/eco_src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for file in $(ECO_PATCHES); do \
	  echo "Applying $$file"; \
	  patch -p1 --forward --batch --no-backup-if-mismatch -d $(ECO_SRC) < $$file \
	    || { echo "FAIL eco_src: $$file does not apply to release 1.1's sources"; exit 1; }; \
	done
	@if find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep .; then \
	  echo "FAIL eco_src: a patch left rejects"; exit 1; \
	fi
	for file in $(ECO_DESIGN_FILES) $(ECO_BENCH_FILES); do \
	  test -f $$file || { echo "FAIL eco_src: $$file is missing"; exit 1; }; \
	done
	touch $@

# synthesis of the patched RTL, IHP and sky130
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/nse.v
ECO_SKY130_DIR := $(ECO_BUILD)/sky130
ECO_SKY130_NETLIST := $(ECO_SKY130_DIR)/nse.v

eco-synth: $(ECO_SYNTH_NETLIST)
eco-synth-sky130: $(ECO_SKY130_NETLIST)

$(STAMPS)/eco_synth.sum: $(ECO_SRC)/applied $(KIT_IHP)/kit.tcl FORCE
	@$(STAMP) $@ '$(SYNTH_IHP) $(SYNTH_SDC)' $(ECO_DESIGN) $(ECO_DESIGN_FILES) $(SDC_FILES) tools/synth_ihp.tcl tools/tools.mk $(KIT_IHP)/kit.tcl

$(ECO_SYNTH_NETLIST): $(STAMPS)/eco_synth.sum
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	printf '%s\n' $(ECO_DESIGN_FILES) > $(ECO_SYNTH_DIR)/files.txt
	$(SYNTH_IHP) $(KIT_IHP)/kit.tcl $(ECO_SYNTH_DIR)/files.txt $(SYNTH_SDC) $(ECO_SYNTH_DIR) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	cat $(ECO_SYNTH_DIR)/summary.txt

$(STAMPS)/eco_synth_sky130.sum: $(ECO_SRC)/applied $(KIT_SKY130)/kit.tcl FORCE
	@$(STAMP) $@ '$(SYNTH_SKY130) $(SKY130_SDC)' $(ECO_DESIGN) $(ECO_SKY130_FILES) $(SDC_FILES) tools/synth_sky130.tcl tools/tools.mk $(KIT_SKY130)/kit.tcl

$(ECO_SKY130_NETLIST): $(STAMPS)/eco_synth_sky130.sum
	rm -rf $(ECO_SKY130_DIR)
	mkdir -p $(ECO_SKY130_DIR)
	printf '%s\n' $(ECO_SKY130_FILES) > $(ECO_SKY130_DIR)/files.txt
	$(SYNTH_SKY130) $(KIT_SKY130)/kit.tcl $(ECO_SKY130_DIR)/files.txt $(SKY130_SDC) $(ECO_SKY130_DIR) > $(ECO_SKY130_DIR)/synth.log 2>&1 \
	  || { tail -30 $(ECO_SKY130_DIR)/synth.log; exit 1; }
	cat $(ECO_SKY130_DIR)/summary.txt

# CI steps of release 1.2: the patched bench with coverage and mutants, and the
# constraints and taps of the patched netlist
.PHONY: ci-eco-function ci-eco-early
ci-eco-function: $(ECO_SRC)/applied
	signoff run signoff/nse_eco.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_eco_ci

ci-eco-early: $(ECO_SYNTH_NETLIST)
	signoff run signoff/nse_eco.toml --early $(ECO_SYNTH_NETLIST) --out $(BUILD)/signoff_eco_early
