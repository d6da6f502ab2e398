# ==============================================================================
# top.mk
# Stages of the kafue_perm top level
# ==============================================================================

TOP_FLOW    := flow/top
COMMON_FLOW ?= flow/common
TOP_BUILD   ?= build/top
T         := $(TOP_BUILD)

TOP_RTL := rtl/kafue_perm_pkg.sv rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv \
           rtl/ring_frame.sv rtl/slice_ring_node.sv rtl/index_decode.sv rtl/first_select.sv \
           rtl/second_select.sv rtl/load_return_stage.sv rtl/perm_slice.sv \
           rtl/reset_control.sv rtl/top_ring_node.sv rtl/permute_counter.sv \
           rtl/operand_stage.sv rtl/result_stage.sv rtl/kafue_perm.sv

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

TOP_SDC       ?= constraints/kafue_perm_func.sdc
TOP_SHIFT_SDC ?= constraints/kafue_perm_shift.sdc

# The slice abstract: its LEF and slow view, and its chain lengths.
SLICE_ABSTRACT_DIR ?= build/slice/abstract
SLICE_LEF          ?= $(SLICE_ABSTRACT_DIR)/perm_slice.lef
SLICE_LIB          ?= $(SLICE_ABSTRACT_DIR)/perm_slice_SS.lib
SLICE_CHAINS       ?= build/slice/reports/5_scan_chains.txt

TOP_SLOW_LIBS := $(call asap7_libs,SS)

# Place and route of the top run at a fixed count of threads, so that each run
# repeats exactly.
TOP_THREADS := 4
$(T)/%: PNR_THREADS = $(TOP_THREADS)

TOP_ENV = TOP_FLOW=$(TOP_FLOW) COMMON_FLOW=$(COMMON_FLOW) TOP_BUILD=$(T) SDC=$(TOP_SDC) SLICE_LEF=$(SLICE_LEF) \
          SLICE_LIB=$(wildcard $(SLICE_LIB)) SLICE_CHAINS=$(SLICE_CHAINS)

TOP_SETTINGS := $(TOP_FLOW)/settings.tcl

TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
           $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(SLICE_LEF)

# ------------------------------------------------------------------------------
# 1 Synthesis
# ------------------------------------------------------------------------------

# perm_slice stays an instance; its slow view gives the timing at its pins
# once the abstract exists.
$(eval $(call content_sum,$(T)/sum/1_synth.md5,$(TOP_RTL) $(SYNTH_SCRIPT) $(TOP_SDC) $(wildcard $(SLICE_LIB)),,,$(SYNTH_DONT_USE) $(TOP_SLOW_LIBS)))

$(T)/1_synth.v: $(T)/sum/1_synth.md5
	@mkdir -p $(T)/logs $(T)/reports
	SYNTH_TOP=kafue_perm SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	SYNTH_LIBS="$(TOP_SLOW_LIBS)" SYNTH_MACRO_LIBS="$(wildcard $(SLICE_LIB))" SYNTH_BLACKBOX=perm_slice \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_OUT=$(T)/1_synth SYNTH_THREADS=$(TOP_THREADS) \
	    $(SYNTH) $(SYNTH_SCRIPT) > $(T)/logs/1_synth.log 2>&1
	cp $(T)/1_synth/netlist.v $@
	cp $(T)/1_synth/cells.txt $(T)/reports/1_synth_cells.txt

# ------------------------------------------------------------------------------
# 2 Floorplan and pins
# ------------------------------------------------------------------------------

$(eval $(call content_sum,$(T)/sum/2_floorplan.md5,$(T)/1_synth.v $(SLICE_LEF) $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/place_pins.py $(TOP_FLOW)/pins.tcl,Platform:Floorplan:Pins,$(TOP_SETTINGS)))

$(T)/2_1_floorplan.odb: $(T)/sum/2_floorplan.md5
	@mkdir -p $(T)/logs $(T)/reports
	$(TOP_ENV) NETLIST=$(T)/1_synth.v $(PNR) $(TOP_FLOW)/floorplan.tcl > $(T)/logs/2_1_floorplan.log 2>&1
	mv $(T)/2_1_floorplan.rpt $(T)/reports/2_outline.txt

