# Sign-off from a clean checkout, IR-drop feed points and the hand-off views

SIGNOFF_FINAL_DEF := $(LEVEL_FINAL).def
SIGNOFF_FINAL_GDS := $(LEVEL_FINAL).gds
INTEGRATION := $(BUILD)/integration/$(LEVEL)
SIGNOFF_TCL = PLATFORM_DIR=$(PLATFORM_DIR) CHECK_SETTINGS=$(FLOW_SETTINGS) $(PNR) $(PNR_FLAGS)

.PHONY: signoff layout-all feed-points test-feed-points views views-check test-views-sdc test-views-check

# whole sign-off
# Every stage is asked for in order, so a clean checkout builds both kits' netlists and
# the layout to GDS before the command and our own checks judge it.
layout-all:
	$(MAKE) --no-print-directory kit synth synth-sky130
	$(MAKE) --no-print-directory floorplan grid place cts shift-hold grt route eco final

# Each level is built and judged in turn. Each step runs even when one before it failed,
# and the target fails if any did. A release run passes SIGNOFF_FLAGS=--release.
SIGNOFF_LEVELS ?= nse nse2k
SIGNOFF_FAILED := $(BUILD)/integration/signoff.failed
SIGNOFF_FLAGS ?=

signoff:
	@mkdir -p $(dir $(SIGNOFF_FAILED))
	@rm -f $(SIGNOFF_FAILED)
	@for level in $(SIGNOFF_LEVELS); do \
	  if $(MAKE) --no-print-directory layout-all LEVEL=$$level; then \
	    $(MAKE) --no-print-directory signoff-level LEVEL=$$level || touch $(SIGNOFF_FAILED); \
	  else \
	    echo "signoff: the layout of $$level FAILED"; touch $(SIGNOFF_FAILED); \
	  fi; \
	done
	@for level in $(SIGNOFF_LEVELS); do \
	  $(MAKE) --no-print-directory views LEVEL=$$level || touch $(SIGNOFF_FAILED); \
	done
	@if [ "$(filter nse nse2k,$(SIGNOFF_LEVELS))" = "nse nse2k" ]; then \
	  $(MAKE) --no-print-directory views-clash || touch $(SIGNOFF_FAILED); \
	fi
	@if [ -f $(SIGNOFF_FAILED) ]; then echo "signoff: FAILED"; exit 1; fi
	@echo "signoff: every step passed"

# one level: its feed points, the command and our own checks
.PHONY: signoff-level
signoff-level:
	@echo "Sign-off of $(LEVEL)"
	@failed=0; \
	$(MAKE) --no-print-directory feed-points-current || failed=1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(THREADS) || failed=1; \
	$(MAKE) --no-print-directory -k checks || failed=1; \
	if [ $$failed -ne 0 ]; then echo "signoff-level: $(LEVEL) FAILED"; exit 1; fi

# feed points
# The chip feeds the block where its TopMetal2 straps cross our TopMetal1 straps: a VDD
# strap every pitch from the offset, and a VSS strap half a pitch above each.
FEED_PITCH_UM ?= 150
FEED_OFFSET_UM ?= 75
FEED_CORNER ?= typ_1p20V_25C
FEED_MODE ?= func
FEED_DEF ?= $(firstword $(wildcard $(SIGNOFF_FINAL_DEF)) $(FLOW_BUILD)/2_grid.def)
FEED_OUTPUT ?= signoff/$(LEVEL)_power.toml

# $(1) DEF, $(2) output, $(3) pitch, $(4) offset, $(5) log
define feed_points
	@test -f "$(1)" || { echo "FAIL feed_points: $(1) is missing"; exit 1; }
	@mkdir -p $(INTEGRATION)
	@FEED_DEF=$(1) FEED_OUTPUT=$(2) FEED_PITCH_UM=$(3) FEED_OFFSET_UM=$(4) \
	  FEED_CORNER=$(FEED_CORNER) FEED_MODE=$(FEED_MODE) \
	  $(SIGNOFF_TCL) scripts/feed_points.tcl > $(5) 2>&1 \
	  && status=0 || status=$$?; \
	grep -E '^(feed_points|PASS|FAIL)' $(5) || true; \
	if [ $$status -ne 0 ]; then \
	  grep -q '^FAIL feed_points' $(5) || echo "FAIL feed_points: ended with status $$status"; \
	  exit 1; \
	fi
endef

feed-points:
	$(call feed_points,$(FEED_DEF),$(FEED_OUTPUT),$(FEED_PITCH_UM),$(FEED_OFFSET_UM),$(INTEGRATION)/feed_points.log)

# The committed points must be those of the final layout's grid.
.PHONY: feed-points-current
feed-points-current:
	$(call feed_points,$(SIGNOFF_FINAL_DEF),$(INTEGRATION)/$(LEVEL)_power.toml,$(FEED_PITCH_UM),$(FEED_OFFSET_UM),$(INTEGRATION)/feed_points_final.log)
	@cmp -s <(tail -n +2 $(INTEGRATION)/$(LEVEL)_power.toml) <(tail -n +2 $(FEED_OUTPUT)) \
	  || { echo "FAIL feed_points: $(FEED_OUTPUT) differs from the points of $(SIGNOFF_FINAL_DEF)"; exit 1; }

# The script must fail on a grid whose straps stop at Metal5, and on chip straps that
# lie beyond the block.
FEED_TEST_DEF ?= $(FLOW_BUILD)/2_grid.def

