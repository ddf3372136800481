# ---------------------------------------------------------------------------
# tac_tile.toml  sign-off of the hardened tile
# ---------------------------------------------------------------------------

include = "signoff/tac_tile.limits.toml"
design  = "designs/tac_tile.json"

[files]
synth = "build/flow/tac_tile/synth/netlist.v"
def   = "build/flow/tac_tile/final.def"
gds   = "build/flow/tac_tile/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/tac_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tac_tile.shift.sdc"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan cells after the floorplan and stitched after placement"
