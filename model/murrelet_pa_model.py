# ============================================================================
# murrelet_pa_model.py : word-level reference model of the array
# ============================================================================

import random

TILES = 8
PES = 64
ARRAY_PES = TILES * PES
RF_ROWS = 32
SRAM_ROWS = 256
IMEM_WORDS = 256
SLOT_ROWS = 16
SLOT_BEATS = 64

MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1
ALL = (1 << ARRAY_PES) - 1

# ----------------------------------------------------------------------------
# Word map
# ----------------------------------------------------------------------------

# compute word: name, lsb, width
COMPUTE_FIELDS = [
    ("row_a",     0,  6),
    ("row_b",     6,  6),
    ("row_d",     12, 6),
    ("d_en",      18, 1),
    ("d_sel",     19, 2),
    ("mask_use",  21, 1),
    ("alu",       22, 3),
    ("cin",       25, 2),
    ("state",     27, 2),
    ("row_w",     29, 6),
    ("w_en",      35, 1),
    ("row_r",     36, 6),
    ("r_dest",    42, 2),
    ("red_en",    44, 1),
    ("red_shift", 45, 1),
    ("red_sub",   46, 1),
    ("red_end",   47, 1),
    ("repeat",    48, 6),
    ("step_a",    54, 2),
    ("step_b",    56, 2),
    ("step_d",    58, 2),
]
KIND_BIT = 63
CONTROL_OP_LSB = 58

ALU = {"ADD": 0, "SUB": 1, "AND": 2, "OR": 3, "XOR": 4, "PASS": 5, "ADDQ": 6, "NOT": 7}
CIN = {"C": 0, "ZERO": 1, "ONE": 2}
STATE = {"NONE": 0, "MASK": 1, "MULT": 2, "MASK_SET": 3}
D_SEL = {"RESULT": 0, "WEST": 1, "EAST": 2}
R_DEST = {"NONE": 0, "SRAM": 1, "STREAM": 2}
STEP = {0: 0, 1: 1, -1: 2}

OP = {"NOP": 0, "HALT": 1, "SET_LD": 2, "SET_ST": 3, "SET_BASE": 4, "LOOP": 5,
      "SET_LOOP": 6, "WAIT": 7, "RELEASE": 8}


def compute(**fields):
    word = 0
    known = {name: (lsb, width) for name, lsb, width in COMPUTE_FIELDS}
    for name, value in fields.items():
        if name not in known:
            raise ValueError(f"unknown field {name}")
        lsb, width = known[name]
        if name.startswith("step_"):
            value = STEP[value]
        if value < 0 or value >= (1 << width):
            raise ValueError(f"field {name} value {value} does not fit")
        word |= value << lsb
    return word


def control(op, value=0):
    if value < 0 or value >= (1 << 30):
        raise ValueError("control operand does not fit bits 29:0")
    return (1 << KIND_BIT) | (OP[op] << CONTROL_OP_LSB) | value


def nop():
    return control("NOP")


def halt():
    return control("HALT")


def set_ld(row):
    return control("SET_LD", row & 0xFF)


def set_st(row):
    return control("SET_ST", row & 0xFF)


def set_base(cbase, lbase):
    return control("SET_BASE", (cbase & 0x3F) | ((lbase & 0x3F) << 8))


def loop(address, cbase_xor=0, lbase_xor=0):
    return control("LOOP", (address & 0xFF) | ((cbase_xor & 0x3F) << 16) | ((lbase_xor & 0x3F) << 24))


def set_loop(count):
    return control("SET_LOOP", count & 0xFFFF)


def wait():
    return control("WAIT")


def release():
    return control("RELEASE")


def decode(word):
    if (word >> KIND_BIT) & 1:
        return {"kind": 1, "op": (word >> CONTROL_OP_LSB) & 0xF, "value": word & ((1 << 30) - 1)}
    fields = {"kind": 0}
    for name, lsb, width in COMPUTE_FIELDS:
        fields[name] = (word >> lsb) & ((1 << width) - 1)
    return fields


# ----------------------------------------------------------------------------
# Data layout
# ----------------------------------------------------------------------------

def tile_slice(row, tile):
    return (row >> (PES * tile)) & MASK64


def row_from_tiles(tile_rows):
    row = 0
    for tile, value in enumerate(tile_rows):
        row |= (value & MASK64) << (PES * tile)
    return row


def row_beats(row):
    return [(row >> (128 * q)) & MASK128 for q in range(4)]


def planes_from_values(values, bits):
    # values: one integer per PE (512), two's complement in `bits` bits
    planes = []
    for bit in range(bits):
        plane = 0
        for pe, value in enumerate(values):
            if (value >> bit) & 1:
                plane |= 1 << pe
        planes.append(plane)
    return planes


