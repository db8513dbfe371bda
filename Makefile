# banting_disp, every result rebuilt from the committed sources
#
#   make                 the layout to GDS
#   make ci              the checks of every landing (.ci/run)
#   make signoff         the whole sign-off run on the final layout
#
# Each stage keeps a digest of its inputs (sha256 of every file, and the
# settings and tool versions) and runs again only when that digest changes.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8

include tools/tools.mk

# Folders
KIT_DIR := $(FLOW_HOME)/platforms/asap7
TECH_DIR := build/tech
PLATFORM_DIR := $(TECH_DIR)/platform
SYNTH_DIR := build/synth
PNR_DIR := build/pnr
CI_DIR := build/ci
RESULTS := $(PNR_DIR)/results/asap7/banting_disp/base

# Sources, from design.json
RTL_FILES = $(shell tclsh scripts/design_json.tcl files)
SDC_FILES := constraints/banting_disp.sdc constraints/func.sdc constraints/shift.sdc constraints/layout.sdc

# Technology
KIT_TECH_LEF := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
TECH_LEF := $(TECH_DIR)/asap7_tech_m7.lef
KIT_FILES := $(KIT_TECH_LEF) $(KIT_DIR)/config.mk $(KIT_DIR)/setRC.tcl \
	$(KIT_DIR)/openRoad/make_tracks.tcl $(KIT_DIR)/KLayout/asap7.lyt $(KIT_DIR)/KLayout/asap7.lyp

# Libraries by corner, LVT first, then SLVT and the macros' typical view
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
MACRO_LIBS := $(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/fakeram_256x64.lib
corner_libs = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
	$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*))) $(MACRO_LIBS)
SLOW_LIBS = $(call corner_libs,SS)
FAST_LIBS = $(call corner_libs,FF)

# The platform's list plus DFFHQx4, which has no scan twin. It goes on the
# flow's command line because the platform's config.mk overwrites it.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Layout flow
FLOOR_HOOKS := flow/scripts/scan_swap.tcl flow/scripts/floorplan.tcl flow/scripts/pdn.tcl \
	flow/scripts/pins.tcl
PLACE_HOOKS := flow/scripts/scan_stitch.tcl
# Stages call the flow's do- targets, which look at no file dates, so the
# digests below alone decide what runs again.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(PNR_DIR) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' $(FLOW_TOOL)
FLOW_WORDS = $(NUM_CORES) $(DONT_USE_CELLS) $(TOOL_VERSIONS)

# Writes the digest $@ of the files $(1) and the words $(2), and replaces the
# file only when the digest changes
define digest
@mkdir -p $(@D); new=$@.$$$$; { sha256sum $(1); echo '$(2)'; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# A stage's DEF beside its database, for the open tools
define write_def
ODB_FILE=$(RESULTS)/$(1).odb DEF_FILE=$(RESULTS)/$(1).def \
	$(LAYOUT_SHELL) $(FLOW_HOME)/scripts/write_def.tcl > $(RESULTS)/$(1).def.log 2>&1
endef

.PHONY: all tech synth floorplan gplace place cts route eco final FORCE
all: final views
FORCE:

# Technology
$(TECH_DIR)/inputs.sha256: FORCE
	$(call digest,scripts/derive_tech.tcl scripts/check_tech.tcl $(KIT_FILES))

$(PLATFORM_DIR)/config.mk: $(TECH_DIR)/inputs.sha256
	tclsh scripts/derive_tech.tcl $(KIT_DIR) $(TECH_DIR)
	tclsh scripts/check_tech.tcl $(KIT_TECH_LEF) $(TECH_LEF)

tech: $(PLATFORM_DIR)/config.mk

# Synthesis
$(SYNTH_DIR)/inputs.sha256: FORCE | $(PLATFORM_DIR)/config.mk
	$(call digest,design.json $(RTL_FILES) tools/synth.tcl $(SDC_FILES) $(TECH_LEF) \
		scripts/cell_report.tcl,$(NUM_CORES) $(DONT_USE_CELLS) $(TOOL_VERSIONS))

$(SYNTH_DIR)/banting_disp.v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTHESIZE) $(SYNTH_DIR) $(PLATFORM_DIR) constraints/layout.sdc $(RTL_FILES) \
		> $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	tclsh scripts/cell_report.tcl $@ | tee $(SYNTH_DIR)/cells.txt

