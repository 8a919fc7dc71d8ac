{
  "top": "vcat_sink",
  "files": [
    "rtl/vcat_pkg.sv",
    "rtl/vcat_sync.sv",
    "rtl/vcat_reset_sync.sv",
    "rtl/vcat_clock_gate.sv",
    "rtl/vcat_sram.sv",
    "rtl/vcat_ingress.sv",
    "rtl/vcat_member_slice.sv",
    "rtl/vcat_align.sv",
    "rtl/vcat_lcas.sv",
    "rtl/vcat_swap.sv",
    "rtl/vcat_crossbar.sv",
    "rtl/vcat_egress.sv",
    "rtl/vcat_apb.sv",
    "rtl/vcat_regs.sv",
    "rtl/vcat_sink.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "vcat_tb",
    "files": ["tb/models/fakeram7_256x256.sv", "tb/models/ICGx1_ASAP7_75t_R.sv", "tb/vcat_ref_model.sv", "tb/vcat_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 75,
    "plusargs": ["+test=workload", "+test=late_sideband", "+test=lcas", "+test=narrow", "+test=latency", "+test=outages", "+test=resets", "+test=lcas_ack", "+test=lcas_fail", "+test=lcas_fixed", "+test=delay_join", "+test=frame_shifts"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/vcat_ref_model.sv",
  "macros": ["fakeram7_256x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/vcat_sink_func.sdc"]},
  "goal": {"figure": "bench_payload_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
