include = "signoff/decoder_tile.limits.toml"
design = "designs/decoder_tile.json"
# the bench runs the whole top with the tile netlist in place
patience = 3

[files]
synth = "build/decoder_tile/results/1_2_yosys.v"
odb = "build/decoder_tile/results/6_final.odb"
gds = "build/decoder_tile/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/decoder_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/decoder_tile/shift.sdc"]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched into four chains after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no clock gate for test mode to open; the port keeps the tile's scan interface whole"

[[allow]]
what = "constant_output"
names = ["pr_data[4]", "pr_data[5]", "pr_data[6]"]
reason = "pair word bits that the specification fixes at 0"

# code that no input reaches
[[coverage.exclude]]
module = "tile_ctrl"
text = ["default: begin"]
reason = "the phase register resets to idle and only ever takes one of its five named codes, so the case default for the other three is unreachable"
