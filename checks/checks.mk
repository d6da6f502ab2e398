# ==============================================================================
# checks.mk
# The project's own checks beside sign-off
# ==============================================================================

CHECKS_OUT     ?= build/checks
CHECKS_THREADS := 2

.PHONY: checks check-scan-shift check-four-state check-slvt check-clock-slew check-bad-inputs

checks: check-scan-shift check-four-state check-slvt check-clock-slew

# ------------------------------------------------------------------------------
# Scan shift through every chain
# ------------------------------------------------------------------------------

# The top netlist with each slice's netlist in place, and the chain report
# of the top's stitching that gives each chain's length
SCAN_TOP_NETLIST   ?= build/top/final.v
SCAN_SLICE_NETLIST ?= build/slice/final.v
SCAN_CHAINS        ?= build/top/reports/4_chains.txt
SCAN_OUT           ?= $(CHECKS_OUT)/scan_shift
SCAN_SHIFT         := tools/scan_shift.sh

check-scan-shift:
	python3 checks/cell_models.py --models $(PLATFORM_DIR)/verilog/stdcell --out $(SCAN_OUT)/cell_models.v
	$(SCAN_SHIFT) $(SCAN_OUT) $(SCAN_OUT)/cell_models.v $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST) tb/scan_shift_tb.sv
	python3 checks/scan_shift.py --log $(SCAN_OUT)/scan_shift.log --chains $(SCAN_CHAINS) | tee $(SCAN_OUT)/report.txt

# ------------------------------------------------------------------------------
# Scan ports at their chain ends
# ------------------------------------------------------------------------------

# Every scan port of the top against the flop or slice pin that its chain
# starts or ends on: edge, distance, and the cells on the way. The table of
# two layouts side by side goes into the run record.
SCAN_PORT_DEF    ?= build/top/final.def
SCAN_PORT_LEF    ?= build/slice/abstract/perm_slice.lef
SCAN_PORT_LABEL  ?= build
SCAN_PORT_OUT    ?= $(CHECKS_OUT)/scan_ports
SCAN_PORT_BEFORE ?= $(CHECKS_OUT)/scan_ports_before/ports.tsv
SCAN_PORT_AFTER  ?= $(SCAN_PORT_OUT)/ports.tsv

.PHONY: scan-port-report scan-port-table

scan-port-report:
	@mkdir -p $(SCAN_PORT_OUT)
	$(VIEWER) -python checks/scan_ports.py report --def $(SCAN_PORT_DEF) \
	    $(addprefix --lef ,$(CLOCK_SLEW_KIT_LEFS) $(SCAN_PORT_LEF)) --label "$(SCAN_PORT_LABEL)" \
	    --table $(SCAN_PORT_OUT)/ports.tsv --report $(SCAN_PORT_OUT)/report.txt

scan-port-table:
	python3 checks/scan_ports.py compare --before $(SCAN_PORT_BEFORE) --after $(SCAN_PORT_AFTER) \
	    --out $(SCAN_PORT_OUT)/table.rst

# The scan pin and chain checks of both levels and the port report, each on a
# faulty copy of its layout or with its layout missing. Each case is the text
# that its failure must print, a bar, and the target with its variables.
SCAN_BAD := $(CHECKS_OUT)/scan-bad-inputs

SCAN_BAD_CASES = \
    "every pin on its edge|ci-slice-floorplan FLOORPLAN_CHECK_BUILD=$(SCAN_BAD)/slice_pins" \
    "cannot run|ci-slice-floorplan FLOORPLAN_CHECK_BUILD=$(SCAN_BAD)/no_slice" \
    "scan_out[5] off the south edge under strip 1|ci-top-floorplan TOP_CHECK_DEF=$(SCAN_BAD)/top_pins.def TOP_CHECK_REPORT=$(SCAN_BAD)/top_pins.txt" \
    "chain 32 runs slice 1.4|ci-top-floorplan TOP_CHECK_DEF=$(SCAN_BAD)/top_order.def TOP_CHECK_REPORT=$(SCAN_BAD)/top_order.txt" \
    "over 10.0 um|scan-port-report SCAN_PORT_DEF=$(SCAN_BAD)/ports_far.def SCAN_PORT_OUT=$(SCAN_BAD)/ports_far" \
    "scan_in[20]: port missing|scan-port-report SCAN_PORT_DEF=$(SCAN_BAD)/ports_missing.def SCAN_PORT_OUT=$(SCAN_BAD)/ports_missing" \
    "missing.def is missing|scan-port-report SCAN_PORT_DEF=$(SCAN_BAD)/missing.def SCAN_PORT_OUT=$(SCAN_BAD)/ports_no_def"

