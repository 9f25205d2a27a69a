{
  "top": "hcu_lane",
  "files": [
    "rtl/common/hcu_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_bit.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_sp_512x64.sv",
    "rtl/common/sram_tp_512x32.sv",
    "rtl/lane/mul_csa.sv",
    "rtl/lane/isqrt.sv",
    "rtl/lane/recip.sv",
    "rtl/lane/energy_unit.sv",
    "rtl/lane/walk_unit.sv",
    "rtl/lane/stage_reg.sv",
    "rtl/lane/link_fifo.sv",
    "rtl/lane/hit_decode.sv",
    "rtl/lane/epoch_tracker.sv",
    "rtl/lane/coef_banks.sv",
    "rtl/lane/lane_ctrl.sv",
    "rtl/lane/lane_bist.sv",
    "rtl/lane/hcu_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "link_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hcu_tb",
    "files": [
      "rtl/top/event_counter.sv",
      "rtl/top/hit_queue.sv",
      "rtl/top/lane_port.sv",
      "rtl/top/lane_merge.sv",
      "rtl/top/out_buffer.sv",
      "rtl/top/out_stage.sv",
      "rtl/top/cfg_decoder.sv",
      "rtl/top/reg_file.sv",
      "rtl/top/bist_ctrl.sv",
      "rtl/top/hcu_top.sv",
      "tb/hcu_tb_pkg.sv",
      "tb/hcu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/calib_vectors.hex"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=coef_update",
      "+test=overflow",
      "+test=epoch",
      "+test=resets",
      "+test=backpressure",
      "+test=config_errors",
      "+test=bist",
      "+test=bist_fault",
      "+test=vectors",
      "+test=merge_half_load",
      "+test=sparse_epoch,flush_read_register,flush_drop_mark,command_starvation"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hcu_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/hcu_lane/config.mk",
    "sdc": [
      "flow/sdc/hcu_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