synth: $(SYNTH_DIR)/banting_disp.v

# Floorplan with macros, pins, taps and the power grid
$(PNR_DIR)/floorplan.sha256: FORCE | $(SYNTH_DIR)/banting_disp.v
	$(call digest,$(SYNTH_DIR)/banting_disp.v flow/config.mk $(SDC_FILES) $(FLOOR_HOOKS) \
		$(PLATFORM_DIR)/config.mk $(TECH_LEF),$(FLOW_WORDS))

$(RESULTS)/2_floorplan.odb: $(PNR_DIR)/floorplan.sha256
	$(ORFS) do-yosys do-1_synth do-floorplan
	$(call write_def,2_floorplan)

floorplan: $(RESULTS)/2_floorplan.odb

# Global placement, with the scan chains stitched by location after it
$(PNR_DIR)/gplace.sha256: FORCE | $(RESULTS)/2_floorplan.odb
	$(call digest,$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc flow/config.mk \
		$(PLACE_HOOKS),$(FLOW_WORDS))

$(RESULTS)/3_3_place_gp.odb: $(PNR_DIR)/gplace.sha256
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call write_def,3_3_place_gp)

gplace: $(RESULTS)/3_3_place_gp.odb

# Repair and detailed placement
$(PNR_DIR)/place.sha256: FORCE | $(RESULTS)/3_3_place_gp.odb
	$(call digest,$(RESULTS)/3_3_place_gp.odb flow/config.mk,$(FLOW_WORDS))

$(RESULTS)/3_place.odb: $(PNR_DIR)/place.sha256
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call write_def,3_place)

place: $(RESULTS)/3_place.odb

# Clock tree
$(PNR_DIR)/cts.sha256: FORCE | $(RESULTS)/3_place.odb
	$(call digest,$(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc flow/config.mk $(SDC_FILES) \
		flow/post_cts.tcl flow/scripts/cts.tcl,$(FLOW_WORDS))

$(RESULTS)/4_cts.odb: $(PNR_DIR)/cts.sha256
	$(ORFS) do-cts
	$(call write_def,4_cts)

cts: $(RESULTS)/4_cts.odb

# Global and detailed routing, fill
$(PNR_DIR)/route.sha256: FORCE | $(RESULTS)/4_cts.odb
	$(call digest,$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc flow/config.mk,$(FLOW_WORDS))

$(RESULTS)/5_routed.odb: $(PNR_DIR)/route.sha256
	$(ORFS) do-route
	cp $(RESULTS)/5_route.odb $@

route: $(RESULTS)/5_routed.odb

# ECO on the routed database: what timing with extracted wires still finds
# broken is repaired with incremental routing, and a clean design passes
# through unchanged as 5_route.odb
ECO_FILL_CELLS := $(foreach vt,L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,\
	$(cell)_ASAP7_75t_$(vt)))

$(PNR_DIR)/eco.sha256: FORCE | $(RESULTS)/5_routed.odb
	$(call digest,$(RESULTS)/5_routed.odb $(RESULTS)/5_route.sdc flow/scripts/eco.tcl,$(FLOW_WORDS))

$(RESULTS)/5_route.odb: $(PNR_DIR)/eco.sha256
	rm -f $(RESULTS)/5_route_eco.odb
	ECO_IN=$(RESULTS)/5_routed.odb ECO_OUT=$(RESULTS)/5_route_eco.odb SDC_FILE=$(RESULTS)/5_route.sdc \
		PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIBS='$(SLOW_LIBS)' FAST_LIBS='$(FAST_LIBS)' HOLD_MARGIN=5 \
		FILL_CELLS='$(ECO_FILL_CELLS)' $(LAYOUT_SHELL) flow/scripts/eco.tcl > $(PNR_DIR)/eco.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/eco.log; exit 1; }
	grep '^eco:' $(PNR_DIR)/eco.log
	if [ -f $(RESULTS)/5_route_eco.odb ]; then mv $(RESULTS)/5_route_eco.odb $@; \
	else cp $(RESULTS)/5_routed.odb $@; fi
	$(call write_def,5_route)

