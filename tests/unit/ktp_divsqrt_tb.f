rtl/ktp_chan_recv.sv
rtl/ktp_chan_send.sv
rtl/ktp_round_robin.sv
rtl/ktp_divsqrt_unpack.sv
rtl/ktp_divsqrt_digit.sv
rtl/ktp_divsqrt_round.sv
rtl/ktp_divsqrt.sv
tests/unit/ktp_divsqrt_tb.sv
