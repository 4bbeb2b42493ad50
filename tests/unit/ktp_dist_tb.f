-DFUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
rtl/ktp_chan_recv.sv
rtl/ktp_chan_send.sv
rtl/ktp_round_robin.sv
rtl/ktp_sram_1p512x64.sv
rtl/ktp_dist.sv
tests/unit/ktp_dist_tb.sv
