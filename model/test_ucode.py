#!/usr/bin/env python3
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ucode  # noqa: E402


def track_program(writer):
    program = ucode.Program()
    program.origin(ucode.STARTUP_ENTRY)
    ucode.write_startup(program)
    program.origin(ucode.TRACK_ENTRY)
    program.label("track")
    writer(program)
    return program


class GoodProgram(unittest.TestCase):
    def test_engine_program_passes(self):
        ucode.check(ucode.build())

    def test_slot_budget(self):
        counts = {name: slots for name, slots, _ in ucode.slot_counts(ucode.build())}
        self.assertLessEqual(counts["updated"], 190)


class BadPrograms(unittest.TestCase):
    def test_two_words_of_one_bank(self):
        program = ucode.Program()
        with self.assertRaisesRegex(ucode.RuleError, "bank rule"):
            program.fma("W0", "P00", "P02")

    def test_load_into_a_bank(self):
        def writer(program):
            op = program.pread("W0", ucode.NOISE_Q)
            op.fields["dst"] = ucode.DST["B0"]
            program.end()

        with self.assertRaisesRegex(ucode.RuleError, "port B written by PREAD"):
            ucode.check_words(track_program(writer))

    def test_register_read_before_write(self):
        def writer(program):
            program.branch("skip", "ACTIVE")
            program.pread("W2", ucode.NOISE_RX)
            program.label("skip")
            program.fma("px", "W2", "ONE")
            program.end()

        program = track_program(writer)
        for op in program.ops:
            if op is not None and op.label_target:
                op.fields["target"] = program.labels[op.label_target]
        with self.assertRaisesRegex(ucode.RuleError, "W2 read before it is written"):
            ucode.check_definitions(program, ucode.TRACK_ENTRY)

    def test_scratch_read_before_write(self):
        def writer(program):
            program.fma("W0", "yx", "ONE")
            program.end()

        with self.assertRaisesRegex(ucode.RuleError, "yx read before it is written"):
            ucode.check_definitions(track_program(writer), ucode.TRACK_ENTRY)

    def test_split_report(self):
        def writer(program):
            program.report(0, "px", "vx")
            program.fma("W0", "ZERO", "ZERO")
            program.report(1, "ax", "py")
            program.report(2, "vy", "ay")
            program.report(3, "P00", "META")
            program.end()

        with self.assertRaisesRegex(ucode.RuleError, "report beat"):
            ucode.check_words(track_program(writer))

    def test_read_after_overwrite(self):
        def writer(program):
            program.section = "update"
            program.fma("P11", "W0", "P01")
            program.fma("W1", "P11", "ONE")
            program.end()

        program = ucode.Program()
        program.origin(ucode.TRACK_ENTRY)
        program.fma("W0", "ZERO", "ZERO")
        writer(program)
        with self.assertRaisesRegex(ucode.RuleError, "P11 read after the update has overwritten it"):
            ucode.check_in_place(program)

    def test_wrong_arithmetic(self):
        program = ucode.build()
        for op in program.ops:
            if op is not None and op.text.startswith("P55 ="):
                op.fields["neg_p"] ^= 1
                break
        with self.assertRaisesRegex(ucode.RuleError, "differs from the textbook filter"):
            ucode.check_filter(program, trials=2)


if __name__ == "__main__":
    unittest.main()