def slot_beats(rows):
    # rows: 16 array rows (512 bits) in slot order
    beats = []
    for row in rows:
        beats.extend(row_beats(row))
    return beats


def sum_beat(value):
    return value & MASK128


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# ----------------------------------------------------------------------------
# Array model
# ----------------------------------------------------------------------------

class ModelError(Exception):
    pass


class PaModel:
    def __init__(self, rf_rows=RF_ROWS, seed=None):
        self.rf_rows = rf_rows
        self.rng = random.Random(seed)
        self.randomize = seed is not None
        self.rf = [0] * 64
        self.sram = [[0] * SRAM_ROWS for _ in range(TILES)]
        self.imem = [0] * IMEM_WORDS
        self.scramble()
        self.imem = [self.random_bits(64) for _ in range(IMEM_WORDS)] if self.randomize else self.imem
        self.prog_pointer = 0
        self.ring_base = 0
        self.ring_slots = 0
        self.ring_beats = []
        self.err_collide = False
        self.err_prog_drop = False
        self.sums = 0
        self.issue_cycles = 0
        self.stored = []
        self.core_reset()
        self.cbase = 0
        self.lbase = 0
        self.ld_counter = 0
        self.st_counter = 0
        self.loop_counter = 0

    def random_bits(self, bits):
        return self.rng.getrandbits(bits) if self.randomize else 0

    def scramble(self):
        # stand for contents that no test may depend on
        self.rf = [self.random_bits(ARRAY_PES) for _ in range(64)]
        self.sram = [[self.random_bits(64) for _ in range(SRAM_ROWS)] for _ in range(TILES)]

    # ------------------------------------------------------------------
    # Host side
    # ------------------------------------------------------------------

    def core_reset(self):
        self.carry = 0
        self.mask = ALL
        self.mult = 0
        self.acc = [0] * TILES
        self.snapshot = [0] * TILES
        self.err_collide = False
        self.err_prog_drop = False
        self.sums = 0
        self.ring_reset()

    def both_resets(self):
        # configuration copies survive either reset alone, not both
        self.core_reset()
        self.ring_base = 0
        self.ring_slots = 0

    def write_prog(self, address, words):
        self.prog_pointer = address & 0xFF
        for word in words:
            self.imem[self.prog_pointer] = word & ((1 << 64) - 1)
            self.prog_pointer = (self.prog_pointer + 1) % IMEM_WORDS

    def drop_prog(self):
        self.err_prog_drop = True

    def clear_errors(self):
        self.err_collide = False
        self.err_prog_drop = False

    def set_ring(self, base, slots):
        self.ring_base = base & 0xF
        self.ring_slots = min(slots, 16)
        self.ring_reset()

    def ring_reset(self):
        self.ring_beats = []
        self.ring_started = 0
        self.ring_waited = 0
        self.ring_released = 0

    def push_ring(self, beats):
        self.ring_beats.extend(beat & MASK128 for beat in beats)

    def slot_first_row(self, index):
        if self.ring_slots == 0:
            raise ModelError("ring has no slots")
        return SLOT_ROWS * ((self.ring_base + index % self.ring_slots) % 16)

    def status(self):
        return (int(self.err_collide) << 4) | (int(self.err_prog_drop) << 5)

    # ------------------------------------------------------------------
    # Register file
    # ------------------------------------------------------------------

    def rf_read(self, row):
        return self.rf[row] if row < self.rf_rows else 0

    def rf_write(self, row, value):
        if row < self.rf_rows:
            self.rf[row] = value & ALL

    def sram_row(self, address):
        return row_from_tiles([self.sram[tile][address] for tile in range(TILES)])

    # ------------------------------------------------------------------
    # Sequencer
    # ------------------------------------------------------------------

    def run(self, start_pc, max_issues=200000):
        self.stored = []
        self.issue_cycles = 0
        pc = start_pc & 0xFF
        while True:
            if self.issue_cycles > max_issues:
                raise ModelError("program does not halt")
            word = self.imem[pc]
            fields = decode(word)
            if fields["kind"] == 0:
                for issue in range(fields["repeat"] + 1):
                    self.issue(fields, issue)
                    self.issue_cycles += 1
                pc = (pc + 1) % IMEM_WORDS
                continue
            self.issue_cycles += 1
            op = fields["op"]
            value = fields["value"]
            pc = (pc + 1) % IMEM_WORDS
            if op == OP["HALT"]:
                break
            if op == OP["SET_LD"]:
                self.ld_counter = value & 0xFF
            elif op == OP["SET_ST"]:
                self.st_counter = value & 0xFF
            elif op == OP["SET_BASE"]:
                self.cbase = value & 0x3F
                self.lbase = (value >> 8) & 0x3F
            elif op == OP["LOOP"]:
                if self.loop_counter != 0:
                    self.loop_counter -= 1
                    self.cbase ^= (value >> 16) & 0x3F
                    self.lbase ^= (value >> 24) & 0x3F
                    pc = value & 0xFF
                    self.issue_cycles += 1
            elif op == OP["SET_LOOP"]:
                self.loop_counter = value & 0xFFFF
            elif op == OP["WAIT"]:
                self.wait_slot()
            elif op == OP["RELEASE"]:
                if self.ring_released >= self.ring_waited:
                    raise ModelError("RELEASE with no waited slot")
                self.ring_released += 1
        return list(self.stored)

    def wait_slot(self):
        index = self.ring_waited
        if index - self.ring_released >= self.ring_slots:
            raise ModelError("WAIT beyond the ring")
        beats = self.ring_beats[SLOT_BEATS * index:SLOT_BEATS * (index + 1)]
        if len(beats) < SLOT_BEATS:
            raise ModelError("WAIT on a slot that the stream never fills")
        first = self.slot_first_row(index)
        for number, beat in enumerate(beats):
            quad = number % 4
            row = first + number // 4
            self.sram[2 * quad][row] = beat & MASK64
            self.sram[2 * quad + 1][row] = (beat >> 64) & MASK64
        self.ring_waited += 1
        self.ld_counter = first

    # ------------------------------------------------------------------
    # One issue of a compute word
    # ------------------------------------------------------------------

    def issue(self, fields, issue):
        last = issue == fields["repeat"]

        def stepped(base_row, step_code):
            step = {0: 0, 1: 1, 2: -1, 3: 0}[step_code]
            return (base_row + issue * step + self.cbase) % 64

        row_a = stepped(fields["row_a"], fields["step_a"])
        row_b = stepped(fields["row_b"], fields["step_b"])
        row_d = stepped(fields["row_d"], fields["step_d"])
        row_r = (fields["row_r"] + issue + self.cbase) % 64
        row_w = (fields["row_w"] + issue + self.lbase) % 64

        # reads
        a = self.rf_read(row_a)
        b = self.rf_read(row_b)
        r = self.rf_read(row_r)

        # PE
        cin = fields["cin"]
        c = self.carry if cin in (0, 3) else (0 if cin == 1 else ALL)
        alu = fields["alu"]
        carry_out = None
        if alu == ALU["ADD"]:
            s = a ^ b ^ c
            carry_out = (a & b) | (a & c) | (b & c)
        elif alu == ALU["SUB"]:
            nb = ~b & ALL
            s = a ^ nb ^ c
            carry_out = (a & nb) | (a & c) | (nb & c)
        elif alu == ALU["AND"]:
            s = a & b
        elif alu == ALU["OR"]:
            s = a | b
        elif alu == ALU["XOR"]:
            s = a ^ b
        elif alu == ALU["PASS"]:
            s = a
        elif alu == ALU["ADDQ"]:
            bq = b & self.mult
            s = a ^ bq ^ c
            carry_out = (a & bq) | (a & c) | (bq & c)
        else:
            s = ~a & ALL
        enabled = ALL if fields["mask_use"] == 0 else self.mask
        if carry_out is not None:
            self.carry = (carry_out & enabled) | (self.carry & ~enabled & ALL)
        state = fields["state"]
        if state == STATE["MASK"]:
            self.mask = s
        elif state == STATE["MULT"]:
            self.mult = a
        elif state == STATE["MASK_SET"]:
            self.mask = ALL

        # port D, then port W
        if fields["d_en"]:
            d_sel = fields["d_sel"]
            if d_sel == D_SEL["WEST"]:
                value = (a << 1) & ALL
            elif d_sel == D_SEL["EAST"]:
                value = a >> 1
            else:
                value = s
            old = self.rf_read(row_d)
            self.rf_write(row_d, (value & enabled) | (old & ~enabled & ALL))
        if fields["w_en"]:
            if fields["d_en"] and row_d == row_w:
                self.err_collide = True
            self.rf_write(row_w, self.sram_row(self.ld_counter))
            self.ld_counter = (self.ld_counter + 1) % SRAM_ROWS

        # port R
        r_dest = fields["r_dest"]
        if r_dest == R_DEST["SRAM"]:
            for tile in range(TILES):
                self.sram[tile][self.st_counter] = tile_slice(r, tile)
            self.st_counter = (self.st_counter + 1) % SRAM_ROWS

        # reduction
        shift = fields["red_shift"] and issue == 0
        end = fields["red_end"] and last
        for tile in range(TILES):
            value = self.acc[tile]
            if shift:
                value <<= 1
            if fields["red_en"]:
                count = tile_slice(s, tile).bit_count()
                value = value - count if fields["red_sub"] else value + count
            value &= (1 << 24) - 1
            if end:
                self.snapshot[tile] = value
                self.acc[tile] = 0
            else:
                self.acc[tile] = value
        if end:
            total = sum(sign_extend(value, 24) for value in self.snapshot)
            self.stored.append(("sum", sum_beat(total)))
            self.sums = (self.sums + 1) & 0xFFFF
        if r_dest == R_DEST["STREAM"]:
            for beat in row_beats(r):
                self.stored.append(("row", beat))


