# Simulator commands of the sign-off checks in scripts/checks.mk

# Poppy run of a bench
# $(1) file list, $(2) bench top, $(3) seed, $(4) plusargs
define simulate
$(POPPY) sim -f $(1) --top $(2) --seed $(3) $(4)
endef

# Poppy run that writes each net's activity as SAIF, from a start time to the
# end of the run, both in ticks of 1 ps
# $(1) file list, $(2) bench top, $(3) seed, $(4) plusargs, $(5) SAIF file, $(6) start
define simulate_activity
$(POPPY) sim -f $(1) --top $(2) --seed $(3) --activity $(5) --activity-from $(6) $(4)
endef

# Poppy run of a bench in four states, Poppy's default, in which registers
# and the cells' sequential tables start at X. It stops at a time limit and
# writes how it ended to a status file.
# $(1) file list, $(2) bench top, $(3) seed, $(4) plusargs, $(5) limit in ticks of 1 ps,
# $(6) status file, $(7) threads
define simulate_four_state
$(POPPY) sim -f $(1) --top $(2) --seed $(3) --threads $(7) -timeout $(5) --status $(6) --status-ended $(4)
endef

# Whether a run of simulate_four_state ended at its time limit
# $(1) status file
define reached_limit
grep -q '^timeout' $(1)
endef
