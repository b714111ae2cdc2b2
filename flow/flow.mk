# Layout stages of a level, from the synthesized netlist to the final layout

ifndef PNR
include tools/tools.mk
endif

STAMP ?= scripts/stamp.sh
FLOW_BUILD ?= build/flow
FLOW_NETLIST ?= build/synth/nse.v
FLOW_SETTINGS ?= flow/settings.tcl
FLOW_DESIGN_NAME ?= nse
# nse keeps release 1.2's pins, on which the chip placed it; a level without a reference
# places its pins from its settings
FLOW_PINS ?= $(if $(filter nse,$(FLOW_DESIGN_NAME)),doc/release_1_2_pins.def)
FLOW_SDC ?= constraints/nse_func.sdc
FLOW_CELL_AREA_UM2 ?=
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
OPENROAD ?= openroad

FLOW_SDC_FILES = $(FLOW_SDC) $(wildcard constraints/nse_*.sdc)
FLOW_COMMON = $(FLOW_SETTINGS) flow/setup.tcl $(PNR_HOOKS) $(FLOW_SDC_FILES)
FLOW_SHIFT_SDC ?= constraints/nse_shift.sdc
FLOW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SDC=$(FLOW_SDC) FLOW_SHIFT_SDC=$(FLOW_SHIFT_SDC) \
  FLOW_SETTINGS=$(FLOW_SETTINGS) FLOW_PINS=$(FLOW_PINS)
FLOW_FINAL = $(FLOW_BUILD)/$(FLOW_DESIGN_NAME)_final

# A stage runs again when the content of its inputs changes, not their dates: its
# stamp is renewed only then.
define flow_run
	@echo "Layout stage $(notdir $(1))"
	@$(FLOW_ENV) $(3) FLOW_OUTPUT=$(1) $(PNR) $(or $(4),$(PNR_FLAGS)) $(2) > $(1).log 2>&1 \
	  || { tail -40 $(1).log; exit 1; }
endef

.PHONY: floorplan grid place cts shift-hold grt route eco final floorplan-check test-floorplan-check layout-picture
floorplan: $(FLOW_BUILD)/1_floorplan.odb
grid: $(FLOW_BUILD)/2_grid.odb
place: $(FLOW_BUILD)/3_place.odb
cts: $(FLOW_BUILD)/4_cts.odb
shift-hold: $(FLOW_BUILD)/4_shift.odb
grt: $(FLOW_BUILD)/5_grt.odb
route: $(FLOW_BUILD)/6_route.odb
eco: $(FLOW_BUILD)/7_eco.odb
final: $(FLOW_FINAL).def $(FLOW_FINAL).gds

$(FLOW_BUILD)/1_floorplan.sum: $(FLOW_NETLIST) FORCE
	@$(STAMP) $@ '$(PNR) $(PNR_FLAGS) area $(FLOW_CELL_AREA_UM2)' $(FLOW_NETLIST) $(FLOW_COMMON) \
	  flow/floorplan.tcl flow/macro_grid.tcl flow/macro_bands.tcl flow/scan_replace.tcl flow/pins.tcl $(FLOW_PINS)

$(FLOW_BUILD)/1_floorplan.odb $(FLOW_BUILD)/1_floorplan.def &: $(FLOW_BUILD)/1_floorplan.sum
	$(call flow_run,$(FLOW_BUILD)/1_floorplan,flow/floorplan.tcl,FLOW_NETLIST=$(FLOW_NETLIST) FLOW_CELL_AREA_UM2=$(FLOW_CELL_AREA_UM2))

$(FLOW_BUILD)/2_grid.sum: $(FLOW_BUILD)/1_floorplan.odb FORCE
	@$(STAMP) $@ '$(PNR) $(PNR_FLAGS)' $< $(FLOW_COMMON) flow/grid.tcl

$(FLOW_BUILD)/2_grid.odb $(FLOW_BUILD)/2_grid.def &: $(FLOW_BUILD)/2_grid.sum
	$(call flow_run,$(FLOW_BUILD)/2_grid,flow/grid.tcl,FLOW_INPUT=$(FLOW_BUILD)/1_floorplan.odb)

