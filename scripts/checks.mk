# The project's own checks beside sign-off, each with a case that it must fail

CHECKS := $(BUILD)/checks
CHECK_TIMEOUT ?= 1800
CHECK_OPENROAD = PLATFORM_DIR=$(PLATFORM_DIR) CHECK_SETTINGS=flow/settings.tcl \
  timeout $(CHECK_TIMEOUT) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)
FINAL_DEF ?= $(FLOW_BUILD)/nse_final.def
FINAL_NETLIST := $(CHECKS)/nse_final.v
IHP_MODELS = $(KIT_IHP_CELL_VERILOG) $(KIT_IHP_MACRO_VERILOG)
SKY130_MODELS = $(KIT_SKY130_CELL_VERILOG) $(KIT_SKY130_MACRO_VERILOG)
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# The checks judge the netlists and layouts that the flow has built, and build none of them.
# $(1) check, $(2) file
define need
	@test -f "$(2)" || { echo "FAIL $(1): $(if $(2),$(2) is missing,no input given)"; exit 1; }
endef

.PHONY: checks test-checks scan-shift test-scan-shift reset-x test-reset-x clock-tree test-clock-tree \
  utilization test-utilization trace-compare test-trace-compare

checks: scan-shift reset-x clock-tree utilization trace-compare sky130-timing
test-checks: test-scan-shift test-reset-x test-clock-tree test-utilization test-trace-compare test-sky130-timing

# scan shift
# The chains are read from the final layout, or from the placed one until it exists, and
# the simulated netlist is written from the same layout.
SCAN_DEF ?= $(firstword $(wildcard $(FINAL_DEF)) $(FLOW_BUILD)/3_place.def)
SCAN_DIR := $(CHECKS)/scan

# $(1) run name, $(2) edit applied to the netlist after the chains are read
define scan_shift
	$(call need,scan_shift,$(SCAN_DEF))
	@mkdir -p $(SCAN_DIR)
	@echo "Scan shift of $(SCAN_DEF)"
	@SCAN_DEF=$(SCAN_DEF) SCAN_TABLE=$(SCAN_DIR)/$(1).f SCAN_NETLIST=$(SCAN_DIR)/$(1).v SCAN_EDIT=$(2) \
	  $(CHECK_OPENROAD) scripts/scan_layout.tcl > $(SCAN_DIR)/$(1)_layout.log 2>&1 \
	  && status=0 || status=$$?; \
	grep -E '^(chain|FAIL)' $(SCAN_DIR)/$(1)_layout.log || true; \
	if [ $$status -ne 0 ]; then \
	  grep -q '^FAIL scan_shift' $(SCAN_DIR)/$(1)_layout.log || echo "FAIL scan_shift: no chains read from $(SCAN_DEF)"; \
	  exit 1; \
	fi
	@timeout $(CHECK_TIMEOUT) $(SIM_GATES) scan_shift_tb $$(cat $(SCAN_DIR)/$(1).f) scripts/scan_shift_tb.sv \
	  $(SCAN_DIR)/$(1).v $(IHP_MODELS) > $(SCAN_DIR)/$(1).log 2>&1 \
	  && status=0 || status=$$?; \
	grep -E '^(chain [0-9]+: [0-9]+ flops|PASS|FAIL)' $(SCAN_DIR)/$(1).log || true; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS scan_shift' $(SCAN_DIR)/$(1).log; then \
	  grep -q '^FAIL scan_shift' $(SCAN_DIR)/$(1).log || echo "FAIL scan_shift: the simulation ended with status $$status"; \
	  exit 1; \
	fi
endef

scan-shift: $(KIT_IHP)/kit.mk
	$(call scan_shift,shift,)

# The check must fail on a netlist whose chain 3 is cut.
test-scan-shift: $(KIT_IHP)/kit.mk
	@mkdir -p $(SCAN_DIR)
	@if $(MAKE) --no-print-directory scan-shift-cut > $(SCAN_DIR)/cut.out 2>&1; then \
	  cat $(SCAN_DIR)/cut.out; echo "test-scan-shift: the check passed a cut chain"; exit 1; \
	fi
	@grep -E '^(chain 3|FAIL)' $(SCAN_DIR)/cut.out
	@grep -Eq '^chain 3: .* ([1-9][0-9]* wrong|[1-9][0-9]* unknown)' $(SCAN_DIR)/cut.out
	@echo "test-scan-shift: the check failed the cut chain, as it must"

