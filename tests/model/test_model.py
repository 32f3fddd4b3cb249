# ============================================================================
# test_model.py : checks of the reference model and its vectors
# ============================================================================

import random
import struct
import sys
from fractions import Fraction
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import cgra_model as model  # noqa: E402
import gen_vectors  # noqa: E402
from cgra_model import add32, fma32  # noqa: E402

CASES = ROOT / "tests" / "cases"


def to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def to_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


# ----------------------------------------------------------------------------
# Hand-worked FMA cases
# ----------------------------------------------------------------------------

FMA_CASES = [
    # a, b, c, negate, result, flags

    # plain
    (0x3F80_0000, 0x3F80_0000, 0x0000_0000, False, 0x3F80_0000, 0),
    (0x4000_0000, 0x4040_0000, 0x3F80_0000, False, 0x40E0_0000, 0),
    (0x4000_0000, 0x4040_0000, 0x0000_0000, True, 0xC0C0_0000, 0),

    # 1 + 2^-24 ties to even, down and up
    (0x3F80_0000, 0x3380_0000, 0x3F80_0000, False, 0x3F80_0000, 0),
    (0x3F80_0000, 0x3380_0000, 0x3F80_0001, False, 0x3F80_0002, 0),
    (0xBF80_0000, 0x3380_0000, 0xBF80_0000, False, 0xBF80_0000, 0),
    (0x3F80_0000, 0x3380_0000, 0xBF80_0001, True, 0xBF80_0002, 0),

    # just above the tie rounds up
    (0x3380_0001, 0x3F80_0000, 0x3F80_0000, False, 0x3F80_0001, 0),

    # 2^-22 + 2^-46 is a tie inside the fused sum, to even
    (0x3F80_0001, 0x3F80_0001, 0xBF80_0000, False, 0x3480_0000, 0),

    # cancellation keeps the low product bits
    (0x3F80_0001, 0x3F80_0001, 0xBF80_0002, False, 0x2880_0000, 0),
    (0x3FFF_FFFF, 0x3FFF_FFFF, 0xC07F_FFFE, False, 0x2880_0000, 0),

    # addend far below the product
    (0x3F80_0000, 0x3F80_0000, 0x0080_0000, False, 0x3F80_0000, 0),
    (0x3F80_0000, 0x3F80_0000, 0x8080_0000, False, 0x3F80_0000, 0),

    # a far product bit breaks the tie of 1 + 2^-22 + 2^-24
    (0x3F80_0001, 0x3F80_0001, 0x3380_0000, False, 0x3F80_0003, 0),
    (0x3F80_0001, 0x3F80_0001, 0xB380_0000, True, 0xBF80_0003, 0),

    # exact zeros
    (0x3F80_0000, 0x3F80_0000, 0xBF80_0000, False, 0x0000_0000, 0),
    (0xBF80_0000, 0x3F80_0000, 0x3F80_0000, False, 0x0000_0000, 0),
    (0x8000_0000, 0x3F80_0000, 0x8000_0000, False, 0x8000_0000, 0),
    (0x0000_0000, 0x3F80_0000, 0x8000_0000, False, 0x0000_0000, 0),
    (0x8000_0000, 0x3F80_0000, 0x0000_0000, False, 0x0000_0000, 0),
    (0xBF80_0000, 0x0000_0000, 0x8000_0000, False, 0x8000_0000, 0),
    (0x8000_0000, 0x8000_0000, 0x8000_0000, False, 0x0000_0000, 0),

    # negate of zero
    (0x0000_0000, 0x40A0_0000, 0x0000_0000, True, 0x0000_0000, 0),
    (0x0000_0000, 0x40A0_0000, 0x8000_0000, True, 0x8000_0000, 0),
    (0x8000_0000, 0x40A0_0000, 0x8000_0000, True, 0x0000_0000, 0),
    (0x3F80_0000, 0x3F80_0000, 0x3F80_0000, True, 0x0000_0000, 0),

    # overflow boundary
    (0x7F7F_FFFF, 0x3F80_0000, 0x0000_0000, False, 0x7F7F_FFFF, 0),
    (0x7F7F_FFFF, 0x4000_0000, 0x0000_0000, False, 0x7F80_0000, 2),
    (0x7F7F_FFFF, 0x3F80_0000, 0x7300_0000, False, 0x7F80_0000, 2),
    (0x7F7F_FFFF, 0x3F80_0000, 0x72FF_FFFF, False, 0x7F7F_FFFF, 0),
    (0xFF7F_FFFF, 0x3F80_0000, 0xF300_0000, False, 0xFF80_0000, 2),
    (0x7F7F_FFFF, 0x4000_0000, 0xFF7F_FFFF, False, 0x7F7F_FFFF, 0),
    (0x5F80_0000, 0x5F80_0000, 0x0000_0000, False, 0x7F80_0000, 2),
    (0x5F80_0000, 0x5F7F_FFFF, 0x0000_0000, False, 0x7F7F_FFFF, 0),

    # 2^-126 - 2^-151 rounds up to 2^-126 and is not tiny
    (0x9A00_0000, 0x1980_0000, 0x0080_0000, False, 0x0080_0000, 0),
    (0x1A00_0000, 0x1980_0000, 0x8080_0000, False, 0x8080_0000, 0),

    # just below it rounds to 2^-126 - 2^-150, tiny
    (0x9A00_0001, 0x1980_0000, 0x0080_0000, False, 0x0000_0000, 4),
    (0x9A00_0000, 0x1A00_0000, 0x0080_0000, False, 0x0000_0000, 4),
    (0x1A00_0000, 0x1A00_0000, 0x8080_0000, False, 0x8000_0000, 4),
    (0x1A00_0000, 0x1980_0000, 0x0000_0000, False, 0x0000_0000, 4),
    (0x9A00_0000, 0x1980_0000, 0x0000_0000, False, 0x8000_0000, 4),
    (0x0080_0001, 0x3F80_0000, 0x8080_0000, False, 0x0000_0000, 4),
    (0x0080_0000, 0x3F00_0000, 0x0000_0000, False, 0x0000_0000, 4),
    (0x0080_0000, 0x3F80_0000, 0x0000_0000, False, 0x0080_0000, 0),

    # subnormal inputs read as zero
    (0x0000_0001, 0x7F00_0000, 0x0000_0000, False, 0x0000_0000, 0),
    (0x807F_FFFF, 0x3F80_0000, 0x0000_0000, False, 0x0000_0000, 0),
    (0x807F_FFFF, 0x3F80_0000, 0x8000_0000, False, 0x8000_0000, 0),
    (0x3F80_0000, 0x3F80_0000, 0x0040_0000, False, 0x3F80_0000, 0),
    (0x3F80_0000, 0x0040_0000, 0x8000_0001, False, 0x0000_0000, 0),
    (0x7F80_0000, 0x0000_0001, 0x3F80_0000, False, 0x7FC0_0000, 1),

    # quiet and signaling NaN
    (0x7FC0_0000, 0x3F80_0000, 0x0000_0000, False, 0x7FC0_0000, 0),
    (0xFFC1_2345, 0x3F80_0000, 0x0000_0000, False, 0x7FC0_0000, 0),
    (0x3F80_0000, 0x7FFF_FFFF, 0x0000_0000, True, 0x7FC0_0000, 0),
    (0x7F80_0001, 0x3F80_0000, 0x0000_0000, False, 0x7FC0_0000, 1),
    (0x3F80_0000, 0xFFA0_0000, 0x7FC0_0000, False, 0x7FC0_0000, 1),
    (0x3F80_0000, 0x3F80_0000, 0x7FBF_FFFF, False, 0x7FC0_0000, 1),
    (0x7FC0_0000, 0x7F80_0000, 0xFF80_0000, False, 0x7FC0_0000, 0),

    # infinity times zero, whatever the addend
    (0x7F80_0000, 0x0000_0000, 0x7FC0_0000, False, 0x7FC0_0000, 1),
    (0x8000_0000, 0xFF80_0000, 0x3F80_0000, False, 0x7FC0_0000, 1),
    (0x7F80_0000, 0x0000_0000, 0x7F80_0000, True, 0x7FC0_0000, 1),

    # infinities
    (0x7F80_0000, 0x3F80_0000, 0xFF80_0000, False, 0x7FC0_0000, 1),
    (0x7F80_0000, 0x3F80_0000, 0x7F80_0000, True, 0x7FC0_0000, 1),
    (0x7F80_0000, 0x3F80_0000, 0x7F80_0000, False, 0x7F80_0000, 0),
    (0x7F80_0000, 0xBF80_0000, 0x3F80_0000, False, 0xFF80_0000, 0),
    (0x7F80_0000, 0x3F80_0000, 0x3F80_0000, True, 0xFF80_0000, 0),
    (0x3F80_0000, 0x3F80_0000, 0xFF80_0000, False, 0xFF80_0000, 0),
    (0x7F7F_FFFF, 0x7F7F_FFFF, 0xFF80_0000, False, 0xFF80_0000, 0),
]


