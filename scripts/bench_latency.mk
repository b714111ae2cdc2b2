# Export latency 9 on copies of nse2k's RTL, against the bench's judge-edge rule
# The averager's select stage (COV_SELECT_REGISTER) moves the export but no judge edge, and a
# register ahead of the slicers (BENCH_LATENCY_FRONT) moves both by one edge. Each copy runs
# the workload and the SWAP_ENABLE test under scripts/judge_edges_tb.sv, which measures the
# judge edges inside the RTL, with the bench's constants set to match the copy: once with the
# bench's rule and once with release 1.4's (BENCH_LATENCY_OLD_RULE). The target passes when
# the bench's rule passes on both copies, release 1.4's rule passes on the select stage and
# fails the bench on the front stage on the edges of its proposals.
BENCH_LATENCY_DIR := $(BUILD)/bench_latency
BENCH_LATENCY_OLD_RULE := tests/cases/judge_rule_old.sed
BENCH_LATENCY_FRONT := tests/cases/judge_front_stage.sed
BENCH_LATENCY_RUNS := workload swapenable
BENCH_LATENCY_RUN_workload := +test=workload +seed=1
BENCH_LATENCY_RUN_swapenable := +test=apbreset +seed=42 +next=swapenable +next_seed=16
BENCH_LATENCY_FAIL_LINE := from an empty FIFO, 3 edges after its judge edge [0-9]+, not 2

.PHONY: bench-latency-nine judge-table

# $(1) case, $(2) rule, $(3) run; one line a run with its verdict, latency and measured edges
define bench_latency_run
	@log=$(BENCH_LATENCY_DIR)/$(1)/$(2)_$(3).log; \
	timeout $(CHECK_TIMEOUT) $(SIM_BENCH) judge_edges_tb $(BENCH_LATENCY_RUN_$(3)) $(BENCH_PERIOD_ARG) \
	  $(BENCH_LATENCY_DIR)/$(1)/model_$(2).sv tb/nse_tb.sv scripts/judge_edges_tb.sv -f $(BENCH_LATENCY_DIR)/$(1)/files.f \
	  $(IHP_MODELS) > $$log 2>&1 && status=0 || status=$$?; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL with|FAIL stopped)' $$log || echo "no verdict"); \
	latency=$$(sed -n -E 's/^FIGURE export_latency_cycles ([0-9]+)$$/, latency \1/p' $$log); \
	edges=$$(sed -n -E 's/^judge_edges: lanes [0-9]+, pair [0-9]+ judged at A \+ ([0-9]+) .*/\1/p' $$log | paste -s -d ' ' -); \
	rule=$$(sed -n -E 's/^judge_edges: .* the model.s rule gives A \+ ([0-9]+)$$/\1/p' $$log | paste -s -d ' ' -); \
	echo "bench_latency: $(1), $(2) rule, $(3): $$verdict$$latency, judged at A + $$edges, rule A + $$rule (status $$status)"; \
	grep -E '^(BENCH FAIL cycle|FAIL judge_edges)' $$log | head -2 || true
endef

# $(1) case, $(2) rule: every run passes the bench and the measured edges, with latency 9
define bench_latency_pass
	@for run in $(BENCH_LATENCY_RUNS); do \
	  log=$(BENCH_LATENCY_DIR)/$(1)/$(2)_$$run.log; \
	  grep -q '^BENCH PASS' $$log && grep -q '^PASS judge_edges' $$log \
	    || { echo "FAIL bench_latency: $(1) with the $(2) rule did not pass $$run"; exit 1; }; \
	done
	@grep -q '^FIGURE export_latency_cycles 9$$' $(BENCH_LATENCY_DIR)/$(1)/$(2)_workload.log \
	  || { echo "FAIL bench_latency: $(1) did not export at latency 9"; exit 1; }
endef

# $(1) design folder, whose copy of rtl/ stands for the design list's files
define bench_latency_files
	@python3 -c 'import json, sys; design, root = sys.argv[1:3]; \
	  print("\n".join(root + "/" + name for name in json.load(open(design))["files"]))' $(LEVEL_DESIGN) $(1) > $(1)/files.f
endef

