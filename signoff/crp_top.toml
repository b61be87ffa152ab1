include = "signoff/crp_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/crp_top/synth.v"
odb = "build/crp_top/6_final.odb"
gds = "build/crp_top/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "crp_partition"
lef = "build/crp_partition/views/crp_partition.lef"
gds = "build/crp_partition/6_final.gds"
lib = { slow = "build/crp_partition/views/crp_partition_slow.lib", typical = "build/crp_partition/views/crp_partition_typical.lib", fast = "build/crp_partition/views/crp_partition_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/crp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crp_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains are stitched by location after global placement"

# scan port budgets
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.18]
output_ns = [0.0, 0.18]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# functional budgets held in shift mode too
[[timing.port]]
name = ["slice*"]
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["ret*_credit"]
modes = ["shift"]
input_ns = [0.0, 0.455]

[[timing.port]]
name = ["ret*"]
modes = ["shift"]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["shift"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
