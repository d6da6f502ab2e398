# ==============================================================================
# spares.mk
# Spare cells: reach check, pictures and list
# ==============================================================================

SPARES_OUT   ?= build/spares
SPARE_LEVELS ?= slice top
SPARE_REACH  := checks/spare_reach.py

SPARE_TECH_LEF  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SPARE_CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

# Reach limits in um. LIMIT bounds the reach of every kind from every
# register, RING_LIMIT the farthest of the ring node's eight AND functions.
# They follow from the cluster grids (Kafue-PERM specification, section 14).
SPARE_slice_DEF        ?= build/slice/final.def
SPARE_slice_LIMIT      ?= 15
SPARE_slice_RING_LIMIT ?= 10
SPARE_slice_LEFS       ?=
SPARE_slice_WIDTH      := 1200

SPARE_top_DEF          ?= build/top/final.def
SPARE_top_LIMIT        ?= 32
SPARE_top_RING_LIMIT   ?= 15
SPARE_top_LEFS         ?= $(SLICE_LEF)
SPARE_top_WIDTH        := 2000

# Port registers whose byte-wide change the check computes: the slice's P1
# registers and the top's P4 registers
SPARE_slice_PORTS ?= ^(table|index|old|mask)_p1\[
SPARE_top_PORTS   ?= ^u_result_stage\.g_group\[[0-9]+\]\.result_p4\[

# Spare share of the placed cells, in percent
SPARE_SHARE := 1 3

# SPARE_<level>_USED names the edit lists of ECOs made on the level, whose
# spares then count as used. SPARE_ECO_NAME marks them in the hand-off list.
SPARE_slice_USED ?=
SPARE_top_USED   ?=
SPARE_ECO_NAME   ?= eco

spare_check = python3 $(SPARE_REACH) check --def $(1) $(addprefix --lef ,$(SPARE_CELL_LEFS)) \
              --limit $(2) --ring-limit $(3) --share $(SPARE_SHARE) $(addprefix --used ,$(4)) \
              $(if $(5),--port-registers '$(5)')

# A level named in SPARE_LEVELS without its variables stops the recipe.
spare_level_known = test -n "$(SPARE_$(1)_DEF)" || { echo "$(2): FAIL: level $(1) has no DEF"; exit 1; };

.PHONY: check-spare-reach check-spare-reach-bad-input spare-pictures spare-list

# ------------------------------------------------------------------------------
# Reach, ring node, counts and tie-offs
# ------------------------------------------------------------------------------

# Every level is checked, and the target fails after the last if any failed.
# On a level without an ECO the check also makes the ring byte change of
# release 1.3 on the spares and judges the reach that is left.
check-spare-reach:
	@mkdir -p $(SPARES_OUT)
	@set -o pipefail; failed=0; \
	$(foreach level,$(SPARE_LEVELS), \
	    $(call spare_level_known,$(level),check-spare-reach) \
	    $(call spare_check,$(SPARE_$(level)_DEF),$(SPARE_$(level)_LIMIT),$(SPARE_$(level)_RING_LIMIT),$(SPARE_$(level)_USED),$(SPARE_$(level)_PORTS)) \
	        | tee $(SPARES_OUT)/$(level)_reach.txt || failed=1; \
	    echo "$(SPARES_OUT)/$(level)_reach.txt"; ) \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# The faulty copies are made from a slice layout with spares. SPARE_BAD_BARE
# can name a layout without spares instead of the stripped copy, such as
# release 1.1's.
SPARE_BAD_OUT  ?= $(SPARES_OUT)/bad-inputs
SPARE_BAD_BASE ?= $(SPARE_slice_DEF)
SPARE_BAD_BARE ?= $(SPARE_BAD_OUT)/no_spares.def
SPARE_BAD_KIND := xor2

# An ECO's edit list read against a layout on which it was not made, whose
# spares are still tied
SPARE_BAD_USED ?= eco/trial_ring_slice.edits

# The byte cluster, the one cluster with an eighth AND2, is taken out, so the
# ring change computed on the rest takes every AND2 and NAND2 of the grid
# clusters nearest the node, as release 1.3's change did.
SPARE_BAD_BYTE = $(shell grep -o -m1 -E 'spare_c[0-9]+_and2_7 ' $(SPARE_BAD_BASE) | sed -E 's/^spare_(c[0-9]+)_.*/\1/')

# Copy of a DEF without the components whose names match a pattern, with the
# COMPONENTS count mended to match
spare_drop = awk -v drop='$(1)' 'FNR == NR { if (/^COMPONENTS /) on = 1; if (/^END COMPONENTS/) on = 0; \
                 if (on && $$1 == "-" && $$2 ~ drop) gone++; next } \
             /^COMPONENTS / { on = 1; $$2 -= gone } /^END COMPONENTS/ { on = 0 } \
             on && $$1 == "-" && $$2 ~ drop { next } { print }' $(2) $(2) > $(3)

# The case's DEF, reach limit, the message that must name its fault, the
# edit lists whose spares count as used, and the port register pattern
# (the slice's by default)
spare_case = total=$$((total + 1)); log=$(SPARE_BAD_OUT)/$(1).txt; \
    if $(call spare_check,$(2),$(3),$(SPARE_slice_RING_LIMIT),$(5),$(or $(6),$(SPARE_slice_PORTS))) > $$log 2>&1; then \
        echo "PASSED ON A BAD INPUT: $(1)"; \
    elif tail -1 $$log | grep -q '^check-spare-reach: FAIL' && grep -q -- '$(4)' $$log; then \
        passed=$$((passed + 1)); echo "fails as it should: $(1)"; grep -m1 -- '$(4)' $$log | sed 's/^ */    /'; \
    else \
        echo "FAILED FOR ANOTHER REASON: $(1) ($$log)"; \
    fi;

check-spare-reach-bad-input:
	@mkdir -p $(SPARE_BAD_OUT)
	@grep -q -E '^ *- spare_c[0-9]+_$(SPARE_BAD_KIND)_' $(SPARE_BAD_BASE) || \
	    { echo "check-spare-reach-bad-input: FAIL: $(SPARE_BAD_BASE) holds no $(SPARE_BAD_KIND) spares to take out"; exit 1; }
	$(call spare_drop,^spare_,$(SPARE_BAD_BASE),$(SPARE_BAD_OUT)/no_spares.def)
	$(call spare_drop,^spare_c[0-9]+_$(SPARE_BAD_KIND)_,$(SPARE_BAD_BASE),$(SPARE_BAD_OUT)/no_$(SPARE_BAD_KIND).def)
	awk '/^COMPONENTS / { stop = NR + int($$2 / 2) } { print } NR == stop { exit }' $(SPARE_BAD_BASE) \
	    > $(SPARE_BAD_OUT)/cut.def
	@test -n "$(SPARE_BAD_BYTE)" || \
	    { echo "check-spare-reach-bad-input: FAIL: $(SPARE_BAD_BASE) holds no byte cluster to take out"; exit 1; }
	$(call spare_drop,^spare_(tie_)?$(SPARE_BAD_BYTE)_,$(SPARE_BAD_BASE),$(SPARE_BAD_OUT)/no_byte_cluster.def)
	$(call spare_drop,^spare_c[0-9]+_n?and2_[1-9],$(SPARE_BAD_BASE),$(SPARE_BAD_OUT)/one_and_each.def)
	@passed=0; total=0; \
	$(call spare_case,no_spares,$(SPARE_BAD_BARE),$(SPARE_slice_LIMIT),holds no spare cells) \
	$(call spare_case,no_$(SPARE_BAD_KIND),$(SPARE_BAD_OUT)/no_$(SPARE_BAD_KIND).def,$(SPARE_slice_LIMIT),no spare of kind $(SPARE_BAD_KIND)) \
	$(call spare_case,cut,$(SPARE_BAD_OUT)/cut.def,$(SPARE_slice_LIMIT),cut short) \
	$(call spare_case,tiny_limit,$(SPARE_BAD_BASE),0.5,over the limit of 0.5 um) \
	$(call spare_case,used_unwired,$(SPARE_BAD_BASE),$(SPARE_slice_LIMIT),is still on a tie net,$(SPARE_BAD_USED)) \
	$(call spare_case,no_byte_cluster,$(SPARE_BAD_OUT)/no_byte_cluster.def,$(SPARE_slice_LIMIT),after the ring change) \
	$(call spare_case,one_and_each,$(SPARE_BAD_OUT)/one_and_each.def,$(SPARE_slice_LIMIT),AND functions can be taken by the rule) \
	$(call spare_case,no_port_registers,$(SPARE_BAD_BASE),$(SPARE_slice_LIMIT),port registers match,,^no_such_register\[) \
	echo "check-spare-reach-bad-input: $$passed of $$total bad inputs failed their check"; \
	test $$passed -eq $$total

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# Highlights need the viewer's window, drawn off screen, and -exit ends it
# on a script error too, where it would otherwise wait.
SPARE_LABEL_SIZE := 12

spare-pictures:
	@mkdir -p $(SPARES_OUT)/logs
	@$(foreach level,$(SPARE_LEVELS), \
	    $(call spare_level_known,$(level),spare-pictures) \
	    PICTURE_LEFS="$(SPARE_TECH_LEF) $(SPARE_CELL_LEFS) $(SPARE_$(level)_LEFS)" PICTURE_DEF=$(SPARE_$(level)_DEF) \
	    PICTURE_FILE=$(abspath $(SPARES_OUT)/$(level)_spares.png) PICTURE_WIDTH=$(SPARE_$(level)_WIDTH) \
	    PICTURE_LABEL_SIZE=$(SPARE_LABEL_SIZE) $(CONGESTION_VIEWER) -exit flow/common/spare_picture.tcl \
	        > $(SPARES_OUT)/logs/$(level)_picture.log 2>&1 \
	    || { echo "spare-pictures: FAIL: $(level) ($(SPARES_OUT)/logs/$(level)_picture.log)"; \
	         grep -m3 -E 'ERROR|Error|error' $(SPARES_OUT)/logs/$(level)_picture.log; exit 1; }; \
	    grep '^spare-picture:' $(SPARES_OUT)/logs/$(level)_picture.log; \
	    echo "$(SPARES_OUT)/$(level)_spares.png"; )

# ------------------------------------------------------------------------------
# Hand-off list
# ------------------------------------------------------------------------------

spare-list:
	@$(foreach level,$(SPARE_LEVELS), \
	    $(call spare_level_known,$(level),spare-list) \
	    python3 $(SPARE_REACH) list --def $(SPARE_$(level)_DEF) --out $(SPARES_OUT)/$(level)_spares.tsv \
	        --target spare-list $(addprefix --used ,$(SPARE_$(level)_USED)) --eco-name $(SPARE_ECO_NAME) || exit 1; )
