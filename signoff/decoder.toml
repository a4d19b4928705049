include = "signoff/decoder.limits.toml"
design = "designs/decoder.json"
patience = 4

# CI judges the top early against views of the placed tile
# (top_results names the flow's result folder of the top, tile_gds the
# tile's layout that the top was streamed with)
[vars]
tile_views = "build/decoder_tile/abstract"
tile_gds = "build/decoder_tile/results/6_final.gds"
top_results = "build/decoder/results/asap7/decoder/base"

[files]
synth = "$top_results/1_2_yosys.v"
odb = "$top_results/6_final.odb"
gds = "$top_results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/decoder/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/decoder/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/decoder/mbist.sdc"]

# in shift the functional ports keep their functional budgets
[[timing.port]]
name = ["ro_*", "pr_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "hwrite", "htrans*", "hsize*", "hready", "hwdata*", "hreadyout", "hresp", "hrdata*"]
modes = ["shift"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]

[[timing.port]]
name = ["tms", "tdi", "tdo", "scan_*"]
input_pct = [0, 40]
output_pct = [0, 40]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "decoder_tile"
lef = "$tile_views/decoder_tile.lef"
gds = "$tile_gds"
lib = { slow = "$tile_views/decoder_tile_slow.lib", typical = "$tile_views/decoder_tile_typical.lib", fast = "$tile_views/decoder_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's flops become scan flops after the floorplan and are stitched into chains 32 to 39 after global placement"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite transfer type: the slave accepts a transfer on NONSEQ and SEQ, which htrans[1] alone tells from IDLE and BUSY; it has no burst handling that would read htrans[0]"

# crossings
# synchronizers are named by their first stages; each from is the register of
# the other domain that feeds one

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage"]
modes = ["func", "mbist"]
reason = "core reset, asserted asynchronously and released by the two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.apply_req", "u_ahb_regs.snap_req"]
to = ["u_cfg_shadow.u_apply_sync.first", "u_cfg_shadow.u_snap_sync.first"]
reason = "apply and snapshot requests, fabric to core"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_shadow.apply_state*", "u_cfg_shadow.snapshot_state*", "u_cfg_shadow.apply_needed", "u_reset_sync.stage[1]"]
to = ["u_ahb_regs.u_apply_ack_sync.first", "u_ahb_regs.u_snap_ack_sync.first", "u_ahb_regs.u_apply_needed_sync.first", "u_ahb_regs.u_core_reset_sync.first"]
reason = "apply and snapshot acknowledges, apply-needed and core-in-reset flags, core to fabric"

[[crossing]]
scheme = "synchroniser"
from = ["u_jtag_tap.mbist_run_tck", "u_mbist_ctrl.done_core"]
to = ["u_mbist_ctrl.u_run_sync.first", "u_jtag_tap.u_done_sync.first"]
reason = "MBIST run from the TAP to the core, MBIST done back to the TAP"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.g_cal[*].value", "u_ahb_regs.g_spatial[*].value", "u_ahb_regs.cfg_enable", "u_ahb_regs.cfg_flush"]
to = ["u_cfg_shadow.shadow_cal", "u_cfg_shadow.shadow_spatial", "u_cfg_shadow.shadow_enable", "u_cfg_shadow.flush_start", "u_cfg_shadow.flush_busy", "u_cfg_shadow.flush_settle"]
gated_by = ["u_cfg_shadow.u_apply_sync.first"]
reason = "weight and control registers, held while an apply is pending and copied once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_shadow.snap_*"]
to = ["u_ahb_regs.snap_held"]
gated_by = ["u_ahb_regs.u_snap_ack_sync.first"]
reason = "core status snapshot, held until the fabric has seen the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_ctrl.fail_core"]
to = ["u_jtag_tap.dr_shift"]
gated_by = ["u_jtag_tap.u_done_sync.first"]
reason = "MBIST fail flags, stable once the synchronized done is seen"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 test reset of the TAP alone, asserted and released with TCK stopped, so no TAP flop samples during its release"

