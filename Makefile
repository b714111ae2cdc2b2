# Noise spectrum estimator nse and its derivative nse2k: kit set-up, synthesis, checks and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

BUILD := build
STAMPS := $(BUILD)/stamps
STAMP := scripts/stamp.sh

# The level that sign-off, the checks and the views judge: the block nse, or its
# 2,048-tone derivative nse2k, built from the same RTL with the defines of its own design
# list. Release 1.3 is built from the RTL that holds release 1.2's change, so the trace
# checks include the SWAP_ENABLE test.
LEVEL ?= nse
LEVELS := nse nse2k
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL=$(LEVEL) is none of $(LEVELS))
endif
# $(1) design list, $(2) key path; a list comes out as words
design_value = $(shell python3 -c 'import json; value = json.load(open("$(1)"))$(2); \
  print(value if isinstance(value, str) else " ".join(value))')
LEVEL_DESIGN := $(if $(filter nse,$(LEVEL)),design.json,design_$(LEVEL).json)
LEVEL_CONFIG := signoff/$(LEVEL).toml
LEVEL_SUFFIX := $(if $(filter nse,$(LEVEL)),,_$(LEVEL))
LEVEL_SYNTH_NETLIST := $(BUILD)/synth$(LEVEL_SUFFIX)/nse.v
LEVEL_SKY130_NETLIST := $(BUILD)/sky130$(LEVEL_SUFFIX)/nse.v
LEVEL_FINAL := $(BUILD)/flow$(LEVEL_SUFFIX)/$(LEVEL)_final
LEVEL_CHECKS := $(BUILD)/checks$(LEVEL_SUFFIX)
LEVEL_TRACE_TESTS := swapenable
LEVEL_DESIGN_FILES := $(call design_value,$(LEVEL_DESIGN),["files"])
LEVEL_BENCH_FILES := $(call design_value,$(LEVEL_DESIGN),["bench"]["files"])

# memory macros of each level
MEMORY_COUNT_nse := 9
MEMORY_COUNT_nse2k := 17
LEVEL_MEMORY_COUNT := $(MEMORY_COUNT_$(LEVEL))

# build-time defines of the level, NAME=VALUE or NAME where the value is empty
RTL_DEFINES := $(shell python3 -c 'import json; defines = json.load(open("$(LEVEL_DESIGN)")).get("defines") or {}; \
  print(" ".join(name + ("=" + str(value) if str(value) else "") for name, value in defines.items()))')

# Release 1.4, to which nse's netlist, RTL and port traces are held
RELEASE_BASE ?= cd5d40d

# RTL in the order of the level's design list; the reference takes the sky130 wrappers
DESIGN_FILES := $(LEVEL_DESIGN_FILES)
SKY130_FILES := $(subst rtl/tech/ihp/,rtl/tech/sky130/,$(DESIGN_FILES))

.PHONY: all kit synth synth-sky130 sky130-timing test-sky130-timing test-sram-wrappers size-by-unit test-size-by-unit \
  equiv early lock ci FORCE
all: synth

# kits
KIT_IHP := $(BUILD)/kit/ihp
KIT_SKY130 := $(BUILD)/kit/sky130

kit: $(KIT_IHP)/kit.mk $(KIT_SKY130)/kit.mk

$(STAMPS)/kit_ihp.sum: FORCE
	@$(STAMP) $@ 'PDK_ROOT=$(PDK_ROOT)' scripts/kit_ihp.tcl

$(KIT_IHP)/kit.mk $(KIT_IHP)/kit.tcl &: $(STAMPS)/kit_ihp.sum
	tclsh scripts/kit_ihp.tcl $(KIT_IHP)

$(STAMPS)/kit_sky130.sum: FORCE
	@$(STAMP) $@ 'PDK_ROOT=$(PDK_ROOT)' scripts/kit_sky130.tcl

$(KIT_SKY130)/kit.mk $(KIT_SKY130)/kit.tcl &: $(STAMPS)/kit_sky130.sum
	tclsh scripts/kit_sky130.tcl $(KIT_SKY130)

