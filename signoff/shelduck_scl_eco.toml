name = "shelduck_scl"
include = "signoff/shelduck_scl.limits.toml"
design = "designs/shelduck_scl_eco.json"
# the top reads all four partitions flat (about 109,000 cells), so every tool time-out is
# tripled; 30 was tried for the mutants check and left its 20 s proof limit unchanged
patience = 3

[files]
synth = "build/eco/shelduck_scl/synth.v"
def = "build/eco/shelduck_scl/final.def"
gds = "build/eco/shelduck_scl/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "scaler_partition"
lef = "build/eco/views/scaler_partition.lef"
gds = "build/eco/scaler_partition/final.gds"
lib = { slow = "build/eco/views/scaler_partition_slow.lib", typical = "build/eco/views/scaler_partition_typ.lib", fast = "build/eco/views/scaler_partition_fast.lib" }

[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/shelduck_scl.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/shelduck_scl.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words, so the byte address bits below a word are ignored"

[[allow]]
what = "unread_input"
names = ["link_k[5]", "link_k[6]", "link_k[7]"]
reason = "stream K-codes are decoded from lane 0, and SR and ACT, which need all four lanes, come only in slot 0, the earlier slot of a cycle, so the K flags of lanes 1 to 3 of the later slot carry nothing the block uses"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_fifo.overflow_seen", "u_link_fifo.overflow_toggle", "u_link_fifo.read_gray", "u_link_fifo.write_gray", "u_link_framer.aligned", "u_reg_port.arm_request", "u_slot_map.apply_toggle", "u_slot_map.echo_delay[2]"]
reason = "Gray pointers of the link FIFO, the overflow toggle and its echo, the framer's alignment, the ARM request, its echo and the apply toggle, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["crst_n"]
to = ["u_link_fifo.u_reset_sync*.stage*", "u_reset_sync1.stage1", "u_reset_sync1.stage2", "u_reset_sync2.stage1", "u_reset_sync2.stage2"]
modes = ["func"]
reason = "system reset, asserted asynchronously and released through the cclk synchronizer, its lclk synchronizer for the stream side of the link and the link FIFO's synchronizers on both sides"

[[crossing]]
scheme = "reset"
from = ["lrst_n"]
to = ["u_link_fifo.u_reset_sync*.stage*", "u_reset_sync0.stage1", "u_reset_sync0.stage2"]
modes = ["func"]
reason = "link reset, asserted asynchronously and released through the lclk synchronizer and the link FIFO's synchronizers on both sides"

[[crossing]]
scheme = "reset"
from = ["u_link_fifo.u_sync_2ff0.stage2", "u_link_fifo.write_alive", "u_reset_sync0.stage2", "u_reset_sync2.stage2"]
modes = ["func"]
reason = "the link FIFO clears each side when the other side is reset, through that side's reset synchronizer; the stream side's reset state reaches the register port as LINK_RESET through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_link_fifo.gen_entry[*].stored", "u_reg_port.pending_table"]
reason = "FIFO words are read only once the synchronized write pointer shows them written; the pending slot table is frozen while ARM is set and copied on the synchronized ARM toggle"

[[crossing]]
scheme = "other"
from = ["crst_n", "prst*_n"]
to = ["u_partition*.crst_n", "u_partition*.prst_n"]
reason = "the raw resets go to the hardened partitions, which synchronize them inside; the partition's own sign-off checks those synchronizers"

[decks]
extra_rules = true

[frozen]
start = "build/shelduck_scl/final.def"
keep = ["placement", "outline", "pins", "pin_order"]
except = [
  "reg_irq", "_13834_", "_13837_", "_13840_", "_13842_", "_13844_", "_13845_", "_13847_", "_13848_",
  "_13861_", "_13872_", "_13874_", "_13875_", "_13892_", "_13894_", "_13895_", "_13902_", "_13903_",
  "_13909_", "_13910_", "_13919_", "_13921_", "_13933_", "_13950_", "_13951_", "_13952_", "_13953_",
  "_13954_", "_13955_", "_13956_", "_13957_", "_13958_", "_13959_", "_13960_", "_13961_", "_13962_",
  "_13963_", "_13971_", "_13973_", "_13974_", "_13979_", "_13982_", "_13984_", "_13985_", "_13998_",
  "_14000_", "_14001_", "_14003_", "_14004_", "_14005_", "_14006_", "_14007_", "_14008_", "_14009_",
  "_14010_", "_14011_", "_14012_", "_14013_", "_14014_", "_14016_", "_14017_", "_14018_", "_14019_",
  "_14029_", "_14031_", "_14032_", "_14033_", "_14046_", "_14047_", "_14049_", "_14051_", "_25892_",
  "_25894_", "_25897_", "_25900_"
]
reason = "reg_irq is the new output on the north edge, east of reg_rdata[31]. The other cells are the gates of the old fan-in cones of reg_rdata that the copied cones replace, removed once they drove nothing (build/eco/shelduck_scl/removed_cells.txt)"
