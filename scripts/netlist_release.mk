# nse's netlist against release 1.4's
# Release 1.4's RTL and design list are unpacked from its commit and synthesized with the
# working tree's synthesis script and constraints. nse's netlist must come out byte for
# byte the same, so that its layout and the chip's timing model of it stay release 1.4's.
NETLIST_RELEASE_DIR := $(BUILD)/netlist_release
NETLIST_RELEASE_SOURCE := $(NETLIST_RELEASE_DIR)/source
NETLIST_RELEASE_SYNTH := $(NETLIST_RELEASE_DIR)/synth
NETLIST_RELEASE := $(NETLIST_RELEASE_SYNTH)/nse.v
NSE_NETLIST := $(BUILD)/synth/nse.v

.PHONY: nse-netlist-release test-nse-netlist-release

# $(1) netlist judged, $(2) output of the comparison
define netlist_release_compare
	@test -f $(1) || { echo "FAIL nse_netlist_release: $(1) is missing"; exit 1; }
	@if cmp $(NETLIST_RELEASE) $(1) > $(2) 2>&1; then \
	  echo "PASS nse_netlist_release: $(1) equals release 1.4's netlist byte for byte ($$(wc -l < $(1)) lines)"; \
	else \
	  cat $(2); \
	  diff $(NETLIST_RELEASE) $(1) | head -12 || true; \
	  echo "FAIL nse_netlist_release: $(1) differs from release 1.4's netlist ($(RELEASE_BASE))"; \
	  exit 1; \
	fi
endef

# Release 1.4 is synthesized without the level's defines, whatever the level.
$(NETLIST_RELEASE): RTL_DEFINES :=
$(NETLIST_RELEASE): $(KIT_IHP)/kit.tcl FORCE
	@rm -rf $(NETLIST_RELEASE_DIR)
	@mkdir -p $(NETLIST_RELEASE_SOURCE) $(NETLIST_RELEASE_SYNTH)
	@git cat-file -e '$(RELEASE_BASE)^{commit}' 2>/dev/null \
	  || { echo "FAIL nse_netlist_release: commit $(RELEASE_BASE) of release 1.4 is not in this checkout's history, so nothing can be compared"; exit 1; }
	@git archive $(RELEASE_BASE) rtl design.json | tar -x -C $(NETLIST_RELEASE_SOURCE) \
	  || { echo "FAIL nse_netlist_release: no rtl/ and design.json in $(RELEASE_BASE)"; exit 1; }
	@python3 -c 'import json, sys; root = sys.argv[1]; \
	  print("\n".join(root + "/" + name for name in json.load(open(root + "/design.json"))["files"]))' \
	  $(NETLIST_RELEASE_SOURCE) > $(NETLIST_RELEASE_SYNTH)/files.txt
	@echo "Release 1.4 ($(RELEASE_BASE)) synthesized with the working tree's scripts and constraints"
	@$(SYNTH_IHP) $(KIT_IHP)/kit.tcl $(NETLIST_RELEASE_SYNTH)/files.txt $(SYNTH_SDC) $(NETLIST_RELEASE_SYNTH) \
	  > $(NETLIST_RELEASE_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(NETLIST_RELEASE_SYNTH)/synth.log; echo "FAIL nse_netlist_release: synthesis of release 1.4 failed"; exit 1; }
	@test -s $@ || { echo "FAIL nse_netlist_release: synthesis of release 1.4 wrote no netlist"; exit 1; }

nse-netlist-release: $(NETLIST_RELEASE)
	@$(MAKE) --no-print-directory synth LEVEL=nse LANES=
	$(call netlist_release_compare,$(NSE_NETLIST),$(NETLIST_RELEASE_DIR)/compare.log)

