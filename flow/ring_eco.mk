# ==============================================================================
# ring_eco.mk
# Release 1.3: ring byte ECO of both levels and its sign-off
# ==============================================================================

# The slice's ECO runs on the release slice, its views are written again from
# the result, and the top's ECO runs on the release top around the changed
# slice. Every step names the release layouts as made (-o), so that no step
# here rebuilds them: with the changed views on its command line a top stage
# would otherwise see new inputs and start again.
RING_SLICE   := build/eco/ring_slice
RING_TOP     := build/eco/ring_top
RING_VIEWS   := $(RING_SLICE)/abstract
RING_SYNTH   := build/eco/synth
RING_CHECKS  := build/checks/ring
RING_EDITS   := eco/ring_slice.edits eco/ring_top.edits

RING_RELEASE := $(foreach file,final.odb final.def final.v,-o build/slice/$(file) -o build/top/$(file))
RING_MADE    := $(foreach file,final.odb final.def final.v,-o $(RING_SLICE)/$(file) -o $(RING_TOP)/$(file))
RING_AROUND  := SLICE_ABSTRACT_DIR=$(RING_VIEWS) SLICE_GDS=$(RING_SLICE)/final.gds

ring_make = $(MAKE) --no-print-directory $(RING_RELEASE)

.PHONY: release-layouts ring-edits ring-eco ring-eco-slice ring-eco-top ring-synth ring-layout-timing \
        signoff-slice-ring signoff-top-ring ring-checks ring-spare-trials

# ------------------------------------------------------------------------------
# Release layouts
# ------------------------------------------------------------------------------

# Both levels built as for release 1.2, the slice in a make of its own first,
# since the top reads the slice's views when its makefile is read. The
# layouts must then be release 1.2's, bit for bit.
RELEASE_SUMS := eco/release_1.2.sha256

release-layouts:
	$(MAKE) --no-print-directory build/slice/final.gds $(SLICE_ABSTRACT)
	$(MAKE) --no-print-directory $(T)/final.gds
	sha256sum --check $(RELEASE_SUMS)

# ------------------------------------------------------------------------------
# Edit lists
# ------------------------------------------------------------------------------

# Written from the release layouts, naming registers, pins and spares only
RING_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

ring-edits: build/slice/final.def build/top/final.def
	python3 flow/common/ring_edits.py --level slice --def build/slice/final.def \
	    $(addprefix --lef ,$(RING_LEFS)) --out eco/ring_slice.edits
	python3 flow/common/ring_edits.py --level top --def build/top/final.def \
	    $(addprefix --lef ,$(RING_LEFS) build/slice/abstract/perm_slice.lef) --out eco/ring_top.edits

# ------------------------------------------------------------------------------
# Patched sources and reference netlists
# ------------------------------------------------------------------------------

RING_SLICE_RTL = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(SLICE_RTL))
RING_TOP_RTL   = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(TOP_RTL))

# The top reads the changed slice's slow view, as it read the release's.
ring-synth: $(ECO_SOURCE)/design.json
	$(ring_make) SLICE_BUILD=$(RING_SYNTH)/slice SLICE_RTL_USED="$(RING_SLICE_RTL)" slice-synth
	$(ring_make) TOP_BUILD=$(RING_SYNTH)/top TOP_RTL="$(RING_TOP_RTL)" $(RING_AROUND) top-synth

# ------------------------------------------------------------------------------
# ECOs
# ------------------------------------------------------------------------------

# The changed slice's LEF must equal the release's, since its pins and
# blockages are unchanged.
ring-eco-slice: build/slice/final.odb build/slice/final.def
	$(ring_make) ECO=ring_slice eco eco-gds eco-timing
	$(ring_make) SLICE_BUILD=$(RING_SLICE) $(RING_MADE) slice-abstract
	cmp build/slice/abstract/perm_slice.lef $(RING_VIEWS)/perm_slice.lef

ring-eco-top: ring-eco-slice build/top/final.odb build/top/final.def
	$(ring_make) ECO=ring_top $(RING_AROUND) ECO_START_VIEWS=build/slice/abstract eco eco-gds eco-timing

ring-eco: ring-eco-top

# Each changed level timed by the flow's own sessions, whose parasitics the
# clock slew check reads
ring-layout-timing: ring-eco
	$(ring_make) SLICE_BUILD=$(RING_SLICE) TOP_BUILD=$(RING_TOP) $(RING_AROUND) $(RING_MADE) layout-timing

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# SIGNOFF_RECORD=--record renews each run's figures in runs/signoff.csv.
SIGNOFF_RECORD ?=

signoff-slice-ring: ring-eco ring-synth
	$(SIGNOFF) run signoff/perm_slice_ring.toml -j 8 $(SIGNOFF_RECORD)

signoff-top-ring: ring-eco ring-synth
	$(SIGNOFF) run signoff/kafue_perm_ring.toml -j 8 $(SIGNOFF_RECORD)

# ------------------------------------------------------------------------------
# Own checks on the changed levels
# ------------------------------------------------------------------------------

