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
