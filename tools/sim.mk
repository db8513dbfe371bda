# Own runs of the testbench in Verilator and in Poppy, included by the Makefile
#
#   make bench-verilator   every run of design.json in Verilator
#   make bench-poppy       every run of design.json in Poppy
#   make bench-lanes       workload, rules and random at DECODE_LANES 6, 7 and 8
#   make bench-xcheck      four-state run from all X through reset
#   make bench-all         all four
#   make lane-count        workload and cracked code at 6, 7 and 8 lanes, as a table

FLOW_HOME ?= /opt/orfs/flow
POPPY ?= poppy
RTL_FILES ?= $(shell tclsh scripts/design_json.tcl files)

TB_DIR ?= build/bench
TB_TOP = $(shell tclsh scripts/design_json.tcl bench top)
TB_FILES = $(shell tclsh scripts/design_json.tcl bench files)
TB_PERIOD_NS = $(shell tclsh scripts/design_json.tcl clocks | awk '{ print $$4; exit }')
TB_THREADS := 4

# The kit has Verilog models in RVT only, so the RTL's LVT clock gate takes a
# renamed copy of the RVT model, made in the build folder.
TB_KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

TB_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-MULTITOP -j $(TB_THREADS)

# File lists, replaced only when they change
$(TB_DIR)/files.f: FORCE
	@mkdir -p $(TB_DIR)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(TB_KIT_MODELS) > $(TB_DIR)/kit_cells_lvt.v.new
	@printf '%s\n' $(TB_DIR)/kit_cells_lvt.v models/*.sv $(RTL_FILES) > $(TB_DIR)/rtl.f.new
	@{ cat $(TB_DIR)/rtl.f.new; printf '%s\n' $(TB_FILES); } > $@.new
	@tclsh scripts/design_json.tcl bench plusargs > $(TB_DIR)/plusargs.txt
	@for file in $(TB_DIR)/kit_cells_lvt.v $(TB_DIR)/rtl.f $@; do \
		if cmp -s $$file.new $$file; then rm $$file.new; else mv $$file.new $$file; fi; \
	done

TB_SOURCES = $(TB_DIR)/files.f $(RTL_FILES) models/*.sv $(TB_FILES)

# Runs every line of a run list with one program. An empty list fails.
# $(1) run folder, $(2) command that takes the plusargs, $(3) run list
define tb_run_all
@passed=0; failed=0; number=0; \
while read -r plusargs; do \
	number=$$((number + 1)); \
	start=$$(date +%s.%N); \
	$(2) $$plusargs +period_ns=$(TB_PERIOD_NS) > $(1)/run_$$number.log 2>&1 || true; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	if scripts/bench_verdict.sh $(1)/run_$$number.log "$$plusargs" > /dev/null; then \
		passed=$$((passed + 1)); printf 'PASS %-28s %6.1f s\n' "$$plusargs" $$seconds; \
	else \
		failed=$$((failed + 1)); printf 'FAIL %-28s %6.1f s  %s\n' "$$plusargs" $$seconds $(1)/run_$$number.log; \
		grep -m 3 -E 'BENCH FAIL|Error|ERROR' $(1)/run_$$number.log || true; \
	fi; \
done < $(3); \
echo "$$passed passed, $$failed failed"; \
[ $$failed -eq 0 ] && [ $$number -gt 0 ]
endef

# Verilator
$(TB_DIR)/verilator/bench: $(TB_SOURCES)
	$(TB_VERILATOR) --top-module $(TB_TOP) -f $(TB_DIR)/files.f --Mdir $(TB_DIR)/verilator -o bench \
		> $(TB_DIR)/verilator_build.log 2>&1 || { grep -m 10 '%Error' $(TB_DIR)/verilator_build.log; exit 1; }

bench-verilator: $(TB_DIR)/verilator/bench
	$(call tb_run_all,$(TB_DIR)/verilator,$(TB_DIR)/verilator/bench,$(TB_DIR)/plusargs.txt)

# Poppy compiles each run again, so it keeps its work in a cache
bench-poppy: $(TB_DIR)/files.f
	@mkdir -p $(TB_DIR)/poppy
	$(call tb_run_all,$(TB_DIR)/poppy,$(POPPY) sim -f $(TB_DIR)/files.f --top $(TB_TOP) --threads $(TB_THREADS) \
		--cache $(TB_DIR)/poppy/cache --seed 1,$(TB_DIR)/plusargs.txt)

# DECODE_LANES builds in Poppy: a second bench top sets the parameter, so the
# design and the sign-off bench stay as they are
TB_LANES := 6 7 8
TB_LANE_RUNS := +test=workload +test=rules +test=random

bench-lanes: $(TB_DIR)/files.f
	@mkdir -p $(TB_DIR)/lanes
	@{ cat $(TB_DIR)/rtl.f; printf '%s\n' $(filter-out tb/banting_disp_tb.sv,$(TB_FILES)) tb/banting_disp_lanes_tb.sv; } \
		> $(TB_DIR)/lanes/files.f
	@failed=0; \
	for lanes in $(TB_LANES); do \
		for run in $(TB_LANE_RUNS); do \
			log=$(TB_DIR)/lanes/$$lanes.$${run#+test=}.log; \
			$(POPPY) sim -f $(TB_DIR)/lanes/files.f --top banting_disp_lanes_tb -GLANES=$$lanes \
				--threads $(TB_THREADS) --cache $(TB_DIR)/poppy/cache --seed 1 $$run +period_ns=$(TB_PERIOD_NS) \
				> $$log 2>&1 || true; \
			figure=$$(grep -h '^FIGURE ops_per_kcycle' $$log || true); \
			if scripts/bench_verdict.sh $$log "$$run" > /dev/null; then \
				echo "PASS DECODE_LANES=$$lanes $$run $$figure"; \
			else \
				failed=$$((failed + 1)); echo "FAIL DECODE_LANES=$$lanes $$run, see $$log"; \
				grep -m 3 -E 'BENCH FAIL|Error|ERROR' $$log || true; \
			fi; \
		done; \
	done; \
	[ $$failed -eq 0 ]

# Lane count against group fill, one Poppy run of one thread for each lane
# count, test and seed, three at a time. The 8-lane runs use the design's own
# bench top.
LANE_COUNT_DIR := $(TB_DIR)/lane_count
LANE_COUNT_SEEDS := 1 2 3
LANE_COUNT_LOGS := $(foreach lanes,6 7 8,$(foreach test,workload cracked,$(foreach seed,$(LANE_COUNT_SEEDS),\
	$(LANE_COUNT_DIR)/$(lanes).$(test).$(seed).log)))

lane_count_word = $(word $(1),$(subst ., ,$(basename $(notdir $@))))
lane_count_bench = $(if $(filter 8,$(1)),-f $(TB_DIR)/files.f --top banting_disp_tb,\
	-f $(TB_DIR)/lanes/files.f --top banting_disp_lanes_tb -GLANES=$(1))

$(LANE_COUNT_DIR)/%.log:
	@$(POPPY) sim $(call lane_count_bench,$(call lane_count_word,1)) --threads 1 --build-threads 1 \
		--cache $(LANE_COUNT_DIR)/cache.$* --seed $(call lane_count_word,3) +test=$(call lane_count_word,2) \
		+seed=$(call lane_count_word,3) +period_ns=$(TB_PERIOD_NS) > $@.run 2>&1 || true
	@scripts/bench_verdict.sh $@.run $* && mv $@.run $@

lane-count: $(TB_DIR)/files.f
	@rm -rf $(LANE_COUNT_DIR) && mkdir -p $(LANE_COUNT_DIR) $(TB_DIR)/lanes
	@{ cat $(TB_DIR)/rtl.f; printf '%s\n' $(filter-out tb/banting_disp_tb.sv,$(TB_FILES)) tb/banting_disp_lanes_tb.sv; } \
		> $(TB_DIR)/lanes/files.f
	@$(MAKE) --no-print-directory -k -j 3 $(LANE_COUNT_LOGS) | sort
	@python3 scripts/lane_table.py $(LANE_COUNT_DIR) $(LANE_COUNT_SEEDS)

# Four-state run in Poppy
bench-xcheck: $(TB_DIR)/files.f
	@mkdir -p $(TB_DIR)/xcheck
	$(POPPY) sim -f $(TB_DIR)/rtl.f tb/xcheck_tb.sv --top xcheck_tb --threads $(TB_THREADS) \
		--cache $(TB_DIR)/poppy/cache --seed 1 +period_ns=$(TB_PERIOD_NS) > $(TB_DIR)/xcheck/run.log 2>&1 || true
	scripts/bench_verdict.sh $(TB_DIR)/xcheck/run.log xcheck

bench-all: bench-verilator bench-poppy bench-lanes bench-xcheck

.PHONY: bench-verilator bench-poppy bench-lanes bench-xcheck bench-all lane-count FORCE
FORCE:
