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

.PHONY: ir-hot-spots ir-bump-shift ir-bump-shift-judge ir-grid-trial ir-maps ir-bad-inputs \
        check-block-ir block-ir-judge block-ir-compare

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

# Shifts of the array, as x,y fractions of the bump pitch: every quarter of a
# pitch in x and y, and eighths around the worst quarter positions of each
# rail. A shift by minus half a pitch is the shift by plus half with the nets
# swapped, so it is left out. Each position takes about 20 s.
BUMP_SHIFTS      ?= 0,0 0.25,0 0.5,0 -0.25,0 0,0.25 0,0.5 0,-0.25 0.5,0.5 0.25,-0.25 -0.25,-0.25 \
                    0.25,0.25 -0.25,0.25 0.5,0.25 0.5,-0.25 0.25,0.5 -0.25,0.5 \
                    0.125,-0.25 0.375,-0.25 0.25,-0.125 0.25,-0.375 \
                    -0.125,-0.25 -0.375,-0.25 -0.25,-0.125 -0.25,-0.375
BUMP_SHIFT_OUT   ?= $(IR_WORK)/bump-shift
BUMP_SHIFT_DEF   ?= $(TOP_IR_DEF)
BUMP_SHIFT_VIEWS ?= $(patsubst %/,%,$(dir $(CHECK_SLICE_LEF)))
BUMP_SHIFT_COMMIT ?= HEAD
BUMP_SHIFT_SUM    = $(call ir_sum_inputs,$(BUMP_SHIFT_OUT)/slice/ir,$(BUMP_SHIFT_OUT)/slice/final.def,\
                    $(BUMP_SHIFT_OUT)/slice/instances.tsv,$(BUMP_SHIFT_OUT)/views/perm_slice.lef) \
                    --copy-power $(BUMP_SHIFT_OUT)/power/copies.tsv
BUMP_SHIFT_LABEL ?= run $(IR_RUN) at $(VIRUS_POWER_NOTE)
BUMP_SHIFT_JUDGE  = $(CHECK_PYTHON) checks/bump_shift.py judge --own --work $(BUMP_SHIFT_OUT) \
                    --reference $(BUMP_SHIFT_OUT)/reference/analysis.log

