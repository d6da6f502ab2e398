# ==============================================================================
# handoff.mk
# Hand-off views of the block and the whole sign-off
# ==============================================================================

HANDOFF         ?= build/handoff
HANDOFF_WORK    ?= build/handoff-work
HANDOFF_RUN     ?= handoff
HANDOFF_THREADS := 4
HANDOFF_PYTHON  ?= python3

$(HANDOFF_WORK)/%: PNR_THREADS = $(HANDOFF_THREADS)

# ------------------------------------------------------------------------------
# Top views
# ------------------------------------------------------------------------------

$(T)/handoff/kafue_perm.lef: $(T)/final.odb $(TOP_FLOW)/views.tcl
	@mkdir -p $(dir $@)
	$(TOP_ENV) VIEW=lef $(PNR) $(TOP_FLOW)/views.tcl > $(T)/logs/12_view_lef.log 2>&1

# Each corner's model is written in a session of its own, so that no view
# takes another corner's delays. The written model is moved to the routed
# top's own pin timing, and the moved view must then give that timing within
# 0.5 ps, as for the slice.
TOP_VIEW_TIMING := $(COMMON_FLOW)/view_timing.py $(COMMON_FLOW)/port_timing.tcl

$(T)/handoff/kafue_perm_%.lib: $(T)/final.odb $(TOP_SDC) $(TOP_FLOW)/views.tcl $(TOP_VIEW_TIMING) $(SLICE_ABSTRACT)
	@mkdir -p $(T)/handoff/$*
	$(TOP_ROUTE_ENV) VIEW=$* VIEW_STEP=model $(PNR) $(TOP_FLOW)/views.tcl > $(T)/logs/12_view_$*.log 2>&1
	$(TOP_ROUTE_ENV) VIEW=$* VIEW_STEP=layout $(PNR) $(TOP_FLOW)/views.tcl > $(T)/logs/12_view_$*_layout.log 2>&1
	$(TOP_ROUTE_ENV) VIEW=$* VIEW_STEP=probe PROBE_LIB=$(T)/handoff/$*/kafue_perm_$*_model.lib PROBE_OUT=$(T)/handoff/$*/model.tsv \
	    $(PNR) $(TOP_FLOW)/views.tcl > $(T)/logs/12_view_$*_model.log 2>&1
	python3 $(COMMON_FLOW)/view_timing.py correct --raw $(T)/handoff/$*/kafue_perm_$*_model.lib \
	    --true $(T)/handoff/$*/layout.tsv --view $(T)/handoff/$*/model.tsv --registers $(T)/handoff/$*/layout_registers.tsv \
	    --capacitance $(T)/handoff/$*/layout_capacitance.tsv \
	    --ports $(T)/handoff/$*/ports.tsv --out $(T)/handoff/$*/kafue_perm_$*.lib --report $(T)/handoff/$*/moves.tsv
	$(TOP_ROUTE_ENV) VIEW=$* VIEW_STEP=probe PROBE_LIB=$(T)/handoff/$*/kafue_perm_$*.lib PROBE_OUT=$(T)/handoff/$*/view.tsv \
	    $(PNR) $(TOP_FLOW)/views.tcl > $(T)/logs/12_view_$*_view.log 2>&1
	python3 $(COMMON_FLOW)/view_timing.py compare --limit 0.5 --true $(T)/handoff/$*/layout.tsv \
	    --view $(T)/handoff/$*/view.tsv --report $(T)/handoff/$*/compare.txt
	cp $(T)/handoff/$*/kafue_perm_$*.lib $@

TOP_VIEWS := $(T)/handoff/kafue_perm.lef $(foreach corner,SS TT FF,$(T)/handoff/kafue_perm_$(corner).lib)

# ------------------------------------------------------------------------------
# Stand-alone constraints
# ------------------------------------------------------------------------------

# The routed top as it is handed off, with its slice views and parasitics.
# HANDOFF_LAYOUT names what builds them, so that a copy of a layout can stand
# in without its rules.
HANDOFF_ODB         ?= $(T)/final.odb
HANDOFF_TOP_NETLIST ?= $(T)/final.v
HANDOFF_LEFS        ?= $(TOP_LEFS)
HANDOFF_PARASITICS  ?= $(T)/final_extracted.spef
HANDOFF_SLICE_VIEWS ?= $(SLICE_ABSTRACT_DIR)
HANDOFF_LAYOUT      ?= $(TOP_TIMING) $(SLICE_ABSTRACT)

