kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_ctrl"
modes = ["func"]
period_ns = 1.887
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "fh*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.945]
output_ns = [0.0, 0.945]

[[timing.port]]
name = "sym_strobe"
modes = ["func"]
input_ns = [0.0, 0.330]

[[goal]]
figure = "bench_subcarrier_rate_msps"
min = 530

[[goal]]
figure = "die_area_um2"
max = 206000

[[goal]]
figure = "bench_top_section_latency_cycles"
max = 36
