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

# Dry run: the patch from the fabric's cells by kind and place, checked by
# simulation against the synthesis above, and the setup and hold it leaves at
# both corners with the changed nets estimated from the placement. It changes
# no layout.
SST_LIBERTY = $(filter-out %fakeregfile_64x64.lib %fakeram_256x64.lib,$(SLOW_LIBS))
SST_LEFS = $(PICTURE_LEFS)
SST_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SPR_CONFIG_MK) \
	FLOW_VARIANT=single_store WORK_HOME=$(PNR_DIR) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	$(FLOW_TOOL)

$(SST_ECO_DIR)/base_map.sha256: FORCE | $(SPR_RESULTS)/6_final.gds
	$(call digest,$(SPR_RESULTS)/6_final.def $(SPR_RESULTS)/spare_plan.tsv scripts/spares.py,)

$(SST_ECO_DIR)/base/spare_map.tsv: $(SST_ECO_DIR)/base_map.sha256
	$(MAKE) --no-print-directory spare-map SPARES_HANDOFF_DIR=$(SST_ECO_DIR)/base

$(SST_ECO_DIR)/timing.sha256: FORCE | $(SPR_RESULTS)/6_final.gds
	$(call digest,$(SPR_RESULTS)/6_final.odb $(SPR_RESULTS)/6_final.spef constraints/func.sdc \
		eco/single_store/timing_dump.tcl,$(FLOW_WORDS))

$(SST_ECO_DIR)/timing_slow.tsv: $(SST_ECO_DIR)/timing.sha256
	ODB_FILE=$(SPR_RESULTS)/6_final.odb SPEF_FILE=$(SPR_RESULTS)/6_final.spef SDC_FILE=constraints/func.sdc \
		PLATFORM_DIR=$(PLATFORM_DIR) LIBS='$(SLOW_LIBS)' OUT=$@ \
		$(LAYOUT_SHELL) eco/single_store/timing_dump.tcl > $(SST_ECO_DIR)/timing.log 2>&1 \
		|| { tail -20 $(SST_ECO_DIR)/timing.log; exit 1; }

$(SST_ECO_DIR)/patch.sha256: FORCE | $(SST_SYNTH_DIR)/banting_disp.v $(SST_ECO_DIR)/base/spare_map.tsv \
		$(SST_ECO_DIR)/timing_slow.tsv
	$(call digest,$(SPR_RESULTS)/6_final.v $(SPR_RESULTS)/6_final.def $(SPR_RESULTS)/scan_chains.tsv \
		$(SST_SYNTH_DIR)/banting_disp.v $(SST_ECO_DIR)/base/spare_map.tsv $(SST_ECO_DIR)/timing_slow.tsv \
		eco/single_store/patch.py eco/serialize/netlist_sim.py,)

$(SST_ECO_DIR)/edits.tcl: $(SST_ECO_DIR)/patch.sha256
	python3 eco/single_store/patch.py --routed $(SPR_RESULTS)/6_final.v --synth $(SST_SYNTH_DIR)/banting_disp.v \
		--liberty $(SST_LIBERTY) --def $(SPR_RESULTS)/6_final.def --spare-map $(SST_ECO_DIR)/base/spare_map.tsv \
		--chains $(SPR_RESULTS)/scan_chains.tsv --timing $(SST_ECO_DIR)/timing_slow.tsv --out $(SST_ECO_DIR) \
		> $(SST_ECO_DIR)/patch.log 2>&1 || { tail -20 $(SST_ECO_DIR)/patch.log; exit 1; }
	tail -1 $(SST_ECO_DIR)/patch.txt

# Setup and hold estimate at each corner, each in a session of its own
$(SST_ECO_DIR)/estimate_%.log: $(SST_ECO_DIR)/edits.tcl eco/single_store/estimate.tcl
	ODB_FILE=$(SPR_RESULTS)/6_final.odb SPEF_FILE=$(SPR_RESULTS)/6_final.spef SDC_FILE=constraints/func.sdc \
		EDITS=$(SST_ECO_DIR)/edits.tcl CHANGED_NETS=$(SST_ECO_DIR)/changed_nets.txt PLATFORM_DIR=$(PLATFORM_DIR) \
		LIBS='$(if $(filter slow,$*),$(SLOW_LIBS),$(FAST_LIBS))' CORNER=$* OUT_DIR=$(SST_ECO_DIR)/estimate \
		$(LAYOUT_SHELL) eco/single_store/estimate.tcl > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@

single-store-dry-run: $(SST_ECO_DIR)/estimate_slow.log $(SST_ECO_DIR)/estimate_fast.log
	sed -n '/^gates by kind/,/total/p' $(SST_ECO_DIR)/patch.txt
	grep -h '^before\|^after' $^

.PHONY: single-store-dry-run

