import os
import sys
import traceback

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import orbg_model as model  # noqa: E402
from orbg_model import Run  # noqa: E402


def fresh():
    return model.Decoder()


def padded(values, fill=31):
    return list(values) + [fill] * (model.POSITIONS - len(values))


def columns_with(entries):
    columns = [0] * model.POSITIONS
    for position, value in entries.items():
        columns[position] = value
    return columns


# query order

def test_first_twenty_queries():
    expected = [
        (),
        (0,),
        (1,),
        (2,), (0, 1),
        (3,), (0, 2),
        (4,), (0, 3), (1, 2),
        (5,), (0, 4), (1, 3), (0, 1, 2),
        (6,), (0, 5), (1, 4), (2, 3), (0, 1, 3),
        (7,),
    ]
    assert model.query_sequence(20) == expected


def test_first_twenty_runs():
    expected = [
        Run((), None, None, 1),
        Run((), 0, None, 1),
        Run((), 1, None, 1),
        Run((), 2, None, 1), Run((), 0, 1, 1),
        Run((), 3, None, 1), Run((), 0, 2, 1),
        Run((), 4, None, 1), Run((), 0, 3, 2),
        Run((), 5, None, 1), Run((), 0, 4, 2), Run((0,), 1, 3, 1),
        Run((), 6, None, 1), Run((), 0, 5, 3), Run((0,), 1, 4, 1),
        Run((), 7, None, 1),
    ]
    assert model.runs(20) == expected


def test_runs_expand_to_the_sequence():
    for count in (16, 192, 3072):
        expanded = [pattern for run in model.runs(count) for pattern in model.run_patterns(run)]
        assert expanded == model.query_sequence(count)


def test_sequence_is_ordered_by_weight_then_flips():
    sequence = model.query_sequence(3072)
    keys = [(model.logistic_weight(p), len(p)) for p in sequence]
    assert keys == sorted(keys)
    assert len(set(sequence)) == len(sequence)
    assert all(list(p) == sorted(set(p)) and len(p) <= 6 for p in sequence)


def test_plan_figures():
    def batch_spans(tiles, count):
        owner = []
        for index, run in enumerate(model.runs(count)):
            owner += [index] * run.length
        return [len(set(owner[b:b + tiles])) for b in range(0, count, tiles)]

    assert len(model.runs(192)) == 79
    assert len(model.runs(3072)) == 812
    assert len(model.runs(192 + 72)) == 104
    assert len(model.runs(192 + 96)) == 109
    assert max(batch_spans(12, 3072)) == 11
    assert batch_spans(16, 16) == [14]
    assert max(p[-1] for p in model.query_sequence(3072) if p) == 32
    assert max(p[-1] for p in model.query_sequence(192 + 72) if p) == 18


# sorter

def test_sort_ties_and_minus_32():
    llrs = padded([-32, 31, 5, -5, 0, 1])
    order = model.rank_table(llrs, 128)
    assert order[:8] == [4, 5, 2, 3, 0, 1, 6, 7]
    assert model.magnitude(-32) == 31
    assert model.hard_decisions(llrs, 128)[:6] == [1, 0, 0, 1, 0, 0]


def test_llr_byte_ignores_bits_7_6():
    assert model.llr_from_byte(0x20) == -32
    assert model.llr_from_byte(0xE0) == -32
    assert model.llr_from_byte(0xDF) == 31
    assert model.llr_from_byte(0x7F) == -1
    assert model.llr_from_byte(0x40) == 0


# padding and decode

def test_padding_at_and_above_n():
    llrs = padded([31, -32, 3, -1], fill=-1)
    assert model.rank_table(llrs, 4)[:6] == [3, 2, 0, 1, 4, 5]
    assert model.pack_word(model.hard_decisions(llrs, 4)) == 0b1010

    # position 4 is padded, so its column must never be used
    columns = columns_with({0: 0x0002, 1: 0x0001, 2: 0x0004, 3: 0x0000, 4: 0x0001})
    assert model.decode(llrs, columns, 4, 3072, 1) == (0b1000, 6, 0)
    assert model.decode(llrs, columns, 4, 5, 1) == (0b1010, 5, 1)


def test_disabled_lane_keeps_its_number():
    llrs = padded([-10, -12, 20], fill=5)
    columns = columns_with({0: 0x0001, 1: 0x0002, 2: 0x0003})
    assert model.decode(llrs, columns, 3, 3072, 1) == (0b111, 4, 0)
    assert model.decode(llrs, columns, 2, 3072, 1) == (0b000, 5, 0)


def test_unwritten_code():
    llrs = padded([-1, 2, -3], fill=-7)
    assert model.decode(llrs, [0] * 128, 3, 3072, 0) == (0b101, 0, 1)


def test_result_beats():
    beats = model.result_beats((0x1234 << 64) | 0x5678, 0x123, 1, 3, 0xBEEF)
    assert beats == [(0x5678, 0), (0x1234, 0), (0x0000BEEF00310123, 1)]


# packets

def test_control_with_bad_cap_changes_nothing():
    decoder = fresh()
    decoder.feed(*model.control_beat(2, 100))
    assert (decoder.active_code, decoder.cap) == (2, 100)
    for beats in ([model.control_beat(1, 0)], [(0x01 << 8 | 50 << 16, 1, 0), (0, 0, 1)],
                  [model.control_beat(1, 50, kind=2)]):
        decoder.feed_packet(beats)
        assert (decoder.active_code, decoder.cap) == (2, 100)
    decoder.feed(*model.control_beat(1, 3072))
    assert (decoder.active_code, decoder.cap) == (1, 3072)
    decoder.feed(*model.control_beat(0, 1))
    assert (decoder.active_code, decoder.cap) == (0, 1)