eco: $(RESULTS)/5_route.odb

# Final database, reports and the merged GDS
$(PNR_DIR)/final.sha256: FORCE | $(RESULTS)/5_route.odb
	$(call digest,$(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc flow/config.mk,$(FLOW_WORDS))

$(RESULTS)/6_final.gds: $(PNR_DIR)/final.sha256
	$(ORFS) do-finish do-gds

final: $(RESULTS)/6_final.gds

# Checks of the placed layout and its timing at global placement
PLACED_REPORT := $(PNR_DIR)/3_3_place_gp.report

$(PLACED_REPORT): $(RESULTS)/3_3_place_gp.odb FORCE
	ODB_FILE=$< SDC=constraints/layout.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
		SLOW_LIBS='$(SLOW_LIBS)' FAST_LIBS='$(FAST_LIBS)' \
		$(LAYOUT_SHELL) scripts/check_placed.tcl > $@.log 2>&1
	awk '/^== constraints begin/ { reading = 1; next } \
		/^== constraints end/ { reading = 0; read = 1; next } \
		reading && tolower($$0) ~ /warning|error/ { print "SDC: " $$0; bad = 1 } \
		/^FAIL/ { print; bad = 1 } \
		/^PASS/ { passed = 1 } \
		END { exit !(read && passed && !bad) }' $@.log
	sed -n '/^== timing/,$$p' $@.log > $@

placed-check: $(PLACED_REPORT)

# Equivalence of the placed netlist with the RTL, with scan held off
EQUIV_DIR := $(CI_DIR)/equivalence

$(EQUIV_DIR)/passed: $(RESULTS)/3_3_place_gp.odb $(SYNTH_DIR)/banting_disp.v FORCE
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/ref $(EQUIV_DIR)/net
	$(call equivalence_reference,$(EQUIV_DIR)/ref/ref.v) > $(EQUIV_DIR)/reference.log 2>&1
	ODB_FILE=$< VERILOG_FILE=$(EQUIV_DIR)/net/placed_scan.v \
		$(LAYOUT_SHELL) scripts/write_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1
	tclsh scripts/drop_output.tcl scan_out $(EQUIV_DIR)/net/placed_scan.v $(EQUIV_DIR)/net/placed.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/stages
	$(call equivalence_check,$(EQUIV_DIR),net/placed.v) > $(EQUIV_DIR)/run.log 2>&1 \
		|| { tail -20 $(EQUIV_DIR)/run.log; exit 1; }
	tail -1 $(EQUIV_DIR)/run.log | tee $@

equivalence: $(EQUIV_DIR)/passed

# The README's layout picture, drawn from the final DEF
PICTURE_LEFS = $(TECH_LEF) $(foreach name,asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
	fakeregfile_64x64 fakeram_256x64,$(PLATFORM_DIR)/lef/$(name).lef)

picture: $(RESULTS)/6_final.gds
	DEF=$(RESULTS)/6_final.def LEFS='$(PICTURE_LEFS)' PNG=runs/layout.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -no_splash scripts/layout_picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
		|| { tail -5 $(PNR_DIR)/picture.log; exit 1; }

# Hand-off views of the routed block, all in one folder. Sign-off's IR
# reports are taken from the folder that make signoff writes.
HANDOFF_DIR := build/handoff
HANDOFF_SIGNOFF ?= $(CI_DIR)/signoff
HANDOFF_RUN = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain --untracked-files=no),-modified)
HANDOFF_CHECKS := check-handoff-layers check-abstract-pins check-abstract-layers check-model-pins check-handoff-sdc
HANDOFF_MODEL_SDC ?= constraints/timing_model.sdc
HANDOFF_FUNC_SDC ?= constraints/func.sdc
LIBS_slow = $(SLOW_LIBS)
LIBS_fast = $(FAST_LIBS)

