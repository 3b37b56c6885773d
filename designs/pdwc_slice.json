{
  "top": "pdwc_slice",
  "files": ["rtl/lib/*.sv", "rtl/slice/pdwc_slice_ecc_pkg.sv", "rtl/slice/pdwc_slice.sv", "rtl/slice/pdwc_slice_command.sv", "rtl/slice/pdwc_slice_ecc_check.sv", "rtl/slice/pdwc_slice_ecc_encode.sv", "rtl/slice/pdwc_slice_fifo.sv", "rtl/slice/pdwc_slice_gf_power.sv", "rtl/slice/pdwc_slice_gf_scale.sv", "rtl/slice/pdwc_slice_lane.sv", "rtl/slice/pdwc_slice_lineout.sv", "rtl/slice/pdwc_slice_pipeline.sv", "rtl/slice/pdwc_slice_tag.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "pdwc_tb",
    "files": ["rtl/top/*.sv", "tb/pdwc_tb_*.sv", "tb/pdwc_tb.sv"],
    "inc": [],
    "data": null,
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": ["+test=workload", "+test=merge", "+test=reset", "+test=pairing", "+test=log", "+test=ecc", "+test=sameline", "+test=flush", "+test=backpressure", "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3"]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["fakeregfile_32x46", "fakeregfile_128x64", "fakeram7_64x256", "fakeram7_2048x39"],
  "platform": "asap7",
  "flow": {"config": "flow/slice/config.mk", "sdc": ["constraints/pdwc_slice_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
