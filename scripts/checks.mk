# The project's own checks beside sign-off, each with a case that it must fail

CHECKS := $(LEVEL_CHECKS)
CHECK_TIMEOUT ?= 1800
CHECK_OPENROAD = PLATFORM_DIR=$(PLATFORM_DIR) CHECK_SETTINGS=$(FLOW_SETTINGS) \
  timeout $(CHECK_TIMEOUT) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)
FINAL_DEF ?= $(LEVEL_FINAL).def
FINAL_NETLIST := $(CHECKS)/$(LEVEL)_final.v
IHP_MODELS = $(KIT_IHP_CELL_VERILOG) $(KIT_IHP_MACRO_VERILOG)
SKY130_MODELS = $(KIT_SKY130_CELL_VERILOG) $(KIT_SKY130_MACRO_VERILOG)
BENCH_FILES := $(LEVEL_BENCH_FILES)
# Our own bench runs take the level's clk period, as sign-off's do.
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(LEVEL_DESIGN)"))["clocks"][0]["period_ns"])')
BENCH_PERIOD_ARG := +period_ns=$(BENCH_PERIOD)

# The checks judge the netlists and layouts that the flow has built, and build none of them.
# $(1) check, $(2) file
define need
	@test -f "$(2)" || { echo "FAIL $(1): $(if $(2),$(2) is missing,no input given)"; exit 1; }
endef

.PHONY: checks test-checks scan-shift test-scan-shift reset-x test-reset-x clock-tree test-clock-tree \
  utilization test-utilization trace-compare test-trace-compare

# nse is also held to release 1.4: its netlist, port traces, crossing offsets and proofs.
CHECKS_nse2k := scan-shift reset-x clock-tree utilization trace-compare sky130-timing memory-power gate-holds
CHECKS_nse := $(CHECKS_nse2k) release-compare crossing-offsets equiv-release-units nse-netlist-release
checks: $(CHECKS_$(LEVEL))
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
RESET_X_NETLIST ?= $(LEVEL_SYNTH_NETLIST)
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
	$(call reset_x,rtl,$(SIM_CHECK),$(LEVEL_DESIGN_FILES))
	$(call reset_x,netlist,$(SIM_GATES),$(RESET_X_NETLIST))

# The check must fail on a netlist whose cov_valid register has lost its data input.
test-reset-x: $(KIT_IHP)/kit.mk
	$(call need,reset_x,$(RESET_X_NETLIST))
	@mkdir -p $(RESET_X_DIR)
	@EDIT_INPUT=$(RESET_X_NETLIST) EDIT_TOP=nse EDIT_SCRIPT=tests/cases/reset_x_open_input.tcl EDIT_OUTPUT=$(RESET_X_DIR)/open_input.v \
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
# parasitics when they are newer than the layout. Every memory of the level must be among the
# sinks. nse holds the mean arrival at each interface's port registers to release 1.3's, which
# holds release 1.2's, on which the chip balanced its clock. nse2k has no earlier release, so
# its port arrivals are only measured.
CLOCK_DEF ?= $(firstword $(wildcard $(FINAL_DEF)) $(lastword $(sort $(wildcard $(FLOW_BUILD)/[0-9]_*.def))))
CLOCK_DIR := $(CHECKS)/clock
CLOCK_PARASITICS ?= $(BUILD)/signoff/$(LEVEL)/parasitics
CLOCK_INSERTION_NS ?= 2.7
CLOCK_SKEW_NS ?= 0.6
CLOCK_CORNERS ?= slow typ fast
CLOCK_PORT_REFERENCE_nse := scripts/clock_ports_release_1_3.tsv
CLOCK_PORT_REFERENCE_nse2k := none
CLOCK_PORT_REFERENCE ?= $(CLOCK_PORT_REFERENCE_$(LEVEL))
CLOCK_OWN_SPEF ?= $(CLOCK_DIR)/$(LEVEL).spef
CLOCK_PORT_TOLERANCE_NS ?= 0.1
CLOCK_TCL = CHECK_SDC=constraints/nse_func.sdc KIT_TCL=$(KIT_IHP)/kit.tcl CLOCK_DEF=$(CLOCK_DEF) \
  CLOCK_OWN_SPEF=$(CLOCK_OWN_SPEF) CLOCK_PORT_TOLERANCE_NS=$(CLOCK_PORT_TOLERANCE_NS) \
  CLOCK_MEMORY_PINS=$(LEVEL_MEMORY_COUNT) \
  $(CHECK_OPENROAD) scripts/clock_tree.tcl

# $(1) run name, $(2) corners, $(3) skew limit, $(4) reference of the port registers,
# $(5) non-empty to record the port figures in $(CLOCK_DIR)/$(1)_CORNER.tsv instead
define clock_tree
	$(call need,clock_tree,$(CLOCK_DEF))
	@mkdir -p $(CLOCK_DIR)
	@echo "Clock tree of $(CLOCK_DEF)"
	@failed=0; \
	for corner in $(2); do \
	  name=$$(sed -n "s/^set kit($$corner,corner) //p" $(KIT_IHP)/kit.tcl); \
	  spef=$$(ls -t $(CLOCK_PARASITICS)/$$name.spef 2>/dev/null | head -1 || true); \
	  if [ -n "$$spef" ] && [ "$$spef" -ot "$(CLOCK_DEF)" ]; then spef=; fi; \
	  CLOCK_CORNER=$$corner CLOCK_SPEF=$$spef CLOCK_INSERTION_NS=$(CLOCK_INSERTION_NS) CLOCK_SKEW_NS=$(3) \
	    CLOCK_PORT_REFERENCE=$(4) CLOCK_PORT_RECORD=$(if $(5),$(CLOCK_DIR)/$(1)_$$corner.tsv) \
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
	$(call clock_tree,clock,$(CLOCK_CORNERS),$(CLOCK_SKEW_NS),$(CLOCK_PORT_REFERENCE),)