[[crossing]]
scheme = "static"
from = ["u_tile*.pr_data[4]", "u_tile*.pr_data[5]", "u_tile*.pr_data[6]"]
reason = "pair word bits 6 to 4 are tied to 0 inside the tile, so its timing view gives them no clock"

[routing]
top_supply_layer = "M9"

# the bumps' landing points on the M9 straps under each pad, as written by
# flow/decoder/bumps.tcl into the floorplan's reports (bump_sources.toml)
[power]
sources.VDD = [
  ["M9", 21.254, 20.040], ["M9", 16.254, 20.040], ["M9", 11.254, 20.040], ["M9", 121.254, 20.040],
  ["M9", 116.254, 20.040], ["M9", 111.254, 20.040], ["M9", 221.254, 20.040], ["M9", 216.254, 20.040],
  ["M9", 211.254, 20.040], ["M9", 321.254, 20.040], ["M9", 316.254, 20.040], ["M9", 311.254, 20.040],
  ["M9", 421.254, 20.040], ["M9", 416.254, 20.040], ["M9", 411.254, 20.040], ["M9", 521.254, 20.040],
  ["M9", 516.254, 20.040], ["M9", 511.254, 20.040], ["M9", 621.254, 20.040], ["M9", 616.254, 20.040],
  ["M9", 611.254, 20.040], ["M9", 721.254, 20.040], ["M9", 716.254, 20.040], ["M9", 711.254, 20.040],
  ["M9", 71.254, 70.040], ["M9", 66.254, 70.040], ["M9", 61.254, 70.040], ["M9", 171.254, 70.040],
  ["M9", 166.254, 70.040], ["M9", 161.254, 70.040], ["M9", 271.254, 70.040], ["M9", 266.254, 70.040],
  ["M9", 261.254, 70.040], ["M9", 371.254, 70.040], ["M9", 366.254, 70.040], ["M9", 361.254, 70.040],
  ["M9", 471.254, 70.040], ["M9", 466.254, 70.040], ["M9", 461.254, 70.040], ["M9", 571.254, 70.040],
  ["M9", 566.254, 70.040], ["M9", 561.254, 70.040], ["M9", 671.254, 70.040], ["M9", 666.254, 70.040],
  ["M9", 661.254, 70.040], ["M9", 21.254, 120.040], ["M9", 16.254, 120.040], ["M9", 11.254, 120.040],
  ["M9", 121.254, 120.040], ["M9", 116.254, 120.040], ["M9", 111.254, 120.040], ["M9", 221.254, 120.040],
  ["M9", 216.254, 120.040], ["M9", 211.254, 120.040], ["M9", 321.254, 120.040], ["M9", 316.254, 120.040],
  ["M9", 311.254, 120.040], ["M9", 421.254, 120.040], ["M9", 416.254, 120.040], ["M9", 411.254, 120.040],
  ["M9", 521.254, 120.040], ["M9", 516.254, 120.040], ["M9", 511.254, 120.040], ["M9", 621.254, 120.040],
  ["M9", 616.254, 120.040], ["M9", 611.254, 120.040], ["M9", 721.254, 120.040], ["M9", 716.254, 120.040],
  ["M9", 711.254, 120.040], ["M9", 71.254, 170.040], ["M9", 66.254, 170.040], ["M9", 61.254, 170.040],
  ["M9", 171.254, 170.040], ["M9", 166.254, 170.040], ["M9", 161.254, 170.040], ["M9", 271.254, 170.040],
  ["M9", 266.254, 170.040], ["M9", 261.254, 170.040], ["M9", 371.254, 170.040], ["M9", 366.254, 170.040],
  ["M9", 361.254, 170.040], ["M9", 471.254, 170.040], ["M9", 466.254, 170.040], ["M9", 461.254, 170.040],
  ["M9", 571.254, 170.040], ["M9", 566.254, 170.040], ["M9", 561.254, 170.040], ["M9", 671.254, 170.040],
  ["M9", 666.254, 170.040], ["M9", 661.254, 170.040],
]
sources.VSS = [
  ["M9", 68.754, 20.040], ["M9", 63.754, 20.040], ["M9", 58.754, 20.040], ["M9", 168.754, 20.040],
  ["M9", 163.754, 20.040], ["M9", 158.754, 20.040], ["M9", 268.754, 20.040], ["M9", 263.754, 20.040],
  ["M9", 258.754, 20.040], ["M9", 368.754, 20.040], ["M9", 363.754, 20.040], ["M9", 358.754, 20.040],
  ["M9", 468.754, 20.040], ["M9", 463.754, 20.040], ["M9", 458.754, 20.040], ["M9", 568.754, 20.040],
  ["M9", 563.754, 20.040], ["M9", 558.754, 20.040], ["M9", 668.754, 20.040], ["M9", 663.754, 20.040],
  ["M9", 658.754, 20.040], ["M9", 18.754, 70.040], ["M9", 13.754, 70.040], ["M9", 8.754, 70.040],
  ["M9", 118.754, 70.040], ["M9", 113.754, 70.040], ["M9", 108.754, 70.040], ["M9", 218.754, 70.040],
  ["M9", 213.754, 70.040], ["M9", 208.754, 70.040], ["M9", 318.754, 70.040], ["M9", 313.754, 70.040],
  ["M9", 308.754, 70.040], ["M9", 418.754, 70.040], ["M9", 413.754, 70.040], ["M9", 408.754, 70.040],
  ["M9", 518.754, 70.040], ["M9", 513.754, 70.040], ["M9", 508.754, 70.040], ["M9", 618.754, 70.040],
  ["M9", 613.754, 70.040], ["M9", 608.754, 70.040], ["M9", 718.754, 70.040], ["M9", 713.754, 70.040],
  ["M9", 708.754, 70.040], ["M9", 68.754, 120.040], ["M9", 63.754, 120.040], ["M9", 58.754, 120.040],
  ["M9", 168.754, 120.040], ["M9", 163.754, 120.040], ["M9", 158.754, 120.040], ["M9", 268.754, 120.040],
  ["M9", 263.754, 120.040], ["M9", 258.754, 120.040], ["M9", 368.754, 120.040], ["M9", 363.754, 120.040],
  ["M9", 358.754, 120.040], ["M9", 468.754, 120.040], ["M9", 463.754, 120.040], ["M9", 458.754, 120.040],
  ["M9", 568.754, 120.040], ["M9", 563.754, 120.040], ["M9", 558.754, 120.040], ["M9", 668.754, 120.040],
  ["M9", 663.754, 120.040], ["M9", 658.754, 120.040], ["M9", 18.754, 170.040], ["M9", 13.754, 170.040],
  ["M9", 8.754, 170.040], ["M9", 118.754, 170.040], ["M9", 113.754, 170.040], ["M9", 108.754, 170.040],
  ["M9", 218.754, 170.040], ["M9", 213.754, 170.040], ["M9", 208.754, 170.040], ["M9", 318.754, 170.040],
  ["M9", 313.754, 170.040], ["M9", 308.754, 170.040], ["M9", 418.754, 170.040], ["M9", 413.754, 170.040],
  ["M9", 408.754, 170.040], ["M9", 518.754, 170.040], ["M9", 513.754, 170.040], ["M9", 508.754, 170.040],
  ["M9", 618.754, 170.040], ["M9", 613.754, 170.040], ["M9", 608.754, 170.040], ["M9", 718.754, 170.040],
  ["M9", 713.754, 170.040], ["M9", 708.754, 170.040],
]

# code that no input reaches
[[coverage.exclude]]
module = "tile_ctrl"
text = ["default: begin"]
reason = "the phase register resets to idle and only ever takes one of its five named codes, so the case default for the other three is unreachable"

[[coverage.exclude]]
module = "mbist_ctrl"
text = ["default: begin"]
reason = "the test state resets to idle and only ever takes one of its seven named codes, so the case default for the eighth is unreachable"
