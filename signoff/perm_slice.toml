# ==============================================================================
# perm_slice.toml
# Sign-off configuration of the permute slice
# ==============================================================================

include = "signoff/perm_slice.limits.toml"
design  = "designs/perm_slice.json"

[files]
synth = "build/slice/1_synth.v"
def   = "build/slice/final.def"
gds   = "build/slice/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/perm_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/perm_slice_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Each entry gives a pin class its hold budget and its share of the cycle,
# counted outside the slice as in its SDC. The maximum is what the top
# leaves the slice (650 ps of the table broadcast, 550 ps of the index,
# old destination and mask, 600 ps of the result, 250 ps of bc_valid,
# 550 ps of the load-return bus with the top's strip and spine parts,
# 600 ps of the reset, 40% of a period on scan). The minimum is the
# hold budget that the routed top gives the class at SS or FF, whichever
# is lower, less a margin of 14 to 20 ps (Kafue-PERM specification,
# sections 9 and 19.4), equal to the -min line of the SDC.

[[timing.port]]
name     = ["bc_table*"]
modes    = ["func"]
input_ns = [0.017, 0.650]

[[timing.port]]
name     = ["bc_index*"]
modes    = ["func"]
input_ns = [0.012, 0.550]

[[timing.port]]
name     = ["bc_old*"]
modes    = ["func"]
input_ns = [0.023, 0.550]

[[timing.port]]
name     = ["bc_mask*"]
modes    = ["func"]
input_ns = [0.013, 0.550]

[[timing.port]]
name     = ["bc_valid"]
modes    = ["func"]
input_ns = [0.003, 0.250]

[[timing.port]]
name      = ["rc_data*"]
modes     = ["func"]
output_ns = [-0.025, 0.600]

[[timing.port]]
name     = ["lr_in*"]
modes    = ["func"]
input_ns = [-0.025, 0.550]

[[timing.port]]
name      = ["lr_out*"]
modes     = ["func"]
output_ns = [-0.010, 0.550]

[[timing.port]]
name     = ["core_rst_n"]
modes    = ["func"]
input_ns = [0.014, 0.600]

[[timing.port]]
name     = ["ring_in_valid", "ring_in_data*", "ring_rst_n"]
modes    = ["func"]
input_ns = [0.023, 6.000]

[[timing.port]]
name      = ["ring_out_*"]
modes     = ["func"]
output_ns = [-0.002, 6.000]

[[timing.port]]
name     = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]"]
modes    = ["func"]
input_ns = [-0.025, 0.333]

[[timing.port]]
name      = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"]
modes     = ["func"]
output_ns = [-0.048, 0.333]

[[timing.port]]
name     = ["scan_in[4]"]
modes    = ["func"]
input_ns = [-0.012, 4.000]

[[timing.port]]
name      = ["scan_out[4]"]
modes     = ["func"]
output_ns = [0.016, 4.000]

# In shift every class keeps its budget ahead of the entry for the other
# pins, since the first entry that names a pin binds it.

[[timing.port]]
name     = ["core_rst_n", "scan_en"]
modes    = ["shift"]
input_ns = [0.014, 4.000]

[[timing.port]]
name     = ["ring_in_valid", "ring_in_data*", "ring_rst_n"]
modes    = ["shift"]
input_ns = [0.023, 4.000]

[[timing.port]]
name      = ["ring_out_*"]
modes     = ["shift"]
output_ns = [-0.002, 4.000]

[[timing.port]]
name     = ["bc_table*"]
modes    = ["shift"]
input_ns = [0.017, 4.000]

[[timing.port]]
name     = ["bc_index*"]
modes    = ["shift"]
input_ns = [0.012, 4.000]

[[timing.port]]
name     = ["bc_old*"]
modes    = ["shift"]
input_ns = [0.023, 4.000]

[[timing.port]]
name     = ["bc_mask*"]
modes    = ["shift"]
input_ns = [0.013, 4.000]

[[timing.port]]
name     = ["bc_valid"]
modes    = ["shift"]
input_ns = [0.003, 4.000]

[[timing.port]]
name     = ["lr_in*"]
modes    = ["shift"]
input_ns = [-0.025, 4.000]

[[timing.port]]
name      = ["rc_data*"]
modes     = ["shift"]
output_ns = [-0.025, 4.000]

[[timing.port]]
name      = ["lr_out*"]
modes     = ["shift"]
output_ns = [-0.010, 4.000]

[[timing.port]]
name     = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]"]
modes    = ["shift"]
input_ns = [-0.025, 4.000]

[[timing.port]]
name      = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"]
modes     = ["shift"]
output_ns = [-0.048, 4.000]

[[timing.port]]
name     = ["scan_in[4]"]
modes    = ["shift"]
input_ns = [-0.012, 4.000]

[[timing.port]]
name      = ["scan_out[4]"]
modes     = ["shift"]
output_ns = [0.016, 4.000]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.enable_q*", "u_ring_node.override_q*"]
reason = "SLICE_CONTROL enable and override bits, ring_clk registers, each into its own two-flop synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["ring_in_override"]
reason = "global clock-gate override, a ring_clk level from the top ring node, into a two-flop synchronizer on core_clk"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
ports  = ["scan_in*", "scan_out*"]
hold   = { scan_en = 0 }
stage  = "layout"
reason = "the layout swaps flops for scan flops and stitches the chains, so scan_in and scan_out are tied off in the RTL"

# ------------------------------------------------------------------------------
# Clock-gate probe
# ------------------------------------------------------------------------------

# The probe binds into every clock-gate cell and counts its gated clock, so
# that a gate which stays shut or open against its override fails the run.
# The design's own bench may hold no bind, so the probe runs as an extra
# bench, which the coverage and mutant checks count.
[[extra_bench]]
top      = "kafue_perm_tb"
files    = ["rtl/reset_sync.sv", "rtl/reset_control.sv", "rtl/top_ring_node.sv", "rtl/permute_counter.sv",
            "rtl/operand_stage.sv", "rtl/result_stage.sv", "rtl/kafue_perm.sv",
            "tb/kafue_perm_tb_pkg.sv", "tb/clock_gate_probe.sv", "tb/ring_zero_probe.sv", "tb/kafue_perm_tb.sv"]
plusargs = ["+test=enables +gate_probes=56 +ring_probes=8"]

# ------------------------------------------------------------------------------
# Ring probe
# ------------------------------------------------------------------------------

# The probe binds into every slice, whose ports keep their names in the
# slice's mutant netlist, and judges the byte of the node before it and of
# its own node while not valid. +ring_probes=8 fails a run in which any
# slice went without one.
[[extra_bench]]
top      = "kafue_perm_tb"
files    = ["rtl/reset_sync.sv", "rtl/reset_control.sv", "rtl/top_ring_node.sv", "rtl/permute_counter.sv",
            "rtl/operand_stage.sv", "rtl/result_stage.sv", "rtl/kafue_perm.sv",
            "tb/kafue_perm_tb_pkg.sv", "tb/ring_zero_probe.sv", "tb/kafue_perm_tb.sv"]
plusargs = ["+test=ring_reset +ring_probes=8", "+test=both_resets +ring_probes=8"]
