# ==============================================================================
# measure.mk
# Hold cells and clock insertion of routed layouts
# ==============================================================================

MEASURE_OUT     ?= build/measure
MEASURE_THREADS := 4
MEASURE_PYTHON  ?= python3

# Layouts measured. CORNER in a parasitics path stands for SS, TT or FF.
TOP_SIGNOFF           ?= build/signoff/kafue_perm
SLICE_SIGNOFF         ?= build/signoff/perm_slice
MEASURE_SLICE_DB      ?= build/slice/final.odb
MEASURE_TOP_DB        ?= build/top/final.odb
MEASURE_SLICE_NETLIST ?= $(SLICE_SIGNOFF)/layout/final.v
MEASURE_SLICE_SPEF    ?= $(SLICE_SIGNOFF)/parasitics/CORNER.spef
MEASURE_TOP_NETLIST   ?= $(TOP_SIGNOFF)/layout/final.v
MEASURE_TOP_SPEF      ?= $(TOP_SIGNOFF)/parasitics/CORNER.spef

MEASURE_SLICE_SDC ?= constraints/perm_slice_func.sdc
MEASURE_TOP_SDC   ?= constraints/kafue_perm_func.sdc

# The constraints' on-chip variation, by which the clock paths are split
MEASURE_DERATES := --early 0.95 --late 1.05

.PHONY: slice-hold-classes top-hold-causes clock-insertion measure-bad-input
slice-hold-classes top-hold-causes clock-insertion measure-bad-input: PNR_THREADS = $(MEASURE_THREADS)

# One level at one corner in a session of its own, because a fast corner
# loaded beside a slow one can take its delays. Arguments: step, level,
# corner, output file and extra environment.
define clock_session
	CLOCK_STEP=$(1) CLOCK_LEVEL=$(2) CLOCK_CORNER=$(3) CLOCK_OUT=$(4) $(5) \
	CLOCK_LIBS="$(call asap7_libs,$(3))" \
	CLOCK_SDC=$(if $(filter flat,$(2)),$(MEASURE_TOP_SDC),$(MEASURE_SLICE_SDC)) \
	CLOCK_SLICE_NETLIST=$(MEASURE_SLICE_NETLIST) CLOCK_SLICE_SPEF=$(subst CORNER,$(3),$(MEASURE_SLICE_SPEF)) \
	CLOCK_TOP_NETLIST=$(MEASURE_TOP_NETLIST) CLOCK_TOP_SPEF=$(subst CORNER,$(3),$(MEASURE_TOP_SPEF)) \
	    $(PNR) flow/common/clock_insertion.tcl > $(4).log 2>&1
endef

# ------------------------------------------------------------------------------
# Hold cells of the slice
# ------------------------------------------------------------------------------

# Classes from the netlist, and the worst hold path through every delay cell
# at FF and SS, timed as hold repair timed them (scan_en free). The summary
# adds each class's mode, binding corner, delay and power at TT, and counts
# the cells whose paths keep the repair's margin without them.
MEASURE_SLICE_POWER ?= $(SLICE_SIGNOFF)/power/instances.tsv
MEASURE_HOLD_MARGIN ?= 10
MEASURE_LABEL       ?= $(MEASURE_SLICE_DB)

slice-hold-classes:
	@mkdir -p $(MEASURE_OUT)/slice
	HOLD_DB=$(MEASURE_SLICE_DB) HOLD_REPORT=$(MEASURE_OUT)/slice/hold_classes.txt \
	    $(PNR) flow/slice/hold_cells.tcl > $(MEASURE_OUT)/slice/hold_classes.log 2>&1
	$(call clock_session,hold,slice,FF,$(MEASURE_OUT)/slice/hold_FF.txt,CLOCK_HOLD_NAMES="hold*" CLOCK_HOLD_MASTERS="HB*")
	$(call clock_session,hold,slice,SS,$(MEASURE_OUT)/slice/hold_SS.txt,CLOCK_HOLD_NAMES="hold*" CLOCK_HOLD_MASTERS="HB*")
	$(MEASURE_PYTHON) flow/common/clock_insertion.py hold --level slice $(MEASURE_DERATES) \
	    --classes $(MEASURE_OUT)/slice/hold_classes.txt \
	    --paths FF=$(MEASURE_OUT)/slice/hold_FF.txt --paths SS=$(MEASURE_OUT)/slice/hold_SS.txt \
	    --table $(MEASURE_OUT)/slice/hold_paths.tsv --report $(MEASURE_OUT)/slice/hold_report.txt
	@cat $(MEASURE_OUT)/slice/hold_report.txt
	$(MEASURE_PYTHON) flow/common/hold_summary.py --paths $(MEASURE_OUT)/slice/hold_paths.tsv \
	    --power $(MEASURE_SLICE_POWER) --margin $(MEASURE_HOLD_MARGIN) --label "$(MEASURE_LABEL)" \
	    --out $(MEASURE_OUT)/slice/hold_summary.txt

# ------------------------------------------------------------------------------
# Hold cells of the top
# ------------------------------------------------------------------------------

