include = "signoff/crp_partition.limits.toml"
design = "designs/crp_partition.json"

[files]
synth = "build/crp_partition/synth.v"
odb = "build/crp_partition/6_final.odb"
gds = "build/crp_partition/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/crp_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crp_partition.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains are stitched by location after global placement"

# port budgets, derived from the top's in the constraints manual
[[timing.port]]
name = ["slice*"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["xb_*", "cfg_*", "stat_*", "rst_n"]
input_ns = [0.0, 0.545]
output_ns = [0.0, 0.545]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.545]
output_ns = [0.0, 0.545]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# power and static drop
# The partition is tested where it stands, so its activity is that of u_part0
# in the top's workload run, over the steady traffic between the figures that
# the run prints. The supplies are fed at the M6 pins, where the top's M7
# straps land.
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# unread inputs
[[allow]]
what = "unread_input"
names = ["slice_header[2]", "slice_header[3]", "slice_header[4]"]
reason = "header bits 4:2 are replaced by the class code, as the interface specification states, so the incoming bits are never read"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition takes its reset already synchronized from the top and has no reset synchronizer for scan_mode to bypass; the port keeps the partition's test interface that of the plan"
