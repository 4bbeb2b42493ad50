#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

# OPERATION WORD

ROM_DEPTH = 256
ROM_WIDTH = 64
STARTUP_ENTRY = 0
TRACK_ENTRY = 16

FIELDS = {  # name: (low bit, width)
    "op": (60, 4),
    "src_a": (56, 4),
    "src_b": (52, 4),
    "src_c": (48, 4),
    "fc": (44, 4),
    "rd0": (39, 5),
    "rd1": (34, 5),
    "neg_p": (33, 1),
    "neg_c": (32, 1),
    "dst": (29, 3),
    "dst_addr": (24, 5),
    "cond": (19, 5),
    "target": (11, 8),
    "aux": (7, 4),
    "outcome": (3, 4),
    "meta": (1, 2),
}

OPS = ["FMA", "MFETCH", "PREAD", "DIV", "SQRT", "BRANCH", "REPORT", "INNOV", "END"]
OP = {name: code for code, name in enumerate(OPS)}

SOURCES = ["ZERO", "ONE", "B0", "B1", "W0", "W1", "W2", "W3", "FC", "META"]
SRC = {name: code for code, name in enumerate(SOURCES)}

DESTINATIONS = ["NONE", "W", "B0", "B1", "FC"]
DST = {name: code for code, name in enumerate(DESTINATIONS)}

PREDICATES = ["TRUE", "WAIT", "NONE", "PLAIN", "INIT", "DROP", "ACTIVE", "POS", "LE"]
PRED = {name: code for code, name in enumerate(PREDICATES)}
INVERT = 0x10

META_ACTIVATE = 1
META_DEACTIVATE = 2

OUTCOME_COASTED = 0
OUTCOME_UPDATED = 1
OUTCOME_REJECTED = 2
OUTCOME_INITIALIZED = 3
OUTCOME_DROPPED = 4

# FRAME CONSTANTS

FC_DT = 0
FC_HALF_DT2 = 1
FC_Q00 = 2
FC_Q01 = 3
FC_Q02 = 4
FC_Q11 = 5
FC_HALF = 8
FC_THIRD = 9
FC_SIXTH = 10
FC_EIGHTH = 11
FC_TWENTIETH = 12
FC_FIXED = {
    FC_HALF: 0x3F000000,
    FC_THIRD: 0x3EAAAAAB,
    FC_SIXTH: 0x3E2AAAAB,
    FC_EIGHTH: 0x3E000000,
    FC_TWENTIETH: 0x3D4CCCCD,
}
FC_WRITABLE = range(1, 6)

# NOISE TABLE WORDS

NOISE_Q = 0
NOISE_RX = 1
NOISE_RY = 2
NOISE_GATE = 3
NOISE_PVEL = 4
NOISE_PACC = 5

# MEMORY MAP

TRACK_STRIDE = 14
SCRATCH_BASE = 448
SCRATCH_STRIDE = 5
SCRATCH_REGION = 0x10

STATE = ["px", "vx", "ax", "py", "vy", "ay"]


def cov(i, j):
    return "P%d%d" % (min(i, j), max(i, j))


COVARIANCE = [cov(i, j) for i in range(6) for j in range(i, 6)]

# Placement found so that every pair of stored operands below lands in different banks.
TRACK_WORDS = {
    0: ["vx", "py", "ay", "P01", "P03", "P11", "P14", "P22", "P23", "P25", "P34", "P35", "P44", "P55"],
    1: ["px", "ax", "vy", "P00", "P02", "P04", "P05", "P12", "P13", "P15", "P24", "P33", "P45"],
}

# Sinv is kept in both banks, so a covariance word of either bank can meet it.
SCRATCH_WORDS = {
    0: ["s00_0", "s01_0", "s11_0", "yx", "yy"],
    1: ["s00_1", "s01_1", "s11_1", "det", "temp"],
}

PLACE = {}
for bank, names in TRACK_WORDS.items():
    for offset, name in enumerate(names):
        PLACE[name] = (bank, offset)
for bank, names in SCRATCH_WORDS.items():
    for offset, name in enumerate(names):
        PLACE[name] = (bank, SCRATCH_REGION | offset)


class RuleError(Exception):
    pass


# ASSEMBLER

class Op:
    def __init__(self, kind, **fields):
        self.kind = kind
        self.fields = {name: 0 for name in FIELDS}
        self.fields["op"] = OP[kind]
        self.fields.update(fields)
        self.label_target = None
        self.reads = []       # working registers and scratch words read
        self.writes = []      # working registers and scratch words written
        self.words_read = []  # stored words read, by name
        self.word_written = None
        self.text = ""

    def encode(self):
        word = 0
        for name, (low, width) in FIELDS.items():
            value = self.fields[name]
            if value < 0 or value >= (1 << width):
                raise RuleError("field %s value %d out of range in %s" % (name, value, self.text))
            word |= value << low
        return word


