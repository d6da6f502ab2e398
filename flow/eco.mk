# ==============================================================================
# eco.mk
# Metal-only ECOs of the routed levels
# ==============================================================================

# ECO names an edit list in eco/, whose level line picks the routed level that
# it changes. The result goes to build/eco/ECO_NAME and never over the
# level's layout.
ECO         ?= trial_ring_top
ECO_EDITS   ?= eco/$(ECO).edits
ECO_LEVEL   ?= $(shell awk '$$1 == "level" { print $$2; exit }' $(ECO_EDITS) 2>/dev/null)
ECO_NAME    ?= $(ECO)
ECO_DIR     := build/eco/$(ECO_NAME)
ECO_PYTHON  ?= python3
ECO_THREADS := 4
ECO_SPARES  ?= spare_*

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

ECO_START_top      ?= $(TOP_BUILD)
ECO_START_slice    ?= build/slice
ECO_DESIGN_top     := kafue_perm
ECO_DESIGN_slice   := perm_slice
ECO_SETTINGS_top   := flow/top/settings.tcl
ECO_SETTINGS_slice := flow/slice/settings.tcl
ECO_SDC_top         = $(TOP_SDC)
ECO_SDC_slice       = $(SLICE_SDC)
ECO_LEFS_top        = $(TOP_LEFS)
ECO_LEFS_slice      = $(SLICE_LEFS)

# Each level's GDS rule, run on the ECO's folder, where the DEF is already
# made. A top ECO takes the slice's GDS as it stands and rebuilds no slice.
ECO_GDS_top   = TOP_BUILD=$(ECO_DIR) -o $(SLICE_GDS)
ECO_GDS_slice = SLICE_BUILD=$(ECO_DIR)

ECO_START = $(ECO_START_$(ECO_LEVEL))
ECO_STAGE = flow/common/metal_eco.py flow/common/metal_eco.tcl

# Arguments of every use of the stage. Argument: the edit list.
eco_inputs = --level $(ECO_LEVEL) --design $(ECO_DESIGN_$(ECO_LEVEL)) --edits $(1) \
             --start-def $(ECO_START)/final.def $(addprefix --lef ,$(ECO_LEFS_$(ECO_LEVEL))) --spares '$(ECO_SPARES)'

# ------------------------------------------------------------------------------
# Stage
# ------------------------------------------------------------------------------

$(ECO_DIR)/final.def: $(ECO_EDITS) $(ECO_START)/final.def $(ECO_START)/final.odb $(ECO_STAGE) $(ECO_SETTINGS_$(ECO_LEVEL))
	@test -n "$(ECO_LEVEL)" || { echo "eco: $(ECO_EDITS) has no level line"; exit 1; }
	$(ECO_PYTHON) flow/common/metal_eco.py run $(call eco_inputs,$(ECO_EDITS)) \
	    --start-db $(ECO_START)/final.odb --settings $(ECO_SETTINGS_$(ECO_LEVEL)) \
	    --tcl flow/common/metal_eco.tcl --router '$(PNR)' --out $(ECO_DIR)

$(ECO_DIR)/final.odb $(ECO_DIR)/final.v: $(ECO_DIR)/final.def

# The level's own rule makes the GDS in a make of its own. That make names
# the same file, so this rule stands aside there, or it would call itself.
ifndef ECO_GDS_STEP
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def
	rm -f $@
	$(MAKE) --no-print-directory $(ECO_GDS_$(ECO_LEVEL)) ECO_GDS_STEP=1 -o $(ECO_DIR)/final.def $@
endif

$(ECO_DIR)/final.def $(ECO_DIR)/final.gds: PNR_THREADS = $(ECO_THREADS)

# ------------------------------------------------------------------------------
# Timing of the rewired loads
# ------------------------------------------------------------------------------

# The worst setup and hold path through each rewired load, on the start and on
# the result, at SS and FF
ECO_TIMING := $(foreach layout,start final,$(foreach corner,SS FF,$(ECO_DIR)/reports/timing_$(layout)_$(corner).txt))

