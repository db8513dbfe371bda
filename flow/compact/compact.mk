# Release 1.2, the compact derivative: release 1.1's function laid out from
# synthesis on the smaller outline (included by the Makefile after the serialize
# ECO, whose patched RTL and synthesis it shares)
#
#   make compact              the derivative's layout to GDS
#   make compact-signoff      sign-off of banting_disp_compact, then the own checks
#   make compact-early        sign-off's early items on the global placement
#   make compact-handoff      the derivative's hand-off views

CMP_DIR := build/compact
CMP_CONFIG_MK := flow/compact/config.mk
CMP_RESULTS := $(PNR_DIR)/results/asap7/banting_disp/compact
CMP_CONFIG := signoff/banting_disp_compact.toml
CMP_PLACE_HOOKS := flow/scripts/scan_stitch.tcl flow/compact/gplace.tcl
CMP_FLOOR_HOOKS := flow/scripts/scan_swap.tcl flow/compact/settings.tcl flow/compact/floorplan.tcl \
	flow/compact/pdn.tcl flow/compact/pins.tcl

CMP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CMP_CONFIG_MK) \
	FLOW_VARIANT=compact WORK_HOME=$(PNR_DIR) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	$(FLOW_TOOL)

define compact_def
ODB_FILE=$(CMP_RESULTS)/$(1).odb DEF_FILE=$(CMP_RESULTS)/$(1).def \
	$(LAYOUT_SHELL) $(FLOW_HOME)/scripts/write_def.tcl > $(CMP_RESULTS)/$(1).def.log 2>&1
endef

# Floorplan with macros, grid and pins
$(CMP_DIR)/floorplan.sha256: FORCE | $(SER_SYNTH_DIR)/banting_disp.v
	$(call digest,$(SER_SYNTH_DIR)/banting_disp.v flow/config.mk $(CMP_CONFIG_MK) $(SDC_FILES) \
		$(CMP_FLOOR_HOOKS) $(PLATFORM_DIR)/config.mk $(TECH_LEF),$(FLOW_WORDS))

$(CMP_RESULTS)/2_floorplan.odb: $(CMP_DIR)/floorplan.sha256
	$(CMP_ORFS) do-yosys do-1_synth do-floorplan
	$(call compact_def,2_floorplan)

# Global placement and scan stitching
$(CMP_DIR)/gplace.sha256: FORCE | $(CMP_RESULTS)/2_floorplan.odb
	$(call digest,$(CMP_RESULTS)/2_floorplan.odb $(CMP_RESULTS)/2_floorplan.sdc flow/config.mk \
		$(CMP_CONFIG_MK) $(CMP_PLACE_HOOKS),$(FLOW_WORDS))

$(CMP_RESULTS)/3_3_place_gp.odb: $(CMP_DIR)/gplace.sha256
	$(CMP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call compact_def,3_3_place_gp)

# Repair and detailed placement
$(CMP_DIR)/place.sha256: FORCE | $(CMP_RESULTS)/3_3_place_gp.odb
	$(call digest,$(CMP_RESULTS)/3_3_place_gp.odb flow/config.mk $(CMP_CONFIG_MK),$(FLOW_WORDS))

$(CMP_RESULTS)/3_place.odb: $(CMP_DIR)/place.sha256
	$(CMP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call compact_def,3_place)

# Clock tree
$(CMP_DIR)/cts.sha256: FORCE | $(CMP_RESULTS)/3_place.odb
	$(call digest,$(CMP_RESULTS)/3_place.odb $(CMP_RESULTS)/3_place.sdc flow/config.mk $(CMP_CONFIG_MK) \
		$(SDC_FILES) flow/post_cts.tcl flow/scripts/cts.tcl,$(FLOW_WORDS))

$(CMP_RESULTS)/4_cts.odb: $(CMP_DIR)/cts.sha256
	$(CMP_ORFS) do-cts
	$(call compact_def,4_cts)

# Global and detailed routing, fill
$(CMP_DIR)/route.sha256: FORCE | $(CMP_RESULTS)/4_cts.odb
	$(call digest,$(CMP_RESULTS)/4_cts.odb $(CMP_RESULTS)/4_cts.sdc flow/config.mk $(CMP_CONFIG_MK),$(FLOW_WORDS))

$(CMP_RESULTS)/5_routed.odb: $(CMP_DIR)/route.sha256
	$(CMP_ORFS) do-route
	cp $(CMP_RESULTS)/5_route.odb $@

# ECO on the routed database, as for the release
$(CMP_DIR)/eco.sha256: FORCE | $(CMP_RESULTS)/5_routed.odb
	$(call digest,$(CMP_RESULTS)/5_routed.odb $(CMP_RESULTS)/5_route.sdc flow/scripts/eco.tcl,$(FLOW_WORDS))

