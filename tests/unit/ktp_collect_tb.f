rtl/ktp_chan_recv.sv
rtl/ktp_chan_send.sv
rtl/ktp_round_robin.sv
rtl/ktp_collect.sv
tests/unit/ktp_collect_tb.sv
