-DFUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
rtl/ktp_chan_recv.sv
rtl/ktp_chan_send.sv
rtl/ktp_sync.sv
rtl/ktp_reset_seq.sv
rtl/ktp_reset_sync.sv
rtl/ktp_round_robin.sv
rtl/ktp_sram_1p256x32.sv
rtl/ktp_noise.sv
rtl/ktp_regs.sv
rtl/ktp_apb.sv
rtl/ktp_apb_bridge.sv
tests/unit/ktp_apb_tb.sv
