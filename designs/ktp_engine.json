{
  "top": "ktp_engine",
  "files": [
    "rtl/ktp_chan_recv.sv",
    "rtl/ktp_engine_constants.sv",
    "rtl/ktp_engine_operands.sv",
    "rtl/ktp_chan_send.sv",
    "rtl/ktp_engine_outbox.sv",
    "rtl/ktp_clock_gate.sv",
    "rtl/ktp_engine_registers.sv",
    "rtl/ktp_engine_scheduler.sv",
    "rtl/ktp_engine_threads.sv",
    "rtl/ktp_fma_compress.sv",
    "rtl/ktp_fma.sv",
    "rtl/ktp_reset_seq.sv",
    "rtl/ktp_sram_2p512x32.sv",
    "rtl/ktp_ucode_rom.sv",
    "rtl/ktp_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ktp_tb",
    "files": [
      "rtl/ktp_sync.sv",
      "rtl/ktp_apb.sv",
      "rtl/ktp_apb_bridge.sv",
      "rtl/ktp_round_robin.sv",
      "rtl/ktp_collect.sv",
      "rtl/ktp_sram_1p512x64.sv",
      "rtl/ktp_dist.sv",
      "rtl/ktp_divsqrt_digit.sv",
      "rtl/ktp_divsqrt_round.sv",
      "rtl/ktp_divsqrt_unpack.sv",
      "rtl/ktp_divsqrt.sv",
      "rtl/ktp_sram_1p256x32.sv",
      "rtl/ktp_noise.sv",
      "rtl/ktp_regs.sv",
      "rtl/ktp_reset_sync.sv",
      "rtl/ktp_top.sv",
      "tb/ktp_tb.sv",
      "tb/ktp_tb_handshake.sv"
    ],
    "inc": [],
    "instance": "dut.u_engine0",
    "plusargs": [
      "+test=workload",
      "+test=divider_single",
      "+test=coasting",
      "+test=one_engine",
      "+test=init_drop",
      "+test=lost_trailer_duplicate",
      "+test=gate_zero_class",
      "+test=random_ready +case=workload +seed=1",
      "+test=apb +case=workload",
      "+test=reset_core +case=workload +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_apb +case=workload +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_both +case=workload +verilator+rand+reset+2 +verilator+seed+7"
    ],
    "data": [
      "tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ktp_fp.c",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ktp_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
