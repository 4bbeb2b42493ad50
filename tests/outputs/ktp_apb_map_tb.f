-DFUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/ktp_sync.sv
rtl/ktp_apb.sv
rtl/ktp_apb_bridge.sv
rtl/ktp_chan_recv.sv
rtl/ktp_round_robin.sv
rtl/ktp_collect.sv
rtl/ktp_chan_send.sv
rtl/ktp_sram_1p512x64.sv
rtl/ktp_dist.sv
rtl/ktp_divsqrt_digit.sv
rtl/ktp_divsqrt_round.sv
rtl/ktp_divsqrt_unpack.sv
rtl/ktp_divsqrt.sv
rtl/ktp_engine_constants.sv
rtl/ktp_engine_operands.sv
rtl/ktp_engine_outbox.sv
rtl/ktp_clock_gate.sv
rtl/ktp_engine_registers.sv
rtl/ktp_engine_scheduler.sv
rtl/ktp_engine_threads.sv
rtl/ktp_fma_compress.sv
rtl/ktp_fma.sv
rtl/ktp_reset_seq.sv
rtl/ktp_sram_2p512x32.sv
rtl/ktp_ucode_rom.sv
rtl/ktp_engine.sv
rtl/ktp_sram_1p256x32.sv
rtl/ktp_noise.sv
rtl/ktp_regs.sv
rtl/ktp_reset_sync.sv
rtl/ktp_top.sv
tests/outputs/ktp_apb_map_tb.sv