# The top's own count by class, and its hold paths timed flat with every
# slice, whose port budgets count from the top's own registers.
top-hold-causes:
	@mkdir -p $(MEASURE_OUT)/top
	TOP_FLOW=flow/top HOLD_DB=$(MEASURE_TOP_DB) HOLD_REPORT=$(MEASURE_OUT)/top/hold_classes.txt \
	    $(PNR) flow/top/hold_cells.tcl > $(MEASURE_OUT)/top/hold_classes.log 2>&1
	$(call clock_session,hold,flat,FF,$(MEASURE_OUT)/top/hold_FF.txt,CLOCK_HOLD_NAMES="hold* port_hold*")
	$(call clock_session,hold,flat,SS,$(MEASURE_OUT)/top/hold_SS.txt,CLOCK_HOLD_NAMES="hold* port_hold*")
	$(MEASURE_PYTHON) flow/common/clock_insertion.py hold --level top $(MEASURE_DERATES) \
	    --classes $(MEASURE_OUT)/top/hold_classes.txt \
	    --paths FF=$(MEASURE_OUT)/top/hold_FF.txt --paths SS=$(MEASURE_OUT)/top/hold_SS.txt \
	    --table $(MEASURE_OUT)/top/hold_paths.tsv --report $(MEASURE_OUT)/top/hold_report.txt
	@cat $(MEASURE_OUT)/top/hold_report.txt

# ------------------------------------------------------------------------------
# Clock insertion
# ------------------------------------------------------------------------------

# The clock path of every core_clk register, of the slice alone and flat,
# at each corner
clock-insertion:
	@mkdir -p $(MEASURE_OUT)/clock
	$(call clock_session,tree,slice,SS,$(MEASURE_OUT)/clock/slice_SS.txt)
	$(call clock_session,tree,slice,TT,$(MEASURE_OUT)/clock/slice_TT.txt)
	$(call clock_session,tree,slice,FF,$(MEASURE_OUT)/clock/slice_FF.txt)
	$(call clock_session,tree,flat,SS,$(MEASURE_OUT)/clock/flat_SS.txt)
	$(call clock_session,tree,flat,TT,$(MEASURE_OUT)/clock/flat_TT.txt)
	$(call clock_session,tree,flat,FF,$(MEASURE_OUT)/clock/flat_FF.txt)
	$(MEASURE_PYTHON) flow/common/clock_insertion.py tree \
	    $(foreach corner,SS TT FF,--slice $(corner)=$(MEASURE_OUT)/clock/slice_$(corner).txt) \
	    $(foreach corner,SS TT FF,--flat $(corner)=$(MEASURE_OUT)/clock/flat_$(corner).txt) \
	    --report $(MEASURE_OUT)/clock/report.txt
	@cat $(MEASURE_OUT)/clock/report.txt

# ------------------------------------------------------------------------------
# Bad input
# ------------------------------------------------------------------------------

# A session without its parasitics must fail, and so must the tables of
# slice-hold-classes and clock-insertion, read again cut short or with a
# path whose hold time is garbled.
measure-bad-input:
	@mkdir -p $(MEASURE_OUT)/bad
	! CLOCK_STEP=hold CLOCK_LEVEL=slice CLOCK_CORNER=FF CLOCK_OUT=$(MEASURE_OUT)/bad/missing.txt \
	CLOCK_LIBS="$(call asap7_libs,FF)" CLOCK_SDC=$(MEASURE_SLICE_SDC) CLOCK_HOLD_NAMES="hold*" \
	CLOCK_SLICE_NETLIST=$(MEASURE_SLICE_NETLIST) CLOCK_SLICE_SPEF=$(MEASURE_OUT)/bad/none.spef \
	    $(PNR) flow/common/clock_insertion.tcl > $(MEASURE_OUT)/bad/missing.txt.log 2>&1
	test ! -e $(MEASURE_OUT)/bad/missing.txt
	head -n 2000 $(MEASURE_OUT)/clock/flat_FF.txt > $(MEASURE_OUT)/bad/flat_FF.txt
	cp $(MEASURE_OUT)/clock/flat_FF.txt.session $(MEASURE_OUT)/bad/flat_FF.txt.session
	! $(MEASURE_PYTHON) flow/common/clock_insertion.py tree \
	    --flat FF=$(MEASURE_OUT)/bad/flat_FF.txt --report $(MEASURE_OUT)/bad/clock.txt
	sed '0,/library hold time/s//library hold tme/' $(MEASURE_OUT)/slice/hold_FF.txt > $(MEASURE_OUT)/bad/hold_FF.txt
	cp $(MEASURE_OUT)/slice/hold_FF.txt.session $(MEASURE_OUT)/bad/hold_FF.txt.session
	! $(MEASURE_PYTHON) flow/common/clock_insertion.py hold --level slice $(MEASURE_DERATES) \
	    --classes $(MEASURE_OUT)/slice/hold_classes.txt \
	    --paths FF=$(MEASURE_OUT)/bad/hold_FF.txt \
	    --table $(MEASURE_OUT)/bad/hold_paths.tsv --report $(MEASURE_OUT)/bad/hold.txt
	grep -v '^\\\?hold' $(MEASURE_SLICE_POWER) > $(MEASURE_OUT)/bad/no_hold.tsv
	! $(MEASURE_PYTHON) flow/common/hold_summary.py --paths $(MEASURE_OUT)/slice/hold_paths.tsv \
	    --power $(MEASURE_OUT)/bad/no_hold.tsv --margin $(MEASURE_HOLD_MARGIN) --label bad \
	    --out $(MEASURE_OUT)/bad/summary.txt 2> $(MEASURE_OUT)/bad/summary.log
	grep -q 'lists no power for the cell' $(MEASURE_OUT)/bad/summary.log
	test ! -e $(MEASURE_OUT)/bad/summary.txt
	@echo "measure-bad-input: every bad input failed"

