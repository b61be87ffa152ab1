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

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_reg", "u_regs.acknowledge_reg"]
reason = "four-phase request and acknowledge between reg_clk and clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_address*", "u_reg_port.request_write_reg", "u_reg_port.request_wdata*"]
gated_by = ["u_regs.u_request_sync.q_reg"]
reason = "address, write flag and write data are loaded when a request is taken and held until its acknowledge is seen, and the core uses them only in the access that the synchronized request starts"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data*"]
gated_by = ["u_reg_port.u_acknowledge_sync.q_reg"]
reason = "read data is loaded with the acknowledge and held until the next access, and reg_rdata takes it only while the synchronized acknowledge is high"

# resets
# Shift mode bypasses the reset synchronizers, but every flop then takes its
# scan input, so these entries are functional only.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_ctrl.u_core_sync.u_sync.sync_stage1_reg"]
modes = ["func"]
reason = "core reset, asserted asynchronously at the pin and synchronized into clk before it is stretched and staged"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reset_ctrl.u_register_core_sync.u_sync.sync_stage1_reg", "u_reset_ctrl.u_register_port_sync.u_sync.sync_stage1_reg"]
modes = ["func"]
reason = "register-port reset, synchronized into clk for the core side of the handshake and into reg_clk for the port itself"