# One SDC for each mode and corner, because every port delay holds the clock
# insertion of its corner. Each is measured in a session that loads its
# corner alone, since with several corners loaded a fast view takes slow
# delays.
HANDOFF_SDC_MODES   := func shift
HANDOFF_SDC_CORNERS := SS TT FF
HANDOFF_SDC_DIR     ?= $(HANDOFF_WORK)/sdc
HANDOFF_SDCS        := $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_SDC_DIR)/kafue_perm_$(mode)_$(corner).sdc))

HANDOFF_CORNER_NAME_SS := SS (0.63 V, 100 C)
HANDOFF_CORNER_NAME_TT := TT (0.70 V, 25 C)
HANDOFF_CORNER_NAME_FF := FF (0.77 V, 0 C)

# Argument: corner
handoff_session = TOP_FLOW=$(TOP_FLOW) SLICE_VIEWS=$(HANDOFF_SLICE_VIEWS) HANDOFF_ODB=$(HANDOFF_ODB) \
                  HANDOFF_CORNER=$(1) HANDOFF_SPEF=$(subst CORNER,$(1),$(HANDOFF_PARASITICS))

# Arguments: mode, corner
define handoff_sdc_rule
$(HANDOFF_SDC_DIR)/kafue_perm_$(1)_$(2).sdc: constraints/kafue_perm_$(1).sdc $(HANDOFF_LAYOUT) $(TOP_FLOW)/handoff_sdc.tcl $(TOP_FLOW)/handoff.py
	@rm -rf $(HANDOFF_SDC_DIR)/$(1)_$(2) && mkdir -p $(HANDOFF_SDC_DIR)/$(1)_$(2)
	$(call handoff_session,$(2)) HANDOFF_STEP=project HANDOFF_MODE=$(1) HANDOFF_SDC=$$< HANDOFF_OUT=$(HANDOFF_SDC_DIR)/$(1)_$(2) \
	    $$(PNR) $(TOP_FLOW)/handoff_sdc.tcl > $(HANDOFF_SDC_DIR)/$(1)_$(2)/project.log 2>&1
	$(HANDOFF_PYTHON) $(TOP_FLOW)/handoff.py sdc --timer $(HANDOFF_SDC_DIR)/$(1)_$(2)/timer.sdc \
	    --references $(HANDOFF_SDC_DIR)/$(1)_$(2)/references.tsv --ports $(HANDOFF_SDC_DIR)/$(1)_$(2)/ports.tsv \
	    --mode $(1) --corner $(2) --corner-name "$(HANDOFF_CORNER_NAME_$(2))" --corners "$(HANDOFF_SDC_CORNERS)" --out $$@

endef
$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

# Each SDC is read afresh on the routed top at its own corner, and every
# port's arrival or required time and the worst slacks must equal those of
# the project's SDC at that corner. A second timer reads it on the routed
# netlist, and neither may warn while it reads. MODE and CORNER in a path
# stand for the pair being checked. Every mode must pass at every corner,
# so a shortened list of modes or corners fails in the last step.
HANDOFF_CHECK_MODES   ?= $(HANDOFF_SDC_MODES)
HANDOFF_CHECK_CORNERS ?= $(HANDOFF_SDC_CORNERS)
HANDOFF_CHECK_SDC     ?= $(HANDOFF_SDC_DIR)/kafue_perm_MODE_CORNER.sdc
HANDOFF_CHECK_PROJECT ?= $(HANDOFF_SDC_DIR)/MODE_CORNER
HANDOFF_CHECK_OUT     ?= $(HANDOFF_SDC_DIR)/check

handoff_check_path = $(subst CORNER,$(2),$(subst MODE,$(1),$(3)))