# Release 1.2's port figures are written once, from its layout and sign-off's parasitics:
#   make clock-port-reference CLOCK_DEF=... CLOCK_PARASITICS=... CLOCK_REFERENCE_LAYOUT="..."
.PHONY: clock-port-reference
clock-port-reference: $(KIT_IHP)/kit.tcl
	@test -n "$(CLOCK_REFERENCE_LAYOUT)" || { echo "FAIL clock_tree: CLOCK_REFERENCE_LAYOUT names no layout"; exit 1; }
	$(call clock_tree,reference,$(CLOCK_CORNERS),$(CLOCK_SKEW_NS),,record)
	@{ echo "# Mean clock arrival at the port registers of $(CLOCK_REFERENCE_LAYOUT)"; \
	  echo "# written by make clock-port-reference (scripts/clock_tree.tcl) from $(notdir $(CLOCK_DEF))"; \
	  for corner in $(CLOCK_CORNERS); do \
	    sed -n "s/^clock_tree $$corner: parasitics /# $$corner: parasitics /p" $(CLOCK_DIR)/reference_$$corner.log; \
	  done; \
	  printf 'corner\tinterface\tclock\tregisters\tmean_ns\tparasitics\n'; \
	  for corner in $(CLOCK_CORNERS); do cat $(CLOCK_DIR)/reference_$$corner.tsv; done; } > $(CLOCK_PORT_REFERENCE)
	@cat $(CLOCK_PORT_REFERENCE)

# The check must fail a skew limit of 1 ps at the slow corner, and a layout whose covariance
# memory 2 has lost its clock pin's connection. For nse it must also fail port registers whose
# reference lies 150 ps later than their measured mean.
CLOCK_TESTS_nse := test-clock-tree-tight test-clock-tree-memory-pin test-clock-tree-late-export
CLOCK_TESTS_nse2k := test-clock-tree-tight test-clock-tree-memory-pin
CLOCK_OPEN_PIN_DEF := $(CLOCK_DIR)/open_memory_pin.def

.PHONY: $(CLOCK_TESTS_nse)
test-clock-tree: $(CLOCK_TESTS_$(LEVEL))

test-clock-tree-tight: $(KIT_IHP)/kit.tcl
	@mkdir -p $(CLOCK_DIR)
	@if $(MAKE) --no-print-directory clock-tree-tight > $(CLOCK_DIR)/tight.out 2>&1; then \
	  cat $(CLOCK_DIR)/tight.out; echo "test-clock-tree: the check passed a skew limit of 1 ps"; exit 1; \
	fi
	@grep -E '^FAIL' $(CLOCK_DIR)/tight.out
	@grep -Eq '^FAIL clock_tree slow: .* skew [0-9.]+ ns \(limit 0.00\)' $(CLOCK_DIR)/tight.out
	@echo "test-clock-tree: the check failed the 1 ps skew limit, as it must"

test-clock-tree-memory-pin: $(KIT_IHP)/kit.tcl
	$(call need,clock_tree,$(CLOCK_DEF))
	@mkdir -p $(CLOCK_DIR)
	@sed -f tests/cases/clock_open_memory_pin.sed $(CLOCK_DEF) > $(CLOCK_OPEN_PIN_DEF)
	@test $$(diff $(CLOCK_DEF) $(CLOCK_OPEN_PIN_DEF) | grep -c '^>') -eq 1 \
	  || { echo "test-clock-tree: tests/cases/clock_open_memory_pin.sed did not change exactly one line"; exit 1; }
	@if $(MAKE) --no-print-directory clock-tree-open-memory-pin > $(CLOCK_DIR)/open_memory_pin.out 2>&1; then \
	  cat $(CLOCK_DIR)/open_memory_pin.out; echo "test-clock-tree: the check passed a memory off the tree"; exit 1; \
	fi
	@grep -E '^(FAIL|clock_tree slow: [0-9]+ sinks)' $(CLOCK_DIR)/open_memory_pin.out
	@grep -Eq '^FAIL clock_tree slow: memory clock pin u_mem_cov_2.*A_CLK has no arrival from clk' $(CLOCK_DIR)/open_memory_pin.out
	@echo "test-clock-tree: the check failed the memory off the tree, as it must"

test-clock-tree-late-export: test-clock-tree-tight
	@test -s $(CLOCK_DIR)/tight_slow.tsv || { cat $(CLOCK_DIR)/tight.out; echo "test-clock-tree: no port figures recorded"; exit 1; }
	@awk -f tests/cases/clock_ports_late_export.awk $(CLOCK_DIR)/tight_slow.tsv > $(CLOCK_DIR)/late_export.tsv
	@if $(MAKE) --no-print-directory clock-tree-late-export > $(CLOCK_DIR)/late_export.out 2>&1; then \
	  cat $(CLOCK_DIR)/late_export.out; echo "test-clock-tree: the check passed export registers 150 ps early"; exit 1; \
	fi
	@grep -E '^(FAIL|clock_tree slow: [a-z]+ mean)' $(CLOCK_DIR)/late_export.out
	@grep -Eq '^FAIL clock_tree slow: mean clk arrival at the export ports moved -0.150 ns' $(CLOCK_DIR)/late_export.out
	@! grep -E '^FAIL clock_tree slow: .*(feq|swap|apb) ports' $(CLOCK_DIR)/late_export.out
	@test $$(grep -Ec '^clock_tree slow: (feq|swap|apb) mean .* moved [+-]0.000 ns' $(CLOCK_DIR)/late_export.out) -eq 3
	@echo "test-clock-tree: the check failed the export registers 150 ps from the reference, as it must"

.PHONY: clock-tree-tight clock-tree-late-export clock-tree-open-memory-pin
clock-tree-tight:
	$(call clock_tree,tight,slow,0.001,,record)

clock-tree-late-export:
	$(call clock_tree,late_export,slow,$(CLOCK_SKEW_NS),$(CLOCK_DIR)/late_export.tsv,)

# The edited layout is timed on its own extraction, never on sign-off's parasitics.
clock-tree-open-memory-pin:
	$(MAKE) --no-print-directory clock-tree-open-memory-pin-run CLOCK_DEF=$(CLOCK_OPEN_PIN_DEF) \
	  CLOCK_PARASITICS=$(CLOCK_DIR)/no_parasitics CLOCK_OWN_SPEF=$(CLOCK_DIR)/open_memory_pin.spef

.PHONY: clock-tree-open-memory-pin-run
clock-tree-open-memory-pin-run:
	$(call clock_tree,open_memory_pin,slow,$(CLOCK_SKEW_NS),$(CLOCK_PORT_REFERENCE),)