.PHONY: scan-bad-inputs
scan-bad-inputs: build/slice/5_place.odb build/top/4_place.odb build/top/final.odb
	@rm -rf $(SCAN_BAD) && mkdir -p $(SCAN_BAD)
	python3 checks/scan_bad_inputs.py --slice-build build/slice --top-placed build/top/4_place.def \
	    --top-final build/top/final.def --out $(SCAN_BAD)
	@passed=0; index=0; \
	for case in $(SCAN_BAD_CASES); do \
	    index=$$((index + 1)); \
	    expected=$${case%%|*}; command=$${case#*|}; \
	    if eval $(CHECKS_SUBMAKE) --no-print-directory $$command > $(SCAN_BAD)/case_$$index.log 2>&1; then \
	        echo "PASSED ON A BAD INPUT: $$command"; \
	    elif ! grep -q 'FAIL' $(SCAN_BAD)/case_$$index.log || ! grep -qF "$$expected" $(SCAN_BAD)/case_$$index.log; then \
	        echo "FAILED FOR ANOTHER REASON: $$command, no line with '$$expected' ($(SCAN_BAD)/case_$$index.log)"; \
	    else \
	        passed=$$((passed + 1)); \
	        echo "fails as it should: $$command"; \
	        grep -F "$$expected" $(SCAN_BAD)/case_$$index.log | head -2 | sed 's/^/    /'; \
	    fi; \
	done; \
	echo "scan-bad-inputs: $$passed of $$index bad inputs failed their check"; \
	test $$passed -eq $$index

# ------------------------------------------------------------------------------
# Four-state reset simulation of the RTL
# ------------------------------------------------------------------------------

# An ECO's patched copy gives its own bench and RTL list.
FOUR_STATE_TB  ?= tb/four_state_tb.sv
FOUR_STATE_RTL ?= $(TOP_RTL)
FOUR_STATE_OUT ?= $(CHECKS_OUT)/four_state
FOUR_STATE     := tools/four_state.sh

check-four-state:
	@test -n "$(FOUR_STATE_RTL)" || { echo "check-four-state: FAIL: no RTL file list"; exit 1; }
	$(FOUR_STATE) $(FOUR_STATE_OUT) $(FOUR_STATE_TB) $(FOUR_STATE_RTL)
	python3 checks/four_state.py --log $(FOUR_STATE_OUT)/four_state.log | tee $(FOUR_STATE_OUT)/report.txt

# ------------------------------------------------------------------------------
# SLVT share of each level
# ------------------------------------------------------------------------------

# A netlist (.v) or DEF of each level
SLVT_LAYOUTS ?= build/slice/final.v build/top/final.v
SLVT_LIMIT   := 32

check-slvt:
	@mkdir -p $(CHECKS_OUT)
	python3 checks/slvt_share.py --limit $(SLVT_LIMIT) $(SLVT_LAYOUTS) | tee $(CHECKS_OUT)/slvt.txt

# ------------------------------------------------------------------------------
# Clock tree slew
# ------------------------------------------------------------------------------

CLOCK_SLEW_LEVELS  ?= perm_slice kafue_perm
CLOCK_SLEW_CORNERS ?= SS TT FF
CLOCK_SLEW_MODES   ?= func shift
CLOCK_SLEW_OUT     ?= $(CHECKS_OUT)/clock_slew
CLOCK_SLEW_SDC     ?= constraints/LEVEL_MODE.sdc

# Routed database and extracted parasitics of each level. Setting the
# parasitics to "estimate" times a placed database with the platform's wire
# estimate instead, and the report says so.
CLOCK_SLEW_perm_slice_DEF        ?= build/slice/final.def
CLOCK_SLEW_perm_slice_PARASITICS ?= build/slice/final_MODE_CORNER.spef
CLOCK_SLEW_perm_slice_LEFS       ?=
CLOCK_SLEW_perm_slice_LIBS       ?=
CLOCK_SLEW_kafue_perm_DEF        ?= build/top/final.def
# The top's routed timing reads one extraction of the final layout, the
# sign-off's own, for every mode and corner.
CLOCK_SLEW_kafue_perm_PARASITICS ?= build/top/final_extracted.spef
CLOCK_SLEW_kafue_perm_LEFS       ?= build/slice/abstract/perm_slice.lef
CLOCK_SLEW_kafue_perm_LIBS       ?= build/slice/abstract/perm_slice_CORNER.lib

CLOCK_SLEW_KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                      $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
# The kit's Liberty of one corner, in the releases that the flow reads
clock_slew_kit_libs = $(wildcard $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
                      AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                      OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                      SEQ_$(vt)_$(1)_nldm_220123.lib)))

