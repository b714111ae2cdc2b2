# RTL units proved equal to release 1.4's, outside CI
# Each unit of the working tree is synthesized alone, without any level's defines, and
# proved against a reference written from the same module of release 1.4's RTL, whose
# commit is RELEASE_BASE. UNIT=nse takes the whole design.
EQUIV_RELEASE_DIR := $(BUILD)/equiv_release
EQUIV_RELEASE_OLD := $(EQUIV_RELEASE_DIR)/release_1_4
EQUIV_RELEASE_BUDGET ?= 900
EQUIV_RELEASE_SOURCE ?= .
UNIT ?=
EQUIV_RELEASE_NAME ?= $(UNIT)
EQUIV_RELEASE_WORK = $(EQUIV_RELEASE_DIR)/$(EQUIV_RELEASE_NAME)

.PHONY: equiv-release equiv-release-units test-equiv-release

$(EQUIV_RELEASE_OLD)/design.json: FORCE
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@git archive $(RELEASE_BASE) rtl design.json | tar -x -C $(@D) \
	  || { echo "FAIL equiv_release $(UNIT): no rtl/ and design.json in $(RELEASE_BASE)"; exit 1; }

# $(1) design folder, $(2) list written
define equiv_release_files
	@python3 -c 'import json, sys; root = sys.argv[1]; \
	  print("\n".join(root + "/" + name for name in json.load(open(root + "/design.json"))["files"]))' \
	  $(1) > $(2) || { echo "FAIL equiv_release $(UNIT): no file list from $(1)/design.json"; exit 1; }
endef

# Exit status of the check: 0 proved, 1 unequal, 2 undecided, 3 out of time, 4 could not run.
equiv-release: $(KIT_IHP)/kit.mk $(EQUIV_RELEASE_OLD)/design.json
	@test -n "$(UNIT)" || { echo "FAIL equiv_release: no UNIT given"; exit 1; }
	@rm -rf $(EQUIV_RELEASE_WORK)
	@mkdir -p $(EQUIV_RELEASE_WORK)
	$(call equiv_release_files,$(EQUIV_RELEASE_SOURCE),$(EQUIV_RELEASE_WORK)/new.f)
	$(call equiv_release_files,$(EQUIV_RELEASE_OLD),$(EQUIV_RELEASE_WORK)/old.f)
	@for side in new old; do \
	  grep -Eqx '\s*module\s+$(UNIT)\b.*' $$(cat $(EQUIV_RELEASE_WORK)/$$side.f) \
	    || { echo "FAIL equiv_release $(UNIT): no module $(UNIT) in the $$side RTL"; \
	         printf '%s\tmissing\t0\n' $(UNIT) > $(EQUIV_RELEASE_WORK)/result.tsv; exit 1; }; \
	done
	@echo "Unit $(UNIT): $(if $(filter .,$(EQUIV_RELEASE_SOURCE)),the working tree,$(EQUIV_RELEASE_SOURCE)) against release 1.4 ($(RELEASE_BASE)), budget $(EQUIV_RELEASE_BUDGET) s"
	@start=$$(date +%s); \
	$(EQUIV_RELEASE_RUN) $(EQUIV_RELEASE_WORK)/check $(UNIT) $(EQUIV_RELEASE_WORK)/new.f $(EQUIV_RELEASE_WORK)/old.f \
	  $(KIT_IHP_SLOW_CELL_LIB) $(KIT_IHP_SLOW_MACRO_LIB) > $(EQUIV_RELEASE_WORK)/check.out 2>&1 \
	  && status=0 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	cat $(EQUIV_RELEASE_WORK)/check.out; \
	case $$status in \
	  0) result=proved ;; \
	  1) result=unequal; reason="unequal" ;; \
	  2) result=undecided; reason="undecided, no proof and no difference" ;; \
	  3) result=timeout; reason="out of time, no answer within the budget of $(EQUIV_RELEASE_BUDGET) s" ;; \
	  *) result=error; reason="the check could not run, status $$status" ;; \
	esac; \
	printf '%s\t%s\t%s\n' $(UNIT) $$result $$seconds > $(EQUIV_RELEASE_WORK)/result.tsv; \
	if [ $$status -ne 0 ]; then echo "FAIL equiv_release $(UNIT): $$reason ($$seconds s in all)"; exit 1; fi; \
	echo "PASS equiv_release $(UNIT) in $$seconds s"

# Units by default: every module of a design file that differs from release 1.4's. A
# changed file without a module (the package) changes every unit, so the whole design
# goes in its place, as it does when no file differs.
EQUIV_RELEASE_UNITS ?=
EQUIV_RELEASE_SUMMARY := $(EQUIV_RELEASE_DIR)/summary.tsv

