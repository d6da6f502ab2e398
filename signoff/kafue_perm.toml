# ==============================================================================
# kafue_perm.toml
# Sign-off configuration of the permute unit top
# ==============================================================================

include = "signoff/kafue_perm.limits.toml"
design  = "design.json"

# An early run can point slice_views at the views of a slice that is not yet
# routed (-D slice_views=...).
[vars]
slice_views = "build/slice/abstract"

[files]
synth = "build/top/1_synth.v"
def   = "build/top/final.def"
gds   = "build/top/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kafue_perm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kafue_perm_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Scan ports in the functional mode, where the specification sets none
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# ------------------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------------------

[[macro]]
name = "perm_slice"
lef  = "$slice_views/perm_slice.lef"
gds  = "build/slice/final.gds"
lib  = { SS = "$slice_views/perm_slice_SS.lib", TT = "$slice_views/perm_slice_TT.lib", FF = "$slice_views/perm_slice_FF.lib" }

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["u_ring_node.global_override_q*"]
to     = ["g_slice[*].u_slice.ring_in_override"]
reason = "global clock-gate override into each slice, where a two-flop synchronizer on core_clk takes it; the slice's own sign-off checks that synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.global_override_q*"]
reason = "global clock-gate override, a ring_clk register, into the top's two-flop synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request_q*"]
reason = "counter request of the four-phase handshake, into a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.preset_q*", "u_ring_node.counter_data_q*"]
reason = "operation and preset value, held from before the request rises until the ring sees the acknowledge, read only in the cycle that the synchronized request is acted on"

[[crossing]]
scheme = "synchroniser"
from   = ["u_counter.ack_q*"]
reason = "counter acknowledge of the four-phase handshake, into a two-flop synchronizer on ring_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_counter.snapshot_q*"]
reason = "counter snapshot, written with the acknowledge and held until the next request, taken by the ring only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_reset_control.u_core_reset_sync.*"]
modes  = ["func"]
reason = "raw core reset into its reset synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_reset_control.u_core_seen_sync.*"]
modes  = ["func"]
reason = "raw core reset into a reset synchronizer on ring_clk, which tells the ring node that the core domain is in reset"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
modes  = ["func"]
reason = "raw ring reset into its reset synchronizer on ring_clk"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
ports  = ["scan_in*", "scan_out*"]
hold   = { scan_en = 0 }
stage  = "layout"
reason = "the layout swaps flops for scan flops and stitches the chains, so the top's scan segments and lockup latch are not in the RTL"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch (DLLx1) where chain 32 passes from ring_clk to core_clk registers, which is safe because both clocks come from the test clock in shift"

# ------------------------------------------------------------------------------
# Clock-gate probe
# ------------------------------------------------------------------------------

# The probe binds into every clock-gate cell and counts its gated clock, so
# that a gate which stays shut or open against its override fails the run.
# The design's own bench may hold no bind, so the probe runs as an extra
# bench, which the coverage and mutant checks count.
[[extra_bench]]
top      = "kafue_perm_tb"
files    = ["tb/kafue_perm_tb_pkg.sv", "tb/clock_gate_probe.sv", "tb/ring_zero_probe.sv", "tb/kafue_perm_tb.sv"]
plusargs = ["+test=enables +gate_probes=56"]

# ------------------------------------------------------------------------------
# Ring probe
# ------------------------------------------------------------------------------

