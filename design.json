{
  "top": "raim_top",
  "files": [
    "rtl/common/raim_pkg.sv",
    "rtl/channel/raim_channel_pkg.sv",
    "rtl/common/raim_sync.sv",
    "rtl/common/raim_clk_gate.sv",
    "rtl/common/raim_clk_mux.sv",
    "rtl/channel/raim_xfifo.sv",
    "rtl/channel/raim_ch_fabric.sv",
    "rtl/channel/raim_dram_seq.sv",
    "rtl/channel/raim_ch_write_data.sv",
    "rtl/channel/raim_secded_enc.sv",
    "rtl/channel/raim_dfi.sv",
    "rtl/channel/raim_secded_dec.sv",
    "rtl/channel/raim_ch_read_return.sv",
    "rtl/channel/raim_channel.sv",
    "rtl/common/raim_clk_test_mux.sv",
    "rtl/common/raim_sram_64x256.sv",
    "rtl/top/raim_fabric_port.sv",
    "rtl/top/raim_stripe_map.sv",
    "rtl/top/raim_gf_lane.sv",
    "rtl/top/raim_gf_array.sv",
    "rtl/top/raim_reset_ctrl.sv",
    "rtl/top/raim_read_track.sv",
    "rtl/top/raim_write_engine.sv",
    "rtl/top/raim_rebuild_seq.sv",
    "rtl/top/raim_channel_bus.sv",
    "rtl/top/raim_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_fab",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_mem_a",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_mem_b",
      "period_ns": 1.66667,
      "target_ns": 1.66667
    },
    {
      "port": "clk_scan",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_fab_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ch_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "raim_tb",
    "files": [
      "tb/models/fakeram7_64x256.sv",
      "tb/raim_tb_if.sv",
      "tb/raim_tb_pkg.sv",
      "tb/raim_tb_port_copy.sv",
      "tb/raim_tb_bench.sv",
      "tb/raim_ddr5_model.sv",
      "tb/raim_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=writes",
      "+test=strides",
      "+test=degraded",
      "+test=fold",
      "+test=grade",
      "+test=reset_channel",
      "+test=reset_fabric",
      "+test=reset_all",
      "+test=ecc",
      "+test=config",
      "+test=ordering"
    ],
    "data": [
      "tests/cases/model_gf.hex",
      "tests/cases/model_secded.hex",
      "tests/cases/model_stripe.hex"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/raim_model.py",
  "macros": [
    "fakeram7_64x256",
    "raim_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/raim_top/settings.tcl",
    "sdc": [
      "constraints/raim_top.ddr6400.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