bench-latency-nine: $(KIT_IHP)/kit.mk judge-table
	@test "$(LEVEL)" = nse2k \
	  || { echo "FAIL bench_latency: the averager's select stage and the proposal edges are nse2k's; run with LEVEL=nse2k"; exit 1; }
	@rm -rf $(BENCH_LATENCY_DIR)/select $(BENCH_LATENCY_DIR)/front
	@mkdir -p $(BENCH_LATENCY_DIR)/select $(BENCH_LATENCY_DIR)/front

# averager's select stage on, and the bench's export latency with it
	@cp -r rtl $(BENCH_LATENCY_DIR)/select/
	@sed -E "s/^( *parameter bit COV_SELECT_REGISTER = )1'b0;/\11'b1;/" rtl/nse_pkg.sv > $(BENCH_LATENCY_DIR)/select/rtl/nse_pkg.sv
	@grep -q "^ *parameter bit COV_SELECT_REGISTER = 1'b1;" $(BENCH_LATENCY_DIR)/select/rtl/nse_pkg.sv \
	  || { echo "FAIL bench_latency: no COV_SELECT_REGISTER to set in rtl/nse_pkg.sv"; exit 1; }
	@sed -E 's/^( *localparam int COV_SELECT_STAGES = )0;/\11;/' tb/nse_model_pkg.sv > $(BENCH_LATENCY_DIR)/select/model_new.sv
	@grep -q '^ *localparam int COV_SELECT_STAGES = 1;' $(BENCH_LATENCY_DIR)/select/model_new.sv \
	  || { echo "FAIL bench_latency: no COV_SELECT_STAGES to set in tb/nse_model_pkg.sv"; exit 1; }
	$(call bench_latency_files,$(BENCH_LATENCY_DIR)/select)

# one register ahead of the slicers, and the bench's product edge with it
	@cp -r rtl $(BENCH_LATENCY_DIR)/front/
	@sed -f $(BENCH_LATENCY_FRONT) rtl/nse_input.sv > $(BENCH_LATENCY_DIR)/front/rtl/nse_input.sv
	@test "$$(grep -c -E '^      (slice|group_start) <= (slice|group_start)_ahead;$$' $(BENCH_LATENCY_DIR)/front/rtl/nse_input.sv)" = 2 \
	  || { echo "FAIL bench_latency: $(BENCH_LATENCY_FRONT) did not add the stage to rtl/nse_input.sv"; exit 1; }
	@sed -E 's/^( *localparam int PRODUCT_EDGE = )5;/\16;/' tb/nse_model_pkg.sv > $(BENCH_LATENCY_DIR)/front/model_new.sv
	@grep -q '^ *localparam int PRODUCT_EDGE = 6;' $(BENCH_LATENCY_DIR)/front/model_new.sv \
	  || { echo "FAIL bench_latency: no PRODUCT_EDGE to set in tb/nse_model_pkg.sv"; exit 1; }
	$(call bench_latency_files,$(BENCH_LATENCY_DIR)/front)

# release 1.4's rule beside each
	@for case in select front; do \
	  sed -f $(BENCH_LATENCY_OLD_RULE) $(BENCH_LATENCY_DIR)/$$case/model_new.sv > $(BENCH_LATENCY_DIR)/$$case/model_old.sv; \
	  ! cmp -s $(BENCH_LATENCY_DIR)/$$case/model_new.sv $(BENCH_LATENCY_DIR)/$$case/model_old.sv \
	    || { echo "FAIL bench_latency: $(BENCH_LATENCY_OLD_RULE) changed nothing"; exit 1; }; \
	done

	$(call bench_latency_run,select,new,workload)
	$(call bench_latency_run,select,new,swapenable)
	$(call bench_latency_run,select,old,workload)
	$(call bench_latency_run,select,old,swapenable)
	$(call bench_latency_run,front,new,workload)
	$(call bench_latency_run,front,new,swapenable)
	$(call bench_latency_run,front,old,workload)
	$(call bench_latency_run,front,old,swapenable)

	$(call bench_latency_pass,select,new)
	$(call bench_latency_pass,select,old)
	$(call bench_latency_pass,front,new)
	@for run in $(BENCH_LATENCY_RUNS); do \
	  log=$(BENCH_LATENCY_DIR)/front/old_$$run.log; \
	  ! grep -q '^BENCH PASS' $$log || { echo "FAIL bench_latency: release 1.4's rule passed $$run on the front stage"; exit 1; }; \
	  grep -q -E '^BENCH FAIL cycle [0-9]+ .*: proposal .* $(BENCH_LATENCY_FAIL_LINE)' $$log \
	    || { echo "FAIL bench_latency: release 1.4's rule failed $$run on the front stage, but not on a proposal's edge"; exit 1; }; \
	  grep -q '^FAIL judge_edges' $$log \
	    || { echo "FAIL bench_latency: the measured judge edges met release 1.4's rule on the front stage"; exit 1; }; \
	done
	@echo "PASS bench_latency: the bench's rule passes both stages at latency 9, release 1.4's rule passes the select stage and fails the front stage"

