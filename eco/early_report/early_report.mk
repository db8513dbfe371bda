# Releases 1.3.2 and 1.4.1: the completion table drops a finish report that
# came before its group was on the rename port, as an ECO with new cells on
# the routed layouts of release 1.3.1 (900 MHz) and of the 1 GHz grade
# (release 1.4). Included by the Makefile after both, whose databases it
# starts from.
#
#   make early-report                 release 1.3.2's layout to GDS
#   make grade-early-report           release 1.4.1's layout to GDS
#   make early-report-patch           both patches, checked against the changed RTL, with no layout change
#   make early-report-signoff         sign-off of banting_disp_early_report, then the own checks
#   make grade-early-report-signoff   sign-off of banting_disp_1ghz_early_report, then the own checks
#   make early-report-bench           every run of the changed testbench, at 8 lanes and the new test at 6

ERP_PATCH := eco/early_report/rtl.patch
ERP_TB_PATCH := eco/early_report/tb.patch
ERP_LIBERTY = $(SST_LIBERTY)

# Release 1.3.2: release 1.3.1's RTL and testbench with the change
ERP_DIR := build/early_report
ERP_RTL_FILES = $(addprefix $(ERP_DIR)/,$(RTL_FILES))
ERP_TB_FILES = $(addprefix $(ERP_DIR)/,$(TB_FILES))
ERP_SYNTH_DIR := $(ERP_DIR)/synth
ERP_ECO_DIR := $(ERP_DIR)/eco
ERP_RESULTS := $(PNR_DIR)/results/asap7/banting_disp/early_report
ERP_CONFIG := signoff/banting_disp_early_report.toml

$(ERP_DIR)/sources.sha256: FORCE | $(SST_DIR)/rtl.f
	$(call digest,$(SST_DIR)/rtl.f $(SST_RTL_FILES) $(SST_TB_FILES) $(ERP_PATCH) $(wildcard $(ERP_TB_PATCH)),)

$(ERP_DIR)/rtl.f: $(ERP_DIR)/sources.sha256
	rm -rf $(ERP_DIR)/rtl $(ERP_DIR)/tb $(ERP_DIR)/models
	cp -r $(SST_DIR)/rtl $(SST_DIR)/tb $(SST_DIR)/models $(ERP_DIR)/
	patch -s -p1 -d $(ERP_DIR) < $(ERP_PATCH)
	if [ -f $(ERP_TB_PATCH) ]; then patch -s -p1 -d $(ERP_DIR) < $(ERP_TB_PATCH); fi
	printf '%s\n' $(ERP_RTL_FILES) > $@

$(ERP_SYNTH_DIR)/inputs.sha256: FORCE | $(ERP_DIR)/rtl.f $(PLATFORM_DIR)/config.mk
	$(call digest,$(ERP_DIR)/rtl.f $(ERP_RTL_FILES) tools/synth.tcl $(SDC_FILES) $(TECH_LEF),$(NUM_CORES) $(DONT_USE_CELLS) $(TOOL_VERSIONS))

# Synthesis of the changed RTL: the equivalence reference, not a layout
$(ERP_SYNTH_DIR)/banting_disp.v: $(ERP_SYNTH_DIR)/inputs.sha256
	rm -rf $(@D)/stages
	$(SYNTHESIZE) $(@D) $(PLATFORM_DIR) constraints/layout.sdc $(ERP_RTL_FILES) \
		> $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	tclsh scripts/cell_report.tcl $@ | tee $(@D)/cells.txt

# Release 1.4.1: the grade's RTL with the change, and release 1.3.2's testbench
ERG_DIR := build/grade_early_report
ERG_RTL_FILES = $(addprefix $(ERG_DIR)/,$(RTL_FILES))
ERG_SYNTH_DIR := $(ERG_DIR)/synth
ERG_ECO_DIR := $(ERG_DIR)/eco
ERG_RESULTS := $(PNR_DIR)/results/asap7/banting_disp/grade_early_report
ERG_CONFIG := signoff/banting_disp_1ghz_early_report.toml
ERG_BASE_RESULTS = $(PNR_DIR)/results/asap7/banting_disp/grade

$(ERG_DIR)/sources.sha256: FORCE | $(GRD_DIR)/rtl.f
	$(call digest,$(GRD_DIR)/rtl.f $(GRD_RTL_FILES) $(ERP_PATCH),)

