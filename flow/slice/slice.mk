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

$(eval $(call content_sum,$(B)/sum/5_place.md5,$(B)/4_scan.odb $(SLICE_SDC) $(SLICE_FLOW)/place.tcl $(COMMON_FLOW)/scan_stitch.tcl $(COMMON_FLOW)/spares.tcl $(COMMON_FLOW)/register_places.tcl,Platform:Floorplan:Scan:Placement,$(SLICE_SETTINGS)))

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
# 7 Clock trees and repair
# ------------------------------------------------------------------------------

$(eval $(call content_sum,$(B)/sum/7_cts.md5,$(B)/6_detail.odb $(SLICE_SDC) $(SLICE_FLOW)/cts.tcl $(COMMON_FLOW)/clock_class.tcl $(COMMON_FLOW)/port_buffers.tcl,Platform:Floorplan:Power grid:Scan:Corners:Clock tree,$(SLICE_SETTINGS)))

$(B)/7_cts.odb: $(B)/sum/7_cts.md5
	$(SLICE_ENV) $(PNR) $(SLICE_FLOW)/cts.tcl > $(B)/logs/7_cts.log 2>&1

# ------------------------------------------------------------------------------
# 8 Global route and repair
# ------------------------------------------------------------------------------

$(eval $(call content_sum,$(B)/sum/8_groute.md5,$(B)/7_cts.odb $(SLICE_SDC) $(SLICE_FLOW)/groute.tcl $(COMMON_FLOW)/port_buffers.tcl,Platform:Floorplan:Scan:Corners:Clock tree:Global route,$(SLICE_SETTINGS)))

$(B)/8_groute.odb: $(B)/sum/8_groute.md5
	$(SLICE_ENV) $(PNR) $(SLICE_FLOW)/groute.tcl > $(B)/logs/8_groute.log 2>&1
	grep -E '^(Layer|----|M[1-9] |Total)|GRT-(9038|9011|0116)' $(B)/logs/8_groute.log > $(B)/reports/8_congestion.txt
	$(SLICE_ENV) DEF_FILE=$(B)/8_groute.def $(CONGESTION_VIEWER) $(SLICE_FLOW)/congestion.tcl > $(B)/logs/8_congestion_picture.log 2>&1

# ------------------------------------------------------------------------------
# 9 Detailed route
# ------------------------------------------------------------------------------

$(eval $(call content_sum,$(B)/sum/9_route.md5,$(B)/8_groute.odb $(SLICE_SDC) $(SLICE_FLOW)/route.tcl,Platform:Floorplan:Scan:Corners:Detailed route,$(SLICE_SETTINGS)))

$(B)/9_route.odb: $(B)/sum/9_route.md5
	$(SLICE_ENV) $(PNR) $(SLICE_FLOW)/route.tcl > $(B)/logs/9_route.log 2>&1

# ------------------------------------------------------------------------------
# 10 Faster twins, antennas, fill and final database
# ------------------------------------------------------------------------------

$(eval $(call content_sum,$(B)/sum/10_speed_up.md5,$(B)/9_route.odb $(SLICE_SDC) $(SLICE_FLOW)/speed_up.tcl $(COMMON_FLOW)/speed_up.tcl $(COMMON_FLOW)/clock_class.tcl $(COMMON_FLOW)/port_buffers.tcl,Platform:Corners:Clock tree:Threshold recovery,$(SLICE_SETTINGS)))

$(B)/9_speed_up.tcl: $(B)/sum/10_speed_up.md5
	$(SLICE_ENV) $(PNR) $(SLICE_FLOW)/speed_up.tcl > $(B)/logs/10_speed_up.log 2>&1

$(eval $(call content_sum,$(B)/sum/10_finish.md5,$(B)/9_route.odb $(B)/9_speed_up.tcl $(SLICE_FLOW)/finish.tcl,Platform:Finish,$(SLICE_SETTINGS)))

$(B)/final.odb: $(B)/sum/10_finish.md5
	$(SLICE_ENV) $(PNR) $(SLICE_FLOW)/finish.tcl > $(B)/logs/10_finish.log 2>&1
	$(SLICE_ENV) DEF_FILE=$(B)/final.def PICTURE=$(B)/reports/10_routed.png $(VIEWER) $(SLICE_FLOW)/routed_picture.tcl > $(B)/logs/10_picture.log 2>&1

# The finish stage writes these beside the database. The empty recipe makes
# make read their new dates, or a stage that reads them in the same run
# (the GDS) takes them as old.
$(B)/final.def $(B)/final.v: $(B)/final.odb ;

# ------------------------------------------------------------------------------
# 11 GDS
# ------------------------------------------------------------------------------

GDS_PYTHON  ?= $(or $(PYTHON_EXE),python3)
SLICE_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SLICE_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(B)/final.gds: $(B)/final.def $(SLICE_FLOW)/stream_gds.py
	$(GDS_PYTHON) $(SLICE_FLOW)/stream_gds.py --def $(B)/final.def --top perm_slice --out $@ \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(SLICE_LEFS)) \
	    $(addprefix --cells ,$(SLICE_CELLS)) > $(B)/logs/11_gds.log 2>&1

# ------------------------------------------------------------------------------
# 12 Routed timing
# ------------------------------------------------------------------------------

# One session for each mode and corner, on extracted parasitics
SLICE_TIMING := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(B)/reports/final_$(mode)_$(corner)_summary.txt))