-include $(KIT_IHP)/kit.mk
-include $(KIT_SKY130)/kit.mk

# synthesis, IHP
# A lane count given as LANES (3 to 6) is built from a run-time copy of the package
# that holds it, into netlist and layout folders of its own; the RTL keeps its value.
LANES ?=
TRIAL := $(if $(LANES),_lanes$(LANES))
SYNTH_DIR := $(BUILD)/synth$(LEVEL_SUFFIX)$(TRIAL)
SYNTH_NETLIST := $(SYNTH_DIR)/nse.v
SYNTH_SDC := constraints/nse_func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
SYNTH_FILES := $(if $(LANES),$(patsubst rtl/nse_pkg.sv,$(SYNTH_DIR)/nse_pkg.sv,$(DESIGN_FILES)),$(DESIGN_FILES))

synth: $(SYNTH_NETLIST)

$(STAMPS)/synth$(LEVEL_SUFFIX)$(TRIAL).sum: $(KIT_IHP)/kit.tcl FORCE
	@$(STAMP) $@ '$(SYNTH_IHP) $(SYNTH_SDC) LANES=$(LANES)' $(LEVEL_DESIGN) $(DESIGN_FILES) $(SDC_FILES) tools/synth_ihp.tcl tools/tools.mk $<

$(SYNTH_NETLIST): $(STAMPS)/synth$(LEVEL_SUFFIX)$(TRIAL).sum
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
ifneq ($(LANES),)
	sed -E 's/^( *parameter int LANES = )[0-9]+;/\1$(LANES);/' rtl/nse_pkg.sv > $(SYNTH_DIR)/nse_pkg.sv
	grep -q '^ *parameter int LANES = $(LANES);' $(SYNTH_DIR)/nse_pkg.sv
endif
	printf '%s\n' $(SYNTH_FILES) > $(SYNTH_DIR)/files.txt
	$(SYNTH_IHP) $(KIT_IHP)/kit.tcl $(SYNTH_DIR)/files.txt $(SYNTH_SDC) $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/summary.txt

# synthesis, sky130 reference
SKY130_DIR := $(BUILD)/sky130$(LEVEL_SUFFIX)
SKY130_NETLIST := $(SKY130_DIR)/nse.v
SKY130_SDC := constraints/nse_sky130.sdc

synth-sky130: $(SKY130_NETLIST)

$(STAMPS)/synth_sky130$(LEVEL_SUFFIX).sum: $(KIT_SKY130)/kit.tcl FORCE
	@$(STAMP) $@ '$(SYNTH_SKY130) $(SKY130_SDC)' $(LEVEL_DESIGN) $(SKY130_FILES) $(SDC_FILES) tools/synth_sky130.tcl tools/tools.mk $<

$(SKY130_NETLIST): $(STAMPS)/synth_sky130$(LEVEL_SUFFIX).sum
	rm -rf $(SKY130_DIR)
	mkdir -p $(SKY130_DIR)
	printf '%s\n' $(SKY130_FILES) > $(SKY130_DIR)/files.txt
	$(SYNTH_SKY130) $(KIT_SKY130)/kit.tcl $(SKY130_DIR)/files.txt $(SKY130_SDC) $(SKY130_DIR) > $(SKY130_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SKY130_DIR)/synth.log; exit 1; }
	cat $(SKY130_DIR)/summary.txt

# sky130 timing at 80 MHz; memory paths are estimates on the typical-only view
SKY130_TIMING = SKY130_KIT=$(KIT_SKY130)/kit.tcl SKY130_NETLIST=$(LEVEL_SKY130_NETLIST) \
  sta -no_init -no_splash -exit scripts/sky130_timing.tcl
SKY130_TIMING_DIR = $(dir $(LEVEL_SKY130_NETLIST))

sky130-timing: $(LEVEL_SKY130_NETLIST)
	SKY130_SDC=$(SKY130_SDC) SKY130_REPORT=$(SKY130_TIMING_DIR)timing.txt $(SKY130_TIMING)

