from collections import deque

# CONSTANTS
BG2_LIFTING_SIZES = frozenset((
    2, 4, 8, 16, 32, 64, 3, 6, 12, 24, 48, 5, 10, 20, 40, 80,
    7, 14, 28, 56, 9, 18, 36, 72, 11, 22, 44, 13, 26, 52, 15, 30, 60))
K0_COEFFICIENTS = (0, 13, 25, 43)
BITS_PER_SYMBOL = (2, 4, 6)
SYMBOLS_PER_SLOT = 14
LANES_PER_BEAT = 8
LLRS_PER_OUTPUT_BEAT = 16
LLR_LIMIT = 127
MERGE_BUFFER = 64          # positions outside the filler
MERGE_REACH = 5            # data REs a slot has to empty at a run end
SEQ_MODULO = 2048
COUNTER_MAX = 0xFFFF
DESC_QUEUE_DEPTH = 2
GOLD_OFFSET = 1600

# REGISTERS
REG_ID = 0x000
REG_CONFIG = 0x004
REG_PATTERN_PERIOD = 0x008
REG_COMMIT = 0x00C
REG_SEED = 0x040
REG_PATTERN = 0x080
REG_CNT_MALFORMED = 0x100
REG_CNT_MISMATCH = 0x104
REG_CNT_EMPTY = 0x108
REG_CNT_ORPHAN = 0x10C
REG_CNT_ABORTED = 0x110
REG_ERROR_FLAGS = 0x120
REG_CORE_STATUS = 0x124
ID_VALUE = 0x4E494153
CONFIG_RESET = 0x00080010

# Event names double as the counter order and the error flag bit order.
EVENTS = ("malformed", "mismatch", "empty", "orphan", "aborted")

# TAG FIELDS
TAG_START = 1 << 17


class HazardError(Exception):
    """Raised when a stimulus would make the outcome depend on timing."""


def saturate(value, limit=LLR_LIMIT):
    return max(-limit, min(limit, value))


def sign(value):
    return (value > 0) - (value < 0)


# DESCRIPTOR
class Descriptor:
    FIELDS = (
        ("stream", 0, 3), ("row", 3, 4), ("start", 7, 4), ("length", 11, 4),
        ("count_minus_1", 15, 4), ("rv_bits", 19, 8), ("modulation", 27, 2),
        ("prb", 29, 6), ("ncb", 35, 12), ("zc", 47, 7), ("filler", 54, 10))

    def __init__(self, stream=0, row=0, start=0, length=14, count=1, rv_seq=(0, 2, 3, 1),
                 modulation=0, prb=1, ncb=4000, zc=80, filler=0):
        self.stream = stream
        self.row = row
        self.start = start
        self.length = length
        self.count = count
        self.rv_seq = tuple(rv_seq)
        self.modulation = modulation
        self.prb = prb
        self.ncb = ncb
        self.zc = zc
        self.filler = filler

    @property
    def count_minus_1(self):
        return self.count - 1

    @property
    def rv_bits(self):
        value = 0
        for index, rv in enumerate(self.rv_seq):
            value |= (rv & 3) << (2 * index)
        return value

    def pack(self):
        word = 0
        for name, low, width in self.FIELDS:
            value = getattr(self, name)
            if value < 0 or value >= (1 << width):
                raise ValueError("descriptor field %s = %d does not fit" % (name, value))
            word |= value << low
        return word

    @classmethod
    def unpack(cls, word):
        values = {}
        for name, low, width in cls.FIELDS:
            values[name] = (word >> low) & ((1 << width) - 1)
        rv_seq = [(values["rv_bits"] >> (2 * i)) & 3 for i in range(4)]
        return cls(values["stream"], values["row"], values["start"], values["length"],
                   values["count_minus_1"] + 1, rv_seq, values["modulation"], values["prb"],
                   values["ncb"], values["zc"], values["filler"])

    @property
    def bits_per_symbol(self):
        return BITS_PER_SYMBOL[self.modulation]

    @property
    def beats_per_symbol(self):
        return (12 * self.prb + LANES_PER_BEAT - 1) // LANES_PER_BEAT

    @property
    def output_beats(self):
        return (self.ncb + LLRS_PER_OUTPUT_BEAT - 1) // LLRS_PER_OUTPUT_BEAT

    def __repr__(self):
        return ("Descriptor(stream=%d, row=%d, start=%d, length=%d, count=%d, rv_seq=%s, "
                "modulation=%d, prb=%d, ncb=%d, zc=%d, filler=%d)" % (
                    self.stream, self.row, self.start, self.length, self.count,
                    list(self.rv_seq), self.modulation, self.prb, self.ncb, self.zc,
                    self.filler))