$(B)/reports/final_func_%_summary.txt: $(B)/final.odb $(SLICE_SDC) $(SLICE_FLOW)/timing.tcl
	$(SLICE_ENV) TIMING_STAGE=final TIMING_MODE=func TIMING_CORNER=$* \
	    $(PNR) $(SLICE_FLOW)/timing.tcl > $(B)/logs/12_timing_func_$*.log 2>&1

$(B)/reports/final_shift_%_summary.txt: $(B)/final.odb $(SLICE_SHIFT_SDC) $(SLICE_FLOW)/timing.tcl
	$(SLICE_ENV) SDC_FILE=$(SLICE_SHIFT_SDC) TIMING_STAGE=final TIMING_MODE=shift TIMING_CORNER=$* \
	    $(PNR) $(SLICE_FLOW)/timing.tcl > $(B)/logs/12_timing_shift_$*.log 2>&1

# ------------------------------------------------------------------------------
# 13 Abstract
# ------------------------------------------------------------------------------

SLICE_ABSTRACT := $(B)/abstract/perm_slice.lef $(foreach corner,SS TT FF,$(B)/abstract/perm_slice_$(corner).lib)

$(B)/abstract/perm_slice.lef: $(B)/final.odb $(SLICE_FLOW)/abstract.tcl
	$(SLICE_ENV) ABSTRACT_STAGE=final ABSTRACT_VIEW=lef $(PNR) $(SLICE_FLOW)/abstract.tcl > $(B)/logs/13_abstract_lef.log 2>&1

# Each corner in a session of its own, or the fast view takes the slow
# corner's clock-to-output. The written model is moved to the layout's own
# pin timing, and the moved view must then give that timing within 0.5 ps.
VIEW_TIMING := $(COMMON_FLOW)/view_timing.py $(COMMON_FLOW)/port_timing.tcl

$(B)/abstract/perm_slice_%.lib: $(B)/final.odb $(SLICE_SDC) $(SLICE_FLOW)/abstract.tcl $(VIEW_TIMING)
	$(SLICE_ENV) ABSTRACT_STAGE=final ABSTRACT_VIEW=$* ABSTRACT_STEP=model \
	    $(PNR) $(SLICE_FLOW)/abstract.tcl > $(B)/logs/13_abstract_$*.log 2>&1
	$(SLICE_ENV) ABSTRACT_STAGE=final ABSTRACT_VIEW=$* ABSTRACT_STEP=layout \
	    $(PNR) $(SLICE_FLOW)/abstract.tcl > $(B)/logs/13_abstract_$*_layout.log 2>&1
	$(SLICE_ENV) ABSTRACT_STAGE=final ABSTRACT_VIEW=$* ABSTRACT_STEP=probe PROBE_LIB=$(B)/abstract/perm_slice_$*_model.lib \
	    PROBE_OUT=$(B)/abstract/$*/model.tsv $(PNR) $(SLICE_FLOW)/abstract.tcl > $(B)/logs/13_abstract_$*_model.log 2>&1
	python3 $(COMMON_FLOW)/view_timing.py correct --raw $(B)/abstract/perm_slice_$*_model.lib \
	    --true $(B)/abstract/$*/layout.tsv --view $(B)/abstract/$*/model.tsv --registers $(B)/abstract/$*/layout_registers.tsv \
	    --capacitance $(B)/abstract/$*/layout_capacitance.tsv \
	    --ports $(B)/abstract/$*/ports.tsv --out $(B)/abstract/$*/perm_slice_$*.lib --report $(B)/abstract/$*/moves.tsv
	$(SLICE_ENV) ABSTRACT_STAGE=final ABSTRACT_VIEW=$* ABSTRACT_STEP=probe PROBE_LIB=$(B)/abstract/$*/perm_slice_$*.lib \
	    PROBE_OUT=$(B)/abstract/$*/view.tsv $(PNR) $(SLICE_FLOW)/abstract.tcl > $(B)/logs/13_abstract_$*_view.log 2>&1
	python3 $(COMMON_FLOW)/view_timing.py compare --limit 0.5 --true $(B)/abstract/$*/layout.tsv \
	    --view $(B)/abstract/$*/view.tsv --report $(B)/abstract/$*/compare.txt
	cp $(B)/abstract/$*/perm_slice_$*.lib $@

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: slice-synth slice-floorplan slice-pdn slice-scan slice-place slice-detail \
        slice-report slice-cts slice-groute slice-route \
        slice-final slice-gds slice-timing slice-abstract

slice-synth:       $(B)/1_synth.v
slice-floorplan:   $(B)/2_floorplan.odb
slice-pdn:         $(B)/3_pdn.odb
slice-scan:        $(B)/4_scan.odb
slice-place:       $(B)/5_place.odb
slice-detail:      $(B)/6_detail.odb
slice-report:      $(B)/reports/6_congestion.txt
slice-cts:         $(B)/7_cts.odb
slice-groute:      $(B)/8_groute.odb
slice-route:       $(B)/9_route.odb
slice-final:       $(B)/final.odb
slice-gds:         $(B)/final.gds
slice-timing:      $(SLICE_TIMING)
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

# A folder with a copy of the placed DEF and outline report stands in for
# the build folder with FLOORPLAN_CHECK_BUILD.
FLOORPLAN_CHECK_BUILD ?= $(B)

ci-slice-floorplan: $(B)/5_place.odb
	python3 flow/check_floorplan.py perm_slice --build $(FLOORPLAN_CHECK_BUILD)
