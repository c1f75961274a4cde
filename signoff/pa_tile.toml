# ============================================================================
# pa_tile.toml : sign-off configuration of the partition
# ============================================================================

include = "signoff/pa_tile.limits.toml"
design  = "designs/pa_tile.json"

[files]
synth = "build/flow/pa_tile/results/asap7/pa_tile/base/1_synth.v"
odb   = "build/flow/pa_tile/results/asap7/pa_tile/base/6_final.odb"
gds   = "build/flow/pa_tile/results/asap7/pa_tile/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pa_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pa_tile.sdc"]

# ----------------------------------------------------------------------------
# Macros seen by the top's bench
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports with outputs tied low"
