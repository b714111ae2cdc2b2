# Release 1.2 layout: the SWAP_ENABLE ECO on release 1.1's routed database
# Every stage reads release 1.1's layout or an earlier stage of this folder, and none of
# them writes into release 1.1's folders.

SWAP_FLOW := $(BUILD)/eco/flow
SWAP_START := $(FLOW_BUILD)/7_eco.odb
SWAP_START_DEF := $(FLOW_BUILD)/nse_final.def
SWAP_FINAL := $(SWAP_FLOW)/nse_eco_final
SWAP_COMMON = $(FLOW_COMMON) flow/swap_place.tcl
SWAP_PYTHON = PYTHONPATH=scripts python3

.PHONY: eco-layout eco-edit eco-repair eco-route eco-final eco-wires test-eco-wires eco-clock-tree
eco-layout: $(SWAP_FINAL).def $(SWAP_FINAL).gds eco-wires
eco-edit: $(SWAP_FLOW)/1_swap_edit.odb
eco-repair: $(SWAP_FLOW)/2_swap_repair.odb
eco-route: $(SWAP_FLOW)/3_swap_fix.odb
eco-final: $(SWAP_FLOW)/4_swap_final.odb

# logic edit, new cells placed in free sites
$(SWAP_FLOW)/1_swap_edit.sum: $(SWAP_START) FORCE
	@$(STAMP) $@ '$(PNR) $(PNR_FLAGS)' $< $(SWAP_COMMON) flow/swap_edit.tcl

$(SWAP_FLOW)/1_swap_edit.odb $(SWAP_FLOW)/1_swap_edit.def $(SWAP_FLOW)/1_swap_edit_nets.txt \
  $(SWAP_FLOW)/1_swap_edit_old_nets.txt $(SWAP_FLOW)/1_swap_edit_cells.txt &: $(SWAP_FLOW)/1_swap_edit.sum
	$(call flow_run,$(SWAP_FLOW)/1_swap_edit,flow/swap_edit.tcl,FLOW_INPUT=$(SWAP_START) $(ROUTED_ENV))
	@grep -E "^(clock|scan|chain|fill|new cells|edited nets)" $(SWAP_FLOW)/1_swap_edit.log

# repair of the edited nets by new buffers
$(SWAP_FLOW)/2_swap_repair.sum: $(SWAP_FLOW)/1_swap_edit.odb FORCE
	@$(STAMP) $@ '$(PNR) $(PNR_FLAGS)' $< $(SWAP_FLOW)/1_swap_edit_nets.txt $(SWAP_FLOW)/1_swap_edit_old_nets.txt \
	  $(SWAP_FLOW)/1_swap_edit_cells.txt \
	  $(SWAP_COMMON) flow/swap_repair.tcl

$(SWAP_FLOW)/2_swap_repair.odb $(SWAP_FLOW)/2_swap_repair.def $(SWAP_FLOW)/2_swap_repair_nets.txt \
  $(SWAP_FLOW)/2_swap_repair_old_nets.txt &: $(SWAP_FLOW)/2_swap_repair.sum
	$(call flow_run,$(SWAP_FLOW)/2_swap_repair,flow/swap_repair.tcl,FLOW_INPUT=$(SWAP_FLOW)/1_swap_edit.odb \
	  SWAP_EDITED_NETS=$(SWAP_FLOW)/1_swap_edit_nets.txt SWAP_OLD_NETS=$(SWAP_FLOW)/1_swap_edit_old_nets.txt \
	  SWAP_EDIT_CELLS=$(SWAP_FLOW)/1_swap_edit_cells.txt $(ROUTED_ENV))
	@grep -E "^(fill|repair cells|edited nets)" $(SWAP_FLOW)/2_swap_repair.log

# The edited nets are routed in a scratch session with every other net held, and their
# wiring is spliced into the repaired layout. Release 1.1's nets go first, so that they
# find again the tracks that they had, and the new nets follow, with those held too.
# Routed in one pass, the new wires took those tracks in the column gap and sent a
# register bus net round a 1.7 mm detour.
SWAP_ROUTE_FILES = flow/settings.tcl flow/swap_place.tcl flow/swap_route.tcl scripts/swap_splice.py scripts/swap_def.py

