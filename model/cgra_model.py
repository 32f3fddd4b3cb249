# ============================================================================
# cgra_model.py : bit-exact reference model of the array
# ============================================================================

SIGN = 0x8000_0000
MASK32 = 0xFFFF_FFFF
MASK64 = 0xFFFF_FFFF_FFFF_FFFF
POSITIVE_INFINITY = 0x7F80_0000
QUIET_NAN = 0x7FC0_0000
ONE = 0x3F80_0000

INVALID = 1
OVERFLOW = 2
UNDERFLOW = 4

TILES = 8
PARTIALS = 5
BANK_WORDS = 256
MAX_TERMS = 256
TILE_FLAGS_ADDRESS = 0x40
CONTROL_WRITE_MASK = 0x7F7F

KIND_JOB = 0
KIND_LOAD = 1
KIND_TILE_WRITE = 2

BCAST_NONE = 0
BCAST_STREAM = 1
BCAST_LANE0 = 2
BCAST_LANE1 = 3
BCAST_ALTERNATE = 4

SRC_LANE0 = 0
SRC_LANE1 = 1
SRC_BCAST = 2
SRC_PREVIOUS_BCAST = 3
SRC_NEIGHBOR = 4
SRC_OWN_FORWARD = 5
SRC_CONSTANT = 6
SRC_ZERO = 7


# ----------------------------------------------------------------------------
# Number format
# ----------------------------------------------------------------------------

def is_nan(value):
    return (value >> 23) & 0xFF == 0xFF and value & 0x7F_FFFF != 0


def is_signaling(value):
    return is_nan(value) and not value & 0x40_0000


def _round(negative, magnitude, exponent):
    # value = magnitude * 2**exponent, rounded to 24 bits with unbounded exponent
    length = magnitude.bit_length()
    if length > 24:
        shift = length - 24
        quotient = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
        if quotient >> 24:
            quotient >>= 1
            shift += 1
        magnitude = quotient
        exponent += shift
    else:
        magnitude <<= 24 - length
        exponent -= 24 - length

    sign = SIGN if negative else 0
    biased = exponent + 150
    if biased >= 0xFF:
        return sign | POSITIVE_INFINITY, OVERFLOW
    if biased <= 0:
        return sign, UNDERFLOW
    return sign | biased << 23 | magnitude & 0x7F_FFFF, 0


def fma32(a, b, c, negate=False):
    a &= MASK32
    b &= MASK32
    c &= MASK32
    if negate:
        a ^= SIGN

    flags = INVALID if any(is_signaling(x) for x in (a, b, c)) else 0

    # classify, subnormals read as zero
    signs = [x >> 31 for x in (a, b, c)]
    exponents = [(x >> 23) & 0xFF for x in (a, b, c)]
    fractions = [x & 0x7F_FFFF for x in (a, b, c)]
    zero = [e == 0 for e in exponents]
    infinite = [e == 0xFF and f == 0 for e, f in zip(exponents, fractions)]
    product_sign = signs[0] ^ signs[1]

    # specials
    if (infinite[0] and zero[1]) or (zero[0] and infinite[1]):
        flags |= INVALID
    if any(is_nan(x) for x in (a, b, c)) or flags & INVALID:
        return QUIET_NAN, flags
    product_infinite = infinite[0] or infinite[1]
    if product_infinite and infinite[2] and product_sign != signs[2]:
        return QUIET_NAN, INVALID
    if product_infinite:
        return product_sign << 31 | POSITIVE_INFINITY, 0
    if infinite[2]:
        return c, 0

    # exact sum
    significands = [0 if z else f | 0x80_0000 for z, f in zip(zero, fractions)]
    product = significands[0] * significands[1]
    product_exponent = exponents[0] + exponents[1] - 300
    addend = significands[2]
    addend_exponent = exponents[2] - 150
    exponent = min(product_exponent, addend_exponent)
    product <<= product_exponent - exponent
    addend <<= addend_exponent - exponent
    total = (-product if product_sign else product) + (-addend if signs[2] else addend)

    if total == 0:
        return (SIGN if product_sign and signs[2] else 0), 0
    return _round(total < 0, abs(total), exponent)


