# Release 1.3, the tape-out base: release 1.1's function laid out from
# synthesis at the release's outline, with spare cells (included by the
# Makefile after the serialize ECO, whose patched RTL and synthesis it shares)
#
#   make spares              the base's layout to GDS
#   make spares-signoff      sign-off of banting_disp_spares, then the own checks
#   make spares-early        sign-off's early items on the global placement
#   make spares-handoff      the base's hand-off views

SPR_DIR := build/spares
SPR_CONFIG_MK := flow/spares/config.mk
SPR_RESULTS := $(PNR_DIR)/results/asap7/banting_disp/spares
SPR_CONFIG := signoff/banting_disp_spares.toml
SPR_PLACE_HOOKS := flow/scripts/scan_stitch.tcl flow/spares/gplace.tcl flow/spares/insert_spares.tcl \
	flow/spares/settings.tcl
SPR_FLOOR_HOOKS := $(FLOOR_HOOKS)

SPR_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SPR_CONFIG_MK) \
	FLOW_VARIANT=spares WORK_HOME=$(PNR_DIR) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	$(FLOW_TOOL)

define spares_def
ODB_FILE=$(SPR_RESULTS)/$(1).odb DEF_FILE=$(SPR_RESULTS)/$(1).def \
	$(LAYOUT_SHELL) $(FLOW_HOME)/scripts/write_def.tcl > $(SPR_RESULTS)/$(1).def.log 2>&1
endef

# Floorplan with macros, grid and pins
$(SPR_DIR)/floorplan.sha256: FORCE | $(SER_SYNTH_DIR)/banting_disp.v
	$(call digest,$(SER_SYNTH_DIR)/banting_disp.v flow/config.mk $(SPR_CONFIG_MK) $(SDC_FILES) \
		$(SPR_FLOOR_HOOKS) $(PLATFORM_DIR)/config.mk $(TECH_LEF),$(FLOW_WORDS))

$(SPR_RESULTS)/2_floorplan.odb: $(SPR_DIR)/floorplan.sha256
	$(SPR_ORFS) do-yosys do-1_synth do-floorplan
	$(call spares_def,2_floorplan)

# Global placement and scan stitching
$(SPR_DIR)/gplace.sha256: FORCE | $(SPR_RESULTS)/2_floorplan.odb
	$(call digest,$(SPR_RESULTS)/2_floorplan.odb $(SPR_RESULTS)/2_floorplan.sdc flow/config.mk \
		$(SPR_CONFIG_MK) $(SPR_PLACE_HOOKS),$(FLOW_WORDS))

$(SPR_RESULTS)/3_3_place_gp.odb: $(SPR_DIR)/gplace.sha256
	$(SPR_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call spares_def,3_3_place_gp)

# Repair and detailed placement
$(SPR_DIR)/place.sha256: FORCE | $(SPR_RESULTS)/3_3_place_gp.odb
	$(call digest,$(SPR_RESULTS)/3_3_place_gp.odb flow/config.mk $(SPR_CONFIG_MK),$(FLOW_WORDS))

$(SPR_RESULTS)/3_place.odb: $(SPR_DIR)/place.sha256
	$(SPR_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call spares_def,3_place)

# Clock tree
$(SPR_DIR)/cts.sha256: FORCE | $(SPR_RESULTS)/3_place.odb
	$(call digest,$(SPR_RESULTS)/3_place.odb $(SPR_RESULTS)/3_place.sdc flow/config.mk $(SPR_CONFIG_MK) \
		$(SDC_FILES) flow/post_cts.tcl flow/scripts/cts.tcl,$(FLOW_WORDS))

$(SPR_RESULTS)/4_cts.odb: $(SPR_DIR)/cts.sha256
	$(SPR_ORFS) do-cts
	$(call spares_def,4_cts)

# Global and detailed routing, fill
$(SPR_DIR)/route.sha256: FORCE | $(SPR_RESULTS)/4_cts.odb
	$(call digest,$(SPR_RESULTS)/4_cts.odb $(SPR_RESULTS)/4_cts.sdc flow/config.mk $(SPR_CONFIG_MK),$(FLOW_WORDS))