@pytest.mark.parametrize("a, b, c, negate, result, flags", FMA_CASES)
def test_fma_literal(a, b, c, negate, result, flags):
    assert fma32(a, b, c, negate) == (result, flags)


ADD_CASES = [
    # a, b, sum, flags
    (0x3F80_0000, 0x4000_0000, 0x4040_0000, 0),
    (0x3F80_0000, 0xBF80_0000, 0x0000_0000, 0),
    (0x8000_0000, 0x8000_0000, 0x8000_0000, 0),
    (0x8000_0000, 0x0000_0000, 0x0000_0000, 0),
    (0x3F80_0000, 0x3380_0000, 0x3F80_0000, 0),
    (0x3F80_0001, 0x3380_0000, 0x3F80_0002, 0),
    (0x4B80_0000, 0x3F80_0000, 0x4B80_0000, 0),
    (0x4B80_0001, 0x3F80_0000, 0x4B80_0002, 0),
    (0x3F80_0000, 0xBF7F_FFFF, 0x3380_0000, 0),
    (0x7F7F_FFFF, 0x7F7F_FFFF, 0x7F80_0000, 2),
    (0x7F7F_FFFF, 0x7300_0000, 0x7F80_0000, 2),
    (0x0080_0001, 0x8080_0000, 0x0000_0000, 4),
    (0x8080_0001, 0x0080_0000, 0x8000_0000, 4),
    (0x0100_0000, 0x80FF_FFFF, 0x0000_0000, 4),
    (0x0100_0000, 0x8080_0000, 0x0080_0000, 0),
    (0x0080_0000, 0x8040_0000, 0x0080_0000, 0),
    (0x0000_0001, 0x0000_0001, 0x0000_0000, 0),
    (0x7F80_0000, 0xFF80_0000, 0x7FC0_0000, 1),
    (0xFF80_0000, 0xFF80_0000, 0xFF80_0000, 0),
    (0x7FC0_0000, 0x7F80_0001, 0x7FC0_0000, 1),
    (0xFFFF_FFFF, 0x3F80_0000, 0x7FC0_0000, 0),
]