# the same check on a clock that the netlist can't meet must fail
test-sky130-timing: $(LEVEL_SKY130_NETLIST)
	if SKY130_SDC=tests/cases/sky130_short_period.sdc SKY130_REPORT=$(SKY130_TIMING_DIR)timing_short.txt $(SKY130_TIMING); then \
	  echo "test-sky130-timing: the check passed a 6 ns clock"; exit 1; \
	fi
	echo "test-sky130-timing: the check failed the 6 ns clock, as it must"

# read data of both kits' memory wrappers, edge by edge at 80 MHz
WRAPPER_DIR := $(BUILD)/wrappers

test-sram-wrappers: $(KIT_IHP)/kit.mk $(KIT_SKY130)/kit.mk
	rm -rf $(WRAPPER_DIR)
	mkdir -p $(WRAPPER_DIR)
	sed 's/^module nse_sram_512x64 /module nse_sram_512x64_ihp /' rtl/tech/ihp/nse_sram_512x64.sv > $(WRAPPER_DIR)/ihp.sv
	sed 's/^module nse_sram_512x64 /module nse_sram_512x64_sky130 /' rtl/tech/sky130/nse_sram_512x64.sv > $(WRAPPER_DIR)/sky130.sv
	$(SIM_BENCH) sram_wrappers_tb tests/cases/sram_wrappers_tb.sv $(WRAPPER_DIR)/ihp.sv $(WRAPPER_DIR)/sky130.sv \
	  $(KIT_IHP_MACRO_VERILOG) $(KIT_SKY130_MACRO_VERILOG) > $(WRAPPER_DIR)/sim.log 2>&1 \
	  || { tail -20 $(WRAPPER_DIR)/sim.log; exit 1; }
	grep -E '^PASS' $(WRAPPER_DIR)/sim.log

# cells and registers by unit
# A synthesis that keeps every module gives each unit its own cells, and the sign-off
# netlist gives the flat total beside them.
SIZE_DIR := $(BUILD)/size$(LEVEL_SUFFIX)$(TRIAL)
SIZE_TABLE := $(SIZE_DIR)/size_by_unit.rst
SIZE_BY_UNIT = python3 scripts/size_by_unit.py --liberty $(KIT_IHP_SLOW_CELL_LIB) --macro $(KIT_IHP_MACRO)

size-by-unit: $(SIZE_TABLE)

$(SIZE_TABLE): $(SYNTH_NETLIST) scripts/size_by_unit.py tools/synth_units.tcl
	rm -rf $(SIZE_DIR)
	mkdir -p $(SIZE_DIR)
	$(SYNTH_UNITS) $(KIT_IHP)/kit.tcl $(SYNTH_DIR)/files.txt $(SYNTH_SDC) $(SIZE_DIR) > $(SIZE_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SIZE_DIR)/synth.log; exit 1; }
	$(SIZE_BY_UNIT) --units $(SIZE_DIR)/nse_units.v --flat $(SYNTH_NETLIST) --output $@
	cat $@

# a cell that belongs to no unit must stop the table
test-size-by-unit:
	mkdir -p $(SIZE_DIR)
	if $(SIZE_BY_UNIT) --units tests/cases/size_unknown_unit.v --flat tests/cases/size_unknown_unit.v \
	  --output $(SIZE_DIR)/unknown_unit.rst > $(SIZE_DIR)/unknown_unit.log 2>&1; then \
	  echo "test-size-by-unit: the table took a cell of no unit"; exit 1; \
	fi
	grep '^FAIL size_by_unit: cell u_spare._1_ (sg13g2_inv_1) fits 0 units' $(SIZE_DIR)/unknown_unit.log
	echo "test-size-by-unit: the table refused the cell, as it must"

# equivalence of the last netlist to the RTL
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_SCAN ?= 0
EQUIV_COMMAND = $(if $(filter 1,$(EQUIV_SCAN)),$(EQUIV_RUN_SCAN),$(EQUIV_RUN))

