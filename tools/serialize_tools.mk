# Tool commands of eco/serialize/serialize.mk, included at its end

CONTROL_ZERO_THREADS ?= 4
CONTROL_ZERO_BUDGET_S ?= 1800

# The release's final netlist against the ECO's with the control held at 0
# and no ring request, from the reset, registers free
# $(1) work folder, with both netlists in $(1)/in
define control_zero_equivalence
sed -e 's|@LIBERTY@|$(foreach lib,$(SLOW_LIBS),$(realpath $(lib)),)|' -e 's|,\]|]|' \
	-e 's|@THREADS@|$(CONTROL_ZERO_THREADS)|' -e 's|@BUDGET@|$(CONTROL_ZERO_BUDGET_S)|' \
	tools/eqcheck_control_zero.yaml > $(1)/job.yaml && \
	cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml
endef

# Reference for the ECO's equivalence check: the patched RTL as word-level
# cells with the macros as boxes and without the scan outputs
# $(1) output file, $(2) the patched RTL files
define serialize_reference
$(GATESYN) ref --top banting_disp $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	--remove-port scan_out -o $(1) $(2)
endef

# The 1.1 testbench in Poppy on the patched copy, with the run list, cell
# models and verdict of make serialize-bench
SER_POPPY_DIR = $(SER_BENCH_DIR)/poppy

serialize-bench-poppy: $(SER_DIR)/rtl.f $(TB_DIR)/files.f $(SER_BENCH_DIR)/plusargs.txt
	@mkdir -p $(SER_POPPY_DIR)
	@printf '%s\n' $(TB_DIR)/kit_cells_lvt.v models/*.sv $(SER_RTL_FILES) $(SER_TB_FILES) > $(SER_POPPY_DIR)/files.f
	$(call tb_run_all,$(SER_POPPY_DIR),$(POPPY) sim -f $(SER_POPPY_DIR)/files.f --top banting_disp_tb \
		--threads $(TB_THREADS) --cache $(SER_POPPY_DIR)/cache --seed 1,$(SER_BENCH_DIR)/plusargs.txt)

serialize-bench-simulator: serialize-bench-poppy

.PHONY: serialize-bench-poppy serialize-bench-simulator