# The probe binds into every slice and judges the byte of the node before it
# and of its own node while not valid. The mutant netlist of the top keeps
# no slice, so there the probe is not placed and only ring_out is judged.
[[extra_bench]]
top      = "kafue_perm_tb"
files    = ["tb/kafue_perm_tb_pkg.sv", "tb/ring_zero_probe.sv", "tb/kafue_perm_tb.sv"]
plusargs = ["+test=ring_reset", "+test=both_resets"]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Bumps stand on a 50 um array centred on the outline, VDD and VSS alternating
# in both directions, and each feeds the M9 straps of its net under its 25 um
# pad at 2.5 um steps. The points below were generated by flow/top/pdn.tcl
# (build/top/power_sources.toml) for the 501.984 x 100.170 um outline, ten
# bumps by two. They must be generated again whenever the outline or the M9
# straps move.
[power]
sources.VDD = [
    ["M9", 30.540, 13.835], ["M9", 30.540, 16.335], ["M9", 30.540, 18.835], ["M9", 30.540, 21.335], ["M9", 30.540, 23.835], ["M9", 30.540, 26.335], ["M9", 30.540, 28.835], ["M9", 30.540, 31.335], ["M9", 30.540, 33.835], ["M9", 30.540, 36.335],
    ["M9", 22.540, 13.835], ["M9", 22.540, 16.335], ["M9", 22.540, 18.835], ["M9", 22.540, 21.335], ["M9", 22.540, 23.835], ["M9", 22.540, 26.335], ["M9", 22.540, 28.835], ["M9", 22.540, 31.335], ["M9", 22.540, 33.835], ["M9", 22.540, 36.335],
    ["M9", 14.540, 13.835], ["M9", 14.540, 16.335], ["M9", 14.540, 18.835], ["M9", 14.540, 21.335], ["M9", 14.540, 23.835], ["M9", 14.540, 26.335], ["M9", 14.540, 28.835], ["M9", 14.540, 31.335], ["M9", 14.540, 33.835], ["M9", 14.540, 36.335],
    ["M9", 134.540, 13.835], ["M9", 134.540, 16.335], ["M9", 134.540, 18.835], ["M9", 134.540, 21.335], ["M9", 134.540, 23.835], ["M9", 134.540, 26.335], ["M9", 134.540, 28.835], ["M9", 134.540, 31.335], ["M9", 134.540, 33.835], ["M9", 134.540, 36.335],
    ["M9", 126.540, 13.835], ["M9", 126.540, 16.335], ["M9", 126.540, 18.835], ["M9", 126.540, 21.335], ["M9", 126.540, 23.835], ["M9", 126.540, 26.335], ["M9", 126.540, 28.835], ["M9", 126.540, 31.335], ["M9", 126.540, 33.835], ["M9", 126.540, 36.335],
    ["M9", 118.540, 13.835], ["M9", 118.540, 16.335], ["M9", 118.540, 18.835], ["M9", 118.540, 21.335], ["M9", 118.540, 23.835], ["M9", 118.540, 26.335], ["M9", 118.540, 28.835], ["M9", 118.540, 31.335], ["M9", 118.540, 33.835], ["M9", 118.540, 36.335],
    ["M9", 230.540, 13.835], ["M9", 230.540, 16.335], ["M9", 230.540, 18.835], ["M9", 230.540, 21.335], ["M9", 230.540, 23.835], ["M9", 230.540, 26.335], ["M9", 230.540, 28.835], ["M9", 230.540, 31.335], ["M9", 230.540, 33.835], ["M9", 230.540, 36.335],
    ["M9", 222.540, 13.835], ["M9", 222.540, 16.335], ["M9", 222.540, 18.835], ["M9", 222.540, 21.335], ["M9", 222.540, 23.835], ["M9", 222.540, 26.335], ["M9", 222.540, 28.835], ["M9", 222.540, 31.335], ["M9", 222.540, 33.835], ["M9", 222.540, 36.335],
    ["M9", 214.540, 13.835], ["M9", 214.540, 16.335], ["M9", 214.540, 18.835], ["M9", 214.540, 21.335], ["M9", 214.540, 23.835], ["M9", 214.540, 26.335], ["M9", 214.540, 28.835], ["M9", 214.540, 31.335], ["M9", 214.540, 33.835], ["M9", 214.540, 36.335],
    ["M9", 334.540, 13.835], ["M9", 334.540, 16.335], ["M9", 334.540, 18.835], ["M9", 334.540, 21.335], ["M9", 334.540, 23.835], ["M9", 334.540, 26.335], ["M9", 334.540, 28.835], ["M9", 334.540, 31.335], ["M9", 334.540, 33.835], ["M9", 334.540, 36.335],
    ["M9", 326.540, 13.835], ["M9", 326.540, 16.335], ["M9", 326.540, 18.835], ["M9", 326.540, 21.335], ["M9", 326.540, 23.835], ["M9", 326.540, 26.335], ["M9", 326.540, 28.835], ["M9", 326.540, 31.335], ["M9", 326.540, 33.835], ["M9", 326.540, 36.335],
    ["M9", 318.540, 13.835], ["M9", 318.540, 16.335], ["M9", 318.540, 18.835], ["M9", 318.540, 21.335], ["M9", 318.540, 23.835], ["M9", 318.540, 26.335], ["M9", 318.540, 28.835], ["M9", 318.540, 31.335], ["M9", 318.540, 33.835], ["M9", 318.540, 36.335],
    ["M9", 430.540, 13.835], ["M9", 430.540, 16.335], ["M9", 430.540, 18.835], ["M9", 430.540, 21.335], ["M9", 430.540, 23.835], ["M9", 430.540, 26.335], ["M9", 430.540, 28.835], ["M9", 430.540, 31.335], ["M9", 430.540, 33.835], ["M9", 430.540, 36.335],
    ["M9", 422.540, 13.835], ["M9", 422.540, 16.335], ["M9", 422.540, 18.835], ["M9", 422.540, 21.335], ["M9", 422.540, 23.835], ["M9", 422.540, 26.335], ["M9", 422.540, 28.835], ["M9", 422.540, 31.335], ["M9", 422.540, 33.835], ["M9", 422.540, 36.335],
    ["M9", 414.540, 13.835], ["M9", 414.540, 16.335], ["M9", 414.540, 18.835], ["M9", 414.540, 21.335], ["M9", 414.540, 23.835], ["M9", 414.540, 26.335], ["M9", 414.540, 28.835], ["M9", 414.540, 31.335], ["M9", 414.540, 33.835], ["M9", 414.540, 36.335],
    ["M9", 86.540, 63.835], ["M9", 86.540, 66.335], ["M9", 86.540, 68.835], ["M9", 86.540, 71.335], ["M9", 86.540, 73.835], ["M9", 86.540, 76.335], ["M9", 86.540, 78.835], ["M9", 86.540, 81.335], ["M9", 86.540, 83.835], ["M9", 86.540, 86.335],
    ["M9", 78.540, 63.835], ["M9", 78.540, 66.335], ["M9", 78.540, 68.835], ["M9", 78.540, 71.335], ["M9", 78.540, 73.835], ["M9", 78.540, 76.335], ["M9", 78.540, 78.835], ["M9", 78.540, 81.335], ["M9", 78.540, 83.835], ["M9", 78.540, 86.335],
    ["M9", 70.540, 63.835], ["M9", 70.540, 66.335], ["M9", 70.540, 68.835], ["M9", 70.540, 71.335], ["M9", 70.540, 73.835], ["M9", 70.540, 76.335], ["M9", 70.540, 78.835], ["M9", 70.540, 81.335], ["M9", 70.540, 83.835], ["M9", 70.540, 86.335],
    ["M9", 182.540, 63.835], ["M9", 182.540, 66.335], ["M9", 182.540, 68.835], ["M9", 182.540, 71.335], ["M9", 182.540, 73.835], ["M9", 182.540, 76.335], ["M9", 182.540, 78.835], ["M9", 182.540, 81.335], ["M9", 182.540, 83.835], ["M9", 182.540, 86.335],
    ["M9", 174.540, 63.835], ["M9", 174.540, 66.335], ["M9", 174.540, 68.835], ["M9", 174.540, 71.335], ["M9", 174.540, 73.835], ["M9", 174.540, 76.335], ["M9", 174.540, 78.835], ["M9", 174.540, 81.335], ["M9", 174.540, 83.835], ["M9", 174.540, 86.335],
    ["M9", 166.540, 63.835], ["M9", 166.540, 66.335], ["M9", 166.540, 68.835], ["M9", 166.540, 71.335], ["M9", 166.540, 73.835], ["M9", 166.540, 76.335], ["M9", 166.540, 78.835], ["M9", 166.540, 81.335], ["M9", 166.540, 83.835], ["M9", 166.540, 86.335],
    ["M9", 286.540, 63.835], ["M9", 286.540, 66.335], ["M9", 286.540, 68.835], ["M9", 286.540, 71.335], ["M9", 286.540, 73.835], ["M9", 286.540, 76.335], ["M9", 286.540, 78.835], ["M9", 286.540, 81.335], ["M9", 286.540, 83.835], ["M9", 286.540, 86.335],
    ["M9", 278.540, 63.835], ["M9", 278.540, 66.335], ["M9", 278.540, 68.835], ["M9", 278.540, 71.335], ["M9", 278.540, 73.835], ["M9", 278.540, 76.335], ["M9", 278.540, 78.835], ["M9", 278.540, 81.335], ["M9", 278.540, 83.835], ["M9", 278.540, 86.335],
    ["M9", 270.540, 63.835], ["M9", 270.540, 66.335], ["M9", 270.540, 68.835], ["M9", 270.540, 71.335], ["M9", 270.540, 73.835], ["M9", 270.540, 76.335], ["M9", 270.540, 78.835], ["M9", 270.540, 81.335], ["M9", 270.540, 83.835], ["M9", 270.540, 86.335],
    ["M9", 382.540, 63.835], ["M9", 382.540, 66.335], ["M9", 382.540, 68.835], ["M9", 382.540, 71.335], ["M9", 382.540, 73.835], ["M9", 382.540, 76.335], ["M9", 382.540, 78.835], ["M9", 382.540, 81.335], ["M9", 382.540, 83.835], ["M9", 382.540, 86.335],
    ["M9", 374.540, 63.835], ["M9", 374.540, 66.335], ["M9", 374.540, 68.835], ["M9", 374.540, 71.335], ["M9", 374.540, 73.835], ["M9", 374.540, 76.335], ["M9", 374.540, 78.835], ["M9", 374.540, 81.335], ["M9", 374.540, 83.835], ["M9", 374.540, 86.335],
    ["M9", 366.540, 63.835], ["M9", 366.540, 66.335], ["M9", 366.540, 68.835], ["M9", 366.540, 71.335], ["M9", 366.540, 73.835], ["M9", 366.540, 76.335], ["M9", 366.540, 78.835], ["M9", 366.540, 81.335], ["M9", 366.540, 83.835], ["M9", 366.540, 86.335],
    ["M9", 486.540, 63.835], ["M9", 486.540, 66.335], ["M9", 486.540, 68.835], ["M9", 486.540, 71.335], ["M9", 486.540, 73.835], ["M9", 486.540, 76.335], ["M9", 486.540, 78.835], ["M9", 486.540, 81.335], ["M9", 486.540, 83.835], ["M9", 486.540, 86.335],
    ["M9", 478.540, 63.835], ["M9", 478.540, 66.335], ["M9", 478.540, 68.835], ["M9", 478.540, 71.335], ["M9", 478.540, 73.835], ["M9", 478.540, 76.335], ["M9", 478.540, 78.835], ["M9", 478.540, 81.335], ["M9", 478.540, 83.835], ["M9", 478.540, 86.335],
    ["M9", 470.540, 63.835], ["M9", 470.540, 66.335], ["M9", 470.540, 68.835], ["M9", 470.540, 71.335], ["M9", 470.540, 73.835], ["M9", 470.540, 76.335], ["M9", 470.540, 78.835], ["M9", 470.540, 81.335], ["M9", 470.540, 83.835], ["M9", 470.540, 86.335],
]
sources.VSS = [
    ["M9", 82.540, 13.835], ["M9", 82.540, 16.335], ["M9", 82.540, 18.835], ["M9", 82.540, 21.335], ["M9", 82.540, 23.835], ["M9", 82.540, 26.335], ["M9", 82.540, 28.835], ["M9", 82.540, 31.335], ["M9", 82.540, 33.835], ["M9", 82.540, 36.335],
    ["M9", 74.540, 13.835], ["M9", 74.540, 16.335], ["M9", 74.540, 18.835], ["M9", 74.540, 21.335], ["M9", 74.540, 23.835], ["M9", 74.540, 26.335], ["M9", 74.540, 28.835], ["M9", 74.540, 31.335], ["M9", 74.540, 33.835], ["M9", 74.540, 36.335],
    ["M9", 66.540, 13.835], ["M9", 66.540, 16.335], ["M9", 66.540, 18.835], ["M9", 66.540, 21.335], ["M9", 66.540, 23.835], ["M9", 66.540, 26.335], ["M9", 66.540, 28.835], ["M9", 66.540, 31.335], ["M9", 66.540, 33.835], ["M9", 66.540, 36.335],
    ["M9", 186.540, 13.835], ["M9", 186.540, 16.335], ["M9", 186.540, 18.835], ["M9", 186.540, 21.335], ["M9", 186.540, 23.835], ["M9", 186.540, 26.335], ["M9", 186.540, 28.835], ["M9", 186.540, 31.335], ["M9", 186.540, 33.835], ["M9", 186.540, 36.335],
    ["M9", 178.540, 13.835], ["M9", 178.540, 16.335], ["M9", 178.540, 18.835], ["M9", 178.540, 21.335], ["M9", 178.540, 23.835], ["M9", 178.540, 26.335], ["M9", 178.540, 28.835], ["M9", 178.540, 31.335], ["M9", 178.540, 33.835], ["M9", 178.540, 36.335],
    ["M9", 170.540, 13.835], ["M9", 170.540, 16.335], ["M9", 170.540, 18.835], ["M9", 170.540, 21.335], ["M9", 170.540, 23.835], ["M9", 170.540, 26.335], ["M9", 170.540, 28.835], ["M9", 170.540, 31.335], ["M9", 170.540, 33.835], ["M9", 170.540, 36.335],
    ["M9", 282.540, 13.835], ["M9", 282.540, 16.335], ["M9", 282.540, 18.835], ["M9", 282.540, 21.335], ["M9", 282.540, 23.835], ["M9", 282.540, 26.335], ["M9", 282.540, 28.835], ["M9", 282.540, 31.335], ["M9", 282.540, 33.835], ["M9", 282.540, 36.335],
    ["M9", 274.540, 13.835], ["M9", 274.540, 16.335], ["M9", 274.540, 18.835], ["M9", 274.540, 21.335], ["M9", 274.540, 23.835], ["M9", 274.540, 26.335], ["M9", 274.540, 28.835], ["M9", 274.540, 31.335], ["M9", 274.540, 33.835], ["M9", 274.540, 36.335],
    ["M9", 266.540, 13.835], ["M9", 266.540, 16.335], ["M9", 266.540, 18.835], ["M9", 266.540, 21.335], ["M9", 266.540, 23.835], ["M9", 266.540, 26.335], ["M9", 266.540, 28.835], ["M9", 266.540, 31.335], ["M9", 266.540, 33.835], ["M9", 266.540, 36.335],
    ["M9", 386.540, 13.835], ["M9", 386.540, 16.335], ["M9", 386.540, 18.835], ["M9", 386.540, 21.335], ["M9", 386.540, 23.835], ["M9", 386.540, 26.335], ["M9", 386.540, 28.835], ["M9", 386.540, 31.335], ["M9", 386.540, 33.835], ["M9", 386.540, 36.335],
    ["M9", 378.540, 13.835], ["M9", 378.540, 16.335], ["M9", 378.540, 18.835], ["M9", 378.540, 21.335], ["M9", 378.540, 23.835], ["M9", 378.540, 26.335], ["M9", 378.540, 28.835], ["M9", 378.540, 31.335], ["M9", 378.540, 33.835], ["M9", 378.540, 36.335],
    ["M9", 370.540, 13.835], ["M9", 370.540, 16.335], ["M9", 370.540, 18.835], ["M9", 370.540, 21.335], ["M9", 370.540, 23.835], ["M9", 370.540, 26.335], ["M9", 370.540, 28.835], ["M9", 370.540, 31.335], ["M9", 370.540, 33.835], ["M9", 370.540, 36.335],
    ["M9", 482.540, 13.835], ["M9", 482.540, 16.335], ["M9", 482.540, 18.835], ["M9", 482.540, 21.335], ["M9", 482.540, 23.835], ["M9", 482.540, 26.335], ["M9", 482.540, 28.835], ["M9", 482.540, 31.335], ["M9", 482.540, 33.835], ["M9", 482.540, 36.335],
    ["M9", 474.540, 13.835], ["M9", 474.540, 16.335], ["M9", 474.540, 18.835], ["M9", 474.540, 21.335], ["M9", 474.540, 23.835], ["M9", 474.540, 26.335], ["M9", 474.540, 28.835], ["M9", 474.540, 31.335], ["M9", 474.540, 33.835], ["M9", 474.540, 36.335],
    ["M9", 466.540, 13.835], ["M9", 466.540, 16.335], ["M9", 466.540, 18.835], ["M9", 466.540, 21.335], ["M9", 466.540, 23.835], ["M9", 466.540, 26.335], ["M9", 466.540, 28.835], ["M9", 466.540, 31.335], ["M9", 466.540, 33.835], ["M9", 466.540, 36.335],
    ["M9", 34.540, 63.835], ["M9", 34.540, 66.335], ["M9", 34.540, 68.835], ["M9", 34.540, 71.335], ["M9", 34.540, 73.835], ["M9", 34.540, 76.335], ["M9", 34.540, 78.835], ["M9", 34.540, 81.335], ["M9", 34.540, 83.835], ["M9", 34.540, 86.335],
    ["M9", 26.540, 63.835], ["M9", 26.540, 66.335], ["M9", 26.540, 68.835], ["M9", 26.540, 71.335], ["M9", 26.540, 73.835], ["M9", 26.540, 76.335], ["M9", 26.540, 78.835], ["M9", 26.540, 81.335], ["M9", 26.540, 83.835], ["M9", 26.540, 86.335],
    ["M9", 18.540, 63.835], ["M9", 18.540, 66.335], ["M9", 18.540, 68.835], ["M9", 18.540, 71.335], ["M9", 18.540, 73.835], ["M9", 18.540, 76.335], ["M9", 18.540, 78.835], ["M9", 18.540, 81.335], ["M9", 18.540, 83.835], ["M9", 18.540, 86.335],
    ["M9", 130.540, 63.835], ["M9", 130.540, 66.335], ["M9", 130.540, 68.835], ["M9", 130.540, 71.335], ["M9", 130.540, 73.835], ["M9", 130.540, 76.335], ["M9", 130.540, 78.835], ["M9", 130.540, 81.335], ["M9", 130.540, 83.835], ["M9", 130.540, 86.335],
    ["M9", 122.540, 63.835], ["M9", 122.540, 66.335], ["M9", 122.540, 68.835], ["M9", 122.540, 71.335], ["M9", 122.540, 73.835], ["M9", 122.540, 76.335], ["M9", 122.540, 78.835], ["M9", 122.540, 81.335], ["M9", 122.540, 83.835], ["M9", 122.540, 86.335],
    ["M9", 114.540, 63.835], ["M9", 114.540, 66.335], ["M9", 114.540, 68.835], ["M9", 114.540, 71.335], ["M9", 114.540, 73.835], ["M9", 114.540, 76.335], ["M9", 114.540, 78.835], ["M9", 114.540, 81.335], ["M9", 114.540, 83.835], ["M9", 114.540, 86.335],
    ["M9", 234.540, 63.835], ["M9", 234.540, 66.335], ["M9", 234.540, 68.835], ["M9", 234.540, 71.335], ["M9", 234.540, 73.835], ["M9", 234.540, 76.335], ["M9", 234.540, 78.835], ["M9", 234.540, 81.335], ["M9", 234.540, 83.835], ["M9", 234.540, 86.335],
    ["M9", 226.540, 63.835], ["M9", 226.540, 66.335], ["M9", 226.540, 68.835], ["M9", 226.540, 71.335], ["M9", 226.540, 73.835], ["M9", 226.540, 76.335], ["M9", 226.540, 78.835], ["M9", 226.540, 81.335], ["M9", 226.540, 83.835], ["M9", 226.540, 86.335],
    ["M9", 218.540, 63.835], ["M9", 218.540, 66.335], ["M9", 218.540, 68.835], ["M9", 218.540, 71.335], ["M9", 218.540, 73.835], ["M9", 218.540, 76.335], ["M9", 218.540, 78.835], ["M9", 218.540, 81.335], ["M9", 218.540, 83.835], ["M9", 218.540, 86.335],
    ["M9", 330.540, 63.835], ["M9", 330.540, 66.335], ["M9", 330.540, 68.835], ["M9", 330.540, 71.335], ["M9", 330.540, 73.835], ["M9", 330.540, 76.335], ["M9", 330.540, 78.835], ["M9", 330.540, 81.335], ["M9", 330.540, 83.835], ["M9", 330.540, 86.335],
    ["M9", 322.540, 63.835], ["M9", 322.540, 66.335], ["M9", 322.540, 68.835], ["M9", 322.540, 71.335], ["M9", 322.540, 73.835], ["M9", 322.540, 76.335], ["M9", 322.540, 78.835], ["M9", 322.540, 81.335], ["M9", 322.540, 83.835], ["M9", 322.540, 86.335],
    ["M9", 314.540, 63.835], ["M9", 314.540, 66.335], ["M9", 314.540, 68.835], ["M9", 314.540, 71.335], ["M9", 314.540, 73.835], ["M9", 314.540, 76.335], ["M9", 314.540, 78.835], ["M9", 314.540, 81.335], ["M9", 314.540, 83.835], ["M9", 314.540, 86.335],
    ["M9", 434.540, 63.835], ["M9", 434.540, 66.335], ["M9", 434.540, 68.835], ["M9", 434.540, 71.335], ["M9", 434.540, 73.835], ["M9", 434.540, 76.335], ["M9", 434.540, 78.835], ["M9", 434.540, 81.335], ["M9", 434.540, 83.835], ["M9", 434.540, 86.335],
    ["M9", 426.540, 63.835], ["M9", 426.540, 66.335], ["M9", 426.540, 68.835], ["M9", 426.540, 71.335], ["M9", 426.540, 73.835], ["M9", 426.540, 76.335], ["M9", 426.540, 78.835], ["M9", 426.540, 81.335], ["M9", 426.540, 83.835], ["M9", 426.540, 86.335],
    ["M9", 418.540, 63.835], ["M9", 418.540, 66.335], ["M9", 418.540, 68.835], ["M9", 418.540, 71.335], ["M9", 418.540, 73.835], ["M9", 418.540, 76.335], ["M9", 418.540, 78.835], ["M9", 418.540, 81.335], ["M9", 418.540, 83.835], ["M9", 418.540, 86.335],
]