class Program:
    def __init__(self):
        self.ops = []
        self.labels = {}
        self.section = None
        self.sections = {}

    def here(self):
        return len(self.ops)

    def label(self, name):
        if name in self.labels:
            raise RuleError("label %s defined twice" % name)
        self.labels[name] = self.here()

    def origin(self, address):
        while self.here() < address:
            self.ops.append(None)

    def add(self, op):
        self.sections.setdefault(self.section, []).append(self.here())
        self.ops.append(op)
        return op

    # operand resolution

    def operand(self, op, slot, value):
        if isinstance(value, tuple) and value[0] == "FC":
            if op.fields["fc"] not in (0, value[1]) and op.fc_used:
                raise RuleError("two frame constants in %s" % op.text)
            op.fields["fc"] = value[1]
            op.fc_used = True
            return SRC["FC"]
        if value in ("ZERO", "ONE", "META"):
            return SRC[value]
        if value in ("W0", "W1", "W2", "W3"):
            op.reads.append(value)
            return SRC[value]
        if value not in PLACE:
            raise RuleError("unknown operand %r" % (value,))
        bank, address = PLACE[value]
        field = "rd%d" % bank
        previous = op.bank_words.get(bank)
        if previous is not None and previous != value:
            raise RuleError("bank rule: %s and %s both in bank %d in %s" % (previous, value, bank, op.text))
        op.bank_words[bank] = value
        op.fields[field] = address
        if value not in op.words_read:
            op.words_read.append(value)
        if address & SCRATCH_REGION:
            op.reads.append(value)
        return SRC["B%d" % bank]

    def destination(self, op, value):
        if value is None:
            return
        if isinstance(value, tuple) and value[0] == "FC":
            op.fields["dst"] = DST["FC"]
            op.fields["dst_addr"] = value[1]
            return
        if value in ("W0", "W1", "W2", "W3"):
            op.fields["dst"] = DST["W"]
            op.fields["dst_addr"] = int(value[1])
            op.writes.append(value)
            return
        bank, address = PLACE[value]
        op.fields["dst"] = DST["B%d" % bank]
        op.fields["dst_addr"] = address
        op.word_written = value
        if address & SCRATCH_REGION:
            op.writes.append(value)

    def new(self, kind, text, **fields):
        op = Op(kind, **fields)
        op.text = text
        op.bank_words = {}
        op.fc_used = False
        return op

    # operations

    def fma(self, dst, a, b, c="ZERO", negate_product=False, negate_addend=False):
        text = "%s = %s%s*%s %s %s" % (name_of(dst), "-" if negate_product else "", name_of(a), name_of(b),
                                       "-" if negate_addend else "+", name_of(c))
        op = self.new("FMA", text, neg_p=int(negate_product), neg_c=int(negate_addend))
        op.fields["src_a"] = self.operand(op, "a", a)
        op.fields["src_b"] = self.operand(op, "b", b)
        op.fields["src_c"] = self.operand(op, "c", c)
        self.destination(op, dst)
        return self.add(op)

    def mfetch(self):
        op = self.new("MFETCH", "fetch measurement")
        op.writes += ["W0", "W1"]
        return self.add(op)

    def pread(self, dst, word):
        op = self.new("PREAD", "%s = noise word %d" % (dst, word), aux=word)
        self.destination(op, dst)
        return self.add(op)

    def div(self, dst, a, b):
        op = self.new("DIV", "%s = %s / %s" % (dst, name_of(a), name_of(b)))
        op.fields["src_a"] = self.operand(op, "a", a)
        op.fields["src_b"] = self.operand(op, "b", b)
        self.destination(op, dst)
        return self.add(op)

    def sqrt(self, dst, a):
        op = self.new("SQRT", "%s = sqrt %s" % (dst, name_of(a)))
        op.fields["src_a"] = self.operand(op, "a", a)
        self.destination(op, dst)
        return self.add(op)

    def branch(self, target, predicate, invert=False, a=None, b=None, outcome=None, meta=0):
        text = "branch %s%s -> %s" % ("!" if invert else "", predicate, target)
        op = self.new("BRANCH", text, cond=PRED[predicate] | (INVERT if invert else 0), meta=meta)
        if a is not None:
            op.fields["src_a"] = self.operand(op, "a", a)
        if b is not None:
            op.fields["src_b"] = self.operand(op, "b", b)
        if outcome is not None:
            op.fields["outcome"] = 8 | outcome
        op.label_target = target
        return self.add(op)

    def report(self, beat, low, high):
        op = self.new("REPORT", "report beat %d: %s, %s" % (beat, name_of(low), name_of(high)), aux=beat)
        op.fields["src_a"] = self.operand(op, "a", low)
        op.fields["src_b"] = self.operand(op, "b", high)
        return self.add(op)

    def innov(self, d, taken, outcome):
        op = self.new("INNOV", "innovation %s taken %d" % (name_of(d), taken), aux=taken,
                      outcome=8 | outcome)
        op.fields["src_a"] = self.operand(op, "a", d)
        return self.add(op)

    def end(self, meta=0):
        return self.add(self.new("END", "end", meta=meta))

    # helpers

    def accumulate(self, dst, base, terms, temp):
        """dst = base + sum of coefficient * operand, pairing base with a term of the other bank."""
        terms = list(terms)
        base_bank = bank_of(base)
        if base_bank is not None:
            for index, (coefficient, value) in enumerate(terms):
                if bank_of(value) != base_bank and bank_of(coefficient) != base_bank:
                    terms.insert(0, terms.pop(index))
                    break
        partial = base
        for index, (coefficient, value) in enumerate(terms):
            target = dst if index == len(terms) - 1 else temp
            self.fma(target, coefficient, value, partial)
            partial = temp
        return dst


def name_of(value):
    if isinstance(value, tuple):
        return "FC%d" % value[1]
    return str(value)


def bank_of(value):
    if isinstance(value, str) and value in PLACE:
        return PLACE[value][0]
    return None


