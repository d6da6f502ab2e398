# ==============================================================================
# trial.mk
# Placed timing by path class at both levels
# ==============================================================================

TRIAL_OUT ?= build/trial/classes

# The slice's placed database, and the top's with the slice views that it
# was placed against
TRIAL_SLICE_DB ?= $(B)/6_detail.odb
TRIAL_TOP_DB   ?= $(T)/4_place.odb

.PHONY: trial-classes
trial-classes: PNR_THREADS = 4
trial-classes: $(TRIAL_SLICE_DB) $(TRIAL_TOP_DB)
	@mkdir -p $(TRIAL_OUT)
	$(SLICE_ENV) TRIAL_LEVEL=slice TRIAL_DB=$(TRIAL_SLICE_DB) TRIAL_SDC=$(SLICE_SDC) TRIAL_OUT=$(TRIAL_OUT)/slice_func \
	    $(PNR) $(COMMON_FLOW)/trial_classes.tcl > $(TRIAL_OUT)/slice_func.log 2>&1
	$(SLICE_ENV) TRIAL_LEVEL=slice TRIAL_DB=$(TRIAL_SLICE_DB) TRIAL_SDC=$(SLICE_SHIFT_SDC) TRIAL_OUT=$(TRIAL_OUT)/slice_shift \
	    $(PNR) $(COMMON_FLOW)/trial_classes.tcl > $(TRIAL_OUT)/slice_shift.log 2>&1
	$(TOP_ENV) TRIAL_LEVEL=top TRIAL_DB=$(TRIAL_TOP_DB) TRIAL_SDC=$(TOP_SDC) TRIAL_OUT=$(TRIAL_OUT)/top_func \
	    $(PNR) $(COMMON_FLOW)/trial_classes.tcl > $(TRIAL_OUT)/top_func.log 2>&1
	$(TOP_ENV) TRIAL_LEVEL=top TRIAL_DB=$(TRIAL_TOP_DB) TRIAL_SDC=$(TOP_SHIFT_SDC) TRIAL_OUT=$(TRIAL_OUT)/top_shift \
	    $(PNR) $(COMMON_FLOW)/trial_classes.tcl > $(TRIAL_OUT)/top_shift.log 2>&1
	cat $(TRIAL_OUT)/slice_func.txt $(TRIAL_OUT)/slice_shift.txt $(TRIAL_OUT)/top_func.txt $(TRIAL_OUT)/top_shift.txt

# The same classes on the routed layouts of both levels at SS, on the
# parasitics that their routed timing reads
.PHONY: routed-classes
routed-classes: PNR_THREADS = 4
routed-classes:
	@mkdir -p $(TRIAL_OUT)
	$(SLICE_ENV) TRIAL_LEVEL=slice TRIAL_DB=$(B)/final.odb TRIAL_SDC=$(SLICE_SDC) TRIAL_SPEF=$(B)/final_func_SS.spef \
	    TRIAL_OUT=$(TRIAL_OUT)/routed_slice_func $(PNR) $(COMMON_FLOW)/trial_classes.tcl > $(TRIAL_OUT)/routed_slice_func.log 2>&1
	$(TOP_ENV) TRIAL_LEVEL=top TRIAL_DB=$(T)/final.odb TRIAL_SDC=$(TOP_SDC) TRIAL_SPEF=$(T)/final_extracted.spef \
	    SLICE_LIB=$(SLICE_ABSTRACT_DIR)/perm_slice_SS.lib \
	    TRIAL_OUT=$(TRIAL_OUT)/routed_top_func $(PNR) $(COMMON_FLOW)/trial_classes.tcl > $(TRIAL_OUT)/routed_top_func.log 2>&1
	cat $(TRIAL_OUT)/routed_slice_func.txt $(TRIAL_OUT)/routed_top_func.txt
