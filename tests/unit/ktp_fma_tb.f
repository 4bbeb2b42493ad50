rtl/ktp_fma_compress.sv
rtl/ktp_fma.sv
tests/unit/ktp_fma_tb.sv
