# ==============================================================================
# kafue_perm_eco.toml
# Sign-off configuration of a metal-only ECO of the top
# ==============================================================================

include = "signoff/kafue_perm.limits.toml"
design  = "design.json"

# eco names the ECO's folder under build/eco. start is the routed top that
# the ECO was run on, which for a release is its own final DEF.
[vars]
eco         = "trial_ring_top"
start       = "build/top/final.def"
slice_views = "build/slice/abstract"

# A change in metal alone needs no new RTL, so the release's synthesized
# netlist stays the reference.
[files]
synth = "build/top/1_synth.v"
def   = "build/eco/$eco/final.def"
gds   = "build/eco/$eco/final.gds"

# ------------------------------------------------------------------------------
# Frozen
# ------------------------------------------------------------------------------

[frozen]
start  = "$start"
keep   = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "placement", "base_layers"]
reason = "a metal-only ECO rewires spare cells that the base layers already hold, so every cell, fill included, keeps its master, place and orientation, and only the buffers and inverter pairs that the spares make may differ in the logic"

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
