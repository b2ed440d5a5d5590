include = "signoff/asc_slice.limits.toml"
design = "designs/asc_slice.json"
patience = 3

# A trial build elsewhere: -D slice_build=FOLDER
[vars]
slice_build = "build/asc_slice"

[files]
synth = "$slice_build/orfs/results/asap7/asc_slice/base/1_2_yosys.v"
odb = "$slice_build/final.odb"
gds = "$slice_build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/asc_slice.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/asc_slice.sdc"]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["views/fakeram7_64x256/fakeram7_64x256.v"]

[[macro]]
name = "cluster_pll"
model = ["views/cluster_pll/cluster_pll.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

# Forwarded core clock of the AXI port, generated on its pin
[[timing.clock]]
name = ["axi_aclk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# AXI budgets against axi_aclk, derived from the top's 450 ps
# (specification, Timing budgets)
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.02, 0.55]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["xreq_*", "xrsp_*", "bank_req_*", "bank_rsp_*", "ctl_*", "cfg_*", "sts_*", "scan_*", "test_mode", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["*"]
modes = ["scan"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Outputs that the interface fixes (Interface, AXI4 manager ports): one ID,
# 32-byte beats, INCR bursts
[[allow]]
what = "constant_output"
names = ["axi_arid", "axi_arsize", "axi_arburst", "axi_awid", "axi_awsize", "axi_awburst"]
reason = "the interface drives ID 0, size 5 and INCR on both address channels"

[[allow]]
what = "constant_output"
names = ["axi_arlen[0]"]
reason = "a read burst is whole slots of two beats, so ARLEN (beats less one) is always odd"

[[allow]]
what = "constant_output"
names = ["axi_awlen[2]", "axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "a write burst holds one to four beats, so AWLEN is at most 3"

[[allow]]
what = "constant_output"
names = ["xreq_tag[4]", "xreq_tag[5]"]
reason = "LOOKUP_TAGS is 16, so bits 4 and 5 of the six-bit tag field are zero"

[[allow]]
what = "unread_input"
names = ["axi_rid", "axi_bid"]
reason = "the slice issues ID 0 only and takes responses in order; the interface says rid and bid are ignored"

# rst_n is asserted asynchronously and released through the slice's own
# two-stage synchronizer on clk_core (specification, Clocks, resets and
# modes). Scan mode only shifts and was not searched.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset, released through u_reset_sync (two stages on clk_core)"