.PHONY: scan-shift-cut
scan-shift-cut:
	$(call scan_shift,cut,tests/cases/scan_cut_chain.tcl)

# control outputs after reset, on the RTL and on the synthesized netlist
RESET_X_NETLIST ?= $(SYNTH_NETLIST)
RESET_X_DIR := $(CHECKS)/reset_x

# $(1) run name, $(2) simulation command, $(3) design files
define reset_x
	$(call need,reset_x,$(lastword $(3)))
	@mkdir -p $(RESET_X_DIR)
	@echo "Control outputs after reset, $(1)"
	@timeout $(CHECK_TIMEOUT) $(2) reset_x_tb +seed=$(SIM_SEED) scripts/reset_x_tb.sv $(3) $(IHP_MODELS) \
	  > $(RESET_X_DIR)/$(1).log 2>&1 \
	  && status=0 || status=$$?; \
	grep -E '^([a-z_]+ [0-9]+ samples|[0-9]+ transfers|PASS|FAIL)' $(RESET_X_DIR)/$(1).log || true; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS reset_x' $(RESET_X_DIR)/$(1).log; then \
	  grep -q '^FAIL reset_x' $(RESET_X_DIR)/$(1).log || echo "FAIL reset_x: the simulation ended with status $$status"; \
	  exit 1; \
	fi
endef

reset-x: $(KIT_IHP)/kit.mk
	$(call reset_x,rtl,$(SIM_CHECK),$(DESIGN_FILES))
	$(call reset_x,netlist,$(SIM_GATES),$(RESET_X_NETLIST))

# The check must fail on a netlist whose cov_valid register has lost its data input.
test-reset-x: $(KIT_IHP)/kit.mk
	$(call need,reset_x,$(RESET_X_NETLIST))
	@mkdir -p $(RESET_X_DIR)
	@EDIT_INPUT=$(RESET_X_NETLIST) EDIT_SCRIPT=tests/cases/reset_x_open_input.tcl EDIT_OUTPUT=$(RESET_X_DIR)/open_input.v \
	  $(CHECK_OPENROAD) scripts/netlist_edit.tcl > $(RESET_X_DIR)/open_input_edit.log 2>&1 \
	  || { tail -5 $(RESET_X_DIR)/open_input_edit.log; exit 1; }
	@if $(MAKE) --no-print-directory reset-x-open-input > $(RESET_X_DIR)/open_input.out 2>&1; then \
	  cat $(RESET_X_DIR)/open_input.out; echo "test-reset-x: the check passed an unknown cov_valid"; exit 1; \
	fi
	@grep -E '^(cov_valid|FAIL)' $(RESET_X_DIR)/open_input.out
	@grep -Eq '^cov_valid [0-9]+ samples, [1-9][0-9]* unknown' $(RESET_X_DIR)/open_input.out
	@echo "test-reset-x: the check failed the unknown cov_valid, as it must"

.PHONY: reset-x-open-input
reset-x-open-input:
	$(call reset_x,open_input,$(SIM_GATES),$(RESET_X_DIR)/open_input.v)

# clock tree of clk at every corner
# The last layout stage is read, the final one once it exists, with sign-off's extracted
# parasitics when they are newer than the layout.
CLOCK_DEF ?= $(firstword $(wildcard $(FINAL_DEF)) $(lastword $(sort $(wildcard $(FLOW_BUILD)/[0-9]_*.def))))
CLOCK_DIR := $(CHECKS)/clock
CLOCK_INSERTION_NS ?= 2.7
CLOCK_SKEW_NS ?= 0.6
CLOCK_CORNERS ?= slow typ fast
CLOCK_TCL = CHECK_SDC=constraints/nse_func.sdc KIT_TCL=$(KIT_IHP)/kit.tcl CLOCK_DEF=$(CLOCK_DEF) \
  CLOCK_OWN_SPEF=$(CLOCK_DIR)/nse.spef $(CHECK_OPENROAD) scripts/clock_tree.tcl