# PROGRAMS

DT = ("FC", FC_DT)
H = ("FC", FC_HALF_DT2)


def write_startup(program):
    program.section = "start-up"
    program.fma("W0", DT, DT)
    program.fma(("FC", FC_HALF_DT2), "W0", ("FC", FC_HALF))
    program.fma("W1", "W0", DT)
    program.fma(("FC", FC_Q02), "W1", ("FC", FC_SIXTH))
    program.fma(("FC", FC_Q11), "W1", ("FC", FC_THIRD))
    program.fma("W2", "W1", DT)
    program.fma(("FC", FC_Q01), "W2", ("FC", FC_EIGHTH))
    program.fma("W3", "W2", DT)
    program.fma(("FC", FC_Q00), "W3", ("FC", FC_TWENTIETH))
    program.end()


def predict_state(program, p, v, a):
    program.accumulate(p, p, [(DT, v), (H, a)], "W1")
    program.fma(v, DT, a, v)


def predict_symmetric(program, offset):
    """F M F' + q Q for one axis, in place, with q in W0."""
    m = lambda i, j: cov(offset + i, offset + j)
    program.accumulate("W1", m(0, 2), [(DT, m(1, 2)), (H, m(2, 2))], "W1")
    program.accumulate("W2", m(0, 1), [(DT, m(1, 1)), (H, m(1, 2))], "W2")
    program.accumulate("W3", m(0, 0), [(DT, m(0, 1)), (H, m(0, 2))], "W3")
    program.fma("W3", DT, "W2", "W3")
    program.fma("W3", H, "W1", "W3")
    program.fma(m(0, 0), "W0", ("FC", FC_Q00), "W3")
    program.fma("W2", DT, "W1", "W2")
    program.fma(m(0, 1), "W0", ("FC", FC_Q01), "W2")
    program.fma(m(0, 2), "W0", ("FC", FC_Q02), "W1")
    program.fma("W1", DT, m(2, 2), m(1, 2))
    program.fma("W2", DT, "W1", m(1, 1))
    program.fma("W2", DT, m(1, 2), "W2")
    program.fma(m(1, 1), "W0", ("FC", FC_Q11), "W2")
    program.fma(m(1, 2), "W0", H, "W1")
    program.fma(m(2, 2), "W0", DT, m(2, 2))


def predict_cross(program):
    """F M F' for the x-y block M[i][j] = P[i][3+j], in place, row by row."""
    m = lambda i, j: cov(i, 3 + j)

    # row 0, where m02 holds its final value early and is read back
    program.accumulate(m(0, 2), m(0, 2), [(DT, m(1, 2)), (H, m(2, 2))], "W1")
    program.accumulate("W2", m(0, 1), [(DT, m(1, 1)), (H, m(2, 1))], "W2")
    program.accumulate("W3", m(0, 0), [(DT, m(1, 0)), (H, m(2, 0))], "W3")
    program.fma("W3", DT, "W2", "W3")
    program.fma(m(0, 0), H, m(0, 2), "W3")
    program.fma(m(0, 1), DT, m(0, 2), "W2")

    # row 1
    program.fma(m(1, 2), DT, m(2, 2), m(1, 2))
    program.fma("W1", DT, m(2, 1), m(1, 1))
    program.fma(m(1, 1), DT, m(1, 2), "W1")
    program.fma("W2", DT, m(2, 0), m(1, 0))
    program.fma("W2", DT, "W1", "W2")
    program.fma(m(1, 0), H, m(1, 2), "W2")

    # row 2
    program.accumulate(m(2, 0), m(2, 0), [(DT, m(2, 1)), (H, m(2, 2))], "W3")
    program.fma(m(2, 1), DT, m(2, 2), m(2, 1))


def sinv(name, bank):
    return "%s_%d" % (name, bank)


def sinv_for(name, word):
    """Copy of a Sinv entry in the bank opposite to a stored word."""
    return sinv(name, 1 - PLACE[word][0])