# A top ECO on a changed slice times its start with the slice views that
# the start was built with (ECO_START_VIEWS) and its result with the changed
# ones.
ECO_START_VIEWS ?= $(SLICE_ABSTRACT_DIR)

define eco_timing
	ECO_STEP=timing ECO_SETTINGS=$(ECO_SETTINGS_$(ECO_LEVEL)) ECO_EDITS_TCL=$(ECO_DIR)/work/edits.tcl \
	ECO_DB=$(1) ECO_CORNER=$(2) ECO_SDC=$(ECO_SDC_$(ECO_LEVEL)) ECO_TIMING_OUT=$(3) SLICE_VIEWS=$(4) \
	ECO_UNTOUCHED=$(ECO_DIR)/reports/untouched_nets.txt \
	    $(PNR) flow/common/metal_eco.tcl > $(ECO_DIR)/logs/$(notdir $(basename $(3))).log 2>&1
endef

$(ECO_DIR)/reports/timing_start_%.txt: $(ECO_DIR)/final.def
	$(call eco_timing,$(ECO_START)/final.odb,$*,$@,$(ECO_START_VIEWS))

$(ECO_DIR)/reports/timing_final_%.txt: $(ECO_DIR)/final.def
	$(call eco_timing,$(ECO_DIR)/final.odb,$*,$@,$(SLICE_ABSTRACT_DIR))

$(ECO_TIMING): PNR_THREADS = $(ECO_THREADS)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The checks that a change in metal alone can break. The trial needs no RTL
# change, so equivalence is proved against the release's own netlist.
ECO_SIGNOFF ?= signoff/kafue_perm_eco.toml
ECO_CHECKS  ?= frozen,equiv,structure,slack,electrical,routing,antenna,drc,lvs

# ------------------------------------------------------------------------------
# Refusals
# ------------------------------------------------------------------------------

# The bad list holds one edit of each refused kind, and every one must be
# named. A result with one filler shifted by a site must fail the check that
# follows the route.
ECO_BAD     ?= eco/bad_$(ECO_LEVEL).edits
ECO_BAD_DIR := $(ECO_DIR)/bad

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: eco eco-gds eco-timing eco-signoff eco-bad-input

eco:     $(ECO_DIR)/final.def
eco-gds: $(ECO_DIR)/final.gds

eco-timing: $(ECO_TIMING)
	@tail -n +1 $(ECO_TIMING)

eco-signoff: $(ECO_DIR)/final.gds
	$(SIGNOFF) run $(ECO_SIGNOFF) -D eco=$(ECO_NAME) -D start=$(ECO_START)/final.def -j $(ECO_THREADS) \
	    --only $(ECO_CHECKS) --out $(ECO_DIR)/signoff

