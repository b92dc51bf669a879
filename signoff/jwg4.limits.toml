kind = "block"
kit = "ihp-sg13g2"
cells = 61400

[limits]
ir_drop_pct = 1.66

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[power]
workload = "test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

[timing]
max_delay_ns = 8.5

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk", "apb_pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["sat_tvalid", "sat_tdata*"]
modes = ["func"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = ["epoch"]
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = ["dac_tvalid", "dac_tdata*"]
modes = ["func"]
output_ns = [0.0, 4.3]
load_ff = 20.0

[[timing.port]]
name = ["apb_p*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["clk", "apb_pclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_dac_samples_per_kcycle"
min = 1000

[[goal]]
figure = "bench_sat_latency_cycles"
max = 6

[[goal]]
figure = "die_area_um2"
max = 4827654
