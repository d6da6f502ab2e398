# ==============================================================================
# flat.mk
# Flat timing and summed IR drop across both levels
# ==============================================================================

CHECKS_OUT    ?= build/checks
CHECK_PYTHON  ?= python3
CHECK_THREADS := 3

# Sign-off runs of the two levels, whose layouts, parasitics, power and drop
# the checks read
TOP_SIGNOFF   ?= build/signoff/kafue_perm
SLICE_SIGNOFF ?= build/signoff/perm_slice

CHECK_TECH_LEF  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CHECK_CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_SLICE_LEF ?= build/slice/abstract/perm_slice.lef

.PHONY: check-flat-timing check-summed-ir top-ir-analysis slice-ir-analysis check-partition-budgets partition-budgets-derive check-clock-tracking
check-flat-timing check-summed-ir top-ir-analysis: PNR_THREADS = $(CHECK_THREADS)
check-partition-budgets partition-budgets-derive check-clock-tracking: PNR_THREADS = $(CHECK_THREADS)

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------

# CORNER in a parasitics path stands for SS or FF, and MODE for func or shift.
FLAT_OUT           ?= $(CHECKS_OUT)/flat
FLAT_TOP_NETLIST   ?= $(TOP_SIGNOFF)/layout/final.v
FLAT_TOP_SPEF      ?= $(TOP_SIGNOFF)/parasitics/CORNER.spef
FLAT_SLICE_NETLIST ?= $(SLICE_SIGNOFF)/layout/final.v
FLAT_SLICE_SPEF    ?= $(SLICE_SIGNOFF)/parasitics/CORNER.spef
FLAT_FUNC_SDC      ?= constraints/kafue_perm_func.sdc
FLAT_SHIFT_SDC     ?= constraints/kafue_perm_shift.sdc checks/flat_shift.sdc

