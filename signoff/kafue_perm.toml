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
# Power
# ------------------------------------------------------------------------------

# Bumps stand on a 50 um array centred on the outline, VDD and VSS alternating
# in both directions, and each feeds the M9 straps of its net under its 25 um
# pad at 2.5 um steps. The points below were written by flow/top/pdn.tcl
# (build/top/power_sources.toml) for the 498.528 x 99.090 um outline, ten bumps
# by two. They must be written again whenever the outline or the M9 straps move.
[power]
sources.VDD = [
    ["M9", 30.000, 13.295], ["M9", 30.000, 15.795], ["M9", 30.000, 18.295], ["M9", 30.000, 20.795], ["M9", 30.000, 23.295], ["M9", 30.000, 25.795], ["M9", 30.000, 28.295], ["M9", 30.000, 30.795], ["M9", 30.000, 33.295], ["M9", 30.000, 35.795],
    ["M9", 22.000, 13.295], ["M9", 22.000, 15.795], ["M9", 22.000, 18.295], ["M9", 22.000, 20.795], ["M9", 22.000, 23.295], ["M9", 22.000, 25.795], ["M9", 22.000, 28.295], ["M9", 22.000, 30.795], ["M9", 22.000, 33.295], ["M9", 22.000, 35.795],
    ["M9", 14.000, 13.295], ["M9", 14.000, 15.795], ["M9", 14.000, 18.295], ["M9", 14.000, 20.795], ["M9", 14.000, 23.295], ["M9", 14.000, 25.795], ["M9", 14.000, 28.295], ["M9", 14.000, 30.795], ["M9", 14.000, 33.295], ["M9", 14.000, 35.795],
    ["M9", 134.000, 13.295], ["M9", 134.000, 15.795], ["M9", 134.000, 18.295], ["M9", 134.000, 20.795], ["M9", 134.000, 23.295], ["M9", 134.000, 25.795], ["M9", 134.000, 28.295], ["M9", 134.000, 30.795], ["M9", 134.000, 33.295], ["M9", 134.000, 35.795],
    ["M9", 126.000, 13.295], ["M9", 126.000, 15.795], ["M9", 126.000, 18.295], ["M9", 126.000, 20.795], ["M9", 126.000, 23.295], ["M9", 126.000, 25.795], ["M9", 126.000, 28.295], ["M9", 126.000, 30.795], ["M9", 126.000, 33.295], ["M9", 126.000, 35.795],
    ["M9", 118.000, 13.295], ["M9", 118.000, 15.795], ["M9", 118.000, 18.295], ["M9", 118.000, 20.795], ["M9", 118.000, 23.295], ["M9", 118.000, 25.795], ["M9", 118.000, 28.295], ["M9", 118.000, 30.795], ["M9", 118.000, 33.295], ["M9", 118.000, 35.795],
    ["M9", 230.000, 13.295], ["M9", 230.000, 15.795], ["M9", 230.000, 18.295], ["M9", 230.000, 20.795], ["M9", 230.000, 23.295], ["M9", 230.000, 25.795], ["M9", 230.000, 28.295], ["M9", 230.000, 30.795], ["M9", 230.000, 33.295], ["M9", 230.000, 35.795],
    ["M9", 222.000, 13.295], ["M9", 222.000, 15.795], ["M9", 222.000, 18.295], ["M9", 222.000, 20.795], ["M9", 222.000, 23.295], ["M9", 222.000, 25.795], ["M9", 222.000, 28.295], ["M9", 222.000, 30.795], ["M9", 222.000, 33.295], ["M9", 222.000, 35.795],
    ["M9", 214.000, 13.295], ["M9", 214.000, 15.795], ["M9", 214.000, 18.295], ["M9", 214.000, 20.795], ["M9", 214.000, 23.295], ["M9", 214.000, 25.795], ["M9", 214.000, 28.295], ["M9", 214.000, 30.795], ["M9", 214.000, 33.295], ["M9", 214.000, 35.795],
    ["M9", 334.000, 13.295], ["M9", 334.000, 15.795], ["M9", 334.000, 18.295], ["M9", 334.000, 20.795], ["M9", 334.000, 23.295], ["M9", 334.000, 25.795], ["M9", 334.000, 28.295], ["M9", 334.000, 30.795], ["M9", 334.000, 33.295], ["M9", 334.000, 35.795],
    ["M9", 326.000, 13.295], ["M9", 326.000, 15.795], ["M9", 326.000, 18.295], ["M9", 326.000, 20.795], ["M9", 326.000, 23.295], ["M9", 326.000, 25.795], ["M9", 326.000, 28.295], ["M9", 326.000, 30.795], ["M9", 326.000, 33.295], ["M9", 326.000, 35.795],
    ["M9", 318.000, 13.295], ["M9", 318.000, 15.795], ["M9", 318.000, 18.295], ["M9", 318.000, 20.795], ["M9", 318.000, 23.295], ["M9", 318.000, 25.795], ["M9", 318.000, 28.295], ["M9", 318.000, 30.795], ["M9", 318.000, 33.295], ["M9", 318.000, 35.795],
    ["M9", 430.000, 13.295], ["M9", 430.000, 15.795], ["M9", 430.000, 18.295], ["M9", 430.000, 20.795], ["M9", 430.000, 23.295], ["M9", 430.000, 25.795], ["M9", 430.000, 28.295], ["M9", 430.000, 30.795], ["M9", 430.000, 33.295], ["M9", 430.000, 35.795],
    ["M9", 422.000, 13.295], ["M9", 422.000, 15.795], ["M9", 422.000, 18.295], ["M9", 422.000, 20.795], ["M9", 422.000, 23.295], ["M9", 422.000, 25.795], ["M9", 422.000, 28.295], ["M9", 422.000, 30.795], ["M9", 422.000, 33.295], ["M9", 422.000, 35.795],
    ["M9", 414.000, 13.295], ["M9", 414.000, 15.795], ["M9", 414.000, 18.295], ["M9", 414.000, 20.795], ["M9", 414.000, 23.295], ["M9", 414.000, 25.795], ["M9", 414.000, 28.295], ["M9", 414.000, 30.795], ["M9", 414.000, 33.295], ["M9", 414.000, 35.795],
    ["M9", 86.000, 63.295], ["M9", 86.000, 65.795], ["M9", 86.000, 68.295], ["M9", 86.000, 70.795], ["M9", 86.000, 73.295], ["M9", 86.000, 75.795], ["M9", 86.000, 78.295], ["M9", 86.000, 80.795], ["M9", 86.000, 83.295], ["M9", 86.000, 85.795],
    ["M9", 78.000, 63.295], ["M9", 78.000, 65.795], ["M9", 78.000, 68.295], ["M9", 78.000, 70.795], ["M9", 78.000, 73.295], ["M9", 78.000, 75.795], ["M9", 78.000, 78.295], ["M9", 78.000, 80.795], ["M9", 78.000, 83.295], ["M9", 78.000, 85.795],
    ["M9", 70.000, 63.295], ["M9", 70.000, 65.795], ["M9", 70.000, 68.295], ["M9", 70.000, 70.795], ["M9", 70.000, 73.295], ["M9", 70.000, 75.795], ["M9", 70.000, 78.295], ["M9", 70.000, 80.795], ["M9", 70.000, 83.295], ["M9", 70.000, 85.795],
    ["M9", 62.000, 63.295], ["M9", 62.000, 65.795], ["M9", 62.000, 68.295], ["M9", 62.000, 70.795], ["M9", 62.000, 73.295], ["M9", 62.000, 75.795], ["M9", 62.000, 78.295], ["M9", 62.000, 80.795], ["M9", 62.000, 83.295], ["M9", 62.000, 85.795],
    ["M9", 182.000, 63.295], ["M9", 182.000, 65.795], ["M9", 182.000, 68.295], ["M9", 182.000, 70.795], ["M9", 182.000, 73.295], ["M9", 182.000, 75.795], ["M9", 182.000, 78.295], ["M9", 182.000, 80.795], ["M9", 182.000, 83.295], ["M9", 182.000, 85.795],
    ["M9", 174.000, 63.295], ["M9", 174.000, 65.795], ["M9", 174.000, 68.295], ["M9", 174.000, 70.795], ["M9", 174.000, 73.295], ["M9", 174.000, 75.795], ["M9", 174.000, 78.295], ["M9", 174.000, 80.795], ["M9", 174.000, 83.295], ["M9", 174.000, 85.795],
    ["M9", 166.000, 63.295], ["M9", 166.000, 65.795], ["M9", 166.000, 68.295], ["M9", 166.000, 70.795], ["M9", 166.000, 73.295], ["M9", 166.000, 75.795], ["M9", 166.000, 78.295], ["M9", 166.000, 80.795], ["M9", 166.000, 83.295], ["M9", 166.000, 85.795],
    ["M9", 286.000, 63.295], ["M9", 286.000, 65.795], ["M9", 286.000, 68.295], ["M9", 286.000, 70.795], ["M9", 286.000, 73.295], ["M9", 286.000, 75.795], ["M9", 286.000, 78.295], ["M9", 286.000, 80.795], ["M9", 286.000, 83.295], ["M9", 286.000, 85.795],
    ["M9", 278.000, 63.295], ["M9", 278.000, 65.795], ["M9", 278.000, 68.295], ["M9", 278.000, 70.795], ["M9", 278.000, 73.295], ["M9", 278.000, 75.795], ["M9", 278.000, 78.295], ["M9", 278.000, 80.795], ["M9", 278.000, 83.295], ["M9", 278.000, 85.795],
    ["M9", 270.000, 63.295], ["M9", 270.000, 65.795], ["M9", 270.000, 68.295], ["M9", 270.000, 70.795], ["M9", 270.000, 73.295], ["M9", 270.000, 75.795], ["M9", 270.000, 78.295], ["M9", 270.000, 80.795], ["M9", 270.000, 83.295], ["M9", 270.000, 85.795],
    ["M9", 262.000, 63.295], ["M9", 262.000, 65.795], ["M9", 262.000, 68.295], ["M9", 262.000, 70.795], ["M9", 262.000, 73.295], ["M9", 262.000, 75.795], ["M9", 262.000, 78.295], ["M9", 262.000, 80.795], ["M9", 262.000, 83.295], ["M9", 262.000, 85.795],
    ["M9", 382.000, 63.295], ["M9", 382.000, 65.795], ["M9", 382.000, 68.295], ["M9", 382.000, 70.795], ["M9", 382.000, 73.295], ["M9", 382.000, 75.795], ["M9", 382.000, 78.295], ["M9", 382.000, 80.795], ["M9", 382.000, 83.295], ["M9", 382.000, 85.795],
    ["M9", 374.000, 63.295], ["M9", 374.000, 65.795], ["M9", 374.000, 68.295], ["M9", 374.000, 70.795], ["M9", 374.000, 73.295], ["M9", 374.000, 75.795], ["M9", 374.000, 78.295], ["M9", 374.000, 80.795], ["M9", 374.000, 83.295], ["M9", 374.000, 85.795],
    ["M9", 366.000, 63.295], ["M9", 366.000, 65.795], ["M9", 366.000, 68.295], ["M9", 366.000, 70.795], ["M9", 366.000, 73.295], ["M9", 366.000, 75.795], ["M9", 366.000, 78.295], ["M9", 366.000, 80.795], ["M9", 366.000, 83.295], ["M9", 366.000, 85.795],
    ["M9", 486.000, 63.295], ["M9", 486.000, 65.795], ["M9", 486.000, 68.295], ["M9", 486.000, 70.795], ["M9", 486.000, 73.295], ["M9", 486.000, 75.795], ["M9", 486.000, 78.295], ["M9", 486.000, 80.795], ["M9", 486.000, 83.295], ["M9", 486.000, 85.795],
    ["M9", 478.000, 63.295], ["M9", 478.000, 65.795], ["M9", 478.000, 68.295], ["M9", 478.000, 70.795], ["M9", 478.000, 73.295], ["M9", 478.000, 75.795], ["M9", 478.000, 78.295], ["M9", 478.000, 80.795], ["M9", 478.000, 83.295], ["M9", 478.000, 85.795],
    ["M9", 470.000, 63.295], ["M9", 470.000, 65.795], ["M9", 470.000, 68.295], ["M9", 470.000, 70.795], ["M9", 470.000, 73.295], ["M9", 470.000, 75.795], ["M9", 470.000, 78.295], ["M9", 470.000, 80.795], ["M9", 470.000, 83.295], ["M9", 470.000, 85.795],
    ["M9", 462.000, 63.295], ["M9", 462.000, 65.795], ["M9", 462.000, 68.295], ["M9", 462.000, 70.795], ["M9", 462.000, 73.295], ["M9", 462.000, 75.795], ["M9", 462.000, 78.295], ["M9", 462.000, 80.795], ["M9", 462.000, 83.295], ["M9", 462.000, 85.795],
]
sources.VSS = [
    ["M9", 82.000, 13.295], ["M9", 82.000, 15.795], ["M9", 82.000, 18.295], ["M9", 82.000, 20.795], ["M9", 82.000, 23.295], ["M9", 82.000, 25.795], ["M9", 82.000, 28.295], ["M9", 82.000, 30.795], ["M9", 82.000, 33.295], ["M9", 82.000, 35.795],
    ["M9", 74.000, 13.295], ["M9", 74.000, 15.795], ["M9", 74.000, 18.295], ["M9", 74.000, 20.795], ["M9", 74.000, 23.295], ["M9", 74.000, 25.795], ["M9", 74.000, 28.295], ["M9", 74.000, 30.795], ["M9", 74.000, 33.295], ["M9", 74.000, 35.795],
    ["M9", 66.000, 13.295], ["M9", 66.000, 15.795], ["M9", 66.000, 18.295], ["M9", 66.000, 20.795], ["M9", 66.000, 23.295], ["M9", 66.000, 25.795], ["M9", 66.000, 28.295], ["M9", 66.000, 30.795], ["M9", 66.000, 33.295], ["M9", 66.000, 35.795],
    ["M9", 186.000, 13.295], ["M9", 186.000, 15.795], ["M9", 186.000, 18.295], ["M9", 186.000, 20.795], ["M9", 186.000, 23.295], ["M9", 186.000, 25.795], ["M9", 186.000, 28.295], ["M9", 186.000, 30.795], ["M9", 186.000, 33.295], ["M9", 186.000, 35.795],
    ["M9", 178.000, 13.295], ["M9", 178.000, 15.795], ["M9", 178.000, 18.295], ["M9", 178.000, 20.795], ["M9", 178.000, 23.295], ["M9", 178.000, 25.795], ["M9", 178.000, 28.295], ["M9", 178.000, 30.795], ["M9", 178.000, 33.295], ["M9", 178.000, 35.795],
    ["M9", 170.000, 13.295], ["M9", 170.000, 15.795], ["M9", 170.000, 18.295], ["M9", 170.000, 20.795], ["M9", 170.000, 23.295], ["M9", 170.000, 25.795], ["M9", 170.000, 28.295], ["M9", 170.000, 30.795], ["M9", 170.000, 33.295], ["M9", 170.000, 35.795],
    ["M9", 162.000, 13.295], ["M9", 162.000, 15.795], ["M9", 162.000, 18.295], ["M9", 162.000, 20.795], ["M9", 162.000, 23.295], ["M9", 162.000, 25.795], ["M9", 162.000, 28.295], ["M9", 162.000, 30.795], ["M9", 162.000, 33.295], ["M9", 162.000, 35.795],
    ["M9", 282.000, 13.295], ["M9", 282.000, 15.795], ["M9", 282.000, 18.295], ["M9", 282.000, 20.795], ["M9", 282.000, 23.295], ["M9", 282.000, 25.795], ["M9", 282.000, 28.295], ["M9", 282.000, 30.795], ["M9", 282.000, 33.295], ["M9", 282.000, 35.795],
    ["M9", 274.000, 13.295], ["M9", 274.000, 15.795], ["M9", 274.000, 18.295], ["M9", 274.000, 20.795], ["M9", 274.000, 23.295], ["M9", 274.000, 25.795], ["M9", 274.000, 28.295], ["M9", 274.000, 30.795], ["M9", 274.000, 33.295], ["M9", 274.000, 35.795],
    ["M9", 266.000, 13.295], ["M9", 266.000, 15.795], ["M9", 266.000, 18.295], ["M9", 266.000, 20.795], ["M9", 266.000, 23.295], ["M9", 266.000, 25.795], ["M9", 266.000, 28.295], ["M9", 266.000, 30.795], ["M9", 266.000, 33.295], ["M9", 266.000, 35.795],
    ["M9", 386.000, 13.295], ["M9", 386.000, 15.795], ["M9", 386.000, 18.295], ["M9", 386.000, 20.795], ["M9", 386.000, 23.295], ["M9", 386.000, 25.795], ["M9", 386.000, 28.295], ["M9", 386.000, 30.795], ["M9", 386.000, 33.295], ["M9", 386.000, 35.795],
    ["M9", 378.000, 13.295], ["M9", 378.000, 15.795], ["M9", 378.000, 18.295], ["M9", 378.000, 20.795], ["M9", 378.000, 23.295], ["M9", 378.000, 25.795], ["M9", 378.000, 28.295], ["M9", 378.000, 30.795], ["M9", 378.000, 33.295], ["M9", 378.000, 35.795],
    ["M9", 370.000, 13.295], ["M9", 370.000, 15.795], ["M9", 370.000, 18.295], ["M9", 370.000, 20.795], ["M9", 370.000, 23.295], ["M9", 370.000, 25.795], ["M9", 370.000, 28.295], ["M9", 370.000, 30.795], ["M9", 370.000, 33.295], ["M9", 370.000, 35.795],
    ["M9", 362.000, 13.295], ["M9", 362.000, 15.795], ["M9", 362.000, 18.295], ["M9", 362.000, 20.795], ["M9", 362.000, 23.295], ["M9", 362.000, 25.795], ["M9", 362.000, 28.295], ["M9", 362.000, 30.795], ["M9", 362.000, 33.295], ["M9", 362.000, 35.795],
    ["M9", 482.000, 13.295], ["M9", 482.000, 15.795], ["M9", 482.000, 18.295], ["M9", 482.000, 20.795], ["M9", 482.000, 23.295], ["M9", 482.000, 25.795], ["M9", 482.000, 28.295], ["M9", 482.000, 30.795], ["M9", 482.000, 33.295], ["M9", 482.000, 35.795],
    ["M9", 474.000, 13.295], ["M9", 474.000, 15.795], ["M9", 474.000, 18.295], ["M9", 474.000, 20.795], ["M9", 474.000, 23.295], ["M9", 474.000, 25.795], ["M9", 474.000, 28.295], ["M9", 474.000, 30.795], ["M9", 474.000, 33.295], ["M9", 474.000, 35.795],
    ["M9", 466.000, 13.295], ["M9", 466.000, 15.795], ["M9", 466.000, 18.295], ["M9", 466.000, 20.795], ["M9", 466.000, 23.295], ["M9", 466.000, 25.795], ["M9", 466.000, 28.295], ["M9", 466.000, 30.795], ["M9", 466.000, 33.295], ["M9", 466.000, 35.795],
    ["M9", 34.000, 63.295], ["M9", 34.000, 65.795], ["M9", 34.000, 68.295], ["M9", 34.000, 70.795], ["M9", 34.000, 73.295], ["M9", 34.000, 75.795], ["M9", 34.000, 78.295], ["M9", 34.000, 80.795], ["M9", 34.000, 83.295], ["M9", 34.000, 85.795],
    ["M9", 26.000, 63.295], ["M9", 26.000, 65.795], ["M9", 26.000, 68.295], ["M9", 26.000, 70.795], ["M9", 26.000, 73.295], ["M9", 26.000, 75.795], ["M9", 26.000, 78.295], ["M9", 26.000, 80.795], ["M9", 26.000, 83.295], ["M9", 26.000, 85.795],
    ["M9", 18.000, 63.295], ["M9", 18.000, 65.795], ["M9", 18.000, 68.295], ["M9", 18.000, 70.795], ["M9", 18.000, 73.295], ["M9", 18.000, 75.795], ["M9", 18.000, 78.295], ["M9", 18.000, 80.795], ["M9", 18.000, 83.295], ["M9", 18.000, 85.795],
    ["M9", 130.000, 63.295], ["M9", 130.000, 65.795], ["M9", 130.000, 68.295], ["M9", 130.000, 70.795], ["M9", 130.000, 73.295], ["M9", 130.000, 75.795], ["M9", 130.000, 78.295], ["M9", 130.000, 80.795], ["M9", 130.000, 83.295], ["M9", 130.000, 85.795],
    ["M9", 122.000, 63.295], ["M9", 122.000, 65.795], ["M9", 122.000, 68.295], ["M9", 122.000, 70.795], ["M9", 122.000, 73.295], ["M9", 122.000, 75.795], ["M9", 122.000, 78.295], ["M9", 122.000, 80.795], ["M9", 122.000, 83.295], ["M9", 122.000, 85.795],
    ["M9", 114.000, 63.295], ["M9", 114.000, 65.795], ["M9", 114.000, 68.295], ["M9", 114.000, 70.795], ["M9", 114.000, 73.295], ["M9", 114.000, 75.795], ["M9", 114.000, 78.295], ["M9", 114.000, 80.795], ["M9", 114.000, 83.295], ["M9", 114.000, 85.795],
    ["M9", 234.000, 63.295], ["M9", 234.000, 65.795], ["M9", 234.000, 68.295], ["M9", 234.000, 70.795], ["M9", 234.000, 73.295], ["M9", 234.000, 75.795], ["M9", 234.000, 78.295], ["M9", 234.000, 80.795], ["M9", 234.000, 83.295], ["M9", 234.000, 85.795],
    ["M9", 226.000, 63.295], ["M9", 226.000, 65.795], ["M9", 226.000, 68.295], ["M9", 226.000, 70.795], ["M9", 226.000, 73.295], ["M9", 226.000, 75.795], ["M9", 226.000, 78.295], ["M9", 226.000, 80.795], ["M9", 226.000, 83.295], ["M9", 226.000, 85.795],
    ["M9", 218.000, 63.295], ["M9", 218.000, 65.795], ["M9", 218.000, 68.295], ["M9", 218.000, 70.795], ["M9", 218.000, 73.295], ["M9", 218.000, 75.795], ["M9", 218.000, 78.295], ["M9", 218.000, 80.795], ["M9", 218.000, 83.295], ["M9", 218.000, 85.795],
    ["M9", 330.000, 63.295], ["M9", 330.000, 65.795], ["M9", 330.000, 68.295], ["M9", 330.000, 70.795], ["M9", 330.000, 73.295], ["M9", 330.000, 75.795], ["M9", 330.000, 78.295], ["M9", 330.000, 80.795], ["M9", 330.000, 83.295], ["M9", 330.000, 85.795],
    ["M9", 322.000, 63.295], ["M9", 322.000, 65.795], ["M9", 322.000, 68.295], ["M9", 322.000, 70.795], ["M9", 322.000, 73.295], ["M9", 322.000, 75.795], ["M9", 322.000, 78.295], ["M9", 322.000, 80.795], ["M9", 322.000, 83.295], ["M9", 322.000, 85.795],
    ["M9", 314.000, 63.295], ["M9", 314.000, 65.795], ["M9", 314.000, 68.295], ["M9", 314.000, 70.795], ["M9", 314.000, 73.295], ["M9", 314.000, 75.795], ["M9", 314.000, 78.295], ["M9", 314.000, 80.795], ["M9", 314.000, 83.295], ["M9", 314.000, 85.795],
    ["M9", 434.000, 63.295], ["M9", 434.000, 65.795], ["M9", 434.000, 68.295], ["M9", 434.000, 70.795], ["M9", 434.000, 73.295], ["M9", 434.000, 75.795], ["M9", 434.000, 78.295], ["M9", 434.000, 80.795], ["M9", 434.000, 83.295], ["M9", 434.000, 85.795],
    ["M9", 426.000, 63.295], ["M9", 426.000, 65.795], ["M9", 426.000, 68.295], ["M9", 426.000, 70.795], ["M9", 426.000, 73.295], ["M9", 426.000, 75.795], ["M9", 426.000, 78.295], ["M9", 426.000, 80.795], ["M9", 426.000, 83.295], ["M9", 426.000, 85.795],
    ["M9", 418.000, 63.295], ["M9", 418.000, 65.795], ["M9", 418.000, 68.295], ["M9", 418.000, 70.795], ["M9", 418.000, 73.295], ["M9", 418.000, 75.795], ["M9", 418.000, 78.295], ["M9", 418.000, 80.795], ["M9", 418.000, 83.295], ["M9", 418.000, 85.795],
]
