{
  "top": "fde_bank",
  "files": [
    "rtl/fde_pkg.sv",
    "rtl/fde_clock_gate.sv",
    "rtl/fde_sram_256x128.sv",
    "rtl/fde_regfile_32x46.sv",
    "rtl/fde_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fde_tb",
    "files": [
      "rtl/fde_sram_256x64.sv",
      "rtl/fde_pixel_input.sv",
      "rtl/fde_line_buffer.sv",
      "rtl/fde_window.sv",
      "rtl/fde_rule_lane.sv",
      "rtl/fde_front_end.sv",
      "rtl/fde_compactor_lane_choice.sv",
      "rtl/fde_compactor.sv",
      "rtl/fde_crossbar.sv",
      "rtl/fde_record_collector_output.sv",
      "rtl/fde_record_collector.sv",
      "rtl/fde_list_loader.sv",
      "rtl/fde_swath_control.sv",
      "rtl/fde_csr_registers.sv",
      "rtl/fde_csr_handshake.sv",
      "rtl/fde_csr.sv",
      "rtl/fde.sv",
      "tb/fde_model.sv",
      "tb/fde_cases.sv",
      "tb/fde_unit_checks.sv",
      "tb/fde_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.g_bank[0].u_bank",
    "plusargs": [
      "+test=workload",
      "+test=rate",
      "+test=lists",
      "+test=border",
      "+test=backpressure +seed=2",
      "+test=csr +seed=3",
      "+test=reset_core +seed=4",
      "+test=reset_bus +seed=5",
      "+test=reset_cross +seed=6",
      "+test=random_start +seed=7",
      "+test=random +seed=8",
      "+test=random +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/fde_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/fde_bank_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