# The layout change: the edits on release 1.3's final database, then only the
# changed nets routed with every other net held, and their wiring spliced
# into the edited DEF. The flow's last stages write the final views and GDS.
$(SST_ECO_DIR)/edit.sha256: FORCE | $(SST_ECO_DIR)/edits.tcl
	$(call digest,$(SPR_RESULTS)/6_final.odb $(SST_ECO_DIR)/edits.tcl $(SST_ECO_DIR)/changed_nets.txt \
		eco/single_store/edit.tcl eco/single_store/route.tcl eco/single_store/splice.py eco/single_store/load.tcl,$(FLOW_WORDS))

$(SST_RESULTS)/5_route.odb: $(SST_ECO_DIR)/edit.sha256
	mkdir -p $(SST_RESULTS)
	ECO_IN=$(SPR_RESULTS)/6_final.odb ECO_EDITS=$(SST_ECO_DIR)/edits.tcl CHANGED_NETS=$(SST_ECO_DIR)/changed_nets.txt \
		DEF_OUT=$(SST_ECO_DIR)/edited.def ODB_OUT=$(SST_ECO_DIR)/edited.odb NETS_OUT=$(SST_ECO_DIR)/routed_nets.txt \
		$(LAYOUT_SHELL) eco/single_store/edit.tcl > $(SST_ECO_DIR)/edit.log 2>&1 \
		|| { tail -20 $(SST_ECO_DIR)/edit.log; exit 1; }
	grep '^eco:' $(SST_ECO_DIR)/edit.log
	LEFS='$(SST_LEFS)' DEF_IN=$(SST_ECO_DIR)/edited.def CHANGED_NETS=$(SST_ECO_DIR)/routed_nets.txt \
		DEF_OUT=$(SST_ECO_DIR)/routed.def DRC_REPORT=$(SST_ECO_DIR)/route_drc.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
		$(LAYOUT_SHELL) eco/single_store/route.tcl > $(SST_ECO_DIR)/route.log 2>&1 \
		|| { tail -20 $(SST_ECO_DIR)/route.log; exit 1; }
	grep '^eco:\|Number of violations' $(SST_ECO_DIR)/route.log | tail -2
	python3 eco/single_store/splice.py --edited $(SST_ECO_DIR)/edited.def --routed $(SST_ECO_DIR)/routed.def \
		--nets $(SST_ECO_DIR)/routed_nets.txt --out $(SST_ECO_DIR)/spliced.def
	LEFS='$(SST_LEFS)' DEF_IN=$(SST_ECO_DIR)/spliced.def ODB_OUT=$@ \
		$(LAYOUT_SHELL) eco/single_store/load.tcl > $(SST_ECO_DIR)/load.log 2>&1 \
		|| { tail -20 $(SST_ECO_DIR)/load.log; exit 1; }
	cp $(SPR_RESULTS)/5_route.sdc $(SST_RESULTS)/5_route.sdc
	cp $(SST_ECO_DIR)/scan_chains.tsv $(SST_RESULTS)/scan_chains.tsv

$(SST_ECO_DIR)/final.sha256: FORCE | $(SST_RESULTS)/5_route.odb
	$(call digest,$(SST_RESULTS)/5_route.odb $(SST_RESULTS)/5_route.sdc flow/config.mk $(SPR_CONFIG_MK),$(FLOW_WORDS))

$(SST_RESULTS)/6_final.gds: $(SST_ECO_DIR)/final.sha256
	$(SST_ORFS) do-finish do-gds

single-store: $(SST_RESULTS)/6_final.gds

.PHONY: single-store

# The fabric left: the spare map without the used spares, which it names in
# comment lines, and the registers below the reach class
SST_SPARE_MAP := $(SST_ECO_DIR)/spare_map.tsv

SST_USED ?= $(SST_ECO_DIR)/spares_used.tsv
SST_FABRIC_OUT ?= $(SST_SPARE_MAP)

$(SST_SPARE_MAP): $(SST_RESULTS)/6_final.gds eco/single_store/fabric.py $(SST_ECO_DIR)/edits.tcl
	$(MAKE) --no-print-directory single-store-fabric

single-store-fabric: $(SST_RESULTS)/6_final.gds $(SST_ECO_DIR)/edits.tcl
	python3 eco/single_store/fabric.py --def $(SST_RESULTS)/6_final.def --lef $(SPARES_LEFS) \
		--map $(SST_ECO_DIR)/base/spare_map.tsv --used $(SST_USED) --out $(SST_FABRIC_OUT) \
		--report $(SST_FABRIC_OUT).txt

# Masks made again: the final GDS against release 1.3's, layer by layer
SST_MASKS_AFTER ?= $(SST_RESULTS)/6_final.gds
SST_MASKS_OUT ?= $(SST_ECO_DIR)/changed_masks.txt

single-store-masks: $(SST_RESULTS)/6_final.gds
	$(PYTHON_EXE) eco/single_store/mask_diff.py --before $(SPR_RESULTS)/6_final.gds --after $(SST_MASKS_AFTER) \
		--layers $(PLATFORM_DIR)/KLayout/asap7.lyp --out $(SST_MASKS_OUT)

