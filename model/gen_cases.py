#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : writes the bench's test cases into tests/cases
# ============================================================================

import copy
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import murrelet_pa_model as pa  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

ID = 0x000
CTRL = 0x004
STATUS = 0x008
START_PC = 0x00C
LD_DEST = 0x010
PROG_ADDR = 0x014
RING = 0x018
SUMS = 0x01C
IRQ_EN = 0x020
IRQ_STATUS = 0x024
CORE_BOUND = {CTRL, START_PC, LD_DEST, PROG_ADDR, RING}
WRITABLE = {CTRL, START_PC, LD_DEST, PROG_ADDR, RING, IRQ_EN, IRQ_STATUS}

ID_VALUE = 0x4D504131
START = 1
RING_RESET = 2
CLEAR_ERRORS = 4
BUSY = 1
CORE_RESET = 2
ERR_COLLIDE = 0x10
ERR_PROG_DROP = 0x20
ERR_BITS = ERR_COLLIDE | ERR_PROG_DROP

# ----------------------------------------------------------------------------
# Script entries, one per line of <case>.cmd.hex
# ----------------------------------------------------------------------------

OPS = {
    "WRITE": 0x01, "READ": 0x02, "POLL": 0x03, "SEQ": 0x04,
    "PROGQ": 0x10, "STREAM": 0x11, "LD_DONE": 0x12, "LD_FLUSH": 0x13,
    "LD_MODE": 0x14, "ST_MODE": 0x15, "LD_BLOCKED": 0x16, "LD_COUNT": 0x17,
    "PROG_LATE": 0x18,
    "ST_WAIT": 0x20, "ST_QUIET": 0x21, "FIGURE": 0x22, "CAPTURE": 0x23,
    "PREFIX": 0x24,
    "IDLE": 0x30, "FIDLE": 0x31, "IRQ": 0x32,
    "CORE_RESET": 0x40, "FABRIC_RESET": 0x41, "BOTH_RESET": 0x42,
    "SWEEP_CORE": 0x43, "SWEEP_FABRIC": 0x44,
    "SUMS_WATCH": 0x50, "OTHER_WAIT": 0x51, "HTRANS": 0x52,
    "MARK": 0x60,
}

# expected AHB responses
OKAY = 0
WAITED = 1
ERROR = 2

MAGIC_CMD = 0x4D504143
MAGIC_PROG = 0x4D504150
MAGIC_LD = 0x4D50414C
MAGIC_ST = 0x4D504153

# reset flags
CHECK_IN_RESET = 1
BEATS_AT_RELEASE = 2
WRITE_AT_RELEASE = 4
WRITE_IN_RESET = 8


def entry(op, flags=0, arg=0, data=0, mask=0, aux=0):
    for value, bits in ((flags, 8), (arg, 16), (data, 32), (mask, 32), (aux, 32)):
        if value < 0 or value >= (1 << bits):
            raise ValueError(f"{op}: field value {value:#x} does not fit")
    return (OPS[op] << 120) | (flags << 112) | (arg << 96) | (data << 64) | (mask << 32) | aux


class CaseError(Exception):
    pass


# Two models start from different random contents, so that an expected beat
# that depends on an unwritten row or SRAM word is caught here.
class Case:

    def __init__(self, name, seed, title, watchdog_us):
        self.name = name
        self.title = title
        self.watchdog_us = watchdog_us
        self.rng = random.Random(seed)
        self.models = [pa.PaModel(seed=seed * 7 + 1), pa.PaModel(seed=seed * 7 + 2)]
        self.cmds = []
        self.prog = []
        self.ld = []
        self.st = []
        self.sums_known = True
        self.readback = {address: 0 for address in WRITABLE}

    # ------------------------------------------------------------------
    # Low-level script
    # ------------------------------------------------------------------

    def op(self, name, **fields):
        self.cmds.append(entry(name, **fields))

    def both(self, method, *args):
        results = [getattr(model, method)(*args) for model in self.models]
        return results[0]

    def mark(self, number):
        self.op("MARK", data=number)

    def write(self, address, data, response=None, size=2):
        if response is None:
            response = WAITED if address in CORE_BOUND else OKAY
        self.op("WRITE", flags=size, arg=address, data=data, aux=response)
        if response == ERROR:
            return
        self.readback[address] = data
        if address == RING:
            self.both("set_ring", data & 0xF, (data >> 4) & 0x1F)
        elif address == CTRL:
            if data & CLEAR_ERRORS:
                self.both("clear_errors")
            if data & RING_RESET:
                self.both("ring_reset")

    def read(self, address, data, mask=0xFFFFFFFF, response=OKAY, size=2):
        self.op("READ", flags=size, arg=address, data=data & mask, mask=mask, aux=response)

    def poll(self, address, data, mask, timeout=20000):
        self.op("POLL", flags=2, arg=address, data=data & mask, mask=mask, aux=timeout)

    def idle(self, cycles):
        while cycles > 0:
            step = min(cycles, 0xFFFF)
            self.op("IDLE", arg=step)
            cycles -= step

    def fidle(self, cycles):
        self.op("FIDLE", arg=cycles)

    def st_mode(self, mode, low=0, high=0):
        # 0 ready, 1 random with probability low/256, 2 low for `low` then high for `high` cycles
        self.op("ST_MODE", flags=mode, data=low, mask=high)

    def ld_mode(self, mode, probability=0):
        self.op("LD_MODE", flags=mode, data=probability)

    # ------------------------------------------------------------------
    # Streams
    # ------------------------------------------------------------------

    def load_program(self, address, words):
        # ring beats still queued would follow LD_DEST into the instruction SRAM
        self.op("LD_DONE", aux=20000)
        self.write(LD_DEST, 1)
        self.write(PROG_ADDR, address)
        self.queue_program(words)
        self.op("LD_DONE", aux=20000)
        self.write(LD_DEST, 0)
        self.both("write_prog", address, words)

    def queue_program(self, words):
        offset = len(self.prog)
        self.prog.extend(words)
        self.op("PROGQ", arg=len(words), data=offset)

    def stream(self, beats):
        self.ld.extend(beats)
        self.both("push_ring", beats)
        self.op("STREAM", arg=len(beats))

    def stream_set(self, rows):
        self.stream(pa.slot_beats(rows))

    def ld_done(self, timeout=50000):
        self.op("LD_DONE", aux=timeout)

    # ------------------------------------------------------------------
    # Runs
    # ------------------------------------------------------------------

    def expect(self, stored):
        beats = pa.beats_only(stored)
        self.st.extend(beats)
        return beats

    def model_run(self, pc):
        outputs = [model.run(pc) for model in self.models]
        if outputs[0] != outputs[1]:
            raise CaseError(f"{self.name}: program at {pc} reads a row that was never written")
        return outputs[0]

    def start(self, pc):
        self.write(START_PC, pc)
        self.write(CTRL, START)

    def finish(self, timeout=50000):
        self.poll(STATUS, 0, BUSY, timeout)
        self.op("ST_WAIT", data=len(self.st), aux=timeout * 3)
        self.fidle(6)
        self.read(IRQ_STATUS, 1)
        self.write(IRQ_STATUS, 1)
        self.read(IRQ_STATUS, 0)
        self.check_status()

    def check_status(self):
        status = self.models[0].status()
        if status != self.models[1].status():
            raise CaseError("status differs between models")
        self.read(STATUS, status, BUSY | CORE_RESET | ERR_BITS)
        if self.sums_known:
            self.read(SUMS, self.models[0].sums, 0xFFFF)

    def run(self, pc, timeout=50000):
        self.start(pc)
        stored = self.model_run(pc)
        self.expect(stored)
        self.finish(timeout)
        return stored

    def abort(self, both=False):
        # a core reset in the middle of a run: its outputs are a prefix at most
        for model in self.models:
            if both:
                model.both_resets()
            else:
                model.core_reset()
            model.scramble()

    # ------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------

    def write_files(self):
        banner = f"// generated by model/gen_cases.py: {self.title}\n"
        cmd_header = (0xA5 << 120) | (len(self.cmds) << 96) | (MAGIC_CMD << 64) | (self.watchdog_us * 1000)
        files = {
            "cmd": (32, [cmd_header] + self.cmds),
            "prog": (16, [(MAGIC_PROG << 32) | len(self.prog)] + self.prog),
            "ld": (32, [(MAGIC_LD << 96) | len(self.ld)] + self.ld),
            "st": (32, [(MAGIC_ST << 96) | len(self.st)] + self.st),
        }
        for kind, (digits, values) in files.items():
            path = os.path.join(CASES, f"{self.name}.{kind}.hex")
            with open(path, "w") as handle:
                handle.write(banner)
                for value in values:
                    handle.write(f"{value:0{digits}x}\n")