# Each mode and corner is timed in a session of its own, as sign-off does,
# after a session that picks the reference pin of its port budgets. The
# verdict reads every session's tables, so that a session which stopped
# fails the check.
check-flat-timing:
	@rm -rf $(FLAT_OUT) && mkdir -p $(FLAT_OUT)
	@status=0; \
	for corner in SS FF; do \
	    libs=$$($(CHECK_PYTHON) checks/flat_timing.py libraries --out $(FLAT_OUT)/liberty/$${corner} \
	        $(call asap7_libs,$${corner})) || status=1; \
	    for mode in func shift; do \
	        case $$mode in func) sdc="$(FLAT_FUNC_SDC)" ;; shift) sdc="$(FLAT_SHIFT_SDC)" ;; esac; \
	        top_spef="$(FLAT_TOP_SPEF)"; top_spef=$${top_spef//CORNER/$$corner}; top_spef=$${top_spef//MODE/$$mode}; \
	        slice_spef="$(FLAT_SLICE_SPEF)"; slice_spef=$${slice_spef//CORNER/$$corner}; slice_spef=$${slice_spef//MODE/$$mode}; \
	        session=$(FLAT_OUT)/$${mode}_$${corner}; \
	        mkdir -p $$session; \
	        missing=0; \
	        for input in $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) $$top_spef $$slice_spef $$sdc; do \
	            if [ ! -f $$input ]; then echo "input $$input is missing" | tee -a $$session/timing.log; missing=1; fi; \
	        done; \
	        if [ $$missing -ne 0 ] || [ -z "$$libs" ]; then status=1; continue; fi; \
	        echo "flat timing: $$mode at $$corner"; \
	        for step in reference timing; do \
	            FLAT_STEP=$$step FLAT_REFERENCE=$$session/reference.tsv \
	            FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$$session FLAT_LIBS="$$libs" FLAT_SDC="$$sdc" \
	            FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	            FLAT_TOP_SPEF=$$top_spef FLAT_SLICE_SPEF=$$slice_spef \
	                $(PNR) checks/flat_timing.tcl > $$session/$$step.log 2>&1 || { status=1; break; }; \
	        done; \
	    done; \
	done; \
	$(CHECK_PYTHON) checks/flat_timing.py judge --out $(FLAT_OUT) \
	    --input "top netlist" $(FLAT_TOP_NETLIST) --input "top parasitics" $(FLAT_TOP_SPEF) \
	    --input "slice netlist" $(FLAT_SLICE_NETLIST) --input "slice parasitics" $(FLAT_SLICE_SPEF) \
	    --input "func constraints" "$(FLAT_FUNC_SDC)" --input "shift constraints" "$(FLAT_SHIFT_SDC)" || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Hold budgets of the slice partition pins
# ------------------------------------------------------------------------------

# Every -min line of the slice SDCs is a budget for one pin class, proved in
# the flat sessions above against each slice copy's own mean clock arrival.
# The derive target gives the budgets that SS and FF both allow, less
# DERIVE_MARGIN, and the check requires every class to keep MARGIN over its
# budget, so that a rebuild may move a figure by the difference
# (Kafue-PERM specification, section 18.2).
BUDGETS_OUT        ?= $(CHECKS_OUT)/partition-budgets
BUDGETS_DERIVE_OUT ?= $(CHECKS_OUT)/partition-budgets-derive
BUDGETS_FUNC_SDC   ?= constraints/perm_slice_func.sdc
BUDGETS_SHIFT_SDC  ?= constraints/perm_slice_shift.sdc
MARGIN             ?= 10
DERIVE_MARGIN      ?= 20

BUDGETS_INPUTS = --sdc func=$(BUDGETS_FUNC_SDC) --sdc shift=$(BUDGETS_SHIFT_SDC) \
    --input "top netlist" $(FLAT_TOP_NETLIST) --input "top parasitics" $(FLAT_TOP_SPEF) \
    --input "slice netlist" $(FLAT_SLICE_NETLIST) --input "slice parasitics" $(FLAT_SLICE_SPEF) \
    --input "func constraints" "$(FLAT_FUNC_SDC)" --input "shift constraints" "$(FLAT_SHIFT_SDC)" \
    --input "func budgets" $(BUDGETS_FUNC_SDC) --input "shift budgets" $(BUDGETS_SHIFT_SDC)

# Sessions of both modes at the corners $(1), in the folder $(2). A session
# that cannot start leaves no tables, which the verdict then reports.
define budget_sessions
for corner in $(1); do \
    libs=$$($(CHECK_PYTHON) checks/flat_timing.py libraries --out $(2)/liberty/$${corner} \
        $(call asap7_libs,$${corner})) || libs=""; \
    for mode in func shift; do \
        case $$mode in \
            func)  sdc="$(FLAT_FUNC_SDC)";  budgets=$(BUDGETS_FUNC_SDC) ;; \
            shift) sdc="$(FLAT_SHIFT_SDC)"; budgets=$(BUDGETS_SHIFT_SDC) ;; \
        esac; \
        top_spef="$(FLAT_TOP_SPEF)"; top_spef=$${top_spef//CORNER/$$corner}; top_spef=$${top_spef//MODE/$$mode}; \
        slice_spef="$(FLAT_SLICE_SPEF)"; slice_spef=$${slice_spef//CORNER/$$corner}; slice_spef=$${slice_spef//MODE/$$mode}; \
        session=$(2)/$${mode}_$${corner}; \
        mkdir -p $$session; \
        missing=0; \
        for input in $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) $$top_spef $$slice_spef $$sdc $$budgets; do \
            if [ ! -f $$input ]; then echo "input $$input is missing" | tee -a $$session/budgets.log; missing=1; fi; \
        done; \
        if [ -z "$$libs" ]; then echo "no Liberty copies at $$corner" | tee -a $$session/budgets.log; missing=1; fi; \
        if [ $$missing -ne 0 ]; then continue; fi; \
        echo "partition budgets: $$mode at $$corner"; \
        $(CHECK_PYTHON) checks/partition_budgets.py budgets --sdc $$budgets --out $$session/budgets.tsv \
            > $$session/lines.log 2>&1 || continue; \
        for step in reference budgets; do \
            case $$step in reference) script=checks/flat_timing.tcl ;; budgets) script=checks/partition_budgets.tcl ;; esac; \
            FLAT_STEP=$$step FLAT_REFERENCE=$$session/reference.tsv \
            FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$$session FLAT_LIBS="$$libs" FLAT_SDC="$$sdc" \
            FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
            FLAT_TOP_SPEF=$$top_spef FLAT_SLICE_SPEF=$$slice_spef \
            BUDGETS_TABLE=$$session/budgets.tsv BUDGETS_SESSION=$$session \
                $(PNR) $$script >> $$session/$$step.log 2>&1 || break; \
        done; \
    done; \
done
endef

check-partition-budgets:
	@rm -rf $(BUDGETS_OUT) && mkdir -p $(BUDGETS_OUT)
	@$(call budget_sessions,SS FF,$(BUDGETS_OUT)); \
	$(CHECK_PYTHON) checks/partition_budgets.py judge --out $(BUDGETS_OUT) --corners "SS FF" --margin $(MARGIN) \
	    $(BUDGETS_INPUTS)

