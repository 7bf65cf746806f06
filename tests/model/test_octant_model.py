import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import octant_model as model
from octant_model import Concentrator, Record, evaluate_crossing, pack_record


def normal(tracks=(0, 0, 0, 0), clusters=(0xFFF, 0xFFF), fields=(0,) * 8, accept=0):
    return Record(tracks=tuple(tracks), clusters=tuple(clusters), fields=tuple(fields), accept=accept)


def track(pt, low=0):
    return pt << 10 | low


def cluster(phi, low=0):
    return phi << 4 | low


def deliver(records, crossing):
    return [pack_record(record, crossing) if record is not None else None for record in records]


# link words

def test_parity_of_known_words():
    assert model.with_parity(0x10000001) == 0x10000001
    assert model.with_parity(0x10000000) == 0x90000000
    assert model.with_parity(0x7FFFFFFF) == 0xFFFFFFFF


def test_normal_record_packing():
    record = normal(tracks=(track(5, 1), track(3), 0, 0), clusters=(cluster(7, 2), 0xFFF),
                    fields=(1, 2, 3, 4, 5, 6, 7, 0), accept=1)
    words = pack_record(record, crossing=6)
    assert [word & model.DATA_MASK for word in words] == [
        0x1401 << 12 | 0x8D1,
        0x0C00 << 12 | 0x1F5,
        0x0000 << 12 | 0x072,
        0x0000 << 12 | 0xFFF,
    ]
    assert [word >> 28 & 7 for word in words] == [0b011, 0b000, 0b010, 0b010]
    assert model.word_tag(words) == 6
    assert all(model.parity(word) == 0 for word in words)


def test_walking_one_record():
    record = Record(test=True, walk=27)
    words = pack_record(record, crossing=5)
    assert words == [0xD8000000, 0xE0000001, 0x40000002, 0xE0000004]
    assert model.walking_ok(words)

    broken = list(words)
    broken[2] = model.with_parity(broken[2] ^ 0x2 ^ 0x4)
    assert not model.walking_ok(broken)
    assert not model.walking_ok([model.with_parity(0x1 << 28 | 0x3)])


def test_bad_pattern_sets_flag_but_record_still_votes():
    records = [Record(accept=1) for _ in range(10)]
    words = deliver(records, 3)
    words[4] = model.pack_words([0x3, 0x6, 0xC, 0x18], accept=1, test=True, crossing=3)
    result = evaluate_crossing(words, 3)
    assert result.flags["pattern"] == 1 << 4
    assert 4 in result.good and 4 not in result.contributing
    assert result.accept == 1


# record checks and contribution

def test_record_checks():
    words = pack_record(normal(), 2)
    assert model.is_good(words, 2)
    assert not model.is_good(words, 3)
    assert not model.is_good(words[:3], 2)
    assert not model.is_good([words[0] ^ 1] + words[1:], 2)
    assert not model.is_good(words, 2, overflow=True)


def test_contributing_records():
    records = [normal(fields=(1,) * 8) for _ in range(10)]
    records[1] = Record(test=True, walk=3)
    records[2] = normal(tracks=(track(2), track(9), 0, 0))
    records[3] = normal(clusters=(0xFFF, cluster(4)))
    records[4] = None
    words = deliver(records, 0)
    words[5] = [words[5][0] ^ 1 << 27] + words[5][1:]
    result = evaluate_crossing(words, 0, mask=1 << 9)

    assert result.participating == [0, 1, 2, 3, 4, 5, 6, 7, 8]
    assert result.good == [0, 1, 2, 3, 6, 7, 8]
    assert result.framed
    assert result.contributing == [0, 6, 7, 8]
    assert result.flags["order"] == 1 << 2 | 1 << 3
    assert result.flags["parity"] == 1 << 5
    assert result.flags["sync"] == 1 << 4 | 1 << 5
    assert result.l1 >> 59 & 0xF == 4
    assert result.l1 & 0x7F == 4


def test_framing_majority():
    good = deliver([normal()] * 10, 1)
    half = good[:5] + [None] * 5
    unframed = evaluate_crossing(half, 1)
    assert not unframed.framed and unframed.flags["sync"] == 0
    assert evaluate_crossing(good[:6] + [None] * 4, 1).framed
    assert evaluate_crossing(half, 1, mask=0b1111000000).framed
    assert not evaluate_crossing(good, 1, mask=0x3FF).framed