# utilization of the placed design
# The core holds the netlist at the 53% start with nothing added for placement, as the die
# area goal is derived, so the placed design is held within 2 points (run area_recovery).
UTILIZATION_DEF ?= $(FLOW_BUILD)/3_place.def
UTILIZATION_TOLERANCE ?= 0.02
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
TRACE_IHP_NETLIST ?= $(if $(wildcard $(FINAL_DEF)),$(FINAL_NETLIST),$(LEVEL_SYNTH_NETLIST))
TRACE_DIR := $(CHECKS)/trace
TRACE_LEAST_CYCLES ?= 10000
TRACE_RUN = +test=workload +seed=$(SIM_SEED) $(BENCH_PERIOD_ARG) scripts/trace_tb.sv $(LEVEL_BENCH_FILES)

$(TRACE_DIR)/sky130.trace: $(LEVEL_SKY130_NETLIST) $(KIT_SKY130)/kit.mk FORCE
	$(call need,trace_compare,$(LEVEL_SKY130_NETLIST))
	@mkdir -p $(TRACE_DIR)
	@echo "Workload on $(LEVEL_SKY130_NETLIST)"
	@timeout $(CHECK_TIMEOUT) $(SIM_GATES) trace_tb -DUNIT_DELAY= +trace=$@ $(TRACE_RUN) $(LEVEL_SKY130_NETLIST) $(SKY130_MODELS) \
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
	@tclsh scripts/trace_compare.tcl $(TRACE_DIR)/sky130.trace $(TRACE_DIR)/ihp.trace $(TRACE_LEAST_CYCLES) | tee $(TRACE_DIR)/compare.log

# Further tests of the level's bench, each traced on both netlists and compared
TRACE_EXTRA_LEAST_CYCLES ?= 1000
TRACE_EXTRA := $(foreach test,$(LEVEL_TRACE_TESTS),$(TRACE_DIR)/compare_$(test).log)

$(TRACE_DIR)/sky130_%.trace: $(LEVEL_SKY130_NETLIST) $(KIT_SKY130)/kit.mk FORCE
	$(call need,trace_compare,$(LEVEL_SKY130_NETLIST))
	@mkdir -p $(TRACE_DIR)
	@echo "Test $* on $(LEVEL_SKY130_NETLIST)"
	@timeout $(CHECK_TIMEOUT) $(SIM_GATES) trace_tb -DUNIT_DELAY= +trace=$@ +test=$* +seed=$(SIM_SEED) $(BENCH_PERIOD_ARG) scripts/trace_tb.sv \
	  $(LEVEL_BENCH_FILES) $(LEVEL_SKY130_NETLIST) $(SKY130_MODELS) 2>&1 | grep -Ev '^ *[0-9]+ (Reading|Writing) ' \
	  > $(TRACE_DIR)/sky130_$*.log || { tail -5 $(TRACE_DIR)/sky130_$*.log; echo "FAIL trace_compare: the sky130 run of $* failed"; rm -f $@; exit 1; }

$(TRACE_DIR)/ihp_%.trace: $(filter $(FINAL_NETLIST),$(TRACE_IHP_NETLIST)) $(KIT_IHP)/kit.mk FORCE
	$(call need,trace_compare,$(TRACE_IHP_NETLIST))
	@mkdir -p $(TRACE_DIR)
	@echo "Test $* on $(TRACE_IHP_NETLIST)"
	@timeout $(CHECK_TIMEOUT) $(SIM_GATES) trace_tb +trace=$@ +test=$* +seed=$(SIM_SEED) $(BENCH_PERIOD_ARG) scripts/trace_tb.sv \
	  $(LEVEL_BENCH_FILES) $(TRACE_IHP_NETLIST) $(IHP_MODELS) > $(TRACE_DIR)/ihp_$*.log 2>&1 \
	  || { tail -5 $(TRACE_DIR)/ihp_$*.log; echo "FAIL trace_compare: the IHP run of $* failed"; rm -f $@; exit 1; }

$(TRACE_DIR)/compare_%.log: $(TRACE_DIR)/sky130_%.trace $(TRACE_DIR)/ihp_%.trace
	@tclsh scripts/trace_compare.tcl $^ $(TRACE_EXTRA_LEAST_CYCLES) | tee $@.new
	@mv $@.new $@

trace-compare: $(TRACE_EXTRA)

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

# Runs outside CI that hold the RTL to release 1.0, whose commit is RELEASE_1_0.
RELEASE_1_0 ?= 3a5554d

# $(1) design folder, $(2) package in its place, $(3) list written, $(4) design list in the
# folder if not design.json
define design_list
	@python3 -c 'import json, sys; root, package, design = sys.argv[1:4]; \
	  files = json.load(open(root + "/" + design))["files"]; \
	  print("\n".join(package if name == "rtl/nse_pkg.sv" else root + "/" + name for name in files))' \
	  $(1) $(2) $(or $(4),design.json) > $(3)
endef

# six lanes, outside CI
# A steady vector stream with test accesses to every power memory, on a copy of the package
# with LANES = 6. LANES_SIX_COMMIT runs that commit's RTL instead of the working tree's.
LANES_SIX_DIR := $(BUILD)/lanes6
LANES_SIX_COMMIT ?=
LANES_SIX_LIMIT ?= 600

.PHONY: lanes-six test-lanes-six lanes-six-case

# $(1) run name, $(2) design folder
define lanes_six
	@rm -rf $(LANES_SIX_DIR)/$(1)
	@mkdir -p $(LANES_SIX_DIR)/$(1)
	@test -f $(2)/design.json || { echo "FAIL lanes_six: no design in $(2)"; exit 1; }
	@sed -E 's/^( *parameter int LANES = )[0-9]+;/\16;/' $(2)/rtl/nse_pkg.sv > $(LANES_SIX_DIR)/$(1)/nse_pkg.sv
	@grep -q '^ *parameter int LANES = 6;' $(LANES_SIX_DIR)/$(1)/nse_pkg.sv \
	  || { echo "FAIL lanes_six: no LANES parameter in $(2)/rtl/nse_pkg.sv"; exit 1; }
	$(call design_list,$(2),$(LANES_SIX_DIR)/$(1)/nse_pkg.sv,$(LANES_SIX_DIR)/$(1)/files.f)
	@echo "Six lanes on $(if $(filter .,$(2)),the working tree,$(2))"
	@timeout $(LANES_SIX_LIMIT) $(SIM_CHECK) lanes_six_tb +seed=$(SIM_SEED) tb/nse_model_pkg.sv scripts/lanes_six_tb.sv \
	  -f $(LANES_SIX_DIR)/$(1)/files.f $(IHP_MODELS) > $(LANES_SIX_DIR)/$(1)/sim.log 2>&1 \
	  && status=0 || status=$$?; \
	grep -E '^(lanes_six|PASS|FAIL)' $(LANES_SIX_DIR)/$(1)/sim.log || true; \
	grep -E -A1 '^ERROR' $(LANES_SIX_DIR)/$(1)/sim.log | head -20 || true; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS lanes_six' $(LANES_SIX_DIR)/$(1)/sim.log; then \
	  grep -q '^FAIL lanes_six' $(LANES_SIX_DIR)/$(1)/sim.log || echo "FAIL lanes_six: the simulation ended with status $$status"; \
	  exit 1; \
	fi