# Arguments: mode, corner. A failed pair does not stop the others.
define handoff_check
@echo "hand-off SDC: $(1) at $(2)"
@mkdir -p $(HANDOFF_CHECK_OUT)/$(1)_$(2)
@$(call handoff_session,$(2)) HANDOFF_STEP=handoff HANDOFF_MODE=$(1) \
    HANDOFF_SDC=$(call handoff_check_path,$(1),$(2),$(HANDOFF_CHECK_SDC)) HANDOFF_OUT=$(HANDOFF_CHECK_OUT)/$(1)_$(2) \
    $(PNR) $(TOP_FLOW)/handoff_sdc.tcl > $(HANDOFF_CHECK_OUT)/$(1)_$(2)/handoff.log 2>&1 \
    || echo "the session stopped with an error ($(HANDOFF_CHECK_OUT)/$(1)_$(2)/handoff.log)"
@TOP_FLOW=$(TOP_FLOW) SLICE_VIEWS=$(HANDOFF_SLICE_VIEWS) HANDOFF_CORNER=$(2) HANDOFF_MODE=$(1) \
    HANDOFF_SDC=$(call handoff_check_path,$(1),$(2),$(HANDOFF_CHECK_SDC)) HANDOFF_NETLIST=$(HANDOFF_TOP_NETLIST) HANDOFF_LEFS="$(HANDOFF_LEFS)" \
    $(VIEWER) -threads $(HANDOFF_THREADS) $(TOP_FLOW)/handoff_read.tcl > $(HANDOFF_CHECK_OUT)/$(1)_$(2)/reader.log 2>&1 \
    || echo "the second timer stopped with an error ($(HANDOFF_CHECK_OUT)/$(1)_$(2)/reader.log)"
@$(HANDOFF_PYTHON) $(TOP_FLOW)/handoff.py compare --sdc $(call handoff_check_path,$(1),$(2),$(HANDOFF_CHECK_SDC)) \
    --mode $(1) --corner $(2) --corner-name "$(HANDOFF_CORNER_NAME_$(2))" --name-warning '$(TIMER_NAME_WARNING)' \
    --project $(call handoff_check_path,$(1),$(2),$(HANDOFF_CHECK_PROJECT)) --handoff $(HANDOFF_CHECK_OUT)/$(1)_$(2) || true

endef

.PHONY: handoff-sdc check-handoff-sdc
handoff-sdc: $(HANDOFF_SDCS)

check-handoff-sdc: PNR_THREADS = $(HANDOFF_THREADS)
check-handoff-sdc: $(HANDOFF_SDCS)
	@rm -rf $(HANDOFF_CHECK_OUT) && mkdir -p $(HANDOFF_CHECK_OUT)
	$(foreach mode,$(HANDOFF_CHECK_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(call handoff_check,$(mode),$(corner))))
	@$(HANDOFF_PYTHON) $(TOP_FLOW)/handoff.py verdict --folder $(HANDOFF_CHECK_OUT) \
	    --modes "$(HANDOFF_SDC_MODES)" --corners "$(HANDOFF_SDC_CORNERS)"

# ------------------------------------------------------------------------------
# Integration figures
# ------------------------------------------------------------------------------

# Clock arrival at every register of both levels, timed flat at each corner,
# and what the reports of the layout say of the chains, the abstract and the
# bumps
HANDOFF_FIGURES_DIR      ?= $(HANDOFF_WORK)/figures
HANDOFF_CORNERS          := SS TT FF
HANDOFF_SLICE_NETLIST    ?= build/slice/final.v
HANDOFF_SLICE_PARASITICS ?= build/slice/final_func_CORNER.spef
HANDOFF_SLICE_LAYOUT     ?= $(SLICE_TIMING)
HANDOFF_CLOCK_TABLES     := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_FIGURES_DIR)/clocks/flat_$(corner).tsv)

FIGURES_CLOCKS       ?= $(HANDOFF_FIGURES_DIR)/clocks
FIGURES_CHAINS       ?= $(T)/reports/4_chains.txt
FIGURES_SLICE_CHAINS ?= $(SLICE_CHAINS)
FIGURES_TOP_SWAP     ?= $(T)/reports/4_scan_swap.txt
FIGURES_SLICE_SWAP   ?= build/slice/reports/4_scan_swap.txt
FIGURES_LEF          ?= $(T)/handoff/kafue_perm.lef
FIGURES_NETLIST      ?= $(HANDOFF_TOP_NETLIST)
FIGURES_BUMPS        ?= $(T)/reports/3_bumps.txt
FIGURES_OUT          ?= $(HANDOFF_FIGURES_DIR)/integration_figures.txt

