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
lef  = "build/flow/tac_tile/tac_tile.lef"
gds  = "build/flow/tac_tile/final.gds"
lib  = { slow = "build/flow/tac_tile/tac_tile_ss.lib", typical = "build/flow/tac_tile/tac_tile_tt.lib", fast = "build/flow/tac_tile/tac_tile_ff.lib" }

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan cells after the floorplan and stitched after placement"

# ---------------------------------------------------------------- port budgets
# Scan ports keep the shift budget in every mode. In shift mode the stream
# and channels keep their functional budgets, the idle APB and TAP keep their
# share of the period, and the resets are held by case analysis.
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "st_*"
modes     = ["shift"]
input_ns  = [0.0, 0.490]
output_ns = [0.0, 0.490]

[[timing.port]]
name      = "ch_*"
modes     = ["shift"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "tms"
modes     = ["shift"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = "tdi"
modes     = ["shift"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = "tdo"
modes     = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ---------------------------------------------------------------- structure
[[allow]]
what   = "constant_output"
names  = ["apb_pready"]
reason = "the APB slave answers every access in its first cycle, so PREADY is tied high"

[[allow]]
what   = "unread_input"
names  = ["apb_pprot", "apb_pstrb[1]", "apb_pstrb[2]", "apb_pstrb[3]",
          "apb_pwdata[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]",
          "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]",
          "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]",
          "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]",
          "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]",
          "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
          "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]",
          "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "every writable register bit is bit 0 of byte 0, so the other write bytes and bits and the protection type are not used"

[[allow]]
what   = "unread_input"
names  = ["st_data[54]", "st_data[55]", "st_data[56]", "st_data[57]", "st_data[58]",
          "st_data[59]", "st_data[60]", "st_data[61]", "st_data[62]", "st_data[63]"]
reason = "beat bits 63 to 54 are reserved and ignored"

# ---------------------------------------------------------------- crossings
# resets
# The reset entries leave out shift, where test mode bypasses the
# synchronizers and case analysis holds the resets inactive.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func", "tiles_off"]
reason = "asserted at once and released through two-stage reset synchronizers, rst_n also into the pclk copy that tells the APB side the clk side is in reset"

[[crossing]]
scheme = "reset"
from   = ["trst_n"]
to     = ["u_tck_reset.*"]
modes  = ["func", "tiles_off"]
reason = "released through a two-stage reset synchronizer for the tile segments"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
modes  = ["func", "tiles_off"]
reason = "the TAP, SELECT and SIB flops are reset directly so that the TAP stays in step with the tester, and a TAP operation starts only on a tck edge after trst_n is high"

# power good and power lost
[[crossing]]
scheme = "synchroniser"
from   = ["tst_pwr_good"]
to     = ["u_power_seq.u_good_sync.*"]
reason = "POWER_GOOD is the rail's good signal through a two-stage pclk synchronizer"

[[crossing]]
scheme = "other"
from   = ["tst_pwr_good"]
to     = ["u_power_seq.u_lost.*"]
reason = "a low power-good sets the POWER_LOST flop without a clock, and its pclk reads pass a synchronizer of their own"

[[crossing]]
scheme = "other"
from   = ["u_clk_reset.u_stage2.*"]
to     = ["u_power_seq.u_lost.*"]
reason = "POWER_LOST clears only while rst_n and presetn are both asserted, and both are held for at least five pclk periods"

[[crossing]]
scheme = "synchroniser"
from   = ["u_power_seq.u_lost.*"]
to     = ["u_power_ctrl.u_lost_sync.*"]
reason = "the controller sees POWER_LOST through a two-stage synchronizer and goes to OFF"

[[crossing]]
scheme = "other"
from   = ["u_power_seq.u_lost.*"]
reason = "POWER_LOST forces the clamps on, the tiles into reset and st_ready low at once, and the tiles' state and records in flight are lost with the rail. It falls only when software clears it with the controller in OFF, where the controller itself holds the clamps on and the tile reset asserted"

# sequencer and controller
[[crossing]]
scheme = "synchroniser"
from   = ["u_power_seq.request"]
reason = "the power request is one level into a two-stage clk synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_power_ctrl.state"]
reason = "the controller state is a two-bit Gray code through two-stage pclk synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_log.full"]
reason = "the log-full flag is one level through a two-stage pclk synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_power_ctrl.stream_on"]
reason = "the tiles-usable bit is one level through a two-stage tck synchronizer, sampled at Capture-DR and Update-DR"

# read buffer
[[crossing]]
scheme = "synchroniser"
from   = ["u_read_buffer.write_gray", "u_read_buffer.read_gray"]
reason = "the read buffer's pointers cross in Gray code through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_read_buffer.g_slot*.slot_q"]
to     = ["u_apb.read_data_q"]
reason = "a slot is read only once the synchronized write pointer shows it written, and it is not written again before the synchronized read pointer frees it"

