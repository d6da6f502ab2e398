# ==============================================================================
# eco_bench.mk
# Ring byte checks of the bench on RTL without the ring change
# ==============================================================================

RING_CHANGE       := eco/ring_zero_rtl.patch
RING_WITHOUT      := build/eco/without_ring
RING_BENCH_MESSAGE := ring byte not zero while not valid

# RTL list of a copy's design description. Argument: the copy's folder.
copy_rtl = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)/design.json)

# ------------------------------------------------------------------------------
# Bad input
# ------------------------------------------------------------------------------

# The ring change taken out of a copy of rtl/, so that every ring node passes
# its byte on while not valid, as release 1.2 did. The bench's ring_reset run
# must fail on the check of that byte, and so must the four-state bench.
# Every other run may fail as well. The bench runs at the period of the
# copy's design description.
.PHONY: bench-ring-bad-input

bench-ring-bad-input: $(RING_CHANGE) flow/common/eco_source.py
	python3 flow/common/eco_source.py --out $(RING_WITHOUT) --reverse --patch $(RING_CHANGE)
	! $(BENCH) $(RING_WITHOUT)/bench "" $(RING_WITHOUT)/design.json > $(RING_WITHOUT)/bench.log 2>&1
	@cat $(RING_WITHOUT)/bench.log
	@logs=$$(grep -l '$(RING_BENCH_MESSAGE)' $(RING_WITHOUT)/bench/*ring_reset*.log) || \
	    { echo "bench-ring-bad-input: the ring_reset run did not fail on the byte while not valid"; exit 1; }; \
	grep -m 3 '$(RING_BENCH_MESSAGE)' $$logs
	! $(MAKE) --no-print-directory check-four-state FOUR_STATE_TB=$(RING_WITHOUT)/tb/four_state_tb.sv \
	    FOUR_STATE_RTL="$(call copy_rtl,$(RING_WITHOUT))" FOUR_STATE_OUT=$(RING_WITHOUT)/four_state \
	    > $(RING_WITHOUT)/four_state.log 2>&1
	@grep -m 3 '$(RING_BENCH_MESSAGE)' $(RING_WITHOUT)/four_state/four_state.log || \
	    { echo "bench-ring-bad-input: the four-state bench did not fail on the byte while not valid"; exit 1; }
	@echo "bench-ring-bad-input: the RTL without the ring change failed the ring byte checks of both benches"