# ------------------------------------------------------------------------------
# Leakage
# ------------------------------------------------------------------------------

# Leakage of the slice, the top's own cells and the block at each corner,
# from the sign-off netlists of a build, against the workload power of the
# same sign-off runs. The label names the release, its commit and its run.
LEAKAGE_LABEL   ?=
LEAKAGE_BUILD   ?= build
LEAKAGE_OUT     ?= $(MEASURE_OUT)/leakage
LEAKAGE_CORNERS := SS TT FF
LEAKAGE_CLOCKS  := core_clk ring_clk
LEAKAGE_LIMIT   := 0.9
LEAKAGE_WINDOW  ?= $(LEAKAGE_BUILD)/checks/virus/summary.json

LEAKAGE_SLICE_SIGNOFF ?= $(LEAKAGE_BUILD)/signoff/perm_slice
LEAKAGE_TOP_SIGNOFF   ?= $(LEAKAGE_BUILD)/signoff/kafue_perm
LEAKAGE_SLICE_NETLIST ?= $(LEAKAGE_SLICE_SIGNOFF)/layout/final.v
LEAKAGE_TOP_NETLIST   ?= $(LEAKAGE_TOP_SIGNOFF)/layout/final.v

LEAKAGE_LIBS_SS = $(call asap7_libs,SS)
LEAKAGE_LIBS_TT = $(call asap7_libs,TT)
LEAKAGE_LIBS_FF = $(call asap7_libs,FF)

# Arguments: target, output, corners, the prefix of the Liberty lists
# (LEAKAGE_LIBS), and options that take the place of those given before them
define leakage_run
	$(MEASURE_PYTHON) checks/leakage.py --target $(1) --label "$(LEAKAGE_LABEL)" --out $(2) \
	    --slice-netlist $(LEAKAGE_SLICE_NETLIST) --slice-report $(LEAKAGE_SLICE_SIGNOFF)/report.json \
	    --slice-power $(LEAKAGE_SLICE_SIGNOFF)/power/instances.tsv \
	    --top-netlist $(LEAKAGE_TOP_NETLIST) --top-report $(LEAKAGE_TOP_SIGNOFF)/report.json \
	    --top-power $(LEAKAGE_TOP_SIGNOFF)/power/instances.tsv \
	    $(foreach corner,$(3),--liberty $(corner) $($(4)_$(corner))) \
	    --clocks $(LEAKAGE_CLOCKS) --limit $(LEAKAGE_LIMIT) $(if $(wildcard $(LEAKAGE_WINDOW)),--window $(LEAKAGE_WINDOW)) $(5)
endef

.PHONY: leakage leakage-bad-input spare-classes

leakage:
	@test -n "$(LEAKAGE_LABEL)" || { echo "leakage: FAIL: LEAKAGE_LABEL must be set"; exit 1; }
	@mkdir -p $(LEAKAGE_OUT)
	$(call leakage_run,leakage,$(LEAKAGE_OUT)/report.rst,$(LEAKAGE_CORNERS),LEAKAGE_LIBS)

# Each bad input is read at SS and TT beside good ones and must fail with its
# fault named and no report left. The limit is lifted in these runs, so that
# only the bad input can fail them. A limit below the measured share must
# fail too, with the report written.
LEAKAGE_BAD_OUT ?= $(MEASURE_OUT)/leakage-bad

LEAKAGE_MISSING_TT = $(filter-out %/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib,$(LEAKAGE_LIBS_TT)) \
                     $(LEAKAGE_BAD_OUT)/asap7sc7p5t_SEQ_RVT_TT_missing.lib
LEAKAGE_MISSING_SS = $(LEAKAGE_LIBS_SS)
LEAKAGE_ZERO_TT    = $(filter-out %/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz,$(LEAKAGE_LIBS_TT)) \
                     $(LEAKAGE_BAD_OUT)/asap7sc7p5t_INVBUF_RVT_TT_zero.lib
LEAKAGE_ZERO_SS    = $(LEAKAGE_LIBS_SS)

