kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 1.25

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "hclk"
modes = ["func", "mbist"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "tck"
period_ns = 40.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.port]]
name = "ro_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "pr_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "hwrite", "htrans*", "hsize*", "hready", "hwdata*", "hreadyout", "hresp", "hrdata*"]
modes = ["func", "mbist"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]

[[timing.port]]
name = ["hburst*", "hprot*", "hmastlock"]
modes = ["func", "mbist"]
input_ns = [0.0, 2.2]
optional = true

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[power]
corner = "SS"
workload = "test=burst_workload"

[power.macro_mw]
fakeram_256x64 = 3.0

[[goal]]
figure = "bench_round_cycles"
max = 256

[[goal]]
figure = "bench_accept_cycles"
max = 24

[[goal]]
figure = "bench_max_weight_latency_cycles"
max = 20

[[goal]]
figure = "die_area_um2"
max = 139100
