# ==============================================================================
# Makefile
# Build of the permute unit, by level and stage
# ==============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

.PHONY: all FORCE
all: slice-abstract

FORCE:


# ------------------------------------------------------------------------------
# Content sums
# ------------------------------------------------------------------------------

# A stage depends on a sum of its inputs' content, which is rewritten only
# when that content changes, so that a touched but unchanged file or a stage
# that rebuilt the same database starts nothing downstream. The third argument
# names the sections of a settings file that the stage reads (parted by colons), the fourth its
# settings file, and the fifth is text such as a cell list.
define content_sum
$(1): $(2) $(4) FORCE
	@mkdir -p $$(dir $$@)
	@{ md5sum $(2); $(if $(3),$$(call settings_sections,$(3),$(4));) printf '%s\n' '$(5)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Lines of the named sections (ruled titles) of a settings file
settings_sections = awk -v want='$(1)' 'BEGIN { n = split(want, names, ":") } \
    /^\# [A-Z][a-z ]+$$$$/ { on = 0; for (i = 1; i <= n; i++) if (substr($$$$0, 3) == names[i]) on = 1 } on' $(2)

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

include flow/slice/slice.mk
-include flow/top/top.mk
include checks/checks.mk
include checks/flat.mk
include flow/measure.mk
include checks/views.mk
include checks/virus.mk
include checks/ir.mk
include checks/spares.mk
include flow/eco.mk
include flow/eco_bench.mk
include flow/handoff.mk
include flow/trial.mk

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Each step is a target of its own; ci runs them all, goes on past a failure
# and ends on a count, so that one run shows every broken step.
CI_OUT   := build/ci
SIGNOFF  := signoff
CI_STEPS := ci-function ci-bench-simulator ci-slice-place ci-slice-equivalence ci-slice-floorplan \
            ci-slice-early ci-top-early ci-top-floorplan

.PHONY: ci bench $(CI_STEPS)

ci:
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > $(CI_OUT)/$$step.log 2>&1; then \
	        passed=$$((passed + 1)); verdict=pass; \
	    else \
	        failed=$$((failed + 1)); verdict=FAIL; tail -20 $(CI_OUT)/$$step.log; \
	    fi; \
	    echo "$$step: $$verdict ($$(( $$(date +%s) - start )) s)"; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Lock, design description, bench runs with their ring byte checks, coverage
# and mutants of the whole design, on rtl/ as it stands
ci-function:
	$(SIGNOFF) run signoff/kafue_perm.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function
	@tail -3 $(CI_OUT)/function/report.txt 2>/dev/null || true

# The same bench runs in the four-state simulator
bench ci-bench-simulator:
	$(BENCH) build/bench

# Constraints and taps of each level before routing
ci-slice-early: build/slice/5_place.odb
	$(SIGNOFF) run signoff/perm_slice.toml --early build/slice/5_place.def --out $(CI_OUT)/early-slice

ci-top-early: build/top/1_synth.v $(SLICE_ABSTRACT)
	$(SIGNOFF) run signoff/kafue_perm.toml --early build/top/1_synth.v --out $(CI_OUT)/early-top
