# kvc_top revision B: the hold and transition ECO on revision A's routed top, with revision B slices
include = ["signoff/kvc_top.limits.toml", "signoff/kvc_top.power.toml"]
design = "design.json"

# Build folder, for runs on a copy (-D build=...)
[vars]
build = "build"

related_clocks = [["core_clk", "axil_aclk"]]

[files]
synth = "$build/kvc_top_revb/reva/1_2_yosys.v"
odb = "$build/kvc_top_revb/results/asap7/kvc_top/base/6_final.odb"
gds = "$build/kvc_top_revb/results/asap7/kvc_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/kvc_top/kvc_top_revb.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/kvc_top/kvc_top_revb.sdc"]

# Revision B uncertainty: hold 10 ps, setup 30 ps
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["axil_aclk"]
modes = ["func"]
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["axil_aclk"]
modes = ["shift"]
uncertainty_ns = [0.010, 0.030]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# The slice's own revision B run is the one its level is judged by
[[macro]]
name = "kvc_slice"
lef = "$build/kvc_slice_revb/views/kvc_slice_revb.lef"
gds = "$build/kvc_slice_revb/views/kvc_slice_revb.gds"
lib = { slow = "$build/kvc_slice_revb/views/kvc_slice_slow.lib", fast = "$build/kvc_slice_revb/views/kvc_slice_fast.lib", typical = "$build/kvc_slice_revb/views/kvc_slice_typical.lib" }
report = "$build/signoff/kvc_slice_revb/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are stitched by location after placement, in the top and in each slice"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latch where the top's scan chain 76 passes from axil_aclk flip-flops to core_clk flip-flops"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the slave answers only OKAY (2'b00) or SLVERR (2'b10), so the low response bit is always zero"

[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[3]"]
reason = "registers are word aligned and the widest writable field is AGING_INTERVAL's 24 bits, so the top byte of write data and its strobe are never stored"

[frozen]
start = "$build/kvc_top_revb/reva/6_final.odb"
keep = ["logic", "ports", "pins", "outline", "clock_tree"]
reason = "revision B is an ECO on revision A's routed top: the RTL, register-file and slice placement, pins and clock tree stay"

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
