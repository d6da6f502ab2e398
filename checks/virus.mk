# ==============================================================================
# virus.mk
# Power of the power-virus window
# ==============================================================================

VIRUS_OUT           ?= $(CHECKS_OUT)/virus
VIRUS_RUN           ?= build
VIRUS_JOBS          ?= 9
VIRUS_TOP_NETLIST   ?= build/top/final.v
VIRUS_SLICE_NETLIST ?= build/slice/final.v
VIRUS_TOP_DB        ?= build/top/final.odb
VIRUS_SLICE_DB      ?= build/slice/final.odb
VIRUS_TOP_SPEF      ?= $(TOP_SIGNOFF)/parasitics/TT.spef
VIRUS_SLICE_SPEF    ?= $(SLICE_SIGNOFF)/parasitics/TT.spef
VIRUS_TOP_SDC       ?= constraints/kafue_perm_func.sdc
VIRUS_SLICE_SDC     ?= constraints/perm_slice_func.sdc
VIRUS_SLICE_LIB     ?= build/slice/abstract/perm_slice_TT.lib
VIRUS_BENCH_FILES   ?= rtl/kafue_perm_pkg.sv tb/kafue_perm_tb_pkg.sv tb/kafue_perm_tb.sv
VIRUS_SCOPE         := kafue_perm_tb.dut
VIRUS_COPIES        := 0 1 2 3 4 5 6 7
VIRUS_KEEP_DUMP     ?=

# The window's clock must be the SDC's, so the period is read from it.
virus_period_ps = $(shell awk '/create_clock/ && /-name core_clk/ { for (i = 1; i < NF; i++) if ($$i == "-period") print $$(i + 1) }' $(1))

.PHONY: virus-power virus-power-sessions virus-power-report virus-bad-inputs
virus-power virus-power-sessions: PNR_THREADS = 1

# ------------------------------------------------------------------------------
# Workload run, window and one power session a level
# ------------------------------------------------------------------------------

# Each slice copy is measured with its own activity in the slice's layout, and
# the top's own cells in the top's. The dump is about 2.6 GB and is removed
# at the end unless VIRUS_KEEP_DUMP is set.
virus-power:
	@rm -rf $(VIRUS_OUT) && mkdir -p $(VIRUS_OUT)
	@period=$(call virus_period_ps,$(VIRUS_TOP_SDC)); \
	    test -n "$$period" || { echo "virus power: FAIL: no core_clk period in $(VIRUS_TOP_SDC)"; exit 1; }; \
	    echo $$period > $(VIRUS_OUT)/period_ps.txt
	python3 checks/cell_models.py --models $(PLATFORM_DIR)/verilog/stdcell --out $(VIRUS_OUT)/cell_models.v
	$(VIRUS_SIM) $(VIRUS_OUT)/sim $(VIRUS_OUT)/cell_models.v $(VIRUS_TOP_NETLIST) $(VIRUS_SLICE_NETLIST) \
	    $$(awk '{ printf "%.6g", $$1 / 1000 }' $(VIRUS_OUT)/period_ps.txt) $(VIRUS_BENCH_FILES)
	$(CHECK_PYTHON) checks/virus_window.py --vcd $(VIRUS_OUT)/sim/run.vcd --scope $(VIRUS_SCOPE) \
	    --period-ps $$(cat $(VIRUS_OUT)/period_ps.txt) --out $(VIRUS_OUT)/window.json
	$(MAKE) --no-print-directory virus-power-sessions
	@$(if $(VIRUS_KEEP_DUMP),,rm -f $(VIRUS_OUT)/sim/run.vcd)
	$(MAKE) --no-print-directory virus-power-report

virus_window_value = $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))[sys.argv[2]])' $(VIRUS_OUT)/window.json $(1))

