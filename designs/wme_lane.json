{
  "top": "wme_lane",
  "files": [
    "rtl/wme_pkg.sv",
    "rtl/wme_fp_add.sv",
    "rtl/wme_fp_booth_encode.sv",
    "rtl/wme_fp_booth_rows.sv",
    "rtl/wme_fp_csa_tree.sv",
    "rtl/wme_fp_leading_zeros.sv",
    "rtl/wme_fp_mul.sv",
    "rtl/wme_fp_prefix_add.sv",
    "rtl/wme_lane.sv",
    "rtl/wme_lane_accumulator.sv",
    "rtl/wme_lane_banks.sv",
    "rtl/wme_lane_control.sv",
    "rtl/wme_lane_crossbar.sv",
    "rtl/wme_lane_fixed_to_float.sv",
    "rtl/wme_lane_float_to_fixed.sv",
    "rtl/wme_lane_int_to_float.sv",
    "rtl/wme_lane_lzc.sv",
    "rtl/wme_lane_regfile.sv",
    "rtl/wme_lane_slots.sv",
    "rtl/wme_lane_writeback.sv",
    "rtl/wme_recip_seed.sv",
    "rtl/wme_sram_256x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wme_tb",
    "files": [
      "rtl/wme_sequencer_pkg.sv",
      "rtl/wme_aligner.sv",
      "rtl/wme_aligner_queue.sv",
      "rtl/wme_axi_slave.sv",
      "rtl/wme_carry_column.sv",
      "rtl/wme_carry_network.sv",
      "rtl/wme_clock_gate.sv",
      "rtl/wme_clock_mux.sv",
      "rtl/wme_clock_reset.sv",
      "rtl/wme_core_regs.sv",
      "rtl/wme_egress.sv",
      "rtl/wme_reset_sync.sv",
      "rtl/wme_sequencer.sv",
      "rtl/wme_sequencer_fetch.sv",
      "rtl/wme_sequencer_scoreboard.sv",
      "rtl/wme_sram_256x128.sv",
      "rtl/wme_sync.sv",
      "rtl/wme_top.sv",
      "tb/wme_tb.sv",
      "tb/wme_tb_axi.sv",
      "tb/wme_tb_egress.sv",
      "tb/wme_tb_ingress.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=divide",
      "+test=divide_limits",
      "+test=banks",
      "+test=carry",
      "+test=carry_limits",
      "+test=deskew",
      "+test=backpressure",
      "+test=axi",
      "+test=resets",
      "+test=pll"
    ],
    "instance": "dut.u_lane0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/wme_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wme_lane/config.mk",
    "sdc": [
      "constraints/wme_lane_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
