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
HANDOFF_PARASITICS  ?= $(T)/final_func_CORNER.spef
HANDOFF_SLICE_VIEWS ?= $(SLICE_ABSTRACT_DIR)
HANDOFF_LAYOUT      ?= $(TOP_TIMING) $(SLICE_ABSTRACT)

# Port delays are measured at the slow corner, where the budgets were set.
HANDOFF_SDC_CORNER      := SS
HANDOFF_SDC_CORNER_NAME := SS (0.63 V, 100 C)
HANDOFF_SDC_DIR         ?= $(HANDOFF_WORK)/sdc
HANDOFF_SDCS            := $(foreach mode,func shift,$(HANDOFF_SDC_DIR)/kafue_perm_$(mode).sdc)

HANDOFF_SESSION = TOP_FLOW=$(TOP_FLOW) SLICE_VIEWS=$(HANDOFF_SLICE_VIEWS) HANDOFF_ODB=$(HANDOFF_ODB) \
                  HANDOFF_CORNER=$(HANDOFF_SDC_CORNER) HANDOFF_SPEF=$(subst CORNER,$(HANDOFF_SDC_CORNER),$(HANDOFF_PARASITICS))

$(HANDOFF_SDC_DIR)/kafue_perm_%.sdc: constraints/kafue_perm_%.sdc $(HANDOFF_LAYOUT) $(TOP_FLOW)/handoff_sdc.tcl $(TOP_FLOW)/handoff.py
	@rm -rf $(HANDOFF_SDC_DIR)/$* && mkdir -p $(HANDOFF_SDC_DIR)/$*
	$(HANDOFF_SESSION) HANDOFF_STEP=project HANDOFF_MODE=$* HANDOFF_SDC=$< HANDOFF_OUT=$(HANDOFF_SDC_DIR)/$* \
	    $(PNR) $(TOP_FLOW)/handoff_sdc.tcl > $(HANDOFF_SDC_DIR)/$*/project.log 2>&1
	$(HANDOFF_PYTHON) $(TOP_FLOW)/handoff.py sdc --timer $(HANDOFF_SDC_DIR)/$*/timer.sdc \
	    --references $(HANDOFF_SDC_DIR)/$*/references.tsv --ports $(HANDOFF_SDC_DIR)/$*/ports.tsv \
	    --mode $* --corner-name "$(HANDOFF_SDC_CORNER_NAME)" --out $@

# Each SDC is read afresh on the routed top, and every port's arrival or
# required time and the worst slacks must equal those of the project's SDC.
# A second timer reads it on the routed netlist, and neither may warn while
# it reads. MODE in a path stands for func or shift.
HANDOFF_CHECK_MODES   ?= func shift
HANDOFF_CHECK_SDC     ?= $(HANDOFF_SDC_DIR)/kafue_perm_MODE.sdc
HANDOFF_CHECK_PROJECT ?= $(HANDOFF_SDC_DIR)/MODE
HANDOFF_CHECK_OUT     ?= $(HANDOFF_SDC_DIR)/check

.PHONY: handoff-sdc check-handoff-sdc
handoff-sdc: $(HANDOFF_SDCS)

