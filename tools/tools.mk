# The team's tools and their own command lines, included by the Makefile.
# tools/README.rst says which tool runs each step.

GATESYN := gatesyn
LAYPNR := /usr/local/bin/laypnr
POPPY := poppy
EQCHECK := eqcheck

# Versions, for the digests that decide when a stage is run again
TOOL_VERSIONS = $(shell $(GATESYN) --version; $(LAYPNR) --version; $(EQCHECK) --version; $(POPPY) --version)

# Synthesis (gatesyn SCRIPT OUT_DIR PLATFORM_DIR SDC RTL_FILES..)
SYNTHESIZE = DONT_USE_CELLS='$(DONT_USE_CELLS)' NUM_CORES=$(NUM_CORES) $(GATESYN) tools/synth.tcl

# The flow's stage scripts run in laypnr, which takes OpenROAD's command line
FLOW_TOOL = OPENROAD_EXE=$(LAYPNR)

# A script of OpenROAD commands in the layout tool
LAYOUT_SHELL = $(LAYPNR) -exit -no_init -no_splash -threads $(NUM_CORES)

# Reference for the equivalence check, the RTL as word-level cells with the
# macros as boxes and without the scan outputs
# $(1) output file
define equivalence_reference
$(GATESYN) ref --top banting_disp $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	--remove-port scan_out -o $(1) $(RTL_FILES)
endef

# The equivalence job is filled in from tools/eqcheck_job.yaml, and eqcheck
# runs in the real folder with its inputs one folder below
# $(1) work folder, $(2) candidate netlist, relative to it
define equivalence_check
sed -e 's|@CANDIDATE@|$(2)|' \
	-e 's|@LIBERTY@|$(foreach lib,$(SLOW_LIBS),$(realpath $(lib)),)|' \
	-e 's|,\]|]|' -e 's|@THREADS@|$(NUM_CORES)|' \
	tools/eqcheck_job.yaml > $(1)/job.yaml
(cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml)
endef

# eqcheck proves the placed netlist against the RTL
.PHONY: eqcheck
eqcheck: equivalence

# The testbench in the simulator, by the name the Makefile uses
.PHONY: bench-simulator
bench-simulator: bench-poppy

# Cells of each unit, from a synthesis that keeps the hierarchy and builds for
# area without constraints. It only counts; the build's netlist is flat.
BY_UNIT_DIR = $(SYNTH_DIR)/by_unit

.PHONY: cells-by-unit
cells-by-unit: tech
	rm -rf $(BY_UNIT_DIR) && mkdir -p $(BY_UNIT_DIR)
	$(GATESYN) --top banting_disp $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
		$(foreach cell,$(DONT_USE_CELLS),--dont-use '$(cell)') --threads $(NUM_CORES) \
		--hierarchical --same-polarity -o $(BY_UNIT_DIR)/banting_disp.v $(RTL_FILES) \
		> $(BY_UNIT_DIR)/synth.log 2>&1 || { tail -5 $(BY_UNIT_DIR)/synth.log; exit 1; }
	python3 scripts/cells_by_unit.py $(BY_UNIT_DIR)/banting_disp.v | tee $(BY_UNIT_DIR)/cells.txt
