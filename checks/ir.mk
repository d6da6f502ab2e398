# ==============================================================================
# ir.mk
# IR hot spots, bump array positions and drop maps
# ==============================================================================

IR_WORK           ?= build/ir-work
IR_RUN            ?= ir-hot-spots
IR_THREADS        := 4
IR_TOP_SETTINGS   ?= flow/top/settings.tcl
IR_SLICE_SETTINGS ?= flow/slice/settings.tcl
IR_TOP_CONFIG     ?= signoff/kafue_perm.toml

# Inputs of the summed drop beside the top's drop and layout: the slice's
# drop folder, DEF, power list and LEF
ir_sum_inputs = --copy-power "$(COPY_POWER_LIST)" --slice-ir $(1) --slice-def $(2) --slice-power $(3) \
                --lef $(CHECK_CELL_LEFS) $(4) --volts $(IR_VOLTS) --scale $(IR_SCALE)
IR_SUM_INPUTS = $(call ir_sum_inputs,$(SLICE_IR),$(SLICE_IR_DEF),$(SLICE_POWER),$(CHECK_SLICE_LEF))
IR_SUM_NAMES  = --input "copy powers" "$(or $(COPY_POWER_LIST),the slice run's power for every copy)" \
                --input "slice drop" $(SLICE_IR) --input "slice layout" $(SLICE_IR_DEF) \
                --input "slice power" $(SLICE_POWER)

.PHONY: ir-hot-spots ir-bump-shift ir-bump-shift-judge ir-grid-trial ir-maps ir-bad-inputs

# ------------------------------------------------------------------------------
# Hot spots
# ------------------------------------------------------------------------------

HOT_SPOTS_OUT ?= $(IR_WORK)/hot-spots

ir-hot-spots:
	@rm -rf $(HOT_SPOTS_OUT) && mkdir -p $(HOT_SPOTS_OUT)
	$(CHECK_PYTHON) checks/hot_spots.py --top-ir $(TOP_IR) --top-def $(TOP_IR_DEF) $(IR_SUM_INPUTS) \
	    --top-power $(TOP_POWER_LIST) --tech-lef $(CHECK_TECH_LEF) --top-settings $(IR_TOP_SETTINGS) \
	    --slice-settings $(IR_SLICE_SETTINGS) --label "run $(IR_RUN), bump array nominal" --pictures \
	    --out $(HOT_SPOTS_OUT) --input "top drop" $(TOP_IR) --input "top layout" $(TOP_IR_DEF) \
	    --input "top power" $(TOP_POWER_LIST) $(IR_SUM_NAMES)

# ------------------------------------------------------------------------------
# Bump array positions
# ------------------------------------------------------------------------------

# Shifts of the array, as x,y fractions of the bump pitch. A shift by minus
# half a pitch is the shift by plus half with the nets swapped, so it is left
# out. Each position is a sign-off drop run of its own, one at a time and
# about seven minutes each.
BUMP_SHIFTS      ?= 0,0 0.25,0 0.5,0 -0.25,0 0,0.25 0,0.5 0,-0.25 0.5,0.5 0.25,-0.25 -0.25,-0.25
BUMP_SHIFT_OUT   ?= $(IR_WORK)/bump-shift
BUMP_SHIFT_DEF   ?= $(TOP_IR_DEF)
BUMP_SHIFT_VIEWS ?= $(patsubst %/,%,$(dir $(CHECK_SLICE_LEF)))
BUMP_SHIFT_COMMIT ?= HEAD
BUMP_SHIFT_SUM    = $(call ir_sum_inputs,$(BUMP_SHIFT_OUT)/slice/ir,$(BUMP_SHIFT_OUT)/slice/final.def,\
                    $(BUMP_SHIFT_OUT)/slice/instances.tsv,$(BUMP_SHIFT_OUT)/views/perm_slice.lef)
BUMP_SHIFT_JUDGE  = $(CHECK_PYTHON) checks/bump_shift.py judge --work $(BUMP_SHIFT_OUT) \
                    --reference $(BUMP_SHIFT_OUT)/reference/report.json

