# ==============================================================================
# handoff.mk
# Hand-off views of the block and the whole sign-off
# ==============================================================================

HANDOFF := build/handoff

# ------------------------------------------------------------------------------
# Top views
# ------------------------------------------------------------------------------

# Each corner's timing view is written in a session of its own, so that no
# view takes another corner's delays.
$(T)/handoff/kafue_perm.lef: $(T)/final.odb $(TOP_FLOW)/views.tcl
	@mkdir -p $(dir $@)
	$(TOP_ENV) VIEW=lef $(PNR) $(TOP_FLOW)/views.tcl > $(T)/logs/12_view_lef.log 2>&1

$(T)/handoff/kafue_perm_%.lib: $(T)/final.odb $(TOP_SDC) $(TOP_FLOW)/views.tcl $(SLICE_ABSTRACT)
	@mkdir -p $(dir $@)
	$(TOP_ENV) SLICE_VIEWS=build/slice/abstract VIEW=$* $(PNR) $(TOP_FLOW)/views.tcl > $(T)/logs/12_view_$*.log 2>&1

TOP_VIEWS := $(T)/handoff/kafue_perm.lef $(foreach corner,SS TT FF,$(T)/handoff/kafue_perm_$(corner).lib)

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

# GDS with the slices inside, LEF and Liberty of the top, the routed netlists
# of both levels, the extracted parasitics and the constraints of both modes.
.PHONY: handoff
handoff: $(T)/final.gds $(TOP_VIEWS) $(TOP_TIMING) $(SLICE_ABSTRACT) $(SLICE_TIMING) build/slice/final.gds
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/slice
	cp $(T)/final.gds $(HANDOFF)/kafue_perm.gds
	cp $(TOP_VIEWS) $(HANDOFF)/
	cp $(T)/final.v $(HANDOFF)/kafue_perm.v
	cp $(T)/final_func_SS.spef $(HANDOFF)/kafue_perm_SS.spef
	cp $(T)/final_func_FF.spef $(HANDOFF)/kafue_perm_FF.spef
	cp $(T)/final_func_TT.spef $(HANDOFF)/kafue_perm_TT.spef
	cp constraints/kafue_perm_func.sdc constraints/kafue_perm_shift.sdc $(HANDOFF)/
	cp build/slice/final.gds $(HANDOFF)/slice/perm_slice.gds
	cp $(SLICE_ABSTRACT) $(HANDOFF)/slice/
	cp build/slice/final.v $(HANDOFF)/slice/perm_slice.v
	for corner in SS TT FF; do cp build/slice/final_func_$$corner.spef $(HANDOFF)/slice/perm_slice_$$corner.spef; done
	@ls -l $(HANDOFF) $(HANDOFF)/slice

# ------------------------------------------------------------------------------
# Whole sign-off
# ------------------------------------------------------------------------------

# Every level from its sources to GDS, the sign-off command on the slice and
# then the top, and the project's own checks. Each step runs even if one
# before it failed, and the last line counts them.
SIGNOFF_STEPS := python-packages signoff-slice signoff-top layout-timing checks check-flat-timing check-summed-ir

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
