import cmath
import math

from nias_model import (LANES_PER_BEAT, TAG_START, gold_sequence, k0_offset, filler_start,
                        plan_descriptor)

AMPLITUDE = 4096.0
ODD_PILOT_SIGMA = 20.0
INT16_MIN = -32768
INT16_MAX = 32767


def rate_match(code_bits, k0, ncb, zc, filler, length):
    """Bit selection of TS 38.212, section 5.4.2.1: read from k0, skip fillers, wrap at ncb."""
    first_filler = filler_start(zc, filler)
    output = []
    k = 0
    while len(output) < length:
        position = (k0 + k) % ncb
        if not first_filler <= position < first_filler + filler:
            output.append(code_bits[position])
        k += 1
    return output


def interleave(bits, qm):
    """Bit interleaving of TS 38.212, section 5.4.2.2."""
    per_stream = len(bits) // qm
    output = [0] * len(bits)
    for i in range(qm):
        for j in range(per_stream):
            output[i + j * qm] = bits[i * per_stream + j]
    return output


def modulate(bits, qm):
    """Modulation mapping of TS 38.211, section 5.1, as complex symbols of unit average power."""
    symbols = []
    for j in range(0, len(bits), qm):
        b = [1 - 2 * bit for bit in bits[j:j + qm]]
        if qm == 2:
            value = complex(b[0], b[1]) / math.sqrt(2)
        elif qm == 4:
            value = complex(b[0] * (2 - b[2]), b[1] * (2 - b[3])) / math.sqrt(10)
        else:
            value = complex(b[0] * (4 - b[2] * (2 - b[4])),
                            b[1] * (4 - b[3] * (2 - b[5]))) / math.sqrt(42)
        symbols.append(value)
    return symbols


def clip16(value):
    return max(INT16_MIN, min(INT16_MAX, int(round(value))))


def pack_lanes(lanes):
    data = 0
    for lane, (i, q) in enumerate(lanes):
        data |= (((i & 0xFFFF) << 16) | (q & 0xFFFF)) << (32 * lane)
    return data


def make_tag(stream, row, symbol, index, start, reserved=0):
    return (stream | (row << 3) | (symbol << 7) | (index << 11)
            | (TAG_START if start else 0) | (reserved << 18))


class Transmitter:
    """Builds the REs that the front end delivers for one descriptor."""

    def __init__(self, rng):
        self.rng = rng

    def code_bits(self, ncb):
        return [self.rng.getrandbits(1) for _ in range(ncb)]

    def channel(self, width):
        rng = self.rng
        gain = [0.8 * cmath.exp(2j * math.pi * rng.random())]
        delay = [0.0]
        for _ in range(2):
            gain.append(rng.uniform(0.05, 0.25) * cmath.exp(2j * math.pi * rng.random()))
            delay.append(rng.uniform(0.2, 2.0) / 480.0)
        scale = AMPLITUDE * rng.uniform(0.85, 1.15)
        return [scale * sum(g * cmath.exp(-2j * math.pi * k * d) for g, d in zip(gain, delay))
                for k in range(width)]

    def noise(self, sigma):
        if sigma <= 0:
            return 0j
        return complex(self.rng.gauss(0.0, sigma), self.rng.gauss(0.0, sigma))

    def junk(self):
        rng = self.rng
        return (rng.randint(-12000, 12000), rng.randint(-12000, 12000))

    def symbols_for(self, desc, period, rows, c_init, code_bits, sigma=0.0, data_sigma=None):
        """Per symbol t: (row, symbol, the 12P REs as (I, Q)).

        data_sigma, when given, is the noise of the data REs alone, which the estimate
        does not see.
        """
        plan, pieces = plan_descriptor(desc, period, rows)
        width = 12 * desc.prb
        qm = desc.bits_per_symbol
        piece_res = {}
        for piece in pieces:
            if not piece.kept:
                continue
            nd = (piece.length - 1) * width
            k0 = k0_offset(piece.rv, desc.ncb, desc.zc)
            selected = rate_match(code_bits, k0, desc.ncb, desc.zc, desc.filler, nd * qm)
            interleaved = interleave(selected, qm)
            scrambling = gold_sequence(c_init, len(interleaved))
            scrambled = [bit ^ c for bit, c in zip(interleaved, scrambling)]
            values = modulate(scrambled, qm)
            h = self.channel(width)
            dmrs = []
            for k in range(width):
                if k % 2 == 0:
                    value = h[k] + self.noise(sigma)
                else:
                    value = self.noise(ODD_PILOT_SIGMA)
                dmrs.append((clip16(value.real), clip16(value.imag)))
            data = []
            for j, x in enumerate(values):
                value = h[j % width] * x + self.noise(sigma if data_sigma is None else data_sigma)
                data.append((clip16(value.real), clip16(value.imag)))
            piece_res[piece.index] = (dmrs, data)
        symbols = []
        for t, symbol_plan in enumerate(plan):
            piece = symbol_plan.piece
            if symbol_plan.role == "dmrs":
                res = piece_res[piece.index][0]
            elif symbol_plan.role == "data":
                offset = (t - piece.first - 1) * width
                res = piece_res[piece.index][1][offset:offset + width]
            else:
                res = [self.junk() for _ in range(width)]
            symbols.append((symbol_plan.row, symbol_plan.symbol, res))
        return symbols

    def beats(self, desc, symbols, junk_reserved=False):
        """Ingress beats (tag, data) in time order."""
        output = []
        per_symbol = desc.beats_per_symbol
        for t, (row, symbol, res) in enumerate(symbols):
            for index in range(per_symbol):
                lanes = list(res[LANES_PER_BEAT * index:LANES_PER_BEAT * (index + 1)])
                while len(lanes) < LANES_PER_BEAT:
                    lanes.append(self.junk())
                reserved = self.rng.getrandbits(14) if junk_reserved else 0
                tag = make_tag(desc.stream, row, symbol, index, t == 0 and index == 0, reserved)
                output.append((tag, pack_lanes(lanes)))
        return output

    def junk_beats(self, desc):
        """Beats for a descriptor that the block must discard, with tags in sequence."""
        output = []
        per_symbol = desc.beats_per_symbol
        for t in range(desc.count * max(desc.length, 1)):
            absolute = desc.start + t
            row = (desc.row + absolute // 14) % 16
            symbol = absolute % 14
            for index in range(per_symbol):
                lanes = [self.junk() for _ in range(LANES_PER_BEAT)]
                tag = make_tag(desc.stream, row, symbol, index, t == 0 and index == 0)
                output.append((tag, pack_lanes(lanes)))
        return output