# The comparison must fail on a copy of nse's netlist with one NAND gate turned into a NOR.
test-nse-netlist-release: $(NETLIST_RELEASE)
	@$(MAKE) --no-print-directory synth LEVEL=nse LANES=
	@sed -f tests/cases/nse_netlist_one_gate.sed $(NSE_NETLIST) > $(NETLIST_RELEASE_DIR)/one_gate.v
	@diff $(NSE_NETLIST) $(NETLIST_RELEASE_DIR)/one_gate.v > $(NETLIST_RELEASE_DIR)/one_gate.diff || true; \
	test $$(grep -c '^>' $(NETLIST_RELEASE_DIR)/one_gate.diff) -eq 1 \
	  || { echo "test-nse-netlist-release: tests/cases/nse_netlist_one_gate.sed did not change exactly one line"; exit 1; }
	@if $(MAKE) --no-print-directory nse-netlist-release-case > $(NETLIST_RELEASE_DIR)/one_gate.out 2>&1; then \
	  cat $(NETLIST_RELEASE_DIR)/one_gate.out; echo "test-nse-netlist-release: the comparison passed a changed gate"; exit 1; \
	fi
	@grep -E '^(FAIL|[<>] )' $(NETLIST_RELEASE_DIR)/one_gate.out
	@grep -q '^FAIL nse_netlist_release: .*one_gate.v differs from release 1.4' $(NETLIST_RELEASE_DIR)/one_gate.out \
	  || { echo "test-nse-netlist-release: the comparison failed for another reason"; exit 1; }
	@echo "test-nse-netlist-release: the comparison failed the changed gate, as it must"

.PHONY: nse-netlist-release-case
nse-netlist-release-case:
	$(call netlist_release_compare,$(NETLIST_RELEASE_DIR)/one_gate.v,$(NETLIST_RELEASE_DIR)/one_gate.cmp)

# nse2k's netlist against release 1.5's
# Release 1.5's RTL and nse2k design list are synthesized with the working tree's
# synthesis script, constraints and the level's defines. nse2k's netlist must come out
# byte for byte the same, so that its layout and the chip's timing model stay release 1.5's.
NSE2K_RELEASE_BASE ?= b257845
NSE2K_RELEASE_DIR := $(BUILD)/netlist_release_nse2k
NSE2K_RELEASE_SOURCE := $(NSE2K_RELEASE_DIR)/source
NSE2K_RELEASE_SYNTH := $(NSE2K_RELEASE_DIR)/synth
NSE2K_RELEASE := $(NSE2K_RELEASE_SYNTH)/nse.v
NSE2K_NETLIST := $(BUILD)/synth_nse2k/nse.v

.PHONY: nse2k-netlist-release test-nse2k-netlist-release nse2k-netlist-release-case

# $(1) netlist judged, $(2) output of the comparison
define nse2k_netlist_release_compare
	@test -f $(1) || { echo "FAIL nse2k_netlist_release: $(1) is missing"; exit 1; }
	@if cmp $(NSE2K_RELEASE) $(1) > $(2) 2>&1; then \
	  echo "PASS nse2k_netlist_release: $(1) equals release 1.5's netlist byte for byte ($$(wc -l < $(1)) lines)"; \
	else \
	  cat $(2); \
	  diff $(NSE2K_RELEASE) $(1) | head -12 || true; \
	  echo "FAIL nse2k_netlist_release: $(1) differs from release 1.5's netlist ($(NSE2K_RELEASE_BASE))"; \
	  exit 1; \
	fi
endef

