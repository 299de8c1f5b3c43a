import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from csvp_model import (END_OF_FILE, MISMATCH, OVERFLOW, REJECTED, REVISIONS, BankWrites, Beat,
                        Config, Staging, bank_passes, column_beats, drain_order, drain_schedule, run,
                        split_file)


def columns(result):
    return {number: bytes(data) for number, data in enumerate(result.columns) if data}


def test_doubled_quote_stays_open():
    [result] = run(split_file(b'a,"b""c,d",e\n'))
    assert columns(result) == {0: b"a,", 1: b'"b""c,d",', 2: b"e\n"}
    assert result.status == [3, END_OF_FILE]


def test_escape_at_chunk_boundary():
    escaped = Config(escape_enable=True)
    odd = b"x" * 31 + b"\\"
    even = b"x" * 30 + b"\\\\"
    beats = [Beat.config(escaped), *split_file(odd + b",y\n"), *split_file(even + b",y\n")]
    first, second = run(beats)

    # One escape before the boundary makes the comma a literal, two do not.
    assert columns(first) == {0: odd + b",y\n"}
    assert first.status == [1, END_OF_FILE]
    assert columns(second) == {0: even + b",", 1: b"y\n"}
    assert second.status == [2, END_OF_FILE]


def test_too_many_fields():
    text = ",".join(str(number) for number in range(34)).encode() + b"\n"
    beats = [Beat.config(Config(expected=3)), *split_file(text)]
    [result] = run(beats)
    assert columns(result)[30] == b"30,"
    assert columns(result)[31] == b"31,32,33\n"
    assert result.status == [34 | MISMATCH | OVERFLOW, END_OF_FILE]


def test_empty_file():
    [result] = run([Beat.data(b"", last=True)])
    assert columns(result) == {}
    assert result.status == [END_OF_FILE]
    for column in range(32):
        [beat] = result.beats(column)
        assert (beat.tkeep, beat.tlast, beat.tuser) == (0, True, True)


@pytest.mark.parametrize("length, shape", [
    (0, [(0x0000, True)]),
    (16, [(0xFFFF, True)]),
    (40, [(0xFFFF, False), (0xFFFF, False), (0x00FF, True)]),
])
def test_tail(length, shape):
    beats = column_beats(bytes(range(64 + length)))
    block, tail = beats[:4], beats[4:]
    assert [(beat.tkeep, beat.tlast, beat.tuser) for beat in block] == [
        (0xFFFF, False, False)] * 3 + [(0xFFFF, True, False)]
    assert [(beat.tkeep, beat.tlast) for beat in tail] == shape
    assert [beat.tuser for beat in tail] == [False] * (len(shape) - 1) + [True]
    assert b"".join(beat.data for beat in beats) == bytes(range(64 + length))


def test_configuration_waits_for_next_file():
    semicolon = Config(delimiter=ord(";"))
    beats = [*split_file(b"a;b\n"), Beat.config(semicolon), *split_file(b"c;d\n"),
             *split_file(b"e;f\n")]
    first, second, third = run(beats)
    assert [result.activates for result in (first, second, third)] == [False, True, False]
    assert first.status == [1, END_OF_FILE]
    assert second.status == [2, END_OF_FILE]
    assert third.status == [2, END_OF_FILE]


def test_rejected_configuration_flags_next_word():
    clash = Config(delimiter=0x22)
    assert clash.problem()
    [result] = run([Beat.config(clash), *split_file(b"a;b\n")])
    assert result.status == [1 | REJECTED, END_OF_FILE]


def test_tkeep_with_a_hole_is_refused():
    with pytest.raises(ValueError):
        run([Beat(tdata=0x616161, tkeep=0b101, tlast=True)])


# Write groups of the two revisions

def staged(count, closed=0):
    """Staging that holds `count` bytes, the first word closed by a file end after `closed` bytes."""
    if closed:
        return Staging(fill=8 + count, first=closed, second=count)
    return Staging(fill=count, first=min(count, 8), second=max(count - 8, 0), dirty=0 < count < 8)


def group_zero(revision, first, second, toggle=0):
    bank = BankWrites(revision)
    bank.staging[0], bank.staging[4] = first, second
    bank.toggle[0] = toggle
    return bank


def meet(revision, first, second, counts, toggle=0):
    bank = group_zero(revision, first, second, toggle)
    passed = ((counts[0], 0, 0, 0, counts[1], 0, 0, 0), False)
    return bank, bank.cycle(passed)


def test_unknown_revision_is_refused():
    with pytest.raises(ValueError):
        BankWrites("eco2")


@pytest.mark.parametrize("revision", REVISIONS)
def test_full_beats_partial(revision):
    _, record = meet(revision, staged(8), staged(3), (1, 1))
    assert record.grants[0] == "full" and record.grants[4] is None
    assert not record.held


@pytest.mark.parametrize("revision", REVISIONS)
def test_partial_tie_goes_by_toggle(revision):
    bank, record = meet(revision, staged(3), staged(5), (1, 1))
    assert record.grants[4] == "partial" and bank.toggle[0] == 1
    bank, record = meet(revision, staged(3), staged(5), (1, 1), toggle=1)
    assert record.grants[0] == "partial" and bank.toggle[0] == 0


