# crp_top: eight partitions, the 8-to-4 flit crossbar, credits and the register port
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 1.8

[timing]
max_delay_ns = 0.909

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["slice*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
load_ff = 5

[[timing.port]]
name = ["ret*_credit"]
modes = ["func"]
input_ns = [0.0, 0.455]

[[timing.port]]
name = ["ret*"]
modes = ["func"]
output_ns = [0.0, 0.455]
load_ff = 10

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
load_ff = 5

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_sector_latency_cycles"
max = 14

[[goal]]
figure = "bench_credit_latency_cycles"
max = 5

[[goal]]
figure = "bench_sector_rate_pct"
min = 100

[[goal]]
figure = "bench_raw_flits_per_100_sectors"
max = 125

[[goal]]
figure = "die_area_um2"
max = 113000