$(T)/2_2_pins.tcl: $(T)/2_1_floorplan.odb
	$(VIEWER) -python $(TOP_FLOW)/place_pins.py --settings $(TOP_FLOW)/settings.tcl \
	    --def $(T)/2_1_floorplan.def $(addprefix --lef ,$(TOP_LEFS)) \
	    --tcl $@ --report $(T)/reports/2_pins.txt > $(T)/logs/2_2_pins.log 2>&1

$(T)/2_floorplan.odb: $(T)/2_2_pins.tcl
	$(TOP_ENV) $(PNR) $(TOP_FLOW)/pins.tcl > $(T)/logs/2_3_pins.log 2>&1

# ------------------------------------------------------------------------------
# 3 Power grid
# ------------------------------------------------------------------------------

$(eval $(call content_sum,$(T)/sum/3_pdn.md5,$(T)/2_floorplan.odb $(TOP_FLOW)/pdn.tcl,Platform:Floorplan:Power grid,$(TOP_SETTINGS)))

$(T)/3_pdn.odb: $(T)/sum/3_pdn.md5
	$(TOP_ENV) $(PNR) $(TOP_FLOW)/pdn.tcl > $(T)/logs/3_pdn.log 2>&1
	mv $(T)/3_bumps.rpt $(T)/reports/3_bumps.txt

# ------------------------------------------------------------------------------
# 4 Placement and scan
# ------------------------------------------------------------------------------

$(eval $(call content_sum,$(T)/sum/4_place.md5,$(T)/3_pdn.odb $(TOP_SDC) $(wildcard $(SLICE_LIB)) $(SLICE_CHAINS) \
    $(TOP_FLOW)/place.tcl $(COMMON_FLOW)/scan_swap.tcl $(COMMON_FLOW)/spares.tcl $(COMMON_FLOW)/register_places.tcl $(TOP_FLOW)/stitch.tcl $(TOP_FLOW)/detail.tcl $(TOP_FLOW)/lanes.tcl $(TOP_FLOW)/wire_rc.tcl,Platform:Floorplan:Scan:Placement:Trunks:Repair after the tree,$(TOP_SETTINGS)))

$(T)/4_place.odb: $(T)/sum/4_place.md5
	$(TOP_ENV) $(PNR) $(TOP_FLOW)/place.tcl > $(T)/logs/4_1_global.log 2>&1
	$(TOP_ENV) $(PNR) $(TOP_FLOW)/stitch.tcl > $(T)/logs/4_2_stitch.log 2>&1
	mv $(T)/4_2_chains.rpt $(T)/reports/4_chains.txt
	$(TOP_ENV) $(PNR) $(TOP_FLOW)/detail.tcl > $(T)/logs/4_3_detail.log 2>&1

# ------------------------------------------------------------------------------
# 5 Placed timing and global route
# ------------------------------------------------------------------------------

$(T)/reports/5_func_summary.txt: $(T)/4_place.odb $(TOP_SDC) $(TOP_FLOW)/timing.tcl $(TOP_FLOW)/wire_rc.tcl
	$(TOP_ENV) TIMING_MODE=func $(PNR) $(TOP_FLOW)/timing.tcl > $(T)/logs/5_timing_func.log 2>&1

$(T)/reports/5_shift_summary.txt: $(T)/4_place.odb $(TOP_SHIFT_SDC) $(TOP_FLOW)/timing.tcl $(TOP_FLOW)/wire_rc.tcl
	$(TOP_ENV) SDC=$(TOP_SHIFT_SDC) TIMING_MODE=shift $(PNR) $(TOP_FLOW)/timing.tcl > $(T)/logs/5_timing_shift.log 2>&1

$(T)/reports/5_groute_summary.txt: $(T)/4_place.odb $(TOP_FLOW)/groute.tcl
	$(TOP_ENV) $(PNR) $(TOP_FLOW)/groute.tcl > $(T)/logs/5_groute.log 2>&1
	grep -E '^(Layer|M[1-9] |Total)|GRT-(9038|9011|9012)' $(T)/logs/5_groute.log > $(T)/reports/5_overflow.txt

# ------------------------------------------------------------------------------
# 6 to 11: clock trees, routing, ECO and the final layout
# ------------------------------------------------------------------------------

