# Spare cells of release 1.3: the spare map of the hand-off (included by the
# Makefile, whose folders it uses)
#
#   make spare-map       the map, from the final DEF and the insertion's plan

SPARES_RESULTS = $(PNR_DIR)/results/asap7/banting_disp/spares
SPARES_DEF ?= $(SPARES_RESULTS)/6_final.def
SPARES_PLAN ?= $(SPARES_RESULTS)/spare_plan.tsv
SPARES_HANDOFF_DIR ?= build/handoff_spares
SPARES_MAP ?= $(SPARES_HANDOFF_DIR)/spare_map.tsv
SPARES_LEFS ?= $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

spare-map:
	python3 scripts/spares.py map --def $(SPARES_DEF) --plan $(SPARES_PLAN) --out $(SPARES_MAP) \
		--lef $(SPARES_LEFS)

.PHONY: spare-map
