# Own checks on damaged copies of their inputs, every one of which must fail
# (included by the Makefile after the checks, whose variables it uses)
#
#   make check-cases     every case in tests/cases, after make, make handoff
#                        and make spare-map
#   make case-CHECK      one of them

CASES_DIR := build/cases
CASES := floorplan-check floorplan-check-final check-reset-paths check-scan check-idle-power check-clocks \
	check-routing check-layers check-vt check-xcheck $(HANDOFF_CHECKS) lane-count

# A build with a reference layout or a spare map also runs the cases of those
# items
CASES += $(if $(FLOORPLAN_CHECK_REFERENCE_DEF),floorplan-check-final-macro)
CASES += $(if $(SPARE_MAP),floorplan-check-final-spare check-scan-spare)
CASES += check-abstract-same

# A case is three variables: damage.CHECK makes the damaged copy in $dir from
# the recipe in $case, args.CHECK points the check at it, and expect.CHECK
# matches the failure line that the check must print. An error exit without
# that line means the check stopped before judging the copy, and it counts as
# not run. A second case of the same check has a name of its own and gives
# the check as check.NAME, whose folder in tests/cases holds its recipe.

# A layout script that reads IN and writes OUT
layout_edit = IN=$(1) OUT=$(2) $(LAYOUT_SHELL) $(3)

# Hand-off folder of links to the views, with a logs folder of its own so that
# the checks never write into the real one
define handoff_links
[ -d $(HANDOFF_DIR) ] && mkdir -p $$dir/handoff/logs && \
	for view in $(abspath $(HANDOFF_DIR))/*; do \
		[ "$${view##*/}" = logs ] || ln -s $$view $$dir/handoff/; \
	done
endef

# Layout
damage.floorplan-check = $(call layout_edit,$(FLOORPLAN_CHECK_DESIGN),$$dir/3_3_place_gp.odb,$$case/ucode_ram_east.tcl)
args.floorplan-check = FLOORPLAN_CHECK_DESIGN=$$dir/3_3_place_gp.odb FLOORPLAN_CHECK_LOG=check_floorplan_case
expect.floorplan-check = ^FAIL: .*(face each other|in the halo of)

damage.floorplan-check-final = $(call layout_edit,$(FINAL_ODB),$$dir/6_final.odb,$$case/flop_in_halo.tcl)
args.floorplan-check-final = FINAL_ODB=$$dir/6_final.odb FLOORPLAN_CHECK_FINAL_LOG=check_floorplan_final_case
expect.floorplan-check-final = ^FAIL: [0-9]+ cells in the halo of gen_ucode_ram

# One site's move of a macro, which only the comparison with the reference
# finds. Without a reference the layout is compared with its own DEF.
check.floorplan-check-final-macro = floorplan-check-final
damage.floorplan-check-final-macro = $(call layout_edit,$(FINAL_ODB),$$dir/6_final.odb,$$case/ucode_ram_one_site_east.tcl)
args.floorplan-check-final-macro = FINAL_ODB=$$dir/6_final.odb FLOORPLAN_CHECK_FINAL_LOG=check_floorplan_final_macro_case \
	FLOORPLAN_CHECK_REFERENCE_DEF=$(or $(FLOORPLAN_CHECK_REFERENCE_DEF),$(basename $(FINAL_ODB)).def)
expect.floorplan-check-final-macro = ^FAIL: macro gen_ucode_ram\[1\][^ ]* stands at

check.floorplan-check-final-spare = floorplan-check-final
damage.floorplan-check-final-spare = awk -f $$case/spare_flop_dropped.awk $(SPARE_MAP) > $$dir/spare_map.tsv
args.floorplan-check-final-spare = SPARE_MAP=$$dir/spare_map.tsv FLOORPLAN_CHECK_FINAL_LOG=check_floorplan_final_spare_case
expect.floorplan-check-final-spare = ^FAIL: spare_c[0-9]+_flop_[0-9]+ \(.*\) is a scan flop outside every chain

damage.check-clocks = $(call layout_edit,$(FINAL_ODB),$$dir/6_final.odb,$$case/port_flop_on_root.tcl)
args.check-clocks = FINAL_ODB=$$dir/6_final.odb
expect.check-clocks = ^FAIL: port skew

damage.check-routing = $(call layout_edit,$(FINAL_ODB),$$dir/6_final.odb,$$case/vdd_across_m3.tcl)
args.check-routing = FINAL_ODB=$$dir/6_final.odb
expect.check-routing = ^router rule check: [1-9][0-9]* markers

