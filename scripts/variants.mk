# RTL variants against the design, by synthesis and an equivalence proof
# (included by the Makefile, whose folders, libraries and tool commands it uses)
#
#   make prove-variants     every patch in tests/cases/variants
#   make prove-NAME         one of them, for tests/cases/variants/NAME.patch

include tools/variants_tools.mk

VARIANT_DIR := build/variants
VARIANTS := $(basename $(notdir $(wildcard tests/cases/variants/*.patch)))

# RTL copy with the patch applied; patch fails when its lines are gone
$(VARIANT_DIR)/%/rtl.f: tests/cases/variants/%.patch $(RTL_FILES)
	rm -rf $(@D)/rtl && mkdir -p $(@D)/rtl
	cp $(RTL_FILES) $(@D)/rtl/
	patch -s -p1 -d $(@D) < $<
	printf '%s\n' $(addprefix $(@D)/rtl/,$(notdir $(RTL_FILES))) > $@

# Synthesis with the design's own script and constraints
$(VARIANT_DIR)/%/synth/banting_disp.v: $(VARIANT_DIR)/%/rtl.f tools/synth.tcl $(SDC_FILES) | $(PLATFORM_DIR)/config.mk
	rm -rf $(@D) && mkdir -p $(@D)
	$(SYNTHESIZE) $(@D) $(PLATFORM_DIR) constraints/layout.sdc $$(cat $<) \
		> $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# The proof runs in the real folder with both netlists one folder below it.
# Its exit code and last lines stay in result.txt; only exit 0 passes.
prove-%: $(VARIANT_DIR)/%/synth/banting_disp.v $(SYNTH_DIR)/banting_disp.v
	rm -rf $(VARIANT_DIR)/$*/equivalence && mkdir -p $(VARIANT_DIR)/$*/equivalence/in
	cp $(SYNTH_DIR)/banting_disp.v $(VARIANT_DIR)/$*/equivalence/in/design.v
	cp $< $(VARIANT_DIR)/$*/equivalence/in/variant.v
	status=0; start=$$(date +%s); \
	( $(call variant_equivalence,$(VARIANT_DIR)/$*/equivalence) ) \
		> $(VARIANT_DIR)/$*/equivalence/run.log 2>&1 || status=$$?; \
	{ echo "$*: exit $$status after $$(( $$(date +%s) - start )) s"; \
		sed -e 's/^\[[^]]*\] \[[a-z]*\] \[[a-z]*\] //' $(VARIANT_DIR)/$*/equivalence/run.log | tail -8; } \
		| tee $(VARIANT_DIR)/$*/result.txt; \
	exit $$status

# Every variant runs; the list of results ends with the count
prove-variants:
	@passed=0; failed=0; \
	for name in $(VARIANTS); do \
		if $(MAKE) --no-print-directory prove-$$name > /dev/null 2>&1; then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); \
		fi; \
		head -1 $(VARIANT_DIR)/$$name/result.txt 2>/dev/null || echo "$$name: no result"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: prove-variants
.PRECIOUS: $(VARIANT_DIR)/%/rtl.f $(VARIANT_DIR)/%/synth/banting_disp.v