# From the tree on, stages read each corner's slice view, and run on more
# threads than placement.
ROUTE_THREADS := 6
TOP_ROUTE_ENV  = $(TOP_ENV) SLICE_VIEWS=$(SLICE_ABSTRACT_DIR)
SLICE_VIEWS   := $(foreach corner,SS TT FF,$(SLICE_ABSTRACT_DIR)/perm_slice_$(corner).lib)
SLICE_GDS     ?= build/slice/final.gds

TOP_ROUTE_TARGETS := $(T)/6_cts.odb $(T)/7_groute.odb $(T)/8_route.odb $(T)/9_finish.odb $(T)/10_eco.odb $(T)/final.odb
$(TOP_ROUTE_TARGETS): PNR_THREADS = $(ROUTE_THREADS)

$(eval $(call content_sum,$(T)/sum/6_cts.md5,$(T)/4_place.odb $(TOP_SDC) $(SLICE_VIEWS) $(TOP_FLOW)/cts.tcl \
    $(TOP_FLOW)/summary.tcl $(TOP_FLOW)/repair.tcl $(TOP_FLOW)/wire_rc.tcl $(COMMON_FLOW)/clock_class.tcl,Platform:Floorplan:Placement:Corners:Clock tree:Repair after the tree,$(TOP_SETTINGS)))

$(T)/6_cts.odb: $(T)/sum/6_cts.md5
	$(TOP_ROUTE_ENV) $(PNR) $(TOP_FLOW)/cts.tcl > $(T)/logs/6_cts.log 2>&1

$(eval $(call content_sum,$(T)/sum/7_groute.md5,$(T)/6_cts.odb $(TOP_SDC) $(SLICE_VIEWS) $(TOP_FLOW)/global_route.tcl \
    $(TOP_FLOW)/summary.tcl $(TOP_FLOW)/repair.tcl,Platform:Floorplan:Placement:Corners:Repair after the tree:Routing,$(TOP_SETTINGS)))

# The route is judged here: with no -allow_congestion, overflow stops the stage.
$(T)/7_groute.odb: $(T)/sum/7_groute.md5
	$(TOP_ROUTE_ENV) $(PNR) $(TOP_FLOW)/global_route.tcl > $(T)/logs/7_groute.log 2>&1
	grep -E '^(Layer|M[1-9] |Total)|GRT-(9038|9011|9010)' $(T)/logs/7_groute.log > $(T)/reports/7_overflow.txt

$(eval $(call content_sum,$(T)/sum/8_route.md5,$(T)/7_groute.odb $(TOP_FLOW)/detail_route.tcl,Floorplan:Corners:Routing,$(TOP_SETTINGS)))

$(T)/8_route.odb: $(T)/sum/8_route.md5
	$(TOP_ROUTE_ENV) $(PNR) $(TOP_FLOW)/detail_route.tcl > $(T)/logs/8_route.log 2>&1

$(eval $(call content_sum,$(T)/sum/9_finish.md5,$(T)/8_route.odb $(TOP_FLOW)/finish.tcl $(TOP_FLOW)/summary.tcl,Platform:Routing:Finish,$(TOP_SETTINGS)))

$(T)/9_finish.odb: $(T)/sum/9_finish.md5
	$(TOP_ROUTE_ENV) $(PNR) $(TOP_FLOW)/finish.tcl > $(T)/logs/9_finish.log 2>&1

# The ECO sizes up the drivers that the routed wires put over their limits,
# checks that chain 32 keeps the RTL's order, and repairs hold again.
$(eval $(call content_sum,$(T)/sum/10_eco.md5,$(T)/9_finish.odb $(TOP_SDC) $(SLICE_VIEWS) $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/summary.tcl $(TOP_FLOW)/repair.tcl,Platform:Floorplan:Placement:Corners:Repair after the tree:Routing:Finish,$(TOP_SETTINGS)))

$(T)/10_eco.odb: $(T)/sum/10_eco.md5
	$(TOP_ROUTE_ENV) $(PNR) $(TOP_FLOW)/eco.tcl > $(T)/logs/10_eco.log 2>&1

# Written by the ECO stage beside its database, like final.def
$(T)/10_eco.def: $(T)/10_eco.odb ;

