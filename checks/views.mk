# ==============================================================================
# views.mk
# Slice timing views against the slice's own routed timing
# ==============================================================================

# Every slice copy is timed twice at the slew and load that the routed top
# gives each of its pins: on the slice's own routed layout, and by its view.
# The two must agree within VIEW_LIMIT at SS and FF.
VIEW_CHECK_OUT ?= $(CHECKS_OUT)/views
VIEW_LIMIT     ?= 5
VIEW_TOP_DB    ?= $(T)/final.odb
VIEW_LIBS_DIR  ?= build/slice/abstract

.PHONY: check-views
check-views: PNR_THREADS = 4
check-views:
	@rm -rf $(VIEW_CHECK_OUT)
	@status=0; \
	for corner in SS FF; do \
	    out=$(VIEW_CHECK_OUT)/$$corner; mkdir -p $$out; \
	    spef=$(T)/final_extracted.spef; \
	    for input in $(VIEW_TOP_DB) $$spef $(VIEW_LIBS_DIR)/perm_slice_$$corner.lib $(B)/abstract/$$corner/layout.spef; do \
	        if [ ! -f $$input ]; then echo "input $$input is missing"; status=1; fi; \
	    done; \
	    [ $$status -eq 0 ] || break; \
	    $(TOP_ENV) SLICE_VIEWS=$(VIEW_LIBS_DIR) VIEW_CORNER=$$corner VIEW_OUT=$$out VIEW_TOP_DB=$(VIEW_TOP_DB) \
	    VIEW_TOP_SPEF=$$spef VIEW_SDC=$(TOP_SDC) $(PNR) checks/view_points.tcl > $$out/points.log 2>&1 \
	        || { echo "operating points at $$corner failed"; status=1; break; }; \
	    for index in 0 1 2 3 4 5 6 7; do \
	        python3 $(COMMON_FLOW)/view_timing.py ports --lib $(VIEW_LIBS_DIR)/perm_slice_$$corner.lib \
	            --operating $$out/points_$$index.tsv --ports $$out/ports_$$index.tsv \
	            --wrapper $$out/perm_slice_wrapper.v > /dev/null || { status=1; break; }; \
	        $(SLICE_ENV) ABSTRACT_STAGE=final ABSTRACT_VIEW=$$corner ABSTRACT_STEP=layout \
	        ABSTRACT_PORTS=$$out/ports_$$index.tsv ABSTRACT_TIMING=$$out/layout_$$index.tsv \
	            $(PNR) $(SLICE_FLOW)/abstract.tcl > $$out/layout_$$index.log 2>&1 || { status=1; break; }; \
	        $(SLICE_ENV) ABSTRACT_STAGE=final ABSTRACT_VIEW=$$corner ABSTRACT_STEP=probe \
	        ABSTRACT_PORTS=$$out/ports_$$index.tsv PROBE_LIB=$(VIEW_LIBS_DIR)/perm_slice_$$corner.lib \
	        PROBE_OUT=$$out/view_$$index.tsv $(PNR) $(SLICE_FLOW)/abstract.tcl > $$out/view_$$index.log 2>&1 \
	            || { status=1; break; }; \
	        echo "slice $$index at $$corner" >> $(VIEW_CHECK_OUT)/report.txt; \
	        python3 $(COMMON_FLOW)/view_timing.py compare --limit $(VIEW_LIMIT) --true $$out/layout_$$index.tsv \
	            --view $$out/view_$$index.tsv >> $(VIEW_CHECK_OUT)/report.txt || status=1; \
	    done; \
	done; \
	echo "view check: $$([ $$status -eq 0 ] && echo pass || echo FAIL), report in $(VIEW_CHECK_OUT)/report.txt"; \
	exit $$status
