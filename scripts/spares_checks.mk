# Spare cells of release 1.3: the spare map of the hand-off and the own check
# of the spares on the final layout (included by the Makefile, whose folders
# it uses)
#
#   make spare-map       the map, from the final DEF and the insertion's plan
#   make check-spares    the spares of the final DEF against the map

SPARES_RESULTS = $(PNR_DIR)/results/asap7/banting_disp/spares
SPARES_DEF ?= $(SPARES_RESULTS)/6_final.def
SPARES_PLAN ?= $(SPARES_RESULTS)/spare_plan.tsv
SPARES_HANDOFF_DIR ?= build/handoff_spares
SPARES_MAP ?= $(SPARES_HANDOFF_DIR)/spare_map.tsv
SPARES_LEFS ?= $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARES_CHECK_DIR = $(CHECKS_DIR)/spares

# Reach of every register, and what the former's clusters hold
SPARES_REACH_UM ?= 15
SPARES_MIN_GATES ?= 20
SPARES_MIN_FLOPS ?= 2
SPARES_FORMER_GATES ?= 48
SPARES_FORMER_FLOPS ?= 4

# Every flop and latch of the kit counts as a register. The clock gates
# (ICG) are sequential too but are left out.
SPARES_REGISTER_CELLS ?= (DFF|SDF|DHL|DLL|ASYNC)

spare-map:
	python3 scripts/spares.py map --def $(SPARES_DEF) --plan $(SPARES_PLAN) --out $(SPARES_MAP) \
		--lef $(SPARES_LEFS)

check-spares:
	@mkdir -p $(SPARES_CHECK_DIR)
	python3 scripts/spares.py check --def $(SPARES_DEF) --map $(SPARES_MAP) --lef $(SPARES_LEFS) \
		--reach-um $(SPARES_REACH_UM) --min-gates $(SPARES_MIN_GATES) --min-flops $(SPARES_MIN_FLOPS) \
		--former-gates $(SPARES_FORMER_GATES) --former-flops $(SPARES_FORMER_FLOPS) \
		--registers '$(SPARES_REGISTER_CELLS)' | tee $(SPARES_CHECK_DIR)/check.log

.PHONY: spare-map check-spares