# L1 word

def test_l1_sums():
    records = [None] * 10
    records[0] = normal(fields=(7, 0, 1, 2, 3, 4, 5, 6), accept=1)
    records[4] = normal(fields=(7, 7, 7, 7, 7, 7, 7, 7), accept=1)
    records[9] = normal(fields=(1, 1, 1, 1, 1, 1, 1, 1), accept=0)
    result = evaluate_crossing(deliver(records, 0x123), 0x123, mask=0b0111101110)
    sums = [15, 8, 9, 10, 11, 12, 13, 14]
    expected = sum(total << 7 * f for f, total in enumerate(sums)) | 3 << 56 | 3 << 59 | 1 << 63
    assert result.l1 == expected


def test_l1_full_scale():
    records = [normal(fields=(7,) * 8) for _ in range(10)]
    result = evaluate_crossing(deliver(records, 7), 7)
    assert result.l1 == 0x57 << 56 | sum(70 << 7 * f for f in range(8))


def test_voted_accept():
    for ones, vote in ((5, 0), (6, 1), (0, 0), (10, 1)):
        records = [normal(accept=int(i < ones)) for i in range(10)]
        result = evaluate_crossing(deliver(records, 0), 0)
        assert result.accept == vote
        differing = [i for i in range(10) if int(i < ones) != vote]
        assert result.flags["accept"] == sum(1 << i for i in differing)

    records = [Record(test=True, walk=0, accept=1)] * 6 + [normal()] * 4
    assert evaluate_crossing(deliver(records, 0), 0).accept == 1


# L2 lists

def test_track_sort_with_ties_and_empties():
    records = [None] * 10
    records[0] = normal(tracks=(track(10, 1), track(5, 2), track(0, 0x3F), 0))
    records[3] = normal(tracks=(track(10, 3), track(10, 4), track(5, 5), 0))
    records[7] = normal(tracks=(track(63, 6), 0, 0, 0))
    result = evaluate_crossing(deliver(records, 0), 0, mask=0b1101110110)
    expected = [track(63, 6), track(10, 1), track(10, 3), track(10, 4), track(5, 2), track(5, 5),
                0x3F, 0] + [0] * 8
    assert model.sorted_tracks({i: records[i] for i in result.contributing}) == expected
    assert result.l2_track == model.pack_entries(expected, 16)
    assert result.l2_track >> 16 * 6 & 0xFFFF == 0x3F


def test_cluster_sort_with_ties_and_empties():
    records = [None] * 10
    records[2] = normal(clusters=(cluster(0, 1), cluster(200, 2)))
    records[5] = normal(clusters=(cluster(0, 3), cluster(0xFF, 4)))
    records[8] = normal(clusters=(cluster(200, 5), cluster(254, 6)))
    result = evaluate_crossing(deliver(records, 4), 4, mask=0b1011011011)
    expected = [cluster(0, 1), cluster(0, 3), cluster(200, 2), cluster(200, 5), cluster(254, 6),
                ] + [0xFFF] * 8 + [cluster(0xFF, 4)] + [0xFFF] * 6
    assert model.sorted_clusters({i: records[i] for i in result.contributing}) == expected
    assert result.l2_cluster == model.pack_entries(expected, 12)


# commands

def test_register_reset_values():
    block = Concentrator()
    assert (block.depth, block.octant, block.mask) == (37, 0, 0)


def test_command_writes_and_rejects():
    block = Concentrator()
    block.command([0x10, 40, 0x11, 5, 0x12, 0xA5, 0x02])
    assert (block.depth, block.octant, block.mask) == (40, 5, 0x2A5)

    block.command([0x10, 41])
    block.command([0x11, 0x08])
    block.command([0x12, 0x00, 0x04])
    block.command([0x33])
    assert (block.depth, block.octant, block.mask) == (40, 5, 0x2A5)
    assert block.counters["command_errors"] == 4

    block.command([0x10, 0x21])
    assert block.depth == 0x21
    assert not block.status_pending

    block.command([0x20])
    assert block.counters["command_errors"] == 0


def test_command_errors_saturate():
    block = Concentrator()
    block.command([0xFF] * 300)
    assert block.counters["command_errors"] == 255