test-feed-points:
	@test -f $(FEED_TEST_DEF) || { echo "FAIL test-feed-points: $(FEED_TEST_DEF) is missing"; exit 1; }
	@mkdir -p $(INTEGRATION)
	@sed -f tests/cases/feed_points_no_top_straps.sed $(FEED_TEST_DEF) > $(INTEGRATION)/no_top_straps.def
	@if $(MAKE) --no-print-directory feed-points FEED_DEF=$(INTEGRATION)/no_top_straps.def \
	  FEED_OUTPUT=$(INTEGRATION)/no_top_straps.toml > $(INTEGRATION)/no_top_straps.out 2>&1; then \
	  cat $(INTEGRATION)/no_top_straps.out; echo "test-feed-points: the script passed a grid without TopMetal1"; exit 1; \
	fi
	@grep -E '^FAIL' $(INTEGRATION)/no_top_straps.out
	@grep -q '^FAIL feed_points: .* has no TopMetal1 straps on VDD' $(INTEGRATION)/no_top_straps.out
	@if $(MAKE) --no-print-directory feed-points FEED_DEF=$(FEED_TEST_DEF) FEED_OFFSET_UM=5000 \
	  FEED_OUTPUT=$(INTEGRATION)/far_offset.toml > $(INTEGRATION)/far_offset.out 2>&1; then \
	  cat $(INTEGRATION)/far_offset.out; echo "test-feed-points: the script passed chip straps beyond the block"; exit 1; \
	fi
	@grep -E '^FAIL' $(INTEGRATION)/far_offset.out
	@grep -q '^FAIL feed_points: no TopMetal2 strap of VDD' $(INTEGRATION)/far_offset.out
	@echo "test-feed-points: the script failed both grids, as it must"

# hand-off views
# Each corner's Liberty and SPEF are written in a session of their own, with only that
# corner loaded, from the functional constraints without their input drivers. The views
# take the netlists and the trace comparison that the flow and the checks have made.
VIEWS := $(BUILD)/views$(LEVEL_SUFFIX)
VIEW_CORNERS ?= slow:slow_1p08V_125C typical:typ_1p20V_25C fast:fast_1p32V_m40C
VIEW_MODES ?= func shift
MODEL_SDC := $(VIEWS)/model_sdc
VIEW_LOGS := $(VIEWS)/logs
TRACE_REPORT := $(TRACE_DIR)/compare.log
VIEW_CORNER_NAMES := $(foreach pair,$(VIEW_CORNERS),$(lastword $(subst :, ,$(pair))))

# Sign-off judges a level under the RTL's top name, so the views are written under that
# name first. A level whose views carry a name of their own then has them renamed, and
# the files written under the top's name move to VIEWS_SIGNED, where views-names finds them.
VIEW_TOP := $(call design_value,$(LEVEL_DESIGN),["top"])
VIEW_NAME := $(LEVEL)
VIEW_RENAMED := $(filter-out $(VIEW_TOP),$(VIEW_NAME))
VIEWS_DEF := $(if $(VIEW_RENAMED),$(VIEWS)/$(VIEW_NAME).def,$(SIGNOFF_FINAL_DEF))
VIEWS_SIGNED := $(INTEGRATION)/views_signed
VIEW_NAME_LIST := $(VIEW_LOGS)/names.txt
VIEW_KIT_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/$(KIT_IHP_MACRO).gds
VIEW_RENAME = python3 scripts/views_rename.py
VIEW_RENAME_NAMES = --old $(VIEW_TOP) --new $(VIEW_NAME) --kit-gds $(VIEW_KIT_GDS)

views:
	@$(MAKE) --no-print-directory views-level
	$(if $(VIEW_RENAMED),@$(MAKE) --no-print-directory views-rename)
	@$(MAKE) --no-print-directory views-check
	ls -l $(VIEWS) $(VIEWS)/sdc $(VIEWS)/sky130

.PHONY: views-level views-rename
views-level:
	@for file in $(SIGNOFF_FINAL_DEF) $(SIGNOFF_FINAL_GDS) $(LEVEL_SYNTH_NETLIST) $(LEVEL_SKY130_NETLIST) $(TRACE_REPORT); do \
	  test -f $$file || { echo "views: $$file is missing"; exit 1; }; \
	done
	@test $(TRACE_REPORT) -nt $(SIGNOFF_FINAL_DEF) -a $(TRACE_REPORT) -nt $(LEVEL_SKY130_NETLIST) \
	  || { echo "views: $(TRACE_REPORT) is older than the final layout or the sky130 netlist; run make trace-compare"; exit 1; }
	@grep -q '^PASS trace_compare' $(TRACE_REPORT) || { echo "views: $(TRACE_REPORT) holds no pass"; exit 1; }
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/sdc $(VIEWS)/sky130 $(MODEL_SDC) $(VIEW_LOGS)

# layout, netlists and abstract
	cp $(SIGNOFF_FINAL_GDS) $(VIEWS)/$(VIEW_TOP).gds
	cp $(LEVEL_SYNTH_NETLIST) $(VIEWS)/$(VIEW_TOP)_synth.v
	VIEWS_DEF=$(SIGNOFF_FINAL_DEF) VIEWS_LEF=$(VIEWS)/$(VIEW_TOP).lef VIEWS_NETLIST=$(VIEWS)/$(VIEW_TOP).v \
	  $(SIGNOFF_TCL) scripts/views_abstract.tcl > $(VIEW_LOGS)/abstract.log 2>&1 \
	  || { tail -20 $(VIEW_LOGS)/abstract.log; exit 1; }

