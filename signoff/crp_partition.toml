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
