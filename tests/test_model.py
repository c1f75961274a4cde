# ============================================================================
# test_model.py : reference model against hand-computed results
# ============================================================================

import os
import random
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))

import murrelet_pa_model as pa  # noqa: E402


def loaded_model(rows, slots=1):
    model = pa.PaModel()
    model.set_ring(0, slots)
    model.push_ring(pa.slot_beats(rows))
    return model


def load_words():
    return [pa.set_base(0, 0), pa.wait()] + pa.load_words(16, 0) + [pa.release()]


def run_sums(model, words):
    model.write_prog(0, words + [pa.halt()])
    return [pa.sign_extend(beat, 128) for kind, beat in model.run(0) if kind == "sum"]


def value_of(rows, pe):
    return sum(((row >> pe) & 1) << bit for bit, row in enumerate(rows))


# ----------------------------------------------------------------------------
# Word map
# ----------------------------------------------------------------------------

def test_fields_land_on_their_bits():
    assert pa.compute(row_a=63) == 63
    assert pa.compute(row_d=1) == 1 << 12
    assert pa.compute(w_en=1) == 1 << 35
    assert pa.compute(r_dest=2) == 2 << 42
    assert pa.compute(red_end=1) == 1 << 47
    assert pa.compute(repeat=63) == 63 << 48
    assert pa.compute(step_a=-1, step_b=1, step_d=-1) == (2 << 54) | (1 << 56) | (2 << 58)
    assert pa.halt() == (1 << 63) | (1 << 58)
    assert pa.set_base(5, 16) == (1 << 63) | (4 << 58) | 5 | (16 << 8)
    assert pa.loop(7, 16, 16) == (1 << 63) | (5 << 58) | 7 | (16 << 16) | (16 << 24)


def test_field_overflow_is_refused():
    with pytest.raises(ValueError):
        pa.compute(row_a=64)
    with pytest.raises(ValueError):
        pa.compute(unknown=1)


# ----------------------------------------------------------------------------
# Dot products
# ----------------------------------------------------------------------------

def test_dot_program_shape():
    words = pa.dot_words(8, 0, 8)
    assert len(words) == 27
    assert sum(pa.decode(word)["repeat"] + 1 for word in words) == 64


@pytest.mark.parametrize("bits", range(1, 9))
def test_dot_product_every_precision(bits):
    rng = random.Random(bits)
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    weights = [rng.randint(low, high) for _ in range(pa.ARRAY_PES)]
    activations = [rng.randint(low, high) for _ in range(pa.ARRAY_PES)]
    weights[:4] = [low, low, high, -1]
    activations[:4] = [low, high, low, 1 if bits > 1 else -1]
    model = loaded_model(pa.operand_set_rows(weights, activations))
    sums = run_sums(model, load_words() + pa.dot_words(bits, 0, 8))
    assert sums == [sum(w * a for w, a in zip(weights, activations))]


@pytest.mark.parametrize("weight, activation", [(-128, -128), (-128, 127), (127, 127), (-1, 1)])
def test_int8_extremes(weight, activation):
    weights = [weight] * pa.ARRAY_PES
    activations = [activation] * pa.ARRAY_PES
    model = loaded_model(pa.operand_set_rows(weights, activations))
    sums = run_sums(model, load_words() + pa.dot_words(8, 0, 8))
    assert sums == [512 * weight * activation]


def test_sum_beat_is_sign_extended():
    weights = [-128] * pa.ARRAY_PES
    activations = [127] * pa.ARRAY_PES
    model = loaded_model(pa.operand_set_rows(weights, activations))
    model.write_prog(0, load_words() + pa.dot_words(8, 0, 8) + [pa.halt()])
    beat = model.run(0)[0][1]
    assert beat == (512 * -128 * 127) & pa.MASK128
    assert beat >> 27 == (1 << 101) - 1


