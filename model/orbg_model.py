"""Bit-exact reference model of orbg_top as seen at its two stream ports."""

import copy
from collections import namedtuple
from functools import lru_cache

POSITIONS = 128
CODES = 4
MAX_FLIPS = 6
MAX_CAP = 3072
MAX_MAGNITUDE = 31
BEATS_PER_CODEWORD = 16
BEATS_PER_CODE_PACKET = 33

KIND_CONTROL = 0
KIND_COLUMNS = 1

# beats that the ingress can hold before the parser takes them: the input register, the 8-entry FIFO
# and the head register
INGRESS_BEATS = 10

RESET_ACTIVE_CODE = 0
RESET_CAP = MAX_CAP
RESET_N = POSITIONS

Run = namedtuple("Run", "prefix a s length")


# query order

def _partitions(weight, flips, low):
    if flips == 0:
        if weight == 0:
            yield ()
        return
    rank = low
    while flips * (rank + 1) + flips * (flips - 1) // 2 <= weight:
        for rest in _partitions(weight - rank - 1, flips - 1, rank + 1):
            yield (rank,) + rest
        rank += 1


def _patterns():
    yield ()
    weight = 1
    while True:
        for flips in range(1, MAX_FLIPS + 1):
            yield from _partitions(weight, flips, 0)
        weight += 1


@lru_cache(maxsize=None)
def _sequence(count):
    sequence = []
    for pattern in _patterns():
        if len(sequence) == count:
            break
        sequence.append(pattern)
    return tuple(sequence)


def query_sequence(count):
    """First `count` patterns in query order, each a tuple of increasing ranks."""
    return list(_sequence(count))


def logistic_weight(pattern):
    return sum(rank + 1 for rank in pattern)


def _extends(run, pattern):
    if run.s is None or len(pattern) != len(run.prefix) + 2:
        return False
    return (pattern[:-2] == run.prefix
            and pattern[-2] == run.a + run.length
            and pattern[-2] + pattern[-1] == run.s)


def runs(count):
    """Run decomposition of the first `count` queries.

    A run of two or more flips is (prefix, a, s, length) and expands to
    prefix + (a + i, s - a - i) for i in range(length). A single flip is
    ((), rank, None, 1) and the empty pattern is ((), None, None, 1).
    The last run is cut at `count`.
    """
    result = []
    for pattern in _sequence(count):
        if result and _extends(result[-1], pattern):
            result[-1] = result[-1]._replace(length=result[-1].length + 1)
        elif len(pattern) >= 2:
            result.append(Run(pattern[:-2], pattern[-2], pattern[-2] + pattern[-1], 1))
        elif pattern:
            result.append(Run((), pattern[0], None, 1))
        else:
            result.append(Run((), None, None, 1))
    return result


def run_patterns(run):
    if run.a is None:
        return [()]
    if run.s is None:
        return [(run.a,)]
    return [run.prefix + (run.a + i, run.s - run.a - i) for i in range(run.length)]


# decode of one codeword

def llr_from_byte(byte):
    value = byte & 0x3F
    return value - 64 if value & 0x20 else value


def magnitude(llr):
    return min(abs(llr), MAX_MAGNITUDE)


def hard_decisions(llrs, n):
    return [1 if (position < n and llrs[position] < 0) else 0 for position in range(POSITIONS)]


def rank_table(llrs, n):
    """Rank to position. Positions at or above n are read as magnitude 31."""
    magnitudes = [magnitude(llrs[p]) if p < n else MAX_MAGNITUDE for p in range(POSITIONS)]
    return sorted(range(POSITIONS), key=lambda p: (magnitudes[p], p))


def syndrome(code_columns, decisions):
    value = 0
    for position, bit in enumerate(decisions):
        if bit:
            value ^= code_columns[position]
    return value


def pack_word(bits):
    word = 0
    for position, bit in enumerate(bits):
        word |= bit << position
    return word


