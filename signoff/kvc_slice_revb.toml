# kvc_slice revision B: the hold and transition ECO on revision A's routed slice
include = "signoff/kvc_slice.limits.toml"
design = "designs/kvc_slice.json"

# Build folder, for runs on a copy (-D build=...)
[vars]
build = "build"

[files]
synth = "$build/kvc_slice_revb/reva/1_2_yosys.v"
odb = "$build/kvc_slice_revb/results/asap7/kvc_slice/base/6_final.odb"
gds = "$build/kvc_slice_revb/results/asap7/kvc_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/kvc_slice/kvc_slice_revb.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/kvc_slice/kvc_slice_revb.sdc"]

# Revision B uncertainty: hold 10 ps, setup 30 ps
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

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

[frozen]
start = "$build/kvc_slice_revb/reva/6_final.odb"
keep = ["logic", "ports", "pins", "outline", "clock_tree"]
reason = "revision B is an ECO on revision A's routed slice: the RTL, SRAM placement, pins and clock tree stay"

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "eco_moved_pct"
value = "100 * cells_moved / placed_cells"
max = 5.0