$(ERG_DIR)/rtl.f: $(ERG_DIR)/sources.sha256
	rm -rf $(ERG_DIR)/rtl
	cp -r $(GRD_DIR)/rtl $(ERG_DIR)/
	patch -s -p1 -d $(ERG_DIR) < $(ERP_PATCH)
	printf '%s\n' $(ERG_RTL_FILES) > $@

$(ERG_SYNTH_DIR)/inputs.sha256: FORCE | $(ERG_DIR)/rtl.f $(PLATFORM_DIR)/config.mk
	$(call digest,$(ERG_DIR)/rtl.f $(ERG_RTL_FILES) tools/synth.tcl $(GRD_SDC_FILES) $(TECH_LEF),$(NUM_CORES) $(DONT_USE_CELLS) $(TOOL_VERSIONS))

$(ERG_SYNTH_DIR)/banting_disp.v: $(ERG_SYNTH_DIR)/inputs.sha256
	rm -rf $(@D)/stages
	$(SYNTHESIZE) $(@D) $(PLATFORM_DIR) constraints/layout_1ghz.sdc $(ERG_RTL_FILES) \
		> $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	tclsh scripts/cell_report.tcl $@ | tee $(@D)/cells.txt

early-report-synth: $(ERP_SYNTH_DIR)/banting_disp.v $(ERG_SYNTH_DIR)/banting_disp.v

.PHONY: early-report-synth

# The patch, checked by simulation against the synthesis of the changed RTL.
# $(1) base results, $(2) synthesis, $(3) spare flops in use as INSTANCE=REGISTER
define early_report_patch
python3 eco/early_report/patch.py --routed $(1)/6_final.v --synth $(2) --liberty $(ERP_LIBERTY) \
	--renamed $(3) --out $(@D) > $(@D)/patch.log 2>&1 || { tail -20 $(@D)/patch.log; exit 1; }
tail -1 $(@D)/patch.txt
endef

# Release 1.3.1's control flop, a spare that keeps its own name
ERP_CONTROL_FLOP = $(shell awk -F '\t' '$$5 == "control flop" { print $$1 "=u_ring.single_store_q" }' \
	$(SST_ECO_DIR)/spares_used.tsv 2>/dev/null)
ERP_PATCH_INPUTS = $(SST_RESULTS)/6_final.v $(ERP_SYNTH_DIR)/banting_disp.v $(SST_ECO_DIR)/spares_used.tsv
ERG_PATCH_INPUTS = $(ERG_BASE_RESULTS)/6_final.v $(ERG_SYNTH_DIR)/banting_disp.v
ERP_PATCH_SCRIPTS = eco/early_report/patch.py eco/serialize/netlist_sim.py

$(ERP_ECO_DIR)/patch.sha256: FORCE | $(ERP_PATCH_INPUTS)
	$(call digest,$(ERP_PATCH_INPUTS) $(ERP_PATCH_SCRIPTS),)

$(ERG_ECO_DIR)/patch.sha256: FORCE | $(ERG_PATCH_INPUTS)
	$(call digest,$(ERG_PATCH_INPUTS) $(ERP_PATCH_SCRIPTS),)

$(ERP_ECO_DIR)/edits.tcl: $(ERP_ECO_DIR)/patch.sha256
	$(call early_report_patch,$(SST_RESULTS),$(ERP_SYNTH_DIR)/banting_disp.v,$(ERP_CONTROL_FLOP))

$(ERG_ECO_DIR)/edits.tcl: $(ERG_ECO_DIR)/patch.sha256
	$(call early_report_patch,$(ERG_BASE_RESULTS),$(ERG_SYNTH_DIR)/banting_disp.v,)

early-report-patch: $(ERP_ECO_DIR)/edits.tcl $(ERG_ECO_DIR)/edits.tcl
	sed -n '/^new cells/,/PASS/p' $(ERP_ECO_DIR)/patch.txt $(ERG_ECO_DIR)/patch.txt

.PHONY: early-report-patch

# The layout change: the new cells placed beside their nets with every start
# cell locked, the changed nets routed again, and the flow's last stages for
# the final views and GDS.
# $(1) base results, $(2) results
define early_report_layout
mkdir -p $(2)
ECO_IN=$(1)/6_final.odb ECO_OUT=$(2)/5_route.odb ECO_EDITS=$(@D)/edits.tcl NETS_OUT=$(@D)/routed_nets.txt \
	FILL_CELLS='$(ECO_FILL_CELLS)' $(LAYOUT_SHELL) eco/early_report/eco.tcl > $(@D)/eco.log 2>&1 \
	|| { tail -20 $(@D)/eco.log; exit 1; }