leakage-bad-input:
	@test -n "$(LEAKAGE_LABEL)" || { echo "leakage-bad-input: FAIL: LEAKAGE_LABEL must be set"; exit 1; }
	@rm -rf $(LEAKAGE_BAD_OUT) && mkdir -p $(LEAKAGE_BAD_OUT)
	$(call leakage_run,leakage-bad-input,$(LEAKAGE_BAD_OUT)/control.rst,SS TT,LEAKAGE_LIBS,--limit 100) \
	    > $(LEAKAGE_BAD_OUT)/control.log 2>&1
	! $(call leakage_run,leakage-bad-input,$(LEAKAGE_BAD_OUT)/netlist.rst,SS TT,LEAKAGE_LIBS,--limit 100 \
	    --slice-netlist $(LEAKAGE_BAD_OUT)/none.v) > $(LEAKAGE_BAD_OUT)/netlist.log 2>&1
	grep -q 'netlist $(LEAKAGE_BAD_OUT)/none.v is missing' $(LEAKAGE_BAD_OUT)/netlist.log
	test ! -e $(LEAKAGE_BAD_OUT)/netlist.rst
	! $(call leakage_run,leakage-bad-input,$(LEAKAGE_BAD_OUT)/liberty.rst,SS TT,LEAKAGE_MISSING,--limit 100) \
	    > $(LEAKAGE_BAD_OUT)/liberty.log 2>&1
	grep -q 'Liberty .*SEQ_RVT_TT_missing.lib is missing' $(LEAKAGE_BAD_OUT)/liberty.log
	test ! -e $(LEAKAGE_BAD_OUT)/liberty.rst
	sed '5s/\t/ /' $(LEAKAGE_SLICE_SIGNOFF)/power/instances.tsv > $(LEAKAGE_BAD_OUT)/instances.tsv
	! cmp -s $(LEAKAGE_SLICE_SIGNOFF)/power/instances.tsv $(LEAKAGE_BAD_OUT)/instances.tsv
	! $(call leakage_run,leakage-bad-input,$(LEAKAGE_BAD_OUT)/power.rst,SS TT,LEAKAGE_LIBS,--limit 100 \
	    --slice-power $(LEAKAGE_BAD_OUT)/instances.tsv) > $(LEAKAGE_BAD_OUT)/power.log 2>&1
	grep -q 'instances.tsv, line 5 is not parsed' $(LEAKAGE_BAD_OUT)/power.log
	test ! -e $(LEAKAGE_BAD_OUT)/power.rst
	sed '/^  "power_mw": /d' $(LEAKAGE_TOP_SIGNOFF)/report.json > $(LEAKAGE_BAD_OUT)/report.json
	! cmp -s $(LEAKAGE_TOP_SIGNOFF)/report.json $(LEAKAGE_BAD_OUT)/report.json
	! $(call leakage_run,leakage-bad-input,$(LEAKAGE_BAD_OUT)/absent.rst,SS TT,LEAKAGE_LIBS,--limit 100 \
	    --top-report $(LEAKAGE_BAD_OUT)/report.json) > $(LEAKAGE_BAD_OUT)/absent.log 2>&1
	grep -q 'lacks the figure power_mw' $(LEAKAGE_BAD_OUT)/absent.log
	test ! -e $(LEAKAGE_BAD_OUT)/absent.rst
	gzip -dc $(filter %/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz,$(LEAKAGE_LIBS_TT)) \
	    | awk '/^  cell \(/ { on = /\(BUFx2_ASAP7_75t_R\)/ } on { sub(/value : [^;]*;/, "value : 0;") } 1' \
	    > $(LEAKAGE_BAD_OUT)/asap7sc7p5t_INVBUF_RVT_TT_zero.lib
	! $(call leakage_run,leakage-bad-input,$(LEAKAGE_BAD_OUT)/zero.rst,SS TT,LEAKAGE_ZERO,--limit 100) \
	    > $(LEAKAGE_BAD_OUT)/zero.log 2>&1
	grep -q 'gives BUFx2_ASAP7_75t_R a leakage of 0 W' $(LEAKAGE_BAD_OUT)/zero.log
	test ! -e $(LEAKAGE_BAD_OUT)/zero.rst
	! $(call leakage_run,leakage-bad-input,$(LEAKAGE_BAD_OUT)/limit.rst,SS TT,LEAKAGE_LIBS,--limit 0.01) \
	    > $(LEAKAGE_BAD_OUT)/limit.log 2>&1
	grep -q '^leakage: FAIL: block leakage at SS' $(LEAKAGE_BAD_OUT)/limit.rst
	! $(MEASURE_PYTHON) checks/spare_classes.py --target leakage-bad-input --out $(LEAKAGE_BAD_OUT)/spare.rst \
	    $(foreach corner,SS TT,--liberty $(corner) $(LEAKAGE_MISSING_$(corner))) > $(LEAKAGE_BAD_OUT)/spare.log 2>&1
	grep -q 'SEQ_RVT_TT_missing.lib is missing' $(LEAKAGE_BAD_OUT)/spare.log
	test ! -e $(LEAKAGE_BAD_OUT)/spare.rst
	@grep -h '^leakage: \|^spare-classes: ' $(foreach case,netlist liberty power absent zero spare,$(LEAKAGE_BAD_OUT)/$(case).log)
	@tail -n 1 $(LEAKAGE_BAD_OUT)/limit.rst
	@echo "leakage-bad-input: every bad input failed"

# Leakage and delay of each spare cell in each class
SPARE_OUT ?= $(LEAKAGE_OUT)/spare_classes.rst

spare-classes:
	$(MEASURE_PYTHON) checks/spare_classes.py --target spare-classes --out $(SPARE_OUT) \
	    $(foreach corner,SS TT,--liberty $(corner) $(LEAKAGE_LIBS_$(corner)))

# ------------------------------------------------------------------------------
# Release table
# ------------------------------------------------------------------------------

# Figures of an earlier release (BEFORE) beside those of this build (AFTER).
# Each release is read from its build folder's sign-off runs, named by
# level, from the reports of its clock tracking, flat timing, summed IR and
# leakage runs, from its virus power summary and bump position report, and
# from the check reports and edit lists of its ECOs, all of which may lie in
# another folder. A label names the release, its commit and its run, and only
# the labels are written into the table.
TABLE_OUT ?= build/release-table/table.rst