def beats_only(stored):
    return [beat for _, beat in stored]


# ----------------------------------------------------------------------------
# Program generators
# ----------------------------------------------------------------------------

# Row B walks the weight planes down and row A the activation planes up.
def dot_words(bits, weight_row, activation_row, loads=0, load_row=0, end=True):
    sign = bits - 1
    segments = []
    for diagonal in range(2 * bits - 2, -1, -1):
        low = max(0, diagonal - sign)
        high = min(sign, diagonal)
        first = True
        k = low
        while k <= high:
            negative = (k == sign) != (diagonal - k == sign)
            end_k = k
            while end_k + 1 <= high:
                next_negative = ((end_k + 1) == sign) != (diagonal - end_k - 1 == sign)
                if next_negative != negative:
                    break
                end_k += 1
            segments.append({"k": k, "j": diagonal - k, "count": end_k - k + 1,
                             "sub": negative, "shift": first})
            first = False
            k = end_k + 1
    load_at = choose_load_words([segment["count"] for segment in segments], loads)
    words = []
    loaded = 0
    for index, segment in enumerate(segments):
        fields = dict(row_a=activation_row + segment["k"], row_b=weight_row + segment["j"],
                      alu=ALU["AND"], red_en=1, red_shift=int(segment["shift"]),
                      red_sub=int(segment["sub"]), repeat=segment["count"] - 1)
        if segment["count"] > 1:
            fields.update(step_a=1, step_b=-1)
        if index in load_at:
            fields.update(w_en=1, row_w=load_row + loaded)
            loaded += segment["count"]
        if end and index == len(segments) - 1:
            fields["red_end"] = 1
        words.append(compute(**fields))
    return words