def write_update(program):
    program.section = "update"

    # innovation and its covariance
    program.fma("yx", "W0", "ONE", "px", negate_addend=True)
    program.fma("yy", "W1", "ONE", "py", negate_addend=True)
    program.pread("W2", NOISE_RX)
    program.fma("W2", "P00", "ONE", "W2")
    program.pread("W3", NOISE_RY)
    program.fma("W3", "P33", "ONE", "W3")
    program.fma("W0", "P03", "P03")
    program.fma("det", "W2", "W3", "W0", negate_addend=True)

    # inverse of S, kept in both banks
    program.div("W1", "ONE", "det")
    for bank in (0, 1):
        program.fma(sinv("s00", bank), "W1", "W3")
    for bank in (0, 1):
        program.fma(sinv("s01", bank), "W1", "P03", negate_product=True)
    for bank in (0, 1):
        program.fma(sinv("s11", bank), "W1", "W2")

    # u = Sinv y and the normalized innovation
    program.fma("W1", sinv_for("s00", "yx"), "yx")
    program.fma("W1", sinv_for("s01", "yy"), "yy", "W1")
    program.fma("W2", sinv_for("s01", "yx"), "yx")
    program.fma("W2", sinv_for("s11", "yy"), "yy", "W2")
    program.fma("W3", "yx", "W1")
    program.fma("W3", "yy", "W2", "W3")
    program.sqrt("W3", "W3")

    # gate
    program.pread("W0", NOISE_GATE)
    program.branch("reject", "POS", invert=True, a="det", outcome=OUTCOME_REJECTED)
    program.branch("reject", "LE", invert=True, a="W3", b="W0", outcome=OUTCOME_REJECTED)
    program.innov("W3", 1, OUTCOME_UPDATED)

    # state, x + P H' u, before any covariance word changes
    for i, x in enumerate(STATE):
        program.accumulate(x, x, [("W1", cov(0, i)), ("W2", cov(3, i))], "W3")

    # rows 1, 2, 4 and 5 outside the measured rows and columns
    rest = [1, 2, 4, 5]
    for i in rest:
        row0 = cov(0, i)
        row3 = cov(3, i)
        program.fma("W0", row0, sinv_for("s00", row0))
        program.fma("W0", row3, sinv_for("s01", row3), "W0")
        program.fma("W1", row0, sinv_for("s01", row0))
        program.fma("W1", row3, sinv_for("s11", row3), "W1")
        for j in rest:
            if j < i:
                continue
            terms = [("W0", cov(0, j)), ("W1", cov(3, j))]
            if PLACE[cov(0, j)][0] == PLACE[cov(i, j)][0]:
                terms.reverse()
            program.fma("W2", terms[0][0], terms[0][1], cov(i, j), negate_product=True)
            program.fma(cov(i, j), terms[1][0], terms[1][1], "W2", negate_product=True)

    # multipliers of rows 0 and 3: W0 = 1 - K00, W1 = -K01, W2 = -K30, W3 = 1 - K31
    program.fma("W0", "P00", sinv_for("s00", "P00"), "ONE", negate_product=True)
    program.fma("W0", "P03", sinv_for("s01", "P03"), "W0", negate_product=True)
    program.fma("W1", "P00", sinv_for("s01", "P00"), negate_product=True)
    program.fma("W1", "P03", sinv_for("s11", "P03"), "W1", negate_product=True)
    program.fma("W2", "P03", sinv_for("s00", "P03"), negate_product=True)
    program.fma("W2", "P33", sinv_for("s01", "P33"), "W2", negate_product=True)
    program.fma("W3", "P03", sinv_for("s01", "P03"), "ONE", negate_product=True)
    program.fma("W3", "P33", sinv_for("s11", "P33"), "W3", negate_product=True)

    # rows 0 and 3, both new words of a column from the old pair
    temps = {0: ("yx", "yy"), 1: ("det", "temp")}
    program.fma(temps[1 - PLACE["P03"][0]][0], "W0", "P00")
    program.fma("P00", "W1", "P03", temps[1 - PLACE["P03"][0]][0])
    for j in [1, 2, 4, 5, 3]:
        row0 = cov(0, j)
        row3 = cov(3, j)
        first, second = temps[1 - PLACE[row3][0]]
        program.fma(first, "W0", row0)
        program.fma(second, "W2", row0)
        program.fma(row0, "W1", row3, first)
        program.fma(row3, "W3", row3, second)


def write_init(program):
    program.section = "init"
    program.label("init")
    first = program.fma("px", "W0", "ONE")
    first.fields["meta"] = META_ACTIVATE
    first.fields["outcome"] = 8 | OUTCOME_INITIALIZED
    program.fma("py", "W1", "ONE")
    program.pread("W2", NOISE_RX)
    program.pread("W3", NOISE_RY)
    program.fma("P00", "W2", "ONE")
    program.fma("P33", "W3", "ONE")
    program.pread("W2", NOISE_PVEL)
    program.pread("W3", NOISE_PACC)
    for axis in (0, 3):
        program.fma(cov(axis + 1, axis + 1), "W2", "ONE")
        program.fma(cov(axis + 2, axis + 2), "W3", "ONE")
    for name in ["vx", "ax", "vy", "ay"]:
        program.fma(name, "ZERO", "ZERO")
    for i in range(6):
        for j in range(i + 1, 6):
            program.fma(cov(i, j), "ZERO", "ZERO")
    program.branch("report", "TRUE")


def write_track(program):
    program.section = "predict"
    program.label("track")
    program.branch("idle", "ACTIVE", invert=True)
    program.pread("W0", NOISE_Q)
    predict_state(program, "px", "vx", "ax")
    predict_state(program, "py", "vy", "ay")
    predict_symmetric(program, 0)
    predict_symmetric(program, 3)
    predict_cross(program)

    program.section = "fetch"
    program.label("fetch")
    program.mfetch()
    program.branch("other", "PLAIN", invert=True)

    write_update(program)

    program.section = "report"
    program.label("report")
    program.report(0, "px", "vx")
    program.report(1, "ax", "py")
    program.report(2, "vy", "ay")
    program.report(3, "P00", "META")
    program.end()

    program.section = "fetch"
    program.label("other")
    program.branch("fetch", "WAIT")
    program.branch("report", "NONE", outcome=OUTCOME_COASTED)
    program.branch("report", "DROP", outcome=OUTCOME_DROPPED, meta=META_DEACTIVATE)
    write_init(program)

    program.section = "fetch"
    program.label("idle")
    program.mfetch()
    program.branch("idle", "WAIT")
    program.branch("init", "INIT")
    program.end()

    program.section = "update"
    program.label("reject")
    program.innov("W3", 0, OUTCOME_REJECTED)
    program.branch("report", "TRUE")