equiv-release-units: $(EQUIV_RELEASE_OLD)/design.json
	@rm -f $(EQUIV_RELEASE_SUMMARY)
	@units="$(EQUIV_RELEASE_UNITS)"; \
	if [ -z "$$units" ]; then \
	  for file in $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	      $(EQUIV_RELEASE_SOURCE)/design.json); do \
	    cmp -s $(EQUIV_RELEASE_SOURCE)/$$file $(EQUIV_RELEASE_OLD)/$$file && continue; \
	    modules=$$(sed -nE 's/^\s*module\s+(\w+).*/\1/p' $(EQUIV_RELEASE_SOURCE)/$$file); \
	    echo "$$file differs from release 1.4: $${modules:-no module, so the whole design}"; \
	    units="$$units $${modules:-nse}"; \
	  done; \
	  units=$$(printf '%s\n' $$units | sort -u | tr '\n' ' '); \
	  if [ -z "$${units// }" ]; then \
	    echo "No design file differs from release 1.4 ($(RELEASE_BASE)); the whole design is proved"; \
	    units=nse; \
	  fi; \
	fi; \
	echo "Units: $$units"; \
	printf 'unit\tresult\tseconds\n' > $(EQUIV_RELEASE_SUMMARY).new; \
	failed=0; \
	for unit in $$units; do \
	  rm -f $(EQUIV_RELEASE_DIR)/$$unit/result.tsv; \
	  $(MAKE) --no-print-directory equiv-release UNIT=$$unit || failed=1; \
	  if [ -f $(EQUIV_RELEASE_DIR)/$$unit/result.tsv ]; then \
	    cat $(EQUIV_RELEASE_DIR)/$$unit/result.tsv >> $(EQUIV_RELEASE_SUMMARY).new; \
	  else \
	    printf '%s\terror\t0\n' $$unit >> $(EQUIV_RELEASE_SUMMARY).new; \
	  fi; \
	done; \
	mv $(EQUIV_RELEASE_SUMMARY).new $(EQUIV_RELEASE_SUMMARY); \
	column -t -s "$$(printf '\t')" $(EQUIV_RELEASE_SUMMARY); \
	exit $$failed

# The proof must fail as unequal, not for want of time, on a copy of the working tree's
# RTL in which the slicer breaks a corner tie the other way.
EQUIV_RELEASE_BAD := $(EQUIV_RELEASE_DIR)/slicer_tie_source
EQUIV_RELEASE_BAD_CASE := tests/cases/equiv_release_slicer_tie.sed

# It must also fail as unequal on a copy whose input stage uses the power request, a port
# added since release 1.4 and tied low in the proof, the wrong way round.
EQUIV_RELEASE_ADDED := $(EQUIV_RELEASE_DIR)/request_inverted_source
EQUIV_RELEASE_ADDED_CASE := tests/cases/equiv_release_request_inverted.sed

test-equiv-release: $(KIT_IHP)/kit.mk
	@rm -rf $(EQUIV_RELEASE_BAD)
	@mkdir -p $(EQUIV_RELEASE_BAD)
	@cp -r rtl design.json $(EQUIV_RELEASE_BAD)/
	@sed -f $(EQUIV_RELEASE_BAD_CASE) rtl/nse_slicer.sv > $(EQUIV_RELEASE_BAD)/rtl/nse_slicer.sv
	@changed=$$(diff rtl/nse_slicer.sv $(EQUIV_RELEASE_BAD)/rtl/nse_slicer.sv | grep -c '^>' || true); \
	[ "$$changed" = 1 ] || { echo "test-equiv-release: $(EQUIV_RELEASE_BAD_CASE) changed $$changed lines, not one"; exit 1; }
	@diff rtl/nse_slicer.sv $(EQUIV_RELEASE_BAD)/rtl/nse_slicer.sv || true
	@if $(MAKE) --no-print-directory equiv-release UNIT=nse_slicer EQUIV_RELEASE_SOURCE=$(EQUIV_RELEASE_BAD) \
	  EQUIV_RELEASE_NAME=slicer_tie > $(EQUIV_RELEASE_DIR)/slicer_tie.out 2>&1; then \
	  cat $(EQUIV_RELEASE_DIR)/slicer_tie.out; echo "test-equiv-release: the proof passed the changed slicer"; exit 1; \
	fi
	@grep -E '^(equiv_release|FAIL)' $(EQUIV_RELEASE_DIR)/slicer_tie.out
	@grep -q '^FAIL equiv_release nse_slicer: unequal (' $(EQUIV_RELEASE_DIR)/slicer_tie.out \
	  || { echo "test-equiv-release: the proof failed, but not as unequal"; exit 1; }
	@echo "test-equiv-release: the proof found the changed slicer unequal, as it must"
	@rm -rf $(EQUIV_RELEASE_ADDED)
	@mkdir -p $(EQUIV_RELEASE_ADDED)
	@cp -r rtl design.json $(EQUIV_RELEASE_ADDED)/
	@sed -f $(EQUIV_RELEASE_ADDED_CASE) rtl/nse_input.sv > $(EQUIV_RELEASE_ADDED)/rtl/nse_input.sv
	@changed=$$(diff rtl/nse_input.sv $(EQUIV_RELEASE_ADDED)/rtl/nse_input.sv | grep -c '^>' || true); \
	[ "$$changed" = 1 ] || { echo "test-equiv-release: $(EQUIV_RELEASE_ADDED_CASE) changed $$changed lines, not one"; exit 1; }
	@diff rtl/nse_input.sv $(EQUIV_RELEASE_ADDED)/rtl/nse_input.sv || true
	@if $(MAKE) --no-print-directory equiv-release UNIT=nse_input EQUIV_RELEASE_SOURCE=$(EQUIV_RELEASE_ADDED) \
	  EQUIV_RELEASE_NAME=request_inverted > $(EQUIV_RELEASE_DIR)/request_inverted.out 2>&1; then \
	  cat $(EQUIV_RELEASE_DIR)/request_inverted.out; echo "test-equiv-release: the proof passed the inverted request"; exit 1; \
	fi
	@grep -E '^(equiv_release|FAIL)' $(EQUIV_RELEASE_DIR)/request_inverted.out
	@grep -q '^equiv_release: ports added since the old release: power_request (input, tied low)' \
	  $(EQUIV_RELEASE_DIR)/request_inverted.out \
	  || { echo "test-equiv-release: the added input was not tied low"; exit 1; }
	@grep -q '^FAIL equiv_release nse_input: unequal (' $(EQUIV_RELEASE_DIR)/request_inverted.out \
	  || { echo "test-equiv-release: the proof failed, but not as unequal"; exit 1; }
	@echo "test-equiv-release: the proof found the input stage with the inverted request unequal, as it must"