# $(1) run name, $(2) corners, $(3) skew limit
define clock_tree
	$(call need,clock_tree,$(CLOCK_DEF))
	@mkdir -p $(CLOCK_DIR)
	@echo "Clock tree of $(CLOCK_DEF)"
	@failed=0; \
	for corner in $(2); do \
	  name=$$(sed -n "s/^set kit($$corner,corner) //p" $(KIT_IHP)/kit.tcl); \
	  spef=$$(ls -t $(BUILD)/signoff*/*/parasitics/$$name.spef $(BUILD)/signoff*/parasitics/$$name.spef 2>/dev/null | head -1 || true); \
	  if [ -n "$$spef" ] && [ "$$spef" -ot "$(CLOCK_DEF)" ]; then spef=; fi; \
	  CLOCK_CORNER=$$corner CLOCK_SPEF=$$spef CLOCK_INSERTION_NS=$(CLOCK_INSERTION_NS) CLOCK_SKEW_NS=$(3) \
	    $(CLOCK_TCL) > $(CLOCK_DIR)/$(1)_$$corner.log 2>&1 \
	    && status=0 || status=$$?; \
	  grep -E '^(clock_tree|PASS|FAIL)' $(CLOCK_DIR)/$(1)_$$corner.log || true; \
	  if [ $$status -ne 0 ]; then \
	    failed=1; \
	    grep -Eq '^FAIL clock_tree' $(CLOCK_DIR)/$(1)_$$corner.log || echo "FAIL clock_tree $$corner: ended with status $$status"; \
	  fi; \
	done; \
	exit $$failed
endef

clock-tree: $(KIT_IHP)/kit.tcl
	$(call clock_tree,clock,$(CLOCK_CORNERS),$(CLOCK_SKEW_NS))

# The check must fail a skew limit of 1 ps at the slow corner.
test-clock-tree: $(KIT_IHP)/kit.tcl
	@mkdir -p $(CLOCK_DIR)
	@if $(MAKE) --no-print-directory clock-tree-tight > $(CLOCK_DIR)/tight.out 2>&1; then \
	  cat $(CLOCK_DIR)/tight.out; echo "test-clock-tree: the check passed a skew limit of 1 ps"; exit 1; \
	fi
	@grep -E '^FAIL' $(CLOCK_DIR)/tight.out
	@grep -Eq '^FAIL clock_tree slow: .* skew [0-9.]+ ns \(limit 0.00\)' $(CLOCK_DIR)/tight.out
	@echo "test-clock-tree: the check failed the 1 ps skew limit, as it must"

.PHONY: clock-tree-tight
clock-tree-tight:
	$(call clock_tree,tight,slow,0.001)

# utilization of the placed design
UTILIZATION_DEF ?= $(FLOW_BUILD)/3_place.def
UTILIZATION_TOLERANCE ?= 0.01
UTILIZATION_DIR := $(CHECKS)/utilization

# $(1) run name, $(2) target utilization, empty for the flow's setting
define utilization
	$(call need,utilization,$(UTILIZATION_DEF))
	@mkdir -p $(UTILIZATION_DIR)
	@UTILIZATION_DEF=$(UTILIZATION_DEF) UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) UTILIZATION_TARGET=$(2) \
	  $(CHECK_OPENROAD) scripts/utilization.tcl > $(UTILIZATION_DIR)/$(1).log 2>&1 \
	  && status=0 || status=$$?; \
	grep -E '^(utilization|FIGURE|PASS|FAIL)' $(UTILIZATION_DIR)/$(1).log || true; \
	if [ $$status -ne 0 ]; then \
	  grep -q '^FAIL utilization' $(UTILIZATION_DIR)/$(1).log || echo "FAIL utilization: ended with status $$status"; \
	  exit 1; \
	fi
endef

utilization:
	$(call utilization,placed,)

# The check must fail a start of 60%.
test-utilization:
	@mkdir -p $(UTILIZATION_DIR)
	@if $(MAKE) --no-print-directory utilization-high > $(UTILIZATION_DIR)/high.out 2>&1; then \
	  cat $(UTILIZATION_DIR)/high.out; echo "test-utilization: the check passed a start of 60%"; exit 1; \
	fi
	@grep -E '^FAIL' $(UTILIZATION_DIR)/high.out
	@grep -Eq '^FAIL utilization: placed [0-9.]+% against the start of 60.0%' $(UTILIZATION_DIR)/high.out
	@echo "test-utilization: the check failed a start of 60%, as it must"