# Their cases for make check-cases: a library cell moved by one step in a copy
# of the final GDS, and a used spare that the map does not hold
damage.single-store-masks = $(PYTHON_EXE) $$case/move_cell.py $(SST_RESULTS)/6_final.gds $$dir/6_final.gds
args.single-store-masks = SST_MASKS_AFTER=$$dir/6_final.gds SST_MASKS_OUT=$$dir/changed_masks.txt
expect.single-store-masks = ^FAIL: mask diff: the base layers differ
damage.single-store-fabric = awk -f $$case/unmapped_used.awk $(SST_ECO_DIR)/spares_used.tsv > $$dir/spares_used.tsv
args.single-store-fabric = SST_USED=$$dir/spares_used.tsv SST_FABRIC_OUT=$$dir/spare_map.tsv
expect.single-store-fabric = ^FAIL: single-store fabric: used spares not in the spare map
CASES += single-store-masks single-store-fabric

.PHONY: single-store-fabric single-store-masks

# Own checks of the ECO layout, as for every build. The floorplan check of the
# final layout compares macros and rows with release 1.0.1's final DEF, the
# checks take the ECO's netlist, RTL and chain list, and the four-state run
# takes the patched copy of its testbench, which also reads register 1.
SST_OWN_CHECKS = single-store-fabric $(OWN_CHECKS) single-store-masks
SST_FINAL_GDS = $(SST_RESULTS)/6_final.gds
SST_CHECK_VARS = CHECKS_DIR=$(SST_DIR)/checks FINAL_NETLIST=$(SST_RESULTS)/6_final.v \
	FINAL_ODB=$(SST_RESULTS)/6_final.odb FINAL_SPEF=$(SST_RESULTS)/6_final.spef \
	FINAL_GDS=$(SST_RESULTS)/6_final.gds SCAN_CHAINS=$(SST_RESULTS)/scan_chains.tsv \
	RESET_NETLIST=$(SST_SYNTH_DIR)/banting_disp.v GATE_RTL='$(SST_RTL_FILES)' \
	GATE_SYNTH_NETLIST=$(SST_SYNTH_DIR)/banting_disp.v SPARE_MAP=$(SST_SPARE_MAP) \
	FLOORPLAN_CHECK_FLOW='FLOW_VARIANT=single_store DESIGN_CONFIG=$(SPR_CONFIG_MK)' \
	FLOORPLAN_CHECK_REFERENCE_DEF=$(RESULTS)/6_final.def XCHECK_TB=$(SST_DIR)/tb/xcheck_tb.sv

# Sign-off of banting_disp_single_store alone, then the own checks
single-store-signoff: $(SST_RESULTS)/6_final.gds $(MACRO_VIEWS)
	status=0; \
	signoff run $(SST_CONFIG) $(SIGNOFF_FLAGS) --out $(CI_DIR)/signoff_single_store || status=1; \
	$(MAKE) --no-print-directory own-checks-single_store || status=1; \
	exit $$status

# Hand-off views of the ECO layout, with the spare map left, the changed
# masks and the abstract compared with release 1.0.1's
single-store-handoff: $(SST_RESULTS)/6_final.gds
	@[ -f build/handoff/banting_disp.lef ] || { echo "FAIL: single-store-handoff: release 1.0.1's abstract is not built (make handoff-release)"; exit 1; }
	$(MAKE) --no-print-directory -o $(SST_RESULTS)/6_final.gds handoff-release RESULTS=$(SST_RESULTS) \
		HANDOFF_DIR=build/handoff_single_store HANDOFF_SIGNOFF=$(CI_DIR)/signoff_single_store
	$(MAKE) --no-print-directory single-store-fabric single-store-masks
	cp $(SST_SPARE_MAP) $(SST_SPARE_MAP).txt $(SST_ECO_DIR)/changed_masks.txt $(SST_ECO_DIR)/spares_used.tsv \
		build/handoff_single_store/
	cd build/handoff_single_store && find . -type f ! -path './logs/*' ! -name contents.tsv -printf '%P\t%s\n' | sort > contents.tsv
	$(MAKE) --no-print-directory check-abstract-same ABSTRACT_REFERENCE=build/handoff/banting_disp.lef \
		ABSTRACT_CANDIDATE=build/handoff_single_store/banting_disp.lef

.PHONY: single-store-signoff single-store-handoff

# make builds release 1.3.1 with the releases before it
all: single-store

# The changed nets over the ECO layout, for the run record
single-store-picture: $(SST_RESULTS)/6_final.gds
	python3 eco/single_store/nets_picture.py --def $(SST_RESULTS)/6_final.def --lef $(PICTURE_LEFS) \
		--nets $(SST_ECO_DIR)/routed_nets.txt --used $(SST_ECO_DIR)/spares_used.tsv --png runs/single_store_nets.png

.PHONY: single-store-picture

# Tool commands, after the folders and run lists they name
include tools/single_store_tools.mk