endef

# the commit's RTL and design list, unpacked for a run
$(LANES_SIX_DIR)/commit_%/design.json:
	@rm -rf $(@D)
	@mkdir -p $(@D)
	git archive $* rtl design.json | tar -x -C $(@D)

lanes-six: $(KIT_IHP)/kit.mk $(if $(LANES_SIX_COMMIT),$(LANES_SIX_DIR)/commit_$(LANES_SIX_COMMIT)/design.json)
	$(call lanes_six,$(if $(LANES_SIX_COMMIT),run_$(LANES_SIX_COMMIT),working),$(if $(LANES_SIX_COMMIT),$(LANES_SIX_DIR)/commit_$(LANES_SIX_COMMIT),.))

# The run must fail on release 1.0 edited to the six-lane faults R10 and R11 of the release
# 1.1 review: the write-back taking the address of the next vector, and a memory kept busy
# for six edges, which starves test access.
LANES_SIX_CASES := lanes_six_busy_window lanes_six_next_address
LANES_SIX_EXPECT_lanes_six_busy_window := ^FAIL cycle [0-9]+: write of 090 .* still open after
LANES_SIX_EXPECT_lanes_six_next_address := ^FAIL cycle [0-9]+: (test read during|read back after) the stream: tone

# It must also fail on the RTL of LANES_SIX_STARVED, where a stream of one tone holds
# off a test read or fill of its power word until the stream ends.
LANES_SIX_STARVED ?= 43ab292
LANES_SIX_EXPECT_read := ^FAIL cycle [0-9]+: read of power memory 0 word [0-9]+ took [0-9]+ pclk cycles \([0-9]+ clk cycles\), limit 17$$
LANES_SIX_EXPECT_fill := ^FAIL cycle [0-9]+: fill of power memory 3 word [0-9]+ took [0-9]+ pclk cycles \([0-9]+ clk cycles\), limit 326$$

test-lanes-six: $(KIT_IHP)/kit.mk
	@for case in $(LANES_SIX_CASES); do \
	  if $(MAKE) --no-print-directory lanes-six-case LANES_SIX_CASE=$$case > $(LANES_SIX_DIR)/$$case.out 2>&1; then \
	    cat $(LANES_SIX_DIR)/$$case.out; echo "test-lanes-six: the run passed $$case"; exit 1; \
	  fi; \
	done
	@if $(MAKE) --no-print-directory lanes-six LANES_SIX_COMMIT=$(LANES_SIX_STARVED) > $(LANES_SIX_DIR)/starved.out 2>&1; then \
	  cat $(LANES_SIX_DIR)/starved.out; echo "test-lanes-six: the run passed the RTL of $(LANES_SIX_STARVED)"; exit 1; \
	fi
	@grep -E '^(FAIL|lanes_six: power memory 0)' $(LANES_SIX_DIR)/lanes_six_busy_window.out | head -4
	@grep -Eq '$(LANES_SIX_EXPECT_lanes_six_busy_window)' $(LANES_SIX_DIR)/lanes_six_busy_window.out
	@grep -E '^FAIL' $(LANES_SIX_DIR)/lanes_six_next_address.out | head -4
	@grep -Eq '$(LANES_SIX_EXPECT_lanes_six_next_address)' $(LANES_SIX_DIR)/lanes_six_next_address.out
	@grep -E '^FAIL cycle [0-9]+: (read of power memory 0|fill of power memory 3)' $(LANES_SIX_DIR)/starved.out
	@grep -Eq '$(LANES_SIX_EXPECT_read)' $(LANES_SIX_DIR)/starved.out
	@grep -Eq '$(LANES_SIX_EXPECT_fill)' $(LANES_SIX_DIR)/starved.out
	@echo "test-lanes-six: the run failed both edited releases and the RTL of $(LANES_SIX_STARVED), as it must"

# the edit goes to an unpacked copy of release 1.0, never to rtl/
lanes-six-case:
	@rm -rf $(LANES_SIX_DIR)/$(LANES_SIX_CASE)_design
	@mkdir -p $(LANES_SIX_DIR)/$(LANES_SIX_CASE)_design
	@git archive $(RELEASE_1_0) rtl design.json | tar -x -C $(LANES_SIX_DIR)/$(LANES_SIX_CASE)_design
	@sed -f tests/cases/$(LANES_SIX_CASE).sed $(LANES_SIX_DIR)/$(LANES_SIX_CASE)_design/rtl/nse_power.sv \
	  > $(LANES_SIX_DIR)/$(LANES_SIX_CASE)_design/nse_power.sv
	@! cmp -s $(LANES_SIX_DIR)/$(LANES_SIX_CASE)_design/nse_power.sv $(LANES_SIX_DIR)/$(LANES_SIX_CASE)_design/rtl/nse_power.sv \
	  || { echo "FAIL lanes_six: tests/cases/$(LANES_SIX_CASE).sed changed nothing"; exit 1; }
	@mv $(LANES_SIX_DIR)/$(LANES_SIX_CASE)_design/nse_power.sv $(LANES_SIX_DIR)/$(LANES_SIX_CASE)_design/rtl/nse_power.sv
	$(call lanes_six,$(LANES_SIX_CASE),$(LANES_SIX_DIR)/$(LANES_SIX_CASE)_design)