@pytest.mark.parametrize("a, b, total, flags", ADD_CASES)
def test_add_literal(a, b, total, flags):
    assert add32(a, b) == (total, flags)
    assert add32(b, a) == (total, flags)


# ----------------------------------------------------------------------------
# Cross-check against double arithmetic
# ----------------------------------------------------------------------------

def random_normal(rng, low, high):
    exponent = rng.randint(low, high)
    return rng.getrandbits(1) << 31 | (exponent + 127) << 23 | rng.getrandbits(23)


def exact_double(a, b, c):
    # The cast to single is a correct reference only when the double sum is exact.
    x, y, z = to_float(a), to_float(b), to_float(c)
    total = x * y + z
    if Fraction(total) != Fraction(x) * Fraction(y) + Fraction(z):
        return None
    if total != 0 and not 2.0 ** -126 <= abs(total) < 2.0 ** 128:
        return None
    return total


def test_fma_against_double():
    rng = random.Random(11)
    checked = 0
    for _ in range(30000):
        a = random_normal(rng, -60, 60)
        b = random_normal(rng, -60, 60)
        shift = rng.choice([0, rng.randint(-30, 6)])
        exponent = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 254 + shift
        c = 0 if shift == 0 and rng.random() < 0.2 else random_normal(rng, max(-126, exponent), max(-126, exponent))
        negate = bool(rng.getrandbits(1))
        total = exact_double(a ^ (0x8000_0000 if negate else 0), b, c)
        if total is None:
            continue
        assert fma32(a, b, c, negate) == (to_bits(total), 0), (hex(a), hex(b), hex(c), negate)
        checked += 1
    assert checked > 5000


