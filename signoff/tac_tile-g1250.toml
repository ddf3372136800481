# ---------------------------------------------------------------------------
# tac_tile-g1250.toml  sign-off of the G1250 tile
# ---------------------------------------------------------------------------

include = "signoff/tac_tile-g1250.limits.toml"
design  = "designs/tac_tile-g1250.json"

[files]
synth = "build/flow/tac_tile-g1250/synth/netlist.v"
def   = "build/flow/tac_tile-g1250/final.def"
gds   = "build/flow/tac_tile-g1250/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/tac_tile-g1250.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tac_tile-g1250.shift.sdc"]

# ---------------------------------------------------------------- macros
# The tile holds no SRAM, but its bench is the top's, whose log holds two.
[[macro]]
name = "fakeram_256x64"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan cells after the floorplan and stitched after placement"

# ---------------------------------------------------------------- port budgets
# The tile's own shares of the top's budgets, as the specification derives
# them from the channel, stream and segment paths across the spine strip.
[[timing.port]]
name      = "clk"
modes     = ["func", "shift"]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "tck"
modes     = ["func", "shift"]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "scan_en"
modes     = ["func", "shift"]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "ch_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "st_valid"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "st_data"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "rec_pop"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "rst_n"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "tile_id"
modes     = ["func", "shift"]
input_ns  = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "st_room"
modes     = ["func", "shift"]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "rec_*"
modes     = ["func", "shift"]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "seg_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "seg_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_segment.request", "u_segment_sync.acknowledge"]
reason = "the segment's update request and the clk side's acknowledge are toggles, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["seg_rst_n"]
to     = ["u_segment_sync.u_segment_reset_sync.stage1"]
modes  = ["func"]
reason = "the segment reset enters the clk side through its own two-stage synchronizer, which holds that side busy"

[[crossing]]
scheme = "qualified"
from   = ["u_segment.update_data"]
to     = ["u_segment_sync.balance", "u_segment_sync.clear", "u_segment_sync.core_enable", "u_segment_sync.core_select"]
reason = "the update word is held in tck registers while its request toggle passes the synchronizer, and is loaded only on that toggle"

[[crossing]]
scheme = "other"
from   = ["u_segment_sync.balance", "u_segment_sync.core_enable", "u_segment_sync.core_select", "u_segment_sync.snapshot_counter", "u_segment_sync.snapshot_sticky", "u_segment_sync.snapshot_valid"]
to     = ["u_segment.chain"]
reason = "the snapshot and the applied configuration change only in the steps after an accepted update, while that update is still pending; Capture-DR may take them at any time, and the captured valid bit is clear while the synchronized acknowledge shows the update pending, so a word taken then is read again"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["st_data[54]", "st_data[55]", "st_data[56]", "st_data[57]", "st_data[58]",
          "st_data[59]", "st_data[60]", "st_data[61]", "st_data[62]", "st_data[63]"]
reason = "bits 63 to 54 of the stream word are reserved, and every tile receives them unread"

# ---------------------------------------------------------------- power
# The workload's steady full-rate stretch, every channel toggling each cycle
# and no fails, as the bench reports it.
[power]
from_ns = "workload_from_ns"
to_ns   = "workload_to_ns"
