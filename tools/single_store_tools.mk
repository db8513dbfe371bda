# Tool commands of eco/single_store/single_store.mk, included at its end

# The 1.3.1 testbench in Poppy on the patched copy, with the run list, cell
# models and verdict of make single-store-bench
SST_POPPY_DIR = $(SST_BENCH_DIR)/poppy

single-store-bench-poppy: $(SST_DIR)/rtl.f $(TB_DIR)/files.f $(SST_BENCH_DIR)/plusargs.txt
	@mkdir -p $(SST_POPPY_DIR)
	@printf '%s\n' $(TB_DIR)/kit_cells_lvt.v models/*.sv $(SST_RTL_FILES) $(SST_TB_FILES) > $(SST_POPPY_DIR)/files.f
	$(call tb_run_all,$(SST_POPPY_DIR),$(POPPY) sim -f $(SST_POPPY_DIR)/files.f --top banting_disp_tb \
		--threads $(TB_THREADS) --cache $(SST_POPPY_DIR)/cache --seed 1,$(SST_BENCH_DIR)/plusargs.txt)

single-store-bench-simulator: single-store-bench-poppy

.PHONY: single-store-bench-poppy single-store-bench-simulator
