# eqcheck job of scripts/variants.mk, included from there

VARIANT_THREADS ?= 4
VARIANT_BUDGET_S ?= 1800

# A variant's netlist against the design's, from the reset, registers free
# $(1) work folder, with both netlists in $(1)/in
define variant_equivalence
sed -e 's|@LIBERTY@|$(foreach lib,$(SLOW_LIBS),$(realpath $(lib)),)|' -e 's|,\]|]|' \
	-e 's|@THREADS@|$(VARIANT_THREADS)|' -e 's|@BUDGET@|$(VARIANT_BUDGET_S)|' \
	tools/eqcheck_variant.yaml > $(1)/job.yaml && \
	cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml
endef
