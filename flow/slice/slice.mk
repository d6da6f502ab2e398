# ==============================================================================
# slice.mk
# Stages of the perm_slice layout
# ==============================================================================

SLICE_FLOW  := flow/slice
COMMON_FLOW := flow/common

SLICE_RTL := rtl/kafue_perm_pkg.sv rtl/clock_gate.sv rtl/sync_2ff.sv rtl/ring_frame.sv \
             rtl/slice_ring_node.sv rtl/index_decode.sv rtl/first_select.sv \
             rtl/second_select.sv rtl/load_return_stage.sv rtl/perm_slice.sv

# ------------------------------------------------------------------------------
# Trial radix
# ------------------------------------------------------------------------------

# SELECT1_RADIX=8 (or 32) builds the slice from a copy of the package with that
# radix, in a folder of its own; the RTL stays as committed.
SELECT1_RADIX ?=
ifeq ($(SELECT1_RADIX),)
SLICE_BUILD    ?= build/slice
SLICE_RTL_USED := $(SLICE_RTL)
else
SLICE_BUILD    ?= build/slice/radix$(SELECT1_RADIX)
SLICE_PACKAGE  := $(SLICE_BUILD)/rtl/kafue_perm_pkg.sv
SLICE_RTL_USED := $(SLICE_PACKAGE) $(filter-out rtl/kafue_perm_pkg.sv,$(SLICE_RTL))

$(SLICE_PACKAGE): rtl/kafue_perm_pkg.sv
	@mkdir -p $(dir $@)
	sed 's/localparam int SELECT1_RADIX = [0-9]*;/localparam int SELECT1_RADIX = $(SELECT1_RADIX);/' $< > $@
	grep -q 'SELECT1_RADIX = $(SELECT1_RADIX);' $@
endif

B := $(SLICE_BUILD)

# ------------------------------------------------------------------------------
# Constraints and libraries
# ------------------------------------------------------------------------------

SLICE_SDC       ?= constraints/perm_slice_func.sdc
SLICE_SHIFT_SDC ?= constraints/perm_slice_shift.sdc

asap7_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
    AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    SEQ_$(vt)_$(1)_nldm_220123.lib))

SLICE_SLOW_LIBS := $(call asap7_libs,SS)

SLICE_ENV = SLICE_FLOW=$(SLICE_FLOW) COMMON_FLOW=$(COMMON_FLOW) SLICE_BUILD=$(B) SDC_FILE=$(SLICE_SDC)

SLICE_SETTINGS := $(SLICE_FLOW)/settings.tcl

# ------------------------------------------------------------------------------
# 1 Synthesis
# ------------------------------------------------------------------------------

$(eval $(call content_sum,$(B)/sum/1_synth.md5,$(SLICE_RTL_USED) $(SYNTH_SCRIPT) $(SLICE_SDC),,,$(SYNTH_DONT_USE) $(SLICE_SLOW_LIBS)))

$(B)/1_synth.v: $(B)/sum/1_synth.md5
	@mkdir -p $(B)/logs $(B)/reports
	SYNTH_TOP=perm_slice SYNTH_RTL="$(SLICE_RTL_USED)" SYNTH_SDC=$(SLICE_SDC) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	SYNTH_LIBS="$(SLICE_SLOW_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_OUT=$(B)/1_synth \
	    $(SYNTH) $(SYNTH_SCRIPT) > $(B)/logs/1_synth.log 2>&1
	cp $(B)/1_synth/netlist.v $@
	cp $(B)/1_synth/cells.txt $(B)/reports/1_synth_cells.txt
	grep -E '^(cells|registers|area|worst slack|total negative)' $(B)/logs/1_synth.log > $(B)/reports/1_synth_summary.txt

# ------------------------------------------------------------------------------
# 2 Floorplan
# ------------------------------------------------------------------------------

$(eval $(call content_sum,$(B)/sum/2_floorplan.md5,$(B)/1_synth.v $(SLICE_SDC) $(SLICE_FLOW)/floorplan.tcl $(SLICE_FLOW)/place_pins.py,Platform:Floorplan:Pins:Power grid:Scan,$(SLICE_SETTINGS)))

$(B)/2_floorplan.odb: $(B)/sum/2_floorplan.md5
	@mkdir -p $(B)/logs $(B)/reports
	$(SLICE_ENV) NETLIST=$(B)/1_synth.v $(PNR) $(SLICE_FLOW)/floorplan.tcl > $(B)/logs/2_floorplan.log 2>&1

# ------------------------------------------------------------------------------
# 3 Power grid
# ------------------------------------------------------------------------------

$(eval $(call content_sum,$(B)/sum/3_pdn.md5,$(B)/2_floorplan.odb $(SLICE_FLOW)/pdn.tcl,Platform:Power grid,$(SLICE_SETTINGS)))

$(B)/3_pdn.odb: $(B)/sum/3_pdn.md5
	$(SLICE_ENV) $(PNR) $(SLICE_FLOW)/pdn.tcl > $(B)/logs/3_pdn.log 2>&1

# ------------------------------------------------------------------------------
# 4 Scan swap
# ------------------------------------------------------------------------------

$(eval $(call content_sum,$(B)/sum/4_scan.md5,$(B)/3_pdn.odb $(SLICE_FLOW)/scan.tcl $(COMMON_FLOW)/scan_swap.tcl,Platform:Scan,$(SLICE_SETTINGS)))