eco-bad-input: $(ECO_DIR)/final.def
	@mkdir -p $(ECO_BAD_DIR)
	! $(ECO_PYTHON) flow/common/metal_eco.py check $(call eco_inputs,$(ECO_BAD)) > $(ECO_BAD_DIR)/refused.log 2>&1
	@cat $(ECO_BAD_DIR)/refused.log
	@edits=$$(grep -cvE '^[[:space:]]*(#|$$|level[[:space:]])' $(ECO_BAD)); \
	refused=$$(grep -c '^metal_eco: refused: ' $(ECO_BAD_DIR)/refused.log); \
	test "$$edits" -eq "$$refused" || { echo "eco-bad-input: $$refused of $$edits bad edits refused"; exit 1; }
	@for reason in 'adds a cell' 'removes a cell' 'moves a cell' 'resizes a cell' 'is not a spare' \
	    'no cell ' 'has no signal pin' 'no net ' 'not on net'; do \
	    grep -q "refused: .*$$reason" $(ECO_BAD_DIR)/refused.log || { echo "eco-bad-input: nothing refused as '$$reason'"; exit 1; }; \
	done
	awk '!done && $$1 == "-" && $$3 ~ /^FILLER/ && $$9 == "(" { $$10 += 54; done = 1 } { print }' \
	    $(ECO_DIR)/final.def > $(ECO_BAD_DIR)/shifted.def
	! cmp -s $(ECO_DIR)/final.def $(ECO_BAD_DIR)/shifted.def
	! $(ECO_PYTHON) flow/common/metal_eco.py verify $(call eco_inputs,$(ECO_EDITS)) --result $(ECO_BAD_DIR)/shifted.def \
	    --reports $(ECO_DIR)/reports --report $(ECO_BAD_DIR)/shifted_check.txt > $(ECO_BAD_DIR)/shifted.log 2>&1
	grep -q 'cells moved, resized or turned' $(ECO_BAD_DIR)/shifted.log
	$(ECO_PYTHON) flow/common/metal_eco.py verify $(call eco_inputs,$(ECO_EDITS)) --result $(ECO_DIR)/final.def \
	    --reports $(ECO_DIR)/reports --report $(ECO_BAD_DIR)/control_check.txt > $(ECO_BAD_DIR)/control.log 2>&1
	@cat $(ECO_BAD_DIR)/shifted.log
	@echo "eco-bad-input: every bad edit refused, the shifted filler failed and the result passed"

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# A functional ECO changes the RTL and the bench only in a copy, made from the
# committed sources and the ECO's patches (ECO_PATCHES, in order). The design
# descriptions of the copy point into it, so that synthesis, the bench and
# sign-off read the patched files. No functional ECO is open, and the copy
# fails without a patch.
ECO_SOURCE       := build/eco/source
ECO_PATCHES      ?=
ECO_SOURCE_FILES := $(shell find rtl tb tests/cases model designs -type f 2>/dev/null) design.json

$(ECO_SOURCE)/design.json: $(ECO_PATCHES) $(ECO_SOURCE_FILES) flow/common/eco_source.py
	python3 flow/common/eco_source.py --out $(ECO_SOURCE) $(addprefix --patch ,$(ECO_PATCHES))

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/design.json

# ------------------------------------------------------------------------------
# Trial of the ring byte change on the base
# ------------------------------------------------------------------------------

# The base's RTL holds the ring byte at 0 already, so the same edits gate each
# byte bit a second time with the same valid and leave the function as it is.
# Both lists are written from the base layouts, each ECO runs on its own
# level's layout (the top's around the base slice), and neither is released.
# The spare reach check then counts the trial's spares as used, which gives
# the reach after the change to set beside the one that the check computes.
TRIAL_RING       := build/eco/trial_ring
TRIAL_RING_EDITS := eco/trial_ring_slice.edits eco/trial_ring_top.edits
RING_LEFS         = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: trial-ring-edits trial-ring-eco

trial-ring-edits: build/slice/final.def build/top/final.def
	python3 flow/common/ring_edits.py --trial --level slice --def build/slice/final.def \
	    $(addprefix --lef ,$(RING_LEFS)) --out eco/trial_ring_slice.edits
	python3 flow/common/ring_edits.py --trial --level top --def build/top/final.def \
	    $(addprefix --lef ,$(RING_LEFS) $(SLICE_LEF)) --out eco/trial_ring_top.edits

trial-ring-eco: build/slice/final.odb build/slice/final.def build/top/final.odb build/top/final.def
	$(MAKE) --no-print-directory ECO=trial_ring_slice eco eco-timing
	$(MAKE) --no-print-directory ECO=trial_ring_top eco eco-timing
	$(MAKE) --no-print-directory check-spare-reach SPARES_OUT=$(TRIAL_RING)/reach \
	    SPARE_slice_DEF=build/eco/trial_ring_slice/final.def SPARE_top_DEF=build/eco/trial_ring_top/final.def \
	    SPARE_slice_USED=eco/trial_ring_slice.edits SPARE_top_USED=eco/trial_ring_top.edits