$(HANDOFF_FIGURES_DIR)/clocks/flat_%.tsv: $(HANDOFF_LAYOUT) $(HANDOFF_SLICE_LAYOUT) $(TOP_SDC) $(TOP_FLOW)/handoff_clocks.tcl
	@mkdir -p $(dir $@)
	TOP_FLOW=$(TOP_FLOW) CLOCKS_CORNER=$* CLOCKS_SDC=$(TOP_SDC) CLOCKS_TABLE=$@ \
	CLOCKS_TOP_NETLIST=$(HANDOFF_TOP_NETLIST) CLOCKS_TOP_SPEF=$(subst CORNER,$*,$(HANDOFF_PARASITICS)) \
	CLOCKS_SLICE_NETLIST=$(HANDOFF_SLICE_NETLIST) CLOCKS_SLICE_SPEF=$(subst CORNER,$*,$(HANDOFF_SLICE_PARASITICS)) \
	    $(PNR) $(TOP_FLOW)/handoff_clocks.tcl > $(basename $@).log 2>&1

.PHONY: integration-figures
integration-figures: $(HANDOFF_CLOCK_TABLES) $(FIGURES_LEF) $(FIGURES_NETLIST)
	$(HANDOFF_PYTHON) $(TOP_FLOW)/handoff.py figures --run $(HANDOFF_RUN) --layout $(HANDOFF_ODB) \
	    --clocks $(FIGURES_CLOCKS) --corners "$(HANDOFF_CORNERS)" \
	    --chains $(FIGURES_CHAINS) --slice-chains $(FIGURES_SLICE_CHAINS) \
	    --top-swap $(FIGURES_TOP_SWAP) --slice-swap $(FIGURES_SLICE_SWAP) \
	    --lef $(FIGURES_LEF) --netlist $(FIGURES_NETLIST) --bumps $(FIGURES_BUMPS) --out $(FIGURES_OUT)

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# The hand-off checks on faulty copies of their inputs and with an input
# missing. Each case is the text that its failure must print, a bar, and the
# target with its variables. Each must fail in the check, not in make, and
# for its own reason, because a shortened list of modes or corners fails the
# SDC check anyway.
HANDOFF_BAD := $(HANDOFF_WORK)/bad-inputs

HANDOFF_BAD_ONE_PAIR = check-handoff-sdc HANDOFF_CHECK_MODES=func HANDOFF_CHECK_CORNERS=SS

HANDOFF_BAD_CASES = \
    "ps in the project session|$(HANDOFF_BAD_ONE_PAIR) HANDOFF_CHECK_SDC=$(HANDOFF_BAD)/altered_MODE_CORNER.sdc HANDOFF_CHECK_OUT=$(HANDOFF_BAD)/altered" \
    "source is not a constraint|$(HANDOFF_BAD_ONE_PAIR) HANDOFF_CHECK_SDC=$(HANDOFF_BAD)/sourced_MODE_CORNER.sdc HANDOFF_CHECK_OUT=$(HANDOFF_BAD)/sourced" \
    "unmatched name|$(HANDOFF_BAD_ONE_PAIR) HANDOFF_CHECK_SDC=$(HANDOFF_BAD)/renamed_MODE_CORNER.sdc HANDOFF_CHECK_OUT=$(HANDOFF_BAD)/renamed" \
    "missing_func_SS.sdc is missing|$(HANDOFF_BAD_ONE_PAIR) HANDOFF_CHECK_SDC=$(HANDOFF_BAD)/missing_MODE_CORNER.sdc HANDOFF_CHECK_OUT=$(HANDOFF_BAD)/missing" \
    "is not parsed|$(HANDOFF_BAD_ONE_PAIR) HANDOFF_CHECK_PROJECT=$(HANDOFF_BAD)/cut_project HANDOFF_CHECK_OUT=$(HANDOFF_BAD)/cut" \
    "ps in the project session|check-handoff-sdc HANDOFF_CHECK_MODES=func HANDOFF_CHECK_CORNERS=FF HANDOFF_CHECK_SDC=$(HANDOFF_SDC_DIR)/kafue_perm_MODE_SS.sdc HANDOFF_CHECK_OUT=$(HANDOFF_BAD)/slow_at_fast" \
    "handoff.log did not finish|$(HANDOFF_BAD_ONE_PAIR) HANDOFF_PARASITICS=$(HANDOFF_BAD)/missing_CORNER.spef HANDOFF_CHECK_OUT=$(HANDOFF_BAD)/stopped" \
    "shift at FF has no result|$(HANDOFF_BAD_ONE_PAIR) HANDOFF_CHECK_OUT=$(HANDOFF_BAD)/one_pair" \
    "is cut short|integration-figures FIGURES_CLOCKS=$(HANDOFF_BAD)/clocks_cut FIGURES_OUT=$(HANDOFF_BAD)/figures_cut.txt" \
    "flat_FF.tsv is missing|integration-figures FIGURES_CLOCKS=$(HANDOFF_BAD)/clocks_missing FIGURES_OUT=$(HANDOFF_BAD)/figures_missing.txt" \
    "line 6 is not parsed|integration-figures FIGURES_CHAINS=$(HANDOFF_BAD)/chains_garbled.txt FIGURES_OUT=$(HANDOFF_BAD)/figures_chains.txt" \
    "kafue_perm.gds is missing|handoff-readme HANDOFF=$(HANDOFF_BAD)/partial"