$(B)/4_scan.odb: $(B)/sum/4_scan.md5
	$(SLICE_ENV) $(PNR) $(SLICE_FLOW)/scan.tcl > $(B)/logs/4_scan.log 2>&1

# ------------------------------------------------------------------------------
# 5 Global placement and stitching
# ------------------------------------------------------------------------------

$(eval $(call content_sum,$(B)/sum/5_place.md5,$(B)/4_scan.odb $(SLICE_SDC) $(SLICE_FLOW)/place.tcl $(COMMON_FLOW)/scan_stitch.tcl,Platform:Floorplan:Scan:Placement,$(SLICE_SETTINGS)))

$(B)/5_place.odb: $(B)/sum/5_place.md5
	$(SLICE_ENV) $(PNR) $(SLICE_FLOW)/place.tcl > $(B)/logs/5_place.log 2>&1

# ------------------------------------------------------------------------------
# 6 Detailed placement and placed timing
# ------------------------------------------------------------------------------

$(eval $(call content_sum,$(B)/sum/6_detail.md5,$(B)/5_place.odb $(SLICE_SDC) $(SLICE_FLOW)/detail.tcl,Platform:Floorplan:Placement,$(SLICE_SETTINGS)))

$(B)/6_detail.odb: $(B)/sum/6_detail.md5
	$(SLICE_ENV) $(PNR) $(SLICE_FLOW)/detail.tcl > $(B)/logs/6_detail.log 2>&1

# Congestion, clock-gate timing behind a trial tree, and pictures; nothing is saved.
$(B)/reports/6_congestion.txt: $(B)/6_detail.odb $(SLICE_FLOW)/report.tcl $(SLICE_FLOW)/picture.tcl
	$(SLICE_ENV) $(PNR) $(SLICE_FLOW)/report.tcl > $(B)/logs/6_report.log 2>&1
	grep -E '^(Layer|----|M[1-9] |Total)|GRT-(9038|9011)' $(B)/logs/6_report.log > $@
	$(SLICE_ENV) DEF_FILE=$(B)/6_detail.def $(VIEWER) $(SLICE_FLOW)/picture.tcl > $(B)/logs/6_picture.log 2>&1

# ------------------------------------------------------------------------------
# 7 Abstract
# ------------------------------------------------------------------------------

SLICE_ABSTRACT := $(B)/abstract/perm_slice.lef $(foreach corner,SS TT FF,$(B)/abstract/perm_slice_$(corner).lib)

$(B)/abstract/perm_slice.lef: $(B)/6_detail.odb $(SLICE_FLOW)/abstract.tcl
	$(SLICE_ENV) ABSTRACT_STAGE=6_detail ABSTRACT_VIEW=lef $(PNR) $(SLICE_FLOW)/abstract.tcl > $(B)/logs/7_abstract_lef.log 2>&1

# Each corner in a session of its own, or the fast view takes the slow
# corner's clock-to-output.
$(B)/abstract/perm_slice_%.lib: $(B)/6_detail.odb $(SLICE_SDC) $(SLICE_FLOW)/abstract.tcl
	$(SLICE_ENV) ABSTRACT_STAGE=6_detail ABSTRACT_VIEW=$* $(PNR) $(SLICE_FLOW)/abstract.tcl > $(B)/logs/7_abstract_$*.log 2>&1

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: slice-synth slice-floorplan slice-pdn slice-scan slice-place slice-detail \
        slice-report slice-abstract

slice-synth:       $(B)/1_synth.v
slice-floorplan:   $(B)/2_floorplan.odb
slice-pdn:         $(B)/3_pdn.odb
slice-scan:        $(B)/4_scan.odb
slice-place:       $(B)/5_place.odb
slice-detail:      $(B)/6_detail.odb
slice-report:      $(B)/reports/6_congestion.txt
slice-abstract:    $(SLICE_ABSTRACT)

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

.PHONY: ci-slice ci-slice-place ci-slice-equivalence ci-slice-floorplan

ci-slice: ci-slice-place ci-slice-equivalence ci-slice-floorplan

# Through global placement; fails on gaps in the constraints, names that match
# nothing, an illegal macro or an open supply.
ci-slice-place: $(B)/5_place.odb
	$(SLICE_ENV) CHECK_STAGE=5_place $(PNR) $(SLICE_FLOW)/checks.tcl > $(B)/logs/5_checks.log 2>&1 \
	    || { tail -3 $(B)/logs/5_checks.log; exit 1; }
	@for log in 2_floorplan 5_place 5_checks; do \
	    if grep -E '$(TIMER_NAME_WARNING)' $(B)/logs/$$log.log; then \
	        echo "ci-slice-place: the constraints name what the design lacks ($(B)/logs/$$log.log)"; exit 1; fi; \
	done
	@cat $(B)/reports/5_place_checks.txt

# The stitched netlist of that flow against the RTL, with scan_en held at 0
ci-slice-equivalence: $(B)/5_place.odb
	$(EQUIVALENCE) perm_slice $(B)/5_place.v $(B)/1_synth/stages $(B)/equivalence \
	    "$(SLICE_RTL_USED)" "$(SLICE_SLOW_LIBS)" "core_clk ring_clk" "scan_en=0" "scan_out" 1200

ci-slice-floorplan: $(B)/5_place.odb
	python3 flow/check_floorplan.py perm_slice --build $(B)