# The rule's edges by lane count for release 1.4's model, nse and nse2k at their defaults,
# which must be equal, and for nse2k with the product edge one later, which must be one more.
JUDGE_TABLE_DIR := $(BENCH_LATENCY_DIR)/table

# $(1) name, $(2) model, $(3) simulator options
define judge_table_column
	@timeout $(CHECK_TIMEOUT) $(SIM_RUN) $(3) --top judge_table_tb $(2) scripts/judge_table_tb.sv > $(JUDGE_TABLE_DIR)/$(1).log 2>&1 \
	  || { tail -5 $(JUDGE_TABLE_DIR)/$(1).log; echo "FAIL judge_table: the $(1) model did not run"; exit 1; }
	@grep '^judge_table ' $(JUDGE_TABLE_DIR)/$(1).log | cut -d' ' -f2- > $(JUDGE_TABLE_DIR)/$(1).txt
	@test "$$(wc -l < $(JUDGE_TABLE_DIR)/$(1).txt)" = 16 || { echo "FAIL judge_table: the $(1) model gave no 16 edges"; exit 1; }
endef

judge-table:
	@rm -rf $(JUDGE_TABLE_DIR)
	@mkdir -p $(JUDGE_TABLE_DIR)
	@git cat-file -e '$(BENCH_RELEASE)^{commit}' 2> /dev/null \
	  || { echo "FAIL judge_table: commit $(BENCH_RELEASE) is not in the history"; exit 1; }
	@git show $(BENCH_RELEASE):tb/nse_model_pkg.sv > $(JUDGE_TABLE_DIR)/release.sv
	@sed -E 's/^( *localparam int PRODUCT_EDGE = )5;/\16;/' tb/nse_model_pkg.sv > $(JUDGE_TABLE_DIR)/front.sv
	@! cmp -s tb/nse_model_pkg.sv $(JUDGE_TABLE_DIR)/front.sv || { echo "FAIL judge_table: no PRODUCT_EDGE to set"; exit 1; }
	$(call judge_table_column,release,$(JUDGE_TABLE_DIR)/release.sv,)
	$(call judge_table_column,nse,tb/nse_model_pkg.sv,)
	$(call judge_table_column,nse2k,tb/nse_model_pkg.sv,-DNSE2K)
	$(call judge_table_column,front,$(JUDGE_TABLE_DIR)/front.sv,-DNSE2K)
	@echo "judge_table: lanes pair release_1.4 nse nse2k nse2k_product_edge_6"
	@paste -d' ' $(JUDGE_TABLE_DIR)/release.txt $(JUDGE_TABLE_DIR)/nse.txt $(JUDGE_TABLE_DIR)/nse2k.txt $(JUDGE_TABLE_DIR)/front.txt \
	  | awk '{ print "judge_table: " $$1 " " $$2 " " $$3 " " $$6 " " $$9 " " $$12; \
	           if ($$1 != $$4 || $$1 != $$7 || $$1 != $$10 || $$2 != $$5 || $$2 != $$8 || $$2 != $$11) bad = 1; \
	           if ($$6 != $$3 || $$9 != $$3) equal_fail = 1; if ($$12 != $$3 + 1) front_fail = 1 } \
	         END { if (bad) print "FAIL judge_table: the rows do not line up"; \
	               if (equal_fail) print "FAIL judge_table: nse or nse2k differs from release 1.4 at the default product edge"; \
	               if (front_fail) print "FAIL judge_table: a product edge one later did not move every edge by one"; \
	               exit (bad || equal_fail || front_fail) }'
	@echo "PASS judge_table: nse and nse2k give release 1.4's edges, and the product edge moves every one"