def test_add_against_double():
    rng = random.Random(12)
    checked = 0
    for _ in range(10000):
        a = random_normal(rng, -100, 100)
        exponent = ((a >> 23) & 0xFF) - 127 + rng.randint(-28, 28)
        b = random_normal(rng, exponent, exponent)
        total = exact_double(a, model.ONE, b)
        if total is None:
            continue
        assert add32(a, b) == (to_bits(total), 0), (hex(a), hex(b))
        checked += 1
    assert checked > 5000


# ----------------------------------------------------------------------------
# Job level
# ----------------------------------------------------------------------------

def fill_banks(array, word):
    for pair in range(4):
        beats = [word(2 * pair + 1, address) << 64 | word(2 * pair, address) for address in range(256)]
        array.load(pair, 0, 1, beats)


def small_integer(rng):
    return to_bits(float(rng.randint(-8, 8)))


def lanes(array, tile, address):
    word = array.banks[tile][address]
    return word & 0xFFFF_FFFF, word >> 32


def direct_pe(terms):
    partials = [0] * 5
    for k, (a, b, negate) in enumerate(terms):
        addend = partials[k % 5] if k >= 5 else 0
        partials[k % 5], _ = fma32(a, b, addend, negate)
    left = add32(partials[0], partials[1])[0]
    right = add32(partials[2], partials[3])[0]
    return add32(add32(left, right)[0], partials[4])[0]


def direct_reduce(pe_sums):
    chain = add32(pe_sums[0], pe_sums[1])[0]
    for tile in range(1, 8):
        chain = add32(chain, add32(pe_sums[2 * tile], pe_sums[2 * tile + 1])[0])[0]
    return chain


@pytest.mark.parametrize("terms", [1, 2, 5, 6, 256])
def test_job_direct(terms):
    rng = random.Random(terms)
    array = model.Array()
    fill_banks(array, lambda bank, address: random_normal(rng, -8, 8) << 32 | random_normal(rng, -8, 8))
    constant = 0x3FC0_0000
    array.tile_write(0xFF, model.context_address(0, 2, 0), model.control_word(model.SRC_LANE0, model.SRC_LANE1))
    array.tile_write(0xFF, model.context_address(1, 2, 0),
                     model.control_word(model.SRC_LANE1, model.SRC_CONSTANT, odd_negate=True))
    array.tile_write(0xFF, model.context_address(1, 2, 1), constant)
    start, stride = 200, 3

    pe_sums = []
    for tile in range(8):
        addresses = [(start + stride * k) % 256 for k in range(terms)]
        words = [lanes(array, tile, address) for address in addresses]
        pe_sums.append(direct_pe([(lane0, lane1, False) for lane0, lane1 in words]))
        pe_sums.append(direct_pe([(lane1, constant, bool(k & 1)) for k, (_, lane1) in enumerate(words)]))

    desc0, desc1 = model.job_descriptor(terms, start, stride, context=2, collect=True)
    assert array.job(desc0, desc1) == [pe_sums[2 * t + 1] << 32 | pe_sums[2 * t] for t in range(8)]
    desc0, desc1 = model.job_descriptor(terms, start, stride, context=2)
    assert array.job(desc0, desc1)[0] & 0xFFFF_FFFF == direct_reduce(pe_sums)


