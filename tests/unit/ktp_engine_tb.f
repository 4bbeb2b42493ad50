-DFUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/ktp_chan_recv.sv
rtl/ktp_chan_send.sv
rtl/ktp_clock_gate.sv
rtl/ktp_reset_seq.sv
rtl/ktp_fma_compress.sv
rtl/ktp_fma.sv
rtl/ktp_ucode_rom.sv
rtl/ktp_sram_2p512x32.sv
rtl/ktp_engine_scheduler.sv
rtl/ktp_engine_threads.sv
rtl/ktp_engine_registers.sv
rtl/ktp_engine_constants.sv
rtl/ktp_engine_operands.sv
rtl/ktp_engine_outbox.sv
rtl/ktp_engine.sv
tests/unit/ktp_engine_tb.sv