# ----------------------------------------------------------------------------
# Operands
# ----------------------------------------------------------------------------

def random_values(rng, bits, count=pa.ARRAY_PES):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return [rng.randint(low, high) for _ in range(count)]


def random_rows(rng, count):
    return [rng.getrandbits(pa.ARRAY_PES) for _ in range(count)]


def product_set(rng, bits, extremes=False):
    if extremes:
        low = -(1 << (bits - 1))
        high = (1 << (bits - 1)) - 1
        choices = [low, high, -1, 0, 1 if bits > 1 else 0]
        weights = [rng.choice(choices) for _ in range(pa.ARRAY_PES)]
        activations = [rng.choice(choices) for _ in range(pa.ARRAY_PES)]
    else:
        weights = random_values(rng, bits)
        activations = random_values(rng, bits)
    return weights, activations


def stream_words(rows, count):
    # rows written with stream stores, `count` rows from `rows`
    return [pa.compute(row_r=rows, r_dest=pa.R_DEST["STREAM"], repeat=count - 1)]


def clear_words(row, count):
    return [pa.compute(row_a=row, row_b=row, row_d=row, d_en=1, alu=pa.ALU["XOR"],
                       repeat=count - 1, step_a=1, step_b=1, step_d=1)]


# ----------------------------------------------------------------------------
# Random programs
# ----------------------------------------------------------------------------

ZERO_ROW = 63
VALID_READ = list(range(32)) + list(range(48, 64))


class RandomProgram:

    def __init__(self, rng, bits, spill_first, known_sram):
        self.rng = rng
        self.bits = bits
        self.spill_first = spill_first
        self.known_sram = set(known_sram)
        self.words = []

    def emit(self, *words):
        self.words.extend(words)

    def operand(self, count, avoid=()):
        for _ in range(200):
            start = self.rng.randint(0, 32 - count)
            rows = set(range(start, start + count))
            if not rows & set(avoid):
                return start
        raise CaseError("no free operand rows")

    def block_add(self):
        bits = self.bits
        x = self.operand(bits)
        y = self.operand(bits)
        z = self.operand(bits)
        alu = self.rng.choice([pa.ALU["ADD"], pa.ALU["SUB"]])
        first_cin = pa.CIN["ZERO"] if alu == pa.ALU["ADD"] else pa.CIN["ONE"]
        mask_use = int(self.rng.random() < 0.3)
        self.emit(pa.compute(row_a=x, row_b=y, row_d=z, d_en=1, alu=alu, cin=first_cin,
                             mask_use=mask_use))
        if bits > 1:
            self.emit(pa.compute(row_a=x + 1, row_b=y + 1, row_d=z + 1, d_en=1, alu=alu,
                                 cin=self.rng.choice([0, 3]), mask_use=mask_use,
                                 repeat=bits - 2, step_a=1, step_b=1, step_d=1))

    def block_logic(self):
        count = self.rng.randint(1, self.bits)
        x = self.operand(count)
        y = self.operand(count)
        z = self.operand(count)
        alu = self.rng.choice([pa.ALU["AND"], pa.ALU["OR"], pa.ALU["XOR"], pa.ALU["PASS"],
                               pa.ALU["NOT"]])
        self.emit(pa.compute(row_a=x, row_b=y, row_d=z, d_en=1, alu=alu, repeat=count - 1,
                             step_a=1, step_b=1, step_d=1, mask_use=int(self.rng.random() < 0.3)))

    def block_mask(self):
        sign = self.operand(1)
        self.emit(pa.compute(row_a=sign, alu=pa.ALU["PASS"], state=pa.STATE["MASK"]))
        self.rng.choice([self.block_add, self.block_logic, self.block_shift])()
        if self.rng.random() < 0.5:
            self.emit(pa.compute(row_a=ZERO_ROW, alu=pa.ALU["PASS"], state=pa.STATE["MASK_SET"]))

    def block_multiply(self):
        bits = self.bits
        sizes = {"x": bits, "y": bits, "z": 2 * bits}
        order = self.rng.sample(sorted(sizes), 3)
        spare = 32 - 4 * bits
        place = {}
        row = 0
        for name in order:
            gap = self.rng.randint(0, spare)
            spare -= gap
            row += gap
            place[name] = row
            row += sizes[name]
        x, y, z = place["x"], place["y"], place["z"]
        self.emit(*clear_words(z, 2 * bits))
        for bit in range(bits):
            self.emit(pa.compute(row_a=y + bit, alu=pa.ALU["PASS"], state=pa.STATE["MULT"]))
            self.emit(pa.compute(row_a=z + bit, row_b=x, row_d=z + bit, d_en=1,
                                 alu=pa.ALU["ADDQ"], cin=pa.CIN["ZERO"]))
            if bits > 1:
                self.emit(pa.compute(row_a=z + bit + 1, row_b=x + 1, row_d=z + bit + 1, d_en=1,
                                     alu=pa.ALU["ADDQ"], repeat=bits - 2,
                                     step_a=1, step_b=1, step_d=1))
            self.emit(pa.compute(row_a=z + bit + bits, row_b=ZERO_ROW, row_d=z + bit + bits,
                                 d_en=1, alu=pa.ALU["ADD"]))
        self.emit(*stream_words(z, 2 * bits))

    def block_shift(self):
        row = self.operand(1)
        direction = self.rng.choice([pa.D_SEL["WEST"], pa.D_SEL["EAST"]])
        if self.rng.random() < 0.5:
            count = self.rng.choice([1, 2, 3, 7, 63, 64])
            self.emit(pa.compute(row_a=row, row_d=row, d_en=1, d_sel=direction,
                                 alu=pa.ALU["PASS"], repeat=count - 1,
                                 mask_use=int(self.rng.random() < 0.3)))
        else:
            count = self.bits
            x = self.operand(count)
            z = self.operand(count)
            self.emit(pa.compute(row_a=x, row_d=z, d_en=1, d_sel=direction, alu=pa.ALU["PASS"],
                                 repeat=count - 1, step_a=1, step_d=1))

    def block_reduce(self):
        bits = self.bits
        w = self.operand(bits)
        a = self.operand(bits)
        self.emit(*pa.dot_words(bits, w, a))
        if self.rng.random() < 0.3:
            row = self.operand(1)
            self.emit(pa.compute(row_a=row, row_b=row, alu=pa.ALU["OR"], red_en=1,
                                 red_shift=self.rng.randint(0, 1), red_sub=self.rng.randint(0, 1),
                                 red_end=1, repeat=self.rng.randint(0, 3),
                                 r_dest=self.rng.choice([0, 2]), row_r=row & 0x1C))

    def block_spill(self):
        count = self.rng.randint(1, 4)
        target = self.spill_first + self.rng.randint(0, 16 - count)
        source = self.operand(count)
        dest = self.operand(count)
        distance = self.rng.randint(0, 5)
        self.emit(pa.set_st(target))
        self.emit(pa.set_ld(target))
        self.emit(pa.compute(row_r=source, r_dest=pa.R_DEST["SRAM"], repeat=count - 1))
        for _ in range(distance):
            row = self.operand(1)
            self.emit(pa.compute(row_a=row, row_b=ZERO_ROW, alu=pa.ALU["XOR"]))
        self.emit(pa.compute(alu=pa.ALU["PASS"], row_a=ZERO_ROW, w_en=1, row_w=dest,
                             repeat=count - 1))
        self.known_sram.update(range(target, target + count))
        self.emit(*stream_words(dest, count))

    def block_stream(self):
        count = self.rng.randint(1, 3)
        self.emit(*stream_words(self.operand(count), count))

    def block_random(self):
        for _ in range(self.rng.randint(1, 4)):
            self.emit(self.random_word())

    def random_word(self):
        rng = self.rng
        for _ in range(1000):
            repeat = rng.choice([0, 0, 0, 1, 2, 3, 5, 7, rng.randint(0, 63)])
            fields = {name: rng.getrandbits(width) for name, _, width in pa.COMPUTE_FIELDS}
            fields["repeat"] = repeat
            fields["w_en"] = int(rng.random() < 0.2)
            fields["red_end"] = int(rng.random() < 0.2)
            if fields["r_dest"] == 1:
                fields["r_dest"] = rng.choice([0, 2, 3])
            if not self.word_is_safe(fields):
                continue
            word = 0
            for name, lsb, _ in pa.COMPUTE_FIELDS:
                word |= fields[name] << lsb
            if fields["w_en"]:
                start = self.load_start(repeat + 1)
                if start is None:
                    continue
                self.emit(pa.set_ld(start))
            return word
        raise CaseError("no safe random word")

    def load_start(self, count):
        starts = [row for row in sorted(self.known_sram)
                  if all((row + k) % 256 in self.known_sram for k in range(count))]
        return self.rng.choice(starts) if starts else None

    def word_is_safe(self, fields):
        steps = {0: 0, 1: 1, 2: -1, 3: 0}
        d_rows = set()
        w_rows = set()
        for issue in range(fields["repeat"] + 1):
            for name in ("row_a", "row_b"):
                row = (fields[name] + issue * steps[fields["step_" + name[-1]]]) % 64
                if row not in VALID_READ:
                    return False
            if (fields["row_r"] + issue) % 64 not in VALID_READ:
                return False
            row_d = (fields["row_d"] + issue * steps[fields["step_d"]]) % 64
            row_w = (fields["row_w"] + issue) % 64
            if fields["d_en"] and fields["w_en"] and row_d == row_w:
                return False
            d_rows.add(row_d)
            w_rows.add(row_w)
        return True

    def build(self, blocks, budget):
        choices = [self.block_add, self.block_logic, self.block_mask, self.block_multiply,
                   self.block_shift, self.block_reduce, self.block_spill, self.block_stream,
                   self.block_random]
        for _ in range(blocks):
            length = len(self.words)
            self.rng.choice(choices)()
            if len(self.words) > budget:
                del self.words[length:]
                break
        return self.words


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def initial(case):
    case.write(IRQ_EN, 0)
    case.read(ID, ID_VALUE)
    case.read(STATUS, 0, BUSY | CORE_RESET | ERR_BITS)