# A release signed off at the workload power names its summed and whole-block
# drop at the window's power in WINDOW_IR and WINDOW_BLOCK_IR, and its own IR
# reports give the released drop. A release signed off at the window's power
# leaves both empty.

# A release without an ECO leaves its ECO reports and edit lists empty.
TABLE_BEFORE_LABEL       ?=
TABLE_BEFORE_BUILD       ?=
TABLE_BEFORE_SLICE_RUN   ?= perm_slice
TABLE_BEFORE_TOP_RUN     ?= kafue_perm
TABLE_BEFORE_TRACKING    ?=
TABLE_BEFORE_FLAT        ?=
TABLE_BEFORE_LEAKAGE     ?=
TABLE_BEFORE_IR          ?=
TABLE_BEFORE_BLOCK_IR    ?=
TABLE_BEFORE_VIRUS       ?=
TABLE_BEFORE_WINDOW_IR   ?=
TABLE_BEFORE_WINDOW_BLOCK_IR ?=
TABLE_BEFORE_BUMP_SHIFT  ?=
TABLE_BEFORE_SLICE_ECO   ?=
TABLE_BEFORE_TOP_ECO     ?=
TABLE_BEFORE_SLICE_EDITS ?=
TABLE_BEFORE_TOP_EDITS   ?=

TABLE_AFTER_LABEL        ?=
TABLE_AFTER_BUILD        ?= build
TABLE_AFTER_SLICE_RUN    ?= perm_slice
TABLE_AFTER_TOP_RUN      ?= kafue_perm
TABLE_AFTER_TRACKING     ?= $(TRACKING_OUT)/report.txt
TABLE_AFTER_FLAT         ?= $(FLAT_OUT)/report.txt
TABLE_AFTER_LEAKAGE      ?= $(LEAKAGE_OUT)/report.rst
TABLE_AFTER_IR           ?= $(IR_OUT)/report.txt
TABLE_AFTER_BLOCK_IR     ?= $(BLOCK_IR_OUT)/report.txt
TABLE_AFTER_VIRUS        ?= $(VIRUS_OUT)/summary.json
TABLE_AFTER_WINDOW_IR    ?=
TABLE_AFTER_WINDOW_BLOCK_IR ?=
TABLE_AFTER_BUMP_SHIFT   ?= $(BUMP_SHIFT_OUT)/report.txt
TABLE_AFTER_SLICE_ECO    ?=
TABLE_AFTER_TOP_ECO      ?=
TABLE_AFTER_SLICE_EDITS  ?=
TABLE_AFTER_TOP_EDITS    ?=

TABLE_FIELDS := LABEL BUILD SLICE_RUN TOP_RUN TRACKING FLAT LEAKAGE IR BLOCK_IR SLICE_ECO TOP_ECO SLICE_EDITS TOP_EDITS \
                VIRUS WINDOW_IR WINDOW_BLOCK_IR BUMP_SHIFT

# An earlier release at its window's power alone, in a short table of its own
# under the first. An empty label leaves that table out.
TABLE_EARLIER_LABEL      ?=
TABLE_EARLIER_VIRUS      ?=
TABLE_EARLIER_IR         ?=
TABLE_EARLIER_BLOCK_IR   ?=
TABLE_EARLIER_BUMP_SHIFT ?=

# Options of one column. Arguments: side (before or after) and variable
# prefix (TABLE_BEFORE)
define release_column
--$(1)-label "$($(2)_LABEL)" --$(1)-build "$($(2)_BUILD)" \
	    --$(1)-slice-run "$($(2)_SLICE_RUN)" --$(1)-top-run "$($(2)_TOP_RUN)" \
	    --$(1)-tracking "$($(2)_TRACKING)" --$(1)-flat "$($(2)_FLAT)" --$(1)-leakage "$($(2)_LEAKAGE)" \
	    --$(1)-ir "$($(2)_IR)" --$(1)-block-ir "$($(2)_BLOCK_IR)" --$(1)-slice-eco "$($(2)_SLICE_ECO)" --$(1)-top-eco "$($(2)_TOP_ECO)" \
	    --$(1)-slice-edits "$($(2)_SLICE_EDITS)" --$(1)-top-edits "$($(2)_TOP_EDITS)" \
	    --$(1)-virus "$($(2)_VIRUS)" --$(1)-window-ir "$($(2)_WINDOW_IR)" \
	    --$(1)-window-block-ir "$($(2)_WINDOW_BLOCK_IR)" --$(1)-bump-shift "$($(2)_BUMP_SHIFT)"
endef

# Arguments: output, and the variable prefix of the before and of the after
# release (TABLE_BEFORE and TABLE_AFTER)
define release_table
	$(MEASURE_PYTHON) checks/release_table.py --target release-table --out $(1) \
	    $(call release_column,before,$(2)) \
	    $(call release_column,after,$(3)) \
	    --earlier-label "$(TABLE_EARLIER_LABEL)" --earlier-virus "$(TABLE_EARLIER_VIRUS)" \
	    --earlier-ir "$(TABLE_EARLIER_IR)" --earlier-block-ir "$(TABLE_EARLIER_BLOCK_IR)" \
	    --earlier-bump-shift "$(TABLE_EARLIER_BUMP_SHIFT)"
endef

.PHONY: release-table release-table-bad-input

release-table:
	$(call release_table,$(TABLE_OUT),TABLE_BEFORE,TABLE_AFTER)

