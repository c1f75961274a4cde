# ============================================================================
# murrelet_pa.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/murrelet_pa.limits.toml"
design  = "designs/murrelet_pa.json"

[files]
synth = "build/flow/murrelet_pa/results/asap7/murrelet_pa/base/1_synth.v"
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
lef  = "build/flow/pa_tile/results/asap7/pa_tile/base/pa_tile.lef"
gds  = "build/flow/pa_tile/results/asap7/pa_tile/base/6_final.gds"
lib  = { slow = "build/flow/pa_tile/results/asap7/pa_tile/base/pa_tile_slow.lib", fast = "build/flow/pa_tile/results/asap7/pa_tile/base/pa_tile_fast.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports with outputs tied low"