# technology wrappers, one file list a kit
	printf '%s\n' $(filter rtl/tech/ihp/%,$(DESIGN_FILES)) > $(VIEWS)/tech_ihp.f
	printf '%s\n' $(filter rtl/tech/sky130/%,$(SKY130_FILES)) > $(VIEWS)/tech_sky130.f
	test -s $(VIEWS)/tech_ihp.f -a -s $(VIEWS)/tech_sky130.f
	cp --parents $$(cat $(VIEWS)/tech_ihp.f $(VIEWS)/tech_sky130.f) $(VIEWS)/

# sky130 reference and its trace comparison
	cp $(LEVEL_SKY130_NETLIST) $(VIEWS)/sky130/$(VIEW_TOP).v
	cp $(TRACE_REPORT) $(VIEWS)/sky130/trace_compare.log
	cp $(TRACE_DIR)/sky130.log $(VIEWS)/sky130/workload_sky130.log
	cp $(TRACE_DIR)/ihp.log $(VIEWS)/sky130/workload_ihp.log
	for test in $(LEVEL_TRACE_TESTS); do \
	  cp $(TRACE_DIR)/compare_$$test.log $(VIEWS)/sky130/trace_compare_$$test.log; \
	done

# timing models, parasitics and standalone constraints, a corner at a time
	for file in $(filter-out $(SKY130_SDC),$(wildcard constraints/nse_*.sdc)); do sed '/^set_driving_cell/d' $$file > $(MODEL_SDC)/$$(basename $$file); done
	! grep -q set_driving_cell $(MODEL_SDC)/*.sdc
	for pair in $(VIEW_CORNERS); do \
	  corner=$${pair%%:*}; name=$${pair##*:}; \
	  VIEWS_DEF=$(SIGNOFF_FINAL_DEF) VIEWS_CORNER=$$corner VIEWS_LIBRARY=$(VIEW_TOP)_$$name \
	    VIEWS_SDC=$(MODEL_SDC)/nse_func.sdc VIEWS_LIB=$(VIEWS)/$(VIEW_TOP)_$$name.lib VIEWS_SPEF=$(VIEWS)/$(VIEW_TOP)_$$name.spef \
	    $(SIGNOFF_TCL) scripts/views_timing.tcl > $(VIEW_LOGS)/timing_$$name.log 2>&1 \
	    || { tail -20 $(VIEW_LOGS)/timing_$$name.log; exit 1; }; \
	  for mode in $(VIEW_MODES); do \
	    VIEWS_DEF=$(SIGNOFF_FINAL_DEF) VIEWS_CORNER=$$corner VIEWS_SPEF=$(VIEWS)/$(VIEW_TOP)_$$name.spef \
	      VIEWS_MODE_SDC=constraints/nse_$$mode.sdc VIEWS_STANDALONE_SDC=$(VIEWS)/sdc/$(VIEW_TOP)_$${mode}_$$name.sdc \
	      $(SIGNOFF_TCL) scripts/views_sdc.tcl > $(VIEW_LOGS)/sdc_$${mode}_$$name.log 2>&1 \
	      || { tail -20 $(VIEW_LOGS)/sdc_$${mode}_$$name.log; exit 1; }; \
	    grep '^views_sdc' $(VIEW_LOGS)/sdc_$${mode}_$$name.log; \
	  done; \
	done

# names of the views
# The copies of the signed-off layout and netlists are renamed from those files, and the
# DEF joins them. The views that the scripts wrote under the top's name move to
# VIEWS_SIGNED and are renamed from there. Each row of the list names a view and its source.
VIEW_COPIES := $(VIEW_TOP).gds:$(SIGNOFF_FINAL_GDS) $(VIEW_TOP)_synth.v:$(LEVEL_SYNTH_NETLIST) \
  sky130/$(VIEW_TOP).v:$(LEVEL_SKY130_NETLIST)
VIEW_WRITTEN := $(VIEW_TOP).lef $(VIEW_TOP).v $(foreach name,$(VIEW_CORNER_NAMES),$(VIEW_TOP)_$(name).lib $(VIEW_TOP)_$(name).spef) \
  $(foreach mode,$(VIEW_MODES),$(foreach name,$(VIEW_CORNER_NAMES),sdc/$(VIEW_TOP)_$(mode)_$(name).sdc))
view_renamed = $(VIEWS)/$(patsubst ./%,%,$(dir $(1)))$(patsubst $(VIEW_TOP)%,$(VIEW_NAME)%,$(notdir $(1)))

views-rename:
	@test -n "$(VIEW_RENAMED)" || { echo "views-rename: the views of $(LEVEL) keep the name $(VIEW_TOP)"; exit 1; }
	rm -rf $(VIEWS_SIGNED)
	mkdir -p $(VIEWS_SIGNED)/sdc
	echo "$(VIEWS)/$(VIEW_NAME).def $(SIGNOFF_FINAL_DEF)" > $(VIEW_NAME_LIST)
	$(foreach pair,$(VIEW_COPIES),rm $(VIEWS)/$(firstword $(subst :, ,$(pair))); \
	  echo "$(call view_renamed,$(firstword $(subst :, ,$(pair)))) $(lastword $(subst :, ,$(pair)))" >> $(VIEW_NAME_LIST);)
	$(foreach file,$(VIEW_WRITTEN),mv $(VIEWS)/$(file) $(VIEWS_SIGNED)/$(file); \
	  echo "$(call view_renamed,$(file)) $(VIEWS_SIGNED)/$(file)" >> $(VIEW_NAME_LIST);)
	$(VIEW_RENAME) rename --list $(VIEW_NAME_LIST) $(VIEW_RENAME_NAMES)

# own checks of the views
# The standalone constraints must give every port the slack that the project's give,
# at the first corner. The abstract must match the DEF's outline and pins, and each
# timing model the block's own port timing at its corner.
VIEW_CHECK_CORNER := $(firstword $(subst :, ,$(firstword $(VIEW_CORNERS))))
VIEW_CHECK_NAME := $(lastword $(subst :, ,$(firstword $(VIEW_CORNERS))))
VIEW_SLACK_TOLERANCE_NS ?= 0.001
VIEW_CHECK_TOLERANCE_NS ?= 0.005
VIEW_DELAY_TOLERANCE_NS ?= 0.05
VIEW_OBSTRUCTIONS ?= Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
VIEW_PORTS = PORT_DEF=$(VIEWS_DEF) $(SIGNOFF_TCL)

# $(1) run name, $(2) mode, $(3) standalone constraints
define views_sdc_check
	@mkdir -p $(VIEW_LOGS)
	@PORT_CORNER=$(VIEW_CHECK_CORNER) PORT_SPEF=$(VIEWS)/$(VIEW_NAME)_$(VIEW_CHECK_NAME).spef PORT_SDC=constraints/nse_$(2).sdc \
	  PORT_SLACKS=$(VIEW_LOGS)/$(1)_project.txt $(VIEW_PORTS) scripts/views_sdc_check.tcl > $(VIEW_LOGS)/$(1)_project.log 2>&1 \
	  || { tail -5 $(VIEW_LOGS)/$(1)_project.log; echo "FAIL views_sdc: no port slacks under constraints/nse_$(2).sdc"; exit 1; }
	@PORT_CORNER=$(VIEW_CHECK_CORNER) PORT_SPEF=$(VIEWS)/$(VIEW_NAME)_$(VIEW_CHECK_NAME).spef PORT_SDC=$(3) \
	  PORT_SLACKS=$(VIEW_LOGS)/$(1).txt PORT_REFERENCE=$(VIEW_LOGS)/$(1)_project.txt PORT_TOLERANCE_NS=$(VIEW_SLACK_TOLERANCE_NS) \
	  $(VIEW_PORTS) scripts/views_sdc_check.tcl > $(VIEW_LOGS)/$(1).log 2>&1 \
	  && status=0 || status=$$?; \
	grep -E '^(views_sdc|PASS|FAIL|\S+ (setup|hold):)' $(VIEW_LOGS)/$(1).log || true; \
	if [ $$status -ne 0 ]; then \
	  grep -q '^FAIL views_sdc' $(VIEW_LOGS)/$(1).log || echo "FAIL views_sdc: ended with status $$status"; \
	  exit 1; \
	fi
endef

# $(1) abstract, $(2) timing models
define views_check
	@python3 scripts/views_check.py --def $(VIEWS_DEF) --lef $(1) --obstructions "$(VIEW_OBSTRUCTIONS)" \
	  --check-tolerance $(VIEW_CHECK_TOLERANCE_NS) --delay-tolerance $(VIEW_DELAY_TOLERANCE_NS) \
	  $(foreach pair,$(VIEW_CORNERS),$(VIEWS)/$(VIEW_NAME)_$(lastword $(subst :, ,$(pair))).lib=$(VIEW_LOGS)/port_timing_$(lastword $(subst :, ,$(pair))).txt) \
	  $(2)
endef

VIEW_SDC_CHECKS := $(addprefix views-sdc-check-,$(VIEW_MODES))
.PHONY: $(VIEW_SDC_CHECKS)

$(VIEW_SDC_CHECKS): views-sdc-check-%:
	@if grep -nE '^ *source|reference_pin|at_mean_arrival' $(VIEWS)/sdc/$(VIEW_NAME)_$*_*.sdc; then \
	  echo "FAIL views_sdc: the standalone constraints of $* read the sign-off helper"; exit 1; \
	fi
	$(call views_sdc_check,slack_$*,$*,$(VIEWS)/sdc/$(VIEW_NAME)_$*_$(VIEW_CHECK_NAME).sdc)

views-check: $(VIEW_SDC_CHECKS)
	@test -f $(VIEWS)/$(VIEW_NAME).lef || { echo "FAIL views_check: $(VIEWS)/$(VIEW_NAME).lef is missing"; exit 1; }
	@for pair in $(VIEW_CORNERS); do \
	  corner=$${pair%%:*}; name=$${pair##*:}; \
	  PORT_CORNER=$$corner PORT_SPEF=$(VIEWS)/$(VIEW_NAME)_$$name.spef PORT_SDC=$(MODEL_SDC)/nse_func.sdc \
	    PORT_TIMING=$(VIEW_LOGS)/port_timing_$$name.txt $(VIEW_PORTS) scripts/views_port_timing.tcl \
	    > $(VIEW_LOGS)/port_timing_$$name.log 2>&1 \
	    || { tail -5 $(VIEW_LOGS)/port_timing_$$name.log; echo "FAIL views_check: no port timing at $$name"; exit 1; }; \
	done
	$(call views_check,$(VIEWS)/$(VIEW_NAME).lef,)
	@$(MAKE) --no-print-directory $(VIEW_PIN_CHECK_$(LEVEL))
	$(if $(VIEW_RENAMED),@$(MAKE) --no-print-directory views-names)

# Each level's abstract is also held to pins of its own: nse to release 1.2's, on which
# the chip placed it, and nse2k to its committed pin table.
VIEW_PIN_CHECK_nse := views-check-release-1-2
VIEW_PIN_CHECK_nse2k := views-pins

# The slack comparison must fail on a copy whose feq_valid arrives 0.5 ns later.
test-views-sdc:
	@test -f $(VIEWS)/sdc/$(VIEW_NAME)_func_$(VIEW_CHECK_NAME).sdc || { echo "FAIL test-views-sdc: no views in $(VIEWS)"; exit 1; }
	@sed -f tests/cases/views_sdc_late_input.sed $(VIEWS)/sdc/$(VIEW_NAME)_func_$(VIEW_CHECK_NAME).sdc > $(VIEW_LOGS)/late_input.sdc
	@! cmp -s $(VIEWS)/sdc/$(VIEW_NAME)_func_$(VIEW_CHECK_NAME).sdc $(VIEW_LOGS)/late_input.sdc \
	  || { echo "test-views-sdc: the case changed nothing"; exit 1; }
	@if $(MAKE) --no-print-directory views-sdc-late > $(VIEW_LOGS)/late_input.out 2>&1; then \
	  cat $(VIEW_LOGS)/late_input.out; echo "test-views-sdc: the check passed a late feq_valid"; exit 1; \
	fi
	@grep -E '^(feq_valid|FAIL)' $(VIEW_LOGS)/late_input.out
	@grep -q '^feq_valid setup: slack .* ns, reference .* ns' $(VIEW_LOGS)/late_input.out
	@grep -q '^FAIL views_sdc: 1 port slacks differ' $(VIEW_LOGS)/late_input.out
	@echo "test-views-sdc: the check failed the late feq_valid, as it must"

.PHONY: views-sdc-late
views-sdc-late:
	$(call views_sdc_check,late_input,func,$(VIEW_LOGS)/late_input.sdc)

# The view check must fail an abstract with feq_valid on another side, and a slow model
# that asks 10 ns more setup of feq_valid.
test-views-check:
	@test -f $(VIEWS)/$(VIEW_NAME).lef || { echo "FAIL test-views-check: no views in $(VIEWS)"; exit 1; }
	@sed -f tests/cases/views_moved_pin.sed $(VIEWS)/$(VIEW_NAME).lef > $(VIEW_LOGS)/moved_pin.lef
	@sed -f tests/cases/views_late_setup.sed $(VIEWS)/$(VIEW_NAME)_$(VIEW_CHECK_NAME).lib > $(VIEW_LOGS)/late_setup.lib
	@! cmp -s $(VIEWS)/$(VIEW_NAME).lef $(VIEW_LOGS)/moved_pin.lef || { echo "test-views-check: the pin case changed nothing"; exit 1; }
	@! cmp -s $(VIEWS)/$(VIEW_NAME)_$(VIEW_CHECK_NAME).lib $(VIEW_LOGS)/late_setup.lib \
	  || { echo "test-views-check: the model case changed nothing"; exit 1; }
	@if $(MAKE) --no-print-directory views-check-bad > $(VIEW_LOGS)/bad_views.out 2>&1; then \
	  cat $(VIEW_LOGS)/bad_views.out; echo "test-views-check: the check passed a moved pin and a changed arc"; exit 1; \
	fi
	@grep -E '^(pin feq_valid|.*feq_valid setup|FAIL)' $(VIEW_LOGS)/bad_views.out
	@grep -q '^pin feq_valid on side south in the abstract, west in the DEF' $(VIEW_LOGS)/bad_views.out
	@grep -q 'late_setup.lib: feq_valid setup rise from clk: model .* ns, block .* ns' $(VIEW_LOGS)/bad_views.out
	@grep -q '^FAIL views_check' $(VIEW_LOGS)/bad_views.out
ifeq ($(LEVEL),nse)
	@if python3 scripts/views_check.py --def $(RELEASE_1_2_PINS) --lef $(VIEW_LOGS)/moved_pin.lef \
	  --obstructions "$(VIEW_OBSTRUCTIONS)" --check-tolerance $(VIEW_CHECK_TOLERANCE_NS) \
	  --delay-tolerance $(VIEW_DELAY_TOLERANCE_NS) > $(VIEW_LOGS)/moved_pin_release_1_2.out; then \
	  cat $(VIEW_LOGS)/moved_pin_release_1_2.out; echo "test-views-check: release 1.2's pins passed a moved pin"; exit 1; \
	fi
	@grep -q '^pin feq_valid on side south in the abstract, west in the DEF' $(VIEW_LOGS)/moved_pin_release_1_2.out
	@echo "test-views-check: the check failed the moved pin and the changed arc, also against release 1.2's pins, as it must"
else
	@echo "test-views-check: the check failed the moved pin and the changed arc, as it must"
endif

.PHONY: views-check-bad
views-check-bad:
	$(call views_check,$(VIEW_LOGS)/moved_pin.lef,$(VIEW_LOGS)/late_setup.lib=$(VIEW_LOGS)/port_timing_$(VIEW_CHECK_NAME).txt)

# names of nse2k's views
# Every view renamed back must give its source byte for byte: the signed-off file, or the
# view that the same scripts wrote from it under the top's name.
.PHONY: views-names test-views-names views-names-bad
views-names:
	@test -n "$(VIEW_RENAMED)" || { echo "views-names: the views of $(LEVEL) keep the name $(VIEW_TOP)"; exit 1; }
	@test -f $(VIEW_NAME_LIST) || { echo "FAIL views_names: $(VIEW_NAME_LIST) is missing"; exit 1; }
	@$(VIEW_RENAME) check --list $(VIEW_NAME_LIST) --views $(VIEWS) --skip $(VIEW_LOGS) $(MODEL_SDC) $(VIEWS)/rtl \
	  $(VIEW_RENAME_NAMES)

# The check must fail an abstract with one pin's direction changed beside its name, and a
# layout whose top cell has one coordinate moved by 5 nm.
VIEW_NAMES_CASE := $(VIEW_LOGS)/names_case

test-views-names:
	@test -f $(VIEW_NAME_LIST) || { echo "FAIL test-views-names: no renamed views in $(VIEWS)"; exit 1; }
	@rm -rf $(VIEW_NAMES_CASE)
	@mkdir -p $(VIEW_NAMES_CASE)
	@sed -f tests/cases/views_names_direction.sed $(VIEWS)/$(VIEW_NAME).lef > $(VIEW_NAMES_CASE)/$(VIEW_NAME).lef
	@test $$(diff $(VIEWS)/$(VIEW_NAME).lef $(VIEW_NAMES_CASE)/$(VIEW_NAME).lef | grep -c '^>') -eq 1 \
	  || { echo "test-views-names: tests/cases/views_names_direction.sed did not change exactly one line"; exit 1; }
	@python3 tests/cases/views_names_moved_shape.py $(VIEWS)/$(VIEW_NAME).gds $(VIEW_NAMES_CASE)/$(VIEW_NAME).gds
	@! cmp -s $(VIEWS)/$(VIEW_NAME).gds $(VIEW_NAMES_CASE)/$(VIEW_NAME).gds || { echo "test-views-names: the layout case changed nothing"; exit 1; }
	@grep -E '/$(VIEW_NAME)\.(lef|gds) ' $(VIEW_NAME_LIST) | sed 's|^$(VIEWS)/|$(VIEW_NAMES_CASE)/|' > $(VIEW_NAMES_CASE)/names.txt
	@if $(MAKE) --no-print-directory views-names-bad > $(VIEW_LOGS)/names_bad.out 2>&1; then \
	  cat $(VIEW_LOGS)/names_bad.out; echo "test-views-names: the check passed views changed beyond their names"; exit 1; \
	fi
	@grep -E '(differs|FAIL)' $(VIEW_LOGS)/names_bad.out
	@grep -q '$(VIEW_NAME)\.lef differs from .* beyond its names, first at line [0-9]*: .    DIRECTION OUTPUT ;. against .    DIRECTION INPUT ;.' $(VIEW_LOGS)/names_bad.out
	@grep -q '$(VIEW_NAME)\.gds differs from .* beyond its names, first at GDS record type 0x10 ' $(VIEW_LOGS)/names_bad.out
	@grep -q '^FAIL views_names: 2 of the views' $(VIEW_LOGS)/names_bad.out
	@echo "test-views-names: the check failed both views changed beyond their names, as it must"

views-names-bad:
	@$(VIEW_RENAME) check --list $(VIEW_NAMES_CASE)/names.txt --views $(VIEW_NAMES_CASE) $(VIEW_RENAME_NAMES)

# both levels' views in one chip
# nse2k's views must share no name with nse's but the kit's cells and modules of equal text.
CLASH_NSE := $(BUILD)/views
CLASH_NSE2K := $(BUILD)/views_nse2k
CLASH_LOG := $(BUILD)/integration/views_clash.log

# $(1) nse2k's layout, $(2) nse2k's netlist
define views_clash
	@for file in $(CLASH_NSE)/nse.lef $(CLASH_NSE2K)/nse2k.lef; do \
	  test -f $$file || { echo "FAIL views_clash: $$file is missing; make views for both levels"; exit 1; }; \
	done
	@python3 scripts/views_clash.py --names nse nse2k --gds $(CLASH_NSE)/nse.gds $(1) \
	  --left $(CLASH_NSE)/nse.v $(CLASH_NSE)/nse_synth.v $(CLASH_NSE)/nse.lef $(CLASH_NSE)/nse_*.lib \
	    $$(sed 's|^|$(CLASH_NSE)/|' $(CLASH_NSE)/tech_ihp.f) \
	  --right $(2) $(CLASH_NSE2K)/nse2k_synth.v $(CLASH_NSE2K)/nse2k.lef $(CLASH_NSE2K)/nse2k_*.lib \
	    $$(sed 's|^|$(CLASH_NSE2K)/|' $(CLASH_NSE2K)/tech_ihp.f)
	@python3 scripts/views_clash.py --names nse nse2k \
	  --left $(CLASH_NSE)/sky130/nse.v $$(sed 's|^|$(CLASH_NSE)/|' $(CLASH_NSE)/tech_sky130.f) \
	  --right $(CLASH_NSE2K)/sky130/nse2k.v $$(sed 's|^|$(CLASH_NSE2K)/|' $(CLASH_NSE2K)/tech_sky130.f)
endef

.PHONY: views-clash test-views-clash views-clash-bad
views-clash:
	$(call views_clash,$(CLASH_NSE2K)/nse2k.gds,$(CLASH_NSE2K)/nse2k.v)

# The check must fail nse2k's views with the netlist's module named nse again and with the
# layout as signed off, whose top cell is nse.
test-views-clash:
	@mkdir -p $(dir $(CLASH_LOG))
	@sed -f tests/cases/views_clash_module.sed $(CLASH_NSE2K)/nse2k.v > $(dir $(CLASH_LOG))clash_module.v
	@test $$(diff $(CLASH_NSE2K)/nse2k.v $(dir $(CLASH_LOG))clash_module.v | grep -c '^>') -eq 1 \
	  || { echo "test-views-clash: tests/cases/views_clash_module.sed did not change exactly one line"; exit 1; }
	@if $(MAKE) --no-print-directory views-clash-bad LEVEL=nse2k > $(CLASH_LOG) 2>&1; then \
	  cat $(CLASH_LOG); echo "test-views-clash: the check passed a second module and top cell named nse"; exit 1; \
	fi
	@grep -E '^(GDS cell|module|FAIL)' $(CLASH_LOG)
	@grep -q '^GDS cell nse differs between' $(CLASH_LOG)
	@grep -q '^module nse in both, with different texts' $(CLASH_LOG)
	@echo "test-views-clash: the check failed the module and the top cell named nse in both, as it must"

views-clash-bad:
	$(call views_clash,$(SIGNOFF_FINAL_GDS),$(dir $(CLASH_LOG))clash_module.v)

# figures of nse2k's layout for the integration notes
# One run renews the feed points, the pin table and doc/nse2k_layout.rst from the final
# layout: the outline, the port registers' mean clock arrival with the tree's insertion
# and skew at every corner (the clock-tree check's figures), and the feed points. The
# clock check reads sign-off's parasitics where they are newer than the layout, and
# extracts its own otherwise. INTEGRATION_LAYOUT names the run or commit that made the
# layout, as the tables' titles give it:
#   make integration-figures LEVEL=nse2k INTEGRATION_LAYOUT="release run, commit abc1234"
# The name reaches the scripts through the environment, so it may hold quotes.
INTEGRATION_LAYOUT ?=
export INTEGRATION_LAYOUT
INTEGRATION_FIGURES_nse2k := doc/nse2k_layout.rst

.PHONY: integration-figures
integration-figures: $(KIT_IHP)/kit.tcl
	@test -n "$(INTEGRATION_FIGURES_$(LEVEL))" || { echo "FAIL integration_figures: $(LEVEL)'s figures are its release run's and stay as recorded"; exit 1; }
	@test -n "$$INTEGRATION_LAYOUT" || { echo "FAIL integration_figures: INTEGRATION_LAYOUT names no run or commit"; exit 1; }
	$(call need,integration_figures,$(SIGNOFF_FINAL_DEF))
	$(MAKE) --no-print-directory feed-points FEED_DEF=$(SIGNOFF_FINAL_DEF)
	$(MAKE) --no-print-directory doc-pins
	$(call clock_tree,ports,$(CLOCK_CORNERS),$(CLOCK_SKEW_NS),,record)
	python3 scripts/integration_figures.py --level $(LEVEL) --def $(SIGNOFF_FINAL_DEF) --layout-name "$$INTEGRATION_LAYOUT" \
	  --commit "$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- || echo ' with changes')" \
	  $(foreach corner,$(CLOCK_CORNERS),--clock $(CLOCK_DIR)/ports_$(corner).log $(CLOCK_DIR)/ports_$(corner).tsv) \
	  --power $(FEED_OUTPUT) --output $(INTEGRATION_FIGURES_$(LEVEL))

# pin table
# The integration notes include each level's pin table, which is written from its final
# DEF. After a new layout, make doc-pins renews it. nse2k's table also lists every pin,
# since its abstract is held to that table.
PIN_DEF ?= $(SIGNOFF_FINAL_DEF)
PIN_TABLE ?= $(INTEGRATION)/pins.rst
DOC_PINS_nse := doc/pins.rst
DOC_PINS_nse2k := doc/nse2k_pins.rst
PIN_TABLE_FLAGS_nse2k := --positions

.PHONY: pin-table doc-pins
pin-table:
	@test -f $(PIN_DEF) || { echo "FAIL pin_table: $(PIN_DEF) is missing"; exit 1; }
	@mkdir -p $(dir $(PIN_TABLE))
	python3 scripts/pin_table.py --def $(PIN_DEF) $(PIN_TABLE_FLAGS_$(LEVEL)) --output $(PIN_TABLE)

doc-pins: pin-table
	cp $(PIN_TABLE) $(DOC_PINS_$(LEVEL))

# nse2k's abstract against its committed pin table
# The table is written again from the abstract and must equal the committed one below
# its first line, which names the file that it was written from.
# $(1) abstract, $(2) run name
define views_pins
	@test -f $(DOC_PINS_$(LEVEL)) || { echo "FAIL views_pins: $(DOC_PINS_$(LEVEL)) is missing"; exit 1; }
	@echo "views_pins: $(1) against $(DOC_PINS_$(LEVEL))"
	@python3 scripts/pin_table.py --lef $(1) $(PIN_TABLE_FLAGS_$(LEVEL)) --output $(VIEW_LOGS)/$(2).rst > $(VIEW_LOGS)/$(2).log 2>&1 \
	  || { cat $(VIEW_LOGS)/$(2).log; echo "FAIL views_pins: no pin table written from $(1)"; exit 1; }
	@if diff <(tail -n +2 $(DOC_PINS_$(LEVEL))) <(tail -n +2 $(VIEW_LOGS)/$(2).rst) > $(VIEW_LOGS)/$(2).diff; then \
	  echo "PASS views_pins: every pin of $(1) lies where $(DOC_PINS_$(LEVEL)) gives it"; \
	else \
	  grep '^[<>]' $(VIEW_LOGS)/$(2).diff | head -20; \
	  echo "FAIL views_pins: the abstract's pin table differs from $(DOC_PINS_$(LEVEL)), lines changed: $$(grep -c '^>' $(VIEW_LOGS)/$(2).diff)"; \
	  exit 1; \
	fi
endef

.PHONY: views-pins test-views-pins views-pins-moved views-pins-along-bus
views-pins:
	$(call views_pins,$(VIEWS)/$(VIEW_NAME).lef,abstract_pins)

# The check must fail an abstract with feq_valid on the south edge, and one whose
# feq_data[100] has moved 0.96 um along the west edge, inside its bus's span.
test-views-pins:
	@test -f $(VIEWS)/$(VIEW_NAME).lef || { echo "FAIL test-views-pins: no views in $(VIEWS)"; exit 1; }
	@sed -f tests/cases/views_moved_pin.sed $(VIEWS)/$(VIEW_NAME).lef > $(VIEW_LOGS)/moved_pin.lef
	@awk -f tests/cases/views_pin_along_bus.awk $(VIEWS)/$(VIEW_NAME).lef > $(VIEW_LOGS)/pin_along_bus.lef
	@test $$(diff $(VIEWS)/$(VIEW_NAME).lef $(VIEW_LOGS)/pin_along_bus.lef | grep -c '^>') -eq 1 \
	  || { echo "test-views-pins: tests/cases/views_pin_along_bus.awk did not change exactly one line"; exit 1; }
	@if $(MAKE) --no-print-directory views-pins-moved > $(VIEW_LOGS)/pins_moved.out 2>&1; then \
	  cat $(VIEW_LOGS)/pins_moved.out; echo "test-views-pins: the check passed feq_valid on the south edge"; exit 1; \
	fi
	@grep -E '^(> .*feq_valid|FAIL)' $(VIEW_LOGS)/pins_moved.out
	@grep -q '^>    ``feq_valid``, south, Metal3, ' $(VIEW_LOGS)/pins_moved.out
	@if $(MAKE) --no-print-directory views-pins-along-bus > $(VIEW_LOGS)/pins_along_bus.out 2>&1; then \
	  cat $(VIEW_LOGS)/pins_along_bus.out; echo "test-views-pins: the check passed feq_data[100] moved inside its bus"; exit 1; \
	fi
	@grep -E '^([<>] |FAIL)' $(VIEW_LOGS)/pins_along_bus.out
	@grep -q '^FAIL views_pins: .*, lines changed: 1$$' $(VIEW_LOGS)/pins_along_bus.out
	@grep -q '^>    ``feq_data\[100\]``, west, Metal3, ' $(VIEW_LOGS)/pins_along_bus.out
	@echo "test-views-pins: the check failed both moved pins, as it must"

views-pins-moved:
	$(call views_pins,$(VIEW_LOGS)/moved_pin.lef,moved_pin_table)

views-pins-along-bus:
	$(call views_pins,$(VIEW_LOGS)/pin_along_bus.lef,pin_along_bus_table)

# The table must refuse a DEF whose feq_valid lies off every edge.
.PHONY: test-pin-table
test-pin-table:
	@test -f $(PIN_DEF) || { echo "FAIL test-pin-table: $(PIN_DEF) is missing"; exit 1; }
	@mkdir -p $(INTEGRATION)
	@sed -f tests/cases/pin_table_off_edge.sed $(PIN_DEF) > $(INTEGRATION)/pin_off_edge.def
	@! cmp -s $(PIN_DEF) $(INTEGRATION)/pin_off_edge.def || { echo "test-pin-table: the case changed nothing"; exit 1; }
	@if python3 scripts/pin_table.py --def $(INTEGRATION)/pin_off_edge.def --output $(INTEGRATION)/pin_off_edge.rst \
	  > $(INTEGRATION)/pin_off_edge.log 2>&1; then \
	  echo "test-pin-table: the table took a pin off every edge"; exit 1; \
	fi
	@grep '^FAIL pin_table: pin feq_valid lies on no edge' $(INTEGRATION)/pin_off_edge.log
	@echo "test-pin-table: the table refused the pin, as it must"

# release 1.2's pins
# The chip has placed the block, so the abstract must keep release 1.2's outline and pins.
# doc/release_1_2_pins.def holds the units, die area and pins of release 1.2's final DEF,
# taken once by make pin-reference from a build of that release's commit.
RELEASE_1_2_PINS ?= doc/release_1_2_pins.def
PIN_REFERENCE_DEF ?=

.PHONY: pin-reference views-check-release-1-2
pin-reference:
	@test -f "$(PIN_REFERENCE_DEF)" || { echo "FAIL pin_reference: give PIN_REFERENCE_DEF, release 1.2's final DEF"; exit 1; }
	{ echo "# Generated by make pin-reference from release 1.2's final DEF ($(notdir $(PIN_REFERENCE_DEF)))"; \
	  awk '/^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA) / { print } \
	    /^PINS / { pins = 1 } pins { print } /^END PINS/ { pins = 0 } END { print "END DESIGN" }' $(PIN_REFERENCE_DEF); } \
	  > $(RELEASE_1_2_PINS).new
	@grep -q '^END PINS' $(RELEASE_1_2_PINS).new || { echo "FAIL pin_reference: no pins in $(PIN_REFERENCE_DEF)"; exit 1; }
	mv $(RELEASE_1_2_PINS).new $(RELEASE_1_2_PINS)

views-check-release-1-2:
	@test -f $(VIEWS)/$(VIEW_NAME).lef || { echo "FAIL views_check: $(VIEWS)/$(VIEW_NAME).lef is missing"; exit 1; }
	@test -f $(RELEASE_1_2_PINS) || { echo "FAIL views_check: $(RELEASE_1_2_PINS) is missing"; exit 1; }
	@echo "views_check: the abstract against release 1.2's pins"
	@python3 scripts/views_check.py --def $(RELEASE_1_2_PINS) --lef $(VIEWS)/$(VIEW_NAME).lef \
	  --obstructions "$(VIEW_OBSTRUCTIONS)" --check-tolerance $(VIEW_CHECK_TOLERANCE_NS) --delay-tolerance $(VIEW_DELAY_TOLERANCE_NS)