# power and static drop
# The supplies are fed from the chip's bumps over the block, on a 40 um grid
# at x = 20 + 40i and y = 20 + 40j um, VSS in even columns and VDD in odd
# ones, over the M9 straps. Each bump is taken as three points on its
# strap's centre line, at its centre and 6 um below and above it.
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [
  ["M9", 60.0, 14.0], ["M9", 60.0, 20.0], ["M9", 60.0, 26.0],
  ["M9", 60.0, 54.0], ["M9", 60.0, 60.0], ["M9", 60.0, 66.0],
  ["M9", 60.0, 94.0], ["M9", 60.0, 100.0], ["M9", 60.0, 106.0],
  ["M9", 60.0, 134.0], ["M9", 60.0, 140.0], ["M9", 60.0, 146.0],
  ["M9", 60.0, 174.0], ["M9", 60.0, 180.0], ["M9", 60.0, 186.0],
  ["M9", 140.0, 14.0], ["M9", 140.0, 20.0], ["M9", 140.0, 26.0],
  ["M9", 140.0, 54.0], ["M9", 140.0, 60.0], ["M9", 140.0, 66.0],
  ["M9", 140.0, 94.0], ["M9", 140.0, 100.0], ["M9", 140.0, 106.0],
  ["M9", 140.0, 134.0], ["M9", 140.0, 140.0], ["M9", 140.0, 146.0],
  ["M9", 140.0, 174.0], ["M9", 140.0, 180.0], ["M9", 140.0, 186.0],
  ["M9", 220.0, 14.0], ["M9", 220.0, 20.0], ["M9", 220.0, 26.0],
  ["M9", 220.0, 54.0], ["M9", 220.0, 60.0], ["M9", 220.0, 66.0],
  ["M9", 220.0, 94.0], ["M9", 220.0, 100.0], ["M9", 220.0, 106.0],
  ["M9", 220.0, 134.0], ["M9", 220.0, 140.0], ["M9", 220.0, 146.0],
  ["M9", 220.0, 174.0], ["M9", 220.0, 180.0], ["M9", 220.0, 186.0],
  ["M9", 300.0, 14.0], ["M9", 300.0, 20.0], ["M9", 300.0, 26.0],
  ["M9", 300.0, 54.0], ["M9", 300.0, 60.0], ["M9", 300.0, 66.0],
  ["M9", 300.0, 94.0], ["M9", 300.0, 100.0], ["M9", 300.0, 106.0],
  ["M9", 300.0, 134.0], ["M9", 300.0, 140.0], ["M9", 300.0, 146.0],
  ["M9", 300.0, 174.0], ["M9", 300.0, 180.0], ["M9", 300.0, 186.0],
  ["M9", 380.0, 14.0], ["M9", 380.0, 20.0], ["M9", 380.0, 26.0],
  ["M9", 380.0, 54.0], ["M9", 380.0, 60.0], ["M9", 380.0, 66.0],
  ["M9", 380.0, 94.0], ["M9", 380.0, 100.0], ["M9", 380.0, 106.0],
  ["M9", 380.0, 134.0], ["M9", 380.0, 140.0], ["M9", 380.0, 146.0],
  ["M9", 380.0, 174.0], ["M9", 380.0, 180.0], ["M9", 380.0, 186.0],
  ["M9", 460.0, 14.0], ["M9", 460.0, 20.0], ["M9", 460.0, 26.0],
  ["M9", 460.0, 54.0], ["M9", 460.0, 60.0], ["M9", 460.0, 66.0],
  ["M9", 460.0, 94.0], ["M9", 460.0, 100.0], ["M9", 460.0, 106.0],
  ["M9", 460.0, 134.0], ["M9", 460.0, 140.0], ["M9", 460.0, 146.0],
  ["M9", 460.0, 174.0], ["M9", 460.0, 180.0], ["M9", 460.0, 186.0],
  ["M9", 540.0, 14.0], ["M9", 540.0, 20.0], ["M9", 540.0, 26.0],
  ["M9", 540.0, 54.0], ["M9", 540.0, 60.0], ["M9", 540.0, 66.0],
  ["M9", 540.0, 94.0], ["M9", 540.0, 100.0], ["M9", 540.0, 106.0],
  ["M9", 540.0, 134.0], ["M9", 540.0, 140.0], ["M9", 540.0, 146.0],
  ["M9", 540.0, 174.0], ["M9", 540.0, 180.0], ["M9", 540.0, 186.0],
]
sources.VSS = [
  ["M9", 20.0, 14.0], ["M9", 20.0, 20.0], ["M9", 20.0, 26.0],
  ["M9", 20.0, 54.0], ["M9", 20.0, 60.0], ["M9", 20.0, 66.0],
  ["M9", 20.0, 94.0], ["M9", 20.0, 100.0], ["M9", 20.0, 106.0],
  ["M9", 20.0, 134.0], ["M9", 20.0, 140.0], ["M9", 20.0, 146.0],
  ["M9", 20.0, 174.0], ["M9", 20.0, 180.0], ["M9", 20.0, 186.0],
  ["M9", 100.0, 14.0], ["M9", 100.0, 20.0], ["M9", 100.0, 26.0],
  ["M9", 100.0, 54.0], ["M9", 100.0, 60.0], ["M9", 100.0, 66.0],
  ["M9", 100.0, 94.0], ["M9", 100.0, 100.0], ["M9", 100.0, 106.0],
  ["M9", 100.0, 134.0], ["M9", 100.0, 140.0], ["M9", 100.0, 146.0],
  ["M9", 100.0, 174.0], ["M9", 100.0, 180.0], ["M9", 100.0, 186.0],
  ["M9", 180.0, 14.0], ["M9", 180.0, 20.0], ["M9", 180.0, 26.0],
  ["M9", 180.0, 54.0], ["M9", 180.0, 60.0], ["M9", 180.0, 66.0],
  ["M9", 180.0, 94.0], ["M9", 180.0, 100.0], ["M9", 180.0, 106.0],
  ["M9", 180.0, 134.0], ["M9", 180.0, 140.0], ["M9", 180.0, 146.0],
  ["M9", 180.0, 174.0], ["M9", 180.0, 180.0], ["M9", 180.0, 186.0],
  ["M9", 260.0, 14.0], ["M9", 260.0, 20.0], ["M9", 260.0, 26.0],
  ["M9", 260.0, 54.0], ["M9", 260.0, 60.0], ["M9", 260.0, 66.0],
  ["M9", 260.0, 94.0], ["M9", 260.0, 100.0], ["M9", 260.0, 106.0],
  ["M9", 260.0, 134.0], ["M9", 260.0, 140.0], ["M9", 260.0, 146.0],
  ["M9", 260.0, 174.0], ["M9", 260.0, 180.0], ["M9", 260.0, 186.0],
  ["M9", 340.0, 14.0], ["M9", 340.0, 20.0], ["M9", 340.0, 26.0],
  ["M9", 340.0, 54.0], ["M9", 340.0, 60.0], ["M9", 340.0, 66.0],
  ["M9", 340.0, 94.0], ["M9", 340.0, 100.0], ["M9", 340.0, 106.0],
  ["M9", 340.0, 134.0], ["M9", 340.0, 140.0], ["M9", 340.0, 146.0],
  ["M9", 340.0, 174.0], ["M9", 340.0, 180.0], ["M9", 340.0, 186.0],
  ["M9", 420.0, 14.0], ["M9", 420.0, 20.0], ["M9", 420.0, 26.0],
  ["M9", 420.0, 54.0], ["M9", 420.0, 60.0], ["M9", 420.0, 66.0],
  ["M9", 420.0, 94.0], ["M9", 420.0, 100.0], ["M9", 420.0, 106.0],
  ["M9", 420.0, 134.0], ["M9", 420.0, 140.0], ["M9", 420.0, 146.0],
  ["M9", 420.0, 174.0], ["M9", 420.0, 180.0], ["M9", 420.0, 186.0],
  ["M9", 500.0, 14.0], ["M9", 500.0, 20.0], ["M9", 500.0, 26.0],
  ["M9", 500.0, 54.0], ["M9", 500.0, 60.0], ["M9", 500.0, 66.0],
  ["M9", 500.0, 94.0], ["M9", 500.0, 100.0], ["M9", 500.0, 106.0],
  ["M9", 500.0, 134.0], ["M9", 500.0, 140.0], ["M9", 500.0, 146.0],
  ["M9", 500.0, 174.0], ["M9", 500.0, 180.0], ["M9", 500.0, 186.0],
]