# Parasitics of a routed layout by sign-off's extractor and rules, from its DEF
$(T)/%_extracted.spef: $(T)/%.def $(SLICE_LEF) $(TOP_FLOW)/extract.tcl
	TOP_FLOW=$(TOP_FLOW) SLICE_LEF=$(SLICE_LEF) EXTRACT_DEF=$< EXTRACT_SPEF=$@ \
	    $(EXTRACTOR) $(TOP_FLOW)/extract.tcl > $(T)/logs/extract_$*.log 2>&1

# SLVT cells with slack to spare move to slower twins of the same footprint,
# for leakage at SS.
$(eval $(call content_sum,$(T)/sum/11_threshold.md5,$(T)/10_eco.odb $(T)/10_eco_extracted.spef $(TOP_SDC) $(SLICE_VIEWS) $(TOP_FLOW)/threshold.tcl $(TOP_FLOW)/summary.tcl $(COMMON_FLOW)/clock_class.tcl $(COMMON_FLOW)/speed_up.tcl,Platform:Corners:Repair after the tree:Routing:Finish:Threshold recovery,$(TOP_SETTINGS)))

$(T)/final.odb: $(T)/sum/11_threshold.md5
	$(TOP_ROUTE_ENV) $(PNR) $(TOP_FLOW)/threshold.tcl > $(T)/logs/11_threshold.log 2>&1

# Written by the threshold stage beside the database. The empty recipe makes
# make read its new date, so that the GDS is streamed again in the same run.
$(T)/final.def: $(T)/final.odb ;

# The slice's own GDS goes in as instances of its cell.
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(T)/final.gds: $(T)/final.def $(SLICE_GDS) $(TOP_FLOW)/stream_gds.py
	$(GDS_PYTHON) $(TOP_FLOW)/stream_gds.py --def $(T)/final.def --top kafue_perm --out $@ \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(abspath $(TOP_LEFS))) \
	    --cells $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
	    --cells $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
	    --cells $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
	    --macro $(SLICE_GDS) > $(T)/logs/10_gds.log 2>&1

# Routed timing, one mode and corner a session, as sign-off times it
TOP_TIMING := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(T)/reports/final_$(mode)_$(corner)_summary.txt))
$(TOP_TIMING): PNR_THREADS = $(ROUTE_THREADS)

$(T)/reports/final_func_%_summary.txt: $(T)/final.odb $(T)/final_extracted.spef $(TOP_SDC) $(SLICE_VIEWS) $(TOP_FLOW)/routed_timing.tcl $(TOP_FLOW)/summary.tcl
	$(TOP_ROUTE_ENV) TIMING_MODE=func TIMING_CORNER=$* $(PNR) $(TOP_FLOW)/routed_timing.tcl > $(T)/logs/11_timing_func_$*.log 2>&1

$(T)/reports/final_shift_%_summary.txt: $(T)/final.odb $(T)/final_extracted.spef $(TOP_SHIFT_SDC) $(SLICE_VIEWS) $(TOP_FLOW)/routed_timing.tcl $(TOP_FLOW)/summary.tcl
	$(TOP_ROUTE_ENV) SDC=$(TOP_SHIFT_SDC) TIMING_MODE=shift TIMING_CORNER=$* $(PNR) $(TOP_FLOW)/routed_timing.tcl > $(T)/logs/11_timing_shift_$*.log 2>&1

# Hold cells of the routed top by path class
$(T)/reports/10_hold_classes.txt: $(T)/final.odb $(TOP_FLOW)/hold_cells.tcl
	TOP_FLOW=$(TOP_FLOW) HOLD_DB=$(T)/final.odb HOLD_REPORT=$@ $(PNR) $(TOP_FLOW)/hold_cells.tcl > $(T)/logs/10_hold_classes.log 2>&1

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# Arguments: name, DEF, supply shown (0 or 1), hidden layers, area (empty for
# the whole die) and microns per pixel
define top_picture
	@mkdir -p $(T)/pictures
	TOP_FLOW=$(TOP_FLOW) SLICE_LEF=$(SLICE_LEF) PICTURE_DEF=$(2) PICTURE_FILE=$(abspath $(T)/pictures/$(1).png) \
	PICTURE_SUPPLY=$(3) PICTURE_HIDE="$(4)" PICTURE_AREA="$(5)" PICTURE_RESOLUTION=$(6) \
	    $(VIEWER) $(TOP_FLOW)/picture.tcl > $(T)/logs/picture_$(1).log 2>&1
