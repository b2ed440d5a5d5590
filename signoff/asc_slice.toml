include = "signoff/asc_slice.limits.toml"
design = "designs/asc_slice.json"
patience = 3

[files]
synth = "build/asc_slice/orfs/results/asap7/asc_slice/base/1_2_yosys.v"
odb = "build/asc_slice/final.odb"
gds = "build/asc_slice/final.gds"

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

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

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