def build():
    program = Program()
    program.origin(STARTUP_ENTRY)
    write_startup(program)
    if program.here() > TRACK_ENTRY:
        raise RuleError("start-up program overruns the track entry")
    program.origin(TRACK_ENTRY)
    write_track(program)
    if program.here() > ROM_DEPTH:
        raise RuleError("program of %d words exceeds the ROM" % program.here())
    for op in program.ops:
        if op is not None and op.label_target is not None:
            if op.label_target not in program.labels:
                raise RuleError("unknown label %s" % op.label_target)
            op.fields["target"] = program.labels[op.label_target]
    return program


# CHECKS

def successors(program, address):
    op = program.ops[address]
    if op.kind == "END":
        return []
    if op.kind == "BRANCH":
        if op.fields["cond"] == PRED["TRUE"]:
            return [op.fields["target"]]
        return [address + 1, op.fields["target"]]
    return [address + 1]


def check_words(program):
    used_in = {
        "FMA": {"src_a", "src_b", "src_c", "fc", "rd0", "rd1", "neg_p", "neg_c", "dst", "dst_addr", "outcome", "meta"},
        "MFETCH": {"outcome", "meta"},
        "PREAD": {"dst", "dst_addr", "aux", "outcome", "meta"},
        "DIV": {"src_a", "src_b", "fc", "rd0", "rd1", "dst", "dst_addr", "outcome", "meta"},
        "SQRT": {"src_a", "fc", "rd0", "rd1", "dst", "dst_addr", "outcome", "meta"},
        "BRANCH": {"src_a", "src_b", "fc", "rd0", "rd1", "cond", "target", "outcome", "meta"},
        "REPORT": {"src_a", "src_b", "fc", "rd0", "rd1", "aux", "outcome", "meta"},
        "INNOV": {"src_a", "fc", "rd0", "rd1", "aux", "outcome", "meta"},
        "END": {"outcome", "meta"},
    }
    for address, op in enumerate(program.ops):
        if op is None:
            continue
        where = "word %d (%s)" % (address, op.text)
        for name, value in op.fields.items():
            if name != "op" and value and name not in used_in[op.kind]:
                raise RuleError("unused field %s set in %s" % (name, where))

        # one address per bank
        sources = [op.fields[name] for name in ("src_a", "src_b", "src_c")]
        for bank in (0, 1):
            address_field = op.fields["rd%d" % bank]
            if SRC["B%d" % bank] not in sources and address_field:
                raise RuleError("bank %d address without a read in %s" % (bank, where))
        for name in ("rd0", "rd1", "dst_addr"):
            value = op.fields[name]
            limit = SCRATCH_STRIDE if value & SCRATCH_REGION else TRACK_STRIDE
            if name == "dst_addr" and op.fields["dst"] not in (DST["B0"], DST["B1"]):
                continue
            if (value & 0xF) >= limit:
                raise RuleError("%s offset out of its region in %s" % (name, where))
        if len(set(op.bank_words.values())) != len(op.bank_words):
            raise RuleError("bank rule in %s" % where)

        # writers
        destination = op.fields["dst"]
        if destination in (DST["B0"], DST["B1"]) and op.kind != "FMA":
            raise RuleError("port B written by %s in %s" % (op.kind, where))
        if op.kind in ("PREAD", "DIV", "SQRT") and destination != DST["W"]:
            raise RuleError("load result outside the working registers in %s" % where)
        if destination == DST["FC"]:
            if program.ops.index(op) >= TRACK_ENTRY or op.fields["dst_addr"] not in FC_WRITABLE:
                raise RuleError("frame constant write outside the start-up program in %s" % where)
        if op.kind == "FMA" and destination == DST["W"] and op.fields["dst_addr"] > 3:
            raise RuleError("bad working register in %s" % where)

        # metadata source and report beats
        if SRC["META"] in sources:
            if not (op.kind == "REPORT" and op.fields["aux"] == 3 and op.fields["src_b"] == SRC["META"]
                    and op.fields["src_a"] != SRC["META"]):
                raise RuleError("META outside report beat 3 in %s" % where)
        if op.kind == "REPORT":
            beat = op.fields["aux"]
            if beat > 0:
                previous = program.ops[address - 1]
                if previous is None or previous.kind != "REPORT" or previous.fields["aux"] != beat - 1:
                    raise RuleError("report beat %d does not follow beat %d in %s" % (beat, beat - 1, where))
            if beat < 3:
                following = program.ops[address + 1]
                if following is None or following.kind != "REPORT":
                    raise RuleError("report beat %d is not followed by its next beat in %s" % (beat, where))
        if op.kind == "BRANCH" and op.fields["target"] >= ROM_DEPTH:
            raise RuleError("branch target outside the ROM in %s" % where)


def check_definitions(program, entry):
    """Every working register and scratch word is written on every path before it is read."""
    defined = {entry: frozenset()}
    work = [entry]
    while work:
        address = work.pop()
        op = program.ops[address]
        if op is None:
            raise RuleError("execution reaches the empty word %d" % address)
        known = defined[address]
        for name in op.reads:
            if name not in known:
                raise RuleError("%s read before it is written at word %d (%s)" % (name, address, op.text))
        after = known | frozenset(op.writes)
        for following in successors(program, address):
            if following in defined:
                merged = defined[following] & after
                if merged != defined[following]:
                    defined[following] = merged
                    work.append(following)
            else:
                defined[following] = after
                work.append(following)


# The cross block of the predict writes the final P05 and P15 early and reads them back as its
# intermediate results, so these reads are meant.
INTENDED_REREADS = {("predict", "P05"), ("predict", "P15")}