grep '^eco:\|Number of violations' $(@D)/eco.log | tail -4
cp $(1)/5_route.sdc $(1)/scan_chains.tsv $(2)/
touch $@
endef

$(ERP_ECO_DIR)/edit.sha256: FORCE | $(ERP_ECO_DIR)/edits.tcl
	$(call digest,$(SST_RESULTS)/6_final.odb $(ERP_ECO_DIR)/edits.tcl eco/early_report/eco.tcl,$(FLOW_WORDS))

$(ERG_ECO_DIR)/edit.sha256: FORCE | $(ERG_ECO_DIR)/edits.tcl
	$(call digest,$(ERG_BASE_RESULTS)/6_final.odb $(ERG_ECO_DIR)/edits.tcl eco/early_report/eco.tcl,$(FLOW_WORDS))

$(ERP_ECO_DIR)/layout.done: $(ERP_ECO_DIR)/edit.sha256
	$(call early_report_layout,$(SST_RESULTS),$(ERP_RESULTS))

$(ERG_ECO_DIR)/layout.done: $(ERG_ECO_DIR)/edit.sha256
	$(call early_report_layout,$(ERG_BASE_RESULTS),$(ERG_RESULTS))
	cp $(ERG_BASE_RESULTS)/spare_plan.tsv $(ERG_RESULTS)/

ERP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SPR_CONFIG_MK) \
	FLOW_VARIANT=early_report WORK_HOME=$(PNR_DIR) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	$(FLOW_TOOL)
ERG_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(GRD_CONFIG_MK) \
	FLOW_VARIANT=grade_early_report WORK_HOME=$(PNR_DIR) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	GRADE_NETLIST=$(GRD_SYNTH_DIR.grade)/banting_disp.v GRADE_SPARES=$(GRD_SPARES.grade) \
	GRADE_PDN=$(GRD_PDN.grade) GRADE_FLAG_CELLS=$(GRD_SYNTH_DIR.grade)/flag_cells.txt \
	GRADE_PINS=$(GRD_PINS.grade) GRADE_PIN_DEF=$(GRD_PIN_DEF) $(FLOW_TOOL)

$(ERP_ECO_DIR)/final.sha256: FORCE | $(ERP_ECO_DIR)/layout.done
	$(call digest,$(ERP_RESULTS)/5_route.odb $(ERP_RESULTS)/5_route.sdc flow/config.mk $(SPR_CONFIG_MK),$(FLOW_WORDS))

$(ERG_ECO_DIR)/final.sha256: FORCE | $(ERG_ECO_DIR)/layout.done
	$(call digest,$(ERG_RESULTS)/5_route.odb $(ERG_RESULTS)/5_route.sdc flow/config.mk $(SPR_CONFIG_MK) \
		$(GRD_CONFIG_MK),$(FLOW_WORDS))

$(ERP_RESULTS)/6_final.gds: $(ERP_ECO_DIR)/final.sha256
	$(ERP_ORFS) do-finish do-gds

$(ERG_RESULTS)/6_final.gds: $(ERG_ECO_DIR)/final.sha256
	$(ERG_ORFS) do-finish do-gds

early-report: $(ERP_RESULTS)/6_final.gds

grade-early-report: $(ERG_RESULTS)/6_final.gds

.PHONY: early-report grade-early-report

# Spare maps of the ECO layouts, which use no spare: release 1.3.1's fabric
# left, and the grade's fabric from its plan
ERG_SPARE_MAP := $(ERG_DIR)/spare_map.tsv

