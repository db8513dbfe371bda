# Checks of the final layout that the sign-off command does not make
# (included by the Makefile, whose folders, libraries and tool commands it uses)

include tools/checks_tools.mk

CHECKS_DIR := build/checks
PYTHON_EXE ?= /opt/eda/bin/python
FINAL_NETLIST ?= $(RESULTS)/6_final.v
FINAL_ODB ?= $(RESULTS)/6_final.odb
FINAL_SPEF ?= $(RESULTS)/6_final.spef
FINAL_GDS ?= $(RESULTS)/6_final.gds
SCAN_CHAINS ?= $(RESULTS)/scan_chains.tsv
CHECK_SDC := constraints/func.sdc
TYPICAL_LIBS = $(call corner_libs,TT)

# Cell models for simulation. The kit ships them for the R cells only, so
# each flavour of the netlist gets a renamed copy. Every copy defines the
# same primitives, which are renamed too. The list gives each copy's path
# from the repository, because a build folder copied from another place kept
# that place's absolute paths. It is made again when this file changes.
CELL_DIR := $(CHECKS_DIR)/cells
KIT_MODELS := $(filter-out %/dff.v %/empty.v,$(wildcard $(KIT_DIR)/verilog/stdcell/*.v))

$(CELL_DIR)/models.f: $(KIT_MODELS) scripts/checks.mk
	rm -rf $(@D) && mkdir -p $(@D)
	for flavour in L SL; do \
		prefix=altos_$$(echo $$flavour | tr A-Z a-z)_; \
		for model in $(KIT_MODELS); do \
			copy=$(@D)/$$(basename $$model | sed "s/_RVT_/_$${flavour}VT_/"); \
			{ echo "// run-time copy of $$model for the $$flavour cells, made by scripts/checks.mk"; \
				sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" -e "s/altos_/$$prefix/g" $$model; } > $$copy; \
			echo $$copy >> $@; \
		done; \
	done

# Scan shift through every chain of the routed netlist. The flops of the
# spare map, if one is given, stand in no chain and are counted apart.
SCAN_DIR := $(CHECKS_DIR)/scan
SPARE_MAP ?=

check-scan: $(CELL_DIR)/models.f
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	python3 scripts/scan_shift.py prepare --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) \
		--cells $< --macros models --bench tb/scan/scan_shift_tb.sv --out $(SCAN_DIR) --spares '$(SPARE_MAP)'
	status=0; \
	$(call simulate,$(SCAN_DIR)/files.f,scan_shift_tb,1,+chains=$(SCAN_DIR)/chains.txt) \
		> $(SCAN_DIR)/simulation.log 2>&1 || status=$$?; \
	python3 scripts/scan_shift.py verdict --chains $(SCAN_CHAINS) --log $(SCAN_DIR)/simulation.log \
		--status $$status --spares '$(SPARE_MAP)' | tee $(SCAN_DIR)/summary.txt

# Idle power against full load. The stimulus run finds both windows, and one
# run for each window writes its activity. The spare map's cells, if one is
# given, stay in the figures and are also reported apart.
POWER_DIR := $(CHECKS_DIR)/power

check-idle-power: $(CELL_DIR)/models.f
	rm -rf $(POWER_DIR) && mkdir -p $(POWER_DIR)
	{ cat $<; realpath models/*.sv $(FINAL_NETLIST) tb/power/power_tb.sv; } > $(POWER_DIR)/files.f
	$(call simulate,$(POWER_DIR)/files.f,power_tb,1,) > $(POWER_DIR)/stimulus.log 2>&1 \
		|| { grep -E '^POWER|rror' $(POWER_DIR)/stimulus.log | head -20; exit 1; }
	grep -E '^POWER (window|full)' $(POWER_DIR)/stimulus.log
	grep -q '^POWER STIMULUS PASS' $(POWER_DIR)/stimulus.log
	for window in full idle; do \
		read -r start end < <(awk -v window=$$window \
			'$$1 == "POWER" && $$2 == "window" && $$3 == window { print $$4, $$5 }' $(POWER_DIR)/stimulus.log); \
		[ -n "$$end" ] || { echo "FAIL: idle power: no $$window window in $(POWER_DIR)/stimulus.log"; exit 1; }; \
		$(call simulate_activity,$(POWER_DIR)/files.f,power_tb,1,+window_end_ps=$$end,$(POWER_DIR)/$$window.saif,$$start) \
			> $(POWER_DIR)/$$window.log 2>&1 || { tail -20 $(POWER_DIR)/$$window.log; exit 1; }; \
	done
	status=0; \
	ODB_FILE=$(FINAL_ODB) SPEF_FILE=$(FINAL_SPEF) SDC_FILE=$(CHECK_SDC) LIBS='$(TYPICAL_LIBS)' \
		FULL_SAIF=$(POWER_DIR)/full.saif IDLE_SAIF=$(POWER_DIR)/idle.saif SAIF_SCOPE=power_tb/dut SPARE_MAP='$(SPARE_MAP)' \
		$(LAYOUT_SHELL) scripts/idle_power.tcl > $(POWER_DIR)/power.log 2>&1 || status=$$?; \
	grep -q '^== standard-cell power' $(POWER_DIR)/power.log || tail -20 $(POWER_DIR)/power.log; \
	sed -n '/^== standard-cell power/,$$p' $(POWER_DIR)/power.log | tee $(POWER_DIR)/summary.txt; \
	exit $$status

# Clock insertion delay and skew at the slow and fast corners
CLOCK_DIR := $(CHECKS_DIR)/clocks

define clock_report
ODB_FILE=$(FINAL_ODB) SPEF_FILE=$(FINAL_SPEF) SDC_FILE=$(CHECK_SDC) CORNER=$(1) LIBS='$(2)' \
	$(LAYOUT_SHELL) scripts/clock_report.tcl > $(CLOCK_DIR)/$(1).log 2>&1
endef

check-clocks:
	rm -rf $(CLOCK_DIR) && mkdir -p $(CLOCK_DIR)
	status=0; \
	$(call clock_report,slow,$(SLOW_LIBS)) || status=1; \
	$(call clock_report,fast,$(FAST_LIBS)) || status=1; \
	for corner in slow fast; do \
		grep -q '^== clocks' $(CLOCK_DIR)/$$corner.log || tail -5 $(CLOCK_DIR)/$$corner.log; \
		sed -n '/^== clocks/,$$p' $(CLOCK_DIR)/$$corner.log; \
	done | tee $(CLOCK_DIR)/summary.txt; \
	exit $$status

# Router rule check on M1 to M7, in place of the sign-off rules item (see
# signoff/pending)
ROUTING_DIR := $(CHECKS_DIR)/routing

check-routing:
	rm -rf $(ROUTING_DIR) && mkdir -p $(ROUTING_DIR)
	ODB=$(FINAL_ODB) REPORT=$(ROUTING_DIR)/drc.rpt $(LAYOUT_SHELL) scripts/check_routing.tcl \
		> $(ROUTING_DIR)/check.log 2>&1 || { tail -5 $(ROUTING_DIR)/check.log; exit 1; }
	grep 'router rule check' $(ROUTING_DIR)/check.log

# Reset pins reach only the synchronizers' clear pins, and each flop with a
# clear drives one flop's D pin
RESET_NETLIST ?= $(SYNTH_DIR)/banting_disp.v
RESET_DIR := $(CHECKS_DIR)/reset_paths

check-reset-paths: $(RESET_NETLIST)
	rm -rf $(RESET_DIR) && mkdir -p $(RESET_DIR)
	NETLIST=$(RESET_NETLIST) SDC_FILE=$(CHECK_SDC) LIBS='$(SLOW_LIBS)' \
		$(LAYOUT_SHELL) scripts/check_reset_paths.tcl > $(RESET_DIR)/check.log 2>&1 || status=$$?; \
	grep -E '^(MISS|reset pin|clear flop|==|PASS|FAIL)' $(RESET_DIR)/check.log | head -40; \
	grep -q '^PASS: reset paths' $(RESET_DIR)/check.log

# No shape on the removed layers in the final GDS
check-layers: $(FINAL_GDS)
	$(PYTHON_EXE) scripts/check_gds_layers.py $<

# Threshold voltage mix of the final netlist, with the repair and tree cells
check-vt: $(FINAL_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	tclsh scripts/cell_report.tcl $< | tee $(CHECKS_DIR)/vt.txt

.PHONY: check-vt check-scan check-idle-power check-clocks check-routing check-layers check-reset-paths

# Root clock gates against the stop and wake counts of the specification, on
# the RTL and on both netlists. GATE_RTL and the netlist variables take a
# variant's files.
GATE_DIR := $(CHECKS_DIR)/gates
GATE_RTL ?= $(RTL_FILES)
GATE_SYNTH_NETLIST ?= $(SYNTH_DIR)/banting_disp.v
GATE_FINAL_NETLIST ?= $(FINAL_NETLIST)
GATE_DESIGNS ?= rtl synth final

check-gate-enables: $(CELL_DIR)/models.f $(TB_DIR)/files.f
	rm -rf $(GATE_DIR) && mkdir -p $(GATE_DIR)
	printf '%s\n' $(TB_DIR)/kit_cells_lvt.v models/*.sv $(GATE_RTL) tb/gates/gate_enable_tb.sv > $(GATE_DIR)/rtl.f
	for design in synth final; do \
		netlist=$$([ $$design = synth ] && echo $(GATE_SYNTH_NETLIST) || echo $(GATE_FINAL_NETLIST)); \
		{ echo +define+GATE_NETLIST; cat $(CELL_DIR)/models.f; realpath models/*.sv; \
			realpath -q $$netlist || echo $$netlist; echo tb/gates/gate_enable_tb.sv; } > $(GATE_DIR)/$$design.f; \
	done
	failed=0; \
	for design in $(GATE_DESIGNS); do \
		$(call simulate,$(GATE_DIR)/$$design.f,gate_enable_tb,1,) > $(GATE_DIR)/$$design.log 2>&1 || true; \
		if grep -q '^GATE PASS' $(GATE_DIR)/$$design.log; then \
			echo "PASS $$design: $$(grep -m 1 '^GATE [0-9]' $(GATE_DIR)/$$design.log)"; \
		else \
			failed=$$((failed + 1)); \
			echo "FAIL $$design: $$(grep -m 1 '^GATE [0-9]' $(GATE_DIR)/$$design.log || echo 'no summary line')"; \
			grep -m 8 -E '^GATE MISS|rror' $(GATE_DIR)/$$design.log; \
		fi; \
	done | tee $(GATE_DIR)/summary.txt; \
	! grep -q '^FAIL' $(GATE_DIR)/summary.txt

.PHONY: check-gate-enables

# Four-state run from all X through reset, on the final netlist with the cell
# models. The bench waits for fetch_ready without a bound, so a netlist that
# never leaves X would run forever. The run is stopped at ten times its
# normal length (about 2.5 us) and fails there.
XCHECK_DIR := $(CHECKS_DIR)/xcheck
XCHECK_LIMIT_PS := 25000000
XCHECK_THREADS := 4
XCHECK_TB ?= tb/xcheck_tb.sv

check-xcheck: $(CELL_DIR)/models.f $(FINAL_NETLIST)
	rm -rf $(XCHECK_DIR) && mkdir -p $(XCHECK_DIR)
	{ cat $(CELL_DIR)/models.f; realpath models/*.sv $(FINAL_NETLIST); echo $(XCHECK_TB); } > $(XCHECK_DIR)/files.f
	$(call simulate_four_state,$(XCHECK_DIR)/files.f,xcheck_tb,1,+period_ns=$(TB_PERIOD_NS),$(XCHECK_LIMIT_PS),\
		$(XCHECK_DIR)/status.txt,$(XCHECK_THREADS)) > $(XCHECK_DIR)/run.log 2>&1 || true
	{ if $(call reached_limit,$(XCHECK_DIR)/status.txt); then \
		echo "FAIL: xcheck: the run reached its limit of $(XCHECK_LIMIT_PS) ps"; fi; \
		grep -h '^xcheck: [0-9]* groups' $(XCHECK_DIR)/run.log || true; \
		scripts/bench_verdict.sh $(XCHECK_DIR)/run.log 'xcheck of $(FINAL_NETLIST)'; } | tee $(XCHECK_DIR)/summary.txt

.PHONY: check-xcheck

# Abstract of a build that must be a drop-in for a released block, against
# that release's abstract. Size, pins, pin order, shapes and layers must be
# the same. Antenna figures and obstructions may differ, as long as no
# obstruction on a routing or cut layer reaches beyond the reference's.
ABSTRACT_REFERENCE ?= $(HANDOFF_DIR)/banting_disp.lef
ABSTRACT_CANDIDATE ?=

check-abstract-same:
	@[ -n '$(ABSTRACT_CANDIDATE)' ] || { echo "FAIL: abstract against the reference: ABSTRACT_CANDIDATE is not set"; exit 1; }
	python3 scripts/check_abstract.py same $(ABSTRACT_REFERENCE) $(ABSTRACT_CANDIDATE) $(KIT_TECH_LEF)

.PHONY: check-abstract-same