@pytest.mark.parametrize("terms", [1, 2, 5, 6, 256])
def test_job_exact_integers(terms):
    rng = random.Random(100 + terms)
    array = model.Array()
    fill_banks(array, lambda bank, address: small_integer(rng) << 32 | small_integer(rng))
    desc0, desc1 = model.job_descriptor(terms, start=7, stride=1)
    expected = 0
    for tile in range(8):
        for k in range(terms):
            lane0 = to_float(lanes(array, tile, (7 + k) % 256)[0])
            expected += 2 * lane0 * lane0
    assert array.job(desc0, desc1) == [to_bits(expected)]


def test_complex_covariance():
    rng = random.Random(5)
    samples, bank = 128, 6
    array = model.Array()
    fill_banks(array, lambda b, address: small_integer(rng) << 32 | small_integer(rng))
    real = model.control_word(model.SRC_LANE0, model.SRC_BCAST, model.SRC_LANE1, model.SRC_BCAST)
    imaginary = model.control_word(model.SRC_LANE1, model.SRC_BCAST, model.SRC_LANE0, model.SRC_BCAST,
                                   odd_negate=True)
    array.tile_write(0xFF, model.context_address(0, 3, 0), real)
    array.tile_write(0xFF, model.context_address(1, 3, 0), imaginary)
    desc0, desc1 = model.job_descriptor(2 * samples, start=0, stride=1, bcast=model.BCAST_ALTERNATE,
                                        bcast_bank=bank, collect=True, repeat=True, context=3)
    beats = array.job(desc0, desc1)

    def sample(tile, address):
        lane0, lane1 = lanes(array, tile, address)
        return complex(to_float(lane0), to_float(lane1))

    for tile in range(8):
        expected = sum(sample(tile, i) * sample(bank, i).conjugate() for i in range(samples))
        assert beats[tile] == to_bits(expected.imag) << 32 | to_bits(expected.real)
    assert array.flags == 0


def test_collect_reduce_consistent():
    rng = random.Random(6)
    array = model.Array()
    fill_banks(array, lambda bank, address: random_normal(rng, -20, 20) << 32 | random_normal(rng, -20, 20))
    array.tile_write(0xFF, model.context_address(1, 0, 0), model.control_word(model.SRC_LANE1, model.SRC_BCAST))
    for terms in (3, 17, 100):
        desc0, desc1 = model.job_descriptor(terms, start=terms, stride=5, bcast=model.BCAST_LANE1, bcast_bank=2)
        collected = array.job(desc0 | 1 << 8, desc1)
        collect_flags = list(array.pe_flags)
        reduced = array.job(desc0, desc1)[0]
        assert array.pe_flags == collect_flags
        pe_sums = [beat >> (32 * half) & 0xFFFF_FFFF for beat in collected for half in (0, 1)]
        assert reduced & 0xFFFF_FFFF == direct_reduce(pe_sums)
        assert reduced >> 32 & ~0x7 == 0


def test_reduce_flags_follow_chain():
    array = model.Array()
    fill_banks(array, lambda bank, address: 0x3F80_0000 << 32 | 0x3F80_0000)
    array.load(2, 9, 1, [0x7F00_0000_7F00_0000 << 64 | 0x3F80_0000_3F80_0000])
    desc0, desc1 = model.job_descriptor(1, start=9)
    assert array.job(desc0, desc1) == [0x2_7F80_0000]
    assert array.tile_flags == [0, 0, 0, 0, 0, 2, 0, 0]
    assert array.flags == 2

    array.tile_write(0x20, model.TILE_FLAGS_ADDRESS, 0x2)
    assert array.tile_flags == [0] * 8
    array.clear_flags(0x2)
    assert array.flags == 0

    # tiny sums: the chain add alone underflows
    array.load(0, 10, 1, [0x0100_0001_3F80_0000 << 64 | 0x8100_0000_3F80_0000])
    array.tile_write(0xFF, model.context_address(0, 1, 0), model.control_word(model.SRC_LANE1, model.SRC_LANE0))
    array.tile_write(0xFF, model.context_address(1, 1, 0), model.control_word(model.SRC_ZERO, model.SRC_ZERO))
    array.load(1, 10, 1, [0])
    array.load(2, 10, 1, [0])
    array.load(3, 10, 1, [0])
    desc0, desc1 = model.job_descriptor(1, start=10, context=1)
    assert array.job(desc0, desc1) == [0x4_0000_0000]
    assert array.tile_flags == [0, 4, 0, 0, 0, 0, 0, 0]


