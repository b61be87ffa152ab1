# crp_partition: the compressing partition, hardened once and placed eight times
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 0.7

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.5

[[goal]]
figure = "bench_sector_rate_pct"
min = 100

[[goal]]
figure = "bench_raw_flits_per_100_sectors"
max = 125

[[goal]]
figure = "die_area_um2"
max = 8100