# release 1.0 against the working tree on the sustained workload, outside CI
# Both run the bench's workload at the package's LANES under the trace top, with
# swap_ready held high as that run does. R12_COMMIT compares that commit's RTL
# instead of the working tree's.
R12_DIR := $(BUILD)/r12
R12_COMMIT ?=
R12_LEAST_CYCLES ?= 10000
R12_RUN = +test=workload +seed=$(SIM_SEED) $(BENCH_PERIOD_ARG) scripts/trace_tb.sv $(BENCH_FILES)
R12_TRACE := $(R12_DIR)/$(if $(R12_COMMIT),commit_$(R12_COMMIT),working).trace

.PHONY: r12-compare test-r12-compare

# $(1) run name, $(2) design folder
define r12_trace
	$(call design_list,$(2),$(2)/rtl/nse_pkg.sv,$(R12_DIR)/$(1).f)
	@echo "Workload on $(if $(filter .,$(2)),the working tree,$(2))"
	@timeout $(CHECK_TIMEOUT) $(SIM_CHECK) trace_tb +trace=$(R12_DIR)/$(1).trace $(R12_RUN) -f $(R12_DIR)/$(1).f $(IHP_MODELS) \
	  > $(R12_DIR)/$(1).log 2>&1 && status=0 || status=$$?; \
	grep -E '^(FIGURE cycles|BENCH)' $(R12_DIR)/$(1).log || true; \
	grep -E -A1 '^ERROR' $(R12_DIR)/$(1).log | head -20 || true; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(R12_DIR)/$(1).log; then \
	  rm -f $(R12_DIR)/$(1).trace; echo "FAIL r12_compare: the $(1) run ended with status $$status"; exit 1; \
	fi
endef

# $(1) folder, $(2) commit
define r12_unpack
	@rm -rf $(R12_DIR)/$(1)
	@mkdir -p $(R12_DIR)/$(1)
	git archive $(2) rtl design.json | tar -x -C $(R12_DIR)/$(1)
endef

$(R12_DIR)/rel10.trace: $(KIT_IHP)/kit.mk FORCE
	@rm -f $@
	$(call r12_unpack,rel10,$(RELEASE_1_0))
	$(call r12_trace,rel10,$(R12_DIR)/rel10)

$(R12_DIR)/working.trace: $(KIT_IHP)/kit.mk FORCE
	@mkdir -p $(R12_DIR)
	@rm -f $@
	$(call r12_trace,working,.)

$(R12_DIR)/commit_%.trace: $(KIT_IHP)/kit.mk FORCE
	@rm -f $@
	$(call r12_unpack,commit_$*,$*)
	$(call r12_trace,commit_$*,$(R12_DIR)/commit_$*)

r12-compare: $(R12_DIR)/rel10.trace $(R12_TRACE)
	@python3 scripts/r12_compare.py $^ $(R12_LEAST_CYCLES) | tee $(R12_DIR)/compare.log

# The comparison must fail on a proposal edited by hand, a cut line and an empty trace.
R12_CASES := r12_proposal_edit.awk r12_cut_line.sed

test-r12-compare: $(R12_DIR)/rel10.trace $(R12_TRACE)
	@for case in $(R12_CASES); do \
	  case $$case in \
	    *.awk) awk -f tests/cases/$$case $(R12_TRACE) > $(R12_DIR)/$$case.trace ;; \
	    *) sed -f tests/cases/$$case $(R12_TRACE) > $(R12_DIR)/$$case.trace ;; \
	  esac; \
	  ! cmp -s $(R12_TRACE) $(R12_DIR)/$$case.trace || { echo "test-r12-compare: $$case changed nothing"; exit 1; }; \
	done
	@: > $(R12_DIR)/empty.trace
	@for trace in $(addsuffix .trace,$(R12_CASES)) empty.trace; do \
	  if python3 scripts/r12_compare.py $(R12_DIR)/rel10.trace $(R12_DIR)/$$trace $(R12_LEAST_CYCLES) \
	    > $(R12_DIR)/$$trace.out; then \
	    cat $(R12_DIR)/$$trace.out; echo "test-r12-compare: the comparison passed $$trace"; exit 1; \
	  fi; \
	  grep -E '^(proposal|FAIL)' $(R12_DIR)/$$trace.out; \
	done
	@grep -q '^FAIL r12_compare: 1 proposals differ' $(R12_DIR)/r12_proposal_edit.awk.trace.out
	@grep -q '^FAIL r12_compare: .* line [0-9]* is not parsed' $(R12_DIR)/r12_cut_line.sed.trace.out
	@grep -q '^FAIL r12_compare: .* is empty' $(R12_DIR)/empty.trace.out
	@echo "test-r12-compare: the comparison failed the edited, cut and empty traces, as it must"

# data windows of the sums, the snapshot and the lanes' power registers
# A copy of the RTL has each window cut short by a cycle, and the workload must fail
# on the assertion that holds that window's clock gates inside it.
DATA_WINDOW_DIR := $(BUILD)/data_windows
DATA_WINDOW_ASSERTIONS := nse_accum.sv:sum_window nse_accum.sv:snapshot_window nse_lane.sv:power_in_window

.PHONY: test-data-windows