equiv: $(EQUIV_NETLIST)
	$(EQUIV_COMMAND) $(BUILD)/equiv$(LEVEL_SUFFIX) $(SYNTH_DIR)/files.txt $(EQUIV_NETLIST) $(EQUIV_STAGES) \
	  $(KIT_IHP_SLOW_CELL_LIB) $(KIT_IHP_SLOW_MACRO_LIB)

# sign-off
SIGNOFF_CONFIG := $(LEVEL_CONFIG)
EARLY_INPUT ?= $(SYNTH_NETLIST)

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT)

lock:
	signoff lock

# continuous integration of both levels: bench, the flow through placement, and the
# placed layout's equivalence, early sign-off and floorplan conformance
ci:
	scripts/ci.sh


FORCE:

# The level's layout: its folder, netlist, settings and name of the final views
FLOW_BUILD := $(BUILD)/flow$(LEVEL_SUFFIX)$(TRIAL)
FLOW_NETLIST := $(SYNTH_NETLIST)
FLOW_SETTINGS := $(call design_value,$(LEVEL_DESIGN),["flow"]["config"])
FLOW_DESIGN_NAME := $(LEVEL)
-include flow/flow.mk
-include scripts/checks.mk
-include scripts/release_compare.mk
-include scripts/crossing_offsets.mk
-include scripts/memory_power.mk
-include scripts/signoff.mk
-include scripts/power.mk
-include scripts/equiv_release.mk
-include scripts/path_classes.mk
-include scripts/netlist_release.mk
-include scripts/bench_release.mk
-include scripts/memory_slew.mk
-include scripts/bench_latency.mk

# CI steps on the placed layout, after the flow's folders are known
.PHONY: ci-function ci-equiv ci-early
# Coverage and mutants join a level's run once its bench passes.
CI_FUNCTION_ONLY_nse := lock,design,bench,coverage,mutants
CI_FUNCTION_ONLY_nse2k := lock,design,bench,coverage,mutants

ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(CI_FUNCTION_ONLY_$(LEVEL)) --out $(BUILD)/signoff_ci$(LEVEL_SUFFIX)

ci-equiv: $(FLOW_BUILD)/3_place.v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(FLOW_BUILD)/3_place.v EQUIV_SCAN=1

ci-early: $(FLOW_BUILD)/3_place.def
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(FLOW_BUILD)/3_place.def --out $(BUILD)/signoff_early$(LEVEL_SUFFIX)

# The check must refuse a copy of a clock gate whose enable is not its original's.
EQUIV_SPLIT_DIR := $(BUILD)/equiv_split$(LEVEL_SUFFIX)
.PHONY: test-equiv-split
test-equiv-split: $(FLOW_BUILD)/3_place.v
	@mkdir -p $(EQUIV_SPLIT_DIR)
	@sed -f tests/cases/equiv_split_gate.sed $< > $(EQUIV_SPLIT_DIR)/bad.v
	@! cmp -s $< $(EQUIV_SPLIT_DIR)/bad.v || { echo "test-equiv-split: the case changed nothing"; exit 1; }
	@if $(EQUIV_RUN_SCAN) $(EQUIV_SPLIT_DIR)/work $(SYNTH_DIR)/files.txt $(EQUIV_SPLIT_DIR)/bad.v $(EQUIV_STAGES) \
	  $(KIT_IHP_SLOW_CELL_LIB) $(KIT_IHP_SLOW_MACRO_LIB) > $(EQUIV_SPLIT_DIR)/bad.out 2>&1; then \
	  cat $(EQUIV_SPLIT_DIR)/bad.out; echo "test-equiv-split: the check passed a copy with its own enable"; exit 1; \
	fi
	@grep "^equiv: clock gate copy" $(EQUIV_SPLIT_DIR)/bad.out
	@grep -q "^equiv: clock gate copy .* takes GATE from 1'b0, its original from" $(EQUIV_SPLIT_DIR)/bad.out
	@echo "test-equiv-split: the check refused the copy, as it must"