damage.check-layers = $(PYTHON_EXE) $$case/m8_box.py $(FINAL_GDS) $$dir/6_final.gds
args.check-layers = FINAL_GDS=$$dir/6_final.gds
expect.check-layers = ^FAIL: [0-9]+ shapes on M8

# Netlists and chain list
damage.check-reset-paths = sed -f $$case/rst_into_stage.sed $(RESET_NETLIST) > $$dir/banting_disp.v
args.check-reset-paths = RESET_NETLIST=$$dir/banting_disp.v
expect.check-reset-paths = ^MISS rst_n reaches

damage.check-scan = awk -f $$case/chain7_into_8.awk $(SCAN_CHAINS) $(SCAN_CHAINS) > $$dir/scan_chains.tsv
args.check-scan = SCAN_CHAINS=$$dir/scan_chains.tsv
expect.check-scan = ^FAIL: scan shift: chain [0-9]+: [1-9][0-9]* scan_out mismatches

check.check-scan-spare = check-scan
damage.check-scan-spare = awk -f $$case/spare_flop_dropped.awk $(SPARE_MAP) > $$dir/spare_map.tsv
args.check-scan-spare = SPARE_MAP=$$dir/spare_map.tsv
expect.check-scan-spare = ^FAIL: scan shift: 1 flops not in any chain, first spare_c[0-9]+_flop_[0-9]+

damage.check-idle-power = sed -f $$case/root_gates_open.sed $(FINAL_NETLIST) > $$dir/6_final.v
args.check-idle-power = FINAL_NETLIST=$$dir/6_final.v
expect.check-idle-power = ^FAIL: idle power: [0-9.]+ mW idle

damage.check-vt = sed -f $$case/all_slvt.sed $(FINAL_NETLIST) > $$dir/6_final.v
args.check-vt = FINAL_NETLIST=$$dir/6_final.v
expect.check-vt = ^FAIL: SLVT share

damage.check-xcheck = awk -f $$case/core_reset_held_off.awk $(FINAL_NETLIST) > $$dir/6_final.v
args.check-xcheck = FINAL_NETLIST=$$dir/6_final.v
expect.check-xcheck = xcheck: [0-9]+: (fetch_ready|rename_valid|commit_valid) is X

# Hand-off views, each replaced in a folder of links
damage.check-handoff-layers = $(handoff_links) && rm $$dir/handoff/banting_disp.gds && \
	$(PYTHON_EXE) $$case/v7_box.py $(HANDOFF_DIR)/banting_disp.gds $$dir/handoff/banting_disp.gds
args.check-handoff-layers = HANDOFF_DIR=$$dir/handoff
expect.check-handoff-layers = ^FAIL: [0-9]+ shapes on V7

damage.check-abstract-pins = $(handoff_links) && rm $$dir/handoff/banting_disp.lef && \
	awk -f $$case/fetch_valid_east.awk $(HANDOFF_DIR)/banting_disp.lef > $$dir/handoff/banting_disp.lef
args.check-abstract-pins = HANDOFF_DIR=$$dir/handoff
expect.check-abstract-pins = ^FAIL: fetch_valid

damage.check-abstract-layers = $(handoff_links) && rm $$dir/handoff/banting_disp.lef && \
	sed -f $$case/m8_obstruction.sed $(HANDOFF_DIR)/banting_disp.lef > $$dir/handoff/banting_disp.lef
args.check-abstract-layers = HANDOFF_DIR=$$dir/handoff
expect.check-abstract-layers = ^FAIL: M8 is above M7

damage.check-model-pins = $(handoff_links) && rm $$dir/handoff/banting_disp_func_slow.lib && \
	sed -f $$case/rename_credit_output.sed $(HANDOFF_DIR)/banting_disp_func_slow.lib \
		> $$dir/handoff/banting_disp_func_slow.lib
args.check-model-pins = HANDOFF_DIR=$$dir/handoff
expect.check-model-pins = ^FAIL: .*rename_credit

damage.check-handoff-sdc = $(handoff_links) && \
	rm $$dir/handoff/banting_disp_func_slow.sdc $$dir/handoff/banting_disp_shift_fast.sdc && \
	sed -f $$case/helper_call.sed $(HANDOFF_DIR)/banting_disp_func_slow.sdc > $$dir/handoff/banting_disp_func_slow.sdc && \
	sed -f $$case/missing_port.sed $(HANDOFF_DIR)/banting_disp_shift_fast.sdc > $$dir/handoff/banting_disp_shift_fast.sdc
args.check-handoff-sdc = HANDOFF_DIR=$$dir/handoff
expect.check-handoff-sdc = ^FAIL: .*(at_mean_arrival|fetch_ready_q)

