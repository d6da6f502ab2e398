# ==============================================================================
# eco_bench.mk
# Benches of the ring-byte ECO on patched and released RTL
# ==============================================================================

ECO_BENCH_PATCH   := eco/ring_zero_bench.patch
ECO_BENCH_ONLY    := build/eco/bench_only
ECO_BENCH_MESSAGE := ring byte not zero while not valid

# RTL list of a copy's design description. Argument: the copy's folder.
eco_rtl = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)/design.json)

# ------------------------------------------------------------------------------
# Four-state bench of the patched copy
# ------------------------------------------------------------------------------

.PHONY: eco-four-state

eco-four-state: $(ECO_SOURCE)/design.json
	$(MAKE) --no-print-directory check-four-state FOUR_STATE_TB=$(ECO_SOURCE)/tb/four_state_tb.sv \
	    FOUR_STATE_RTL="$(call eco_rtl,$(ECO_SOURCE))" FOUR_STATE_OUT=$(CHECKS_OUT)/eco_four_state

# ------------------------------------------------------------------------------
# Bad input
# ------------------------------------------------------------------------------

# The bench patch alone, on the released RTL, whose ring nodes pass their
# byte on while not valid. The ring_reset run must fail on the check of that
# byte, and so must the four-state bench. Every other run may fail as well.
.PHONY: eco-bench-bad-input

eco-bench-bad-input: $(ECO_BENCH_PATCH) flow/common/eco_source.py
	python3 flow/common/eco_source.py --out $(ECO_BENCH_ONLY) --patch $(ECO_BENCH_PATCH)
	! $(BENCH) $(ECO_BENCH_ONLY)/bench 1.0 $(ECO_BENCH_ONLY)/design.json > $(ECO_BENCH_ONLY)/bench.log 2>&1
	@cat $(ECO_BENCH_ONLY)/bench.log
	@logs=$$(grep -l '$(ECO_BENCH_MESSAGE)' $(ECO_BENCH_ONLY)/bench/*ring_reset*.log) || \
	    { echo "eco-bench-bad-input: the ring_reset run did not fail on the byte while not valid"; exit 1; }; \
	grep -m 3 '$(ECO_BENCH_MESSAGE)' $$logs
	! $(MAKE) --no-print-directory check-four-state FOUR_STATE_TB=$(ECO_BENCH_ONLY)/tb/four_state_tb.sv \
	    FOUR_STATE_RTL="$(call eco_rtl,$(ECO_BENCH_ONLY))" FOUR_STATE_OUT=$(ECO_BENCH_ONLY)/four_state \
	    > $(ECO_BENCH_ONLY)/four_state.log 2>&1
	@grep -m 3 '$(ECO_BENCH_MESSAGE)' $(ECO_BENCH_ONLY)/four_state/four_state.log || \
	    { echo "eco-bench-bad-input: the four-state bench did not fail on the byte while not valid"; exit 1; }
	@echo "eco-bench-bad-input: the released RTL failed the ring byte checks of both benches"

# ------------------------------------------------------------------------------
# Valid window after a ring reset
# ------------------------------------------------------------------------------

# The bench accepts either value of ring_out_valid after the first to fifth
# ring edges after a fall of ring_rst_n, where the interface gives 0 after
# the fifth (Kafue-PERM interface, section 10.3). The bench is in the lock,
# so the trial cuts the window to ECO_WINDOW_EDGES in a scratch copy of the
# patched sources and runs every bench run there. A window line that is not
# found stops it.
ECO_WINDOW_EDGES ?= 4
ECO_WINDOW_COPY  := build/eco/window_$(ECO_WINDOW_EDGES)
ECO_WINDOW_LINE  := if (d <= 5) begin

.PHONY: eco-bench-window-trial

eco-bench-window-trial: $(ECO_PATCHES) flow/common/eco_source.py
	python3 flow/common/eco_source.py --out $(ECO_WINDOW_COPY) $(addprefix --patch ,$(ECO_PATCHES))
	test $$(grep -c '$(ECO_WINDOW_LINE)' $(ECO_WINDOW_COPY)/tb/kafue_perm_tb.sv) -eq 1 || \
	    { echo "eco-bench-window-trial: the window line is not in the bench once"; exit 1; }
	sed -i 's/$(ECO_WINDOW_LINE)/if (d <= $(ECO_WINDOW_EDGES)) begin/' $(ECO_WINDOW_COPY)/tb/kafue_perm_tb.sv
	$(BENCH) $(ECO_WINDOW_COPY)/bench 1.0 $(ECO_WINDOW_COPY)/design.json