# tiles and clamps
[[crossing]]
scheme = "other"
from   = ["u_tck_reset.u_stage2.*"]
to     = ["u_tile*.seg_rst_n"]
reason = "the tile passes the segment reset to its clk side through a two-stage synchronizer of its own, judged at the tile's sign-off"

[[crossing]]
scheme = "other"
from   = ["u_spine.clamp_off_local"]
reason = "the clamp enable is asynchronous to tck and moves at any point of a scan: a planned power-down closes the clamps 15 clk cycles after POWERING_DOWN begins with the hub drained, a power loss closes them at once and rst_n clears the enable at its first edge, also while a segment is inserted. The clamped segment output is then 0, so the segment's later bits read 0 at tdo, the SIB closes at Update-DR when the tiles are not usable, and the tester repeats the scan once POWER_STATE reads ON (interface, section 12)"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_tile*.scan_in"]
reason = "scan_en is 0, so the tiles' first scan flops take their functional input, and scan data moves only in shift mode"

# ---------------------------------------------------------------- power
# bumps: written by flow/tomur_tac/bumps.tcl from the power grid
# 29 columns at 9.808 + 40 i um, rows at 15.100, 55.100, 95.100 um, 16 um pads on M9
[power]
sources.VDD = [
    ["M9", 50.048, 91.100],
    ["M9", 50.048, 95.100],
    ["M9", 50.048, 99.100],
    ["M9", 134.048, 91.100],
    ["M9", 134.048, 95.100],
    ["M9", 134.048, 99.100],
    ["M9", 125.648, 91.100],
    ["M9", 125.648, 95.100],
    ["M9", 125.648, 99.100],
    ["M9", 209.648, 91.100],
    ["M9", 209.648, 95.100],
    ["M9", 209.648, 99.100],
    ["M9", 293.648, 91.100],
    ["M9", 293.648, 95.100],
    ["M9", 293.648, 99.100],
    ["M9", 285.248, 91.100],
    ["M9", 285.248, 95.100],
    ["M9", 285.248, 99.100],
    ["M9", 369.248, 91.100],
    ["M9", 369.248, 95.100],
    ["M9", 369.248, 99.100],
    ["M9", 453.248, 91.100],
    ["M9", 453.248, 95.100],
    ["M9", 453.248, 99.100],
    ["M9", 444.848, 91.100],
    ["M9", 444.848, 95.100],
    ["M9", 444.848, 99.100],
    ["M9", 528.848, 91.100],
    ["M9", 528.848, 95.100],
    ["M9", 528.848, 99.100],
    ["M9", 612.848, 91.100],
    ["M9", 612.848, 95.100],
    ["M9", 612.848, 99.100],
    ["M9", 604.448, 91.100],
    ["M9", 604.448, 95.100],
    ["M9", 604.448, 99.100],
    ["M9", 696.848, 91.100],
    ["M9", 696.848, 95.100],
    ["M9", 696.848, 99.100],
    ["M9", 688.448, 91.100],
    ["M9", 688.448, 95.100],
    ["M9", 688.448, 99.100],
    ["M9", 772.448, 91.100],
    ["M9", 772.448, 95.100],
    ["M9", 772.448, 99.100],
    ["M9", 764.048, 91.100],
    ["M9", 764.048, 95.100],
    ["M9", 764.048, 99.100],
    ["M9", 856.448, 91.100],
    ["M9", 856.448, 95.100],
    ["M9", 856.448, 99.100],
    ["M9", 848.048, 91.100],
    ["M9", 848.048, 95.100],
    ["M9", 848.048, 99.100],
    ["M9", 932.048, 91.100],
    ["M9", 932.048, 95.100],
    ["M9", 932.048, 99.100],
    ["M9", 923.648, 91.100],
    ["M9", 923.648, 95.100],
    ["M9", 923.648, 99.100],
    ["M9", 1016.048, 91.100],
    ["M9", 1016.048, 95.100],
    ["M9", 1016.048, 99.100],
    ["M9", 1007.648, 91.100],
    ["M9", 1007.648, 95.100],
    ["M9", 1007.648, 99.100],
    ["M9", 1091.648, 91.100],
    ["M9", 1091.648, 95.100],
    ["M9", 1091.648, 99.100],
    ["M9", 1083.248, 91.100],
    ["M9", 1083.248, 95.100],
    ["M9", 1083.248, 99.100],
]
sources.VDD_TST = [
    ["M9", 52.848, 11.100],
    ["M9", 52.848, 15.100],
    ["M9", 52.848, 19.100],
    ["M9", 44.448, 11.100],
    ["M9", 44.448, 15.100],
    ["M9", 44.448, 19.100],
    ["M9", 136.848, 11.100],
    ["M9", 136.848, 15.100],
    ["M9", 136.848, 19.100],
    ["M9", 128.448, 11.100],
    ["M9", 128.448, 15.100],
    ["M9", 128.448, 19.100],
    ["M9", 212.448, 11.100],
    ["M9", 212.448, 15.100],
    ["M9", 212.448, 19.100],
    ["M9", 204.048, 11.100],
    ["M9", 204.048, 15.100],
    ["M9", 204.048, 19.100],
    ["M9", 296.448, 11.100],
    ["M9", 296.448, 15.100],
    ["M9", 296.448, 19.100],
    ["M9", 288.048, 11.100],
    ["M9", 288.048, 15.100],
    ["M9", 288.048, 19.100],
    ["M9", 372.048, 11.100],
    ["M9", 372.048, 15.100],
    ["M9", 372.048, 19.100],
    ["M9", 363.648, 11.100],
    ["M9", 363.648, 15.100],
    ["M9", 363.648, 19.100],
    ["M9", 456.048, 11.100],
    ["M9", 456.048, 15.100],
    ["M9", 456.048, 19.100],
    ["M9", 447.648, 11.100],
    ["M9", 447.648, 15.100],
    ["M9", 447.648, 19.100],
    ["M9", 531.648, 11.100],
    ["M9", 531.648, 15.100],
    ["M9", 531.648, 19.100],
    ["M9", 523.248, 11.100],
    ["M9", 523.248, 15.100],
    ["M9", 523.248, 19.100],
    ["M9", 615.648, 11.100],
    ["M9", 615.648, 15.100],
    ["M9", 615.648, 19.100],
    ["M9", 607.248, 11.100],
    ["M9", 607.248, 15.100],
    ["M9", 607.248, 19.100],
    ["M9", 691.248, 11.100],
    ["M9", 691.248, 15.100],
    ["M9", 691.248, 19.100],
    ["M9", 682.848, 11.100],
    ["M9", 682.848, 15.100],
    ["M9", 682.848, 19.100],
    ["M9", 775.248, 11.100],
    ["M9", 775.248, 15.100],
    ["M9", 775.248, 19.100],
    ["M9", 766.848, 11.100],
    ["M9", 766.848, 15.100],
    ["M9", 766.848, 19.100],
    ["M9", 850.848, 11.100],
    ["M9", 850.848, 15.100],
    ["M9", 850.848, 19.100],
    ["M9", 934.848, 11.100],
    ["M9", 934.848, 15.100],
    ["M9", 934.848, 19.100],
    ["M9", 926.448, 11.100],
    ["M9", 926.448, 15.100],
    ["M9", 926.448, 19.100],
    ["M9", 1010.448, 11.100],
    ["M9", 1010.448, 15.100],
    ["M9", 1010.448, 19.100],
    ["M9", 1094.448, 11.100],
    ["M9", 1094.448, 15.100],
    ["M9", 1094.448, 19.100],
    ["M9", 1086.048, 11.100],
    ["M9", 1086.048, 15.100],
    ["M9", 1086.048, 19.100],
    ["M9", 10.848, 51.100],
    ["M9", 10.848, 55.100],
    ["M9", 10.848, 59.100],
    ["M9", 94.848, 51.100],
    ["M9", 94.848, 55.100],
    ["M9", 94.848, 59.100],
    ["M9", 86.448, 51.100],
    ["M9", 86.448, 55.100],
    ["M9", 86.448, 59.100],
    ["M9", 170.448, 51.100],
    ["M9", 170.448, 55.100],
    ["M9", 170.448, 59.100],
    ["M9", 254.448, 51.100],
    ["M9", 254.448, 55.100],
    ["M9", 254.448, 59.100],
    ["M9", 246.048, 51.100],
    ["M9", 246.048, 55.100],
    ["M9", 246.048, 59.100],
    ["M9", 330.048, 51.100],
    ["M9", 330.048, 55.100],
    ["M9", 330.048, 59.100],
    ["M9", 414.048, 51.100],
    ["M9", 414.048, 55.100],
    ["M9", 414.048, 59.100],
    ["M9", 405.648, 51.100],
    ["M9", 405.648, 55.100],
    ["M9", 405.648, 59.100],
    ["M9", 489.648, 51.100],
    ["M9", 489.648, 55.100],
    ["M9", 489.648, 59.100],
    ["M9", 573.648, 51.100],
    ["M9", 573.648, 55.100],
    ["M9", 573.648, 59.100],
    ["M9", 565.248, 51.100],
    ["M9", 565.248, 55.100],
    ["M9", 565.248, 59.100],
    ["M9", 649.248, 51.100],
    ["M9", 649.248, 55.100],
    ["M9", 649.248, 59.100],
    ["M9", 733.248, 51.100],
    ["M9", 733.248, 55.100],
    ["M9", 733.248, 59.100],
    ["M9", 724.848, 51.100],
    ["M9", 724.848, 55.100],
    ["M9", 724.848, 59.100],
    ["M9", 808.848, 51.100],
    ["M9", 808.848, 55.100],
    ["M9", 808.848, 59.100],
    ["M9", 892.848, 51.100],
    ["M9", 892.848, 55.100],
    ["M9", 892.848, 59.100],
    ["M9", 884.448, 51.100],
    ["M9", 884.448, 55.100],
    ["M9", 884.448, 59.100],
    ["M9", 976.848, 51.100],
    ["M9", 976.848, 55.100],
    ["M9", 976.848, 59.100],
    ["M9", 968.448, 51.100],
    ["M9", 968.448, 55.100],
    ["M9", 968.448, 59.100],
    ["M9", 1052.448, 51.100],
    ["M9", 1052.448, 55.100],
    ["M9", 1052.448, 59.100],
    ["M9", 1044.048, 51.100],
    ["M9", 1044.048, 55.100],
    ["M9", 1044.048, 59.100],
    ["M9", 1128.048, 51.100],
    ["M9", 1128.048, 55.100],
    ["M9", 1128.048, 59.100],
]
sources.VSS = [
    ["M9", 13.648, 11.100],
    ["M9", 13.648, 15.100],
    ["M9", 13.648, 19.100],
    ["M9", 89.248, 11.100],
    ["M9", 89.248, 15.100],
    ["M9", 89.248, 19.100],
    ["M9", 173.248, 11.100],
    ["M9", 173.248, 15.100],
    ["M9", 173.248, 19.100],
    ["M9", 164.848, 11.100],
    ["M9", 164.848, 15.100],
    ["M9", 164.848, 19.100],
    ["M9", 248.848, 11.100],
    ["M9", 248.848, 15.100],
    ["M9", 248.848, 19.100],
    ["M9", 332.848, 11.100],
    ["M9", 332.848, 15.100],
    ["M9", 332.848, 19.100],
    ["M9", 324.448, 11.100],
    ["M9", 324.448, 15.100],
    ["M9", 324.448, 19.100],
    ["M9", 416.848, 11.100],
    ["M9", 416.848, 15.100],
    ["M9", 416.848, 19.100],
    ["M9", 408.448, 11.100],
    ["M9", 408.448, 15.100],
    ["M9", 408.448, 19.100],
    ["M9", 492.448, 11.100],
    ["M9", 492.448, 15.100],
    ["M9", 492.448, 19.100],
    ["M9", 484.048, 11.100],
    ["M9", 484.048, 15.100],
    ["M9", 484.048, 19.100],
    ["M9", 576.448, 11.100],
    ["M9", 576.448, 15.100],
    ["M9", 576.448, 19.100],
    ["M9", 568.048, 11.100],
    ["M9", 568.048, 15.100],
    ["M9", 568.048, 19.100],
    ["M9", 652.048, 11.100],
    ["M9", 652.048, 15.100],
    ["M9", 652.048, 19.100],
    ["M9", 643.648, 11.100],
    ["M9", 643.648, 15.100],
    ["M9", 643.648, 19.100],
    ["M9", 736.048, 11.100],
    ["M9", 736.048, 15.100],
    ["M9", 736.048, 19.100],
    ["M9", 727.648, 11.100],
    ["M9", 727.648, 15.100],
    ["M9", 727.648, 19.100],
    ["M9", 811.648, 11.100],
    ["M9", 811.648, 15.100],
    ["M9", 811.648, 19.100],
    ["M9", 803.248, 11.100],
    ["M9", 803.248, 15.100],
    ["M9", 803.248, 19.100],
    ["M9", 895.648, 11.100],
    ["M9", 895.648, 15.100],
    ["M9", 895.648, 19.100],
    ["M9", 887.248, 11.100],
    ["M9", 887.248, 15.100],
    ["M9", 887.248, 19.100],
    ["M9", 971.248, 11.100],
    ["M9", 971.248, 15.100],
    ["M9", 971.248, 19.100],
    ["M9", 962.848, 11.100],
    ["M9", 962.848, 15.100],
    ["M9", 962.848, 19.100],
    ["M9", 1055.248, 11.100],
    ["M9", 1055.248, 15.100],
    ["M9", 1055.248, 19.100],
    ["M9", 1046.848, 11.100],
    ["M9", 1046.848, 15.100],
    ["M9", 1046.848, 19.100],
    ["M9", 1130.848, 11.100],
    ["M9", 1130.848, 15.100],
    ["M9", 1130.848, 19.100],
    ["M9", 55.648, 51.100],
    ["M9", 55.648, 55.100],
    ["M9", 55.648, 59.100],
    ["M9", 47.248, 51.100],
    ["M9", 47.248, 55.100],
    ["M9", 47.248, 59.100],
    ["M9", 131.248, 51.100],
    ["M9", 131.248, 55.100],
    ["M9", 131.248, 59.100],
    ["M9", 122.848, 51.100],
    ["M9", 122.848, 55.100],
    ["M9", 122.848, 59.100],
    ["M9", 215.248, 51.100],
    ["M9", 215.248, 55.100],
    ["M9", 215.248, 59.100],
    ["M9", 206.848, 51.100],
    ["M9", 206.848, 55.100],
    ["M9", 206.848, 59.100],
    ["M9", 290.848, 51.100],
    ["M9", 290.848, 55.100],
    ["M9", 290.848, 59.100],
    ["M9", 374.848, 51.100],
    ["M9", 374.848, 55.100],
    ["M9", 374.848, 59.100],
    ["M9", 366.448, 51.100],
    ["M9", 366.448, 55.100],
    ["M9", 366.448, 59.100],
    ["M9", 450.448, 51.100],
    ["M9", 450.448, 55.100],
    ["M9", 450.448, 59.100],
    ["M9", 534.448, 51.100],
    ["M9", 534.448, 55.100],
    ["M9", 534.448, 59.100],
    ["M9", 526.048, 51.100],
    ["M9", 526.048, 55.100],
    ["M9", 526.048, 59.100],
    ["M9", 610.048, 51.100],
    ["M9", 610.048, 55.100],
    ["M9", 610.048, 59.100],
    ["M9", 694.048, 51.100],
    ["M9", 694.048, 55.100],
    ["M9", 694.048, 59.100],
    ["M9", 685.648, 51.100],
    ["M9", 685.648, 55.100],
    ["M9", 685.648, 59.100],
    ["M9", 769.648, 51.100],
    ["M9", 769.648, 55.100],
    ["M9", 769.648, 59.100],
    ["M9", 853.648, 51.100],
    ["M9", 853.648, 55.100],
    ["M9", 853.648, 59.100],
    ["M9", 845.248, 51.100],
    ["M9", 845.248, 55.100],
    ["M9", 845.248, 59.100],
    ["M9", 929.248, 51.100],
    ["M9", 929.248, 55.100],
    ["M9", 929.248, 59.100],
    ["M9", 1013.248, 51.100],
    ["M9", 1013.248, 55.100],
    ["M9", 1013.248, 59.100],
    ["M9", 1004.848, 51.100],
    ["M9", 1004.848, 55.100],
    ["M9", 1004.848, 59.100],
    ["M9", 1088.848, 51.100],
    ["M9", 1088.848, 55.100],
    ["M9", 1088.848, 59.100],
    ["M9", 13.648, 91.100],
    ["M9", 13.648, 95.100],
    ["M9", 13.648, 99.100],
    ["M9", 89.248, 91.100],
    ["M9", 89.248, 95.100],
    ["M9", 89.248, 99.100],
    ["M9", 173.248, 91.100],
    ["M9", 173.248, 95.100],
    ["M9", 173.248, 99.100],
    ["M9", 164.848, 91.100],
    ["M9", 164.848, 95.100],
    ["M9", 164.848, 99.100],
    ["M9", 248.848, 91.100],
    ["M9", 248.848, 95.100],
    ["M9", 248.848, 99.100],
    ["M9", 332.848, 91.100],
    ["M9", 332.848, 95.100],
    ["M9", 332.848, 99.100],
    ["M9", 324.448, 91.100],
    ["M9", 324.448, 95.100],
    ["M9", 324.448, 99.100],
    ["M9", 416.848, 91.100],
    ["M9", 416.848, 95.100],
    ["M9", 416.848, 99.100],
    ["M9", 408.448, 91.100],
    ["M9", 408.448, 95.100],
    ["M9", 408.448, 99.100],
    ["M9", 492.448, 91.100],
    ["M9", 492.448, 95.100],
    ["M9", 492.448, 99.100],
    ["M9", 484.048, 91.100],
    ["M9", 484.048, 95.100],
    ["M9", 484.048, 99.100],
    ["M9", 576.448, 91.100],
    ["M9", 576.448, 95.100],
    ["M9", 576.448, 99.100],
    ["M9", 568.048, 91.100],
    ["M9", 568.048, 95.100],
    ["M9", 568.048, 99.100],
    ["M9", 652.048, 91.100],
    ["M9", 652.048, 95.100],
    ["M9", 652.048, 99.100],
    ["M9", 643.648, 91.100],
    ["M9", 643.648, 95.100],
    ["M9", 643.648, 99.100],
    ["M9", 736.048, 91.100],
    ["M9", 736.048, 95.100],
    ["M9", 736.048, 99.100],
    ["M9", 727.648, 91.100],
    ["M9", 727.648, 95.100],
    ["M9", 727.648, 99.100],
    ["M9", 811.648, 91.100],
    ["M9", 811.648, 95.100],
    ["M9", 811.648, 99.100],
    ["M9", 803.248, 91.100],
    ["M9", 803.248, 95.100],
    ["M9", 803.248, 99.100],
    ["M9", 895.648, 91.100],
    ["M9", 895.648, 95.100],
    ["M9", 895.648, 99.100],
    ["M9", 887.248, 91.100],
    ["M9", 887.248, 95.100],
    ["M9", 887.248, 99.100],
    ["M9", 971.248, 91.100],
    ["M9", 971.248, 95.100],
    ["M9", 971.248, 99.100],
    ["M9", 962.848, 91.100],
    ["M9", 962.848, 95.100],
    ["M9", 962.848, 99.100],
    ["M9", 1055.248, 91.100],
    ["M9", 1055.248, 95.100],
    ["M9", 1055.248, 99.100],
    ["M9", 1046.848, 91.100],
    ["M9", 1046.848, 95.100],
    ["M9", 1046.848, 99.100],
    ["M9", 1130.848, 91.100],
    ["M9", 1130.848, 95.100],
    ["M9", 1130.848, 99.100],
]
# bumps: end

# The workload's steady full-rate stretch, every channel toggling each cycle
# and no fails, as the bench reports it.
from_ns = "workload_from_ns"
to_ns   = "workload_to_ns"