def add32(a, b):
    return fma32(a, ONE, b)


# ----------------------------------------------------------------------------
# Descriptors
# ----------------------------------------------------------------------------

def job_descriptor(terms, start=0, stride=1, bcast=BCAST_NONE, bcast_bank=0,
                   collect=False, repeat=False, context=0):
    desc0 = (KIND_JOB | bcast << 2 | bcast_bank << 5 | int(collect) << 8
             | int(repeat) << 9 | context << 10 | (terms & 0x1FF) << 16)
    desc1 = start & 0xFF | (stride & 0xFF) << 8
    return desc0, desc1


def control_word(even_a, even_b, odd_a=None, odd_b=None, even_negate=False,
                 odd_negate=False):
    odd_a = even_a if odd_a is None else odd_a
    odd_b = even_b if odd_b is None else odd_b
    return (even_a | even_b << 3 | int(even_negate) << 6
            | odd_a << 8 | odd_b << 11 | int(odd_negate) << 14)


def context_address(pe, index, word):
    return pe << 5 | index << 1 | word


# ----------------------------------------------------------------------------
# Array
# ----------------------------------------------------------------------------

class Array:

    def __init__(self, context_depth=8, bank_fill=None):
        self.context_depth = context_depth
        self.bank_fill = bank_fill
        self.banks = [[None] * BANK_WORDS for _ in range(TILES)]
        self.contexts = [[[[0, 0] for _ in range(context_depth)] for _ in range(2)]
                         for _ in range(TILES)]
        self.tile_flags = [0] * TILES
        self.flags = 0
        self.pe_sums = [0] * (2 * TILES)
        self.pe_flags = [0] * (2 * TILES)

    # bank load
    def load(self, pair, start, stride, beats):
        if not 0 <= pair < 4:
            raise ValueError(f"bank pair {pair} out of range")
        if not 1 <= len(beats) <= MAX_TERMS:
            raise ValueError(f"{len(beats)} load beats, 1 to 256 allowed")
        for index, beat in enumerate(beats):
            address = (start + stride * index) % BANK_WORDS
            self.banks[2 * pair][address] = beat & MASK64
            self.banks[2 * pair + 1][address] = (beat >> 64) & MASK64

    # tile configuration write
    def tile_write(self, mask, address, data):
        if not mask & 0xFF:
            raise ValueError("tile write with an empty tile mask")
        data &= MASK32
        for tile in range(TILES):
            if not mask >> tile & 1:
                continue
            if address < 0x40:
                pe, index, word = address >> 5 & 1, address >> 1 & 0xF, address & 1
                if index < self.context_depth:
                    self.contexts[tile][pe][index][word] = data & CONTROL_WRITE_MASK if word == 0 else data
            elif address == TILE_FLAGS_ADDRESS:
                self.tile_flags[tile] &= ~data & 0x7

    def tile_read(self, tile, address):
        if address < 0x40:
            pe, index, word = address >> 5 & 1, address >> 1 & 0xF, address & 1
            return self.contexts[tile][pe][index][word] if index < self.context_depth else 0
        if address == TILE_FLAGS_ADDRESS:
            return self.tile_flags[tile]
        return 0

    # FLAGS register, write 1 to clear
    def clear_flags(self, data):
        self.flags &= ~data & 0x7

    def _bank_word(self, tile, address):
        word = self.banks[tile][address]
        if word is None:
            if self.bank_fill is None:
                raise ValueError(f"bank {tile} address {address:#04x} read before it was written")
            return self.bank_fill
        return word

    def job(self, desc0, desc1, stream_beats=None):
        desc0 &= MASK32
        desc1 &= MASK32
        kind = desc0 & 0x3
        bcast = desc0 >> 2 & 0x7
        bcast_bank = desc0 >> 5 & 0x7
        collect = desc0 >> 8 & 1
        repeat = desc0 >> 9 & 1
        context = desc0 >> 10 & 0xF
        terms = desc0 >> 16 & 0x1FF
        start = desc1 & 0xFF
        stride = desc1 >> 8 & 0xFF

        # descriptor checks
        if kind != KIND_JOB:
            raise ValueError(f"descriptor kind {kind} is not a job")
        if bcast > BCAST_ALTERNATE:
            raise ValueError(f"broadcast source {bcast} is invalid")
        if context >= self.context_depth:
            raise ValueError(f"context index {context} beyond depth {self.context_depth}")
        if not 1 <= terms <= MAX_TERMS:
            raise ValueError(f"term count {terms} is invalid")

        # load stream words
        stream = []
        if bcast == BCAST_STREAM:
            needed = (terms + 3) // 4
            if stream_beats is None or len(stream_beats) != needed:
                raise ValueError(f"a stream job of {terms} terms takes {needed} beats")
            for beat in stream_beats:
                stream += [(beat >> 32 * lane) & MASK32 for lane in range(4)]

        # terms
        pes = 2 * TILES
        partials = [[0] * PARTIALS for _ in range(pes)]
        job_flags = [0] * pes
        previous_a = [0] * pes
        previous_bcast = 0
        for k in range(terms):
            address = (start + stride * (k // 2 if repeat else k)) % BANK_WORDS
            bank_data = [self._bank_word(tile, address) for tile in range(TILES)]
            if bcast == BCAST_NONE:
                bcast_data = 0
            elif bcast == BCAST_STREAM:
                bcast_data = stream[k]
            else:
                lane = (bcast == BCAST_LANE1) or (bcast == BCAST_ALTERNATE and k & 1)
                bcast_data = bank_data[bcast_bank] >> (32 if lane else 0) & MASK32

            current_a = [0] * pes
            for pe in range(pes):
                tile = pe // 2
                control, constant = self.contexts[tile][pe & 1][context]
                field = control >> (8 if k & 1 else 0)
                negate = bool(field >> 6 & 1)
                sources = {
                    SRC_LANE0: bank_data[tile] & MASK32,
                    SRC_LANE1: bank_data[tile] >> 32,
                    SRC_BCAST: bcast_data,
                    SRC_PREVIOUS_BCAST: previous_bcast,
                    SRC_NEIGHBOR: previous_a[pe - 1] if pe > 0 else 0,
                    SRC_OWN_FORWARD: previous_a[pe],
                    SRC_CONSTANT: constant,
                    SRC_ZERO: 0,
                }
                operand_a = sources[field & 0x7]
                operand_b = sources[field >> 3 & 0x7]
                current_a[pe] = operand_a

                slot = k % PARTIALS
                addend = partials[pe][slot] if k >= PARTIALS else 0
                result, flags = fma32(operand_a, operand_b, addend, negate)
                partials[pe][slot] = result
                job_flags[pe] |= flags

            previous_a = current_a
            previous_bcast = bcast_data

        # partial merge, unused partials are +0
        for pe in range(pes):
            partial = partials[pe]
            left, flags_left = add32(partial[0], partial[1])
            right, flags_right = add32(partial[2], partial[3])
            pair, flags_pair = add32(left, right)
            total, flags_total = add32(pair, partial[4])
            self.pe_sums[pe] = total
            self.pe_flags[pe] = job_flags[pe] | flags_left | flags_right | flags_pair | flags_total

        # chain
        beats = []
        if collect:
            for tile in range(TILES):
                self.tile_flags[tile] |= self.pe_flags[2 * tile] | self.pe_flags[2 * tile + 1]
                self.flags |= self.pe_flags[2 * tile] | self.pe_flags[2 * tile + 1]
                beats.append(self.pe_sums[2 * tile + 1] << 32 | self.pe_sums[2 * tile])
            return beats

        chain_data, chain_flags = 0, 0
        for tile in range(TILES):
            tile_sum, tile_add_flags = add32(self.pe_sums[2 * tile], self.pe_sums[2 * tile + 1])
            own_flags = self.pe_flags[2 * tile] | self.pe_flags[2 * tile + 1] | tile_add_flags
            if tile == 0:
                chain_data, chain_flags = tile_sum, own_flags
            else:
                chain_data, chain_add_flags = add32(chain_data, tile_sum)
                own_flags |= chain_add_flags
                chain_flags |= own_flags
            self.tile_flags[tile] |= own_flags
        self.flags |= chain_flags
        return [chain_flags << 32 | chain_data]