.PHONY: check-handoff-bad-inputs
check-handoff-bad-inputs: $(HANDOFF_SDCS) $(HANDOFF_CLOCK_TABLES)
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	$(HANDOFF_PYTHON) $(TOP_FLOW)/handoff.py bad-inputs --sdc $(HANDOFF_SDC_DIR)/kafue_perm_func_SS.sdc \
	    --project $(HANDOFF_SDC_DIR)/func_SS --clocks $(FIGURES_CLOCKS) --chains $(FIGURES_CHAINS) --out $(HANDOFF_BAD)
	@passed=0; index=0; \
	for case in $(HANDOFF_BAD_CASES); do \
	    index=$$((index + 1)); \
	    expected=$${case%%|*}; command=$${case#*|}; \
	    if eval $(CHECKS_SUBMAKE) --no-print-directory $$command > $(HANDOFF_BAD)/case_$$index.log 2>&1; then \
	        echo "PASSED ON A BAD INPUT: $$command"; \
	    elif ! grep -q 'FAIL' $(HANDOFF_BAD)/case_$$index.log || ! grep -qF "$$expected" $(HANDOFF_BAD)/case_$$index.log; then \
	        echo "FAILED FOR ANOTHER REASON: $$command, no line with '$$expected' ($(HANDOFF_BAD)/case_$$index.log)"; \
	    else \
	        passed=$$((passed + 1)); \
	        echo "fails as it should: $$command"; \
	        grep -F "$$expected" $(HANDOFF_BAD)/case_$$index.log | head -2 | sed 's/^/    /'; \
	    fi; \
	done; \
	echo "check-handoff-bad-inputs: $$passed of $$index bad inputs failed their check"; \
	test $$passed -eq $$index

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

# The drop maps come from the IR analysis, which writes them into this
# folder. The hand-off takes them as they are and stops without them.
IR_MAPS_DIR ?= build/ir-work/maps

# The slice is built in a make of its own first, because the top reads the
# slice's views when its makefile is read: built in the same make, the top
# would be synthesized without them. The IR maps come from the whole-block
# solve of both levels' sign-off layouts at the power of the power-virus
# window, whose runs are made first where they are missing.
.PHONY: handoff handoff-folder
handoff:
	$(MAKE) --no-print-directory $(SLICE_ABSTRACT) $(SLICE_TIMING) $(SLICE_GDS)
	@test -f $(SLICE_SIGNOFF)/power/instances.tsv || $(MAKE) --no-print-directory signoff-slice
	@test -f $(TOP_SIGNOFF)/power/instances.tsv || $(MAKE) --no-print-directory signoff-top
	@test -f $(VIRUS_OUT)/summary.json || $(MAKE) --no-print-directory virus-power
	$(MAKE) --no-print-directory ir-maps IR_MAPS=$(IR_MAPS_DIR)
	$(MAKE) --no-print-directory handoff-folder

# GDS with the slices inside, LEF and Liberty of the top, the routed netlists
# of both levels, the extracted parasitics, the stand-alone constraints of
# both modes at each corner, the integration figures, the drop maps and the
# spare cells of both levels
handoff-folder: $(T)/final.gds $(TOP_VIEWS) $(TOP_TIMING) $(SLICE_ABSTRACT) $(SLICE_TIMING) $(SLICE_GDS) \
                check-handoff-sdc integration-figures spare-list
	@test -d $(IR_MAPS_DIR) && test -n "$$(ls -A $(IR_MAPS_DIR))" \
	    || { echo "handoff: FAIL: no IR maps in $(IR_MAPS_DIR). Build the drop maps first, or name their folder with IR_MAPS_DIR=..."; exit 1; }
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/slice
	cp $(T)/final.gds $(HANDOFF)/kafue_perm.gds
	cp $(TOP_VIEWS) $(HANDOFF)/
	cp $(HANDOFF_TOP_NETLIST) $(HANDOFF)/kafue_perm.v
	for corner in SS TT FF; do cp $(subst CORNER,$$corner,$(HANDOFF_PARASITICS)) $(HANDOFF)/kafue_perm_$$corner.spef; done
	cp $(HANDOFF_SDCS) $(HANDOFF)/
	cp $(FIGURES_OUT) $(HANDOFF)/integration_figures.txt
	cp $(SPARES_OUT)/top_spares.tsv $(HANDOFF)/kafue_perm_spares.tsv
	cp $(SPARES_OUT)/slice_spares.tsv $(HANDOFF)/slice/perm_slice_spares.tsv
	cp -r $(IR_MAPS_DIR) $(HANDOFF)/ir_maps
	cp $(SLICE_GDS) $(HANDOFF)/slice/perm_slice.gds
	cp $(SLICE_ABSTRACT) $(HANDOFF)/slice/
	cp $(HANDOFF_SLICE_NETLIST) $(HANDOFF)/slice/perm_slice.v
	for corner in SS TT FF; do cp $(subst CORNER,$$corner,$(HANDOFF_SLICE_PARASITICS)) $(HANDOFF)/slice/perm_slice_$$corner.spef; done
	$(HANDOFF_README)

# Every file of the folder listed with its size and sum, and none missing
HANDOFF_README = $(HANDOFF_PYTHON) $(TOP_FLOW)/handoff.py readme --run $(HANDOFF_RUN) --folder $(HANDOFF)

.PHONY: handoff-readme
handoff-readme:
	$(HANDOFF_README)

# ------------------------------------------------------------------------------
# Whole sign-off
# ------------------------------------------------------------------------------

# Every level from its sources to GDS, the sign-off command on the slice and
# then the top, and the project's own checks. Each step runs even if one
# before it failed, and the last line counts them. Earlier releases are
# rebuilt from their own commits (README).
SIGNOFF_STEPS ?= python-packages signoff-slice signoff-top layout-timing checks check-flat-timing \
                 check-partition-budgets check-clock-tracking virus-power check-block-ir top-ir-analysis \
                 slice-ir-analysis check-summed-ir ir-bump-shift check-views check-spare-reach scan-port-report \
                 check-handoff-sdc

.PHONY: signoff $(SIGNOFF_STEPS)

# The IR maps are drawn with matplotlib, which the machine may lack.
python-packages:
	python3 -c 'import matplotlib' 2>/dev/null || python3 -m pip install matplotlib

signoff:
	@mkdir -p build/signoff
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    if $(MAKE) --no-print-directory $$step > build/signoff/$$step.log 2>&1; then \
	        passed=$$((passed + 1)); echo "$$step: pass"; \
	    else \
	        failed=$$((failed + 1)); echo "$$step: FAIL"; tail -5 build/signoff/$$step.log; \
	    fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGNOFF_RECORD=--record renews each run's figures in runs/signoff.csv.
SIGNOFF_RECORD ?=

signoff-slice: build/slice/final.gds $(SLICE_ABSTRACT)
	$(SIGNOFF) run signoff/perm_slice.toml -j 8 $(SIGNOFF_RECORD)

signoff-top: $(T)/final.gds
	$(SIGNOFF) run signoff/kafue_perm.toml -j 8 $(SIGNOFF_RECORD)

# The clock slew check reads each level's own extracted parasitics.
layout-timing: $(SLICE_TIMING) $(TOP_TIMING)