# The abstract against the reference, with a pin moved in a copy of the
# build's abstract, or of the reference's where none is given
damage.check-abstract-same = awk -f $$case/scan_en_north.awk $(or $(ABSTRACT_CANDIDATE),$(ABSTRACT_REFERENCE)) \
	> $$dir/banting_disp.lef
args.check-abstract-same = ABSTRACT_CANDIDATE=$$dir/banting_disp.lef
expect.check-abstract-same = ^FAIL: abstract against the reference: pin scan_en:

# Spares of release 1.3, in a copy of the final DEF or of the spare map
SPARES_CASES := check-spares-load check-spares-untied check-spares-branch check-spares-unmapped
CASES += $(SPARES_CASES)

check.check-spares-load = check-spares
damage.check-spares-load = python3 $$case/gate_load.py $(SPARES_DEF) $$dir/6_final.def
args.check-spares-load = SPARES_DEF=$$dir/6_final.def
expect.check-spares-load = ^FAIL: load: spare_c[0-9]+_nand2_[0-9]+/Y drives

check.check-spares-untied = check-spares
damage.check-spares-untied = python3 $$case/untied_input.py $(SPARES_DEF) $$dir/6_final.def
args.check-spares-untied = SPARES_DEF=$$dir/6_final.def
expect.check-spares-untied = ^FAIL: untied: spare_c[0-9]+_nand2_[0-9]+/B is on no net

check.check-spares-branch = check-spares
damage.check-spares-branch = python3 $$case/flop_other_branch.py $(SPARES_DEF) $(SPARES_MAP) $$dir/6_final.def
args.check-spares-branch = SPARES_DEF=$$dir/6_final.def
expect.check-spares-branch = ^FAIL: branch: spare_c[0-9]+_flop_[0-9]+/CLK traces to

check.check-spares-unmapped = check-spares
damage.check-spares-unmapped = awk -f $$case/channel_dropped.awk $(SPARES_MAP) > $$dir/spare_map.tsv
args.check-spares-unmapped = SPARES_MAP=$$dir/spare_map.tsv
expect.check-spares-unmapped = ^FAIL: (unmapped|reach):

# RTL
damage.lane-count = mkdir -p $$dir/rtl && cp $(RTL_FILES) $$dir/rtl/ && \
	patch -s -p1 -d $$dir < $$case/update_writes_rb.patch
args.lane-count = TB_DIR=$$dir/bench RTL_FILES="$(addprefix $$dir/rtl/,$(notdir $(RTL_FILES)))"
expect.lane-count = ^FAIL: [678]\.(workload|cracked)\.[0-9]+:

# One case: the damaged copy, then the check on it in a sub-make. The verdict
# line goes to the screen and to verdict.txt.
case-%: FORCE
	@case=tests/cases/$(or $(check.$*),$*); dir=$(CASES_DIR)/$*; \
	rm -rf $$dir && mkdir -p $$dir; \
	report() { printf '%-22s %s\n' $* "$$1" | tee $$dir/verdict.txt; }; \
	if [ -z '$(expect.$*)' ]; then report "NOT RUN: no case of this name"; exit 1; fi; \
	if ! ( $(or $(damage.$*),false) ) >> $$dir/damage.log 2>&1; then \
		report "NOT RUN: the damaged copy was not made, see $$dir/damage.log"; exit 1; \
	fi; \
	status=0; \
	$(MAKE) --no-print-directory $(or $(check.$*),$*) $(args.$*) CHECKS_DIR=$$dir/checks > $$dir/check.log 2>&1 \
		|| status=$$?; \
	line=$$(grep -m 1 -E '$(expect.$*)' $$dir/check.log || true); \
	if [ $$status -eq 0 ]; then \
		report "PASSED on the damaged copy, see $$dir/check.log"; exit 1; \
	elif [ -z "$$line" ]; then \
		report "NOT RUN: exit $$status without its failure line, see $$dir/check.log"; exit 1; \
	fi; \
	report "failed as it should: $$line"

# Every case runs; the list ends with the count
check-cases:
	@passed=0; failed=0; \
	for name in $(CASES); do \
		if $(MAKE) --no-print-directory case-$$name 2> /dev/null; then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); \
			[ -s $(CASES_DIR)/$$name/verdict.txt ] || printf '%-22s %s\n' $$name "NOT RUN: make stopped"; \
		fi; \
	done; \
	echo "$$passed cases failed their check as they should, $$failed did not"; \
	[ $$failed -eq 0 ]

.PHONY: check-cases