# The before release against itself must give a table, and must fail once
# with a slice report that lacks its power, once with a tracking report
# without its FF rows, once with a leakage report without the top's row and
# once with a slice power list without its hold cells and once with a virus
# power summary without the block's window power.
# The after release, which must name the slice's ECO, must fail once with an
# ECO report that lacks its cells_moved line. The slice's layout and the
# top's run are linked, not copied. Each failure must name its fault and
# leave no table.
TABLE_BAD_OUT ?= $(MEASURE_OUT)/release-table-bad

$(foreach field,$(TABLE_FIELDS),$(eval TABLE_POWER_$(field) = $$(TABLE_BEFORE_$(field))))
$(foreach field,$(TABLE_FIELDS),$(eval TABLE_TRACKING_$(field) = $$(TABLE_BEFORE_$(field))))
$(foreach field,$(TABLE_FIELDS),$(eval TABLE_LEAKAGE_$(field) = $$(TABLE_BEFORE_$(field))))
$(foreach field,$(TABLE_FIELDS),$(eval TABLE_ECO_$(field) = $$(TABLE_AFTER_$(field))))
$(foreach field,$(TABLE_FIELDS),$(eval TABLE_HOLDPOWER_$(field) = $$(TABLE_BEFORE_$(field))))
$(foreach field,$(TABLE_FIELDS),$(eval TABLE_VIRUS_$(field) = $$(TABLE_BEFORE_$(field))))
TABLE_POWER_BUILD       = $(TABLE_BAD_OUT)/build
TABLE_HOLDPOWER_BUILD   = $(TABLE_BAD_OUT)/holdpower
TABLE_TRACKING_TRACKING = $(TABLE_BAD_OUT)/tracking.txt
TABLE_LEAKAGE_LEAKAGE   = $(TABLE_BAD_OUT)/leakage.rst
TABLE_ECO_SLICE_ECO     = $(TABLE_BAD_OUT)/eco_check.txt
TABLE_VIRUS_VIRUS       = $(TABLE_BAD_OUT)/virus.json

