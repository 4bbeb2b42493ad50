rtl/ktp_sync.sv
rtl/ktp_apb_bridge.sv
tests/unit/ktp_bridge_tb.sv