def case_workload():
    case = Case("workload", 11, "streamed INT8 dot products, 24 per tile", 20)
    initial(case)
    rng = case.rng
    sets = [product_set(rng, 8, extremes=(index % 5 == 2)) for index in range(24)]
    case.op("ST_MODE", flags=0)
    case.op("LD_MODE", flags=0)
    case.write(RING, 4 << 4)
    words = pa.sustained_program(len(sets) - 1, 0)
    case.load_program(0, words)
    case.write(START_PC, 0)
    case.write(CTRL, START)
    for weights, activations in sets:
        case.stream_set(pa.operand_set_rows(weights, activations))
    stored = case.model_run(0)
    case.expect(stored)
    expected = [pa.dot_reference(w, a) for w, a in sets]
    if [pa.sign_extend(beat, 128) for _, beat in stored] != expected:
        raise CaseError("workload sums disagree with the plain dot products")
    case.op("ST_WAIT", data=len(case.st), aux=100000)
    # body passes only: skip the prologue's warm-up and the epilogue
    case.op("FIGURE", data=4, mask=len(sets) - 2, aux=80)
    case.finish()
    return case


def random_session(case, bits):
    rng = case.rng
    base = rng.randint(0, 15)
    slots = rng.choice([1, 2, 3, 4, 16, 20])
    slot_count = min(slots, 16)
    case.write(RING, base | (slots << 4))
    case.read(RING, base | (slots << 4), 0x1FF)
    ring_blocks = {(base + slot) % 16 for slot in range(slot_count)}

    # one or two slots loaded into rows 0..15 and 16..31
    loaded = 2 if rng.random() < 0.7 else 1
    whole_ring = slot_count == 16
    words = []
    known = set()
    for number in range(loaded):
        first = 16 * ((base + number) % 16)
        known.update(range(first, first + 16))
        words += [pa.set_base(0, 16 * number), pa.wait()] + pa.load_words(16, 0)
        # with the whole SRAM in the ring, the last slot stays waited and takes the spills
        if not (whole_ring and number == loaded - 1):
            words.append(pa.release())
    if loaded == 1:
        words.append(pa.compute(row_a=0, row_d=16, d_en=1, alu=pa.ALU["NOT"], repeat=15,
                                step_a=1, step_d=1))
    words.append(pa.set_base(0, 0))
    if whole_ring:
        spill_block = (base + loaded - 1) % 16
    else:
        spill_block = rng.choice([block for block in range(16) if block not in ring_blocks])

    program = RandomProgram(rng, bits, 16 * spill_block, known)
    words.append(pa.compute(row_a=ZERO_ROW, alu=pa.ALU["PASS"], state=pa.STATE["MASK_SET"]))
    words += program.build(rng.randint(8, 14), 236 - len(words))
    # fold the upper half onto the lower one to halve the final dump
    words.append(pa.compute(row_a=0, row_b=16, row_d=0, d_en=1, alu=pa.ALU["XOR"], repeat=15,
                            step_a=1, step_b=1, step_d=1))
    words += stream_words(0, 16)
    if whole_ring:
        words.append(pa.release())
    words.append(pa.halt())
    address = 0 if len(words) > 128 else rng.choice([0, 100, 255 - len(words)])
    case.load_program(address, words)
    for _ in range(loaded):
        case.stream_set(random_rows(rng, 16))
    case.run(address, timeout=100000)


def case_random(seed):
    case = Case(f"random_s{seed}", 100 + seed, f"random programs, seed {seed}", 40)
    initial(case)
    rng = case.rng
    modes = [(0, 0, 0), (1, 192, 0), (1, 64, 0), (2, 40, 20)]
    for run_index, bits in enumerate(rng.sample(range(1, 9), 8)):
        case.mark(0x100 + bits)
        mode = modes[(run_index + seed) % len(modes)]
        case.st_mode(*mode)
        case.ld_mode(1 if run_index % 2 else 0, 160)
        random_session(case, bits)
    case.st_mode(0)
    case.ld_mode(0)
    return case


def case_shift():
    case = Case("shift", 21, "shifts along the 512-PE chain", 20)
    initial(case)
    rng = case.rng
    singles = [0, 1, 63, 64, 127, 128, 255, 256, 257, 383, 384, 510, 511]
    rows = [1 << g for g in singles]
    rows.append(pa.ALL)
    rows.append(int("01" * 256, 2))
    rows.append(rng.getrandbits(pa.ARRAY_PES))
    case.write(RING, 2 << 4)
    case.stream_set(rows)
    words = [pa.set_base(0, 0), pa.wait()] + pa.load_words(16, 0) + [pa.release()]
    words += [pa.compute(row_a=0, row_d=16, d_en=1, alu=pa.ALU["PASS"], repeat=15,
                         step_a=1, step_d=1)]
    west = pa.D_SEL["WEST"]
    east = pa.D_SEL["EAST"]

    def shift(row, direction, count, **extra):
        result = []
        while count > 0:
            step = min(count, 64)
            result.append(pa.compute(row_a=row, row_d=row, d_en=1, d_sel=direction,
                                     alu=pa.ALU["PASS"], repeat=step - 1, **extra))
            count -= step
        return result

    # one place each way on every pattern
    words += [pa.compute(row_a=0, row_d=0, d_en=1, d_sel=west, alu=pa.ALU["PASS"],
                         repeat=15, step_a=1, step_d=1)]
    words += stream_words(0, 16)
    words += [pa.compute(row_a=16, row_d=16, d_en=1, d_sel=east, alu=pa.ALU["PASS"],
                         repeat=15, step_a=1, step_d=1)]
    words += stream_words(16, 16)
    # across the whole chain
    words += shift(3, west, 255) + shift(4, east, 255)
    words += stream_words(3, 2)
    words += shift(13, west, 300) + shift(29, east, 511)
    words += stream_words(13, 1) + stream_words(29, 1)
    words += shift(5, east, 512) + shift(21, west, 512)
    words += stream_words(5, 1) + stream_words(21, 1)
    # masked shift and a shift read back through the result path
    words += [pa.compute(row_a=15, alu=pa.ALU["PASS"], state=pa.STATE["MASK"])]
    words += shift(14, west, 3, mask_use=1) + shift(30, east, 2, mask_use=1)
    words += [pa.compute(row_a=ZERO_ROW, alu=pa.ALU["PASS"], state=pa.STATE["MASK_SET"])]
    words += stream_words(14, 1) + stream_words(30, 1)
    words += [pa.compute(row_a=12, row_d=11, d_en=1, d_sel=3, alu=pa.ALU["NOT"]),
              pa.compute(row_a=11, row_d=10, d_en=1, d_sel=east, alu=pa.ALU["PASS"], repeat=62)]
    words += stream_words(10, 2)
    words.append(pa.halt())
    case.load_program(0, words)
    case.run(0)
    return case


def case_backpressure():
    case = Case("backpressure", 31, "random stream handshakes on a checked program", 40)
    initial(case)
    rng = case.rng
    patterns = [((1, 128, 0), (1, 128)), ((1, 32, 0), (1, 220)), ((2, 90, 7), (1, 40)),
                ((1, 200, 0), (1, 16))]
    for number, (st_pattern, ld_pattern) in enumerate(patterns):
        case.mark(0x200 + number)
        case.st_mode(*st_pattern)
        case.ld_mode(*ld_pattern)
        case.write(RING, (2 + number % 2) << 4)
        sets = [product_set(rng, 8) for _ in range(3)]
        words = pa.sustained_program(len(sets) - 1, 0)
        # rows and sums leave through one FIFO
        words = words[:-1] + stream_words(0, 4) + [
            pa.compute(row_a=1, row_b=2, alu=pa.ALU["XOR"], red_en=1, red_end=1,
                       r_dest=pa.R_DEST["STREAM"], row_r=5, repeat=2)] + [pa.halt()]
        case.load_program(0, words)
        for weights, activations in sets:
            case.stream_set(pa.operand_set_rows(weights, activations))
        case.run(0, timeout=200000)
    case.st_mode(0)
    case.ld_mode(0)
    return case


# ----------------------------------------------------------------------------
# Review cases
# ----------------------------------------------------------------------------

def review_spill(case):
    rng = case.rng
    case.mark(0x301)
    case.write(RING, 1 << 4)
    case.stream_set(random_rows(rng, 16))
    words = [pa.set_base(0, 0), pa.wait()] + pa.load_words(16, 0) + [pa.release()]
    words += [pa.compute(row_a=0, row_d=16, d_en=1, alu=pa.ALU["NOT"], repeat=15,
                         step_a=1, step_d=1)]
    for distance in range(1, 7):
        target = 64 + 8 * distance
        # the stored row is written by the word just before the store
        words += [pa.set_st(target), pa.set_ld(target),
                  pa.compute(row_a=distance, row_b=distance + 1, row_d=distance + 8, d_en=1,
                             alu=pa.ALU["XOR"]),
                  pa.compute(row_r=distance + 8, r_dest=pa.R_DEST["SRAM"])]
        words += [pa.compute(row_a=20, row_b=21, alu=pa.ALU["AND"])] * (distance - 1)
        words += [pa.compute(alu=pa.ALU["PASS"], row_a=ZERO_ROW, w_en=1, row_w=24)]
        words += stream_words(24, 1)
    # four rows stored and read back at distance 1 to 4
    words += [pa.set_st(128), pa.set_ld(128),
              pa.compute(row_r=16, r_dest=pa.R_DEST["SRAM"], repeat=3),
              pa.compute(alu=pa.ALU["PASS"], row_a=ZERO_ROW, w_en=1, row_w=26, repeat=3)]
    words += stream_words(26, 4)
    words.append(pa.halt())
    case.load_program(0, words)
    case.run(0)


def review_wait_full(case):
    rng = case.rng
    case.mark(0x302)
    case.write(RING, 2 << 4)
    for delay in (0, 24, 48, 72):
        first = case.models[0].slot_first_row(case.models[0].ring_waited)
        words = [pa.set_base(0, 0), pa.wait()]
        # keep the SRAM port busy with row loads while the next slot streams in
        for _ in range(4):
            words += [pa.set_ld(first)] + pa.load_words(16, 0)
        words += [pa.release(), pa.set_base(0, 16), pa.wait()] + pa.load_words(16, 0)
        words += [pa.release()] + stream_words(16, 16) + [pa.halt()]
        case.load_program(0, words)
        case.stream_set(random_rows(rng, 16))
        case.ld_done()
        case.write(START_PC, 0)
        case.write(CTRL, START)
        case.idle(delay)
        case.stream_set(random_rows(rng, 16))
        stored = case.model_run(0)
        case.expect(stored)
        case.finish()


def review_row_loads(case):
    rng = case.rng
    case.mark(0x303)
    case.write(RING, 0x10 | (1 << 4) | 0)
    rows = []
    while len(rows) < 16:
        row = rng.getrandbits(pa.ARRAY_PES)
        if row not in rows:
            rows.append(row)
    case.stream_set(rows)
    words = [pa.set_base(0, 0), pa.wait()] + pa.load_words(16, 0)
    # the word right after the loads reads the last loaded row
    words += [pa.compute(row_a=15, row_d=31, d_en=1, alu=pa.ALU["NOT"]), pa.release()]
    words += stream_words(0, 16) + stream_words(31, 1) + [pa.halt()]
    case.load_program(0, words)
    case.run(0)


def review_sums(case):
    rng = case.rng
    case.mark(0x304)
    case.write(RING, 1 << 4)
    weights, activations = product_set(rng, 8)
    case.stream_set(pa.operand_set_rows(weights, activations))
    load = [pa.set_base(0, 0), pa.wait()] + pa.load_words(16, 0) + [pa.release()]
    dot = pa.dot_words(8, 0, 8)
    # one product then halt
    case.load_program(0, load + dot + [pa.halt()])
    stored = case.run(0)
    if pa.sign_extend(stored[0][1], 128) != pa.dot_reference(weights, activations):
        raise CaseError("dot product disagrees")
    # two back to back, then a single-word sum ending the program
    tail = [pa.compute(row_a=ZERO_ROW, alu=pa.ALU["NOT"], red_en=1, red_end=1, repeat=2)]
    case.load_program(0, dot + dot + tail + [pa.halt()])
    case.run(0)
    # a sum with one word of pipeline after it
    case.load_program(200, dot + [pa.nop(), pa.halt()])
    case.run(200)


def review_interleaved(case):
    rng = case.rng
    case.mark(0x305)
    case.st_mode(2, 300, 6)
    words = []
    for _ in range(30):
        kind = rng.randint(0, 3)
        row = rng.randint(0, 31)
        if kind == 0:
            words.append(pa.compute(row_a=row, row_b=row, alu=pa.ALU["PASS"], red_en=1,
                                    red_end=1))
        elif kind == 1:
            words += stream_words(row & 0x1C, rng.randint(1, 3))
        elif kind == 2:
            # one word ends a sum and stores a row: the sum beat comes first
            words.append(pa.compute(row_a=row, alu=pa.ALU["PASS"], red_en=1, red_end=1,
                                    r_dest=pa.R_DEST["STREAM"], row_r=rng.randint(0, 28),
                                    repeat=rng.randint(0, 2)))
        else:
            words.append(pa.compute(row_a=row, alu=pa.ALU["XOR"], row_b=(row + 1) % 32,
                                    red_en=1, red_shift=1, repeat=rng.randint(0, 4)))
    words += [pa.compute(row_a=ZERO_ROW, alu=pa.ALU["NOT"], red_en=1, red_end=1), pa.halt()]
    case.load_program(0, words)
    case.run(0, timeout=400000)
    case.st_mode(0)


def review_run_ahead(case):
    rng = case.rng
    case.mark(0x306)
    sets = [product_set(rng, 8) for _ in range(20)]
    # 20 slots ask for the whole SRAM, 16 slots
    case.write(RING, 20 << 4)
    case.read(RING, 20 << 4, 0x1FF)
    words = pa.sustained_program(len(sets) - 1, 0)
    case.load_program(0, words)
    accepted = len(case.ld)
    for weights, activations in sets:
        case.stream_set(pa.operand_set_rows(weights, activations))
    case.idle(1400)
    case.op("LD_COUNT", data=accepted + 16 * 64)
    case.op("LD_BLOCKED", arg=60)
    stored = case.run(0, timeout=200000)
    if [pa.sign_extend(b, 128) for _, b in stored] != [pa.dot_reference(w, a) for w, a in sets]:
        raise CaseError("run-ahead sums disagree")
    # a small ring holds the host at its size
    case.write(RING, 3 | (2 << 4))
    sets = [product_set(rng, 8) for _ in range(4)]
    words = pa.sustained_program(len(sets) - 1, 0)
    case.load_program(0, words)
    accepted = len(case.ld)
    for weights, activations in sets:
        case.stream_set(pa.operand_set_rows(weights, activations))
    case.idle(300)
    case.op("LD_COUNT", data=accepted + 2 * 64)
    case.op("LD_BLOCKED", arg=40)
    case.run(0, timeout=200000)
    # a ring of no slots takes nothing
    case.write(RING, 0)
    beats = pa.slot_beats(random_rows(rng, 16))
    case.ld.extend(beats)
    case.op("STREAM", arg=len(beats))
    case.op("LD_BLOCKED", arg=40)
    case.write(RING, 1 << 4)
    case.both("push_ring", beats)
    case.ld_done()
    case.load_program(0, [pa.set_base(0, 0), pa.wait()] + pa.load_words(16, 0)
                      + [pa.release()] + stream_words(0, 16) + [pa.halt()])
    case.run(0)