release-table-bad-input:
	@test -n "$(TABLE_BEFORE_BUILD)" -a -n "$(TABLE_BEFORE_TRACKING)" -a -n "$(TABLE_BEFORE_LEAKAGE)" \
	    -a -n "$(TABLE_BEFORE_IR)" -a -n "$(TABLE_BEFORE_VIRUS)" -a -n "$(TABLE_AFTER_SLICE_ECO)" \
	    || { echo "release-table-bad-input: FAIL: TABLE_BEFORE_BUILD, _TRACKING, _LEAKAGE, _IR, _VIRUS and" \
	              "TABLE_AFTER_SLICE_ECO must be set"; exit 1; }
	@rm -rf $(TABLE_BAD_OUT) && mkdir -p $(TABLE_BAD_OUT)/build/signoff/$(TABLE_BEFORE_SLICE_RUN)
	$(call release_table,$(TABLE_BAD_OUT)/control.rst,TABLE_BEFORE,TABLE_BEFORE) > $(TABLE_BAD_OUT)/control.log 2>&1
	ln -s $(abspath $(TABLE_BEFORE_BUILD))/signoff/$(TABLE_BEFORE_TOP_RUN) \
	    $(TABLE_BAD_OUT)/build/signoff/$(TABLE_BEFORE_TOP_RUN)
	ln -s $(abspath $(TABLE_BEFORE_BUILD))/signoff/$(TABLE_BEFORE_SLICE_RUN)/layout \
	    $(TABLE_BAD_OUT)/build/signoff/$(TABLE_BEFORE_SLICE_RUN)/layout
	ln -s $(abspath $(TABLE_BEFORE_BUILD))/signoff/$(TABLE_BEFORE_SLICE_RUN)/power \
	    $(TABLE_BAD_OUT)/build/signoff/$(TABLE_BEFORE_SLICE_RUN)/power
	sed '/^  "power_mw": /d' $(TABLE_BEFORE_BUILD)/signoff/$(TABLE_BEFORE_SLICE_RUN)/report.json \
	    > $(TABLE_BAD_OUT)/build/signoff/$(TABLE_BEFORE_SLICE_RUN)/report.json
	! cmp -s $(TABLE_BEFORE_BUILD)/signoff/$(TABLE_BEFORE_SLICE_RUN)/report.json \
	    $(TABLE_BAD_OUT)/build/signoff/$(TABLE_BEFORE_SLICE_RUN)/report.json
	! $(call release_table,$(TABLE_BAD_OUT)/power.rst,TABLE_POWER,TABLE_BEFORE) \
	    > $(TABLE_BAD_OUT)/power.log 2>&1
	grep -q 'lacks the figure power_mw' $(TABLE_BAD_OUT)/power.log
	test ! -e $(TABLE_BAD_OUT)/power.rst
	sed '/^FF /d' $(TABLE_BEFORE_TRACKING) > $(TABLE_BAD_OUT)/tracking.txt
	! cmp -s $(TABLE_BEFORE_TRACKING) $(TABLE_BAD_OUT)/tracking.txt
	! $(call release_table,$(TABLE_BAD_OUT)/tracking.rst,TABLE_TRACKING,TABLE_BEFORE) \
	    > $(TABLE_BAD_OUT)/tracking.log 2>&1
	grep -q 'has no row for FF core_clk, FF ring_clk' $(TABLE_BAD_OUT)/tracking.log
	test ! -e $(TABLE_BAD_OUT)/tracking.rst
	sed '/^top /d' $(TABLE_BEFORE_LEAKAGE) > $(TABLE_BAD_OUT)/leakage.rst
	! cmp -s $(TABLE_BEFORE_LEAKAGE) $(TABLE_BAD_OUT)/leakage.rst
	! $(call release_table,$(TABLE_BAD_OUT)/leakage-table.rst,TABLE_LEAKAGE,TABLE_BEFORE) \
	    > $(TABLE_BAD_OUT)/leakage.log 2>&1
	grep -q 'leakage report .* has no row for top' $(TABLE_BAD_OUT)/leakage.log
	test ! -e $(TABLE_BAD_OUT)/leakage-table.rst
	sed '/^cells_moved /d' $(TABLE_AFTER_SLICE_ECO) > $(TABLE_BAD_OUT)/eco_check.txt
	! cmp -s $(TABLE_AFTER_SLICE_ECO) $(TABLE_BAD_OUT)/eco_check.txt
	! $(call release_table,$(TABLE_BAD_OUT)/eco.rst,TABLE_BEFORE,TABLE_ECO) > $(TABLE_BAD_OUT)/eco.log 2>&1
	grep -q 'ECO report .*eco_check.txt lacks the line cells_moved' $(TABLE_BAD_OUT)/eco.log
	test ! -e $(TABLE_BAD_OUT)/eco.rst
	mkdir -p $(TABLE_BAD_OUT)/holdpower/signoff/$(TABLE_BEFORE_SLICE_RUN)/power
	ln -s $(abspath $(TABLE_BEFORE_BUILD))/signoff/$(TABLE_BEFORE_TOP_RUN) \
	    $(TABLE_BAD_OUT)/holdpower/signoff/$(TABLE_BEFORE_TOP_RUN)
	for item in layout report.json; do \
	    ln -s $(abspath $(TABLE_BEFORE_BUILD))/signoff/$(TABLE_BEFORE_SLICE_RUN)/$$item \
	        $(TABLE_BAD_OUT)/holdpower/signoff/$(TABLE_BEFORE_SLICE_RUN)/$$item; \
	done
	grep -v '^\\\?hold' $(TABLE_BEFORE_BUILD)/signoff/$(TABLE_BEFORE_SLICE_RUN)/power/instances.tsv \
	    > $(TABLE_BAD_OUT)/holdpower/signoff/$(TABLE_BEFORE_SLICE_RUN)/power/instances.tsv
	! cmp -s $(TABLE_BEFORE_BUILD)/signoff/$(TABLE_BEFORE_SLICE_RUN)/power/instances.tsv \
	    $(TABLE_BAD_OUT)/holdpower/signoff/$(TABLE_BEFORE_SLICE_RUN)/power/instances.tsv
	! $(call release_table,$(TABLE_BAD_OUT)/holdpower.rst,TABLE_HOLDPOWER,TABLE_BEFORE) \
	    > $(TABLE_BAD_OUT)/holdpower.log 2>&1
	grep -q 'instance power list .* lacks .* hold cells' $(TABLE_BAD_OUT)/holdpower.log
	test ! -e $(TABLE_BAD_OUT)/holdpower.rst
	sed '/^ "block_w": {/,/}/{/"window"/d}' $(TABLE_BEFORE_VIRUS) > $(TABLE_BAD_OUT)/virus.json
	! cmp -s $(TABLE_BEFORE_VIRUS) $(TABLE_BAD_OUT)/virus.json
	! $(call release_table,$(TABLE_BAD_OUT)/virus.rst,TABLE_VIRUS,TABLE_BEFORE) > $(TABLE_BAD_OUT)/virus.log 2>&1
	grep -q 'virus summary .*virus.json lacks block_w.window' $(TABLE_BAD_OUT)/virus.log
	test ! -e $(TABLE_BAD_OUT)/virus.rst
	@cat $(foreach case,power tracking leakage eco holdpower virus,$(TABLE_BAD_OUT)/$(case).log)
	@echo "release-table-bad-input: every bad input failed"

# ------------------------------------------------------------------------------
# Port credit
# ------------------------------------------------------------------------------

# Clock reconvergence credit of each port class on the routed top, at SS and
# FF, on the parasitics of the top's routed timing
CREDIT_OUT ?= $(MEASURE_OUT)/port-credit

.PHONY: port-credit
port-credit: PNR_THREADS = $(MEASURE_THREADS)
port-credit: $(T)/reports/final_func_SS_summary.txt $(T)/reports/final_func_FF_summary.txt
	@mkdir -p $(CREDIT_OUT)
	for corner in SS FF; do \
	    TOP_FLOW=$(TOP_FLOW) SLICE_VIEWS=$(SLICE_ABSTRACT_DIR) SDC=$(TOP_SDC) CREDIT_DB=$(T)/final.odb \
	    CREDIT_SPEF=$(T)/final_extracted.spef CREDIT_CORNER=$$corner CREDIT_OUT=$(CREDIT_OUT)/credit_$$corner.txt \
	        $(PNR) $(TOP_FLOW)/port_credit.tcl > $(CREDIT_OUT)/credit_$$corner.log 2>&1 || exit 1; \
	done
	cat $(CREDIT_OUT)/credit_SS.txt $(CREDIT_OUT)/credit_FF.txt