# Spread the row loads over the product, so that stream writes get the port.
def choose_load_words(counts, loads):
    if loads == 0:
        return set()
    starts = []
    cycle = 0
    for count in counts:
        starts.append(cycle)
        cycle += count
    for gap in range(6, 0, -1):
        chosen = set()
        total = 0
        last = -gap
        for index, count in enumerate(counts):
            if total + count <= loads and starts[index] >= last + gap:
                chosen.add(index)
                total += count
                last = starts[index] + count - 1
        if total == loads:
            return chosen
    # fall back to consecutive words from the start
    chosen = set()
    total = 0
    for index, count in enumerate(counts):
        if total + count <= loads:
            chosen.add(index)
            total += count
    if total != loads:
        raise ModelError("cannot place the row loads")
    return chosen


def load_words(count, row=0):
    # row loads alone, as one repeated word
    return [compute(alu=ALU["PASS"], w_en=1, row_w=row, repeat=count - 1)]


# The loop body computes on one set of rows while its row loads fill the
# other, and LOOP toggles both bases by 16.
def sustained_program(passes, start=0):
    words = []
    words.append(set_loop(passes - 1))
    words.append(set_base(16, 0))
    words.append(wait())
    words.extend(load_words(16, 0))
    words.append(release())
    words.append(set_base(0, 16))
    body = start + len(words)
    words.append(wait())
    words.extend(dot_words(8, 0, 8, loads=16, load_row=0))
    words.append(release())
    words.append(loop(body, 16, 16))
    last_cbase = 0 if (passes - 1) % 2 == 0 else 16
    words.append(set_base(last_cbase ^ 16, 0))
    words.extend(dot_words(8, 0, 8))
    words.append(halt())
    return words


def operand_set_rows(weights, activations):
    # weight planes at rows 0..7, activation planes at rows 8..15
    rows = planes_from_values([w & 0xFF for w in weights], 8)
    rows += planes_from_values([a & 0xFF for a in activations], 8)
    return rows


def dot_reference(weights, activations):
    return sum(w * a for w, a in zip(weights, activations))