$(FLOW_BUILD)/3_place.sum: $(FLOW_BUILD)/2_grid.odb FORCE
	@$(STAMP) $@ '$(PNR) $(PNR_FLAGS)' $< $(FLOW_COMMON) flow/place.tcl flow/regions.tcl flow/scan_chains.tcl flow/ties.tcl flow/clock_gates.tcl flow/reset_tree.tcl

$(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/3_place.def $(FLOW_BUILD)/3_place.v &: $(FLOW_BUILD)/3_place.sum
	$(call flow_run,$(FLOW_BUILD)/3_place,flow/place.tcl,FLOW_INPUT=$(FLOW_BUILD)/2_grid.odb)
	@grep -E "^(placed cells|worst slack|tns)" $(FLOW_BUILD)/3_place.log

$(FLOW_BUILD)/4_cts.sum: $(FLOW_BUILD)/3_place.odb FORCE
	@$(STAMP) $@ '$(PNR) $(PNR_FLAGS)' $< $(FLOW_COMMON) flow/cts.tcl

$(FLOW_BUILD)/4_cts.odb $(FLOW_BUILD)/4_cts.def &: $(FLOW_BUILD)/4_cts.sum
	$(call flow_run,$(FLOW_BUILD)/4_cts,flow/cts.tcl,FLOW_INPUT=$(FLOW_BUILD)/3_place.odb FLOW_CORNERS=all)
	@grep -E "^(worst slack|tns)" $(FLOW_BUILD)/4_cts.log

# Stages behind the tree time every corner and read the constraints with the tree built.
ROUTED_ENV = FLOW_CORNERS=all FLOW_CLOCK_TREE=1

$(FLOW_BUILD)/4_shift.sum: $(FLOW_BUILD)/4_cts.odb FORCE
	@$(STAMP) $@ '$(PNR) $(PNR_FLAGS)' $< $(FLOW_COMMON) $(FLOW_SHIFT_SDC) flow/shift_hold.tcl

$(FLOW_BUILD)/4_shift.odb $(FLOW_BUILD)/4_shift.def &: $(FLOW_BUILD)/4_shift.sum
	$(call flow_run,$(FLOW_BUILD)/4_shift,flow/shift_hold.tcl,FLOW_INPUT=$(FLOW_BUILD)/4_cts.odb $(ROUTED_ENV) FLOW_SDC=$(FLOW_SHIFT_SDC))
	@grep -E "^(worst slack|tns)" $(FLOW_BUILD)/4_shift.log

$(FLOW_BUILD)/5_grt.sum: $(FLOW_BUILD)/4_shift.odb FORCE
	@$(STAMP) $@ '$(PNR) $(PNR_FLAGS)' $< $(FLOW_COMMON) flow/grt.tcl

$(FLOW_BUILD)/5_grt.odb $(FLOW_BUILD)/5_grt.def &: $(FLOW_BUILD)/5_grt.sum
	$(call flow_run,$(FLOW_BUILD)/5_grt,flow/grt.tcl,FLOW_INPUT=$(FLOW_BUILD)/4_shift.odb $(ROUTED_ENV))
	@grep -E "^(worst slack|tns)" $(FLOW_BUILD)/5_grt.log

$(FLOW_BUILD)/6_route.sum: $(FLOW_BUILD)/5_grt.odb FORCE
	@$(STAMP) $@ '$(PNR) $(PNR_ROUTE_FLAGS)' $< $(FLOW_COMMON) flow/route.tcl flow/wires.tcl

$(FLOW_BUILD)/6_route.odb $(FLOW_BUILD)/6_route.def &: $(FLOW_BUILD)/6_route.sum
	$(call flow_run,$(FLOW_BUILD)/6_route,flow/route.tcl,FLOW_INPUT=$(FLOW_BUILD)/5_grt.odb $(ROUTED_ENV),$(PNR_ROUTE_FLAGS))
	@grep -E "^(worst slack|tns)" $(FLOW_BUILD)/6_route.log

$(FLOW_BUILD)/7_eco.sum: $(FLOW_BUILD)/6_route.odb FORCE
	@$(STAMP) $@ '$(PNR) $(PNR_ROUTE_FLAGS)' $< $(FLOW_COMMON) flow/eco.tcl flow/wires.tcl

$(FLOW_BUILD)/7_eco.odb $(FLOW_BUILD)/7_eco.def &: $(FLOW_BUILD)/7_eco.sum
	$(call flow_run,$(FLOW_BUILD)/7_eco,flow/eco.tcl,FLOW_INPUT=$(FLOW_BUILD)/6_route.odb $(ROUTED_ENV),$(PNR_ROUTE_FLAGS))
	@grep -E "^(worst slack|tns)" $(FLOW_BUILD)/7_eco.log

# final layout for sign-off: the ECO's DEF and the GDS merged from it
$(FLOW_FINAL).def: $(FLOW_BUILD)/7_eco.def
	cp $< $@

$(FLOW_FINAL).gds: $(FLOW_FINAL).def scripts/gds_merge.py $(FLOW_SETTINGS)
	@PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SETTINGS=$(FLOW_SETTINGS) klayout -zz -rd in_def=$< -rd out_gds=$@ -r scripts/gds_merge.py > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
	@grep -E "^(pins|cells|written)" $@.log

# floorplan and scan conformance of the placed design
FLOORPLAN_CHECK = $(FLOW_ENV) CHECK_SETTINGS=$(FLOW_SETTINGS) CHECK_SDC=$(FLOW_SDC) \
  $(OPENROAD) -no_init -no_splash -exit scripts/floorplan_check.tcl

floorplan-check: $(FLOW_BUILD)/3_place.def
	@CHECK_PLACED_DEF=$(FLOW_BUILD)/3_place.def $(FLOORPLAN_CHECK) > $(FLOW_BUILD)/floorplan_check.log 2>&1 || true
	@grep -E "^(ok|MISS|note|die|FAIL|PASS|Error)" $(FLOW_BUILD)/floorplan_check.log
	@grep -q "^PASS floorplan_check" $(FLOW_BUILD)/floorplan_check.log

# The check must fail on a layout with a memory turned and a pin moved, and on one with
# the registers of a power memory's port and of the power update moved far away. Each level
# has its own cases: the memory turned, the pin moved and the port whose registers move.
FLOORPLAN_TURNED_CASE_nse = tests/cases/floorplan_turned_macro.sed
FLOORPLAN_TURNED_MISS_nse = u_mem_cov_2 R0 has its pins south, wants north
FLOORPLAN_MOVED_PIN_nse = cov_ready
FLOORPLAN_MOVED_CASE_nse = tests/cases/floorplan_moved_registers.sed
FLOORPLAN_MOVED_PORT_nse = u_port_power_2
FLOORPLAN_TURNED_CASE_nse2k = tests/cases/floorplan_nse2k_turned_macro.sed
FLOORPLAN_TURNED_MISS_nse2k = u_mem_cov_4 MX has its pins north, wants south
FLOORPLAN_MOVED_PIN_nse2k = swap_ready
FLOORPLAN_MOVED_CASE_nse2k = tests/cases/floorplan_nse2k_moved_registers.sed
FLOORPLAN_MOVED_PORT_nse2k = u_port_power_1_1

test-floorplan-check: $(FLOW_BUILD)/3_place.def
	@sed -f $(FLOORPLAN_TURNED_CASE_$(FLOW_DESIGN_NAME)) $(FLOW_BUILD)/3_place.def > $(FLOW_BUILD)/turned_macro.def
	@CHECK_PLACED_DEF=$(FLOW_BUILD)/turned_macro.def $(FLOORPLAN_CHECK) > $(FLOW_BUILD)/turned_macro.log 2>&1 || true
	@grep -E "^(MISS|FAIL|PASS|Error)" $(FLOW_BUILD)/turned_macro.log
	@grep -q "^MISS $(FLOORPLAN_TURNED_MISS_$(FLOW_DESIGN_NAME))" $(FLOW_BUILD)/turned_macro.log
	@grep -q "^MISS every port on its planned edge, misplaced: $(FLOORPLAN_MOVED_PIN_$(FLOW_DESIGN_NAME))" $(FLOW_BUILD)/turned_macro.log
	@grep -q "^FAIL floorplan_check" $(FLOW_BUILD)/turned_macro.log
	@echo "test-floorplan-check: the check failed the turned memory and the moved pin, as it must"
	@sed -f $(FLOORPLAN_MOVED_CASE_$(FLOW_DESIGN_NAME)) $(FLOW_BUILD)/3_place.def > $(FLOW_BUILD)/moved_registers.def
	@CHECK_PLACED_DEF=$(FLOW_BUILD)/moved_registers.def $(FLOORPLAN_CHECK) > $(FLOW_BUILD)/moved_registers.log 2>&1 || true
	@grep -E "^(MISS|FAIL|PASS|Error)" $(FLOW_BUILD)/moved_registers.log
	@grep -Eq "^MISS $(FLOORPLAN_MOVED_PORT_$(FLOW_DESIGN_NAME)): [0-9]+ read registers, farthest [0-9]{4,}\.[0-9] um" $(FLOW_BUILD)/moved_registers.log
	@grep -Eq "^MISS [0-9]+ of [0-9]+ cells bound to power_update inside it" $(FLOW_BUILD)/moved_registers.log
	@grep -q "^FAIL floorplan_check" $(FLOW_BUILD)/moved_registers.log
	@echo "test-floorplan-check: the check failed the moved port and update registers, as it must"

# pictures of the placed and the final layout; doc/layout.png is a copy of nse's final one,
# doc/<level>_layout.png of another level's
PICTURE_RESOLUTION ?= 2.5
.PHONY: final-picture
layout-picture: $(FLOW_BUILD)/3_place.png
final-picture: $(FLOW_FINAL).png
	cp $< doc/$(if $(filter nse,$(FLOW_DESIGN_NAME)),layout.png,$(FLOW_DESIGN_NAME)_layout.png)
$(FLOW_BUILD)/%.png: $(FLOW_BUILD)/%.def scripts/layout_picture.tcl $(FLOW_SETTINGS)
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SETTINGS=$(FLOW_SETTINGS) PICTURE_DEF=$< PICTURE_PNG=$@ \
	  PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/layout_picture.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
	@test -s $@ && echo "Picture $@"

# cells of a placed layout coloured by unit; doc/placement_units.png is a copy of the picture
# The DEF is read as it stands and is no prerequisite, so that a picture never starts a
# layout stage.
PLACEMENT_DEF ?= $(FLOW_BUILD)/3_place.def
PLACEMENT_BUILD ?= $(FLOW_BUILD)
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PLACEMENT_LEFS = --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  --lef $(PLATFORM_DIR)/lef/$(shell sed -n 's/^set macro_master //p' $(FLOW_SETTINGS)).lef
.PHONY: placement-picture placement-picture-doc
placement-picture:
	@test -s $(PLACEMENT_DEF) || { echo "FAIL placement-picture: no $(PLACEMENT_DEF)"; exit 1; }
	@mkdir -p $(PLACEMENT_BUILD)
	python3 scripts/placement_units.py --def $(PLACEMENT_DEF) $(PLACEMENT_LEFS) \
	  --tsv $(PLACEMENT_BUILD)/placement_units.tsv --summary $(PLACEMENT_BUILD)/placement_units_summary.tsv
	$(PICTURE_PYTHON) scripts/placement_picture.py --def $(PLACEMENT_DEF) $(PLACEMENT_LEFS) \
	  --units $(PLACEMENT_BUILD)/placement_units.tsv --png $(PLACEMENT_BUILD)/placement_units.png
	@cat $(PLACEMENT_BUILD)/placement_units_summary.tsv
placement-picture-doc: placement-picture
	cp $(PLACEMENT_BUILD)/placement_units.png doc/placement_units.png

# Worst setup slack by class of endpoint at the clock tree stage, on placement estimates, and
# on the routed wires before the ECO, read as sign-off reads them.
STAGE_SLACK_DIR ?= $(FLOW_BUILD)/stage_slack
.PHONY: stage-slack route-detour
stage-slack:
	@mkdir -p $(STAGE_SLACK_DIR)
	@for pair in 4_cts:placement 6_route:routed; do \
	  stage=$${pair%%:*}; wires=$${pair##*:}; \
	  test -f $(FLOW_BUILD)/$$stage.odb || { echo "FAIL stage_slack: $(FLOW_BUILD)/$$stage.odb is missing"; exit 1; }; \
	  $(FLOW_ENV) $(ROUTED_ENV) FLOW_INPUT=$(FLOW_BUILD)/$$stage.odb STAGE_WIRES=$$wires STAGE_NAME=$$stage \
	    STAGE_OUTPUT=$(STAGE_SLACK_DIR)/$$stage $(PNR) $(PNR_FLAGS) scripts/stage_slack.tcl \
	    > $(STAGE_SLACK_DIR)/$$stage.log 2>&1 || { tail -20 $(STAGE_SLACK_DIR)/$$stage.log; exit 1; }; \
	  cat $(STAGE_SLACK_DIR)/$$stage.txt; \
	done

# detours of the nets through the final global route's overfull edges
route-detour:
	@test -f $(FLOW_FINAL).def || { echo "FAIL route_detour: $(FLOW_FINAL).def is missing"; exit 1; }
	@PLATFORM_DIR=$(PLATFORM_DIR) CHECK_SETTINGS=$(FLOW_SETTINGS) DETOUR_DEF=$(FLOW_FINAL).def \
	  DETOUR_CONGESTION=$(FLOW_BUILD)/5_grt_congestion.rpt \
	  $(OPENROAD) -no_init -no_splash -exit scripts/route_detour.tcl > $(FLOW_BUILD)/route_detour.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/route_detour.log; exit 1; }
	@grep -E "^(route_detour|  )" $(FLOW_BUILD)/route_detour.log

# nets through the overfull gcell edges of one box of the final global route, by the units
# that they join; the units come from the placement picture's table of the final layout
CONGESTION_BOX ?= 2100 1350 2320 1620
CONGESTION_DIR ?= $(FLOW_BUILD)/congestion
.PHONY: congestion-nets
congestion-nets:
	@test -f $(FLOW_FINAL).def || { echo "FAIL congestion_nets: $(FLOW_FINAL).def is missing"; exit 1; }
	@$(MAKE) --no-print-directory placement-picture PLACEMENT_DEF=$(FLOW_FINAL).def PLACEMENT_BUILD=$(CONGESTION_DIR) > /dev/null
	@PLATFORM_DIR=$(PLATFORM_DIR) CHECK_SETTINGS=$(FLOW_SETTINGS) CONGESTION_DEF=$(FLOW_FINAL).def \
	  CONGESTION_UNITS=$(CONGESTION_DIR)/placement_units.tsv CONGESTION_REPORT=$(FLOW_BUILD)/5_grt_congestion.rpt \
	  CONGESTION_BOX="$(CONGESTION_BOX)" $(OPENROAD) -no_init -no_splash -exit scripts/congestion_nets.tcl \
	  > $(CONGESTION_DIR)/congestion_nets.log 2>&1 || { tail -20 $(CONGESTION_DIR)/congestion_nets.log; exit 1; }
	@grep -E "^(congestion_nets|  )" $(CONGESTION_DIR)/congestion_nets.log

# Worst setup slack by class of start and end register group on a stage's database, at
# slow with the derates and uncertainty; placement estimates unless CLASSES_WIRES names
# global_route, or routed for the extracted wires as the routed ECO reads them. Behind the
# tree the constraints are read with the tree built.
CLASSES_STAGE ?= 3_place
CLASSES_WIRES ?= placement
.PHONY: stage-classes
stage-classes: $(FLOW_BUILD)/$(CLASSES_STAGE).odb
	@$(FLOW_ENV) $(if $(filter 3_place,$(CLASSES_STAGE)),,FLOW_CLOCK_TREE=1) \
	  FLOW_INPUT=$< CLASSES_WIRES=$(CLASSES_WIRES) CLASSES_OUTPUT=$(FLOW_BUILD)/$(CLASSES_STAGE)_classes.txt \
	  $(PNR) $(PNR_FLAGS) flow/stage_classes.tcl > $(FLOW_BUILD)/$(CLASSES_STAGE)_classes.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$(CLASSES_STAGE)_classes.log; exit 1; }
	@grep -E "^classes" $(FLOW_BUILD)/$(CLASSES_STAGE)_classes.log
	@head -30 $(FLOW_BUILD)/$(CLASSES_STAGE)_classes.txt

FORCE:
