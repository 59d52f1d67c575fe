{
  "top": "lff_top",
  "files": [
    "rtl/lff_pkg.sv",
    "rtl/lff_clock_gate.sv",
    "rtl/lff_sync.sv",
    "rtl/lff_async_flop.sv",
    "rtl/lff_sram_64x64.sv",
    "rtl/lff_result_stages.sv",
    "rtl/lff_future_file.sv",
    "rtl/lff_operand_path.sv",
    "rtl/lff_arch_file.sv",
    "rtl/lff_rob_store.sv",
    "rtl/lff_slice.sv",
    "rtl/lff_reset_sync.sv",
    "rtl/lff_tag_table.sv",
    "rtl/lff_read_control.sv",
    "rtl/lff_write_control.sv",
    "rtl/lff_retire_control.sv",
    "rtl/lff_reg_port.sv",
    "rtl/lff_bist.sv",
    "rtl/lff_tap.sv",
    "rtl/lff_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "rp_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rp_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lff_tb",
    "files": [
      "tb/lff_tb_pkg.sv",
      "model/fakeregfile_64x64.sv",
      "model/lff_model.sv",
      "tb/lff_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=flush",
      "+test=regport",
      "+test=reset_core",
      "+test=reset_rp",
      "+test=reset_tap",
      "+test=bist",
      "+test=review",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/lff_model.sv",
  "macros": [
    "lff_slice",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lff_top/config.mk",
    "sdc": [
      "constraints/lff_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