def test_switchbox_sources():
    rng = random.Random(7)
    array = model.Array()
    fill_banks(array, lambda bank, address: small_integer(rng) << 32 | small_integer(rng))
    stream = [rng.getrandbits(1) << 31 | rng.randint(0x3F80_0000, 0x4100_0000) & 0xFFF8_0000 for _ in range(12)]
    one = 0x3F80_0000
    terms = 10
    contexts = {
        (0, 0): (model.control_word(model.SRC_LANE0, model.SRC_CONSTANT), one),
        (0, 1): (model.control_word(model.SRC_NEIGHBOR, model.SRC_CONSTANT), one),
        (1, 0): (model.control_word(model.SRC_PREVIOUS_BCAST, model.SRC_BCAST), 0),
        (1, 1): (model.control_word(model.SRC_LANE1, model.SRC_OWN_FORWARD), 0),
        (2, 0): (model.control_word(model.SRC_ZERO, model.SRC_LANE0, model.SRC_LANE0, model.SRC_LANE0), 0),
        (2, 1): (model.control_word(model.SRC_NEIGHBOR, model.SRC_NEIGHBOR, model.SRC_CONSTANT,
                                    model.SRC_CONSTANT, even_negate=True), one),
    }
    for (tile, pe), (control, constant) in contexts.items():
        array.tile_write(1 << tile, model.context_address(pe, 4, 0), control)
        array.tile_write(1 << tile, model.context_address(pe, 4, 1), constant)
    desc0, desc1 = model.job_descriptor(terms, start=50, stride=2, bcast=model.BCAST_STREAM,
                                        collect=True, context=4)
    beats = [sum(word << (32 * lane) for lane, word in enumerate(stream[4 * i:4 * i + 4])) for i in range(3)]
    sums = [to_float(beat >> (32 * half) & 0xFFFF_FFFF) for beat in array.job(desc0, desc1, beats)
            for half in (0, 1)]

    def lane(tile, k, index):
        return to_float(lanes(array, tile, 50 + 2 * k)[index])

    bcast = [to_float(word) for word in stream]
    assert sums[0] == sum(lane(0, k, 0) for k in range(terms))
    assert sums[1] == sum(lane(0, k, 0) for k in range(terms - 1))
    assert sums[2] == sum(bcast[k - 1] * bcast[k] for k in range(1, terms))
    assert sums[3] == sum(lane(1, k, 1) * lane(1, k - 1, 1) for k in range(1, terms))
    assert sums[4] == sum(lane(2, k, 0) ** 2 for k in range(1, terms, 2))
    assert sums[5] == sum(-lane(2, k - 1, 0) ** 2 for k in range(2, terms, 2)) + terms // 2


def test_repeat_and_alternate_lanes():
    array = model.Array()
    fill_banks(array, lambda bank, address: to_bits(2.0 + bank) << 32 | to_bits(float(address + 1)))
    array.tile_write(0xFF, model.context_address(0, 0, 0), model.control_word(model.SRC_BCAST, model.SRC_LANE0))
    array.tile_write(0xFF, model.context_address(1, 0, 0), model.control_word(model.SRC_ZERO, model.SRC_ZERO))
    desc0, desc1 = model.job_descriptor(5, start=254, stride=1, bcast=model.BCAST_ALTERNATE,
                                        bcast_bank=3, repeat=True)
    addresses = [254, 254, 255, 255, 0]
    bcast = [float(address + 1) if k % 2 == 0 else 5.0 for k, address in enumerate(addresses)]
    expected = 8 * sum(b * (address + 1) for b, address in zip(bcast, addresses))
    assert array.job(desc0, desc1) == [to_bits(expected)]