RING_SIGNOFF = TOP_SIGNOFF=build/signoff/kafue_perm-ring SLICE_SIGNOFF=build/signoff/perm_slice-ring \
               CHECK_SLICE_LEF=$(RING_VIEWS)/perm_slice.lef

RING_CHECK_STEPS := scan-shift four-state slvt clock-slew flat-timing partition-budgets clock-tracking \
                    summed-ir views spare-reach

ring-checks:
	@passed=0; failed=0; \
	for step in $(RING_CHECK_STEPS); do \
	    mkdir -p $(RING_CHECKS); \
	    if $(MAKE) --no-print-directory ring-check-$$step > $(RING_CHECKS)/$$step.log 2>&1; then \
	        passed=$$((passed + 1)); echo "ring-check-$$step: pass"; \
	    else \
	        failed=$$((failed + 1)); echo "ring-check-$$step: FAIL"; tail -5 $(RING_CHECKS)/$$step.log; \
	    fi; \
	done; \
	echo "ring-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: $(addprefix ring-check-,$(RING_CHECK_STEPS))

ring-check-scan-shift:
	$(ring_make) check-scan-shift SCAN_TOP_NETLIST=$(RING_TOP)/final.v SCAN_SLICE_NETLIST=$(RING_SLICE)/final.v \
	    SCAN_OUT=$(RING_CHECKS)/scan_shift

ring-check-four-state: $(ECO_SOURCE)/design.json
	$(ring_make) check-four-state FOUR_STATE_RTL="$(RING_TOP_RTL)" FOUR_STATE_TB=$(ECO_SOURCE)/tb/four_state_tb.sv \
	    FOUR_STATE_OUT=$(RING_CHECKS)/four_state

ring-check-slvt:
	$(ring_make) check-slvt SLVT_LAYOUTS="$(RING_SLICE)/final.v $(RING_TOP)/final.v" CHECKS_OUT=$(RING_CHECKS)

ring-check-clock-slew:
	$(ring_make) check-clock-slew CLOCK_SLEW_OUT=$(RING_CHECKS)/clock_slew \
	    CLOCK_SLEW_perm_slice_DEF=$(RING_SLICE)/final.def CLOCK_SLEW_perm_slice_PARASITICS=$(RING_SLICE)/final_MODE_CORNER.spef \
	    CLOCK_SLEW_kafue_perm_DEF=$(RING_TOP)/final.def CLOCK_SLEW_kafue_perm_PARASITICS=$(RING_TOP)/final_MODE_CORNER.spef \
	    CLOCK_SLEW_kafue_perm_LEFS=$(RING_VIEWS)/perm_slice.lef CLOCK_SLEW_kafue_perm_LIBS=$(RING_VIEWS)/perm_slice_CORNER.lib

ring-check-flat-timing:
	$(ring_make) check-flat-timing $(RING_SIGNOFF) FLAT_OUT=$(RING_CHECKS)/flat

ring-check-partition-budgets:
	$(ring_make) check-partition-budgets $(RING_SIGNOFF) BUDGETS_OUT=$(RING_CHECKS)/partition-budgets

ring-check-clock-tracking:
	$(ring_make) check-clock-tracking $(RING_SIGNOFF) TRACKING_OUT=$(RING_CHECKS)/clock-tracking

ring-check-summed-ir:
	$(ring_make) check-summed-ir $(RING_SIGNOFF) IR_OUT=$(RING_CHECKS)/ir

ring-check-views:
	$(ring_make) check-views SLICE_BUILD=$(RING_SLICE) TOP_BUILD=$(RING_TOP) $(RING_AROUND) $(RING_MADE) \
	    VIEW_LIBS_DIR=$(RING_VIEWS) VIEW_CHECK_OUT=$(RING_CHECKS)/views

ring-check-spare-reach:
	$(ring_make) check-spare-reach SPARES_OUT=$(RING_CHECKS)/spares SPARE_slice_DEF=$(RING_SLICE)/final.def \
	    SPARE_top_DEF=$(RING_TOP)/final.def SPARE_top_LEFS=$(RING_VIEWS)/perm_slice.lef \
	    SPARE_slice_USED=eco/ring_slice.edits SPARE_top_USED=eco/ring_top.edits

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

# The hand-off of the changed levels: every view is made from the ECO's
# layouts and sign-off runs, and the spare lists mark the spares that the
# ECO used.
RING_IR_MAPS := build/ir-work/maps-ring

RING_HANDOFF = SLICE_BUILD=$(RING_SLICE) TOP_BUILD=$(RING_TOP) $(RING_AROUND) $(RING_MADE) $(RING_SIGNOFF) \
               HANDOFF_SLICE_NETLIST=$(RING_SLICE)/final.v HANDOFF_SLICE_PARASITICS=$(RING_SLICE)/final_func_CORNER.spef \
               FIGURES_CHAINS=build/top/reports/4_chains.txt FIGURES_TOP_SWAP=build/top/reports/4_scan_swap.txt \
               FIGURES_BUMPS=build/top/reports/3_bumps.txt \
               SPARE_slice_DEF=$(RING_SLICE)/final.def SPARE_top_DEF=$(RING_TOP)/final.def \
               SPARE_top_LEFS=$(RING_VIEWS)/perm_slice.lef SPARE_slice_USED=eco/ring_slice.edits \
               SPARE_top_USED=eco/ring_top.edits SPARE_ECO_NAME=ring_byte \
               HANDOFF_WORK=build/handoff-work-ring IR_MAPS_DIR=$(RING_IR_MAPS) IR_RUN=$(HANDOFF_RUN)