# accepts, copies and status

def run_crossings(block, count, accept_at=()):
    for _ in range(count):
        crossing = block.counter
        accept = int(crossing in accept_at)
        records = [normal(tracks=(track(crossing & 0x3F), 0, 0, 0), accept=accept) for _ in range(10)]
        block.crossing(deliver(records, crossing))


def test_stale_accept_after_start():
    block = Concentrator()
    block.command([0x10, 2])
    block.start(0)
    run_crossings(block, 16, accept_at=(0, 1, 2, 5))
    assert block.counters["dropped_stale"] == 2
    assert [record[0] & 0xFFF for record in block.records] == [2, 5]

    copy = block.records[0]
    assert copy[0] == 0xA << 28 | 2 << 19 | 2
    assert len(copy) == 41
    assert copy[1:5] == [0x30000000, 0, 0xFFF, 0xFFF]


def test_restart_drops_queued_requests():
    block = Concentrator()
    block.command([0x10, 0])
    block.start(0)
    block.queue.extend([(0, 0), (0, 0)])
    block.crossing([None] * 10)
    assert not block.running and block.written == 0
    assert block.counters["dropped_stale"] == 2


def test_queue_full_and_ideal_readout():
    block = Concentrator()
    block.command([0x10, 0])
    block.start(0)
    run_crossings(block, 64, accept_at=range(64))
    copied = len(block.records)
    dropped = block.counters["dropped_full"]
    assert dropped > 0 and block.counters["dropped_stale"] == 0
    assert copied + dropped + len(block.queue) == 64
    assert len(block.readout) > 41 * (copied - 12)


def test_queue_of_four_includes_the_running_copy():
    block = Concentrator()
    block.command([0x10, 0])
    block.start(0)
    run_crossings(block, 1)
    run_crossings(block, 40, accept_at=range(1, 8))
    assert block.counters["dropped_full"] == 2
    assert [record[0] & 0xFFF for record in block.records] == [1, 2, 3, 4, 7]


def test_copy_too_old_at_start_is_stale():
    block = Concentrator()
    block.command([0x10, 40])
    block.start(0)
    run_crossings(block, 60)
    block.queue.append((43, 40))
    block.queue.append((44, 40))
    block.advance(1)
    assert block.counters["dropped_stale"] == 1
    assert block.copying and block.queue[0] == (44, 40)


def test_status_record():
    block = Concentrator()
    block.command([0x11, 3, 0x12, 0x01, 0x00, 0x55])
    block.start(6)
    records = [normal() for _ in range(10)]
    words = deliver(records, 6)
    words[1] = [words[1][0] ^ 1] + words[1][1:]
    block.crossing(words)
    block.command([0x21, 0x21])
    block.crossing(deliver(records, 7))
    assert block.records == [[
        0x5 << 28 | 3 << 25 | 37 << 19 | 8,
        (1 << 1) << 20 | (1 << 1),
        0,
        1 << 31 | 0x3FF << 10 | 0x001,
        1,
    ]]


# generated vectors

def test_vectors_match_generator(tmp_path):
    import gen_vectors

    cases = Path(__file__).resolve().parents[1] / "cases"
    for name in gen_vectors.CASES:
        gen_vectors.write_case(name, tmp_path)
        for suffix in ("links", "l1", "l2track", "l2cluster", "info"):
            committed = cases / f"{name}_{suffix}.mem"
            assert committed.read_bytes() == (tmp_path / committed.name).read_bytes(), committed.name


def test_vector_links_decode_to_expected_l1():
    cases = Path(__file__).resolve().parents[1] / "cases"
    lines = [line for line in (cases / "random_links.mem").read_text().splitlines() if not line.startswith("//")]
    words = [int(line, 16) for line in lines]
    expected = [int(line, 16) for line in (cases / "random_l1.mem").read_text().splitlines()[1:]]
    assert len(words) == 40 * len(expected)
    for c, l1 in enumerate(expected):
        delivered = [words[40 * c + 4 * i: 40 * c + 4 * i + 4] for i in range(10)]
        tag = model.word_tag(delivered[0])
        assert all(model.parity(word) == 0 for word in words[40 * c: 40 * c + 40])
        assert evaluate_crossing(delivered, tag).l1 == l1