.PHONY: utilization-high
utilization-high:
	$(call utilization,high,0.60)

# output traces of the sky130 and IHP netlists on the sustained workload
# The bench runs unchanged under a top that records its ports every clk cycle. The scan
# outputs are left out, since only the IHP layout connects them. The IHP netlist is the
# final layout's once it exists and the synthesized one until then, so both runs are
# redone each time.
TRACE_IHP_NETLIST ?= $(if $(wildcard $(FINAL_DEF)),$(FINAL_NETLIST),$(SYNTH_NETLIST))
TRACE_DIR := $(CHECKS)/trace
TRACE_LEAST_CYCLES ?= 10000
TRACE_RUN = +test=workload +seed=$(SIM_SEED) scripts/trace_tb.sv $(BENCH_FILES)

$(TRACE_DIR)/sky130.trace: $(SKY130_NETLIST) $(KIT_SKY130)/kit.mk FORCE
	$(call need,trace_compare,$(SKY130_NETLIST))
	@mkdir -p $(TRACE_DIR)
	@echo "Workload on $(SKY130_NETLIST)"
	@timeout $(CHECK_TIMEOUT) $(SIM_GATES) trace_tb -DUNIT_DELAY= +trace=$@ $(TRACE_RUN) $(SKY130_NETLIST) $(SKY130_MODELS) \
	  2>&1 | grep -Ev '^ *[0-9]+ (Reading|Writing) ' > $(TRACE_DIR)/sky130.log \
	  || { tail -5 $(TRACE_DIR)/sky130.log; echo "FAIL trace_compare: the sky130 run failed"; rm -f $@; exit 1; }

$(TRACE_DIR)/ihp.trace: $(filter $(FINAL_NETLIST),$(TRACE_IHP_NETLIST)) $(KIT_IHP)/kit.mk FORCE
	$(call need,trace_compare,$(TRACE_IHP_NETLIST))
	@mkdir -p $(TRACE_DIR)
	@echo "Workload on $(TRACE_IHP_NETLIST)"
	@timeout $(CHECK_TIMEOUT) $(SIM_GATES) trace_tb +trace=$@ $(TRACE_RUN) $(TRACE_IHP_NETLIST) $(IHP_MODELS) \
	  > $(TRACE_DIR)/ihp.log 2>&1 \
	  || { tail -5 $(TRACE_DIR)/ihp.log; echo "FAIL trace_compare: the IHP run failed"; rm -f $@; exit 1; }

$(FINAL_NETLIST): FORCE
	$(call need,trace_compare,$(FINAL_DEF))
	@mkdir -p $(CHECKS)
	@test $@ -nt $(FINAL_DEF) || LAYOUT_DEF=$(FINAL_DEF) LAYOUT_NETLIST=$@ $(CHECK_OPENROAD) scripts/layout_netlist.tcl \
	  > $@.log 2>&1 || { tail -5 $@.log; echo "FAIL trace_compare: no netlist written from $(FINAL_DEF)"; exit 1; }

trace-compare: $(TRACE_DIR)/sky130.trace $(TRACE_DIR)/ihp.trace
	@tclsh scripts/trace_compare.tcl $^ $(TRACE_LEAST_CYCLES) | tee $(TRACE_DIR)/compare.log

# The comparison must fail on a trace with one bit flipped.
test-trace-compare: $(TRACE_DIR)/sky130.trace $(TRACE_DIR)/ihp.trace
	@awk -f tests/cases/trace_flip.awk $(TRACE_DIR)/ihp.trace > $(TRACE_DIR)/flipped.trace
	@if tclsh scripts/trace_compare.tcl $(TRACE_DIR)/sky130.trace $(TRACE_DIR)/flipped.trace $(TRACE_LEAST_CYCLES) \
	  > $(TRACE_DIR)/flipped.out; then \
	  cat $(TRACE_DIR)/flipped.out; echo "test-trace-compare: the comparison passed a flipped bit"; exit 1; \
	fi
	@grep -E '^(cycle|FAIL)' $(TRACE_DIR)/flipped.out
	@grep -q '^FAIL trace_compare: 1 of [0-9]* cycles differ' $(TRACE_DIR)/flipped.out
	@echo "test-trace-compare: the comparison failed the flipped bit, as it must"