.PHONY: handoff
handoff: ring-layout-timing
	@test -f build/signoff/perm_slice-ring/ir/VDD.voltage.csv || $(MAKE) --no-print-directory signoff-slice-ring
	@test -f build/signoff/kafue_perm-ring/ir/VDD.voltage.csv || $(MAKE) --no-print-directory signoff-top-ring
	$(ring_make) $(RING_HANDOFF) ir-maps IR_MAPS=$(RING_IR_MAPS)
	$(ring_make) $(RING_HANDOFF) handoff-folder

# ------------------------------------------------------------------------------
# Trials of the spare choice
# ------------------------------------------------------------------------------

# The release's edit lists take every AND2 and NAND2 of the cluster nearest
# each ring node, so the spare reach after the ECO fails for those kinds.
# Each trial strategy of ring_edits.py writes lists of its own, which are
# applied to the release layouts like the release's (the top's around the
# changed slice of the release's own ECO) and judged by the spare reach
# check. The release's lists are made again beside them as "nearest". The
# check's verdict of a trial is recorded, not required; a failing stage or a
# missing report stops the target.
RING_TRIALS           := build/eco/trials
RING_TRIAL_STRATEGIES := nearest and-or spread
RING_TRIAL_MAKE        = $(ring_make) $(RING_MADE)

ring-spare-trials: ring-eco
	mkdir -p $(RING_TRIALS)/logs
	set -e; for strategy in $(RING_TRIAL_STRATEGIES); do \
	    python3 flow/common/ring_edits.py --level slice --def build/slice/final.def --strategy $$strategy \
	        $(addprefix --lef ,$(RING_LEFS)) --out $(RING_TRIALS)/$${strategy}_slice.edits; \
	    python3 flow/common/ring_edits.py --level top --def build/top/final.def --strategy $$strategy \
	        $(addprefix --lef ,$(RING_LEFS) build/slice/abstract/perm_slice.lef) --out $(RING_TRIALS)/$${strategy}_top.edits; \
	    $(RING_TRIAL_MAKE) ECO_EDITS=$(RING_TRIALS)/$${strategy}_slice.edits ECO_NAME=trial_$${strategy}_slice \
	        eco eco-timing > $(RING_TRIALS)/logs/$${strategy}_slice.log 2>&1; \
	    $(RING_TRIAL_MAKE) ECO_EDITS=$(RING_TRIALS)/$${strategy}_top.edits ECO_NAME=trial_$${strategy}_top \
	        $(RING_AROUND) ECO_START_VIEWS=build/slice/abstract eco eco-timing > $(RING_TRIALS)/logs/$${strategy}_top.log 2>&1; \
	    $(ring_make) check-spare-reach SPARES_OUT=$(RING_TRIALS)/reach_$$strategy \
	        SPARE_slice_DEF=build/eco/trial_$${strategy}_slice/final.def SPARE_top_DEF=build/eco/trial_$${strategy}_top/final.def \
	        SPARE_top_LEFS=$(RING_VIEWS)/perm_slice.lef SPARE_slice_USED=$(RING_TRIALS)/$${strategy}_slice.edits \
	        SPARE_top_USED=$(RING_TRIALS)/$${strategy}_top.edits > $(RING_TRIALS)/logs/reach_$$strategy.log 2>&1 || true; \
	done
	python3 flow/common/spare_trials.py --out $(RING_TRIALS)/summary.txt \
	    $(foreach s,$(RING_TRIAL_STRATEGIES),$(foreach l,slice top,\
	        --trial $(s) $(RING_TRIALS)/$(s)_$(l).edits build/eco/trial_$(s)_$(l) $(RING_TRIALS)/reach_$(s)/$(l)_reach.txt))
	cmp $(RING_TRIALS)/nearest_slice.edits eco/ring_slice.edits
	cmp $(RING_TRIALS)/nearest_top.edits eco/ring_top.edits

# ------------------------------------------------------------------------------
# Trial of the change on the release 2.0 base
# ------------------------------------------------------------------------------

# The base's RTL holds the ring byte at 0 already, so the same edits gate each
# byte bit a second time with the same valid and leave the function as it is.
# Both lists are written from the base layouts, each ECO runs on its own
# level's layout (the top's around the base slice), and neither is released.
# The spare reach check then counts the trial's spares as used, which gives
# the reach after the change to set beside the one that the check computes.
TRIAL_RING       := build/eco/trial_ring
TRIAL_RING_EDITS := eco/trial_ring_slice.edits eco/trial_ring_top.edits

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
