# ============================================================================
# dbe_tile.toml : sign-off configuration of the tile
# ============================================================================

include = "signoff/dbe_tile.limits.toml"
design  = "designs/dbe_tile.json"

[files]
synth = "build/dbe_tile/1_synth.v"
odb   = "build/dbe_tile/final.odb"
gds   = "build/dbe_tile/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dbe_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dbe_tile_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The top's side of every tile port takes half the core period. In shift the
# other ports take 40% of the shift period, and the advance keeps its half.

[[timing.port]]
name      = ["ctl_advance"]
modes     = ["func", "shift"]
input_pct = [0.0, 50.0]

[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