def is_malformed(desc, period, num_engines):
    return (desc.start > 13
            or desc.length < 2 or desc.length > 14
            or desc.zc not in BG2_LIFTING_SIZES
            or desc.prb == 0 or desc.prb > 40
            or desc.modulation == 3
            or desc.filler > 8 * desc.zc
            or desc.ncb <= 8 * desc.zc or desc.ncb > 50 * desc.zc
            or desc.row >= period
            or desc.stream >= num_engines)


# RATE MATCHING
def k0_offset(rv, ncb, zc):
    return (K0_COEFFICIENTS[rv] * ncb // (50 * zc)) * zc


def filler_start(zc, filler):
    return 8 * zc - filler


def circular_positions(k0, ncb, zc, filler, length):
    """Circular buffer position of rate-matched bits 0..length-1."""
    start = filler_start(zc, filler)
    non_filler = ncb - filler
    rank = k0 - min(max(k0 - start, 0), filler)
    positions = []
    for e in range(length):
        index = (rank + e) % non_filler
        positions.append(index if index < start else index + filler)
    return positions


# GOLD SEQUENCE
_x1_cache = [1] + [0] * 30
_gold_cache = {}


def _extend_x1(length):
    x1 = _x1_cache
    while len(x1) < length:
        n = len(x1) - 31
        x1.append(x1[n + 3] ^ x1[n])


def gold_sequence(c_init, length):
    """Pseudo-random sequence c(0..length-1) of TS 38.211, section 5.2.1."""
    cached = _gold_cache.get(c_init)
    if cached is not None and len(cached) >= length:
        return cached[:length]
    total = length + GOLD_OFFSET
    _extend_x1(total)
    x2 = [(c_init >> i) & 1 for i in range(31)]
    while len(x2) < total:
        n = len(x2) - 31
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    x1 = _x1_cache
    sequence = [x1[n + GOLD_OFFSET] ^ x2[n + GOLD_OFFSET] for n in range(length)]
    _gold_cache[c_init] = sequence
    return sequence[:]


# SEGMENTATION
class Piece:
    def __init__(self, index, nominal, slot, first):
        self.index = index
        self.nominal = nominal
        self.slot = slot
        self.first = first
        self.length = 0
        self.rv = 0

    @property
    def kept(self):
        return self.length >= 2

    @property
    def last(self):
        return self.first + self.length - 1


class SymbolPlan:
    def __init__(self, row, symbol, piece, role):
        self.row = row
        self.symbol = symbol
        self.piece = piece
        self.role = role


def plan_descriptor(desc, period, rows):
    """Symbols of a descriptor with their role, and its pieces (actual repetitions).

    Follows TS 38.214, section 6.1.2.1: a nominal repetition is cut at slot boundaries and
    invalid symbols, every piece counts for the RV index, and one-symbol pieces are dropped.
    """
    symbols = []
    pieces = []
    current = None
    for t in range(desc.count * desc.length):
        absolute = desc.start + t
        slot = absolute // SYMBOLS_PER_SLOT
        symbol = absolute % SYMBOLS_PER_SLOT
        row = (desc.row + slot) % period
        nominal = t // desc.length
        if (rows[row] >> symbol) & 1:
            symbols.append(SymbolPlan(row, symbol, None, "discard"))
            current = None
            continue
        if (current is None or current.nominal != nominal or current.slot != slot):
            current = Piece(len(pieces), nominal, slot, t)
            current.rv = desc.rv_seq[current.index % 4]
            pieces.append(current)
        current.length += 1
        symbols.append(SymbolPlan(row, symbol, current, None))
    for t, plan in enumerate(symbols):
        if plan.piece is None:
            continue
        if not plan.piece.kept:
            plan.role = "discard"
        elif t == plan.piece.first:
            plan.role = "dmrs"
        else:
            plan.role = "data"
    return symbols, pieces


# ENGINE ARITHMETIC
def estimate_channel(dmrs, prb, noise_floor):
    """Channel estimate h[0..12P-1] and weight (e, wm) from the DMRS symbol's REs."""
    pilots = 6 * prb
    r = [dmrs[2 * p] for p in range(pilots)]
    s = []
    for p in range(pilots):
        if p == 0:
            pair = ((r[0][0] + r[1][0]) >> 1, (r[0][1] + r[1][1]) >> 1)
        elif p == pilots - 1:
            pair = ((r[p - 1][0] + r[p][0]) >> 1, (r[p - 1][1] + r[p][1]) >> 1)
        else:
            pair = ((r[p - 1][0] + 2 * r[p][0] + r[p + 1][0]) >> 2,
                    (r[p - 1][1] + 2 * r[p][1] + r[p + 1][1]) >> 2)
        s.append(pair)
    h = []
    for p in range(pilots):
        h.append(s[p])
        if p < pilots - 1:
            h.append(((s[p][0] + s[p + 1][0]) >> 1, (s[p][1] + s[p + 1][1]) >> 1))
        else:
            h.append(s[p])
    accumulator = 0
    for p in range(pilots):
        di = r[p][0] - s[p][0]
        dq = r[p][1] - s[p][1]
        accumulator += (di * di + dq * dq) >> 8
    noise = (accumulator * (65536 // pilots)) >> 16
    floor = max(noise, noise_floor, 1)
    exponent = floor.bit_length() - 1
    if exponent >= 6:
        mantissa = (floor >> (exponent - 6)) & 63
    else:
        mantissa = (floor << (6 - exponent)) & 63
    weight = 8192 // (64 + mantissa)
    return h, exponent, weight, noise


def weigh(x, weight, shift):
    return sign(x) * ((abs(x) * weight) >> shift)


def demap(y, h, exponent, weight, llr_shift, bits):
    """Max-log LLRs of one data RE, before descrambling."""
    yi, yq = y
    hi, hq = h
    zi = yi * hi + yq * hq
    zq = yq * hi - yi * hq
    g = hi * hi + hq * hq
    shift = exponent + llr_shift
    aw = weigh(zi >> 12, weight, shift)
    bw = weigh(zq >> 12, weight, shift)
    cw = weigh(g >> 12, weight, shift)
    if bits == 2:
        llrs = [aw, bw]
    elif bits == 4:
        t = (cw * 81) >> 7
        llrs = [aw, bw, t - abs(aw), t - abs(bw)]
    else:
        t = (cw * 79) >> 7
        u = t >> 1
        llrs = [aw, bw, t - abs(aw), t - abs(bw),
                u - abs(abs(aw) - t), u - abs(abs(bw) - t)]
    return [saturate(value) for value in llrs]


class Job:
    """One actual repetition as the engine sees it."""

    def __init__(self, entry, piece):
        desc = entry.desc
        self.prb = desc.prb
        self.bits = desc.bits_per_symbol
        self.data_res = (piece.length - 1) * 12 * desc.prb
        self.rv = piece.rv
        self.k0 = k0_offset(piece.rv, desc.ncb, desc.zc)
        self.ncb = desc.ncb
        self.zc = desc.zc
        self.filler = desc.filler
        self.c_init = entry.c_init
        self.noise_floor = entry.noise_floor
        self.llr_shift = entry.llr_shift


def repetition_llrs(job, dmrs, data):
    """LLRs of one actual repetition indexed by rate-matched bit e."""
    h, exponent, weight, _ = estimate_channel(dmrs, job.prb, job.noise_floor)
    bits = job.bits
    nd = job.data_res
    scrambling = gold_sequence(job.c_init, nd * bits)
    width = 12 * job.prb
    llrs = [0] * (nd * bits)
    for j in range(nd):
        values = demap(data[j], h[j % width], exponent, weight, job.llr_shift, bits)
        for i in range(bits):
            value = values[i]
            if scrambling[j * bits + i]:
                value = -value
            llrs[i * nd + j] = value
    return llrs


def merges_streams(ncb, zc, filler):
    """Whether streams that start at one position are merged.

    They are on a buffer of up to 64 positions outside the filler, and where the
    shortest time a stream's slot has to empty at a run end is under five data REs,
    with the banks swapped past the filler as the combiner chooses.
    """
    if ncb - filler <= MERGE_BUFFER:
        return True
    start = filler_start(zc, filler)
    run1 = ncb - 8 * zc
    if filler == 0 or start == 0:
        return False
    first0, last0 = min(start, 8), (start - 1) % 8 + 1
    first1, last1 = min(run1, 8), (run1 - 1) % 8 + 1
    if ((start + 7) // 8 + (run1 + 7) // 8) % 2 == 0:
        least = min(last0 + first1, last1 + first0)
    else:
        least = max(min(first0, last0 + first1), min(first1, last1 + first0))
    return least < MERGE_REACH


def merged_llrs(positions, llrs, streams, merge):
    """LLRs as the aligners pack them, and the streams that pack.

    Under merge, streams that start at one position meet one position at every data
    RE. The lowest of them packs the saturated sum of their LLRs of each data RE, and
    the others pack nothing.
    """
    data_res = len(llrs) // streams
    lead = list(range(streams))
    if merge:
        for stream in range(streams):
            for other in range(stream):
                if positions[other * data_res] == positions[stream * data_res]:
                    lead[stream] = other
                    break
    values = list(llrs)
    for stream in range(streams):
        if lead[stream] != stream:
            continue
        members = [other for other in range(streams) if lead[other] == stream]
        for j in range(data_res):
            values[stream * data_res + j] = saturate(sum(llrs[other * data_res + j] for other in members))
    return values, [stream for stream in range(streams) if lead[stream] == stream]


def combine_words(positions, llrs, streams, merge=False):
    """Soft-buffer words of one piece in the combiner's order.

    Each packing bit stream packs its LLRs into words of eight as the aligner does. A
    word is closed by the first LLR that cannot join it, or by the end of the piece,
    and the words are ordered by the data RE index of their last LLR, then by stream.
    """
    data_res = len(llrs) // streams
    values, packing = merged_llrs(positions, llrs, streams, merge)
    words = []
    for stream in packing:
        address = None
        lanes = {}
        last = 0
        for j in range(data_res):
            e = stream * data_res + j
            position = positions[e]
            if address is not None and (position // 8 != address or position % 8 in lanes):
                words.append((last, stream, address, lanes))
                address = None
            if address is None:
                address = position // 8
                lanes = {}
            lanes[position % 8] = values[e]
            last = j
        if address is not None:
            words.append((last, stream, address, lanes))
    words.sort(key=lambda word: (word[0], word[1]))
    return words


def apply_words(soft, words):
    for _, _, address, lanes in words:
        for lane, value in lanes.items():
            position = 8 * address + lane
            soft[position] = saturate(soft[position] + value)


class CodeBlock:
    def __init__(self, entry):
        self.entry = entry
        self.soft = [0] * entry.desc.ncb
        self.order_sensitive = []
        self.order_changes = {"bit order": 0, "streams reversed": 0}
        self.revisits = 0
        self.snapshots = []

    def combine(self, job, llrs):
        positions = circular_positions(job.k0, job.ncb, job.zc, job.filler, len(llrs))
        soft = self.soft
        before = soft[:]
        merge = merges_streams(job.ncb, job.zc, job.filler)
        words = combine_words(positions, llrs, job.bits, merge)
        apply_words(soft, words)

        # Other orders, to show which cases depend on the combiner's. Where
        # streams merge, their words reversed or kept apart must differ too.
        bit_order = before[:]
        for position, value in zip(positions, llrs):
            bit_order[position] = saturate(bit_order[position] + value)
        apart = combine_words(positions, llrs, job.bits)
        reversed_streams = before[:]
        apply_words(reversed_streams, sorted(apart, key=lambda word: (word[0], -word[1])))
        self.order_changes["bit order"] += sum(a != b for a, b in zip(soft, bit_order))
        self.order_changes["streams reversed"] += sum(
            a != b for a, b in zip(soft, reversed_streams))
        if len(apart) != len(words):
            streams_apart = before[:]
            apply_words(streams_apart, apart)
            self.order_changes["streams apart"] = self.order_changes.get("streams apart", 0) + sum(
                a != b for a, b in zip(soft, streams_apart))

        # Words of one address closed by the same data RE issue within a few cycles
        seen = set()
        for last, _, address, _ in words:
            if (last, address) in seen:
                self.revisits += 1
            seen.add((last, address))

        # Positions where the order of adds within the piece may change the result
        addends = {}
        for position, value in zip(positions, llrs):
            addends.setdefault(position, []).append(value)
        for position, values in addends.items():
            if len(values) < 2:
                continue
            if all(v >= 0 for v in values) or all(v <= 0 for v in values):
                continue
            if abs(before[position]) + sum(abs(v) for v in values) > LLR_LIMIT:
                self.order_sensitive.append(position)
        self.snapshots.append((job, before, positions, llrs))

    def output_lines(self, stream, seq, phase):
        desc = self.entry.desc
        beats = desc.output_beats
        lines = []
        for b in range(beats):
            data = 0
            for n in range(LLRS_PER_OUTPUT_BEAT):
                position = LLRS_PER_OUTPUT_BEAT * b + n
                value = self.soft[position] if position < desc.ncb else 0
                data |= (value & 0xFF) << (8 * n)
            tag = stream | ((b == 0) << 3) | ((b == beats - 1) << 4) | (seq << 5)
            lines.append((phase, tag, data))
        return lines


# BLOCK MODEL
class Entry:
    """A descriptor as accepted, with what it sampled."""

    def __init__(self, desc, seq, malformed, bank, c_init, noise_floor, llr_shift, list_index):
        self.desc = desc
        self.seq = seq
        self.malformed = malformed
        self.bank = bank
        self.c_init = c_init
        self.noise_floor = noise_floor
        self.llr_shift = llr_shift
        self.list_index = list_index
        self.plan = None
        self.pieces = None


class StreamState:
    def __init__(self):
        self.queue = deque()
        self.mode = "idle"
        self.entry = None
        self.t = 0
        self.beat = 0
        self.rep_sent = False
        self.first_index = None
        self.dmrs = []
        self.data = []
        self.code_block = None


class CompletedBlock:
    def __init__(self, stream, entry, code_block, lines, first_index, last_index):
        self.stream = stream
        self.entry = entry
        self.code_block = code_block
        self.lines = lines
        self.first_index = first_index
        self.last_index = last_index


class NiasModel:
    def __init__(self, num_engines, strict=True):
        self.num_engines = num_engines
        self.strict = strict
        self.phase = 0
        self.list_index = 0
        self.expect = []
        self.completed = []
        self.beat_lanes = {}
        self.start_takes = {}
        self.aborted_blocks = []
        self.order_sensitive = []
        self.pending_beats = []
        self.beat_events = None
        self._apb_reset_state()
        self._core_reset_state()
        self._reload()
        self.unsynced_desc = [0] * num_engines
        self.queue_at_sync = [0] * num_engines
        self.malformed_since_sync = False
        self.after_apb_reset = False

    # APB SIDE
    def _apb_reset_state(self):
        self.apb_config = CONFIG_RESET
        self.apb_period_m1 = 0
        self.apb_seed = [0] * 8
        self.apb_rows = [0] * 16

    def _reload(self):
        self.core_noise_floor = self.apb_config & 0xFFFF
        self.core_llr_shift = (self.apb_config >> 16) & 0x1F
        self.core_seed = self.apb_seed[:]
        self.core_period_m1 = self.apb_period_m1
        self.core_rows = self.apb_rows[:]
        self._request_commit()
        self.mirror_complete = True

    # CORE SIDE
    def _core_reset_state(self):
        self.banks = [(1, [0] * 16), (1, [0] * 16)]
        self.active_bank = 0
        self.bank_users = [0, 0]
        self.commit_pending = False
        self.counters = dict((name, 0) for name in EVENTS)
        self.flags = 0
        self.next_seq = [0] * self.num_engines
        self.streams = [StreamState() for _ in range(self.num_engines)]

    def _event(self, name):
        if self.beat_events is not None:
            self.beat_events.add(name)
            return
        self.counters[name] = min(COUNTER_MAX, self.counters[name] + 1)
        self.flags |= 1 << EVENTS.index(name)

    def _request_commit(self):
        self.commit_pending = True
        self._try_commit()

    def _try_commit(self):
        if not self.commit_pending:
            return
        target = 1 - self.active_bank
        if self.bank_users[target]:
            return
        self.banks[target] = (self.core_period_m1 + 1, self.core_rows[:])
        self.active_bank = target
        self.commit_pending = False

    def _release(self, entry):
        self.bank_users[entry.bank] -= 1
        self._try_commit()

    def _check_accepted(self):
        # A descriptor listed since the last SYNC is surely accepted before a later APB access
        # completes only while its stream's queue has room for it.
        for stream in range(self.num_engines):
            if self.queue_at_sync[stream] + self.unsynced_desc[stream] > DESC_QUEUE_DEPTH:
                self._hazard("configuration change while a descriptor of stream %d may still "
                             "wait for acceptance" % stream)

    def _hazard(self, message):
        if self.strict:
            raise HazardError(message)

    # EVENTS
    def apb_write(self, address, data):
        """Returns the expected pslverr."""
        self.after_apb_reset = False
        if address in (REG_CONFIG, REG_COMMIT) or REG_SEED <= address < REG_SEED + 32:
            self._check_accepted()
        if address == REG_CONFIG:
            self.apb_config = data & 0x1FFFFF
            self.core_noise_floor = data & 0xFFFF
            self.core_llr_shift = (data >> 16) & 0x1F
        elif address == REG_PATTERN_PERIOD:
            if self.commit_pending:
                self._hazard("pattern written while a commit waits")
            self.apb_period_m1 = data & 0xF
            self.core_period_m1 = data & 0xF
        elif address == REG_COMMIT:
            if data & 1:
                self._request_commit()
        elif REG_SEED <= address < REG_SEED + 32 and address % 4 == 0:
            index = (address - REG_SEED) // 4
            self.apb_seed[index] = data & 0x7FFFFFFF
            self.core_seed[index] = data & 0x7FFFFFFF
        elif REG_PATTERN <= address < REG_PATTERN + 64 and address % 4 == 0:
            if self.commit_pending:
                self._hazard("pattern written while a commit waits")
            index = (address - REG_PATTERN) // 4
            self.apb_rows[index] = data & 0x3FFF
            self.core_rows[index] = data & 0x3FFF
        elif address == REG_ERROR_FLAGS:
            if self.pending_beats or self.malformed_since_sync:
                self._hazard("error flags cleared while traffic is unsettled")
            self.flags &= ~data & 0x1F
        elif address in (REG_ID, REG_CNT_MALFORMED, REG_CNT_MISMATCH, REG_CNT_EMPTY,
                         REG_CNT_ORPHAN, REG_CNT_ABORTED, REG_CORE_STATUS):
            pass
        else:
            return 1
        return 0

    def apb_read(self, address, mask=0xFFFFFFFF):
        """Returns (prdata, pslverr)."""
        self.after_apb_reset = False
        counter_addresses = dict((REG_CNT_MALFORMED + 4 * i, name) for i, name in enumerate(EVENTS))
        if (address in counter_addresses or address == REG_ERROR_FLAGS) and mask:
            if self.pending_beats or self.malformed_since_sync:
                self._hazard("counter read while traffic is unsettled")
        if address == REG_ID:
            return ID_VALUE, 0
        if address == REG_CONFIG:
            return self.apb_config, 0
        if address == REG_PATTERN_PERIOD:
            return self.apb_period_m1, 0
        if address == REG_COMMIT:
            return 0, 0
        if REG_SEED <= address < REG_SEED + 32 and address % 4 == 0:
            return self.apb_seed[(address - REG_SEED) // 4], 0
        if REG_PATTERN <= address < REG_PATTERN + 64 and address % 4 == 0:
            return self.apb_rows[(address - REG_PATTERN) // 4], 0
        if address in counter_addresses:
            return self.counters[counter_addresses[address]], 0
        if address == REG_ERROR_FLAGS:
            return self.flags, 0
        if address == REG_CORE_STATUS:
            value = int(self.mirror_complete) | (int(self.commit_pending) << 1)
            return value | (self.active_bank << 2), 0
        return 0, 1

    def descriptor(self, word):
        index = self.list_index
        self.list_index += 1
        if self.after_apb_reset:
            self._hazard("descriptor offered while the resend after an APB reset may run")
        desc = Descriptor.unpack(word)
        if desc.stream >= self.num_engines:
            self.malformed_since_sync = True
            self._event("malformed")
            return None
        period = self.banks[self.active_bank][0]
        malformed = is_malformed(desc, period, self.num_engines)
        seq = self.next_seq[desc.stream]
        self.next_seq[desc.stream] = (seq + 1) % SEQ_MODULO
        entry = Entry(desc, seq, malformed, self.active_bank, self.core_seed[desc.stream],
                      self.core_noise_floor, self.core_llr_shift, index)
        self.bank_users[entry.bank] += 1
        if malformed:
            self.malformed_since_sync = True
            self._event("malformed")
        else:
            entry.plan, entry.pieces = plan_descriptor(desc, period, self.banks[entry.bank][1])
        self.streams[desc.stream].queue.append(entry)
        self.unsynced_desc[desc.stream] += 1
        return entry

    def beat(self, tag, data):
        index = self.list_index
        self.list_index += 1
        self.pending_beats.append((index, tag, data))
        return index

    def flush(self):
        """Classify every beat listed so far, as a SYNC does."""
        pending = self.pending_beats
        self.pending_beats = []
        for index, tag, data in pending:
            # One beat raises each event at most once, so an early start whose beat also
            # mismatches counts one mismatch.
            self.beat_events = set()
            self.beat_lanes[index] = self._process_beat(index, tag, data)
            events = self.beat_events
            self.beat_events = None
            for name in EVENTS:
                if name in events:
                    self._event(name)

    def sync(self):
        self.flush()
        self.malformed_since_sync = False
        for stream in range(self.num_engines):
            self.unsynced_desc[stream] = 0
            self.queue_at_sync[stream] = len(self.streams[stream].queue)

    def core_reset(self):
        self.flush()
        self.phase += 1
        self._core_reset_state()
        self._reload()
        self.malformed_since_sync = False
        self.after_apb_reset = False
        self.unsynced_desc = [0] * self.num_engines
        self.queue_at_sync = [0] * self.num_engines

    def apb_reset(self):
        self._check_accepted()
        self._apb_reset_state()
        self.core_noise_floor = self.apb_config & 0xFFFF
        self.core_llr_shift = (self.apb_config >> 16) & 0x1F
        self.core_seed = self.apb_seed[:]
        if self.commit_pending:
            self._hazard("APB reset while a commit waits")
        self.core_period_m1 = self.apb_period_m1
        self.core_rows = self.apb_rows[:]
        self._request_commit()
        self.after_apb_reset = True

    # SEGMENTER
    def _abort(self, stream, state, index):
        self._event("mismatch")
        if state.rep_sent:
            self.aborted_blocks.append((stream, state.first_index, index))
            self._event("aborted")
        self._release(state.entry)
        state.entry = None
        state.code_block = None
        state.mode = "discard"

    def _process_beat(self, index, tag, data):
        stream = tag & 7
        if stream >= self.num_engines:
            self._event("mismatch")
            return 0
        state = self.streams[stream]
        if tag & TAG_START:
            if state.mode == "active":
                self._abort(stream, state, index)
            if not state.queue:
                self._event("orphan")
                state.mode = "discard"
                return 0
            entry = state.queue.popleft()
            self.start_takes[index] = entry.list_index
            if entry.list_index > index:
                self._hazard("start beat %d may find no descriptor of stream %d" % (index, stream))
            if entry.malformed:
                self._release(entry)
                state.mode = "discard"
                return 0
            state.mode = "active"
            state.entry = entry
            state.t = 0
            state.beat = 0
            state.rep_sent = False
            state.code_block = None
        elif state.mode == "discard":
            return 0
        elif state.mode == "idle":
            self._event("mismatch")
            return 0

        entry = state.entry
        desc = entry.desc
        plan = entry.plan[state.t]
        row = (tag >> 3) & 0xF
        symbol = (tag >> 7) & 0xF
        beat_index = (tag >> 11) & 0x3F
        if row != plan.row or symbol != plan.symbol or beat_index != state.beat:
            self._abort(stream, state, index)
            return 0

        role = plan.role
        lanes = 0
        if role != "discard":
            if role == "dmrs" and state.beat == 0:
                state.dmrs = []
                state.data = []
                if not state.rep_sent:
                    state.first_index = index
                state.rep_sent = True
            lanes = min(LANES_PER_BEAT, 12 * desc.prb - LANES_PER_BEAT * state.beat)
            target = state.dmrs if role == "dmrs" else state.data
            for lane in range(lanes):
                word = (data >> (32 * lane)) & 0xFFFFFFFF
                target.append((to_signed(word >> 16, 16), to_signed(word & 0xFFFF, 16)))

        state.beat += 1
        if state.beat == desc.beats_per_symbol:
            state.beat = 0
            piece = plan.piece
            if role == "data" and state.t == piece.last:
                self._run_repetition(state, piece)
            state.t += 1
            if state.t == desc.count * desc.length:
                self._finish(stream, state, index)
        return lanes

    def _run_repetition(self, state, piece):
        entry = state.entry
        job = Job(entry, piece)
        if state.code_block is None:
            state.code_block = CodeBlock(entry)
        llrs = repetition_llrs(job, state.dmrs, state.data)
        state.code_block.combine(job, llrs)

    def _finish(self, stream, state, index):
        entry = state.entry
        if state.rep_sent:
            block = state.code_block
            lines = block.output_lines(stream, entry.seq, self.phase)
            self.expect.extend(lines)
            self.completed.append(CompletedBlock(stream, entry, block, lines, state.first_index,
                                                 index))
            for position in block.order_sensitive:
                self.order_sensitive.append((stream, entry.seq, position))
        else:
            self._event("empty")
        self._release(entry)
        state.entry = None
        state.code_block = None
        state.mode = "idle"


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value
