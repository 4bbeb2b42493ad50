CC = cc
CFLAGS = -O2 -ffp-contract=off -std=c99 -Wall -Wextra
BUILD = ../build/model

.PHONY: all rom test clean

all: $(BUILD)/ktp_model

rom: ucode_rom.h

ucode_rom.h ../rtl/ktp_ucode_rom.sv: ucode.py
	cd .. && python3 model/ucode.py

$(BUILD)/ktp_model: ktp_model.c ktp_fp.c ktp_fp.h ucode_rom.h
	mkdir -p $(BUILD)
	$(CC) $(CFLAGS) -o $@ ktp_model.c ktp_fp.c -lm

test: $(BUILD)/ktp_model
	python3 test_ucode.py
	cd .. && python3 tests/cases/gen_cases.py --check

clean:
	rm -f $(BUILD)/ktp_model