# $(1) stage, $(2) layout DEF, $(3) list of the nets to route
define swap_route
	@echo "Layout stage $(notdir $(1)): $$(wc -l < $(3)) nets"
	@$(FLOW_ENV) FLOW_OUTPUT=$(1) SWAP_ROUTE_DEF=$(2) SWAP_EDITED_NETS=$(3) \
	  $(PNR) $(PNR_ROUTE_FLAGS) flow/swap_route.tcl > $(1).log 2>&1 || { tail -40 $(1).log; exit 1; }
	@grep -E "^(held|route)" $(1).log
	@$(SWAP_PYTHON) scripts/swap_splice.py --layout $(2) --routed $(1)_scratch.def --nets $(3) --output $(1).def
endef

$(SWAP_FLOW)/3_swap_route.sum: $(SWAP_FLOW)/2_swap_repair.def FORCE
	@$(STAMP) $@ '$(PNR) $(PNR_ROUTE_FLAGS)' $< $(SWAP_FLOW)/2_swap_repair_old_nets.txt $(SWAP_ROUTE_FILES)

$(SWAP_FLOW)/3_swap_route.def: $(SWAP_FLOW)/3_swap_route.sum
	$(call swap_route,$(SWAP_FLOW)/3_swap_route,$(SWAP_FLOW)/2_swap_repair.def,$(SWAP_FLOW)/2_swap_repair_old_nets.txt)

$(SWAP_FLOW)/3_swap_new_nets.txt: $(SWAP_FLOW)/2_swap_repair_nets.txt $(SWAP_FLOW)/2_swap_repair_old_nets.txt
	{ grep -vxF -f $(SWAP_FLOW)/2_swap_repair_old_nets.txt $< || true; } > $@

$(SWAP_FLOW)/3_swap_new.sum: $(SWAP_FLOW)/3_swap_route.def $(SWAP_FLOW)/3_swap_new_nets.txt FORCE
	@$(STAMP) $@ '$(PNR) $(PNR_ROUTE_FLAGS)' $(filter-out FORCE,$^) $(SWAP_ROUTE_FILES)

$(SWAP_FLOW)/3_swap_new.def: $(SWAP_FLOW)/3_swap_new.sum
	$(call swap_route,$(SWAP_FLOW)/3_swap_new,$(SWAP_FLOW)/3_swap_route.def,$(SWAP_FLOW)/3_swap_new_nets.txt)

# Edited nets that either pass left with violations are routed again one at a time,
# each alone with every other net held, the others' latest wiring included. Routed
# together, the wires to the monitor took the same few free tracks of the column gap.
# The spliced layout is then read back as a database.
$(SWAP_FLOW)/3_swap_fix_nets.txt: $(SWAP_FLOW)/3_swap_new.def
	cat $(SWAP_FLOW)/3_swap_route_drc.rpt $(SWAP_FLOW)/3_swap_new_drc.rpt | grep -oE 'net:[^ ]+' | sed 's/^net://' | sort -u \
	  | { grep -xF -f $(SWAP_FLOW)/2_swap_repair_nets.txt || true; } > $@.new
	mv $@.new $@

$(SWAP_FLOW)/3_swap_fix.sum: $(SWAP_FLOW)/3_swap_new.def $(SWAP_FLOW)/3_swap_fix_nets.txt FORCE
	@$(STAMP) $@ '$(PNR) $(PNR_ROUTE_FLAGS)' $(filter-out FORCE,$^) $(SWAP_ROUTE_FILES) flow/swap_read_def.tcl