$(CMP_RESULTS)/5_route.odb: $(CMP_DIR)/eco.sha256
	rm -f $(CMP_RESULTS)/5_route_eco.odb
	ECO_IN=$(CMP_RESULTS)/5_routed.odb ECO_OUT=$(CMP_RESULTS)/5_route_eco.odb SDC_FILE=$(CMP_RESULTS)/5_route.sdc \
		PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIBS='$(SLOW_LIBS)' FAST_LIBS='$(FAST_LIBS)' HOLD_MARGIN=5 \
		FILL_CELLS='$(ECO_FILL_CELLS)' $(LAYOUT_SHELL) flow/scripts/eco.tcl > $(CMP_DIR)/eco.log 2>&1 \
		|| { tail -20 $(CMP_DIR)/eco.log; exit 1; }
	grep '^eco:' $(CMP_DIR)/eco.log
	if [ -f $(CMP_RESULTS)/5_route_eco.odb ]; then mv $(CMP_RESULTS)/5_route_eco.odb $@; \
	else cp $(CMP_RESULTS)/5_routed.odb $@; fi
	$(call compact_def,5_route)

# Final database, reports and the merged GDS
$(CMP_DIR)/final.sha256: FORCE | $(CMP_RESULTS)/5_route.odb
	$(call digest,$(CMP_RESULTS)/5_route.odb $(CMP_RESULTS)/5_route.sdc flow/config.mk $(CMP_CONFIG_MK),$(FLOW_WORDS))

$(CMP_RESULTS)/6_final.gds: $(CMP_DIR)/final.sha256
	$(CMP_ORFS) do-finish do-gds

compact: $(CMP_RESULTS)/6_final.gds
compact-floorplan: $(CMP_RESULTS)/2_floorplan.odb
compact-gplace: $(CMP_RESULTS)/3_3_place_gp.odb
compact-place: $(CMP_RESULTS)/3_place.odb
compact-cts: $(CMP_RESULTS)/4_cts.odb
compact-route: $(CMP_RESULTS)/5_routed.odb

.PHONY: compact compact-floorplan compact-gplace compact-place compact-cts compact-route

# make builds release 1.2 with the releases before it
all: compact

# Own checks of the derivative: the floorplan check on its global placement
# with the derivative's outline figures, then every check on its final layout
CMP_FLOORPLAN_SETTINGS = FLOORPLAN_CHECK_FLOW='FLOW_VARIANT=compact DESIGN_CONFIG=$(CMP_CONFIG_MK)' \
	FLOORPLAN_CHECK_DIE_AREA_MAX=17100 FLOORPLAN_CHECK_UTILIZATION_MIN=65 \
	FLOORPLAN_CHECK_UTILIZATION_MAX=66 FLOORPLAN_CHECK_UTILIZATION_PLANNED=65
CMP_OWN_CHECKS = floorplan-check $(OWN_CHECKS)
CMP_FINAL_GDS = $(CMP_RESULTS)/6_final.gds
CMP_CHECK_VARS = CHECKS_DIR=$(CMP_DIR)/checks FINAL_NETLIST=$(CMP_RESULTS)/6_final.v \
	FINAL_ODB=$(CMP_RESULTS)/6_final.odb FINAL_SPEF=$(CMP_RESULTS)/6_final.spef \
	FINAL_GDS=$(CMP_RESULTS)/6_final.gds SCAN_CHAINS=$(CMP_RESULTS)/scan_chains.tsv \
	RESET_NETLIST=$(SER_SYNTH_DIR)/banting_disp.v GATE_RTL='$(SER_RTL_FILES)' \
	GATE_SYNTH_NETLIST=$(SER_SYNTH_DIR)/banting_disp.v \
	FLOORPLAN_CHECK_DESIGN=$(CMP_RESULTS)/3_3_place_gp.odb $(CMP_FLOORPLAN_SETTINGS)

# Sign-off of banting_disp_compact alone, then the own checks
compact-signoff: $(CMP_RESULTS)/6_final.gds $(MACRO_VIEWS)
	status=0; \
	signoff run $(CMP_CONFIG) $(SIGNOFF_FLAGS) --out $(CI_DIR)/signoff_compact || status=1; \
	$(MAKE) --no-print-directory own-checks-compact || status=1; \
	exit $$status

# The floorplan check on the global placement, for CI
compact-floorplan-check: $(CMP_RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory -o $< floorplan-check FLOORPLAN_CHECK_DESIGN=$< $(CMP_FLOORPLAN_SETTINGS)

# Sign-off's early items on the global placement, for CI
compact-early: $(CMP_RESULTS)/3_3_place_gp.odb $(MACRO_VIEWS)
	signoff run $(CMP_CONFIG) --early $(CMP_RESULTS)/3_3_place_gp.def --out $(CI_DIR)/signoff_early_compact

# Hand-off views of the derivative, in a folder of their own
compact-handoff: $(CMP_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory -o $(CMP_RESULTS)/6_final.gds handoff-release RESULTS=$(CMP_RESULTS) \
		HANDOFF_DIR=build/handoff_compact HANDOFF_SIGNOFF=$(CI_DIR)/signoff_compact

.PHONY: compact-signoff compact-floorplan-check compact-early compact-handoff

# The derivative's layout picture for the README
compact-picture: $(CMP_RESULTS)/6_final.gds
	DEF=$(CMP_RESULTS)/6_final.def LEFS='$(PICTURE_LEFS)' PNG=runs/compact_layout.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -no_splash scripts/layout_picture.tcl > $(CMP_DIR)/picture.log 2>&1 \
		|| { tail -5 $(CMP_DIR)/picture.log; exit 1; }

.PHONY: compact-picture