$(SPR_RESULTS)/5_routed.odb: $(SPR_DIR)/route.sha256
	$(SPR_ORFS) do-route
	cp $(SPR_RESULTS)/5_route.odb $@

# ECO on the routed database, as for the release
$(SPR_DIR)/eco.sha256: FORCE | $(SPR_RESULTS)/5_routed.odb
	$(call digest,$(SPR_RESULTS)/5_routed.odb $(SPR_RESULTS)/5_route.sdc flow/scripts/eco.tcl,$(FLOW_WORDS))

$(SPR_RESULTS)/5_route.odb: $(SPR_DIR)/eco.sha256
	rm -f $(SPR_RESULTS)/5_route_eco.odb
	ECO_IN=$(SPR_RESULTS)/5_routed.odb ECO_OUT=$(SPR_RESULTS)/5_route_eco.odb SDC_FILE=$(SPR_RESULTS)/5_route.sdc \
		PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIBS='$(SLOW_LIBS)' FAST_LIBS='$(FAST_LIBS)' HOLD_MARGIN=5 \
		FILL_CELLS='$(ECO_FILL_CELLS)' $(LAYOUT_SHELL) flow/scripts/eco.tcl > $(SPR_DIR)/eco.log 2>&1 \
		|| { tail -20 $(SPR_DIR)/eco.log; exit 1; }
	grep '^eco:' $(SPR_DIR)/eco.log
	if [ -f $(SPR_RESULTS)/5_route_eco.odb ]; then mv $(SPR_RESULTS)/5_route_eco.odb $@; \
	else cp $(SPR_RESULTS)/5_routed.odb $@; fi
	$(call spares_def,5_route)

# Final database, reports and the merged GDS
$(SPR_DIR)/final.sha256: FORCE | $(SPR_RESULTS)/5_route.odb
	$(call digest,$(SPR_RESULTS)/5_route.odb $(SPR_RESULTS)/5_route.sdc flow/config.mk $(SPR_CONFIG_MK),$(FLOW_WORDS))

$(SPR_RESULTS)/6_final.gds: $(SPR_DIR)/final.sha256
	$(SPR_ORFS) do-finish do-gds

spares: $(SPR_RESULTS)/6_final.gds
spares-floorplan: $(SPR_RESULTS)/2_floorplan.odb
spares-gplace: $(SPR_RESULTS)/3_3_place_gp.odb
spares-place: $(SPR_RESULTS)/3_place.odb
spares-cts: $(SPR_RESULTS)/4_cts.odb
spares-route: $(SPR_RESULTS)/5_routed.odb

.PHONY: spares spares-floorplan spares-gplace spares-place spares-cts spares-route

# make builds release 1.3 with the releases before it
all: spares

# Own checks of the base: the floorplan check on its global placement
# with the base's outline figures, then every check on its final layout
SPR_FLOORPLAN_SETTINGS = FLOORPLAN_CHECK_FLOW='FLOW_VARIANT=spares DESIGN_CONFIG=$(SPR_CONFIG_MK)'
SPR_OWN_CHECKS = spare-map floorplan-check $(OWN_CHECKS) check-spares overflow-sites
SPR_FINAL_GDS = $(SPR_RESULTS)/6_final.gds
SPR_CHECK_VARS = CHECKS_DIR=$(SPR_DIR)/checks FINAL_NETLIST=$(SPR_RESULTS)/6_final.v \
	FINAL_ODB=$(SPR_RESULTS)/6_final.odb FINAL_SPEF=$(SPR_RESULTS)/6_final.spef \
	FINAL_GDS=$(SPR_RESULTS)/6_final.gds SCAN_CHAINS=$(SPR_RESULTS)/scan_chains.tsv \
	RESET_NETLIST=$(SER_SYNTH_DIR)/banting_disp.v GATE_RTL='$(SER_RTL_FILES)' \
	GATE_SYNTH_NETLIST=$(SER_SYNTH_DIR)/banting_disp.v \
	FLOORPLAN_CHECK_DESIGN=$(SPR_RESULTS)/3_3_place_gp.odb $(SPR_FLOORPLAN_SETTINGS) SPARE_MAP=$(SPARES_MAP) \
	FLOORPLAN_CHECK_REFERENCE_DEF=$(RESULTS)/6_final.def