$(ERG_SPARE_MAP): $(ERG_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory spare-map SPARES_DEF=$(ERG_RESULTS)/6_final.def \
		SPARES_PLAN=$(ERG_RESULTS)/spare_plan.tsv SPARES_MAP=$@

# Own checks of the ECO layouts, as for every build
OWN_CHECK_PREFIX.early_report := ERP
OWN_CHECK_PREFIX.grade_early_report := ERG
ERP_OWN_CHECKS = $(OWN_CHECKS)
ERP_FINAL_GDS = $(ERP_RESULTS)/6_final.gds
ERP_CHECK_VARS = CHECKS_DIR=$(ERP_DIR)/checks FINAL_NETLIST=$(ERP_RESULTS)/6_final.v \
	FINAL_ODB=$(ERP_RESULTS)/6_final.odb FINAL_SPEF=$(ERP_RESULTS)/6_final.spef \
	FINAL_GDS=$(ERP_RESULTS)/6_final.gds SCAN_CHAINS=$(ERP_RESULTS)/scan_chains.tsv \
	RESET_NETLIST=$(ERP_SYNTH_DIR)/banting_disp.v GATE_RTL='$(ERP_RTL_FILES)' \
	GATE_SYNTH_NETLIST=$(ERP_SYNTH_DIR)/banting_disp.v SPARE_MAP=$(SST_SPARE_MAP) \
	FLOORPLAN_CHECK_FLOW='FLOW_VARIANT=early_report DESIGN_CONFIG=$(SPR_CONFIG_MK)' \
	FLOORPLAN_CHECK_REFERENCE_DEF=$(RESULTS)/6_final.def XCHECK_TB=$(ERP_DIR)/tb/xcheck_tb.sv
ERG_OWN_CHECKS = $(OWN_CHECKS) grade-early-report-lockstep
ERG_FINAL_GDS = $(ERG_RESULTS)/6_final.gds
ERG_CHECK_VARS = CHECKS_DIR=$(ERG_DIR)/checks FINAL_NETLIST=$(ERG_RESULTS)/6_final.v \
	FINAL_ODB=$(ERG_RESULTS)/6_final.odb FINAL_SPEF=$(ERG_RESULTS)/6_final.spef \
	FINAL_GDS=$(ERG_RESULTS)/6_final.gds SCAN_CHAINS=$(ERG_RESULTS)/scan_chains.tsv \
	RESET_NETLIST=$(ERG_SYNTH_DIR)/banting_disp.v GATE_RTL='$(ERG_RTL_FILES)' \
	GATE_SYNTH_NETLIST=$(ERG_SYNTH_DIR)/banting_disp.v SPARE_MAP=$(ERG_SPARE_MAP) \
	CHECK_SDC=constraints/func_1ghz.sdc TB_PERIOD_NS=1.0 XCHECK_TB=$(ERP_DIR)/tb/xcheck_tb.sv \
	FLOORPLAN_CHECK_FLOW='FLOW_VARIANT=grade_early_report DESIGN_CONFIG=$(GRD_CONFIG_MK)' \
	FLOORPLAN_CHECK_REFERENCE_DEF=$(RESULTS)/6_final.def

# Sign-off of each ECO layout alone, then its own checks
early-report-signoff: $(ERP_RESULTS)/6_final.gds $(ERP_DIR)/rtl.f $(SST_SPARE_MAP) $(MACRO_VIEWS)
	status=0; \
	signoff run $(ERP_CONFIG) $(SIGNOFF_FLAGS) --out $(CI_DIR)/signoff_early_report || status=1; \
	$(MAKE) --no-print-directory own-checks-early_report || status=1; \
	exit $$status

grade-early-report-signoff: $(ERG_RESULTS)/6_final.gds $(ERG_DIR)/rtl.f $(ERP_DIR)/rtl.f $(ERG_SPARE_MAP) \
		$(MACRO_VIEWS)
	status=0; \
	signoff run $(ERG_CONFIG) $(SIGNOFF_FLAGS) --out $(CI_DIR)/signoff_grade_early_report || status=1; \
	$(MAKE) --no-print-directory own-checks-grade_early_report || status=1; \
	exit $$status

.PHONY: early-report-signoff grade-early-report-signoff

# make builds releases 1.3.2 and 1.4.1 with the releases before them
all: early-report grade-early-report

# The changed testbench in Verilator: every run of release 1.3.2's design
# file and the control runs of release 1.3.1 at 8 lanes, and the new test and
# the workload at 6 lanes
ERP_BENCH_DIR := $(ERP_DIR)/bench
ERP_OWN_RUNS := +test=single_store,+test=workload +single_store,+test=serialize,+test=workload +serialize,+test=early_finish
ERP_LANE_RUNS := +test=early_finish,+test=workload

$(ERP_BENCH_DIR)/lanes8/bench: $(ERP_DIR)/rtl.f $(TB_DIR)/files.f
	mkdir -p $(@D)
	$(TB_VERILATOR) --top-module banting_disp_tb $(TB_DIR)/kit_cells_lvt.v models/*.sv $(ERP_RTL_FILES) \
		$(ERP_TB_FILES) --Mdir $(@D) -o bench > $(@D)/build.log 2>&1 \
		|| { grep -m 10 '%Error' $(@D)/build.log; exit 1; }

$(ERP_BENCH_DIR)/lanes6/bench: $(ERP_DIR)/rtl.f $(TB_DIR)/files.f
	mkdir -p $(@D)
	$(TB_VERILATOR) --top-module banting_disp_lanes_tb -GLANES=6 $(TB_DIR)/kit_cells_lvt.v models/*.sv \
		$(ERP_RTL_FILES) $(filter-out %/banting_disp_tb.sv,$(ERP_TB_FILES)) $(ERP_DIR)/tb/banting_disp_lanes_tb.sv \
		--Mdir $(@D) -o bench > $(@D)/build.log 2>&1 || { grep -m 10 '%Error' $(@D)/build.log; exit 1; }

$(ERP_BENCH_DIR)/plusargs.txt: FORCE
	mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
		eco/early_report/design.json > $@
	printf '%s\n' '$(ERP_OWN_RUNS)' | tr ',' '\n' >> $@

early-report-bench: $(ERP_BENCH_DIR)/lanes8/bench $(ERP_BENCH_DIR)/lanes6/bench $(ERP_BENCH_DIR)/plusargs.txt
	@passed=0; failed=0; number=0; \
	{ sed 's/^/lanes8 /' $(ERP_BENCH_DIR)/plusargs.txt; printf '%s\n' '$(ERP_LANE_RUNS)' | tr ',' '\n' | sed 's/^/lanes6 /'; } \
		> $(ERP_BENCH_DIR)/runs.txt; \
	while read -r lanes plusargs; do \
		number=$$((number + 1)); \
		$(ERP_BENCH_DIR)/$$lanes/bench $$plusargs +period_ns=$(TB_PERIOD_NS) > $(ERP_BENCH_DIR)/run_$$number.log 2>&1 || true; \
		if scripts/bench_verdict.sh $(ERP_BENCH_DIR)/run_$$number.log "$$plusargs" > /dev/null; then \
			passed=$$((passed + 1)); echo "PASS $$lanes $$plusargs"; \
		else \
			failed=$$((failed + 1)); echo "FAIL $$lanes $$plusargs $(ERP_BENCH_DIR)/run_$$number.log"; \
		fi; \
	done < $(ERP_BENCH_DIR)/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: early-report-bench

# Hand-off views of both ECO layouts, with the abstract compared with
# release 1.0.1's
early-report-handoff: $(ERP_RESULTS)/6_final.gds
	@[ -f build/handoff/banting_disp.lef ] || { echo "FAIL: early-report-handoff: release 1.0.1's abstract is not built (make handoff-release)"; exit 1; }
	$(MAKE) --no-print-directory -o $(ERP_RESULTS)/6_final.gds handoff-release RESULTS=$(ERP_RESULTS) \
		HANDOFF_DIR=build/handoff_early_report HANDOFF_SIGNOFF=$(CI_DIR)/signoff_early_report
	cd build/handoff_early_report && find . -type f ! -path './logs/*' ! -name contents.tsv -printf '%P\t%s\n' | sort > contents.tsv
	$(MAKE) --no-print-directory check-abstract-same ABSTRACT_REFERENCE=build/handoff/banting_disp.lef \
		ABSTRACT_CANDIDATE=build/handoff_early_report/banting_disp.lef

grade-early-report-handoff: $(ERG_RESULTS)/6_final.gds
	@[ -f build/handoff/banting_disp.lef ] || { echo "FAIL: grade-early-report-handoff: release 1.0.1's abstract is not built (make handoff-release)"; exit 1; }
	$(MAKE) --no-print-directory -o $(ERG_RESULTS)/6_final.gds handoff-release RESULTS=$(ERG_RESULTS) \
		HANDOFF_DIR=build/handoff_grade_early_report HANDOFF_SIGNOFF=$(CI_DIR)/signoff_grade_early_report \
		HANDOFF_MODEL_SDC=constraints/timing_model_1ghz.sdc HANDOFF_FUNC_SDC=constraints/func_1ghz.sdc
	cd build/handoff_grade_early_report && find . -type f ! -path './logs/*' ! -name contents.tsv -printf '%P\t%s\n' | sort > contents.tsv
	$(MAKE) --no-print-directory check-abstract-same ABSTRACT_REFERENCE=build/handoff/banting_disp.lef \
		ABSTRACT_CANDIDATE=build/handoff_grade_early_report/banting_disp.lef
	$(MAKE) --no-print-directory grade-period GRD_PERIOD_FILES='$(ERG_RESULTS)/5_route.sdc \
		$(addprefix build/handoff_grade_early_report/banting_disp_func_,slow.sdc fast.sdc slow.lib fast.lib)'

.PHONY: early-report-handoff grade-early-report-handoff

# Every run again with a check bound into the completion table: a commit
# uses the read of its own entry, made after the cycle of its record's write.
# Its case runs the new test on release 1.3.1's RTL, where the check fails.
ERP_CHECK_RTL ?= $(ERP_RTL_FILES)
ERP_CHECK_DIR ?= $(ERP_BENCH_DIR)/record_check
ERP_CHECK_RUNS ?= $(ERP_BENCH_DIR)/plusargs.txt

early-report-record-check: $(ERP_DIR)/rtl.f $(TB_DIR)/files.f $(ERP_BENCH_DIR)/plusargs.txt
	mkdir -p $(ERP_CHECK_DIR)
	$(TB_VERILATOR) --top-module banting_disp_tb $(TB_DIR)/kit_cells_lvt.v models/*.sv $(ERP_CHECK_RTL) \
		eco/early_report/record_check.sv $(ERP_TB_FILES) --Mdir $(ERP_CHECK_DIR) -o bench \
		> $(ERP_CHECK_DIR)/build.log 2>&1 || { grep -m 10 '%Error' $(ERP_CHECK_DIR)/build.log; exit 1; }
	@failed=0; number=0; \
	while read -r plusargs; do \
		number=$$((number + 1)); \
		$(ERP_CHECK_DIR)/bench $$plusargs +period_ns=$(TB_PERIOD_NS) > $(ERP_CHECK_DIR)/run_$$number.log 2>&1 || true; \
		if grep -m 1 'FAIL: record check' $(ERP_CHECK_DIR)/run_$$number.log; then \
			failed=$$((failed + 1)); \
		elif ! scripts/bench_verdict.sh $(ERP_CHECK_DIR)/run_$$number.log "$$plusargs" > /dev/null; then \
			failed=$$((failed + 1)); echo "FAIL: record check: $$plusargs did not pass, $(ERP_CHECK_DIR)/run_$$number.log"; \
		fi; \
	done < $(ERP_CHECK_RUNS); \
	echo "record check: $$number runs, $$failed failed"; \
	[ $$failed -eq 0 ]

damage.early-report-record-check = echo '+test=early_finish' > $$dir/runs.txt
args.early-report-record-check = ERP_CHECK_RTL='$(SST_RTL_FILES)' ERP_CHECK_DIR=$$dir/bench ERP_CHECK_RUNS=$$dir/runs.txt
expect.early-report-record-check = FAIL: record check: commit of entry [0-9]+ uses a read made in the cycle
CASES += early-report-record-check

.PHONY: early-report-record-check

# Release 1.4.1's RTL against release 1.3.2's, cycle for cycle at every port,
# with the grade's assertions, as release 1.4's lockstep against release 1.3.1
grade-early-report-lockstep: $(ERP_DIR)/rtl.f $(ERG_DIR)/rtl.f
	$(MAKE) --no-print-directory lockstep LOCKSTEP_DIR=$(ERG_DIR)/lockstep LOCKSTEP_REF_RTL='$(ERP_RTL_FILES)' \
		LOCKSTEP_RTL='$(ERG_RTL_FILES)'

.PHONY: grade-early-report-lockstep

# Pictures for the run record and the README: release 1.4.1's layout, and
# each ECO's new cells (blue) and routed nets (red) over its die
early-report-picture: $(ERP_RESULTS)/6_final.gds $(ERG_RESULTS)/6_final.gds
	DEF=$(ERG_RESULTS)/6_final.def LEFS='$(PICTURE_LEFS)' PNG=runs/grade_early_report_layout.png \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash scripts/layout_picture.tcl \
		> $(ERG_DIR)/picture.log 2>&1 || { tail -5 $(ERG_DIR)/picture.log; exit 1; }
	for build in early_report grade_early_report; do \
		dir=build/$$build/eco; \
		{ printf 'instance\n'; awk '/dbInst_create/ { sub(/\]$$/, "", $$NF); print $$NF }' $$dir/edits.tcl; } \
			> $$dir/new_cells.tsv; \
		python3 eco/single_store/nets_picture.py --def $(PNR_DIR)/results/asap7/banting_disp/$$build/6_final.def \
			--lef $(PICTURE_LEFS) --nets $$dir/routed_nets.txt --used $$dir/new_cells.tsv \
			--png runs/$${build}_nets.png || exit 1; \
	done

.PHONY: early-report-picture