# ------------------------------------------------------------------------------
# Hold cells of the top by class, with their power
# ------------------------------------------------------------------------------

HOLD_POWER_OUT ?= $(MEASURE_OUT)/hold-power
HOLD_POWER_DB  ?= $(T)/final.odb
HOLD_POWER_TSV ?= $(TOP_SIGNOFF)/power/instances.tsv

.PHONY: top-hold-power top-hold-power-bad-input
top-hold-power top-hold-power-bad-input: PNR_THREADS = $(MEASURE_THREADS)

top-hold-power:
	@mkdir -p $(HOLD_POWER_OUT)
	TOP_FLOW=$(TOP_FLOW) HOLD_DB=$(HOLD_POWER_DB) HOLD_REPORT=$(HOLD_POWER_OUT)/classes.txt \
	HOLD_LIST=$(HOLD_POWER_OUT)/cells.tsv $(PNR) $(TOP_FLOW)/hold_cells.tcl > $(HOLD_POWER_OUT)/classes.log 2>&1
	$(MEASURE_PYTHON) $(TOP_FLOW)/hold_power.py --classes $(HOLD_POWER_OUT)/cells.tsv --power $(HOLD_POWER_TSV) \
	    --out $(HOLD_POWER_OUT)/power.txt

# A power list without the hold cells must fail, naming a cell.
top-hold-power-bad-input: top-hold-power
	grep -v '^\\\?hold' $(HOLD_POWER_TSV) > $(HOLD_POWER_OUT)/no_hold.tsv
	! $(MEASURE_PYTHON) $(TOP_FLOW)/hold_power.py --classes $(HOLD_POWER_OUT)/cells.tsv \
	    --power $(HOLD_POWER_OUT)/no_hold.tsv --out $(HOLD_POWER_OUT)/bad.txt 2> $(HOLD_POWER_OUT)/bad.log
	grep -q 'lists no power for the hold cell' $(HOLD_POWER_OUT)/bad.log
	@echo "top-hold-power-bad-input: the power list without hold cells failed"

# ------------------------------------------------------------------------------
# Extraction correlation
# ------------------------------------------------------------------------------

# The flow's own extraction of each level's final layout against sign-off's
# parasitics of the same layout, net by net, by layer and by class, and the
# top's worst paths to the slices' broadcast pins timed on each file at SS.
# CORRELATION_BUILD and CORRELATION_SIGNOFF name the build and the sign-off
# runs that are read.
CORRELATION_LABEL   ?=
CORRELATION_BUILD   ?= build
CORRELATION_SIGNOFF ?= $(CORRELATION_BUILD)/signoff
CORRELATION_OUT     ?= $(MEASURE_OUT)/correlation
CORRELATION_PATHS   := 3000

define correlation_paths
	TOP_FLOW=$(TOP_FLOW) SDC=$(TOP_SDC) SLICE_VIEWS=$(CORRELATION_BUILD)/slice/abstract TIMING_CORNER=SS \
	PATHS_DB=$(CORRELATION_BUILD)/top/final.odb PATHS_SPEF=$(1) PATHS_COUNT=$(CORRELATION_PATHS) PATHS_REPORT=$(2) \
	    $(PNR) checks/extraction_paths.tcl > $(2:.txt=.log) 2>&1
endef

.PHONY: extraction-correlation

extraction-correlation:
	@test -n "$(CORRELATION_LABEL)" || { echo "extraction-correlation: FAIL: CORRELATION_LABEL must be set"; exit 1; }
	@mkdir -p $(CORRELATION_OUT)
	$(foreach level,slice top,EXTRACT_DB=$(CORRELATION_BUILD)/$(level)/final.odb EXTRACT_SPEF=$(CORRELATION_OUT)/$(level)_flow.spef \
	    $(PNR) checks/flow_extraction.tcl > $(CORRELATION_OUT)/$(level)_flow.log 2>&1;)
	$(call correlation_paths,$(CORRELATION_OUT)/top_flow.spef,$(CORRELATION_OUT)/paths_flow.txt)
	$(call correlation_paths,$(CORRELATION_SIGNOFF)/kafue_perm/parasitics/SS.spef,$(CORRELATION_OUT)/paths_signoff.txt)
	$(MEASURE_PYTHON) checks/extraction_correlation.py --level slice --label "$(CORRELATION_LABEL)" \
	    --def $(CORRELATION_BUILD)/slice/final.def --flow $(CORRELATION_OUT)/slice_flow.spef \
	    --signoff $(CORRELATION_SIGNOFF)/perm_slice/parasitics/SS.spef \
	    --nets $(CORRELATION_OUT)/slice_nets.tsv --out $(CORRELATION_OUT)/slice.txt
	$(MEASURE_PYTHON) checks/extraction_correlation.py --level top --label "$(CORRELATION_LABEL)" \
	    --def $(CORRELATION_BUILD)/top/final.def --flow $(CORRELATION_OUT)/top_flow.spef \
	    --signoff $(CORRELATION_SIGNOFF)/kafue_perm/parasitics/SS.spef \
	    --flow-paths $(CORRELATION_OUT)/paths_flow.txt --signoff-paths $(CORRELATION_OUT)/paths_signoff.txt \
	    --nets $(CORRELATION_OUT)/top_nets.tsv --out $(CORRELATION_OUT)/top.txt
