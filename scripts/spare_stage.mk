# Cost of one spare stage on the group-rule loop and the flush compare paths
# of the base's final layout, at the slow corner (included by the Makefile,
# whose libraries and layout tool command it uses)
#
#   make spare-stage     the table in $(SPARE_STAGE_DIR)/spare_stage.tsv

SPARE_STAGE_ODB ?= $(SPR_RESULTS)/6_final.odb
SPARE_STAGE_SPEF ?= $(SPR_RESULTS)/6_final.spef
SPARE_STAGE_MAP ?= build/handoff_spares/spare_map.tsv
SPARE_STAGE_DIR ?= $(SPR_DIR)/spare_stage
SPARE_STAGE_SDC ?= constraints/func.sdc
SPARE_STAGE_PATHS ?= 5

spare-stage:
	@mkdir -p $(SPARE_STAGE_DIR)
	ODB_FILE=$(SPARE_STAGE_ODB) SPEF_FILE=$(SPARE_STAGE_SPEF) SDC_FILE=$(SPARE_STAGE_SDC) \
		SPARE_MAP=$(SPARE_STAGE_MAP) OUT_DIR=$(SPARE_STAGE_DIR) PATHS=$(SPARE_STAGE_PATHS) \
		PLATFORM_DIR=$(PLATFORM_DIR) LIBS='$(SLOW_LIBS)' \
		$(LAYOUT_SHELL) scripts/spare_stage.tcl > $(SPARE_STAGE_DIR)/spare_stage.log 2>&1 \
		|| { grep '^FAIL' $(SPARE_STAGE_DIR)/spare_stage.log || tail -20 $(SPARE_STAGE_DIR)/spare_stage.log; exit 1; }
	sed -n '/^== spare stage/,$$p' $(SPARE_STAGE_DIR)/spare_stage.log

.PHONY: spare-stage

# Its case for make check-cases, a map without the former clusters. It joins
# CASES when this file is included after scripts/cases.mk.
damage.spare-stage = awk -f $$case/former_dropped.awk $(SPARE_STAGE_MAP) > $$dir/spare_map.tsv
args.spare-stage = SPARE_STAGE_MAP=$$dir/spare_map.tsv SPARE_STAGE_DIR=$$dir/spare_stage
expect.spare-stage = ^FAIL: spare stage: .* lists no SLVT NAND2 of a former cluster
CASES += spare-stage