# The runs start in a copy of the committed sources and read copies of the
# top's signed-off layout, the slice's views and the slice's drop, and the
# verdict compares with a copy of the top's sign-off report, because the
# working tree, the layouts and the sign-off folders may change meanwhile. The slice's
# sign-off report goes where sign-off looks for a hardened block's own run,
# or the slice copies would draw no power at all. A position whose own drop is
# over the top's share ends its run in FAIL, which is expected, and only an
# error there stops it. Each run's database and current files are removed,
# about 200 MB a position that nothing reads.
ir-bump-shift:
	@rm -rf $(BUMP_SHIFT_OUT) && mkdir -p $(BUMP_SHIFT_OUT)/layout $(BUMP_SHIFT_OUT)/tree $(BUMP_SHIFT_OUT)/views \
	    $(BUMP_SHIFT_OUT)/slice/ir $(BUMP_SHIFT_OUT)/reference/ir
	@test -f $(BUMP_SHIFT_DEF) || { echo "bump shift: $(BUMP_SHIFT_DEF) is missing"; echo "BUMP SHIFT IR FAIL"; exit 1; }
	git archive $(BUMP_SHIFT_COMMIT) | tar -x -C $(BUMP_SHIFT_OUT)/tree
	git rev-parse --short $(BUMP_SHIFT_COMMIT) > $(BUMP_SHIFT_OUT)/commit.txt
	cp $(BUMP_SHIFT_DEF) $(BUMP_SHIFT_OUT)/layout/kafue_perm.def
	cp $(TOP_SIGNOFF)/report.json $(BUMP_SHIFT_OUT)/reference/
	cp $(TOP_SIGNOFF)/ir/VDD.log $(TOP_SIGNOFF)/ir/VSS.log $(BUMP_SHIFT_OUT)/reference/ir/
	cp $(BUMP_SHIFT_VIEWS)/perm_slice.lef $(BUMP_SHIFT_VIEWS)/perm_slice_*.lib $(BUMP_SHIFT_OUT)/views/
	cp $(SLICE_IR)/VDD.voltage.csv $(SLICE_IR)/VSS.voltage.csv $(BUMP_SHIFT_OUT)/slice/ir/
	cp $(SLICE_IR_DEF) $(BUMP_SHIFT_OUT)/slice/final.def
	cp $(SLICE_POWER) $(BUMP_SHIFT_OUT)/slice/instances.tsv
	mkdir -p $(BUMP_SHIFT_OUT)/tree/build/signoff/$(notdir $(SLICE_SIGNOFF))
	cp $(SLICE_SIGNOFF)/report.json $(BUMP_SHIFT_OUT)/tree/build/signoff/$(notdir $(SLICE_SIGNOFF))/
	$(CHECK_PYTHON) checks/bump_shift.py positions --settings $(IR_TOP_SETTINGS) \
	    --config $(BUMP_SHIFT_OUT)/tree/$(IR_TOP_CONFIG) --layout $(abspath $(BUMP_SHIFT_OUT)/layout/kafue_perm.def) \
	    --shifts "$(BUMP_SHIFTS)" --tree $(BUMP_SHIFT_OUT)/tree --out $(BUMP_SHIFT_OUT)
	@status=0; \
	for position in $$(tail -n +2 $(BUMP_SHIFT_OUT)/positions.tsv | cut -f1); do \
	    folder=$(abspath $(BUMP_SHIFT_OUT))/$$position; start=$$(date +%s); \
	    ( cd $(BUMP_SHIFT_OUT)/tree && $(SIGNOFF) run $$folder/kafue_perm.toml --only ir --out $$folder/signoff \
	        -D slice_views=$(abspath $(BUMP_SHIFT_OUT)/views) -j $(IR_THREADS) ) > $$folder/signoff.log 2>&1; \
	    if [ $$? -gt 1 ]; then echo "$$position: the sign-off run ended in error ($$folder/signoff.log)"; status=1; fi; \
	    rm -f $$folder/signoff/layout/final.odb $$folder/signoff/ir/*.current.csv; \
	    $(CHECK_PYTHON) checks/summed_ir.py sum --top-ir $$folder/signoff/ir \
	        --top-def $(BUMP_SHIFT_OUT)/layout/kafue_perm.def $(BUMP_SHIFT_SUM) \
	        --label "run $(IR_RUN), bump array $$position" \
	        --report $$folder/report.txt --summary $$folder/summary.json > /dev/null 2> $$folder/sum.log; \
	    test -f $$folder/summary.json || { cat $$folder/sum.log; status=1; }; \
	    echo "$$position: $$(tail -1 $$folder/signoff.log | cut -c1-48), $$(tail -1 $$folder/report.txt 2>/dev/null)," \
	         "$$(( $$(date +%s) - start )) s"; \
	done; \
	$(BUMP_SHIFT_JUDGE) || status=1; \
	exit $$status

# The verdict alone, on positions that have already run
ir-bump-shift-judge:
	$(BUMP_SHIFT_JUDGE)

# ------------------------------------------------------------------------------
# Grid trial
# ------------------------------------------------------------------------------

# The worst positions solved again on the signed-off layout with wider M8
# and M9 straps, which carry no signal. M8 may be at most 2.0 um wide, and
# a 3.0 um M9 strap keeps the 1.0 um wide-metal spacing on the 8 um pitch
# of both nets.
GRID_TRIAL_WIDTHS ?= M8=2.0 M9=3.0
GRID_TRIAL_SHIFTS ?= 0,0 0.25,-0.25 -0.25,-0.25
GRID_TRIAL_OUT    ?= $(IR_WORK)/grid-trial

ir-grid-trial:
	@rm -rf $(GRID_TRIAL_OUT) && mkdir -p $(GRID_TRIAL_OUT)
	$(CHECK_PYTHON) checks/grid_trial.py --layout $(BUMP_SHIFT_DEF) --widths "$(GRID_TRIAL_WIDTHS)" \
	    --out $(GRID_TRIAL_OUT)/layout/kafue_perm.def
	$(IR_SUBMAKE) --no-print-directory ir-bump-shift BUMP_SHIFT_DEF=$(GRID_TRIAL_OUT)/layout/kafue_perm.def \
	    BUMP_SHIFT_OUT=$(GRID_TRIAL_OUT)/positions BUMP_SHIFTS="$(GRID_TRIAL_SHIFTS)"

# ------------------------------------------------------------------------------
# Drop maps for the hand-off
# ------------------------------------------------------------------------------

# The nominal position takes the top's own sign-off drop; another position
# takes its run of ir-bump-shift.
IR_MAPS          ?= $(IR_WORK)/maps
IR_MAPS_POSITION ?= nominal
IR_MAPS_TOP_IR   ?= $(if $(filter nominal,$(IR_MAPS_POSITION)),$(TOP_IR),$(BUMP_SHIFT_OUT)/$(IR_MAPS_POSITION)/signoff/ir)
IR_MAPS_TOP_DEF  ?= $(if $(filter nominal,$(IR_MAPS_POSITION)),$(TOP_IR_DEF),$(BUMP_SHIFT_OUT)/layout/kafue_perm.def)

ir-maps:
	@rm -rf $(IR_MAPS) && mkdir -p $(IR_MAPS)
	$(CHECK_PYTHON) checks/summed_ir.py sum --top-ir $(IR_MAPS_TOP_IR) --top-def $(IR_MAPS_TOP_DEF) $(IR_SUM_INPUTS) \
	    --label "run $(IR_RUN), bump array $(IR_MAPS_POSITION)" --pictures $(IR_MAPS) \
	    --table $(IR_MAPS)/ir_summed.tsv --report $(IR_MAPS)/report.txt --summary $(IR_MAPS)/summary.json \
	    --input "top drop" $(IR_MAPS_TOP_IR) --input "top layout" $(IR_MAPS_TOP_DEF) $(IR_SUM_NAMES)

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# Each case must fail in its check, not in make. The judge cases copy the
# positions of a finished ir-bump-shift. A caller that names the makefiles
# with -f gives IR_SUBMAKE the same -f options.
IR_BAD     := $(IR_WORK)/bad-inputs
IR_SUBMAKE ?= $(MAKE)

IR_BAD_CASES = \
    "ir-hot-spots SLICE_POWER=$(IR_BAD)/slice_power.tsv HOT_SPOTS_OUT=$(IR_BAD)/hot_power" \
    "ir-hot-spots SLICE_IR_DEF=$(IR_BAD)/missing.def HOT_SPOTS_OUT=$(IR_BAD)/hot_missing" \
    "ir-bump-shift IR_TOP_SETTINGS=$(IR_BAD)/settings.tcl BUMP_SHIFT_OUT=$(IR_BAD)/shift_settings" \
    "ir-bump-shift BUMP_SHIFT_DEF=$(IR_BAD)/cut.def BUMP_SHIFT_OUT=$(IR_BAD)/shift_cut" \
    "ir-bump-shift-judge BUMP_SHIFT_OUT=$(IR_BAD)/judge_missing" \
    "ir-bump-shift-judge BUMP_SHIFT_OUT=$(IR_BAD)/judge_over" \
    "ir-bump-shift-judge BUMP_SHIFT_OUT=$(IR_BAD)/judge_power" \
    "ir-grid-trial GRID_TRIAL_WIDTHS=M10=2.0 GRID_TRIAL_OUT=$(IR_BAD)/trial_layer" \
    "ir-maps IR_MAPS_TOP_IR=$(IR_BAD)/top_ir IR_MAPS=$(IR_BAD)/maps_line" \
    "ir-maps SLICE_IR=$(IR_BAD)/missing IR_MAPS=$(IR_BAD)/maps_missing" \
    "check-summed-ir TOP_IR=$(IR_BAD)/top_ir IR_OUT=$(IR_BAD)/summed_line"

ir-bad-inputs:
	$(CHECK_PYTHON) checks/ir_bad_inputs.py --out $(IR_BAD) --slice-power $(SLICE_POWER) \
	    --top-settings $(IR_TOP_SETTINGS) --top-def $(TOP_IR_DEF) --top-ir $(TOP_IR) --positions $(BUMP_SHIFT_OUT)
	@passed=0; index=0; \
	for case in $(IR_BAD_CASES); do \
	    index=$$((index + 1)); \
	    if eval $(IR_SUBMAKE) --no-print-directory $$case > $(IR_BAD)/case_$$index.log 2>&1; then \
	        echo "PASSED ON A BAD INPUT: $$case"; \
	    elif ! grep -q -E 'IR FAIL|SPOTS FAIL' $(IR_BAD)/case_$$index.log; then \
	        echo "FAILED FOR ANOTHER REASON: $$case ($(IR_BAD)/case_$$index.log)"; \
	    else \
	        passed=$$((passed + 1)); \
	        echo "fails as it should: $$case"; \
	        grep -E '(summed IR|bump shift|hot spots|grid trial): | over [0-9.]+% |the solver drew' $(IR_BAD)/case_$$index.log | tail -1 | sed 's/^ */    /'; \
	    fi; \
	done; \
	echo "ir-bad-inputs: $$passed of $$index bad inputs failed their check"; \
	test $$passed -eq $$index