def check_in_place(program):
    """Within the predict and within the update, no track word is read after it has been written."""
    for section in ("predict", "update"):
        written = set()
        for address in program.sections.get(section, []):
            op = program.ops[address]
            for name in op.words_read:
                if name in written and (section, name) not in INTENDED_REREADS and name in TRACK_WORDS_ALL:
                    raise RuleError("%s read after the %s has overwritten it, at word %d (%s)"
                                    % (name, section, address, op.text))
            if op.word_written in TRACK_WORDS_ALL:
                written.add(op.word_written)


TRACK_WORDS_ALL = set(STATE + COVARIANCE)


def check(program):
    check_words(program)
    check_definitions(program, STARTUP_ENTRY)
    check_definitions(program, TRACK_ENTRY)
    check_in_place(program)
    check_filter(program)


# ARITHMETIC CHECK

def interpret(program, entry, track, fetch, noise, frame, scratch_fill=None):
    """Run one track in double precision. Returns the issue slots and what was sent."""
    registers = {"W0": None, "W1": None, "W2": None, "W3": None}
    scratch = {}
    if scratch_fill is not None:
        scratch.update(scratch_fill)
    sent = {"reports": [], "innovations": []}
    status = None
    slots = 0
    loads = 0
    outcome = 0
    address = entry
    while True:
        op = program.ops[address]
        slots += 1
        if slots > 1000:
            raise RuleError("program does not end")
        fields = op.fields

        def value(code, _fields=fields, _op=op):
            if code == SRC["ZERO"]:
                return 0.0
            if code == SRC["ONE"]:
                return 1.0
            if code in (SRC["B0"], SRC["B1"]):
                bank = code - SRC["B0"]
                name = _op.bank_words[bank]
                return scratch[name] if name in scratch else track[name]
            if code == SRC["FC"]:
                return frame[_fields["fc"]]
            return registers["W%d" % (code - SRC["W0"])]

        def store(result, _fields=fields, _op=op):
            kind = _fields["dst"]
            if kind == DST["W"]:
                registers["W%d" % _fields["dst_addr"]] = result
            elif kind == DST["FC"]:
                frame[_fields["dst_addr"]] = result
            elif kind in (DST["B0"], DST["B1"]):
                name = _op.word_written
                if name in track:
                    track[name] = result
                else:
                    scratch[name] = result

        next_address = address + 1
        if fields["outcome"] and op.kind != "BRANCH":
            outcome = fields["outcome"] & 7
        if fields["meta"] and op.kind != "BRANCH":
            track["active"] = fields["meta"] == META_ACTIVATE
        if op.kind == "FMA":
            product = value(fields["src_a"]) * value(fields["src_b"])
            addend = value(fields["src_c"])
            store((-product if fields["neg_p"] else product) + (-addend if fields["neg_c"] else addend))
        elif op.kind == "MFETCH":
            loads += 1
            status = fetch.pop(0)
            if status[0] == "present":
                registers["W0"], registers["W1"] = status[1], status[2]
        elif op.kind == "PREAD":
            loads += 1
            store(noise[fields["aux"]])
        elif op.kind == "DIV":
            loads += 1
            denominator = value(fields["src_b"])
            store(value(fields["src_a"]) / denominator if denominator != 0 else float("inf"))
        elif op.kind == "SQRT":
            loads += 1
            store(value(fields["src_a"]) ** 0.5)
        elif op.kind == "BRANCH":
            predicate = fields["cond"] & 0xF
            kind = status[0] if status else None
            flags = status[3] if status and len(status) > 3 else ""
            if predicate == PRED["TRUE"]:
                taken = True
            elif predicate == PRED["WAIT"]:
                taken = kind == "wait"
            elif predicate == PRED["NONE"]:
                taken = kind == "none"
            elif predicate == PRED["PLAIN"]:
                taken = kind == "present" and flags == ""
            elif predicate == PRED["INIT"]:
                taken = kind == "present" and flags == "init"
            elif predicate == PRED["DROP"]:
                taken = kind == "present" and flags == "drop"
            elif predicate == PRED["ACTIVE"]:
                taken = track["active"]
            elif predicate == PRED["POS"]:
                taken = value(fields["src_a"]) > 0
            else:
                taken = value(fields["src_a"]) <= value(fields["src_b"])
            if fields["cond"] & INVERT:
                taken = not taken
            if taken:
                next_address = fields["target"]
                if fields["outcome"]:
                    outcome = fields["outcome"] & 7
                if fields["meta"]:
                    track["active"] = fields["meta"] == META_ACTIVATE
        elif op.kind == "REPORT":
            sent["reports"].append((fields["aux"], value(fields["src_a"]),
                                    outcome if fields["src_b"] == SRC["META"] else value(fields["src_b"])))
        elif op.kind == "INNOV":
            sent["innovations"].append((value(fields["src_a"]), fields["aux"]))
        elif op.kind == "END":
            return slots, loads, sent
        address = next_address