def review_extremes(case):
    rng = case.rng
    case.mark(0x307)
    case.write(RING, 1 << 4)
    for bits in range(1, 9):
        low = -(1 << (bits - 1))
        high = (1 << (bits - 1)) - 1
        patterns = [(low, low), (low, high), (high, low), (high, high), (-1, 1 if bits > 1 else -1),
                    (-1, -1), (0, low)]
        weights = []
        activations = []
        for pe in range(pa.ARRAY_PES):
            w, a = patterns[(pe // 64 + pe) % len(patterns)] if pe % 3 else (low, low)
            weights.append(w)
            activations.append(a)
        case.stream_set(pa.operand_set_rows(weights, activations))
        words = [pa.set_base(0, 0), pa.wait()] + pa.load_words(16, 0) + [pa.release()]
        words += pa.dot_words(bits, 0, 8) + [pa.halt()]
        case.load_program(0, words)
        stored = case.run(0)
        if pa.sign_extend(stored[0][1], 128) != pa.dot_reference(weights, activations):
            raise CaseError(f"extreme product at {bits} bits disagrees")
    # every PE at the largest magnitudes of INT8
    for weight, activation in ((-128, -128), (127, -128)):
        weights = [weight] * pa.ARRAY_PES
        activations = [activation] * pa.ARRAY_PES
        case.stream_set(pa.operand_set_rows(weights, activations))
        case.load_program(0, [pa.set_base(0, 0), pa.wait()] + pa.load_words(16, 0)
                          + [pa.release()] + pa.dot_words(8, 0, 8) + [pa.halt()])
        stored = case.run(0)
        if pa.sign_extend(stored[0][1], 128) != pa.dot_reference(weights, activations):
            raise CaseError("INT8 extreme product disagrees")


def review_program_beats(case):
    rng = case.rng
    case.mark(0x308)
    case.write(RING, 1 << 4)
    program = [pa.set_base(0, 0), pa.wait()] + pa.load_words(16, 0) + [pa.release()]
    program += stream_words(0, 2) + [pa.halt()]
    case.load_program(0, program)
    case.start(0)
    case.idle(30)
    # beats for the instruction SRAM while the run waits on its slot
    case.write(LD_DEST, 1)
    case.write(PROG_ADDR, 0)
    offset = len(case.prog)
    junk = [pa.halt()] * 6
    case.prog.extend(junk)
    case.op("PROGQ", arg=len(junk), data=offset)
    case.ld_done()
    case.write(LD_DEST, 0)
    case.both("drop_prog")
    case.stream_set(random_rows(rng, 16))
    case.expect(case.model_run(0))
    case.finish()
    # the program is unchanged
    case.stream_set(random_rows(rng, 16))
    case.run(0)
    case.write(CTRL, CLEAR_ERRORS)
    case.check_status()
    # START right behind the last instruction beat
    other = [pa.compute(row_a=ZERO_ROW, alu=pa.ALU["NOT"], red_en=1, red_end=1, repeat=1),
             pa.halt()]
    case.write(START_PC, 0)
    case.write(LD_DEST, 1)
    case.write(PROG_ADDR, 0)
    case.queue_program(other)
    case.both("write_prog", 0, other)
    case.write(CTRL, START)
    case.expect(case.model_run(0))
    case.ld_done()
    case.finish()
    case.write(LD_DEST, 0)
    case.read(LD_DEST, 0)
    review_program_beat_at_end(case)


LATE_PC = 0x60
LATE_SPACING = 24
LATE_BEFORE = 3


def review_program_beat_at_end(case):
    # Two sums are LATE_SPACING issues apart. An instruction beat is taken
    # LATE_BEFORE edges before the last sum beat reaches the FIFO, while the
    # run is still active.
    case.mark(0x30B)
    total = pa.compute(row_a=ZERO_ROW, alu=pa.ALU["NOT"], red_en=1, red_end=1)
    idle = pa.compute(row_a=ZERO_ROW, alu=pa.ALU["PASS"], repeat=63)
    gap = pa.compute(row_a=ZERO_ROW, alu=pa.ALU["PASS"], repeat=LATE_SPACING - 2)
    words = [idle, total, gap, total, pa.halt()]
    case.load_program(LATE_PC, words)
    # a beat that is wrongly written lands on the program's first word
    case.write(LD_DEST, 1)
    case.write(PROG_ADDR, LATE_PC)
    offset = len(case.prog)
    case.prog.append(pa.halt())
    case.start(LATE_PC)
    first = len(case.st)
    case.expect(case.model_run(LATE_PC))
    if len(case.st) != first + 2:
        raise CaseError("the late-beat program must give two sum beats")
    # the bench takes the first sum beat one edge after it is offered, and the
    # instruction beat one edge after queueing it
    case.op("PROG_LATE", data=first + 1, arg=LATE_SPACING - LATE_BEFORE - 2, mask=offset,
            aux=LATE_BEFORE + 1)
    case.ld_done()
    case.both("drop_prog")
    case.finish()
    case.write(LD_DEST, 0)
    case.write(CTRL, CLEAR_ERRORS)
    case.check_status()
    # the program is unchanged
    case.run(LATE_PC)


def review_collide(case):
    rng = case.rng
    case.mark(0x309)
    case.write(RING, 1 << 4)
    case.stream_set(random_rows(rng, 16))
    words = [pa.set_base(0, 0), pa.wait()] + pa.load_words(8, 0)
    # port D and port W on row 9: W wins
    words += [pa.compute(row_a=0, row_b=1, row_d=9, d_en=1, alu=pa.ALU["XOR"], w_en=1, row_w=9),
              pa.release()]
    words += stream_words(8, 2) + [pa.halt()]
    case.load_program(0, words)
    case.run(0)
    case.write(CTRL, CLEAR_ERRORS)
    case.check_status()
    # clear, ring reset and start in one write, with a collision in the run
    case.write(START_PC, 0)
    case.write(CTRL, START | RING_RESET | CLEAR_ERRORS)
    case.stream_set(random_rows(rng, 16))
    case.expect(case.model_run(0))
    case.finish()
    case.write(CTRL, CLEAR_ERRORS)
    case.check_status()


def review_reuse(case):
    rng = case.rng
    case.mark(0x30A)
    case.write(RING, 4 | (2 << 4))
    first_set = product_set(rng, 8)
    second_set = product_set(rng, 8)
    case.stream_set(pa.operand_set_rows(*first_set))
    case.stream_set(pa.operand_set_rows(*second_set))
    first_row = 16 * 4
    second_row = 16 * 5
    words = [pa.set_base(0, 0), pa.wait()] + pa.load_words(16, 0)
    words += pa.dot_words(8, 0, 8)
    # second pass: the first slot's weights again with the second slot's activations
    words += [pa.wait(), pa.set_base(0, 16), pa.set_ld(first_row)] + pa.load_words(8, 0)
    words += [pa.set_ld(second_row + 8)] + pa.load_words(8, 8)
    words += [pa.set_base(16, 0)] + pa.dot_words(8, 0, 8)
    words += [pa.release(), pa.release(), pa.halt()]
    case.load_program(0, words)
    stored = case.run(0)
    expected = [pa.dot_reference(*first_set), pa.dot_reference(first_set[0], second_set[1])]
    if [pa.sign_extend(b, 128) for _, b in stored] != expected:
        raise CaseError("reuse sums disagree")
    # weights resident outside the ring
    case.write(RING, 15 | (1 << 4))
    weights, activations = product_set(rng, 8)
    case.stream_set(pa.operand_set_rows(weights, activations))
    case.load_program(0, [pa.wait(), pa.release(), pa.halt()])
    case.run(0)
    case.write(RING, 1 << 4)
    other = product_set(rng, 8)
    case.stream_set(pa.operand_set_rows(*other))
    words = [pa.set_base(0, 0), pa.set_ld(240)] + pa.load_words(8, 0)
    words += [pa.wait()] + pa.load_words(16, 16)
    words += [pa.compute(row_a=24, row_d=8, d_en=1, alu=pa.ALU["PASS"], repeat=7,
                         step_a=1, step_d=1), pa.release()]
    words += pa.dot_words(8, 0, 8) + [pa.halt()]
    case.load_program(0, words)
    stored = case.run(0)
    if pa.sign_extend(stored[0][1], 128) != pa.dot_reference(weights, other[1]):
        raise CaseError("resident weights disagree")


def case_review():
    case = Case("review", 41, "design-review cases", 60)
    initial(case)
    review_spill(case)
    review_wait_full(case)
    review_row_loads(case)
    review_sums(case)
    review_interleaved(case)
    review_run_ahead(case)
    review_extremes(case)
    review_program_beats(case)
    review_collide(case)
    review_reuse(case)
    return case


# ----------------------------------------------------------------------------
# Resets and AHB
# ----------------------------------------------------------------------------

SUM_A_PC = 0xF0
SUM_B_PC = 0xF4
COLLIDE_PC = 0xF8


def sum_programs(case):
    # two short programs told apart by their one sum beat
    program_a = [pa.compute(row_a=ZERO_ROW, alu=pa.ALU["NOT"], red_en=1, red_end=1), pa.halt()]
    program_b = [pa.compute(row_a=ZERO_ROW, alu=pa.ALU["NOT"], red_en=1, red_end=1, repeat=1),
                 pa.halt()]
    case.load_program(SUM_A_PC, program_a)
    case.load_program(SUM_B_PC, program_b)


def state_program(case):
    # uses the reset state of carry, mask and multiplier bit
    rng = case.rng
    case.write(RING, 1 << 4)
    case.stream_set(random_rows(rng, 16))
    words = [pa.set_base(0, 0), pa.wait()] + pa.load_words(16, 0) + [pa.release()]
    words += [pa.compute(row_a=0, row_b=1, row_d=16, d_en=1, alu=pa.ALU["ADD"], mask_use=1),
              pa.compute(row_a=2, row_b=3, row_d=17, d_en=1, alu=pa.ALU["ADDQ"], cin=3),
              pa.compute(row_a=4, row_b=5, row_d=18, d_en=1, alu=pa.ALU["SUB"])]
    words += stream_words(16, 3) + [pa.halt()]
    case.load_program(0x40, words)
    case.run(0x40)


def long_program(case, sets_count):
    rng = case.rng
    sets = [product_set(rng, 8) for _ in range(sets_count)]
    case.write(RING, 2 << 4)
    words = pa.sustained_program(len(sets) - 1, 0x80)
    case.load_program(0x80, words)
    for weights, activations in sets:
        case.stream_set(pa.operand_set_rows(weights, activations))
    return sets


def aborted_run(case, pc):
    # expected beats of a run that a core reset cuts short
    start = len(case.st)
    shadow = copy.deepcopy(case.models[0])
    beats = case.expect(shadow.run(pc))
    case.op("CAPTURE", flags=1)
    return start, len(beats)


def fabric_reset_readback(case):
    case.readback = {address: 0 for address in WRITABLE}


def core_reset_models(case):
    for model in case.models:
        model.core_reset()


def case_resets():
    case = Case("resets", 51, "resets alone, together and across crossings", 60)
    initial(case)
    sum_programs(case)
    state_program(case)

    # core reset alone in mid-traffic, with accesses right after it
    case.mark(0x401)
    long_program(case, 6)
    case.start(0x80)
    start, count = aborted_run(case, 0x80)
    case.idle(150)
    case.op("CORE_RESET", flags=CHECK_IN_RESET | WRITE_AT_RELEASE, arg=64,
            mask=START_PC, data=SUM_A_PC)
    case.readback[START_PC] = SUM_A_PC
    case.abort()
    case.op("PREFIX", data=start, mask=count)
    case.op("LD_FLUSH")
    case.poll(STATUS, 0, CORE_RESET | BUSY)
    case.read(START_PC, SUM_A_PC, 0xFF)
    case.write(CTRL, START)
    case.expect(case.model_run(SUM_A_PC))
    case.finish()
    state_program(case)

    # a load beat in the first cycle after the core reset
    case.mark(0x402)
    case.write(RING, 1 << 4)
    core_reset_models(case)
    beats = pa.slot_beats(random_rows(case.rng, 16))
    case.ld.extend(beats)
    case.both("push_ring", beats)
    case.op("CORE_RESET", flags=BEATS_AT_RELEASE, arg=32, data=len(beats))
    case.poll(STATUS, 0, CORE_RESET)
    case.ld_done()
    case.load_program(0x20, [pa.set_base(0, 0), pa.wait()] + pa.load_words(16, 0)
                      + [pa.release()] + stream_words(0, 16) + [pa.halt()])
    case.run(0x20)

    # fabric reset alone in mid-traffic: the run goes on
    case.mark(0x403)
    long_program(case, 5)
    case.start(0x80)
    case.expect(case.model_run(0x80))
    case.idle(100)
    case.op("FABRIC_RESET", flags=WRITE_IN_RESET, arg=16, mask=START_PC, data=SUM_B_PC)
    fabric_reset_readback(case)
    case.read(ID, ID_VALUE)
    case.read(START_PC, 0)
    case.read(IRQ_EN, 0)
    case.write(PROG_ADDR, 0x33)
    case.read(PROG_ADDR, 0x33)
    case.finish(timeout=100000)
    # the core kept its START_PC, and the write in reset was not taken
    for _ in range(5):
        case.stream_set(pa.operand_set_rows(*product_set(case.rng, 8)))
    case.write(CTRL, START)
    case.expect(case.model_run(0x80))
    case.finish(timeout=100000)

    # fabric reset at its minimum length, with a beat and writes in the first cycle
    case.mark(0x404)
    case.write(RING, 1 << 4)
    beats = pa.slot_beats(random_rows(case.rng, 16))
    case.ld.extend(beats)
    case.both("push_ring", beats)
    case.op("FABRIC_RESET", flags=BEATS_AT_RELEASE, arg=12, data=len(beats))
    fabric_reset_readback(case)
    case.write(IRQ_EN, 1)
    case.read(IRQ_EN, 1)
    case.write(START_PC, 0x20)
    case.write(CTRL, START)
    case.expect(case.model_run(0x20))
    case.poll(STATUS, 0, BUSY)
    case.op("ST_WAIT", data=len(case.st), aux=100000)
    case.fidle(4)
    case.op("IRQ", data=1)
    case.write(IRQ_STATUS, 1)
    case.fidle(3)
    case.op("IRQ", data=0)
    case.write(IRQ_EN, 0)
    case.check_status()

    # core reset alone at its minimum length, idle
    case.mark(0x405)
    case.write(START_PC, SUM_B_PC)
    case.op("CORE_RESET", arg=32)
    core_reset_models(case)
    case.poll(STATUS, 0, CORE_RESET)
    case.read(SUMS, 0, 0xFFFF)
    case.write(CTRL, START)
    case.expect(case.model_run(SUM_B_PC))
    case.finish()

    # a START held behind a gapless stream of instruction beats stays busy
    # through a fabric reset, and a second START is refused
    case.mark(0x406)
    case.load_program(10, stream_words(0, 1) + [pa.halt()])
    held_beats = [pa.halt()] * 150
    case.write(START_PC, 10)
    case.write(LD_DEST, 1)
    case.write(PROG_ADDR, 100)
    case.queue_program(held_beats)
    case.both("write_prog", 100, held_beats)
    case.idle(20)
    case.write(CTRL, START)
    case.op("FABRIC_RESET", arg=12)
    fabric_reset_readback(case)
    case.fidle(8)
    case.read(STATUS, BUSY, BUSY | CORE_RESET)
    case.write(CTRL, START, response=ERROR)
    case.ld_done()
    case.expect(case.model_run(10))
    case.finish()
    case.write(LD_DEST, 0)
    # the beats above wrote over the two short programs
    sum_programs(case)

    # both together from random states
    case.load_program(0x00, [pa.compute(row_a=ZERO_ROW, alu=pa.ALU["NOT"], red_en=1, red_end=1,
                                        repeat=2), pa.halt()])
    for number in range(4):
        case.mark(0x410 + number)
        long_program(case, 3)
        case.start(0x80)
        start, count = aborted_run(case, 0x80)
        case.idle(case.rng.randint(20, 260))
        case.op("BOTH_RESET", arg=32)
        fabric_reset_readback(case)
        case.abort(both=True)
        case.op("PREFIX", data=start, mask=count)
        case.op("LD_FLUSH")
        case.poll(STATUS, 0, CORE_RESET | BUSY)
        case.read(IRQ_EN, 0)
        case.read(START_PC, 0)
        case.read(IRQ_STATUS, 0)
        case.read(SUMS, 0, 0xFFFF)
        case.op("IRQ", data=0)
        if number == 0:
            # the core's copies are back at 0: no ring slots, START_PC 0
            beats = pa.slot_beats(random_rows(case.rng, 16))
            case.ld.extend(beats)
            case.op("STREAM", arg=len(beats))
            case.op("LD_BLOCKED", arg=30)
            case.write(CTRL, START)
            case.expect(case.model_run(0))
            case.finish()
            case.write(RING, 1 << 4)
            case.both("push_ring", beats)
            case.ld_done()
            case.load_program(0x20, [pa.set_base(0, 0), pa.wait()] + pa.load_words(16, 0)
                              + [pa.release(), pa.halt()])
            case.run(0x20)
        state_program(case)

    # a reset swept over the cycles of a command crossing
    case.mark(0x420)
    case.write(START_PC, SUM_A_PC)
    first = len(case.st)
    for pc in (SUM_A_PC, SUM_B_PC):
        case.st.extend(pa.beats_only(copy.deepcopy(case.models[0]).run(pc)))
    case.op("SWEEP_CORE", arg=40, data=SUM_A_PC, mask=SUM_B_PC, aux=first)
    case.op("SWEEP_FABRIC", arg=12, data=SUM_A_PC, mask=SUM_B_PC, aux=first)
    fabric_reset_readback(case)
    core_reset_models(case)
    # the fabric sweep may or may not have run its first STARTs
    case.sums_known = False
    case.run(SUM_A_PC)
    return case


def case_ahb():
    case = Case("ahb", 61, "AHB-Lite transfers, errors and interrupts", 25)
    initial(case)
    sum_programs(case)

    # read-back and ignored writes
    case.mark(0x501)
    for address, value, mask in ((START_PC, 0xA5, 0xFF), (LD_DEST, 0, 1), (PROG_ADDR, 0x5A, 0xFF),
                                 (RING, 0x1F3, 0x1FF), (IRQ_EN, 1, 1)):
        case.write(address, value)
        case.read(address, value, mask)
    case.write(ID, 0)
    case.read(ID, ID_VALUE)
    case.write(SUMS, 0xFFFF)
    case.read(SUMS, 0, 0xFFFF)
    for address in (0x028, 0x100, 0xFFC):
        case.read(address, 0)
        case.write(address, 0xFFFFFFFF)
    case.write(IRQ_EN, 0)

    # errors: size, alignment
    case.mark(0x502)
    for size in (0, 1, 3):
        case.write(IRQ_EN, 1, response=ERROR, size=size)
        case.read(ID, 0, 0, response=ERROR, size=size)
        case.write(START_PC, 0x11, response=ERROR, size=size)
    for offset in (1, 2, 3):
        case.write(IRQ_EN + offset, 1, response=ERROR)
        case.read(ID + offset, 0, 0, response=ERROR)
        case.write(START_PC + offset, 0x11, response=ERROR)
    case.read(IRQ_EN, 0)
    case.read(START_PC, 0xA5, 0xFF)

    # back-to-back transfers, read after write in the next cycle
    case.mark(0x503)
    case.op("SEQ", arg=10)
    case.write(IRQ_EN, 1)
    case.read(IRQ_EN, 1)
    case.write(START_PC, 0x21)
    case.read(START_PC, 0x21, 0xFF)
    case.write(PROG_ADDR, 0x12)
    case.write(START_PC, 0x22)
    case.read(PROG_ADDR, 0x12, 0xFF)
    case.write(IRQ_EN, 1, response=ERROR, size=1)
    case.read(START_PC, 0x22, 0xFF)
    case.read(ID, ID_VALUE)
    case.write(IRQ_EN, 0)

    # IDLE and BUSY transfers, and wait states of another slave
    case.mark(0x504)
    case.op("HTRANS", arg=IRQ_EN, data=1)
    case.read(IRQ_EN, 0)
    case.op("OTHER_WAIT", arg=IRQ_EN, data=1, mask=3)
    case.read(IRQ_EN, 1)
    case.write(IRQ_EN, 0)

    # STATUS right after START, on the shortest program
    case.mark(0x505)
    case.load_program(0x30, [pa.halt()])
    case.write(START_PC, 0x30)
    case.op("SEQ", arg=2)
    case.write(CTRL, START)
    case.read(STATUS, BUSY, BUSY)
    case.model_run(0x30)
    case.finish()

    # START while busy
    case.mark(0x506)
    case.write(RING, 1 << 4)
    case.write(IRQ_EN, 1)
    program = [pa.set_base(0, 0), pa.wait()] + pa.load_words(16, 0) + [pa.release()]
    program += stream_words(0, 1) + [pa.halt()]
    case.load_program(0x40, program)
    case.start(0x40)
    case.fidle(4)
    case.read(STATUS, BUSY, BUSY)
    case.write(CTRL, START, response=ERROR)
    case.write(CTRL, START | CLEAR_ERRORS, response=ERROR)
    case.op("IRQ", data=0)
    case.stream_set(random_rows(case.rng, 16))
    case.expect(case.model_run(0x40))
    case.poll(STATUS, 0, BUSY)
    case.op("ST_WAIT", data=len(case.st), aux=100000)
    case.fidle(4)
    case.op("IRQ", data=1)
    case.read(IRQ_STATUS, 1)
    case.write(IRQ_STATUS, 0)
    case.read(IRQ_STATUS, 1)
    case.op("IRQ", data=1)
    case.write(IRQ_EN, 0)
    case.fidle(2)
    case.op("IRQ", data=0)
    case.write(IRQ_EN, 1)
    case.fidle(2)
    case.op("IRQ", data=1)
    case.write(IRQ_STATUS, 1)
    case.fidle(2)
    case.op("IRQ", data=0)
    case.read(IRQ_STATUS, 0)
    case.write(IRQ_EN, 0)
    case.check_status()

    # SUMS while counting
    case.mark(0x507)
    body = [pa.compute(row_a=ZERO_ROW, alu=pa.ALU["NOT"], red_en=1, red_end=1)] * 60
    words = [pa.set_loop(11)] + body + [pa.loop(1), pa.halt()]
    case.load_program(0x00, words)
    case.start(0)
    case.op("SUMS_WATCH", arg=300, data=case.models[0].sums, mask=case.models[0].sums + 720)
    case.expect(case.model_run(0))
    case.finish()

    # core in reset, entered with ERR_COLLIDE set: in reset STATUS reads
    # CORE_RESET alone, with both sticky errors clear
    case.mark(0x508)
    collide = [pa.compute(row_a=0, row_b=1, row_d=9, d_en=1, alu=pa.ALU["XOR"], w_en=1, row_w=9),
               pa.halt()]
    case.load_program(COLLIDE_PC, collide)
    case.run(COLLIDE_PC)
    if case.models[0].status() != ERR_COLLIDE:
        raise CaseError("the program before the core reset must set ERR_COLLIDE alone")
    case.op("CORE_RESET", flags=CHECK_IN_RESET, arg=48, mask=START_PC, data=0x77)
    core_reset_models(case)
    case.poll(STATUS, 0, CORE_RESET)
    # a write refused with ERROR leaves the read-back copy alone
    case.read(START_PC, case.readback[START_PC], 0xFF)
    case.run(SUM_B_PC)
    return case


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def all_cases():
    cases = [case_workload(), case_shift(), case_review(), case_resets(), case_ahb(),
             case_backpressure()]
    return cases + [case_random(seed) for seed in range(1, 7)]


def main():
    os.makedirs(CASES, exist_ok=True)
    for name in os.listdir(CASES):
        if name.endswith(".hex"):
            os.remove(os.path.join(CASES, name))
    for case in all_cases():
        case.write_files()
        print(f"{case.name:14s} {len(case.cmds):5d} steps {len(case.prog):5d} words "
              f"{len(case.ld):5d} load beats {len(case.st):5d} store beats")


if __name__ == "__main__":
    main()