$(SWAP_FLOW)/3_swap_fix.odb $(SWAP_FLOW)/3_swap_fix.def &: $(SWAP_FLOW)/3_swap_fix.sum
	@cp $(SWAP_FLOW)/3_swap_new.def $(SWAP_FLOW)/3_swap_fix.def
	@index=0; \
	for net in $$(cat $(SWAP_FLOW)/3_swap_fix_nets.txt); do \
	  index=$$((index + 1)); \
	  output=$(SWAP_FLOW)/3_swap_fix_$$index; \
	  printf '%s\n' "$$net" > $$output.nets; \
	  echo "Layout stage 3_swap_fix: $$net alone"; \
	  $(FLOW_ENV) FLOW_OUTPUT=$$output SWAP_ROUTE_DEF=$(SWAP_FLOW)/3_swap_fix.def SWAP_EDITED_NETS=$$output.nets \
	    $(PNR) $(PNR_ROUTE_FLAGS) flow/swap_route.tcl > $$output.log 2>&1 || { tail -40 $$output.log; exit 1; }; \
	  grep -E "^route" $$output.log; \
	  routed=$$output; \
	  if ! grep -q "^route: 0 violations" $$output.log; then \
	    echo "Layout stage 3_swap_fix: $$net alone, keeping its violations' spots free"; \
	    $(FLOW_ENV) FLOW_OUTPUT=$${output}_avoid SWAP_ROUTE_DEF=$(SWAP_FLOW)/3_swap_fix.def SWAP_EDITED_NETS=$$output.nets \
	      SWAP_ROUTE_AVOID=$${output}_drc.rpt $(PNR) $(PNR_ROUTE_FLAGS) flow/swap_route.tcl > $${output}_avoid.log 2>&1 \
	      || { tail -40 $${output}_avoid.log; exit 1; }; \
	    grep -E "^(avoided|route)" $${output}_avoid.log; \
	    if grep -q "^route: 0 violations" $${output}_avoid.log; then routed=$${output}_avoid; fi; \
	  fi; \
	  $(SWAP_PYTHON) scripts/swap_splice.py --layout $(SWAP_FLOW)/3_swap_fix.def --routed $${routed}_scratch.def \
	    --nets $$output.nets --output $$output.def || exit 1; \
	  mv $$output.def $(SWAP_FLOW)/3_swap_fix.def; \
	done
	@$(FLOW_ENV) SWAP_DEF=$(SWAP_FLOW)/3_swap_fix.def SWAP_DB=$(SWAP_FLOW)/3_swap_fix.odb \
	  $(PNR) $(PNR_FLAGS) flow/swap_read_def.tcl > $(SWAP_FLOW)/3_swap_fix_db.log 2>&1 \
	  || { tail -20 $(SWAP_FLOW)/3_swap_fix_db.log; exit 1; }

# checks, extraction and timing of the spliced layout
$(SWAP_FLOW)/4_swap_final.sum: $(SWAP_FLOW)/3_swap_fix.odb FORCE
	@$(STAMP) $@ '$(PNR) $(PNR_FLAGS)' $< $(SWAP_FLOW)/2_swap_repair_nets.txt $(SWAP_COMMON) flow/wires.tcl flow/swap_final.tcl

$(SWAP_FLOW)/4_swap_final.odb $(SWAP_FLOW)/4_swap_final.def &: $(SWAP_FLOW)/4_swap_final.sum
	$(call flow_run,$(SWAP_FLOW)/4_swap_final,flow/swap_final.tcl,FLOW_INPUT=$(SWAP_FLOW)/3_swap_fix.odb \
	  SWAP_EDITED_NETS=$(SWAP_FLOW)/2_swap_repair_nets.txt $(ROUTED_ENV))
	@grep -E "^(antenna violations|worst slack|tns)" $(SWAP_FLOW)/4_swap_final.log

# final layout for sign-off, and the list of the nets that the ECO edited
$(SWAP_FINAL).def: $(SWAP_FLOW)/4_swap_final.def
	cp $< $@
	cp $(SWAP_FLOW)/2_swap_repair_nets.txt $(SWAP_FLOW)/edited_nets.txt

$(SWAP_FINAL).gds: $(SWAP_FINAL).def scripts/gds_merge.py flow/settings.tcl
	@PLATFORM_DIR=$(PLATFORM_DIR) klayout -zz -rd in_def=$< -rd out_gds=$@ -r scripts/gds_merge.py > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
	@grep -E "^(pins|cells|written)" $@.log