@pytest.mark.parametrize("revision, held", [("base", True), ("eco", False)])
def test_conflict_holds_only_in_base(revision, held):
    bank, record = meet(revision, staged(8), staged(8), (2, 2))
    assert record.conflicts[0] and record.grants[4] == "full"
    assert record.held == held
    following = bank.cycle(((1, 0, 0, 0, 1, 0, 0, 0), False))
    assert following.grants[0] == "full"


@pytest.mark.parametrize("revision, winner, held", [("base", 4, True), ("eco", 0, False)])
def test_lone_urgent_member_wins_against_toggle(revision, winner, held):
    bank, record = meet(revision, staged(13), staged(8), (4, 1))
    assert record.urgent[0] and not record.urgent[4] and record.ties[0] == 4
    assert record.grants[winner] == "full" and record.held == held
    assert bank.toggle[0] == winner // 4


@pytest.mark.parametrize("revision", REVISIONS)
def test_filling_the_staging_exactly_is_not_urgent(revision):
    bank, record = meet(revision, staged(13), staged(8), (3, 1))
    assert not record.urgent[0] and record.grants[4] == "full"
    assert record.held == (revision == "base")
    if revision == "eco":
        assert bank.staging[0].fill == 16


@pytest.mark.parametrize("revision", REVISIONS)
def test_both_urgent_hold_once(revision):
    bank, record = meet(revision, staged(13), staged(13), (4, 4))
    assert record.urgent[0] and record.urgent[4] and record.held
    assert record.grants[4] == "full"
    again = bank.cycle(record.passed)
    assert again.grants[0] == "full" and not again.held


@pytest.mark.parametrize("revision", REVISIONS)
def test_urgent_closed_word_is_written_without_a_hold(revision):
    bank, record = meet(revision, staged(8, closed=3), staged(0), (1, 0))
    assert record.urgent[0] and record.wants[0] == "partial"
    assert record.grants[0] == "partial" and record.written[0]
    assert not record.held


@pytest.mark.parametrize("revision, winner, held", [("base", 4, True), ("eco", 0, False)])
def test_urgent_closed_word_beats_a_full_word(revision, winner, held):
    bank, record = meet(revision, staged(8, closed=3), staged(8), (1, 0))
    assert record.urgent[0] and record.wants[0] == "partial" and record.wants[4] == "full"
    assert record.grants[winner] is not None and record.grants[4 - winner] is None
    assert record.held == held and bank.toggle[0] == 0


def conflict_run(revision, chunks=256):
    bank = BankWrites(revision)
    bank.run([((2,) * 8, False)] * (chunks - 1) + [((2,) * 8, True)])
    return bank


@pytest.mark.parametrize("revision, rate", [("base", 80.0), ("eco", 100.0)])
def test_conflict_rate(revision, rate):
    # 1,024 chunks timed from the 256th, as in the conflict run
    bank = BankWrites(revision)
    cycles = [len(bank.take(((2,) * 8, False))) for _ in range(1024)]
    assert 100.0 * 768 / sum(cycles[256:]) == rate


@pytest.mark.parametrize("revision, first", [("base", [0, 1, 2, 3, 4, 5, 6, 7]),
                                             ("eco", [4, 5, 6, 7, 0, 1, 2, 3])])
def test_conflict_run_block_order(revision, first):
    bank = conflict_run(revision)
    for delay in (1, 2, 3):
        blocks = [job.buffer for job in drain_order(bank, delay) if not job.tail]
        assert blocks == first * 8


def test_drain_lane_busy_two_cycles_a_beat():
    bank = conflict_run("base")
    for delay in (1, 2, 3):
        for phase in (0, 1):
            schedule = drain_schedule(bank, delay, phase)
            free = [0, 0]
            for cycle, job in schedule:
                lane = (cycle + phase) % 2
                assert cycle >= free[lane]
                free[lane] = cycle + 2 * job.beats
            assert [job for _, job in schedule] == drain_order(bank, delay, phase)


def test_passes_of_a_bank():
    config = Config(banks=tuple(column // 8 for column in range(32)))
    beats = split_file(b"ab,c\nd,e,,f\n", sizes=[5])
    assert bank_passes(beats, config, 0) == [((3, 2, 0, 0, 0, 0, 0, 0), False),
                                             ((2, 2, 1, 2, 0, 0, 0, 0), True)]
    assert bank_passes(beats, config, 1) == [None, ((0,) * 8, True)]


def test_second_whole_block_goes_first():
    # Buffer 0 holds blocks 2 and 3 when a lane comes free after the tail of buffer 5.
    # Cyclic order alone would send the tails of buffers 6 and 7 before block 2.
    bank = BankWrites("base")
    counts = (8, 3, 3, 2, 0, 0, 0, 0)
    bank.run([(counts, False)] * 31 + [(counts, True)])
    for delay in (1, 2, 3):
        for phase in (0, 1):
            jobs = [(job.buffer, job.block) for job in drain_order(bank, delay, phase)]
            assert jobs == [(0, 0), (0, 1), (1, 0), (2, 0), (4, None), (5, None), (0, 2),
                            (1, None), (2, None), (3, 0), (6, None), (0, 3), (3, None),
                            (7, None), (0, None)]
