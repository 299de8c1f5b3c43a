import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from csvp_model import (END_OF_FILE, MISMATCH, OVERFLOW, REJECTED, Beat, Config,
                        column_beats, run, split_file)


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
