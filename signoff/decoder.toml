include = "signoff/decoder.limits.toml"
design = "designs/decoder.json"
patience = 4

[files]
synth = "build/decoder/results/asap7/decoder/base/1_2_yosys.v"
odb = "build/decoder/results/asap7/decoder/base/6_final.odb"
gds = "build/decoder/results/asap7/decoder/base/6_final.gds"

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
lef = "build/decoder_tile/abstract/decoder_tile.lef"
gds = "build/decoder_tile/results/6_final.gds"
lib = { slow = "build/decoder_tile/abstract/decoder_tile_slow.lib", fast = "build/decoder_tile/abstract/decoder_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's flops become scan flops after the floorplan and are stitched into chains 32 to 39 after global placement"

[routing]
top_supply_layer = "M9"

# the bumps' landing points on the M9 straps under each pad, as written by
# flow/decoder/bumps.tcl into the floorplan's reports (bump_sources.toml)
[power]
sources.VDD = [
  ["M9", 23.450, 10.000], ["M9", 18.450, 10.000], ["M9", 13.450, 10.000], ["M9", 123.450, 10.000],
  ["M9", 118.450, 10.000], ["M9", 113.450, 10.000], ["M9", 223.450, 10.000], ["M9", 218.450, 10.000],
  ["M9", 213.450, 10.000], ["M9", 323.450, 10.000], ["M9", 318.450, 10.000], ["M9", 313.450, 10.000],
  ["M9", 423.450, 10.000], ["M9", 418.450, 10.000], ["M9", 413.450, 10.000], ["M9", 73.450, 60.000],
  ["M9", 68.450, 60.000], ["M9", 63.450, 60.000], ["M9", 173.450, 60.000], ["M9", 168.450, 60.000],
  ["M9", 163.450, 60.000], ["M9", 273.450, 60.000], ["M9", 268.450, 60.000], ["M9", 263.450, 60.000],
  ["M9", 373.450, 60.000], ["M9", 368.450, 60.000], ["M9", 363.450, 60.000], ["M9", 473.450, 60.000],
  ["M9", 468.450, 60.000], ["M9", 463.450, 60.000], ["M9", 23.450, 110.000], ["M9", 18.450, 110.000],
  ["M9", 13.450, 110.000], ["M9", 123.450, 110.000], ["M9", 118.450, 110.000], ["M9", 113.450, 110.000],
  ["M9", 223.450, 110.000], ["M9", 218.450, 110.000], ["M9", 213.450, 110.000], ["M9", 323.450, 110.000],
  ["M9", 318.450, 110.000], ["M9", 313.450, 110.000], ["M9", 423.450, 110.000], ["M9", 418.450, 110.000],
  ["M9", 413.450, 110.000], ["M9", 73.450, 160.000], ["M9", 68.450, 160.000], ["M9", 63.450, 160.000],
  ["M9", 173.450, 160.000], ["M9", 168.450, 160.000], ["M9", 163.450, 160.000], ["M9", 273.450, 160.000],
  ["M9", 268.450, 160.000], ["M9", 263.450, 160.000], ["M9", 373.450, 160.000], ["M9", 368.450, 160.000],
  ["M9", 363.450, 160.000], ["M9", 473.450, 160.000], ["M9", 468.450, 160.000], ["M9", 463.450, 160.000],
]
sources.VSS = [
  ["M9", 70.950, 10.000], ["M9", 65.950, 10.000], ["M9", 60.950, 10.000], ["M9", 170.950, 10.000],
  ["M9", 165.950, 10.000], ["M9", 160.950, 10.000], ["M9", 270.950, 10.000], ["M9", 265.950, 10.000],
  ["M9", 260.950, 10.000], ["M9", 370.950, 10.000], ["M9", 365.950, 10.000], ["M9", 360.950, 10.000],
  ["M9", 470.950, 10.000], ["M9", 465.950, 10.000], ["M9", 460.950, 10.000], ["M9", 20.950, 60.000],
  ["M9", 15.950, 60.000], ["M9", 10.950, 60.000], ["M9", 120.950, 60.000], ["M9", 115.950, 60.000],
  ["M9", 110.950, 60.000], ["M9", 220.950, 60.000], ["M9", 215.950, 60.000], ["M9", 210.950, 60.000],
  ["M9", 320.950, 60.000], ["M9", 315.950, 60.000], ["M9", 310.950, 60.000], ["M9", 420.950, 60.000],
  ["M9", 415.950, 60.000], ["M9", 410.950, 60.000], ["M9", 70.950, 110.000], ["M9", 65.950, 110.000],
  ["M9", 60.950, 110.000], ["M9", 170.950, 110.000], ["M9", 165.950, 110.000], ["M9", 160.950, 110.000],
  ["M9", 270.950, 110.000], ["M9", 265.950, 110.000], ["M9", 260.950, 110.000], ["M9", 370.950, 110.000],
  ["M9", 365.950, 110.000], ["M9", 360.950, 110.000], ["M9", 470.950, 110.000], ["M9", 465.950, 110.000],
  ["M9", 460.950, 110.000], ["M9", 20.950, 160.000], ["M9", 15.950, 160.000], ["M9", 10.950, 160.000],
  ["M9", 120.950, 160.000], ["M9", 115.950, 160.000], ["M9", 110.950, 160.000], ["M9", 220.950, 160.000],
  ["M9", 215.950, 160.000], ["M9", 210.950, 160.000], ["M9", 320.950, 160.000], ["M9", 315.950, 160.000],
  ["M9", 310.950, 160.000], ["M9", 420.950, 160.000], ["M9", 415.950, 160.000], ["M9", 410.950, 160.000],
]