def test_control_cap_above_3072_takes_3072():
    # only the most reliable position has a column, so no query within the cap hits
    decoder = fresh()
    decoder.feed_packet(model.code_beats(3, 128, columns_with({0: 0x8000})))
    for cap, kept in ((3071, 3071), (3072, 3072), (3073, 3072), (4095, 3072)):
        decoder.feed(*model.control_beat(2, 100))
        decoder.feed(*model.control_beat(3, cap))
        assert (decoder.active_code, decoder.cap) == (3, kept)
        decoder.feed_packet(model.codeword_beats([-31] + [1] * 127))
        assert decoder.results[-1][1:4] == (kept, 1, 3)


def test_short_column_packet_leaves_code_unwritten():
    decoder = fresh()
    decoder.feed_packet(model.code_beats(1, 50, [0x8001] * 128))
    decoder.feed(*model.control_beat(1, 3072))
    assert decoder.written[1] == 1 and decoder.n[1] == 50

    cut = model.code_beats(1, 60, [0x4002] * 128)[:10]
    cut[-1] = cut[-1][:2] + (1,)
    decoder.feed_packet(cut)
    assert decoder.written[1] == 0 and decoder.n[1] == 50

    decoder.feed_packet(model.codeword_beats([-1] * 128))
    mask = (1 << 50) - 1
    assert decoder.take_output() == [(mask & (2**64 - 1), 0), (mask >> 64, 0), (0x00000000_00110000, 1)]


def test_header_only_and_bad_n_leave_code_written():
    decoder = fresh()
    decoder.feed_packet(model.code_beats(2, 40, [7] * 128))
    decoder.feed(model.KIND_COLUMNS | 2 << 8 | 90 << 16, 1, 1)
    bad = model.code_beats(2, 128, [9] * 128)
    bad[0] = (model.KIND_COLUMNS | 2 << 8 | 0 << 16, 1, 0)
    decoder.feed_packet(bad)
    assert decoder.written[2] == 1 and decoder.n[2] == 40
    assert decoder.columns[2][0] == 7


def test_codeword_numbers_and_discarded_packets():
    decoder = fresh()
    decoder.feed_packet(model.code_beats(0, 128, [0] * 128))
    good = model.codeword_beats([3] * 128)
    short = good[:5] + [good[5][:2] + (1,)]
    long = good[:15] + [good[15][:2] + (0,), (0, 0, 1)]
    for beats in (good, short, long, good):
        decoder.feed_packet(beats)
    numbers = [result[4] for result in decoder.results]
    assert numbers == [0, 3]
    assert decoder.results[0][:3] == (0, 1, 0)


def test_resets():
    decoder = fresh()
    decoder.feed_packet(model.code_beats(0, 128, [0] * 128))
    decoder.feed(*model.control_beat(0, 10))
    decoder.feed_packet(model.codeword_beats([3] * 128)[:7])
    decoder.core_reset()
    assert (decoder.active_code, decoder.cap, decoder.written, decoder.n) == (0, 3072, [0] * 4, [128] * 4)

    # the rest of the cut packet is dropped, even a configuration header inside it
    decoder.feed_packet([model.control_beat(1, 5)[:2] + (0,)] + [(0, 0, 0)] * 7 + [(0, 0, 1)])
    assert decoder.active_code == 0
    decoder.feed_packet(model.codeword_beats([-4] * 128))
    assert decoder.results[-1] == (2**128 - 1, 0, 1, 0, 1)

    decoder.feed_packet(model.code_beats(0, 128, [0] * 128))
    assert decoder.written[0] == 1
    decoder.feed_packet(model.code_beats(0, 128, [0] * 128)[:5])
    decoder.fabric_reset()
    assert decoder.written[0] == 0
    decoder.feed_packet(model.codeword_beats([-4] * 128))
    assert decoder.results[-1][4] == 0


def test_waiting_outcomes():
    old, new = [5] * 128, [9] * 128
    decoder = fresh()
    decoder.feed_packet(model.code_beats(1, 100, old))
    decoder.feed(*model.control_beat(0, 192))
    columns = model.code_beats(1, 64, new)
    control = [model.control_beat(1, 300)]

    def keys(outcomes):
        return [(state.active_code, state.cap, state.written[1], state.n[1]) for state in outcomes]

    # a control packet alone is in effect whole or not at all
    assert keys(model.waiting_outcomes(decoder, [control])) == [(0, 192, 1, 100), (1, 300, 1, 100)]

    # a complete code packet has begun, so it is cut or in effect, and the control packet behind it follows
    outcomes = model.waiting_outcomes(decoder, [columns, control])
    assert keys(outcomes) == [(0, 192, 0, 100), (0, 192, 1, 64), (1, 300, 1, 64)]
    assert outcomes[1].columns[1] == new and outcomes[0].columns[1][:4] == new[:4]
    assert all(state.number == 0 and not state.in_packet for state in outcomes)

    # everything before a packet that has begun is in effect
    assert keys(model.waiting_outcomes(decoder, [control, columns])) == [(1, 300, 0, 100), (1, 300, 1, 64)]

    try:
        model.waiting_outcomes(decoder, [columns[:5]])
    except ValueError:
        pass
    else:
        raise AssertionError("an open packet was taken as waiting")


TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]


if __name__ == "__main__":
    failed = 0
    for test in TESTS:
        try:
            test()
            print("pass  %s" % test.__name__)
        except Exception:
            failed += 1
            print("FAIL  %s" % test.__name__)
            traceback.print_exc()
    print("%d passed, %d failed" % (len(TESTS) - failed, failed))
    sys.exit(1 if failed else 0)