test-data-windows: $(KIT_IHP)/kit.mk
	@rm -rf $(DATA_WINDOW_DIR)
	@mkdir -p $(DATA_WINDOW_DIR)
	@cp -r rtl design.json $(DATA_WINDOW_DIR)/
	@for unit in accum lane; do \
	  sed -f tests/cases/data_window_$$unit.sed rtl/nse_$$unit.sv > $(DATA_WINDOW_DIR)/rtl/nse_$$unit.sv; \
	  ! cmp -s rtl/nse_$$unit.sv $(DATA_WINDOW_DIR)/rtl/nse_$$unit.sv \
	    || { echo "test-data-windows: tests/cases/data_window_$$unit.sed changed nothing"; exit 1; }; \
	done
	$(call design_list,$(DATA_WINDOW_DIR),$(DATA_WINDOW_DIR)/rtl/nse_pkg.sv,$(DATA_WINDOW_DIR)/files.f)
	@if timeout $(CHECK_TIMEOUT) $(SIM_CHECK) trace_tb +trace=$(DATA_WINDOW_DIR)/short.trace $(R12_RUN) \
	  -f $(DATA_WINDOW_DIR)/files.f $(IHP_MODELS) > $(DATA_WINDOW_DIR)/short.log 2>&1; then \
	  echo "test-data-windows: the workload passed with every window a cycle short"; exit 1; \
	fi
	@for item in $(DATA_WINDOW_ASSERTIONS); do \
	  file=$${item%%:*}; name=$${item#*:}; \
	  line=$$(grep -n "$$name: assert property" $(DATA_WINDOW_DIR)/rtl/$$file | cut -d: -f1); \
	  test -n "$$line" || { echo "test-data-windows: no assertion $$name in $$file"; exit 1; }; \
	  grep -q "rtl/$$file:$$line:" $(DATA_WINDOW_DIR)/short.log \
	    || { echo "test-data-windows: $$name did not fail"; exit 1; }; \
	  echo "test-data-windows: $$name failed on its short window"; \
	done
	@echo "test-data-windows: every window cut short was refused, as it must"

# SWAP_ENABLE at six lanes, outside CI
# The RTL runs at LANES = 6 under tests/cases/lanes_six_swap_tb.sv with the bench's
# model, once for each seed: lines 0 to 2 go off and on while proposals are left over
# at every vector.
LANES_SIX_SWAP_SEEDS ?= 1 2 3
LANES_SIX_SWAP_SOURCE ?= .
LANES_SIX_SWAP_RUN ?= swap

.PHONY: lanes-six-swap test-lanes-six-swap lanes-six-swap-case

# $(1) run name, $(2) folder with design.json, rtl/ and tb/
define lanes_six_swap
	@rm -rf $(LANES_SIX_DIR)/$(1)
	@mkdir -p $(LANES_SIX_DIR)/$(1)
	@test -f $(2)/design.json || { echo "FAIL lanes_six_swap: no design in $(2)"; exit 1; }
	@sed -E 's/^( *parameter int LANES = )[0-9]+;/\16;/' $(2)/rtl/nse_pkg.sv > $(LANES_SIX_DIR)/$(1)/nse_pkg.sv
	@grep -q '^ *parameter int LANES = 6;' $(LANES_SIX_DIR)/$(1)/nse_pkg.sv \
	  || { echo "FAIL lanes_six_swap: no LANES parameter in $(2)/rtl/nse_pkg.sv"; exit 1; }
	$(call design_list,$(2),$(LANES_SIX_DIR)/$(1)/nse_pkg.sv,$(LANES_SIX_DIR)/$(1)/files.f)
	@status=0; \
	for seed in $(LANES_SIX_SWAP_SEEDS); do \
	  log=$(LANES_SIX_DIR)/$(1)/seed$$seed.log; \
	  echo "Six lanes with SWAP_ENABLE on $(if $(filter .,$(2)),the working tree,$(2)), seed $$seed"; \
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

lanes-six-swap: $(KIT_IHP)/kit.mk
	$(call lanes_six_swap,swap,.)

lanes-six-swap-case: $(KIT_IHP)/kit.mk
	$(call lanes_six_swap,$(LANES_SIX_SWAP_RUN),$(LANES_SIX_SWAP_SOURCE))

# The run must fail on the RTL with the monitor's mask taken out, which sends the
# proposals of lines 0 to 2 and counts them as drops.
LANES_SIX_SWAP_BAD := $(LANES_SIX_DIR)/swap_no_mask_src
LANES_SIX_SWAP_EXPECT := ^FAIL cycle [0-9]+: proposal [0-9a-f]+ \(tone [0-9]+ line [0-2]\) is not in the model's list

test-lanes-six-swap: $(KIT_IHP)/kit.mk
	@rm -rf $(LANES_SIX_SWAP_BAD)
	@mkdir -p $(LANES_SIX_SWAP_BAD)
	@cp -r rtl tb design.json $(LANES_SIX_SWAP_BAD)/
	@sed -f tests/cases/lanes_six_swap_no_mask.sed rtl/nse_monitor.sv > $(LANES_SIX_SWAP_BAD)/rtl/nse_monitor.sv
	@! cmp -s rtl/nse_monitor.sv $(LANES_SIX_SWAP_BAD)/rtl/nse_monitor.sv \
	  || { echo "FAIL lanes_six_swap: tests/cases/lanes_six_swap_no_mask.sed changed nothing"; exit 1; }
	@if $(MAKE) --no-print-directory lanes-six-swap-case LANES_SIX_SWAP_SEEDS=1 LANES_SIX_SWAP_RUN=swap_no_mask \
	  LANES_SIX_SWAP_SOURCE=$(LANES_SIX_SWAP_BAD) > $(LANES_SIX_DIR)/swap_no_mask.out 2>&1; then \
	  cat $(LANES_SIX_DIR)/swap_no_mask.out; echo "test-lanes-six-swap: the run passed the RTL without the mask"; exit 1; \
	fi
	@grep -E '^FAIL' $(LANES_SIX_DIR)/swap_no_mask.out | head -4
	@grep -Eq "$(LANES_SIX_SWAP_EXPECT)" $(LANES_SIX_DIR)/swap_no_mask.out
	@echo "test-lanes-six-swap: the run failed the RTL without the mask, as it must"

# nse2k at five lanes, outside CI
# A steady stream of one power word under test reads, a fill and test writes of that word, on
# a copy of the package with LANES = 5, built with nse2k's defines and design list. Power pair
# 3's relay stage makes its window as long as the slot there. LANES_FIVE_COMMIT runs that
# commit's RTL instead of the working tree's.
LANES_FIVE_DIR := $(BUILD)/lanes5_nse2k
LANES_FIVE_COMMIT ?=
LANES_FIVE_LIMIT ?= 900
LANES_FIVE_DEFINES := $(shell python3 -c 'import json; defines = json.load(open("design_nse2k.json")).get("defines") or {}; \
  print(" ".join(name + ("=" + str(value) if str(value) else "") for name, value in defines.items()))')

.PHONY: lanes-five-nse2k test-lanes-five-nse2k lanes-five-nse2k-case

lanes-five-nse2k: RTL_DEFINES := $(LANES_FIVE_DEFINES)

# $(1) run name, $(2) design folder
define lanes_five
	@rm -rf $(LANES_FIVE_DIR)/$(1)
	@mkdir -p $(LANES_FIVE_DIR)/$(1)
	@test -f $(2)/design_nse2k.json || { echo "FAIL lanes_five_nse2k: no design of nse2k in $(2)"; exit 1; }
	@sed -E 's/^( *parameter int LANES = )[0-9]+;/\15;/' $(2)/rtl/nse_pkg.sv > $(LANES_FIVE_DIR)/$(1)/nse_pkg.sv
	@grep -q '^ *parameter int LANES = 5;' $(LANES_FIVE_DIR)/$(1)/nse_pkg.sv \
	  || { echo "FAIL lanes_five_nse2k: no LANES parameter in $(2)/rtl/nse_pkg.sv"; exit 1; }
	$(call design_list,$(2),$(LANES_FIVE_DIR)/$(1)/nse_pkg.sv,$(LANES_FIVE_DIR)/$(1)/files.f,design_nse2k.json)
	@echo "nse2k at five lanes on $(if $(filter .,$(2)),the working tree,$(2))"
	@timeout $(LANES_FIVE_LIMIT) $(SIM_CHECK) lanes_five_nse2k_tb +seed=$(SIM_SEED) tb/nse_model_pkg.sv \
	  scripts/lanes_five_nse2k_tb.sv -f $(LANES_FIVE_DIR)/$(1)/files.f $(IHP_MODELS) > $(LANES_FIVE_DIR)/$(1)/sim.log 2>&1 \
	  && status=0 || status=$$?; \
	grep -E '^(lanes_five|PASS|FAIL)' $(LANES_FIVE_DIR)/$(1)/sim.log || true; \
	grep -E -A1 '^ERROR' $(LANES_FIVE_DIR)/$(1)/sim.log | head -20 || true; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS lanes_five_nse2k' $(LANES_FIVE_DIR)/$(1)/sim.log; then \
	  grep -q '^FAIL lanes_five_nse2k' $(LANES_FIVE_DIR)/$(1)/sim.log || echo "FAIL lanes_five_nse2k: the simulation ended with status $$status"; \
	  exit 1; \
	fi
endef

# the commit's RTL and nse2k's design list, unpacked for a run
$(LANES_FIVE_DIR)/commit_%/design_nse2k.json:
	@rm -rf $(@D)
	@mkdir -p $(@D)
	git archive $* rtl design_nse2k.json | tar -x -C $(@D)

lanes-five-nse2k: $(KIT_IHP)/kit.mk $(if $(LANES_FIVE_COMMIT),$(LANES_FIVE_DIR)/commit_$(LANES_FIVE_COMMIT)/design_nse2k.json)
	$(call lanes_five,$(if $(LANES_FIVE_COMMIT),run_$(LANES_FIVE_COMMIT),working),$(if $(LANES_FIVE_COMMIT),$(LANES_FIVE_DIR)/commit_$(LANES_FIVE_COMMIT),.))

# the edit goes to a copy of the working tree's RTL, never to rtl/
lanes-five-nse2k-case: RTL_DEFINES := $(LANES_FIVE_DEFINES)
lanes-five-nse2k-case: $(KIT_IHP)/kit.mk
	@rm -rf $(LANES_FIVE_DIR)/$(LANES_FIVE_CASE)_design
	@mkdir -p $(LANES_FIVE_DIR)/$(LANES_FIVE_CASE)_design
	@cp -r rtl design_nse2k.json $(LANES_FIVE_DIR)/$(LANES_FIVE_CASE)_design/
	@sed -f tests/cases/$(LANES_FIVE_CASE).sed rtl/nse_memctl.sv > $(LANES_FIVE_DIR)/$(LANES_FIVE_CASE)_design/rtl/nse_memctl.sv
	@! cmp -s rtl/nse_memctl.sv $(LANES_FIVE_DIR)/$(LANES_FIVE_CASE)_design/rtl/nse_memctl.sv \
	  || { echo "FAIL lanes_five_nse2k: tests/cases/$(LANES_FIVE_CASE).sed changed nothing"; exit 1; }
	$(call lanes_five,$(LANES_FIVE_CASE),$(LANES_FIVE_DIR)/$(LANES_FIVE_CASE)_design)

# The run must fail on the RTL before the memory control requested cycles for a word in
# flight, where a test read of the relayed pair's streamed word waits as long as the stream,
# and on two edits of the working tree's memory control: an access that no longer waits for
# its word in flight, whose test writes and fill are lost under the update's write-back, and
# a request that outlives its grant and holds feq_ready low one cycle too long.
LANES_FIVE_STARVED ?= 43ab292
LANES_FIVE_CASES := lanes_five_flight_ignored lanes_five_request_held
LANES_FIVE_EXPECT_starved := ^FAIL cycle [0-9]+: read of the streamed word of relayed pair 3 took [0-9]+ pclk cycles
LANES_FIVE_EXPECT_lanes_five_flight_ignored := ^FAIL cycle [0-9]+: pair 3 streamed word reads [0-9a-f]+ after the stream, which is the test write
LANES_FIVE_EXPECT_lanes_five_request_held := ^FAIL cycle [0-9]+: vector accepted [0-9]+ cycles after the last one under a steady stream

test-lanes-five-nse2k: $(KIT_IHP)/kit.mk
	@mkdir -p $(LANES_FIVE_DIR)
	@if $(MAKE) --no-print-directory lanes-five-nse2k LANES_FIVE_COMMIT=$(LANES_FIVE_STARVED) \
	  > $(LANES_FIVE_DIR)/starved.out 2>&1; then \
	  cat $(LANES_FIVE_DIR)/starved.out; echo "test-lanes-five-nse2k: the run passed $(LANES_FIVE_STARVED)"; exit 1; \
	fi
	@for case in $(LANES_FIVE_CASES); do \
	  if $(MAKE) --no-print-directory lanes-five-nse2k-case LANES_FIVE_CASE=$$case > $(LANES_FIVE_DIR)/$$case.out 2>&1; then \
	    cat $(LANES_FIVE_DIR)/$$case.out; echo "test-lanes-five-nse2k: the run passed $$case"; exit 1; \
	  fi; \
	done
	@for case in starved $(LANES_FIVE_CASES); do \
	  grep -E '^FAIL' $(LANES_FIVE_DIR)/$$case.out | head -3; \
	done
	@grep -Eq '$(LANES_FIVE_EXPECT_starved)' $(LANES_FIVE_DIR)/starved.out
	@grep -Eq '$(LANES_FIVE_EXPECT_lanes_five_flight_ignored)' $(LANES_FIVE_DIR)/lanes_five_flight_ignored.out
	@grep -Eq '$(LANES_FIVE_EXPECT_lanes_five_request_held)' $(LANES_FIVE_DIR)/lanes_five_request_held.out
	@echo "test-lanes-five-nse2k: the run failed $(LANES_FIVE_STARVED) on the starved read and both edited memory controls, as it must"

# clock-gate holds
# A group whose gate is wider than its old load condition asserts that it holds while the
# gate is closed. gate-holds runs the bench's runs that exercise four such groups on the
# working tree, and test-gate-holds must see each assertion fail on a copy of the RTL whose
# gate enable is narrowed below the group's load condition.
GATE_HOLDS_DIR := $(CHECKS)/gate_holds
GATE_HOLDS_FILE = $(or $(GATE_HOLDS_FILE_$(GATE_HOLDS_CASE)),rtl/nse_regs.sv)
GATE_HOLDS_FILE_gate_holds_group_number := rtl/nse_input.sv
GATE_HOLDS_CASES := gate_holds_swap_drops gate_holds_settings gate_holds_thresholds gate_holds_group_number
GATE_HOLDS_RUN_gate_holds_swap_drops := +test=backpressure +seed=2
GATE_HOLDS_RUN_gate_holds_settings := +test=registers +seed=10
GATE_HOLDS_RUN_gate_holds_thresholds := +test=registers +seed=10
GATE_HOLDS_RUN_gate_holds_group_number := +test=workload +seed=1
GATE_HOLDS_EXPECT_gate_holds_swap_drops := swap_drops_held
GATE_HOLDS_EXPECT_gate_holds_settings := settings_held
GATE_HOLDS_EXPECT_gate_holds_thresholds := thresholds_held
GATE_HOLDS_EXPECT_gate_holds_group_number := group_number_held

.PHONY: gate-holds test-gate-holds gate-holds-case

# $(1) run name, $(2) design folder, $(3) bench plusargs
define gate_holds
	@mkdir -p $(GATE_HOLDS_DIR)
	@python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))' \
	  $(2) > $(GATE_HOLDS_DIR)/$(1).f
	@timeout $(CHECK_TIMEOUT) $(SIM_BENCH) nse_tb $(3) $(BENCH_PERIOD_ARG) $(BENCH_FILES) -f $(GATE_HOLDS_DIR)/$(1).f $(IHP_MODELS) \
	  > $(GATE_HOLDS_DIR)/$(1).log 2>&1 \
	  && status=0 || status=$$?; \
	grep -E -A1 '^ERROR' $(GATE_HOLDS_DIR)/$(1).log | head -4 || true; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(GATE_HOLDS_DIR)/$(1).log; then \
	  echo "FAIL gate_holds $(1): $(3) ended with status $$status"; \
	  exit 1; \
	fi; \
	echo "PASS gate_holds $(1): $(3)"