virus-power-sessions:
	@test -s $(VIRUS_OUT)/window.json || { echo "virus power: FAIL: no window"; exit 1; }
	@begin=$(call virus_window_value,window_begin); end=$(call virus_window_value,window_end); \
	run_end=$(call virus_window_value,run_end); status=0; \
	session() { \
	    mkdir -p $(VIRUS_OUT)/$$1; \
	    VIRUS_OUT=$(VIRUS_OUT)/$$1 VIRUS_SCOPE="$$2" VIRUS_DB=$$3 VIRUS_SPEF=$$4 VIRUS_SDC=$$5 VIRUS_LIBS="$$6" \
	    VIRUS_SKIP_MASTER=$$7 VIRUS_VCD=$(VIRUS_OUT)/sim/run.vcd VIRUS_BEGIN=$$begin VIRUS_END=$$end \
	    VIRUS_RUN_BEGIN=0 VIRUS_RUN_END=$$run_end \
	        $(PNR) checks/virus_power.tcl > $(VIRUS_OUT)/$$1/session.log 2>&1; \
	}; \
	session top "kafue_perm_tb/dut" $(VIRUS_TOP_DB) $(VIRUS_TOP_SPEF) $(VIRUS_TOP_SDC) \
	    "$(call asap7_libs,TT) $(VIRUS_SLICE_LIB)" perm_slice & \
	for copy in $(VIRUS_COPIES); do \
	    while [ $$(jobs -r | wc -l) -ge $(VIRUS_JOBS) ]; do sleep 5; done; \
	    session slice_$$copy "kafue_perm_tb/dut/g_slice[$$copy].u_slice" $(VIRUS_SLICE_DB) $(VIRUS_SLICE_SPEF) \
	        $(VIRUS_SLICE_SDC) "$(call asap7_libs,TT)" none & \
	done; \
	wait; \
	for name in top $(addprefix slice_,$(VIRUS_COPIES)); do \
	    grep -q "^VIRUS done" $(VIRUS_OUT)/$$name/session.log \
	        || { echo "virus power: the $$name session stopped ($(VIRUS_OUT)/$$name/session.log)"; status=1; }; \
	done; \
	exit $$status

virus-power-report:
	$(CHECK_PYTHON) checks/virus_power.py --window $(VIRUS_OUT)/window.json --top $(VIRUS_OUT)/top \
	    $(foreach copy,$(VIRUS_COPIES),--copies "g_slice[$(copy)].u_slice=$(VIRUS_OUT)/slice_$(copy)") \
	    --slice-signoff $(SLICE_SIGNOFF)/report.json --top-signoff $(TOP_SIGNOFF)/report.json \
	    --label "run $(VIRUS_RUN)" --out $(VIRUS_OUT)

# The power that the drop checks are solved at, for their reports and maps
VIRUS_POWER_NOTE = $(shell python3 -c 'import json, sys; s = json.load(open(sys.argv[1])); \
    print("1.25 x the power-virus window power of %s (%.1f mW, block)" % (s["label"], s["block_w"]["window"] * 1e3))' \
    $(VIRUS_OUT)/summary.json 2>/dev/null || echo "1.25 x the power lists named below")

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# Each fault that the window and the power figures must fail on, from a dump
# kept by virus-power (VIRUS_KEEP_DUMP=1) and its finished folder.
VIRUS_BAD_OUT ?= $(VIRUS_OUT)-bad

virus-bad-inputs:
	@test -s $(VIRUS_OUT)/sim/run.vcd || { echo "virus bad inputs: no dump in $(VIRUS_OUT)/sim (run virus-power with VIRUS_KEEP_DUMP=1)"; exit 1; }
	$(CHECK_PYTHON) checks/virus_bad_inputs.py --vcd $(VIRUS_OUT)/sim/run.vcd --folder $(VIRUS_OUT) \
	    --scope $(VIRUS_SCOPE) --period-ps $$(cat $(VIRUS_OUT)/period_ps.txt) \
	    --slice-signoff $(SLICE_SIGNOFF)/report.json --top-signoff $(TOP_SIGNOFF)/report.json --out $(VIRUS_BAD_OUT)
