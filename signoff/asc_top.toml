include = "signoff/asc_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/asc_top/1_synth.v"
odb = "build/asc_top/final.odb"
gds = "build/asc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/asc_top.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/asc_top.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["views/fakeram7_64x256/fakeram7_64x256.v"]

[[macro]]
name = "cluster_pll"
lef = "views/cluster_pll/cluster_pll.lef"
gds = "views/cluster_pll/cluster_pll.gds"
netlist = "views/cluster_pll/cluster_pll.cdl"
lib = { slow = "views/cluster_pll/cluster_pll_SS.lib", typical = "views/cluster_pll/cluster_pll_TT.lib", fast = "views/cluster_pll/cluster_pll_FF.lib" }
model = ["views/cluster_pll/cluster_pll.v"]

[[macro]]
name = "asc_slice"
lef = "build/asc_slice/views/asc_slice.lef"
gds = "build/asc_slice/final.gds"
lib = { slow = "build/asc_slice/views/asc_slice_SS.lib", typical = "build/asc_slice/views/asc_slice_TT.lib", fast = "build/asc_slice/views/asc_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

# Scan ports carry no function in func mode; they keep the AXI-like budget
# the SDC gives them so that the chain ends stay timed
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[mutants.keep]]
module = "cluster_pll"
reason = "the PLL model makes the core clock from timed delays, which Yosys drops"