def reference_filter(track, measurement, noise, dt):
    """Textbook predict and update in double precision, without numpy."""
    x = [track[name] for name in STATE]
    p = [[track[cov(i, j)] for j in range(6)] for i in range(6)]
    f = [[0.0] * 6 for _ in range(6)]
    for axis in (0, 3):
        f[axis][axis] = f[axis + 1][axis + 1] = f[axis + 2][axis + 2] = 1.0
        f[axis][axis + 1] = f[axis + 1][axis + 2] = dt
        f[axis][axis + 2] = dt * dt / 2
    q = noise[NOISE_Q]
    block = [[dt ** 5 / 20, dt ** 4 / 8, dt ** 3 / 6], [dt ** 4 / 8, dt ** 3 / 3, dt ** 2 / 2],
             [dt ** 3 / 6, dt ** 2 / 2, dt]]
    x = [sum(f[i][k] * x[k] for k in range(6)) for i in range(6)]
    fp = [[sum(f[i][k] * p[k][j] for k in range(6)) for j in range(6)] for i in range(6)]
    p = [[sum(fp[i][k] * f[j][k] for k in range(6)) for j in range(6)] for i in range(6)]
    for axis in (0, 3):
        for i in range(3):
            for j in range(3):
                p[axis + i][axis + j] += q * block[i][j]
    if measurement is None:
        return x, p, None
    yx = measurement[0] - x[0]
    yy = measurement[1] - x[3]
    s = [[p[0][0] + noise[NOISE_RX], p[0][3]], [p[3][0], p[3][3] + noise[NOISE_RY]]]
    det = s[0][0] * s[1][1] - s[0][1] * s[1][0]
    si = [[s[1][1] / det, -s[0][1] / det], [-s[1][0] / det, s[0][0] / det]]
    d = (yx * (si[0][0] * yx + si[0][1] * yy) + yy * (si[1][0] * yx + si[1][1] * yy)) ** 0.5
    k = [[p[i][0] * si[0][0] + p[i][3] * si[1][0], p[i][0] * si[0][1] + p[i][3] * si[1][1]] for i in range(6)]
    x = [x[i] + k[i][0] * yx + k[i][1] * yy for i in range(6)]
    p = [[p[i][j] - k[i][0] * p[0][j] - k[i][1] * p[3][j] for j in range(6)] for i in range(6)]
    return x, p, d


def check_filter(program, trials=20):
    """Run the program in double precision on random tracks and hold it to the textbook filter."""
    generator = random.Random(1)
    for trial in range(trials):
        dt = generator.uniform(0.02, 0.2)
        frame = {index: 0.0 for index in range(16)}
        frame[FC_DT] = dt
        frame.update({FC_HALF: 0.5, FC_THIRD: 1 / 3, FC_SIXTH: 1 / 6, FC_EIGHTH: 1 / 8, FC_TWENTIETH: 1 / 20})
        interpret(program, STARTUP_ENTRY, {}, [], {}, frame)
        track = {name: generator.uniform(-50, 50) for name in STATE}
        factor = [[generator.uniform(-1, 1) for _ in range(6)] for _ in range(6)]
        for i in range(6):
            for j in range(i, 6):
                value = sum(factor[i][k] * factor[j][k] for k in range(6))
                track[cov(i, j)] = value + (3.0 if i == j else 0.0)
        track["active"] = True
        noise = [generator.uniform(0.01, 0.5), generator.uniform(0.1, 2), generator.uniform(0.1, 2), 1e9,
                 4.0, 1.0, 0.0] + [0.0] * 9
        measurement = (track["px"] + generator.uniform(-3, 3), track["py"] + generator.uniform(-3, 3))
        expected_x, expected_p, expected_d = reference_filter(track, measurement, noise, dt)
        slots, loads, sent = interpret(program, TRACK_ENTRY, track, [("present",) + measurement],
                                       noise, frame)
        got_d = sent["innovations"][0][0]
        errors = [abs(got_d - expected_d) / max(1.0, abs(expected_d))]
        for i in range(6):
            errors.append(abs(track[STATE[i]] - expected_x[i]) / max(1.0, abs(expected_x[i])))
            for j in range(i, 6):
                errors.append(abs(track[cov(i, j)] - expected_p[i][j]) / max(1.0, abs(expected_p[i][j])))
        if max(errors) > 1e-9:
            raise RuleError("program differs from the textbook filter by %.3g in trial %d" % (max(errors), trial))


# SLOT COUNTS

PATHS = [
    ("updated", True, [("present", 3.0, 4.0)], 1e9),
    ("rejected by the gate", True, [("present", 300.0, 400.0)], 0.5),
    ("coasted", True, [("none",)], 1e9),
    ("dropped", True, [("present", 0.0, 0.0, "drop")], 1e9),
    ("initialized, was inactive", False, [("present", 0.0, 0.0, "init")], 1e9),
    ("inactive, no measurement", False, [("none",)], 1e9),
    ("each \"not yet\" retry", None, None, None),
]


def slot_counts(program):
    rows = []
    frame = {index: 0.0 for index in range(16)}
    frame.update({FC_DT: 0.1, FC_HALF: 0.5, FC_THIRD: 1 / 3, FC_SIXTH: 1 / 6, FC_EIGHTH: 1 / 8,
                  FC_TWENTIETH: 1 / 20})
    slots, loads, _ = interpret(program, STARTUP_ENTRY, {}, [], {}, frame)
    rows.append(("start-up", slots, loads))
    for name, active, fetch, gate in PATHS:
        if fetch is None:
            continue
        track = {word: (2.0 if word[0] == "P" and word[1] == word[2] else 0.0) for word in STATE + COVARIANCE}
        track["active"] = active
        noise = [0.1, 1.0, 1.0, gate, 4.0, 1.0, 0.0] + [0.0] * 9
        slots, loads, _ = interpret(program, TRACK_ENTRY, track, list(fetch), noise, dict(frame))
        rows.append((name, slots, loads))
    track = {word: (2.0 if word[0] == "P" and word[1] == word[2] else 0.0) for word in STATE + COVARIANCE}
    track["active"] = True
    noise = [0.1, 1.0, 1.0, 1e9, 4.0, 1.0, 0.0] + [0.0] * 9
    waited, waited_loads, _ = interpret(program, TRACK_ENTRY, track, [("wait",), ("none",)], noise, dict(frame))
    rows.append(("each \"not yet\" retry", waited - rows[3][1], waited_loads - rows[3][2]))
    return rows


