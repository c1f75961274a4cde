# ============================================================================
# pa_tile.toml : sign-off configuration of the partition
# ============================================================================

include = "signoff/pa_tile.limits.toml"
design  = "designs/pa_tile.json"

[files]
synth = "build/flow/pa_tile/results/asap7/pa_tile/base/1_2_yosys.v"
odb   = "build/flow/pa_tile/results/asap7/pa_tile/eco/6_final.odb"
gds   = "build/flow/pa_tile/results/asap7/pa_tile/eco/6_final.gds"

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

# ----------------------------------------------------------------------------
# Port budgets, counted from the tile's clock pin
# ----------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10.0
against = "pin"

# instruction and reset from the zone broadcast registers
[[timing.port]]
name     = ["ins_*", "rst", "scan_en"]
input_ns = [0.0, 0.45]
against  = "pin"

# SRAM read data of the buffer SRAM
[[timing.port]]
name     = "fd_wdata*"
input_ns = [0.0, 0.5]
against  = "pin"

# neighbour tile's shift output: setup of 150 ps and hold of 120 ps, with
# the clock uncertainty that the check subtracts given back
[[timing.port]]
name     = "sh_*_in"
input_ns = [0.128, 0.7595]
against  = "pin"

# shift output: out within 500 ps, held for 180 ps
[[timing.port]]
name      = "sh_*_out"
output_ns = [-0.172, 0.4095]
against   = "pin"

# registered outputs: out within 450 ps
[[timing.port]]
name      = ["fd_rdata*", "acc_*"]
output_ns = [0.0, 0.4875]
against   = "pin"

# scan input at half a period; scan output launched by the lockup latch
[[timing.port]]
name      = "scan_in*"
input_pct = [0.0, 50.0]
against   = "pin"

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 0.0]
against   = "pin"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "negative-level lockup latch at the end of each scan chain, ahead of scan_out"
