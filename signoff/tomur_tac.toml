# ---------------------------------------------------------------------------
# tomur_tac.toml  sign-off of the top with its eight tiles
# ---------------------------------------------------------------------------

include  = "signoff/tomur_tac.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/flow/tomur_tac/synth/netlist.v"
def   = "build/flow/tomur_tac/final.def"
gds   = "build/flow/tomur_tac/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/tomur_tac.func.sdc"]

[[mode]]
name = "tiles_off"
sdc  = ["constraints/tomur_tac.tiles_off.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tomur_tac.shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "tac_tile"
lef  = "build/flow/tac_tile/final/tac_tile.lef"
gds  = "build/flow/tac_tile/final.gds"
lib  = { slow = "build/flow/tac_tile/final/tac_tile_ss.lib", typical = "build/flow/tac_tile/final/tac_tile_tt.lib", fast = "build/flow/tac_tile/final/tac_tile_ff.lib" }

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan cells after the floorplan and stitched after placement"