check-clock-slew: PNR_THREADS = $(CHECKS_THREADS)
check-clock-slew:
	@mkdir -p $(CLOCK_SLEW_OUT)
	@for level in $(CLOCK_SLEW_LEVELS); do \
	    case $$level in \
	        perm_slice) def=$(CLOCK_SLEW_perm_slice_DEF); parasitics=$(CLOCK_SLEW_perm_slice_PARASITICS); \
	                    lefs="$(CLOCK_SLEW_perm_slice_LEFS)"; libs="$(CLOCK_SLEW_perm_slice_LIBS)";; \
	        kafue_perm) def=$(CLOCK_SLEW_kafue_perm_DEF); parasitics=$(CLOCK_SLEW_kafue_perm_PARASITICS); \
	                    lefs="$(CLOCK_SLEW_kafue_perm_LEFS)"; libs="$(CLOCK_SLEW_kafue_perm_LIBS)";; \
	        *) echo "check-clock-slew: FAIL: unknown level $$level"; exit 1;; \
	    esac; \
	    tables=""; \
	    for corner in $(CLOCK_SLEW_CORNERS); do \
	        case $$corner in \
	            SS) kit_libs="$(call clock_slew_kit_libs,SS)";; \
	            TT) kit_libs="$(call clock_slew_kit_libs,TT)";; \
	            FF) kit_libs="$(call clock_slew_kit_libs,FF)";; \
	            *) echo "check-clock-slew: FAIL: unknown corner $$corner"; exit 1;; \
	        esac; \
	        test $$(echo $$kit_libs | wc -w) -eq 15 || { echo "check-clock-slew: FAIL: $$corner Liberty files"; exit 1; }; \
	        for mode in $(CLOCK_SLEW_MODES); do \
	            table=$(CLOCK_SLEW_OUT)/$${level}_$${mode}_$$corner.txt; \
	            rm -f $$table; \
	            CHECK_DEF=$$def CHECK_SDC=$$(echo $(CLOCK_SLEW_SDC) | sed "s/LEVEL/$$level/; s/MODE/$$mode/") CHECK_CORNER=$$corner CHECK_MODE=$$mode \
	            CHECK_LEFS="$(CLOCK_SLEW_KIT_LEFS) $$lefs" CHECK_LIBS="$$kit_libs $${libs//CORNER/$$corner}" \
	            CHECK_PARASITICS=$$(echo $$parasitics | sed "s/MODE/$$mode/; s/CORNER/$$corner/") CHECK_TABLE=$$table \
	                $(PNR) checks/clock_slew.tcl > $(CLOCK_SLEW_OUT)/$${level}_$${mode}_$$corner.log 2>&1 \
	                || { echo "check-clock-slew: FAIL: $$level $$mode $$corner did not run" \
	                          "($(CLOCK_SLEW_OUT)/$${level}_$${mode}_$$corner.log)"; \
	                     grep -m3 -E 'ERROR|Error|error' $(CLOCK_SLEW_OUT)/$${level}_$${mode}_$$corner.log; exit 1; }; \
	            tables="$$tables --table $$table"; \
	        done; \
	    done; \
	    python3 checks/clock_slew.py --level $$level $$tables \
	        $(foreach mode,$(CLOCK_SLEW_MODES),--sdc $(mode)=$$(echo $(CLOCK_SLEW_SDC) | sed "s/LEVEL/$$level/; s/MODE/$(mode)/")) \
	        $(foreach corner,$(CLOCK_SLEW_CORNERS),$(foreach lib,$(call clock_slew_kit_libs,$(corner)),--liberty $(corner)=$(lib))) \
	        $$(for corner in $(CLOCK_SLEW_CORNERS); do for lib in $${libs//CORNER/$$corner}; do echo "--liberty $$corner=$$lib"; done; done) \
	        | tee $(CLOCK_SLEW_OUT)/$$level.txt || exit 1; \
	done

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# Each check runs on faulty copies of its inputs and with an input missing,
# and must fail every time, in the check and not in make. A caller that names
# the makefiles with -f gives CHECKS_SUBMAKE the same -f options.
BAD_OUT         := $(CHECKS_OUT)/bad-inputs
CHECKS_SUBMAKE  ?= $(MAKE)
BAD_RTL         = $(foreach file,$(TOP_RTL),$(if $(filter $(notdir $(file)),$(1)),$(BAD_OUT)/rtl/$(1),$(file)))

BAD_CASES = \
    "check-scan-shift SCAN_SLICE_NETLIST=$(BAD_OUT)/slice_bypass.v SCAN_OUT=$(BAD_OUT)/scan_bypass" \
    "check-scan-shift SCAN_TOP_NETLIST=$(BAD_OUT)/missing.v SCAN_OUT=$(BAD_OUT)/scan_missing" \
    "check-four-state FOUR_STATE_RTL='$(call BAD_RTL,ring_frame.sv)' FOUR_STATE_OUT=$(BAD_OUT)/four_state_reset" \
    "check-four-state FOUR_STATE_RTL='$(call BAD_RTL,perm_slice.sv)' FOUR_STATE_OUT=$(BAD_OUT)/four_state_gate" \
    "check-slvt SLVT_LAYOUTS=$(BAD_OUT)/slice_slvt.v CHECKS_OUT=$(BAD_OUT)" \
    "check-slvt SLVT_LAYOUTS=$(BAD_OUT)/slice_cut.def CHECKS_OUT=$(BAD_OUT)" \
    "check-clock-slew CLOCK_SLEW_LEVELS=perm_slice CLOCK_SLEW_SDC=$(BAD_OUT)/sdc/LEVEL_MODE.sdc CLOCK_SLEW_OUT=$(BAD_OUT)/clock_limit" \
    "check-clock-slew CLOCK_SLEW_LEVELS=perm_slice CLOCK_SLEW_perm_slice_PARASITICS=$(BAD_OUT)/missing.spef CLOCK_SLEW_OUT=$(BAD_OUT)/clock_missing" \
    $(foreach case,budget_high budget_garbled budget_dropped,"check-partition-budgets \
        BUDGETS_FUNC_SDC=$(BAD_OUT)/$(case)/perm_slice_func.sdc BUDGETS_SHIFT_SDC=$(BAD_OUT)/$(case)/perm_slice_shift.sdc \
        BUDGETS_OUT=$(BAD_OUT)/$(case)_check") \
    "check-partition-budgets FLAT_SLICE_SPEF=$(BAD_OUT)/missing_CORNER.spef BUDGETS_OUT=$(BAD_OUT)/budget_spef_check \
        BUDGETS_FUNC_SDC=$(BAD_OUT)/budget_base/perm_slice_func.sdc BUDGETS_SHIFT_SDC=$(BAD_OUT)/budget_base/perm_slice_shift.sdc" \
    "check-clock-tracking TRACKING_LIMIT=1 TRACKING_OUT=$(BAD_OUT)/tracking_limit" \
    "check-clock-tracking TRACKING_LIMIT=100 FLAT_TOP_SPEF=$(BAD_OUT)/missing_CORNER.spef TRACKING_OUT=$(BAD_OUT)/tracking_spef"

# The budget cases change copies of these slice SDCs.
BAD_BUDGET_SDC_DIR ?= constraints

check-bad-inputs:
	python3 checks/bad_inputs.py --out $(BAD_OUT) --slice-netlist $(SCAN_SLICE_NETLIST) \
	    --slice-def $(CLOCK_SLEW_perm_slice_DEF) --sdc-dir constraints --budget-sdc-dir $(BAD_BUDGET_SDC_DIR)
	@passed=0; index=0; \
	for case in $(BAD_CASES); do \
	    index=$$((index + 1)); \
	    if eval $(CHECKS_SUBMAKE) --no-print-directory $$case > $(BAD_OUT)/case_$$index.log 2>&1; then \
	        echo "PASSED ON A BAD INPUT: $$case"; \
	    elif ! grep -q -E 'FAIL|missing' $(BAD_OUT)/case_$$index.log; then \
	        echo "FAILED FOR ANOTHER REASON: $$case ($(BAD_OUT)/case_$$index.log)"; \
	    else \
	        passed=$$((passed + 1)); \
	        echo "fails as it should: $$case"; \
	        grep -E 'FAIL|missing' $(BAD_OUT)/case_$$index.log | tail -1 | sed 's/^/    /'; \
	    fi; \
	done; \
	echo "check-bad-inputs: $$passed of $$index bad inputs failed their check"; \
	test $$passed -eq $$index
