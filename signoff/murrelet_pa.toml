# ============================================================================
# murrelet_pa.toml : sign-off configuration of the top level
# ============================================================================

include = ["signoff/murrelet_pa.limits.toml", "signoff/murrelet_pa.bumps.toml"]
design  = "designs/murrelet_pa.json"

# The routed tile's views; early runs point this at the placed tile's
[vars]
tile_views = "build/flow/pa_tile/results/asap7/pa_tile/views"

[files]
synth = "build/flow/murrelet_pa/results/asap7/murrelet_pa/base/1_2_yosys.v"
odb   = "build/flow/murrelet_pa/results/asap7/murrelet_pa/base/6_final.odb"
gds   = "build/flow/murrelet_pa/results/asap7/murrelet_pa/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/murrelet_pa.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/murrelet_pa.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "pa_tile"
lef  = "$tile_views/pa_tile.lef"
gds  = "build/flow/pa_tile/results/asap7/pa_tile/eco/6_final.gds"
lib  = { slow = "$tile_views/pa_tile_slow.lib", typical = "$tile_views/pa_tile_typical.lib", fast = "$tile_views/pa_tile_fast.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports with outputs tied low"

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# HRESETn is an AHB input and takes the AHB budget
[[timing.port]]
name     = "fabric_rst_n"
modes    = ["func"]
input_ns = [0.0, 1.25]

# scan ports: a tenth of the core period, as the tester drives them
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.09375]
output_ns = [0.0, 0.09375]

# shift mode keeps the functional budgets of the streams and the AHB-Lite port
[[timing.port]]
name      = ["ld_*", "st_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.420]

[[timing.port]]
name      = ["ahb_*", "irq", "fabric_rst_n"]
modes     = ["shift"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]

# scan ports in shift mode: a tenth of the 10 ns tester period
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