# The derived budgets go into both slice SDCs and the slice's configuration,
# one figure a class, the lowest that either mode allows.
.PHONY: partition-budgets-apply
partition-budgets-apply:
	$(CHECK_PYTHON) checks/partition_budgets.py apply --derived $(BUDGETS_DERIVE_OUT)/derived.txt \
	    --sdc func=$(BUDGETS_FUNC_SDC) --sdc shift=$(BUDGETS_SHIFT_SDC) --config signoff/perm_slice.toml

partition-budgets-derive:
	@rm -rf $(BUDGETS_DERIVE_OUT) && mkdir -p $(BUDGETS_DERIVE_OUT)
	@$(call budget_sessions,SS FF,$(BUDGETS_DERIVE_OUT)); \
	$(CHECK_PYTHON) checks/partition_budgets.py derive --out $(BUDGETS_DERIVE_OUT) --corners "SS FF" --margin $(DERIVE_MARGIN) \
	    $(BUDGETS_INPUTS)

# ------------------------------------------------------------------------------
# Clock tracking between the levels
# ------------------------------------------------------------------------------

# The top's tree must bring the slices' registers to the mean arrival of the
# top's own, within TRACKING_LIMIT, at every corner. The sessions are those
# of the hand-off's clock figures, on the flat inputs above.
TRACKING_OUT     ?= $(CHECKS_OUT)/clock-tracking
TRACKING_LIMIT   ?= 10
TRACKING_SDC     ?= $(FLAT_FUNC_SDC)
TRACKING_CORNERS := SS TT FF