def test_load_wraps_and_pairs():
    array = model.Array(bank_fill=0)
    array.load(3, 250, 4, [index << 64 | index + 100 for index in range(3)])
    assert array.banks[6][250] == 100 and array.banks[7][250] == 0
    assert array.banks[6][254] == 101 and array.banks[7][254] == 1
    assert array.banks[6][2] == 102 and array.banks[7][2] == 2


def test_tile_register_map():
    array = model.Array(context_depth=8)
    array.tile_write(0x81, 0x3F, 0xDEAD_BEEF)
    array.tile_write(0x81, model.context_address(1, 7, 0), 0xFFFF_FFFF)
    array.tile_write(0x81, model.context_address(1, 7, 1), 0x1234_5678)
    array.tile_write(0x81, 0x41, 0x7)
    assert array.tile_read(0, 0x3F) == 0
    assert array.tile_read(7, model.context_address(1, 7, 0)) == 0x7F7F
    assert array.tile_read(7, model.context_address(1, 7, 1)) == 0x1234_5678
    assert array.tile_read(6, model.context_address(1, 7, 1)) == 0
    assert array.tile_read(0, 0x41) == 0


def test_descriptor_checks():
    array = model.Array(bank_fill=0)
    desc0, desc1 = model.job_descriptor(4)
    with pytest.raises(ValueError):
        array.job(desc0 | 3, desc1)
    with pytest.raises(ValueError):
        array.job(desc0 | 5 << 2, desc1)
    with pytest.raises(ValueError):
        array.job(desc0 | 8 << 10, desc1)
    with pytest.raises(ValueError):
        array.job(desc0 & ~(0x1FF << 16), desc1)
    with pytest.raises(ValueError):
        array.job(desc0 & ~(0x1FF << 16) | 257 << 16, desc1)
    with pytest.raises(ValueError):
        array.job(desc0 | model.BCAST_STREAM << 2, desc1, [0, 0])
    with pytest.raises(ValueError):
        model.Array().job(desc0, desc1)


# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------

def records(name):
    lines = (CASES / name).read_text().splitlines()
    return lines, [line.split() for line in lines if line and not line.startswith("#")]


def test_fma_vectors():
    lines, rows = records("fma_vectors.txt")
    assert lines[0].startswith("# Generated by model/gen_vectors.py")
    assert len(rows) >= 2900
    for a, b, c, negate, result, flags in rows:
        assert fma32(int(a, 16), int(b, 16), int(c, 16), negate == "1") == (int(result, 16), int(flags, 16))
    assert {row[5] for row in rows} == {"0", "1", "2", "4"}


def test_add_vectors():
    lines, rows = records("add_vectors.txt")
    assert lines[0].startswith("# Generated by model/gen_vectors.py")
    assert len(rows) >= 1900
    for a, b, total, flags in rows:
        assert add32(int(a, 16), int(b, 16)) == (int(total, 16), int(flags, 16))


def test_fp_special_replay():
    _, rows = records("fp_special.txt")
    array = model.Array()
    expected, beats, jobs = [], [], 0
    for index, row in enumerate(rows):
        if row[0] == "load":
            count = int(row[3])
            data = [int(line[1], 16) for line in rows[index + 1:index + 1 + count]]
            array.load(int(row[1]), int(row[2]), 1, data)
        elif row[0] == "write":
            array.tile_write(int(row[1], 16), int(row[2], 16), int(row[3], 16))
        elif row[0] == "job":
            beats += array.job(int(row[1], 16), int(row[2], 16))
            jobs += 1
        elif row[0] == "beat":
            expected.append(int(row[1], 16))
        elif row[0] == "flags":
            assert int(row[1], 16) == array.flags
    assert beats == expected
    assert jobs <= 30


def test_vectors_up_to_date(tmp_path):
    gen_vectors.generate(gen_vectors.DEFAULT_SEED, tmp_path)
    for name in ("fma_vectors.txt", "add_vectors.txt", "fp_special.txt"):
        assert (tmp_path / name).read_text() == (CASES / name).read_text(), name