def decode(llrs, code_columns, n, cap, written):
    """Decode one codeword. Returns (word, count, abandon), word as a 128-bit int."""
    if len(llrs) != POSITIONS or len(code_columns) != POSITIONS:
        raise ValueError("expected 128 LLRs and 128 columns")
    if not 1 <= n <= POSITIONS or not 1 <= cap <= MAX_CAP:
        raise ValueError("n or cap out of range")
    if any(not -32 <= llr <= 31 for llr in llrs):
        raise ValueError("LLR outside -32..31")

    decisions = hard_decisions(llrs, n)
    word = pack_word(decisions)
    if not written:
        return word, 0, 1

    order = rank_table(llrs, n)
    start = syndrome(code_columns, decisions)
    for query, pattern in enumerate(_sequence(cap), 1):
        if pattern and pattern[-1] >= n:
            continue
        value = start
        for rank in pattern:
            value ^= code_columns[order[rank]]
        if value == 0:
            for rank in pattern:
                word ^= 1 << order[rank]
            return word, query, 0
    return word, cap, 1


def result_beats(word, count, abandon, code, number):
    """The three egress beats of one result as (tdata, tlast)."""
    status = (count & 0xFFF) | (abandon << 16) | (code << 20) | ((number & 0xFFFF) << 32)
    return [(word & (2**64 - 1), 0), (word >> 64, 0), (status, 1)]


# packet builders

def codeword_beats(llrs, extra_bits=None):
    """16 beats of one codeword packet as (tdata, tuser, tlast).

    extra_bits[p] (0..3) fills bits 7:6 of byte p, which the decoder ignores.
    """
    beats = []
    for beat in range(BEATS_PER_CODEWORD):
        data = 0
        for lane in range(8):
            position = 8 * beat + lane
            byte = llrs[position] & 0x3F
            if extra_bits is not None:
                byte |= (extra_bits[position] & 3) << 6
            data |= byte << (8 * lane)
        beats.append((data, 0, 1 if beat == BEATS_PER_CODEWORD - 1 else 0))
    return beats


def control_beat(code, cap, kind=KIND_CONTROL):
    return (kind | (code << 8) | ((cap & 0xFFF) << 16), 1, 1)


def code_beats(code, n, code_columns):
    """33 beats of one code-columns packet as (tdata, tuser, tlast)."""
    beats = [(KIND_COLUMNS | (code << 8) | ((n & 0xFF) << 16), 1, 0)]
    for beat in range(32):
        data = 0
        for lane in range(4):
            data |= (code_columns[4 * beat + lane] & 0xFFFF) << (16 * lane)
        beats.append((data, 0, 1 if beat == 31 else 0))
    return beats


# the top at its stream ports

