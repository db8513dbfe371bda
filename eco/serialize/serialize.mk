# Release 1.1: the serialize control as an ECO on the routed layout of
# release 1.0.1 (included by the Makefile, whose folders, libraries and tool
# commands it uses)
#
#   make serialize            the ECO layout to GDS
#   make serialize-signoff    sign-off of banting_disp_serialize, then the own checks on the ECO layout
#   make serialize-handoff    the hand-off views of the ECO layout
#   make serialize-bench      every run of the 1.1 design file in Verilator
#   make serialize-bench-simulator  the same runs in the simulator

SER_DIR := build/serialize
SER_PATCH := eco/serialize/rtl.patch
SER_TB_PATCH := eco/serialize/tb.patch
SER_RTL_FILES = $(addprefix $(SER_DIR)/,$(RTL_FILES))
SER_TB_FILES = $(addprefix $(SER_DIR)/,$(TB_FILES))
SER_SYNTH_DIR := $(SER_DIR)/synth
SER_RESULTS := $(PNR_DIR)/results/asap7/banting_disp/serialize
SER_ECO_DIR := $(SER_DIR)/eco
SER_CONFIG := signoff/banting_disp_serialize.toml

# Patched copies of the RTL and the testbench; patch fails when its lines are gone
$(SER_DIR)/sources.sha256: FORCE
	$(call digest,$(SER_PATCH) $(wildcard $(SER_TB_PATCH)) $(RTL_FILES) $(TB_FILES) models/*.sv,)

$(SER_DIR)/rtl.f: $(SER_DIR)/sources.sha256
	rm -rf $(SER_DIR)/rtl $(SER_DIR)/tb $(SER_DIR)/models && mkdir -p $(SER_DIR)/rtl $(SER_DIR)/tb
	cp $(RTL_FILES) $(SER_DIR)/rtl/
	cp -r tb/. $(SER_DIR)/tb/
	cp -r models $(SER_DIR)/models
	patch -s -p1 -d $(SER_DIR) < $(SER_PATCH)
	if [ -f $(SER_TB_PATCH) ]; then patch -s -p1 -d $(SER_DIR) < $(SER_TB_PATCH); fi
	printf '%s\n' $(SER_RTL_FILES) > $@

# Synthesis of the patched RTL with the design's own script and constraints
$(SER_SYNTH_DIR)/inputs.sha256: FORCE | $(SER_DIR)/rtl.f $(PLATFORM_DIR)/config.mk
	$(call digest,$(SER_DIR)/rtl.f $(SER_RTL_FILES) tools/synth.tcl $(SDC_FILES) $(TECH_LEF),$(NUM_CORES) $(DONT_USE_CELLS) $(TOOL_VERSIONS))

$(SER_SYNTH_DIR)/banting_disp.v: $(SER_SYNTH_DIR)/inputs.sha256
	rm -rf $(SER_SYNTH_DIR)/stages
	$(SYNTHESIZE) $(SER_SYNTH_DIR) $(PLATFORM_DIR) constraints/layout.sdc $(SER_RTL_FILES) \
		> $(SER_SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SER_SYNTH_DIR)/synth.log; exit 1; }
	tclsh scripts/cell_report.tcl $@ | tee $(SER_SYNTH_DIR)/cells.txt

# The gate-level patch, found on the routed netlist of the release and checked
# by simulation against the patched RTL's synthesis
SER_LIBERTY = $(filter-out %fakeregfile_64x64.lib %fakeram_256x64.lib,$(SLOW_LIBS))

$(SER_ECO_DIR)/patch.sha256: FORCE | $(SER_SYNTH_DIR)/banting_disp.v $(RESULTS)/6_final.gds
	$(call digest,$(RESULTS)/6_final.v $(SER_SYNTH_DIR)/banting_disp.v eco/serialize/eco_patch.py \
		eco/serialize/netlist_sim.py,)

$(SER_ECO_DIR)/edits.tcl: $(SER_ECO_DIR)/patch.sha256
	python3 eco/serialize/eco_patch.py --routed $(RESULTS)/6_final.v --synth $(SER_SYNTH_DIR)/banting_disp.v \
		--liberty $(SER_LIBERTY) --edits $@ --report $(SER_ECO_DIR)/patch.txt

# Edits, placement of the new cells and incremental routing on the release's
# final database; then a repair at both corners that may touch only the new
# cells and their nets
$(SER_ECO_DIR)/edit.sha256: FORCE | $(SER_ECO_DIR)/edits.tcl
	$(call digest,$(RESULTS)/6_final.odb $(RESULTS)/scan_chains.tsv $(SER_ECO_DIR)/edits.tcl eco/serialize/eco.tcl,$(FLOW_WORDS))

$(SER_RESULTS)/5_edited.odb: $(SER_ECO_DIR)/edit.sha256
	mkdir -p $(SER_RESULTS)
	ECO_IN=$(RESULTS)/6_final.odb ECO_OUT=$@ ECO_EDITS=$(SER_ECO_DIR)/edits.tcl \
		SCAN_CHAINS_IN=$(RESULTS)/scan_chains.tsv SCAN_CHAINS_OUT=$(SER_RESULTS)/scan_chains.tsv \
		FILL_CELLS='$(ECO_FILL_CELLS)' $(LAYOUT_SHELL) eco/serialize/eco.tcl > $(SER_ECO_DIR)/edit.log 2>&1 \
		|| { tail -20 $(SER_ECO_DIR)/edit.log; exit 1; }
	grep '^eco:' $(SER_ECO_DIR)/edit.log

$(SER_ECO_DIR)/repair.sha256: FORCE | $(SER_RESULTS)/5_edited.odb
	$(call digest,$(SER_RESULTS)/5_edited.odb $(RESULTS)/5_route.sdc $(RESULTS)/6_final.def eco/serialize/repair.tcl,$(FLOW_WORDS))

$(SER_RESULTS)/5_route.odb: $(SER_ECO_DIR)/repair.sha256
	rm -f $(SER_RESULTS)/5_route_eco.odb
	ECO_IN=$(SER_RESULTS)/5_edited.odb ECO_OUT=$(SER_RESULTS)/5_route_eco.odb SDC_FILE=$(RESULTS)/5_route.sdc \
		PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIBS='$(SLOW_LIBS)' FAST_LIBS='$(FAST_LIBS)' HOLD_MARGIN=5 \
		START_DEF=$(RESULTS)/6_final.def FILL_CELLS='$(ECO_FILL_CELLS)' \
		$(LAYOUT_SHELL) eco/serialize/repair.tcl > $(SER_ECO_DIR)/repair.log 2>&1 \
		|| { tail -20 $(SER_ECO_DIR)/repair.log; exit 1; }
	grep '^eco:' $(SER_ECO_DIR)/repair.log
	if [ -f $(SER_RESULTS)/5_route_eco.odb ]; then mv $(SER_RESULTS)/5_route_eco.odb $@; \
	else cp $(SER_RESULTS)/5_edited.odb $@; fi
	cp $(RESULTS)/5_route.sdc $(SER_RESULTS)/5_route.sdc

# Final database, reports and the merged GDS, by the flow's own last stages
$(SER_ECO_DIR)/final.sha256: FORCE | $(SER_RESULTS)/5_route.odb
	$(call digest,$(SER_RESULTS)/5_route.odb $(SER_RESULTS)/5_route.sdc flow/config.mk,$(FLOW_WORDS))

$(SER_RESULTS)/6_final.gds: $(SER_ECO_DIR)/final.sha256
	$(ORFS) FLOW_VARIANT=serialize do-finish do-gds

serialize: $(SER_RESULTS)/6_final.gds

.PHONY: serialize

# Sign-off of the ECO configuration, then the own checks on the ECO layout
# and the equivalence of its netlist. The checks take the ECO's files, RTL
# and synthesis through their input variables (own_checks in the Makefile).
# The ECO keeps the release's floorplan, so its only floorplan check is the
# one of its final layout.
SER_OWN_CHECKS = $(OWN_CHECKS) serialize-equivalence
SER_FINAL_GDS = $(SER_RESULTS)/6_final.gds
SER_CHECK_VARS = CHECKS_DIR=$(SER_DIR)/checks FINAL_NETLIST=$(SER_RESULTS)/6_final.v \
	FINAL_ODB=$(SER_RESULTS)/6_final.odb FINAL_SPEF=$(SER_RESULTS)/6_final.spef \
	FINAL_GDS=$(SER_RESULTS)/6_final.gds SCAN_CHAINS=$(SER_RESULTS)/scan_chains.tsv \
	RESET_NETLIST=$(SER_SYNTH_DIR)/banting_disp.v GATE_RTL='$(SER_RTL_FILES)' \
	GATE_SYNTH_NETLIST=$(SER_SYNTH_DIR)/banting_disp.v FLOORPLAN_CHECK_FLOW=FLOW_VARIANT=serialize

serialize-signoff: $(SER_RESULTS)/6_final.gds $(MACRO_VIEWS)
	status=0; \
	signoff run $(SER_CONFIG) $(SIGNOFF_FLAGS) --out $(CI_DIR)/signoff_serialize || status=1; \
	$(MAKE) --no-print-directory own-checks-serialize || status=1; \
	exit $$status

# Equivalence of the ECO netlist with the patched RTL, with scan held off
SER_EQUIV_DIR := $(SER_DIR)/equivalence

serialize-equivalence: $(SER_RESULTS)/6_final.gds
	rm -rf $(SER_EQUIV_DIR) && mkdir -p $(SER_EQUIV_DIR)/ref $(SER_EQUIV_DIR)/net
	$(call serialize_reference,$(SER_EQUIV_DIR)/ref/ref.v,$(SER_RTL_FILES)) > $(SER_EQUIV_DIR)/reference.log 2>&1
	tclsh scripts/drop_output.tcl scan_out $(SER_RESULTS)/6_final.v $(SER_EQUIV_DIR)/net/final.v
	cp -r $(SER_SYNTH_DIR)/stages $(SER_EQUIV_DIR)/stages
	$(call equivalence_check,$(SER_EQUIV_DIR),net/final.v) > $(SER_EQUIV_DIR)/run.log 2>&1 \
		|| { tail -20 $(SER_EQUIV_DIR)/run.log; exit 1; }
	tail -1 $(SER_EQUIV_DIR)/run.log | tee $(SER_EQUIV_DIR)/passed


# Hand-off views of the ECO layout, in a folder of their own
serialize-handoff: $(SER_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory -o $(SER_RESULTS)/6_final.gds handoff-release RESULTS=$(SER_RESULTS) \
		HANDOFF_DIR=build/handoff_serialize HANDOFF_SIGNOFF=$(CI_DIR)/signoff_serialize

.PHONY: serialize-signoff serialize-equivalence serialize-handoff

# The 1.1 testbench in Verilator: every run of the 1.1 design file, then the
# serialize phases alone and the workload with the control at 1
SER_BENCH_DIR := $(SER_DIR)/bench
SER_OWN_RUNS := +test=serialize,+test=workload +serialize

$(SER_BENCH_DIR)/verilator/bench: $(SER_DIR)/rtl.f $(TB_DIR)/files.f
	mkdir -p $(SER_BENCH_DIR)
	$(TB_VERILATOR) --top-module banting_disp_tb $(TB_DIR)/kit_cells_lvt.v models/*.sv $(SER_RTL_FILES) \
		$(SER_TB_FILES) --Mdir $(SER_BENCH_DIR)/verilator -o bench > $(SER_BENCH_DIR)/build.log 2>&1 \
		|| { grep -m 10 '%Error' $(SER_BENCH_DIR)/build.log; exit 1; }

# Run list of both simulators
$(SER_BENCH_DIR)/plusargs.txt: FORCE
	mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
		eco/serialize/design.json > $@
	printf '%s\n' '$(SER_OWN_RUNS)' | tr ',' '\n' >> $@

serialize-bench: $(SER_BENCH_DIR)/verilator/bench $(SER_BENCH_DIR)/plusargs.txt
	@passed=0; failed=0; number=0; \
	while read -r plusargs; do \
		number=$$((number + 1)); \
		$(SER_BENCH_DIR)/verilator/bench $$plusargs +period_ns=$(TB_PERIOD_NS) > $(SER_BENCH_DIR)/run_$$number.log 2>&1 || true; \
		if scripts/bench_verdict.sh $(SER_BENCH_DIR)/run_$$number.log "$$plusargs" > /dev/null; then \
			passed=$$((passed + 1)); echo "PASS $$plusargs $$(grep -h '^FIGURE' $(SER_BENCH_DIR)/run_$$number.log | tr '\n' ' ')"; \
		else \
			failed=$$((failed + 1)); echo "FAIL $$plusargs $(SER_BENCH_DIR)/run_$$number.log"; \
		fi; \
	done < $(SER_BENCH_DIR)/plusargs.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: serialize-bench

# An attempt to prove that the ECO netlist with the control held at 0 equals
# the release's. Register 1 changes the ring's answers whatever the control
# holds, so the ring input is held idle too. The flop goes and its QN net is
# tied high, which is the control at 0. Outside make signoff: an undecided
# proof is written down as undecided.
CONTROL_ZERO_DIR := $(SER_DIR)/control_zero

serialize-control-zero: $(SER_RESULTS)/6_final.gds
	rm -rf $(CONTROL_ZERO_DIR) && mkdir -p $(CONTROL_ZERO_DIR)/in
	tclsh scripts/drop_output.tcl scan_out $(RESULTS)/6_final.v $(CONTROL_ZERO_DIR)/in/release.v
	tclsh scripts/drop_output.tcl scan_out $(SER_RESULTS)/6_final.v $(CONTROL_ZERO_DIR)/with_flop.v
	python3 eco/serialize/tie_control.py $(CONTROL_ZERO_DIR)/with_flop.v $(CONTROL_ZERO_DIR)/in/serialize.v
	status=0; start=$$(date +%s); \
	( $(call control_zero_equivalence,$(CONTROL_ZERO_DIR)) ) > $(CONTROL_ZERO_DIR)/run.log 2>&1 || status=$$?; \
	{ echo "control at 0: exit $$status after $$(( $$(date +%s) - start )) s"; tail -6 $(CONTROL_ZERO_DIR)/run.log; } \
		| tee $(CONTROL_ZERO_DIR)/result.txt; \
	exit $$status

.PHONY: serialize-control-zero

# make builds release 1.1 with release 1.0.1
all: serialize

# Tool commands, after the folders and run lists they name
include tools/serialize_tools.mk