check-handoff-sdc: PNR_THREADS = $(HANDOFF_THREADS)
check-handoff-sdc: $(HANDOFF_SDCS)
	@status=0; \
	for mode in $(HANDOFF_CHECK_MODES); do \
	    sdc=$(HANDOFF_CHECK_SDC); sdc=$${sdc//MODE/$$mode}; \
	    project=$(HANDOFF_CHECK_PROJECT); project=$${project//MODE/$$mode}; \
	    out=$(HANDOFF_CHECK_OUT)/$$mode; \
	    rm -rf $$out && mkdir -p $$out; \
	    echo "hand-off SDC: $$mode"; \
	    $(HANDOFF_SESSION) HANDOFF_STEP=handoff HANDOFF_MODE=$$mode HANDOFF_SDC=$$sdc HANDOFF_OUT=$$out \
	        $(PNR) $(TOP_FLOW)/handoff_sdc.tcl > $$out/handoff.log 2>&1 \
	        || echo "the session stopped with an error ($$out/handoff.log)"; \
	    TOP_FLOW=$(TOP_FLOW) SLICE_VIEWS=$(HANDOFF_SLICE_VIEWS) HANDOFF_CORNER=$(HANDOFF_SDC_CORNER) \
	    HANDOFF_MODE=$$mode HANDOFF_SDC=$$sdc HANDOFF_NETLIST=$(HANDOFF_TOP_NETLIST) HANDOFF_LEFS="$(HANDOFF_LEFS)" \
	        $(VIEWER) -threads $(HANDOFF_THREADS) $(TOP_FLOW)/handoff_read.tcl > $$out/reader.log 2>&1 \
	        || echo "the second timer stopped with an error ($$out/reader.log)"; \
	    $(HANDOFF_PYTHON) $(TOP_FLOW)/handoff.py compare --sdc $$sdc --log $$out/handoff.log --reader-log $$out/reader.log \
	        --name-warning '$(TIMER_NAME_WARNING)' \
	        --project $$project/ports.tsv --project-summary $$project/summary.tsv \
	        --handoff $$out/ports.tsv --handoff-summary $$out/summary.tsv --report $$out/report.txt || status=1; \
	done; \
	exit $$status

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
# missing. Each must fail in the check, not in make.
HANDOFF_BAD := $(HANDOFF_WORK)/bad-inputs

HANDOFF_BAD_CASES = \
    "check-handoff-sdc HANDOFF_CHECK_MODES=func HANDOFF_CHECK_SDC=$(HANDOFF_BAD)/altered_MODE.sdc HANDOFF_CHECK_OUT=$(HANDOFF_BAD)/altered" \
    "check-handoff-sdc HANDOFF_CHECK_MODES=func HANDOFF_CHECK_SDC=$(HANDOFF_BAD)/sourced_MODE.sdc HANDOFF_CHECK_OUT=$(HANDOFF_BAD)/sourced" \
    "check-handoff-sdc HANDOFF_CHECK_MODES=func HANDOFF_CHECK_SDC=$(HANDOFF_BAD)/renamed_MODE.sdc HANDOFF_CHECK_OUT=$(HANDOFF_BAD)/renamed" \
    "check-handoff-sdc HANDOFF_CHECK_MODES=func HANDOFF_CHECK_SDC=$(HANDOFF_BAD)/missing_MODE.sdc HANDOFF_CHECK_OUT=$(HANDOFF_BAD)/missing" \
    "check-handoff-sdc HANDOFF_CHECK_MODES=func HANDOFF_CHECK_PROJECT=$(HANDOFF_BAD)/cut HANDOFF_CHECK_OUT=$(HANDOFF_BAD)/cut" \
    "integration-figures FIGURES_CLOCKS=$(HANDOFF_BAD)/clocks_cut FIGURES_OUT=$(HANDOFF_BAD)/figures_cut.txt" \
    "integration-figures FIGURES_CLOCKS=$(HANDOFF_BAD)/clocks_missing FIGURES_OUT=$(HANDOFF_BAD)/figures_missing.txt" \
    "integration-figures FIGURES_CHAINS=$(HANDOFF_BAD)/chains_garbled.txt FIGURES_OUT=$(HANDOFF_BAD)/figures_chains.txt" \
    "handoff-readme HANDOFF=$(HANDOFF_BAD)/partial"

.PHONY: check-handoff-bad-inputs
check-handoff-bad-inputs: $(HANDOFF_SDCS) $(HANDOFF_CLOCK_TABLES)
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	$(HANDOFF_PYTHON) $(TOP_FLOW)/handoff.py bad-inputs --sdc $(HANDOFF_SDC_DIR)/kafue_perm_func.sdc \
	    --project $(HANDOFF_SDC_DIR)/func --clocks $(FIGURES_CLOCKS) --chains $(FIGURES_CHAINS) --out $(HANDOFF_BAD)
	@passed=0; index=0; \
	for case in $(HANDOFF_BAD_CASES); do \
	    index=$$((index + 1)); \
	    if eval $(CHECKS_SUBMAKE) --no-print-directory $$case > $(HANDOFF_BAD)/case_$$index.log 2>&1; then \
	        echo "PASSED ON A BAD INPUT: $$case"; \
	    elif ! grep -q 'FAIL' $(HANDOFF_BAD)/case_$$index.log; then \
	        echo "FAILED FOR ANOTHER REASON: $$case ($(HANDOFF_BAD)/case_$$index.log)"; \
	    else \
	        passed=$$((passed + 1)); \
	        echo "fails as it should: $$case"; \
	        grep 'FAIL' $(HANDOFF_BAD)/case_$$index.log | grep -v 'check-handoff-sdc: FAIL (' | head -2 | sed 's/^/    /'; \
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
# would be synthesized without them.
.PHONY: handoff handoff-folder
# The IR maps sum the drops of both levels' sign-off runs, which are run
# first where they are missing.
handoff:
	$(MAKE) --no-print-directory $(SLICE_ABSTRACT) $(SLICE_TIMING) $(SLICE_GDS)
	@test -f $(SLICE_SIGNOFF)/ir/VDD.voltage.csv || $(MAKE) --no-print-directory signoff-slice
	@test -f $(TOP_SIGNOFF)/ir/VDD.voltage.csv || $(MAKE) --no-print-directory signoff-top
	$(MAKE) --no-print-directory ir-maps IR_MAPS=$(IR_MAPS_DIR)
	$(MAKE) --no-print-directory handoff-folder

# GDS with the slices inside, LEF and Liberty of the top, the routed netlists
# of both levels, the extracted parasitics, the stand-alone constraints of
# both modes, the integration figures and the drop maps
handoff-folder: $(T)/final.gds $(TOP_VIEWS) $(TOP_TIMING) $(SLICE_ABSTRACT) $(SLICE_TIMING) $(SLICE_GDS) \
                check-handoff-sdc integration-figures
	@test -d $(IR_MAPS_DIR) && test -n "$$(ls -A $(IR_MAPS_DIR))" \
	    || { echo "handoff: FAIL: no IR maps in $(IR_MAPS_DIR). Build the drop maps first, or name their folder with IR_MAPS_DIR=..."; exit 1; }
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/slice
	cp $(T)/final.gds $(HANDOFF)/kafue_perm.gds
	cp $(TOP_VIEWS) $(HANDOFF)/
	cp $(T)/final.v $(HANDOFF)/kafue_perm.v
	for corner in SS TT FF; do cp $(T)/final_func_$$corner.spef $(HANDOFF)/kafue_perm_$$corner.spef; done
	cp $(HANDOFF_SDCS) $(HANDOFF)/
	cp $(FIGURES_OUT) $(HANDOFF)/integration_figures.txt
	cp -r $(IR_MAPS_DIR) $(HANDOFF)/ir_maps
	cp $(SLICE_GDS) $(HANDOFF)/slice/perm_slice.gds
	cp $(SLICE_ABSTRACT) $(HANDOFF)/slice/
	cp build/slice/final.v $(HANDOFF)/slice/perm_slice.v
	for corner in SS TT FF; do cp build/slice/final_func_$$corner.spef $(HANDOFF)/slice/perm_slice_$$corner.spef; done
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
# before it failed, and the last line counts them.
SIGNOFF_STEPS := python-packages signoff-slice signoff-top layout-timing checks check-flat-timing check-summed-ir check-views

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

signoff-slice: build/slice/final.gds $(SLICE_ABSTRACT)
	$(SIGNOFF) run signoff/perm_slice.toml -j 8

signoff-top: $(T)/final.gds
	$(SIGNOFF) run signoff/kafue_perm.toml -j 8

# The clock slew check reads each level's own extracted parasitics.
layout-timing: $(SLICE_TIMING) $(TOP_TIMING)
