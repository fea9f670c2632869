name = "scaler_partition"
include = "signoff/scaler_partition.limits.toml"
design = "designs/scaler_partition_eco.json"

[files]
synth = "build/eco/scaler_partition/synth.v"
def = "build/eco/scaler_partition/final.def"
gds = "build/eco/scaler_partition/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/scaler_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/scaler_partition.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "registers are 32-bit words, so the byte address bits below a word are ignored"

[[crossing]]
scheme = "synchroniser"
from = ["u_line_writer.frame_toggle", "u_line_writer.write_count_gray", "u_registers.update_toggle"]
reason = "frame toggle, Gray-coded write count and update toggle from cclk to pclk, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_pixel_side.u_raster_timing.source_missing", "u_pixel_side.u_read_phase_loop.rate_mismatch", "u_pixel_side.u_settings.loaded", "u_pixel_side.u_settings.setting_invalid", "u_pixel_side.u_settings.update_ack_toggle", "u_pixel_side.u_reset_sync.stage2"]
reason = "pixel-domain status levels and the acknowledge toggle to cclk, each through a two-stage synchronizer, so no register read waits for pclk"

[[crossing]]
scheme = "reset"
from = ["crst_n"]
modes = ["func"]
reason = "system reset, asserted asynchronously and released through the cclk reset synchronizer of the partition"

[[crossing]]
scheme = "reset"
from = ["prst_n", "u_registers.stop"]
modes = ["func"]
reason = "pixel reset is prst_n AND (NOT STOP OR test_mode), taken ahead of the pixel reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.window_low", "u_registers.window_high", "u_registers.vstep", "u_registers.vinit", "u_registers.v_total_min", "u_registers.v_total_max", "u_registers.v_sync_start", "u_registers.v_sync_end", "u_registers.v_start", "u_registers.v_active", "u_registers.src_height", "u_registers.pic_y", "u_registers.pic_x", "u_registers.pic_width", "u_registers.pic_height", "u_registers.lock_words", "u_registers.lock_next", "u_registers.lock_delay", "u_registers.h_total", "u_registers.h_sync_start", "u_registers.h_sync_end", "u_registers.h_active", "u_registers.border", "u_line_writer.frame_origin"]
reason = "the shadow set is held while UPDATE_PENDING is set and is loaded on the synchronized update toggle or after the pixel reset; the frame origin is held for a frame and captured after the synchronized frame toggle"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["in_*", "cfg_req", "cfg_write", "cfg_addr*", "cfg_wdata*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["cfg_ack", "cfg_rdata*", "cfg_irq"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[decks]
extra_rules = true

[frozen]
start = "build/scaler_partition/final.def"
keep = ["placement", "outline", "pins", "pin_order"]
# cfg_irq is the new pin, and cfg_rdata[31] names the place in the order
# where it was added. The other names are the gates of the old read data
# cone and of the access gate's old enable that the new cones left without
# loads, removed as dead logic (build/eco/scaler_partition/removed_cells.txt).
except = [
  "cfg_irq", "cfg_rdata[31]",
  "_19537_", "_19881_", "_19893_", "_19904_", "_19905_", "_19929_", "_19930_", "_19931_", "_19941_",
  "_19947_", "_19948_", "_19949_", "_19956_", "_19957_", "_19958_", "_19993_", "_19998_", "_19999_",
  "_20000_", "_20005_", "_20006_", "_20008_", "_20009_", "_20016_", "_20020_", "_20021_", "_20022_",
  "_20027_", "_20028_", "_20029_", "_20038_", "_20041_", "_20042_", "_20048_", "_20049_", "_20050_",
  "_20051_", "_20109_", "_20113_", "_20114_", "_20115_", "_20119_", "_20120_", "_20121_", "_20181_",
  "_20182_", "_20186_", "_20187_", "_20190_", "_20192_", "_20193_", "_20194_", "_20195_", "_20196_",
  "_20205_", "_20206_", "_20210_", "_20211_", "_20212_", "_20263_", "_20264_", "rebuffer3683", "rebuffer3727",
  "rebuffer3728", "rebuffer3827", "rebuffer3828", "rebuffer3830", "rebuffer3836", "rebuffer3837", "rebuffer3840",
]
reason = "cfg_irq is the new interrupt output on the free track below cfg_rdata[31], which the pin order then shows as its neighbour; the other cells drove only the replaced read data cone of cfg_rdata or the replaced enable of the access clock gate and were removed as dead logic. Fill is not compared by the placement check: it is taken out before the new cells are placed and put back wherever its sites stayed free."