# One session of the layout tool for a view of one mode and corner
# $(1) view (model or constraints), $(2) mode, $(3) corner, $(4) SDC, $(5) output
define handoff_session
@echo "$(1) of $(2) at $(3): $(5)"
@VIEW=$(1) MODE=$(2) CORNER=$(3) SDC_FILE=$(4) OUT=$(5) LIBS='$(LIBS_$(3))' RUN=$(HANDOFF_RUN) \
	ODB_FILE=$(RESULTS)/6_final.odb SPEF_FILE=$(HANDOFF_DIR)/banting_disp_$(3).spef \
	REPORT=$(HANDOFF_DIR)/reports/timing_$(2)_$(3).rpt \
	$(LAYOUT_SHELL) scripts/handoff_views.tcl > $(HANDOFF_DIR)/logs/$(1)_$(2)_$(3).log 2>&1 \
	|| { tail -5 $(HANDOFF_DIR)/logs/$(1)_$(2)_$(3).log; exit 1; }
endef

# make handoff writes the views of every build, release 1.0.1 in
# build/handoff and each other build in a folder of its own.
handoff: handoff-release serialize-handoff compact-handoff spares-handoff single-store-handoff grade-handoff \
	early-report-handoff grade-early-report-handoff

handoff-release: $(RESULTS)/6_final.gds
	python3 scripts/handoff_ir.py check $(HANDOFF_SIGNOFF) $(RESULTS)/6_final.def
	$(MAKE) --no-print-directory $(CELL_DIR)/models.f
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/reports $(HANDOFF_DIR)/models $(HANDOFF_DIR)/cells
	cp $(RESULTS)/6_final.gds $(HANDOFF_DIR)/banting_disp.gds
	cp $(RESULTS)/6_final.v $(HANDOFF_DIR)/banting_disp.v
	cp $(RESULTS)/scan_chains.tsv $(HANDOFF_DIR)/
	cp models/*.sv $(HANDOFF_DIR)/models/
	cp $$(cat $(CELL_DIR)/models.f) $(HANDOFF_DIR)/cells/
	{ echo '// banting_disp netlist for simulation, with the cell and macro models (run $(HANDOFF_RUN))'; \
		for file in $(HANDOFF_DIR)/cells/*.v $(HANDOFF_DIR)/models/*.sv; do echo $${file#$(HANDOFF_DIR)/}; done; \
		echo banting_disp.v; } > $(HANDOFF_DIR)/banting_disp_sim.f
	cp scripts/derive_tech.tcl $(HANDOFF_DIR)/
	for corner in slow fast; do cp $(RESULTS)/6_final.spef $(HANDOFF_DIR)/banting_disp_$$corner.spef; done
	VIEW=abstract ODB_FILE=$(RESULTS)/6_final.odb OUT=$(HANDOFF_DIR)/logs/abstract.lef \
		$(LAYOUT_SHELL) scripts/handoff_views.tcl > $(HANDOFF_DIR)/logs/abstract.log 2>&1
	tclsh scripts/lef_pin_order.tcl rtl/banting_disp.sv $(HANDOFF_DIR)/logs/abstract.lef $(HANDOFF_DIR)/banting_disp.lef
	rm $(HANDOFF_DIR)/logs/abstract.lef
	$(call handoff_session,model,func,slow,$(HANDOFF_MODEL_SDC),$(HANDOFF_DIR)/banting_disp_func_slow.lib)
	$(call handoff_session,model,func,fast,$(HANDOFF_MODEL_SDC),$(HANDOFF_DIR)/banting_disp_func_fast.lib)
	$(call handoff_session,model,shift,slow,$(HANDOFF_MODEL_SDC),$(HANDOFF_DIR)/banting_disp_shift_slow.lib)
	$(call handoff_session,model,shift,fast,$(HANDOFF_MODEL_SDC),$(HANDOFF_DIR)/banting_disp_shift_fast.lib)
	$(call handoff_session,constraints,func,slow,$(HANDOFF_FUNC_SDC),$(HANDOFF_DIR)/banting_disp_func_slow.sdc)
	$(call handoff_session,constraints,func,fast,$(HANDOFF_FUNC_SDC),$(HANDOFF_DIR)/banting_disp_func_fast.sdc)
	$(call handoff_session,constraints,shift,slow,constraints/shift.sdc,$(HANDOFF_DIR)/banting_disp_shift_slow.sdc)
	$(call handoff_session,constraints,shift,fast,constraints/shift.sdc,$(HANDOFF_DIR)/banting_disp_shift_fast.sdc)
	python3 scripts/handoff_ir.py report $(HANDOFF_SIGNOFF) $(HANDOFF_DIR)/reports $(RESULTS)/6_final.def
	cd $(HANDOFF_DIR) && find . -type f ! -path './logs/*' ! -name contents.tsv -printf '%P\t%s\n' | sort > contents.tsv
	@echo "hand-off views of $(HANDOFF_RUN) in $(HANDOFF_DIR):"; grep -v '^cells/' $(HANDOFF_DIR)/contents.tsv
	status=0; \
	for check in $(HANDOFF_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { status=1; echo "FAILED: $$check"; }; \
	done; \
	exit $$status

# Own checks of the hand-off views
check-handoff-layers:
	$(PYTHON_EXE) scripts/check_gds_layers.py $(HANDOFF_DIR)/banting_disp.gds

check-abstract-pins:
	python3 scripts/check_abstract.py pins $(HANDOFF_DIR)/banting_disp.lef $(RESULTS)/6_final.def rtl/banting_disp.sv

check-abstract-layers:
	python3 scripts/check_abstract.py layers $(HANDOFF_DIR)/banting_disp.lef $(KIT_TECH_LEF)

check-model-pins:
	python3 scripts/check_liberty_pins.py $(HANDOFF_DIR)/banting_disp.v banting_disp $(wildcard $(HANDOFF_DIR)/*.lib)

# Each hand-off constraint file in plain OpenSTA, one session a file, side
# by side since each takes one core
check-handoff-sdc:
	pids=; \
	for mode in func shift; do \
		for corner in slow fast; do \
			libs='$(LIBS_slow)'; [ $$corner = fast ] && libs='$(LIBS_fast)'; \
			LIBS="$$libs" NETLIST=$(HANDOFF_DIR)/banting_disp.v SPEF_FILE=$(HANDOFF_DIR)/banting_disp_$$corner.spef \
				SDC_FILE=$(HANDOFF_DIR)/banting_disp_$${mode}_$$corner.sdc \
				sta -no_splash -exit scripts/check_handoff_sdc.tcl > $(HANDOFF_DIR)/logs/sdc_$${mode}_$$corner.log 2>&1 & \
			pids="$$pids $$!"; \
		done; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for mode in func shift; do \
		for corner in slow fast; do \
			$(call sdc_verdict,$(HANDOFF_DIR)/banting_disp_$${mode}_$$corner.sdc,$(HANDOFF_DIR)/logs/sdc_$${mode}_$$corner.log) \
				|| status=1; \
		done; \
	done; \
	exit $$status

# A hand-off SDC passes when it names no helper and reads without a warning
# or an error, and the timer then reports both sides
# $(1) SDC, $(2) log of check_handoff_sdc.tcl
define sdc_verdict
awk -v sdc=$(1) 'FNR == 1 { file++ } \
	file == 1 && !/^#/ && /source|signoff|mean_arrival|mean_clock_arrival|reference_pin/ { print "FAIL: " sdc ": " $$0; bad = 1 } \
	file == 2 && /^== constraints begin/ { reading = 1; next } \
	file == 2 && /^== constraints end/ { reading = 0; read = 1; next } \
	file == 2 && reading && tolower($$0) ~ /warning|error/ { print "FAIL: " sdc ": " $$0; bad = 1 } \
	file == 2 && /^worst slack (max|min)/ { print sdc ": " $$0; sides++ } \
	file == 2 && /^PASS/ { passed = 1 } \
	END { if (!(read && passed && sides == 2)) print "FAIL: " sdc " was not read through"; \
		exit !(read && passed && sides == 2 && !bad) }' $(1) $(2)
endef

# Sign-off
SIGNOFF_CONFIG := signoff/banting_disp.toml

# Macro views for sign-off: the kit's timing without its power, so that the
# specification's fixed power for each macro is all that counts
MACRO_VIEWS := build/views/fakeregfile_64x64.lib build/views/fakeram_256x64.lib

build/views/%.lib: $(KIT_DIR)/lib/NLDM/%.lib scripts/macro_power_view.py
	@mkdir -p $(@D)
	python3 scripts/macro_power_view.py $< $@

views: $(MACRO_VIEWS)

# The sign-off command, then the project's own checks of what it does not
# measure. Every step runs, and any failure fails the target.
OWN_CHECKS := floorplan-check-final check-reset-paths check-layers check-routing check-clocks check-scan \
	check-idle-power check-vt check-gate-enables check-xcheck

# Own checks of each build
# A build named NAME is listed with the prefix of its variables as
# OWN_CHECK_PREFIX.NAME, and its include sets PREFIX_OWN_CHECKS, the final
# GDS as PREFIX_FINAL_GDS and the variables that point the checks at its
# files as PREFIX_CHECK_VARS. make own-checks-NAME brings the final GDS up to
# date and runs every check in a make of its own, where -o keeps make from
# building the release's stages for a path that is not its own.
OWN_CHECK_PREFIX.release := REL
OWN_CHECK_PREFIX.serialize := SER
OWN_CHECK_PREFIX.compact := CMP
OWN_CHECK_PREFIX.spares := SPR
OWN_CHECK_PREFIX.single_store := SST

# $(1) build, $(2) prefix
define own_checks
@if [ -z '$(2)' ] || [ -z '$($(2)_FINAL_GDS)' ] || [ -z '$(strip $($(2)_OWN_CHECKS))' ] \
	|| [ -z '$(if $(strip $($(2)_CHECK_VARS)),set)' ]; then \
	echo "FAIL: own checks of $(1): no build of this name, or its _OWN_CHECKS, _FINAL_GDS or _CHECK_VARS is not set"; \
	exit 1; \
fi
$(MAKE) --no-print-directory $($(2)_FINAL_GDS)
@failed=; begin=$$(date +%s); \
for check in $($(2)_OWN_CHECKS); do \
	start=$$(date +%s); \
	if $(MAKE) --no-print-directory -o $($(2)_FINAL_GDS) $$check $($(2)_CHECK_VARS); then \
		echo "passed: $$check on $(1) ($$(( $$(date +%s) - start )) s)"; \
	else \
		failed="$$failed $$check"; echo "FAILED: $$check on $(1) ($$(( $$(date +%s) - start )) s)"; \
	fi; \
done; \
if [ -n "$$failed" ]; then \
	echo "own checks of $(1) failed:$$failed ($$(( $$(date +%s) - begin )) s)"; exit 1; \
fi; \
echo "own checks of $(1): all $(words $($(2)_OWN_CHECKS)) passed ($$(( $$(date +%s) - begin )) s)"
endef

own-checks-%: FORCE
	$(call own_checks,$*,$(OWN_CHECK_PREFIX.$*))

# Release 1.0.1, whose global placement is checked too for the starting
# utilization
REL_OWN_CHECKS = floorplan-check $(OWN_CHECKS)
REL_FINAL_GDS = $(RESULTS)/6_final.gds
REL_CHECK_VARS = CHECKS_DIR=build/checks FINAL_NETLIST=$(RESULTS)/6_final.v FINAL_ODB=$(RESULTS)/6_final.odb \
	FINAL_SPEF=$(RESULTS)/6_final.spef FINAL_GDS=$(RESULTS)/6_final.gds SCAN_CHAINS=$(RESULTS)/scan_chains.tsv \
	RESET_NETLIST=$(SYNTH_DIR)/banting_disp.v GATE_RTL='$(RTL_FILES)' GATE_SYNTH_NETLIST=$(SYNTH_DIR)/banting_disp.v

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
# make signoff signs off the eight builds: the early-report ECOs on the 1 GHz
# grade and on release 1.3.1, the 1 GHz grade, the single-store ECO, release
# 1.0.1, the serialize ECO, the compact derivative and the tape-out base. The
# layouts are brought up to date first, one stage at a
# time, and the runs then go two side by side, since each takes most of an
# hour on a few cores. Three side by side, beside CI, ran out of memory
# (47 GB), and the kernel stopped one of them.
SIGNOFF_BUILDS := grade-early-report-signoff early-report-signoff grade-signoff single-store-signoff signoff-release \
	serialize-signoff compact-signoff spares-signoff
SIGNOFF_JOBS := 2

signoff:
	$(MAKE) --no-print-directory signoff-inputs
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) --output-sync=target $(SIGNOFF_BUILDS)

signoff-release: $(RESULTS)/6_final.gds $(MACRO_VIEWS)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(CI_DIR)/signoff || status=1; \
	$(MAKE) --no-print-directory own-checks-release || status=1; \
	exit $$status

signoff-early: $(RESULTS)/3_3_place_gp.odb $(MACRO_VIEWS)
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.def --out $(CI_DIR)/signoff_early

# The testbench on the RTL, with its mutants, and coverage from RTL freeze on
signoff-bench: $(MACRO_VIEWS)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(CI_DIR)/signoff_bench

# The testbench in Verilator and in the simulator, every run of design.json
include tools/sim.mk

sim: bench-verilator bench-simulator

# The checks of every landing. The technology and the macro views come
# first. Then the testbench under sign-off, the release's steps and the later
# builds' steps run side by side, each list in order. The later builds share
# the serialize synthesis, and end with the single-store RTL's synthesis and
# the grade's global placement, which starts from that RTL. The floorplan
# checks of the base and the grade, which read the release's global
# placement, run last. Every step runs, so that one failure does not hide the
# others. A step that needs a failed one fails too.
CI_FIRST := tech views
CI_BENCH := signoff-bench
CI_STEPS := synth check-reset-paths placed-check equivalence signoff-early floorplan-check
CI_BUILD_STEPS := compact-early compact-floorplan-check spares-early single-store-synth grade-early early-report-synth
CI_LAST := spares-floorplan-check grade-floorplan-check

# $(1) list name, $(2) steps; each result goes to $(CI_DIR)/$(1).results
define ci_lane
for step in $(2); do \
	begin=$$(date +%s); \
	if $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1; then \
		echo "passed: $$step ($$(( $$(date +%s) - begin )) s)" >> $(CI_DIR)/$(1).results; \
	else \
		{ echo "FAILED: $$step, last lines of $(CI_DIR)/$$step.log:"; tail -30 $(CI_DIR)/$$step.log; } \
			>> $(CI_DIR)/$(1).results; \
	fi; \
done
endef

# Floorplan and scan targets, with the flow's variables in the environment.
# FLOORPLAN_CHECK_FLOW takes a build's own flow settings (FLOW_VARIANT, and
# DESIGN_CONFIG where it differs), which also put its log in its own folder.
# The outline figures come from FLOORPLAN_CHECK_DIE_AREA_MAX,
# FLOORPLAN_CHECK_ASPECT_MIN and _MAX and FLOORPLAN_CHECK_UTILIZATION_MIN,
# _MAX and _PLANNED, with the release's as defaults.
# FLOORPLAN_CHECK_REFERENCE_DEF names a layout whose macros and rows the
# design must keep, and SPARE_MAP the spare cells that the check counts apart.
# Both are empty for the builds without spares.
FLOORPLAN_CHECK_DESIGN ?= $(RESULTS)/3_3_place_gp.odb
FLOORPLAN_CHECK_LOG ?= check_floorplan
FLOORPLAN_CHECK_FLOW ?=
FLOORPLAN_CHECK_REFERENCE_DEF ?=
SPARE_MAP ?=

floorplan-check: $(FLOORPLAN_CHECK_DESIGN)
	$(ORFS) $(FLOORPLAN_CHECK_FLOW) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=$(FLOORPLAN_CHECK_LOG) \
		FLOORPLAN_CHECK_DESIGN=$< FLOORPLAN_CHECK_REFERENCE_DEF='$(FLOORPLAN_CHECK_REFERENCE_DEF)' SPARE_MAP='$(SPARE_MAP)'

# The same check on the final layout, where the halos are judged and the
# utilization is only reported
FLOORPLAN_CHECK_FINAL_LOG ?= check_floorplan_final

floorplan-check-final:
	$(MAKE) --no-print-directory floorplan-check FLOORPLAN_CHECK_DESIGN=$(FINAL_ODB) \
		FLOORPLAN_CHECK_LOG=$(FLOORPLAN_CHECK_FINAL_LOG)

# Own checks of the final layout, and the protocol models (both outside CI)
include scripts/checks.mk
include model/model.mk

# Equivalence of RTL variants with the design (outside CI)
include scripts/variants.mk

# Own checks on damaged inputs (outside CI, after make and make handoff)
include scripts/cases.mk

# Release 1.1, the serialize ECO on the routed layout
include eco/serialize/serialize.mk

# Release 1.2, the compact derivative
include flow/compact/compact.mk

# Release 1.3, the tape-out base with spare cells, and its spare map and check
include flow/spares/spares.mk
include scripts/spares_checks.mk
include scripts/spare_stage.mk

# Release 1.3.1, the single_store control as a metal-only change on release 1.3
include eco/single_store/single_store.mk

# Release 1.4, the 1 GHz speed grade, and its RTL against release 1.3.1's
include grade/grade.mk
include tools/grade_tools.mk
include grade/lockstep.mk

# Releases 1.3.2 and 1.4.1, the completion table's early reports, on both layouts
include eco/early_report/early_report.mk

# What the sign-off runs read, built before they start side by side
signoff-inputs: $(RESULTS)/6_final.gds $(SER_RESULTS)/6_final.gds $(CMP_RESULTS)/6_final.gds $(SPR_RESULTS)/6_final.gds \
	$(SST_RESULTS)/6_final.gds $(SST_DIR)/rtl.f $(GRD_RESULTS)/6_final.gds $(GRD_DIR)/rtl.f \
	$(ERP_RESULTS)/6_final.gds $(ERP_DIR)/rtl.f $(ERG_RESULTS)/6_final.gds $(ERG_DIR)/rtl.f \
	$(MACRO_VIEWS) \
	$(CELL_DIR)/models.f

ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/*.results
	@start=$$(date +%s); \
	$(call ci_lane,first,$(CI_FIRST)); \
	( $(MAKE) --no-print-directory $(CI_BENCH) > $(CI_DIR)/$(CI_BENCH).log 2>&1; \
		echo $$? > $(CI_DIR)/$(CI_BENCH).status ) & \
	bench=$$!; \
	( $(call ci_lane,builds,$(CI_BUILD_STEPS)) ) & \
	builds=$$!; \
	$(call ci_lane,release,$(CI_STEPS)); \
	wait $$builds; \
	$(call ci_lane,last,$(CI_LAST)); \
	wait $$bench; \
	cat $(CI_DIR)/first.results $(CI_DIR)/release.results $(CI_DIR)/builds.results $(CI_DIR)/last.results; \
	passed=$$(cat $(CI_DIR)/*.results | grep -c '^passed: ' || true); \
	failed=$$(cat $(CI_DIR)/*.results | grep -c '^FAILED: ' || true); \
	if [ "$$(cat $(CI_DIR)/$(CI_BENCH).status 2>/dev/null)" = 0 ]; then \
		passed=$$((passed + 1)); echo "passed: $(CI_BENCH) ($$(( $$(date +%s) - start )) s from the start)"; \
	else \
		failed=$$((failed + 1)); echo "FAILED: $(CI_BENCH), last lines of $(CI_DIR)/$(CI_BENCH).log:"; \
		tail -30 $(CI_DIR)/$(CI_BENCH).log; \
	fi; \
	expected=$$(( $(words $(CI_FIRST) $(CI_STEPS) $(CI_BUILD_STEPS) $(CI_LAST)) + 1 )); \
	echo "$$passed passed, $$failed failed in $$(( $$(date +%s) - start )) s"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $$expected ]

.PHONY: placed-check equivalence signoff signoff-inputs signoff-release signoff-early signoff-bench sim floorplan-check ci handoff \
	floorplan-check-final \
	handoff-release picture \
	$(HANDOFF_CHECKS)
