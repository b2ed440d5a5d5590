{
  "top": "asc_slice",
  "files": ["rtl/asc_slice.v", "rtl/asc_ingest.v", "rtl/asc_size_scan.v", "rtl/asc_requester.v", "rtl/asc_bank_port.v",
            "rtl/asc_secded_encode.v", "rtl/asc_secded_decode.v", "rtl/asc_rewriter.v", "rtl/asc_egress.v", "rtl/asc_packer.v",
            "rtl/asc_ram_256x64.v", "rtl/asc_ram_64x256.v", "rtl/asc_icg.v", "rtl/asc_sync.v", "rtl/asc_reset_sync.v"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "asc_tb",
    "files": ["rtl/asc_top.v", "rtl/asc_xbar.v", "rtl/asc_ingress_queue.v", "rtl/asc_arbiter.v", "rtl/asc_total_scan.v",
              "rtl/asc_sequencer.v", "rtl/asc_pll_ctrl.v", "rtl/asc_ahb_regs.v", "rtl/asc_clkmux.v",
              "tb/cluster_pll_pkg.sv", "tb/asc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": ["+test=workload +level=slice", "+test=odd +level=slice", "+test=errors +level=slice",
                 "+test=axi_errors +level=slice", "+test=config +level=slice", "+test=abort +level=slice",
                 "+test=stress +level=slice", "+test=reset_hclk +level=slice", "+test=reset_core +level=slice",
                 "+test=reset_port +level=slice", "+test=latency +level=slice", "+test=registers +level=slice"]
  },
  "spec": "doc/spec.rst",
  "model": "model/asc_model.py",
  "macros": ["fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/asc_slice/config.mk", "sdc": ["constraints/asc_slice.sdc"]},
  "goal": {"figure": "period_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