class Decoder:
    """orbg_top seen at its ports, one accepted ingress beat at a time.

    A result is produced at the last beat of its codeword packet. Timing is
    not modelled, so a reset is only meaningful once every result in flight
    has left; results collected before a reset are kept.
    """

    def __init__(self):
        self.columns = [[0] * POSITIONS for _ in range(CODES)]
        self.output = []
        self.results = []
        self.number = 0
        self._reset_configuration()
        self._reset_framer()

    def _reset_configuration(self):
        self.active_code = RESET_ACTIVE_CODE
        self.cap = RESET_CAP
        self.n = [RESET_N] * CODES
        self.written = [0] * CODES

    def _reset_framer(self):
        self.in_packet = False
        self.dropping = False
        self._packet = None

    def core_reset(self):
        self._reset_configuration()
        self._packet = None
        self.dropping = self.in_packet

    def fabric_reset(self):
        self.number = 0
        self._reset_framer()

    def reset(self):
        self.core_reset()
        self.fabric_reset()

    def feed_packet(self, beats):
        for tdata, tuser, tlast in beats:
            self.feed(tdata, tuser, tlast)

    def feed(self, tdata, tuser, tlast):
        tdata &= 2**64 - 1
        tlast = 1 if tlast else 0
        first = not self.in_packet
        self.in_packet = not tlast

        # framer drop after a core reset
        if self.dropping:
            if tlast:
                self.dropping = False
            return

        if first:
            self._start_packet(tdata, tuser)
        packet = self._packet
        index = packet["beat"]
        packet["beat"] += 1

        handler = {
            "codeword": self._codeword_beat,
            "control": self._control_beat,
            "columns": self._columns_beat,
        }.get(packet["kind"])
        if handler is not None:
            handler(packet, index, tdata, tlast)
        if tlast:
            self._packet = None

    def _start_packet(self, tdata, tuser):
        if not tuser:
            code = self.active_code
            self._packet = {
                "kind": "codeword", "beat": 0, "number": self.number, "code": code,
                "n": self.n[code], "cap": self.cap, "written": self.written[code],
                "columns": list(self.columns[code]), "llrs": [],
            }
            self.number = (self.number + 1) & 0xFFFF
            return

        kind = tdata & 0xF
        if kind == KIND_CONTROL:
            self._packet = {"kind": "control", "beat": 0}
        elif kind == KIND_COLUMNS:
            n = (tdata >> 16) & 0xFF
            valid = 1 <= n <= POSITIONS
            self._packet = {"kind": "columns" if valid else "ignore", "beat": 0,
                            "code": (tdata >> 8) & 3, "n": n}
        else:
            self._packet = {"kind": "ignore", "beat": 0}

    def _codeword_beat(self, packet, index, tdata, tlast):
        if index >= BEATS_PER_CODEWORD:
            return
        packet["llrs"].extend(llr_from_byte(tdata >> (8 * lane)) for lane in range(8))
        if index < BEATS_PER_CODEWORD - 1:
            if tlast:
                packet["kind"] = "ignore"
            return
        if not tlast:
            packet["kind"] = "ignore"
            return
        word, count, abandon = decode(packet["llrs"], packet["columns"], packet["n"],
                                      packet["cap"], packet["written"])
        self.results.append((word, count, abandon, packet["code"], packet["number"]))
        self.output.extend(result_beats(word, count, abandon, packet["code"], packet["number"]))

    def _control_beat(self, packet, index, tdata, tlast):
        cap = (tdata >> 16) & 0xFFF
        if index == 0 and tlast and cap != 0:
            self.active_code = (tdata >> 8) & 3
            self.cap = min(cap, MAX_CAP)
        else:
            packet["kind"] = "ignore"

    def _columns_beat(self, packet, index, tdata, tlast):
        if index == 0:
            return
        code = packet["code"]
        if index == 1:
            self.written[code] = 0
        for lane in range(4):
            self.columns[code][4 * (index - 1) + lane] = (tdata >> (16 * lane)) & 0xFFFF
        if index == BEATS_PER_CODE_PACKET - 1 and tlast:
            self.n[code] = packet["n"]
            self.written[code] = 1
        elif index == BEATS_PER_CODE_PACKET - 1 or tlast:
            packet["kind"] = "ignore"

    def take_output(self):
        beats, self.output = self.output, []
        return beats


# configuration packets waiting at a fabric reset

def split_packets(beats):
    """Packets of (tdata, tuser, tlast) beats, cut after each tlast."""
    packets, current = [], []
    for beat in beats:
        current.append(beat)
        if beat[2]:
            packets.append(current)
            current = []
    if current:
        packets.append(current)
    return packets


def configuration_key(decoder):
    return (decoder.active_code, decoder.cap, tuple(decoder.written), tuple(decoder.n))


def waiting_outcomes(decoder, packets):
    """Every configuration that a fabric reset may leave when `packets`, complete configuration
    packets sent in this order from `decoder`'s state, were followed by at most INGRESS_BEATS
    further beats before the reset.

    Packets take effect whole and in order. A packet longer than INGRESS_BEATS + 1 beats has had
    its second beat taken by the time its last is accepted, so every packet before it is in effect
    and it is either in effect too or cut after its first column write. Each packet after it is
    in effect only if the one before it is. Returned decoders have had the fabric reset.
    """
    begun = None
    for index, packet in enumerate(packets):
        if not packet[0][1] or not packet[-1][2]:
            raise ValueError("packet %d is not a complete configuration packet" % index)
        if len(packet) > INGRESS_BEATS + 1:
            begun = index

    states = []
    if begun is not None:
        cut = copy.deepcopy(decoder)
        for packet in packets[:begun]:
            cut.feed_packet(packet)
        cut.feed_packet(packets[begun][:2])
        states.append(cut)
    for taken in range(0 if begun is None else begun + 1, len(packets) + 1):
        state = copy.deepcopy(decoder)
        for packet in packets[:taken]:
            state.feed_packet(packet)
        states.append(state)

    outcomes = []
    for state in states:
        state.fabric_reset()
        if all(configuration_key(state) != configuration_key(other) for other in outcomes):
            outcomes.append(state)
    return outcomes