# Global-routing overflow places against the spare map, from the flow's last
# congestion report before detailed routing
SPR_CONGESTION ?= $(PNR_DIR)/reports/asap7/banting_disp/spares/congestion_post_recover_power.rpt

overflow-sites:
	python3 scripts/overflow_sites.py --congestion $(SPR_CONGESTION) --map $(SPARES_MAP)

damage.overflow-sites = python3 $$case/spare_on_overflow.py $(SPR_CONGESTION) $(SPARES_MAP) $$dir/spare_map.tsv
args.overflow-sites = SPARES_MAP=$$dir/spare_map.tsv
expect.overflow-sites = ^FAIL: overflow sites: [1-9][0-9]* of [0-9]+ overflowing gcells
CASES += overflow-sites

.PHONY: overflow-sites

# Sign-off of banting_disp_spares alone, then the own checks
spares-signoff: $(SPR_RESULTS)/6_final.gds $(MACRO_VIEWS)
	status=0; \
	signoff run $(SPR_CONFIG) $(SIGNOFF_FLAGS) --out $(CI_DIR)/signoff_spares || status=1; \
	$(MAKE) --no-print-directory own-checks-spares || status=1; \
	exit $$status

# The floorplan check on the global placement, for CI, with a spare map of
# the placement in the build folder. Macros and rows are compared with the
# release's global placement, which CI builds first.
SPR_GP_MAP := $(SPR_DIR)/spare_map_gp.tsv

spares-floorplan-check: $(SPR_RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory spare-map SPARES_DEF=$(SPR_RESULTS)/3_3_place_gp.def SPARES_MAP=$(SPR_GP_MAP)
	$(MAKE) --no-print-directory -o $< floorplan-check FLOORPLAN_CHECK_DESIGN=$< $(SPR_FLOORPLAN_SETTINGS) \
		SPARE_MAP=$(SPR_GP_MAP) FLOORPLAN_CHECK_REFERENCE_DEF=$(RESULTS)/3_3_place_gp.def

# Sign-off's early items on the global placement, for CI
spares-early: $(SPR_RESULTS)/3_3_place_gp.odb $(MACRO_VIEWS)
	signoff run $(SPR_CONFIG) --early $(SPR_RESULTS)/3_3_place_gp.def --out $(CI_DIR)/signoff_early_spares

# Hand-off views of the base, in a folder of their own, with the spare map
# and the abstract compared with release 1.0.1's
spares-handoff: $(SPR_RESULTS)/6_final.gds
	@[ -f build/handoff/banting_disp.lef ] || { echo "FAIL: spares-handoff: release 1.0.1's abstract is not built (make handoff-release)"; exit 1; }
	$(MAKE) --no-print-directory -o $(SPR_RESULTS)/6_final.gds handoff-release RESULTS=$(SPR_RESULTS) \
		HANDOFF_DIR=build/handoff_spares HANDOFF_SIGNOFF=$(CI_DIR)/signoff_spares
	$(MAKE) --no-print-directory spare-map SPARES_HANDOFF_DIR=build/handoff_spares
	cd build/handoff_spares && find . -type f ! -path './logs/*' ! -name contents.tsv -printf '%P\t%s\n' | sort > contents.tsv
	$(MAKE) --no-print-directory check-abstract-same ABSTRACT_REFERENCE=build/handoff/banting_disp.lef \
		ABSTRACT_CANDIDATE=build/handoff_spares/banting_disp.lef

.PHONY: spares-signoff spares-floorplan-check spares-early spares-handoff

# The base's layout picture for the README
spares-picture: $(SPR_RESULTS)/6_final.gds
	DEF=$(SPR_RESULTS)/6_final.def LEFS='$(PICTURE_LEFS)' PNG=runs/spares_layout.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -no_splash scripts/layout_picture.tcl > $(SPR_DIR)/picture.log 2>&1 \
		|| { tail -5 $(SPR_DIR)/picture.log; exit 1; }

.PHONY: spares-picture