# The defines are read from release 1.5's own design list.
$(NSE2K_RELEASE): $(KIT_IHP)/kit.tcl FORCE
	@rm -rf $(NSE2K_RELEASE_DIR)
	@mkdir -p $(NSE2K_RELEASE_SOURCE) $(NSE2K_RELEASE_SYNTH)
	@git cat-file -e '$(NSE2K_RELEASE_BASE)^{commit}' 2>/dev/null \
	  || { echo "FAIL nse2k_netlist_release: commit $(NSE2K_RELEASE_BASE) of release 1.5 is not in this checkout's history, so nothing can be compared"; exit 1; }
	@git archive $(NSE2K_RELEASE_BASE) rtl design_nse2k.json | tar -x -C $(NSE2K_RELEASE_SOURCE) \
	  || { echo "FAIL nse2k_netlist_release: no rtl/ and design_nse2k.json in $(NSE2K_RELEASE_BASE)"; exit 1; }
	@python3 -c 'import json, sys; root = sys.argv[1]; \
	  print("\n".join(root + "/" + name for name in json.load(open(root + "/design_nse2k.json"))["files"]))' \
	  $(NSE2K_RELEASE_SOURCE) > $(NSE2K_RELEASE_SYNTH)/files.txt
	@python3 -c 'import json, sys; defines = json.load(open(sys.argv[1])).get("defines") or {}; \
	  print(" ".join(name + ("=" + str(value) if str(value) else "") for name, value in defines.items()))' \
	  $(NSE2K_RELEASE_SOURCE)/design_nse2k.json > $(NSE2K_RELEASE_SYNTH)/defines.txt
	@grep -q 'NSE2K' $(NSE2K_RELEASE_SYNTH)/defines.txt \
	  || { echo "FAIL nse2k_netlist_release: release 1.5's design list gives no NSE2K define"; exit 1; }
	@echo "Release 1.5 ($(NSE2K_RELEASE_BASE)) of nse2k, defines $$(cat $(NSE2K_RELEASE_SYNTH)/defines.txt), synthesized with the working tree's scripts and constraints"
	@$(MAKE) --no-print-directory nse2k-release-synth RTL_DEFINES="$$(cat $(NSE2K_RELEASE_SYNTH)/defines.txt)" \
	  > $(NSE2K_RELEASE_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(NSE2K_RELEASE_SYNTH)/synth.log; echo "FAIL nse2k_netlist_release: synthesis of release 1.5 failed"; exit 1; }
	@test -s $@ || { echo "FAIL nse2k_netlist_release: synthesis of release 1.5 wrote no netlist"; exit 1; }

.PHONY: nse2k-release-synth
nse2k-release-synth:
	$(SYNTH_IHP) $(KIT_IHP)/kit.tcl $(NSE2K_RELEASE_SYNTH)/files.txt $(SYNTH_SDC) $(NSE2K_RELEASE_SYNTH)

nse2k-netlist-release: $(NSE2K_RELEASE)
	@$(MAKE) --no-print-directory synth LEVEL=nse2k LANES=
	$(call nse2k_netlist_release_compare,$(NSE2K_NETLIST),$(NSE2K_RELEASE_DIR)/compare.log)

# The comparison must fail on a copy of nse2k's netlist with one NAND gate turned into a NOR.
test-nse2k-netlist-release: $(NSE2K_RELEASE)
	@$(MAKE) --no-print-directory synth LEVEL=nse2k LANES=
	@sed -f tests/cases/nse_netlist_one_gate.sed $(NSE2K_NETLIST) > $(NSE2K_RELEASE_DIR)/one_gate.v
	@diff $(NSE2K_NETLIST) $(NSE2K_RELEASE_DIR)/one_gate.v > $(NSE2K_RELEASE_DIR)/one_gate.diff || true; \
	test $$(grep -c '^>' $(NSE2K_RELEASE_DIR)/one_gate.diff) -eq 1 \
	  || { echo "test-nse2k-netlist-release: tests/cases/nse_netlist_one_gate.sed did not change exactly one line"; exit 1; }
	@if $(MAKE) --no-print-directory nse2k-netlist-release-case > $(NSE2K_RELEASE_DIR)/one_gate.out 2>&1; then \
	  cat $(NSE2K_RELEASE_DIR)/one_gate.out; echo "test-nse2k-netlist-release: the comparison passed a changed gate"; exit 1; \
	fi
	@grep -E '^(FAIL|[<>] )' $(NSE2K_RELEASE_DIR)/one_gate.out
	@grep -q '^FAIL nse2k_netlist_release: .*one_gate.v differs from release 1.5' $(NSE2K_RELEASE_DIR)/one_gate.out \
	  || { echo "test-nse2k-netlist-release: the comparison failed for another reason"; exit 1; }
	@echo "test-nse2k-netlist-release: the comparison failed the changed gate, as it must"

nse2k-netlist-release-case:
	$(call nse2k_netlist_release_compare,$(NSE2K_RELEASE_DIR)/one_gate.v,$(NSE2K_RELEASE_DIR)/one_gate.cmp)