check-clock-tracking:
	@rm -rf $(TRACKING_OUT) && mkdir -p $(TRACKING_OUT)
	@for corner in $(TRACKING_CORNERS); do \
	    top_spef="$(FLAT_TOP_SPEF)"; top_spef=$${top_spef//CORNER/$$corner}; top_spef=$${top_spef//MODE/func}; \
	    slice_spef="$(FLAT_SLICE_SPEF)"; slice_spef=$${slice_spef//CORNER/$$corner}; slice_spef=$${slice_spef//MODE/func}; \
	    echo "clock tracking: flat at $$corner"; \
	    TOP_FLOW=flow/top CLOCKS_CORNER=$$corner CLOCKS_SDC=$(TRACKING_SDC) CLOCKS_TABLE=$(TRACKING_OUT)/flat_$$corner.tsv \
	    CLOCKS_TOP_NETLIST=$(FLAT_TOP_NETLIST) CLOCKS_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	    CLOCKS_TOP_SPEF=$$top_spef CLOCKS_SLICE_SPEF=$$slice_spef \
	        $(PNR) flow/top/handoff_clocks.tcl > $(TRACKING_OUT)/flat_$$corner.log 2>&1 \
	        || echo "clock tracking: the $$corner session stopped ($(TRACKING_OUT)/flat_$$corner.log)"; \
	done; \
	$(CHECK_PYTHON) checks/clock_tracking.py --tables $(TRACKING_OUT) --corners "$(TRACKING_CORNERS)" \
	    --limit $(TRACKING_LIMIT) --report $(TRACKING_OUT)/report.txt \
	    --input "top netlist" $(FLAT_TOP_NETLIST) --input "top parasitics" $(FLAT_TOP_SPEF) \
	    --input "slice netlist" $(FLAT_SLICE_NETLIST) --input "slice parasitics" $(FLAT_SLICE_SPEF) \
	    --input "constraints" $(TRACKING_SDC)

# ------------------------------------------------------------------------------
# Summed IR drop
# ------------------------------------------------------------------------------

# Sign-off solves the grid at the typical corner, so drops count against its
# 0.7 V supply. The top's sign-off draws every slice copy at the slice run's
# power. COPY_POWER_LIST can name a power list (instance and total_w) with each
# copy's own power, by which that copy's own drop is scaled.
IR_OUT          ?= $(CHECKS_OUT)/ir
IR_VOLTS        ?= 0.7
IR_SCALE        ?= 1.25
# The drops are solved at the power of the power-virus window (make
# virus-power): the top's cells and each slice copy at their own, and the
# slice's cells at those of its copy of highest power. Sign-off's own drop
# runs are at the whole workload run's average power, which is lower.
TOP_IR          ?= $(TOP_IR_OWN)
TOP_IR_DEF      ?= $(TOP_SIGNOFF)/layout/final.def
TOP_POWER_LIST  ?= $(VIRUS_OUT)/top_window.tsv
COPY_POWER_LIST ?= $(VIRUS_OUT)/copies_window.tsv
SLICE_IR       ?= $(SLICE_IR_OWN)
SLICE_IR_DEF   ?= $(SLICE_SIGNOFF)/layout/final.def
SLICE_POWER    ?= $(VIRUS_OUT)/slice_window.tsv

check-summed-ir:
	@rm -rf $(IR_OUT) && mkdir -p $(IR_OUT)
	$(CHECK_PYTHON) checks/summed_ir.py sum --top-ir $(TOP_IR) --top-def $(TOP_IR_DEF) \
	    --copy-power "$(COPY_POWER_LIST)" --slice-ir $(SLICE_IR) --slice-def $(SLICE_IR_DEF) \
	    --slice-power $(SLICE_POWER) --lef $(CHECK_CELL_LEFS) $(CHECK_SLICE_LEF) \
	    --volts $(IR_VOLTS) --scale $(IR_SCALE) --label "run $(IR_RUN) at $(VIRUS_POWER_NOTE)" \
	    --pictures $(IR_OUT)/pictures --report $(IR_OUT)/report.txt \
	    --input "top drop" $(TOP_IR) --input "top layout" $(TOP_IR_DEF) \
	    --input "copy powers" "$(or $(COPY_POWER_LIST),the slice run's power for every copy)" \
	    --input "slice drop" $(SLICE_IR) --input "slice layout" $(SLICE_IR_DEF) --input "slice power" $(SLICE_POWER)

# ------------------------------------------------------------------------------
# Own drop analysis of the top
# ------------------------------------------------------------------------------

# The top's grid solved from the bump feed points of its sign-off
# configuration, with the top's cells and each slice copy at the power of its
# list (the window's, by default). The summed check reads this solve. With
# TOP_OWN_POWER=estimate the top's cells take the timer's power at
# TOP_OWN_ACTIVITY toggles a cycle on every input instead.
TOP_IR_OWN       ?= $(CHECKS_OUT)/top-ir
TOP_OWN_DESIGN   ?= $(TOP_IR_DEF)
TOP_OWN_CONFIG   ?= signoff/kafue_perm.toml
TOP_OWN_POWER    ?= $(TOP_POWER_LIST)
TOP_OWN_ACTIVITY ?= 0.5
TOP_OWN_SDC      ?= $(FLAT_FUNC_SDC)

top-ir-analysis:
	@rm -rf $(TOP_IR_OWN) && mkdir -p $(TOP_IR_OWN)
	$(CHECK_PYTHON) checks/summed_ir.py sources --config $(TOP_OWN_CONFIG) --volts $(IR_VOLTS) --out $(TOP_IR_OWN)
	$(CHECK_PYTHON) checks/summed_ir.py powers --slice-power $(SLICE_POWER) --top-def $(TOP_IR_DEF) \
	    --top-power "$(if $(filter estimate,$(TOP_OWN_POWER)),,$(TOP_OWN_POWER))" --copy-power "$(COPY_POWER_LIST)" \
	    --out $(TOP_IR_OWN)/powers.tsv
	IR_OUT=$(TOP_IR_OWN) IR_DESIGN=$(TOP_OWN_DESIGN) IR_VOLTS=$(IR_VOLTS) IR_SDC=$(TOP_OWN_SDC) \
	IR_LIBS="$(call asap7_libs,TT)" IR_LEFS="$(CHECK_TECH_LEF) $(CHECK_CELL_LEFS) $(CHECK_SLICE_LEF)" \
	IR_POWER=$(TOP_IR_OWN)/powers.tsv IR_ACTIVITY="$(if $(filter estimate,$(TOP_OWN_POWER)),$(TOP_OWN_ACTIVITY))" \
	    $(PNR) checks/top_ir.tcl > $(TOP_IR_OWN)/analysis.log 2>&1

# ------------------------------------------------------------------------------
# Own drop analysis of the slice
# ------------------------------------------------------------------------------

# The slice's grid fed over every shape of its top layer, as sign-off feeds a
# hardened block, with the cells of the power list.
SLICE_IR_OWN    ?= $(CHECKS_OUT)/slice-ir
SLICE_OWN_SDC   ?= constraints/perm_slice_func.sdc

slice-ir-analysis: PNR_THREADS = $(CHECK_THREADS)
slice-ir-analysis:
	@rm -rf $(SLICE_IR_OWN) && mkdir -p $(SLICE_IR_OWN)
	IR_OUT=$(SLICE_IR_OWN) IR_DESIGN=$(SLICE_IR_DEF) IR_VOLTS=$(IR_VOLTS) IR_SDC=$(SLICE_OWN_SDC) \
	IR_LIBS="$(call asap7_libs,TT)" IR_LEFS="$(CHECK_TECH_LEF) $(CHECK_CELL_LEFS)" \
	IR_POWER=$(SLICE_POWER) IR_ACTIVITY= \
	    $(PNR) checks/top_ir.tcl > $(SLICE_IR_OWN)/analysis.log 2>&1