endef

TOP_PICTURES := $(addprefix $(T)/pictures/,3_grid.png 3_grid_spine.png 4_place.png 4_place_spine.png \
                  7_congestion.png 9_routed.png 9_routed_west.png)

$(T)/pictures/3_grid.png: $(T)/3_pdn.odb $(TOP_FLOW)/picture.tcl
	$(call top_picture,3_grid,$(T)/3_pdn.def,1,M1 M2,,0.25)
$(T)/pictures/3_grid_spine.png: $(T)/3_pdn.odb $(TOP_FLOW)/picture.tcl
	$(call top_picture,3_grid_spine,$(T)/3_pdn.def,1,M1 M2 M9,0 0 130 99,0.06)
$(T)/pictures/4_place.png: $(T)/4_place.odb $(TOP_FLOW)/picture.tcl
	$(call top_picture,4_place,$(T)/4_place.def,0,M1 M2 M3 M4 M5 M6 M7 M8 M9,,0.25)
$(T)/pictures/4_place_spine.png: $(T)/4_place.odb $(TOP_FLOW)/picture.tcl
	$(call top_picture,4_place_spine,$(T)/4_place.def,0,M1 M2 M3 M4 M5 M6 M7 M8 M9,120 0 250 42,0.05)
$(T)/pictures/9_routed.png: $(T)/final.odb $(TOP_FLOW)/picture.tcl
	$(call top_picture,9_routed,$(T)/final.def,0,M1,,0.25)
$(T)/pictures/9_routed_west.png: $(T)/final.odb $(TOP_FLOW)/picture.tcl
	$(call top_picture,9_routed_west,$(T)/final.def,0,M1,0 0 70 42,0.03)

# The viewer draws the heat map from a route of its own on the same placement.
$(T)/pictures/7_congestion.png: $(T)/7_groute.odb $(TOP_FLOW)/congestion.tcl
	@mkdir -p $(T)/pictures
	TOP_FLOW=$(TOP_FLOW) SLICE_LEF=$(SLICE_LEF) DEF_FILE=$(T)/7_groute.def PICTURE_DIR=$(abspath $(T)/pictures) \
	    $(CONGESTION_VIEWER) $(TOP_FLOW)/congestion.tcl > $(T)/logs/picture_7_congestion.log 2>&1

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: top-synth top-floorplan top-pdn top-place top-timing top-groute top-pictures ci-top-floorplan \
        top-cts top-route-global top-route top-finish top-final top-gds top-routed-timing top-hold-classes

top-synth:     $(T)/1_synth.v
top-floorplan: $(T)/2_floorplan.odb
top-pdn:       $(T)/3_pdn.odb
top-place:     $(T)/4_place.odb
top-timing:    $(T)/reports/5_func_summary.txt $(T)/reports/5_shift_summary.txt
top-groute:    $(T)/reports/5_groute_summary.txt
top-pictures:  $(TOP_PICTURES)
top-cts:           $(T)/6_cts.odb
top-route-global:  $(T)/7_groute.odb
top-route:         $(T)/8_route.odb
top-finish:        $(T)/9_finish.odb
top-final:         $(T)/final.odb
top-gds:           $(T)/final.gds
top-routed-timing: $(TOP_TIMING)
top-hold-classes:  $(T)/reports/10_hold_classes.txt

# Floorplan and scan targets of the placed top. TOP_CHECK_DEF names a copy of
# the placed DEF to check instead.
TOP_CHECK_DEF    ?= $(T)/4_place.def
TOP_CHECK_REPORT ?= $(T)/reports/4_check.txt

ci-top-floorplan: $(T)/4_place.odb
	$(VIEWER) -python $(TOP_FLOW)/check_top.py --settings $(TOP_FLOW)/settings.tcl \
	    --limits signoff/kafue_perm.limits.toml --def $(TOP_CHECK_DEF) $(addprefix --lef ,$(TOP_LEFS)) \
	    --slice-chains $(SLICE_CHAINS) \
	    --report $(TOP_CHECK_REPORT)
