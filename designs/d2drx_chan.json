{
  "top": "d2drx_chan",
  "files": [
    "rtl/d2drx_pkg.sv",
    "rtl/sync2.sv",
    "rtl/reset_sync.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/chan_capture.sv",
    "rtl/wire_loop.sv",
    "rtl/lane_repair.sv",
    "rtl/prbs_align.sv",
    "rtl/mon_count.sv",
    "rtl/elastic_buf.sv",
    "rtl/chan_regs.sv",
    "rtl/d2drx_chan.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "rx_wclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_wrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "d2drx_tb",
    "files": [
      "rtl/hist_ram.sv",
      "rtl/eyescan_slice.sv",
      "rtl/eyescan.sv",
      "rtl/reg_arbiter.sv",
      "rtl/repair_ctrl.sv",
      "rtl/mgmt_decoder.sv",
      "rtl/stream_out.sv",
      "rtl/d2drx.sv",
      "models/fakeregfile_128x64.sv",
      "tb/d2drx_tb_pkg.sv",
      "tb/clock_source.sv",
      "tb/link_model.sv",
      "tb/mgmt_host.sv",
      "tb/d2drx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "timescale": "1ps/1fs",
    "instance": "dut.u_chan0",
    "plusargs": [
      "+test=workload",
      "+test=resets +seed=2",
      "+test=stuck +seed=3",
      "+test=closed +seed=4",
      "+test=skew +seed=5",
      "+test=offsets +seed=6",
      "+test=retrain +seed=7",
      "+test=mgmt +seed=8",
      "+test=loop",
      "+test=partner_map +seed=9",
      "+test=eot +seed=10",
      "+test=scan_clock +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/d2drx_model/__init__.py",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "models/fakeregfile_128x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/d2drx_chan/config.mk",
    "sdc": [
      "constraints/d2drx_chan.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stream_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