# Each position is an own solve of the top at the power of the power-virus
# window, with the feed points of the array moved, summed with the slice's
# own solve at that power. The positions start in a copy of the committed
# sources and read copies of the top's layout, the slice's views, drop and
# power lists, because the working tree and the build folders may change
# meanwhile. The nominal position is compared with the top's own solve at the
# sign-off feed points (TOP_IR).
ir-bump-shift:
	@rm -rf $(BUMP_SHIFT_OUT) && mkdir -p $(BUMP_SHIFT_OUT)/layout $(BUMP_SHIFT_OUT)/tree $(BUMP_SHIFT_OUT)/views \
	    $(BUMP_SHIFT_OUT)/slice/ir $(BUMP_SHIFT_OUT)/reference $(BUMP_SHIFT_OUT)/power
	@test -f $(BUMP_SHIFT_DEF) || { echo "bump shift: $(BUMP_SHIFT_DEF) is missing"; echo "BUMP SHIFT IR FAIL"; exit 1; }
	@test -f $(TOP_IR)/analysis.log || { echo "bump shift: no own solve of the top in $(TOP_IR)"; echo "BUMP SHIFT IR FAIL"; exit 1; }
	git archive $(BUMP_SHIFT_COMMIT) | tar -x -C $(BUMP_SHIFT_OUT)/tree
	git rev-parse --short $(BUMP_SHIFT_COMMIT) > $(BUMP_SHIFT_OUT)/commit.txt
	cp $(BUMP_SHIFT_DEF) $(BUMP_SHIFT_OUT)/layout/kafue_perm.def
	cp $(TOP_IR)/analysis.log $(BUMP_SHIFT_OUT)/reference/
	cp $(BUMP_SHIFT_VIEWS)/perm_slice.lef $(BUMP_SHIFT_VIEWS)/perm_slice_*.lib $(BUMP_SHIFT_OUT)/views/
	cp $(SLICE_IR)/VDD.voltage.csv $(SLICE_IR)/VSS.voltage.csv $(BUMP_SHIFT_OUT)/slice/ir/
	cp $(SLICE_IR_DEF) $(BUMP_SHIFT_OUT)/slice/final.def
	cp $(SLICE_POWER) $(BUMP_SHIFT_OUT)/slice/instances.tsv
	cp $(TOP_POWER_LIST) $(BUMP_SHIFT_OUT)/power/top.tsv
	cp $(COPY_POWER_LIST) $(BUMP_SHIFT_OUT)/power/copies.tsv
	$(CHECK_PYTHON) checks/bump_shift.py positions --settings $(IR_TOP_SETTINGS) \
	    --config $(BUMP_SHIFT_OUT)/tree/$(IR_TOP_CONFIG) --layout $(abspath $(BUMP_SHIFT_OUT)/layout/kafue_perm.def) \
	    --shifts "$(BUMP_SHIFTS)" --tree $(BUMP_SHIFT_OUT)/tree --out $(BUMP_SHIFT_OUT)
	@status=0; \
	for position in $$(tail -n +2 $(BUMP_SHIFT_OUT)/positions.tsv | cut -f1); do \
	    folder=$(abspath $(BUMP_SHIFT_OUT))/$$position; start=$$(date +%s); \
	    $(IR_SUBMAKE) --no-print-directory top-ir-analysis TOP_IR_OWN=$$folder/top-ir \
	        TOP_OWN_CONFIG=$$folder/kafue_perm.toml TOP_IR_DEF=$(BUMP_SHIFT_OUT)/layout/kafue_perm.def \
	        CHECK_SLICE_LEF=$(BUMP_SHIFT_OUT)/views/perm_slice.lef SLICE_POWER=$(BUMP_SHIFT_OUT)/slice/instances.tsv \
	        TOP_POWER_LIST=$(BUMP_SHIFT_OUT)/power/top.tsv COPY_POWER_LIST=$(BUMP_SHIFT_OUT)/power/copies.tsv \
	        > $$folder/solve.log 2>&1 \
	        || { echo "$$position: the solve ended in error ($$folder/solve.log)"; status=1; }; \
	    rm -f $$folder/top-ir/*.current.csv; \
	    $(CHECK_PYTHON) checks/summed_ir.py sum --top-ir $$folder/top-ir \
	        --top-def $(BUMP_SHIFT_OUT)/layout/kafue_perm.def $(BUMP_SHIFT_SUM) \
	        --label "$(BUMP_SHIFT_LABEL), bump array $$position" \
	        --report $$folder/report.txt --summary $$folder/summary.json > /dev/null 2> $$folder/sum.log; \
	    test -f $$folder/summary.json || { cat $$folder/sum.log; status=1; }; \
	    echo "$$position: $$(grep -c 'Percentage drop' $$folder/top-ir/analysis.log 2>/dev/null) rails solved," \
	         "$$(tail -1 $$folder/report.txt 2>/dev/null), $$(( $$(date +%s) - start )) s"; \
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
# Drop of the whole block
# ------------------------------------------------------------------------------

# The top's layout with each slice copy's cells and its grid from M1 to M6 in
# place, solved once a rail from the bump feed points of the top's sign-off
# configuration. Every copy draws the slice run's power, or with
# COPY_POWER_LIST its own. For a trial, BLOCK_IR_WIDEN makes the slice's own
# wires of a layer wider (M6=8 for eight times), and the report says so.
# BLOCK_IR_MAPS names a folder for the maps, the drop table and the report.
BLOCK_IR_OUT         ?= $(IR_WORK)/block
BLOCK_IR_TOP_DEF     ?= $(TOP_IR_DEF)
BLOCK_IR_SLICE_DEF   ?= $(SLICE_IR_DEF)
BLOCK_IR_TOP_POWER   ?= $(TOP_POWER_LIST)
BLOCK_IR_SLICE_POWER ?= $(SLICE_POWER)
BLOCK_IR_CONFIG      ?= $(IR_TOP_CONFIG)
BLOCK_IR_WIDEN       ?=
BLOCK_IR_MAPS        ?=
BLOCK_IR_LABEL       ?= run $(IR_RUN) at $(VIRUS_POWER_NOTE), bump array nominal
BLOCK_IR_RESULTS      = $(or $(BLOCK_IR_MAPS),$(BLOCK_IR_OUT))
BLOCK_IR_NAMES        = --input "top layout" $(BLOCK_IR_TOP_DEF) --input "slice layout" $(BLOCK_IR_SLICE_DEF) \
                        --input "top power" $(BLOCK_IR_TOP_POWER) --input "slice power" $(BLOCK_IR_SLICE_POWER) \
                        --input "copy powers" "$(or $(COPY_POWER_LIST),the slice run's power for every copy)" \
                        --input "feed points" $(BLOCK_IR_CONFIG)

# The flattened layout, its power list, the feed points and one solve a
# rail, in the folder $(1), with the trial widths $(3). With
# $(2) = --top-alone each copy stays one cell, as in the top's own analysis.
define block_solve
@rm -rf $(1) && mkdir -p $(1)
$(CHECK_PYTHON) checks/block_ir.py flatten --top-def $(BLOCK_IR_TOP_DEF) --slice-def $(BLOCK_IR_SLICE_DEF) \
    --lef $(CHECK_CELL_LEFS) $(CHECK_SLICE_LEF) --top-power $(BLOCK_IR_TOP_POWER) \
    --slice-power $(BLOCK_IR_SLICE_POWER) --copy-power "$(COPY_POWER_LIST)" --widen "$(3)" $(2) --out $(1)/layout
$(CHECK_PYTHON) checks/summed_ir.py sources --config $(BLOCK_IR_CONFIG) --volts $(IR_VOLTS) --out $(1) \
    || { echo "BLOCK IR FAIL"; exit 1; }
@start=$$(date +%s); \
BLOCK_IR_OUT=$(1) BLOCK_IR_VOLTS=$(IR_VOLTS) BLOCK_IR_LIBS="$(call asap7_libs,TT)" \
BLOCK_IR_LEFS="$(CHECK_TECH_LEF) $(CHECK_CELL_LEFS) $(CHECK_SLICE_LEF)" \
BLOCK_IR_DEF=$(1)/layout/block.def BLOCK_IR_POWER=$(1)/layout/powers.tsv \
    $(PNR) checks/block_ir.tcl > $(1)/solve.log 2>&1 \
    || { echo "block IR: the solver stopped: $$(grep -m1 -E '^Error|\[ERROR' $(1)/solve.log) ($(1)/solve.log)"; \
         echo "BLOCK IR FAIL"; exit 1; }; \
echo "block IR: $(1) solved in $$(( $$(date +%s) - start )) s"
endef

define block_judge
$(CHECK_PYTHON) checks/block_ir.py judge --work $(BLOCK_IR_OUT) --log $(BLOCK_IR_OUT)/solve.log \
    --top-def $(BLOCK_IR_TOP_DEF) --slice-def $(BLOCK_IR_SLICE_DEF) --lef $(CHECK_CELL_LEFS) $(CHECK_SLICE_LEF) \
    --volts $(IR_VOLTS) --scale $(IR_SCALE) --label "$(BLOCK_IR_LABEL)" \
    --pictures $(or $(BLOCK_IR_MAPS),$(BLOCK_IR_OUT)/pictures) --table $(BLOCK_IR_RESULTS)/ir_block.tsv \
    --summary $(BLOCK_IR_RESULTS)/summary.json --report $(BLOCK_IR_RESULTS)/report.txt $(BLOCK_IR_NAMES)
endef

check-block-ir block-ir-compare: PNR_THREADS = $(IR_THREADS)

check-block-ir:
	$(call block_solve,$(BLOCK_IR_OUT),,$(BLOCK_IR_WIDEN))
	$(block_judge)

# The verdict alone, on a folder that check-block-ir has solved
block-ir-judge:
	$(block_judge)

# The whole-block drop against the summed check, cell by cell: the summed
# check with the top's sign-off drop, the same with the top solved alone by
# this solver and these feed points, and the whole block with the slice's
# own M6 straps eight times as wide, which takes seven eighths of the drop
# along them away. It reads the table of a finished check-block-ir.
BLOCK_COMPARE_OUT   ?= $(IR_WORK)/block-compare
BLOCK_COMPARE_WIDEN ?= M6=8
BLOCK_COMPARE_TABLE  = $(BLOCK_IR_OUT)/ir_block.tsv

# Arguments: the reference table, its name, the stem of the report and other
# options
block_compare = $(CHECK_PYTHON) checks/block_ir.py compare --block $(BLOCK_COMPARE_TABLE) --reference $(1) \
                --names block $(2) --report $(BLOCK_COMPARE_OUT)/$(3).txt --summary $(BLOCK_COMPARE_OUT)/$(3).json \
                --volts $(IR_VOLTS) --scale $(IR_SCALE) $(4)

block-ir-compare:
	@test -f $(BLOCK_COMPARE_TABLE) || { echo "block IR: $(BLOCK_COMPARE_TABLE) is missing, so check-block-ir has not run"; \
	    echo "BLOCK IR FAIL"; exit 1; }
	@rm -rf $(BLOCK_COMPARE_OUT) && mkdir -p $(BLOCK_COMPARE_OUT)
	$(CHECK_PYTHON) checks/summed_ir.py sum --top-ir $(TOP_IR) --top-def $(BLOCK_IR_TOP_DEF) $(IR_SUM_INPUTS) \
	    --label "sign-off drop of the top" --table $(BLOCK_COMPARE_OUT)/summed/ir_summed.tsv \
	    --report $(BLOCK_COMPARE_OUT)/summed/report.txt > /dev/null
	$(call block_solve,$(BLOCK_COMPARE_OUT)/top-alone,--top-alone)
	$(CHECK_PYTHON) checks/summed_ir.py sum --top-ir $(BLOCK_COMPARE_OUT)/top-alone --top-def $(BLOCK_IR_TOP_DEF) \
	    $(IR_SUM_INPUTS) --label "top solved alone with the block's feed points" \
	    --table $(BLOCK_COMPARE_OUT)/summed-alone/ir_summed.tsv \
	    --report $(BLOCK_COMPARE_OUT)/summed-alone/report.txt > /dev/null
	$(call block_solve,$(BLOCK_COMPARE_OUT)/straps,,$(BLOCK_COMPARE_WIDEN))
	$(IR_SUBMAKE) --no-print-directory block-ir-judge BLOCK_IR_OUT=$(BLOCK_COMPARE_OUT)/straps BLOCK_IR_MAPS= \
	    > $(BLOCK_COMPARE_OUT)/straps/judge.log
	$(call block_compare,$(BLOCK_COMPARE_OUT)/summed/ir_summed.tsv,summed,against_summed)
	$(call block_compare,$(BLOCK_COMPARE_OUT)/summed-alone/ir_summed.tsv,summed-alone,against_summed_alone,\
	    --feeds $(BLOCK_COMPARE_OUT)/top-alone)
	$(call block_compare,$(BLOCK_COMPARE_OUT)/straps/ir_block.tsv,wide-M6,against_wide_m6)

# ------------------------------------------------------------------------------
# Drop maps for the hand-off
# ------------------------------------------------------------------------------

# The maps, the drop of every cell and the report come from the whole-block
# solve. The nominal position takes the top's sign-off feed points, and
# another position the layout and feed points of its run of ir-bump-shift.
IR_MAPS          ?= $(IR_WORK)/maps
IR_MAPS_POSITION ?= nominal
IR_MAPS_WORK     ?= $(IR_MAPS)-solve
IR_MAPS_TOP_DEF  ?= $(if $(filter nominal,$(IR_MAPS_POSITION)),$(TOP_IR_DEF),$(BUMP_SHIFT_OUT)/layout/kafue_perm.def)
IR_MAPS_CONFIG   ?= $(if $(filter nominal,$(IR_MAPS_POSITION)),$(IR_TOP_CONFIG),$(BUMP_SHIFT_OUT)/$(IR_MAPS_POSITION)/kafue_perm.toml)

ir-maps:
	@rm -rf $(IR_MAPS) && mkdir -p $(IR_MAPS)
	$(IR_SUBMAKE) --no-print-directory check-block-ir BLOCK_IR_OUT=$(IR_MAPS_WORK) BLOCK_IR_MAPS=$(IR_MAPS) \
	    BLOCK_IR_TOP_DEF=$(IR_MAPS_TOP_DEF) BLOCK_IR_CONFIG=$(IR_MAPS_CONFIG) \
	    BLOCK_IR_LABEL="run $(IR_RUN) at $(VIRUS_POWER_NOTE), bump array $(IR_MAPS_POSITION)"

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# Each case must fail in its check, not in make. The judge cases copy the
# positions of a finished ir-bump-shift, and the whole-block verdicts link to
# the solve of a finished check-block-ir. block-ir-bad-inputs runs the
# whole-block and map cases alone, which need no ir-bump-shift. A caller that
# names the makefiles with -f gives IR_SUBMAKE the same -f options.
IR_BAD     := $(IR_WORK)/bad-inputs
IR_SUBMAKE ?= $(MAKE)

IR_BAD_BLOCK_CASES = \
    "ir-maps SLICE_POWER=$(IR_BAD)/slice_power.tsv IR_MAPS=$(IR_BAD)/maps_power" \
    "ir-maps SLICE_IR_DEF=$(IR_BAD)/missing.def IR_MAPS=$(IR_BAD)/maps_missing" \
    "check-block-ir BLOCK_IR_SLICE_DEF=$(IR_BAD)/missing.def BLOCK_IR_OUT=$(IR_BAD)/block_missing" \
    "check-block-ir BLOCK_IR_SLICE_DEF=$(IR_BAD)/slice_point.def BLOCK_IR_OUT=$(IR_BAD)/block_point" \
    "check-block-ir BLOCK_IR_TOP_DEF=$(IR_BAD)/floating.def BLOCK_IR_OUT=$(IR_BAD)/block_floating" \
    "block-ir-judge BLOCK_IR_OUT=$(IR_BAD)/block_line" \
    "block-ir-judge BLOCK_IR_OUT=$(IR_BAD)/block_over" \
    "block-ir-judge BLOCK_IR_OUT=$(IR_BAD)/block_power"

IR_BAD_CASES = \
    "ir-hot-spots SLICE_POWER=$(IR_BAD)/slice_power.tsv HOT_SPOTS_OUT=$(IR_BAD)/hot_power" \
    "ir-hot-spots SLICE_IR_DEF=$(IR_BAD)/missing.def HOT_SPOTS_OUT=$(IR_BAD)/hot_missing" \
    "ir-bump-shift IR_TOP_SETTINGS=$(IR_BAD)/settings.tcl BUMP_SHIFT_OUT=$(IR_BAD)/shift_settings" \
    "ir-bump-shift BUMP_SHIFT_DEF=$(IR_BAD)/cut.def BUMP_SHIFT_OUT=$(IR_BAD)/shift_cut" \
    "ir-bump-shift-judge BUMP_SHIFT_OUT=$(IR_BAD)/judge_missing" \
    "ir-bump-shift-judge BUMP_SHIFT_OUT=$(IR_BAD)/judge_over" \
    "ir-bump-shift-judge BUMP_SHIFT_OUT=$(IR_BAD)/judge_power" \
    "ir-grid-trial GRID_TRIAL_WIDTHS=M10=2.0 GRID_TRIAL_OUT=$(IR_BAD)/trial_layer" \
    "check-summed-ir TOP_IR=$(IR_BAD)/top_ir IR_OUT=$(IR_BAD)/summed_line" \
    $(IR_BAD_BLOCK_CASES)

IR_BAD_INPUTS = $(CHECK_PYTHON) checks/ir_bad_inputs.py --out $(IR_BAD) --slice-power $(SLICE_POWER) \
                --top-settings $(IR_TOP_SETTINGS) --top-def $(TOP_IR_DEF) --top-ir $(TOP_IR) \
                --positions $(BUMP_SHIFT_OUT) --slice-def $(SLICE_IR_DEF) --block $(BLOCK_IR_OUT)

# Each case of the list $(1) in turn, and a count at the end
define ir_bad_run
@passed=0; index=0; \
for case in $(1); do \
    index=$$((index + 1)); \
    if eval $(IR_SUBMAKE) --no-print-directory $$case > $(IR_BAD)/case_$$index.log 2>&1; then \
        echo "PASSED ON A BAD INPUT: $$case"; \
    elif ! grep -q -E 'IR FAIL|SPOTS FAIL' $(IR_BAD)/case_$$index.log; then \
        echo "FAILED FOR ANOTHER REASON: $$case ($(IR_BAD)/case_$$index.log)"; \
    else \
        passed=$$((passed + 1)); \
        echo "fails as it should: $$case"; \
        grep -E '(summed IR|block IR|bump shift|hot spots|grid trial): | over [0-9.]+% |the solver drew' \
            $(IR_BAD)/case_$$index.log | tail -1 | sed 's/^ */    /'; \
    fi; \
done; \
echo "$@: $$passed of $$index bad inputs failed their check"; \
test $$passed -eq $$index
endef

.PHONY: block-ir-bad-inputs

ir-bad-inputs:
	$(IR_BAD_INPUTS) --cases all
	$(call ir_bad_run,$(IR_BAD_CASES))

block-ir-bad-inputs:
	$(IR_BAD_INPUTS) --cases block
	$(call ir_bad_run,$(IR_BAD_BLOCK_CASES))