# Every net that the ECO did not edit keeps release 1.1's wiring exactly.
SWAP_WIRES = $(SWAP_PYTHON) scripts/swap_wires.py --start $(SWAP_START_DEF) --edited $(SWAP_FLOW)/edited_nets.txt

eco-wires: $(SWAP_FINAL).def
	$(SWAP_WIRES) --layout $< --changed $(SWAP_FLOW)/changed_nets.txt

# The comparison must fail on a copy of the layout with one wire of a net that the ECO did
# not edit moved by one track.
test-eco-wires: $(SWAP_FINAL).def
	@awk -f tests/cases/swap_moved_wire.awk $(SWAP_FLOW)/edited_nets.txt $< > $(SWAP_FLOW)/moved_wire.def
	@! cmp -s $< $(SWAP_FLOW)/moved_wire.def || { echo "test-eco-wires: the case changed nothing"; exit 1; }
	@if $(SWAP_WIRES) --layout $(SWAP_FLOW)/moved_wire.def --changed $(SWAP_FLOW)/moved_wire_changed.txt \
	  > $(SWAP_FLOW)/moved_wire.log 2>&1; then \
	  cat $(SWAP_FLOW)/moved_wire.log; echo "test-eco-wires: the comparison passed a moved wire"; exit 1; \
	fi
	@grep -E "^(  not edited|FAIL)" $(SWAP_FLOW)/moved_wire.log
	@grep -q "^FAIL swap_wires: 1 nets that the ECO did not edit have other wiring" $(SWAP_FLOW)/moved_wire.log
	@echo "test-eco-wires: the comparison failed the moved wire, as it must"

# insertion and skew of clk on the ECO's layout at every corner, with the parasitics of
# the ECO's latest sign-off run where they are newer than the layout
SWAP_CLOCK_DIR := $(SWAP_FLOW)/clock

eco-clock-tree: $(SWAP_FINAL).def $(KIT_IHP)/kit.tcl
	@mkdir -p $(SWAP_CLOCK_DIR)
	@failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	  name=$$(sed -n "s/^set kit($$corner,corner) //p" $(KIT_IHP)/kit.tcl); \
	  spef=$$(ls -t $(BUILD)/signoff/nse_eco/parasitics/$$name.spef $(BUILD)/signoff_eco*/parasitics/$$name.spef 2>/dev/null | head -1 || true); \
	  if [ -n "$$spef" ] && [ "$$spef" -ot "$(SWAP_FINAL).def" ]; then spef=; fi; \
	  CHECK_SDC=constraints/nse_func.sdc KIT_TCL=$(KIT_IHP)/kit.tcl CLOCK_DEF=$(SWAP_FINAL).def \
	    CLOCK_OWN_SPEF=$(SWAP_CLOCK_DIR)/nse_eco.spef CLOCK_CORNER=$$corner CLOCK_SPEF=$$spef \
	    CLOCK_INSERTION_NS=$(CLOCK_INSERTION_NS) CLOCK_SKEW_NS=$(CLOCK_SKEW_NS) \
	    $(CHECK_OPENROAD) scripts/clock_tree.tcl > $(SWAP_CLOCK_DIR)/$$corner.log 2>&1 || failed=1; \
	  grep -E '^(clock_tree|PASS|FAIL)' $(SWAP_CLOCK_DIR)/$$corner.log || true; \
	done; \
	exit $$failed

# picture of the ECO on release 1.1's layout; doc/eco_layout.png is a copy of it
.PHONY: eco-picture
eco-picture: $(SWAP_FLOW)/nse_eco_final.png
	cp $< doc/eco_layout.png
$(SWAP_FLOW)/nse_eco_final.png: $(SWAP_FINAL).def $(SWAP_START_DEF) scripts/eco_picture.py scripts/placement_picture.py
	QT_QPA_PLATFORM=offscreen $(PICTURE_PYTHON) scripts/eco_picture.py --start $(SWAP_START_DEF) --def $< \
	  --edited $(SWAP_FLOW)/edited_nets.txt $(PLACEMENT_LEFS) --png $@
