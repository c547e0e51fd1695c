# kvc_slice: implementation settings; the specification's limits come from the locked file
include = "signoff/kvc_slice.limits.toml"
design = "designs/kvc_slice.json"

[files]
synth = "build/kvc_slice/results/asap7/kvc_slice/base/1_2_yosys.v"
odb = "build/kvc_slice/results/asap7/kvc_slice/base/6_final.odb"
gds = "build/kvc_slice/results/asap7/kvc_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/kvc_slice/kvc_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/kvc_slice/kvc_slice.sdc"]

# Scan ports in functional mode, as at the top: 40% of the period each way
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Slice port budgets, derived from the top's transport in the specification (Budgets, slice ports)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]

# Every port in shift mode, as at the top
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads at every port, as at the top
[[timing.port]]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are stitched by location after placement"

[[allow]]
what = "unread_input"
names = ["sreq_op[1]"]
reason = "the no-count bit of the opcode matters only to the top's sketch; the slice treats a counted and an uncounted request alike"