# OUTPUT

def rom_words(program):
    words = []
    for op in program.ops:
        words.append(0 if op is None else op.encode())
    words += [0] * (ROM_DEPTH - len(words))
    return words


def write_verilog(program, path):
    words = rom_words(program)
    lines = [
        "// Micro-program ROM of the track engine, generated by model/ucode.py (do not edit).",
        "module ktp_ucode_rom (",
        "  input  logic [7:0]  addr,",
        "  output logic [63:0] data",
        ");",
        "",
        "  always_comb begin",
        "    case (addr)",
    ]
    for address, op in enumerate(program.ops):
        if op is None:
            continue
        lines.append("      8'd%d: data = 64'h%016x;  // %s" % (address, words[address], op.text))
    lines += [
        "      default: data = 64'h0000000000000000;",
        "    endcase",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def write_header(program, path):
    words = rom_words(program)
    lines = [
        "/* Generated by model/ucode.py from the engine program (do not edit). */",
        "#ifndef KTP_UCODE_ROM_H",
        "#define KTP_UCODE_ROM_H",
        "",
        "#include <stdint.h>",
        "",
        "#define KTP_ROM_DEPTH %d" % ROM_DEPTH,
        "#define KTP_STARTUP_ENTRY %d" % STARTUP_ENTRY,
        "#define KTP_TRACK_ENTRY %d" % TRACK_ENTRY,
        "#define KTP_TRACK_STRIDE %d" % TRACK_STRIDE,
        "#define KTP_SCRATCH_BASE %d" % SCRATCH_BASE,
        "#define KTP_SCRATCH_STRIDE %d" % SCRATCH_STRIDE,
        "",
    ]
    for name, (low, width) in FIELDS.items():
        lines.append("#define KTP_FIELD_%s(word) ((unsigned)(((word) >> %d) & 0x%xu))" % (name.upper(), low, (1 << width) - 1))
    lines.append("")
    for table, prefix in ((OPS, "OP"), (SOURCES, "SRC"), (DESTINATIONS, "DST"), (PREDICATES, "PRED")):
        for code, name in enumerate(table):
            lines.append("#define KTP_%s_%s %d" % (prefix, name, code))
        lines.append("")
    lines.append("#define KTP_COND_INVERT 0x%x" % INVERT)
    lines.append("#define KTP_META_ACTIVATE %d" % META_ACTIVATE)
    lines.append("#define KTP_META_DEACTIVATE %d" % META_DEACTIVATE)
    lines.append("")
    lines.append("static const uint32_t ktp_fc_fixed[16] = {")
    lines.append("    " + ", ".join("0x%08xu" % FC_FIXED.get(index, 0) for index in range(16)))
    lines.append("};")
    lines.append("")
    lines.append("/* bank and offset of each track word, state first, then P row by row */")
    lines.append("static const uint8_t ktp_word_bank[27] = {")
    lines.append("    " + ", ".join(str(PLACE[name][0]) for name in STATE + COVARIANCE))
    lines.append("};")
    lines.append("static const uint8_t ktp_word_offset[27] = {")
    lines.append("    " + ", ".join(str(PLACE[name][1]) for name in STATE + COVARIANCE))
    lines.append("};")
    lines.append("")
    lines.append("static const uint64_t ktp_ucode_rom[KTP_ROM_DEPTH] = {")
    for address, word in enumerate(words):
        lines.append("    0x%016xull,%s" % (word, "  /* %s */" % program.ops[address].text
                                          if address < len(program.ops) and program.ops[address] else ""))
    lines.append("};")
    lines.append("")
    lines.append("#endif")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Generate and check the track engine's micro-program.")
    parser.add_argument("--rom", default="rtl/ktp_ucode_rom.sv")
    parser.add_argument("--header", default="model/ucode_rom.h")
    parser.add_argument("--check-only", action="store_true")
    parser.add_argument("--listing", action="store_true")
    arguments = parser.parse_args()

    try:
        program = build()
        check(program)
    except RuleError as error:
        print("ucode: %s" % error, file=sys.stderr)
        return 1

    if arguments.listing:
        names = {address: label for label, address in program.labels.items()}
        for address, op in enumerate(program.ops):
            if op is not None:
                print("%3d %-8s %016x  %s" % (address, names.get(address, ""), op.encode(), op.text))

    used = sum(op is not None for op in program.ops)
    print("ROM: %d of %d words used" % (used, ROM_DEPTH))
    print("%-28s %6s %6s" % ("path", "slots", "loads"))
    for name, slots, loads in slot_counts(program):
        print("%-28s %6d %6d" % (name, slots, loads))

    if not arguments.check_only:
        write_verilog(program, arguments.rom)
        write_header(program, arguments.header)
    return 0


if __name__ == "__main__":
    sys.exit(main())