endef

gate-holds: $(KIT_IHP)/kit.mk
	$(call gate_holds,working_swap_drops,.,$(GATE_HOLDS_RUN_gate_holds_swap_drops))
	$(call gate_holds,working_settings,.,$(GATE_HOLDS_RUN_gate_holds_settings))
	$(call gate_holds,working_thresholds,.,$(GATE_HOLDS_RUN_gate_holds_thresholds))
	$(call gate_holds,working_group_number,.,$(GATE_HOLDS_RUN_gate_holds_group_number))

test-gate-holds: $(KIT_IHP)/kit.mk
	@mkdir -p $(GATE_HOLDS_DIR)
	@for case in $(GATE_HOLDS_CASES); do \
	  if $(MAKE) --no-print-directory gate-holds-case GATE_HOLDS_CASE=$$case > $(GATE_HOLDS_DIR)/$$case.out 2>&1; then \
	    cat $(GATE_HOLDS_DIR)/$$case.out; echo "test-gate-holds: the bench passed $$case"; exit 1; \
	  fi; \
	done
	@for case in $(GATE_HOLDS_CASES); do \
	  grep -E '^(FAIL|ERROR|  *Time)' $(GATE_HOLDS_DIR)/$$case.out | head -3; \
	done
	@grep -q 'Scope: nse_tb.dut.u_regs.$(GATE_HOLDS_EXPECT_gate_holds_swap_drops)$$' $(GATE_HOLDS_DIR)/gate_holds_swap_drops.out
	@grep -q 'Scope: nse_tb.dut.u_regs.$(GATE_HOLDS_EXPECT_gate_holds_settings)$$' $(GATE_HOLDS_DIR)/gate_holds_settings.out
	@grep -q 'Scope: nse_tb.dut.u_regs.$(GATE_HOLDS_EXPECT_gate_holds_thresholds)$$' $(GATE_HOLDS_DIR)/gate_holds_thresholds.out
	@grep -q 'Scope: nse_tb.dut.u_input.$(GATE_HOLDS_EXPECT_gate_holds_group_number)$$' $(GATE_HOLDS_DIR)/gate_holds_group_number.out
	@echo "test-gate-holds: the four narrowed gates failed their hold assertions, as they must"

# the edit goes to a copy of the RTL, never to rtl/
gate-holds-case:
	@rm -rf $(GATE_HOLDS_DIR)/$(GATE_HOLDS_CASE)_design
	@mkdir -p $(GATE_HOLDS_DIR)/$(GATE_HOLDS_CASE)_design
	@cp -r rtl design.json $(GATE_HOLDS_DIR)/$(GATE_HOLDS_CASE)_design/
	@sed -f tests/cases/$(GATE_HOLDS_CASE).sed $(GATE_HOLDS_FILE) > $(GATE_HOLDS_DIR)/$(GATE_HOLDS_CASE)_design/$(GATE_HOLDS_FILE)
	@! cmp -s $(GATE_HOLDS_FILE) $(GATE_HOLDS_DIR)/$(GATE_HOLDS_CASE)_design/$(GATE_HOLDS_FILE) \
	  || { echo "FAIL gate_holds: tests/cases/$(GATE_HOLDS_CASE).sed changed nothing"; exit 1; }
	$(call gate_holds,$(GATE_HOLDS_CASE),$(GATE_HOLDS_DIR)/$(GATE_HOLDS_CASE)_design,$(GATE_HOLDS_RUN_$(GATE_HOLDS_CASE)))