def test_sustained_program_rate_and_sums():
    rng = random.Random(7)
    sets = []
    for _ in range(6):
        sets.append(([rng.randint(-128, 127) for _ in range(pa.ARRAY_PES)],
                     [rng.randint(-128, 127) for _ in range(pa.ARRAY_PES)]))
    model = pa.PaModel()
    model.set_ring(0, 4)
    for weights, activations in sets:
        model.push_ring(pa.slot_beats(pa.operand_set_rows(weights, activations)))
    model.write_prog(0, pa.sustained_program(len(sets) - 1))
    sums = [pa.sign_extend(beat, 128) for _, beat in model.run(0)]
    assert sums == [sum(w * a for w, a in zip(*pair)) for pair in sets]
    body = 1 + 64 + 1 + 2
    assert model.issue_cycles == 21 + body * (len(sets) - 1) - 1 + 66


# ----------------------------------------------------------------------------
# Arithmetic over several rows
# ----------------------------------------------------------------------------

def operand_rows(rng, bits):
    values = [[rng.randrange(1 << bits) for _ in range(pa.ARRAY_PES)] for _ in range(2)]
    rows = []
    for operand in values:
        rows += pa.planes_from_values(operand, bits)
    rows += [0] * (16 - len(rows))
    return values, rows


@pytest.mark.parametrize("bits", [1, 3, 8])
def test_multi_row_add_and_subtract(bits):
    rng = random.Random(bits)
    (x, y), rows = operand_rows(rng, bits)
    words = load_words()
    for alu, cin, target in ((pa.ALU["ADD"], pa.CIN["ZERO"], 16), (pa.ALU["SUB"], pa.CIN["ONE"], 24)):
        words.append(pa.compute(row_a=0, row_b=bits, row_d=target, d_en=1, alu=alu, cin=cin))
        if bits > 1:
            words.append(pa.compute(row_a=1, row_b=bits + 1, row_d=target + 1, d_en=1, alu=alu,
                                    repeat=bits - 2, step_a=1, step_b=1, step_d=1))
    model = loaded_model(rows)
    model.write_prog(0, words + [pa.halt()])
    model.run(0)
    mask = (1 << bits) - 1
    for pe in range(0, pa.ARRAY_PES, 7):
        assert value_of(model.rf[16:16 + bits], pe) == (x[pe] + y[pe]) & mask
        assert value_of(model.rf[24:24 + bits], pe) == (x[pe] - y[pe]) & mask


@pytest.mark.parametrize("bits", [1, 4, 8])
def test_addq_multiply(bits):
    rng = random.Random(10 + bits)
    (x, y), rows = operand_rows(rng, bits)
    words = load_words()
    product = 16
    words.append(pa.compute(row_a=product, row_b=product, row_d=product, d_en=1,
                            alu=pa.ALU["XOR"], repeat=2 * bits - 1, step_a=1, step_b=1, step_d=1))
    for bit in range(bits):
        words.append(pa.compute(row_a=bits + bit, alu=pa.ALU["PASS"], state=pa.STATE["MULT"]))
        words.append(pa.compute(row_a=product + bit, row_b=0, row_d=product + bit, d_en=1,
                                alu=pa.ALU["ADDQ"], cin=pa.CIN["ZERO"]))
        if bits > 1:
            words.append(pa.compute(row_a=product + bit + 1, row_b=1, row_d=product + bit + 1,
                                    d_en=1, alu=pa.ALU["ADDQ"], repeat=bits - 2,
                                    step_a=1, step_b=1, step_d=1))
        words.append(pa.compute(row_a=product + bit + bits, row_b=63, row_d=product + bit + bits,
                                d_en=1, alu=pa.ALU["ADD"]))
    model = loaded_model(rows)
    model.write_prog(0, words + [pa.halt()])
    model.run(0)
    for pe in range(0, pa.ARRAY_PES, 5):
        assert value_of(model.rf[product:product + 2 * bits], pe) == x[pe] * y[pe]


