# kvc_top: implementation settings; the specification's limits come from the locked file
include = ["signoff/kvc_top.limits.toml", "signoff/kvc_top.power.toml"]
design = "design.json"

# axil_aclk is divided by two from core_clk outside the block, rising edges aligned
related_clocks = [["core_clk", "axil_aclk"]]

[files]
synth = "build/kvc_top/results/asap7/kvc_top/base/1_2_yosys.v"
odb = "build/kvc_top/results/asap7/kvc_top/base/6_final.odb"
gds = "build/kvc_top/results/asap7/kvc_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/kvc_top/kvc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/kvc_top/kvc_top.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "kvc_slice"
lef = "build/kvc_slice/views/kvc_slice.lef"
gds = "build/kvc_slice/results/asap7/kvc_slice/base/6_final.gds"
lib = { slow = "build/kvc_slice/views/kvc_slice_slow.lib", fast = "build/kvc_slice/views/kvc_slice_fast.lib", typical = "build/kvc_slice/views/kvc_slice_typical.lib" }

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

