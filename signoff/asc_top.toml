include = "signoff/asc_top.limits.toml"
design = "design.json"
patience = 4

# A trial of the top on another build or on an earlier slice's views sets
# these with -D; make's builds are the defaults
[vars]
top = "build/asc_top"
slice_views = "build/asc_slice/views"
slice_gds = "build/asc_slice/final.gds"

[files]
synth = "$top/1_synth.v"
odb = "$top/final.odb"
gds = "$top/final.gds"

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
lef = "$slice_views/asc_slice.lef"
gds = "$slice_gds"
lib = { slow = "$slice_views/asc_slice_SS.lib", typical = "$slice_views/asc_slice_TT.lib", fast = "$slice_views/asc_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

# The slice's timing views carry the slice SDC's 5% derates in every arc
# (the setup and hold arcs by the views stage), so the top's SDC gives the
# slice's model cells no second derate
# (the top SDC, DERATES)
[timing]
depth_derates = "asc_slice is a macro whose timing views were written with the slice SDC's 5% early and late derates on every cell and net, in its delay arcs by the model writer and in its setup and hold arcs by the views stage; derated again at the top, its clock-to-output arcs read about 20 ps late at SS, so its model cells take 1.0 here (Hand-off views, Slice views)"

# Scan ports carry no function in func mode; they keep the AXI-like budget
# the SDC gives them so that the chain ends stay timed
# Forwarded core clocks of the AXI ports, generated on their pins
[[timing.clock]]
name = ["axi0_aclk", "axi1_aclk", "axi2_aclk", "axi3_aclk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[mutants.keep]]
module = "cluster_pll"
reason = "the PLL model makes the core clock from timed delays, which Yosys drops"

# CLOCK-DOMAIN CROSSINGS (specification, Clocks, resets and modes)
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.job_abort", "u_ahb_regs.job_request", "u_ahb_regs.pll_request", "u_pll_ctrl.acknowledge", "u_sequencer.core_active", "u_sequencer.job_done"]
reason = "single-bit levels of the request and acknowledge handshakes, each into a two-stage asc_sync of the receiving clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_pll_ctrl.lock"]
to = ["u_ahb_regs.u_sync_lock.stage1"]
reason = "LOCK into the hclk domain through a two-stage asc_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "u_hclk_reset_sync.stage1", "u_hclk_reset_sync.stage2", "u_pll_reset_sync.stage1", "u_pll_reset_sync.stage2", "u_ref_reset_sync.stage1", "u_ref_reset_sync.stage2"]
modes = ["func"]
reason = "asynchronous reset, asserted at once and released through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "u_pll_ctrl.lock"]
to = ["u_slice*.rst_n"]
reason = "the slice's reset input is released inside the slice through its own two-stage synchronizer, which the slice's own crossings check passes"

[[crossing]]
scheme = "other"
from = ["u_pll_ctrl.lock"]
to = ["axi*_arvalid", "axi*_awvalid", "axi*_bready", "axi*_rready", "axi*_wvalid"]
modes = ["func"]
reason = "the core reset forces each slice's AXI VALID and READY low without a clock, and the port's forwarded clock stops behind it; L2 is reset with rst_n after a lock loss (specification, Forwarded core clock)"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2", "u_hclk_reset_sync.stage2"]
reason = "one domain's synchronized reset into another domain's synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_pll_ctrl.lock"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "LOCK holds the core in reset through the core reset synchronizer until the PLL is locked"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.src_base", "u_ahb_regs.node_dst", "u_ahb_regs.node_count", "u_ahb_regs.leaf_dst", "u_ahb_regs.inject_slot", "u_ahb_regs.inject_mode"]
reason = "job configuration, held while BUSY; the sequencer takes it after the synchronized job_request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.pll_multiplier", "u_ahb_regs.pll_enable"]
reason = "PLL settings, held; the PLL control takes them after the synchronized pll_request"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.result_*"]
reason = "job results, held from job_done; the AHB registers take them after the synchronized job_done"

[[crossing]]
scheme = "static"
from = ["u_slice*.xreq_tag"]
reason = "bits tied inside the slice (LOOKUP_TAGS 16 for the tag's upper bits), so their outputs have no timing arc and never change"

# Outputs that the interface fixes (Interface, AXI4 manager ports), tied at
# the top rather than taken from the slices
[[allow]]
what = "constant_output"
names = ["axi0_arid", "axi0_arsize", "axi0_arburst", "axi0_awid", "axi0_awsize", "axi0_awburst", "axi1_arid", "axi1_arsize", "axi1_arburst", "axi1_awid", "axi1_awsize", "axi1_awburst", "axi2_arid", "axi2_arsize", "axi2_arburst", "axi2_awid", "axi2_awsize", "axi2_awburst", "axi3_arid", "axi3_arsize", "axi3_arburst", "axi3_awid", "axi3_awsize", "axi3_awburst"]
reason = "the interface drives ID 0, size 5 and INCR on both address channels of every port"

[[allow]]
what = "constant_output"
names = ["axi0_arlen[0]", "axi1_arlen[0]", "axi2_arlen[0]", "axi3_arlen[0]"]
reason = "a read burst is whole slots of two beats, so ARLEN (beats less one) is always odd"

[[allow]]
what = "constant_output"
names = ["axi0_awlen[2]", "axi0_awlen[3]", "axi0_awlen[4]", "axi0_awlen[5]", "axi0_awlen[6]", "axi0_awlen[7]", "axi1_awlen[2]", "axi1_awlen[3]", "axi1_awlen[4]", "axi1_awlen[5]", "axi1_awlen[6]", "axi1_awlen[7]", "axi2_awlen[2]", "axi2_awlen[3]", "axi2_awlen[4]", "axi2_awlen[5]", "axi2_awlen[6]", "axi2_awlen[7]", "axi3_awlen[2]", "axi3_awlen[3]", "axi3_awlen[4]", "axi3_awlen[5]", "axi3_awlen[6]", "axi3_awlen[7]"]
reason = "a write burst holds one to four beats, so AWLEN is at most 3"

# Chain 11 passes from the hclk flops to the clk_ref flops through a lockup
# latch (scan stage)
[[allow]]
what = "latch"
names = ["scan_lockup_11"]
reason = "the lockup latch of scan chain 11, where it changes clock tree"

# AHB inputs that the interface ignores (Interface, AHB-Lite port): a
# transfer is taken on hsel, hready and htrans[1]; bursts are single
# transfers; hprot, hburst and hmastlock are ignored; bits 31:8 of haddr
# are not decoded
[[allow]]
what = "unread_input"
names = ["ahb_hmastlock", "ahb_hburst", "ahb_hprot", "ahb_htrans[0]", "ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "the interface ignores hprot, hburst and hmastlock, takes a transfer on htrans[1] alone and decodes haddr[7:0]"
