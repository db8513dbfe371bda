# Release 1.3.1: the single_store control as a metal-only change on the routed
# layout of release 1.3 (included by the Makefile after the spares build,
# whose database it starts from)
#
#   make single-store            the ECO layout to GDS
#   make single-store-dry-run    the patch from the spare fabric, without a layout change
#   make single-store-signoff    sign-off of banting_disp_single_store, then the own checks
#   make single-store-handoff    the hand-off views of the ECO layout
#   make single-store-bench      every run of the 1.3.1 design file in Verilator

SST_DIR := build/single_store
SST_PATCH := eco/single_store/rtl.patch
SST_TB_PATCH := eco/single_store/tb.patch
SST_RTL_FILES = $(addprefix $(SST_DIR)/,$(RTL_FILES))
SST_TB_FILES = $(addprefix $(SST_DIR)/,$(TB_FILES))
SST_SYNTH_DIR := $(SST_DIR)/synth
SST_RESULTS := $(PNR_DIR)/results/asap7/banting_disp/single_store
SST_ECO_DIR := $(SST_DIR)/eco
SST_CONFIG := signoff/banting_disp_single_store.toml

# Patched copies: release 1.1's patches first, then this release's
$(SST_DIR)/sources.sha256: FORCE
	$(call digest,$(SER_PATCH) $(SER_TB_PATCH) $(SST_PATCH) $(wildcard $(SST_TB_PATCH)) $(RTL_FILES) \
		$(TB_FILES) models/*.sv,)

$(SST_DIR)/rtl.f: $(SST_DIR)/sources.sha256
	rm -rf $(SST_DIR)/rtl $(SST_DIR)/tb $(SST_DIR)/models && mkdir -p $(SST_DIR)/rtl $(SST_DIR)/tb
	cp $(RTL_FILES) $(SST_DIR)/rtl/
	cp -r tb/. $(SST_DIR)/tb/
	cp -r models $(SST_DIR)/models
	patch -s -p1 -d $(SST_DIR) < $(SER_PATCH)
	patch -s -p1 -d $(SST_DIR) < $(SER_TB_PATCH)
	patch -s -p1 -d $(SST_DIR) < $(SST_PATCH)
	if [ -f $(SST_TB_PATCH) ]; then patch -s -p1 -d $(SST_DIR) < $(SST_TB_PATCH); fi
	printf '%s\n' $(SST_RTL_FILES) > $@

# Synthesis of the doubly patched RTL: the equivalence reference, not a layout
$(SST_SYNTH_DIR)/inputs.sha256: FORCE | $(SST_DIR)/rtl.f $(PLATFORM_DIR)/config.mk
	$(call digest,$(SST_DIR)/rtl.f $(SST_RTL_FILES) tools/synth.tcl $(SDC_FILES) $(TECH_LEF),$(NUM_CORES) $(DONT_USE_CELLS) $(TOOL_VERSIONS))

$(SST_SYNTH_DIR)/banting_disp.v: $(SST_SYNTH_DIR)/inputs.sha256
	rm -rf $(SST_SYNTH_DIR)/stages
	$(SYNTHESIZE) $(SST_SYNTH_DIR) $(PLATFORM_DIR) constraints/layout.sdc $(SST_RTL_FILES) \
		> $(SST_SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SST_SYNTH_DIR)/synth.log; exit 1; }
	tclsh scripts/cell_report.tcl $@ | tee $(SST_SYNTH_DIR)/cells.txt

single-store-synth: $(SST_SYNTH_DIR)/banting_disp.v

.PHONY: single-store-synth

# The 1.3.1 testbench in Verilator: every run of the 1.3.1 design file, then
# the single_store phases alone and the workload with the control at 1
SST_BENCH_DIR := $(SST_DIR)/bench
SST_OWN_RUNS := +test=single_store,+test=workload +single_store,+test=serialize,+test=workload +serialize

$(SST_BENCH_DIR)/verilator/bench: $(SST_DIR)/rtl.f $(TB_DIR)/files.f
	mkdir -p $(SST_BENCH_DIR)
	$(TB_VERILATOR) --top-module banting_disp_tb $(TB_DIR)/kit_cells_lvt.v models/*.sv $(SST_RTL_FILES) \
		$(SST_TB_FILES) --Mdir $(SST_BENCH_DIR)/verilator -o bench > $(SST_BENCH_DIR)/build.log 2>&1 \
		|| { grep -m 10 '%Error' $(SST_BENCH_DIR)/build.log; exit 1; }

$(SST_BENCH_DIR)/plusargs.txt: FORCE
	mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
		eco/single_store/design.json > $@
	printf '%s\n' '$(SST_OWN_RUNS)' | tr ',' '\n' >> $@

single-store-bench: $(SST_BENCH_DIR)/verilator/bench $(SST_BENCH_DIR)/plusargs.txt
	@passed=0; failed=0; number=0; \
	while read -r plusargs; do \
		number=$$((number + 1)); \
		$(SST_BENCH_DIR)/verilator/bench $$plusargs +period_ns=$(TB_PERIOD_NS) > $(SST_BENCH_DIR)/run_$$number.log 2>&1 || true; \
		if scripts/bench_verdict.sh $(SST_BENCH_DIR)/run_$$number.log "$$plusargs" > /dev/null; then \
			passed=$$((passed + 1)); echo "PASS $$plusargs $$(grep -h '^FIGURE' $(SST_BENCH_DIR)/run_$$number.log | tr '\n' ' ')"; \
		else \
			failed=$$((failed + 1)); echo "FAIL $$plusargs $(SST_BENCH_DIR)/run_$$number.log"; \
		fi; \
	done < $(SST_BENCH_DIR)/plusargs.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: single-store-bench