def test_mask_keeps_bits_and_carry():
    rows = [0x5 << 64, pa.ALL, 0x3 << 64] + [0] * 13
    model = loaded_model(rows)
    words = load_words() + [
        pa.compute(row_a=2, alu=pa.ALU["PASS"], state=pa.STATE["MASK"]),
        pa.compute(row_a=1, row_d=0, d_en=1, alu=pa.ALU["NOT"], mask_use=1),
    ]
    model.write_prog(0, words + [pa.halt()])
    model.run(0)
    # PEs 64 and 65 take the result (0), every other PE keeps its bit
    assert model.rf[0] == 0x4 << 64


# ----------------------------------------------------------------------------
# Shift chain
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("start", [0, 63, 64, 255, 256, 511])
def test_shift_crosses_tiles_and_ends(start):
    model = loaded_model([1 << start] + [0] * 15)
    west = pa.D_SEL["WEST"]
    east = pa.D_SEL["EAST"]
    words = load_words() + [
        pa.compute(row_a=0, row_d=1, d_en=1, d_sel=west, alu=pa.ALU["PASS"]),
        pa.compute(row_a=0, row_d=2, d_en=1, d_sel=east, alu=pa.ALU["PASS"]),
    ]
    model.write_prog(0, words + [pa.halt()])
    model.run(0)
    assert model.rf[1] == ((1 << (start + 1)) if start < 511 else 0)
    assert model.rf[2] == ((1 << (start - 1)) if start > 0 else 0)


def test_all_ones_shift_in_zero_at_both_ends():
    model = loaded_model([pa.ALL] + [0] * 15)
    words = load_words() + [
        pa.compute(row_a=0, row_d=1, d_en=1, d_sel=pa.D_SEL["WEST"], alu=pa.ALU["PASS"]),
        pa.compute(row_a=0, row_d=2, d_en=1, d_sel=pa.D_SEL["EAST"], alu=pa.ALU["PASS"]),
    ]
    model.write_prog(0, words + [pa.halt()])
    model.run(0)
    assert model.rf[1] == pa.ALL - 1
    assert model.rf[2] == pa.ALL >> 1


# ----------------------------------------------------------------------------
# Streams, ring and errors
# ----------------------------------------------------------------------------

def test_ring_beat_lands_on_its_sram_row():
    model = pa.PaModel()
    model.set_ring(3, 2)
    beats = [(number << 64) | (number + 1000) for number in range(64)]
    model.push_ring(beats)
    model.write_prog(0, [pa.wait(), pa.halt()])
    model.run(0)
    for number in (0, 5, 63):
        quad, row = number % 4, number // 4
        assert model.sram[2 * quad][48 + row] == number + 1000
        assert model.sram[2 * quad + 1][48 + row] == number
    assert model.ld_counter == 48


def test_row_store_to_stream_beats():
    row = pa.row_from_tiles([tile + 1 for tile in range(8)])
    model = loaded_model([row] + [0] * 15)
    model.write_prog(0, load_words() + [
        pa.compute(row_a=0, alu=pa.ALU["PASS"], red_en=1, red_end=1, row_r=0,
                   r_dest=pa.R_DEST["STREAM"]), pa.halt()])
    stored = model.run(0)
    assert [kind for kind, _ in stored] == ["sum", "row", "row", "row", "row"]
    assert stored[1][1] == (2 << 64) | 1
    assert stored[4][1] == (8 << 64) | 7


def test_collision_port_w_wins():
    model = loaded_model([pa.ALL] + [0] * 15)
    model.write_prog(0, [pa.set_base(0, 0), pa.wait(),
                         pa.compute(row_a=63, row_d=5, d_en=1, alu=pa.ALU["PASS"], w_en=1, row_w=5),
                         pa.release(), pa.halt()])
    model.run(0)
    assert model.rf[5] == pa.ALL
    assert model.status() == 0x10


def test_wait_without_data_is_refused():
    model = pa.PaModel()
    model.set_ring(0, 1)
    model.write_prog(0, [pa.wait(), pa.halt()])
    with pytest.raises(pa.ModelError):
        model.run(0)
