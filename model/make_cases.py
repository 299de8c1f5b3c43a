#!/usr/bin/env python3
"""Writes the top-level testbench's cases into tests/cases/, one hex file a case."""

import argparse
import random
import sys
from pathlib import Path

from csvp_model import (BANKS, CHUNK_BYTES, COLS_PER_BANK, COLUMNS, GROUPS, REVISIONS, Beat,
                        BankWrites, Config, Engine, bank_passes, drain_schedule, split_file)

ROOT = Path(__file__).resolve().parents[1]
COMMAND = "python3 model/make_cases.py"
WORD_BITS = 296
CASE_WORDS = 8192
MAGIC = 0x43535650

(OP_END, OP_SEND, OP_PAUSE, OP_HOLD, OP_RANDOM, OP_RESET, OP_SEGMENT, OP_MEASURE, OP_ORDER,
 OP_CLOCKS, OP_WATCH) = range(11)
RESET_CORE, RESET_IN = 1, 2
STATUS_STREAM, INPUT_STREAM = 1 << 4, 1 << 5
ALL_STREAMS = 0x1F
FIGURE_CHUNK_RATE, FIGURE_CONFLICT_RATE, EXACT_CYCLES = 1, 2, 3

LETTERS = b"abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ0123456789 .-_"


# Case building

class Case:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.beats = []
        self.program = []
        self.segments = [[]]

    def send(self, beats, repeat=1):
        start = len(self.beats)
        self.beats.extend(beats)
        self.program.append((OP_SEND, start, len(beats), repeat))
        self.segments[-1].extend(list(beats) * repeat)

    def file(self, text, ragged=False, aligned=b""):
        """One file: `aligned` goes in whole chunks, the rest in beats of random sizes if ragged."""
        assert len(aligned) % CHUNK_BYTES == 0
        beats = chunks(aligned) + (self.split(text, ragged) if text else [])
        if not beats:
            beats = [Beat.data(b"")]
        last = beats[-1]
        beats[-1] = Beat(last.tdata, last.tkeep, False, True)
        self.send(beats)

    def config(self, config, tlast=False):
        self.send([self.config_beat(config, tlast)])

    def config_beat(self, config, tlast=False):
        ignored = self.random.getrandbits(256)
        return Beat.config(config, ignored, self.random.getrandbits(32), tlast)

    def split(self, text, ragged=False):
        if not ragged:
            return split_file(text)
        sizes = []
        while sum(sizes) < len(text):
            sizes.append(self.random.choice([32, 32, 32, 31, 17, 1, 0, 9, 24]))
        return split_file(text, sizes)

    def pause(self, cycles):
        self.program.append((OP_PAUSE, cycles))

    def hold(self, streams, cycles):
        self.program.append((OP_HOLD, streams, cycles))

    def ready(self, streams, percent):
        self.program.append((OP_RANDOM, streams, percent))

    def measure(self, figure, pattern, chunks, repeat, skip=256, eco_stalls=0):
        """Times the status words that close each repetition of `pattern`, from chunk `skip` on.
        The ECO revision's conflict rate is held to `eco_stalls` a repetition."""
        records = pattern.count(b"\n")
        base = self.status_words()
        self.program.append((OP_MEASURE, figure, base + skip // chunks * records - 1, records, chunks,
                             base + repeat * records - 1, 0, eco_stalls))

    def expect_cycles(self, chunks, skip, stalls, eco_stalls):
        """The next `chunks` chunks give one status word each; from the word of chunk `skip`
        on, they must take one cycle each plus `stalls` (`eco_stalls` in the ECO revision)."""
        base = self.status_words()
        self.program.append((OP_MEASURE, EXACT_CYCLES, base + skip - 1, 1, 1, base + chunks - 1,
                             stalls, eco_stalls))

    def status_words(self):
        engine = Engine()
        engine.run(self.segments[-1])
        return len(engine.status)

    def reset(self, kind, after=0, delay=0):
        """after = 0 resets with the input idle, else once that many more beats are taken
        and then `delay` in_clk cycles more, while the input goes on."""
        self.program.append((OP_RESET, kind, after, delay))

    def clocks(self, core_ps, in_ps):
        """Clock periods of this case in place of the run's. Must come first."""
        assert not self.program
        self.program.append((OP_CLOCKS, core_ps, in_ps))

    def watch_input(self, on):
        """From the next beat taken until it is turned off, the input must never wait."""
        self.program.append((OP_WATCH, int(on)))

    def segment(self, carried=()):
        """Starts the outputs expected after the next reset, parsing `carried` first."""
        self.program.append((OP_SEGMENT,))
        self.segments.append(list(carried))


def word(rng, length, alphabet=LETTERS):
    return bytes(rng.choice(alphabet) for _ in range(length))


def mixed_record(rng, config=Config(), fields=None, long_share=0.03):
    delimiter, quote = bytes([config.delimiter]), bytes([config.quote])
    terminator, escape = bytes([config.terminator]), bytes([config.escape])
    count = fields or rng.choice([1, 2, 3, 5, 8, 12, 12, 16, 16, 20, 24, 31, 33])
    parts = []
    for _ in range(count):
        draw = rng.random()
        if draw < 0.12:
            pieces = [word(rng, rng.randint(0, 6))]
            for _ in range(rng.randint(1, 3)):
                pieces.append(rng.choice([delimiter, terminator, quote + quote, delimiter + terminator]))
                pieces.append(word(rng, rng.randint(0, 6)))
            parts.append(quote + b"".join(pieces) + quote)
        elif config.escape_enable and draw < 0.2:
            special = rng.choice([delimiter, quote, terminator, escape])
            parts.append(word(rng, rng.randint(0, 4)) + escape + special + word(rng, rng.randint(0, 4)))
        elif draw < 0.2 + long_share:
            parts.append(word(rng, rng.randint(40, 120)))
        elif draw < 0.3:
            parts.append(b"")
        else:
            parts.append(word(rng, rng.randint(1, 12)))
    return delimiter.join(parts) + terminator


def mixed_text(rng, length, config=Config(), **options):
    text = b""
    while len(text) < length:
        text += mixed_record(rng, config, **options)
    return text


def pad_to_chunks(text, rng):
    """Lengthens the last record so that the text fills whole chunks."""
    short = -len(text) % CHUNK_BYTES
    return text[:-1] + word(rng, short) + text[-1:]


def chunks(text):
    return [Beat.data(text[start:start + CHUNK_BYTES]) for start in range(0, len(text), CHUNK_BYTES)]


# Throughput records

def plain_columns(text):
    columns, field = [], 0
    for byte in text:
        columns.append(min(field, COLUMNS - 1))
        if byte == 0x2C:
            field += 1
        elif byte == 0x0A:
            field = 0
    return columns


def chunk_fits(columns):
    """Within the bank and write-group limits under the reset map, one column of each group."""
    per_bank = [0] * BANKS
    per_column = {}
    for column in columns:
        per_bank[column % BANKS] += 1
        per_column[column] = per_column.get(column, 0) + 1
    groups = {}
    for column, count in per_column.items():
        groups.setdefault(column % 16, []).append(count)
    return max(per_bank) <= 16 and all(len(counts) == 1 and counts[0] <= 8 for counts in groups.values())


def fits_from(columns, start):
    """Checks the chunks from the one holding byte `start` to the end."""
    first = start - start % CHUNK_BYTES
    return all(chunk_fits(columns[begin:begin + CHUNK_BYTES])
               for begin in range(first, len(columns), CHUNK_BYTES))


def sustained_record(rng, length):
    count = rng.randint(-(-length // 8), min(30, length // 3))
    sizes = [3] * count
    for _ in range(length - 3 * count):
        index = rng.choice([index for index, size in enumerate(sizes) if size < 8])
        sizes[index] += 1
    return b",".join(word(rng, size - 1, LETTERS[:62]) for size in sizes) + b"\n"


def record_lengths(rng, total):
    while True:
        lengths = []
        while sum(lengths) < total:
            left = total - sum(lengths)
            lengths.append(left if 64 <= left <= 160 else rng.randint(64, 160))
        if sum(lengths) == total:
            return lengths


def sustained_pattern(rng, length):
    """Records of 64 to 160 bytes filling exactly `length` bytes, every chunk within the limits."""
    records = []
    sizes = record_lengths(rng, length)
    failures = 0
    while len(records) < len(sizes):
        text = b"".join(records)
        for _ in range(50):
            record = sustained_record(rng, sizes[len(records)])
            if fits_from(plain_columns(text + record), len(text)):
                records.append(record)
                break
        else:
            # the record before leaves a chunk that no record can follow
            failures += 1
            del records[-min(len(records), 1 + failures // 20):]
    return b"".join(records)


# Runs

def case_workload():
    case = Case(101)
    rng = case.random
    for number in range(4):
        config = Config()
        if number == 2:
            config = Config(escape_enable=True, expected=12)
            case.config(config)
        elif number == 3:
            config = Config()
            case.config(config)
        pattern = pad_to_chunks(mixed_text(rng, 1900, config), rng)
        case.send(chunks(pattern), repeat=6)
        case.file(mixed_text(rng, 200, config) + b"last,record")
    return case


def case_throughput():
    case = Case(202)
    pattern = sustained_pattern(case.random, 64 * CHUNK_BYTES)
    case.measure(FIGURE_CHUNK_RATE, pattern, 64, 64)
    case.send(chunks(pattern), repeat=64)
    case.send([Beat.data(b"", last=True)])
    return case


# Columns 0-7 fill bank 0, and each of banks 1 and 2 takes four of columns 8-15 with
# one idle column in every write group. Bank 0 alone then meets conflicts, so its
# stalls are not hidden behind another bank's.
CONFLICT_MAP = (0,) * 8 + (1,) * 4 + (2,) * 4 + (1,) * 4 + (2,) * 4 + (3,) * 8


def busy_bank_map(bank):
    """The conflict map with banks 0 and `bank` swapped."""
    swap = {0: bank, bank: 0}
    return tuple(swap.get(home, home) for home in CONFLICT_MAP)


def spread(rng, total, count, most):
    sizes = [1] * count
    for _ in range(total - count):
        sizes[rng.choice([index for index in range(count) if sizes[index] < most])] += 1
    return sizes


def chance_conflicts(rng, files, length, quiet=16):
    """Files of one-chunk records of 16 fields under the conflict map, the last record of
    each without its terminator, so that every chunk gives one status word. Bank 0 takes
    1 or 2 bytes a column and meets conflicts by chance, except in the first and last
    `quiet` chunks. Returns the beats and the number of chunks with a conflict."""
    beats, conflicts = [], 0
    for _ in range(files):
        fill = [0] * COLS_PER_BANK
        for row in range(length):
            calm = len(beats) < quiet or len(beats) >= files * length - quiet
            while True:
                low = [rng.choice((1, 2)) for _ in range(COLS_PER_BANK)]
                high = spread(rng, CHUNK_BYTES - sum(low), 8, 8)
                done = [fill[column] + low[column] >= 8 for column in range(COLS_PER_BANK)]
                after = [(fill[column] + low[column]) % 8 for column in range(COLS_PER_BANK)]
                clash = any(done[g] and done[g + 4] for g in range(4))

                # seven bytes in both buffers of a group would force a conflict next chunk
                if clash and calm or any(after[g] == after[g + 4] == 7 for g in range(4)):
                    continue
                if sum(high[:4]) <= 16 and sum(high[4:]) <= 16:
                    break
            conflicts += clash
            fill = after
            last = row == length - 1
            text = b",".join(word(rng, size - 1, LETTERS[:62]) for size in low + high)
            beats.append(Beat.data(text + (b"z" if last else b"\n"), last))
    return beats, conflicts


def model_stalls(beats, config, busy, conflicts=None):
    """Stalls of the busy bank in each revision, where no other bank may stall. The base
    count must be the conflicts counted, where given."""
    stalls = {}
    for revision in REVISIONS:
        for bank in range(BANKS):
            model = BankWrites(revision)
            model.run(bank_passes(beats, config, bank))
            assert bank == busy or model.stalls == 0
            if bank == busy:
                stalls[revision] = model.stalls
    assert conflicts is None or stalls["base"] == conflicts
    return stalls["base"], stalls["eco"]


def case_conflict():
    case = Case(303)
    rng = case.random
    config = Config(expected=16, banks=CONFLICT_MAP)
    case.config(config)
    records = [b",".join(word(rng, 1, LETTERS[:62]) for _ in range(16)) + b"\n" for _ in range(64)]
    pattern = [Beat.data(record) for record in records]

    # The ECO revision's rate comes from its stalls in the timed repeats.
    repeat, skip = 16, 256
    model = BankWrites("eco")
    held = [record.held for record in model.run(bank_passes(pattern * repeat, config, 0))]
    eco_stalls = sum(held[skip:]) // ((repeat * 64 - skip) // 64)
    case.measure(FIGURE_CONFLICT_RATE, b"".join(records), 64, repeat, skip, eco_stalls)
    case.send(pattern, repeat=repeat)
    case.send([Beat.data(b"", last=True)])

    # conflicts at random offsets and across file ends, counted exactly
    config = Config(banks=CONFLICT_MAP)
    case.config(config)
    beats, conflicts = chance_conflicts(rng, 8, 45)
    case.expect_cycles(len(beats), 16, *model_stalls(beats, config, 0, conflicts))
    case.send(beats)

    # the same in banks 1 to 3, each taking columns 0-7 in turn
    for bank in range(1, BANKS):
        config = Config(banks=busy_bank_map(bank))
        case.config(config)
        beats, conflicts = chance_conflicts(rng, 4, 45)
        case.expect_cycles(len(beats), 16, *model_stalls(beats, config, bank, conflicts))
        case.send(beats)

    # Block order across write groups, every bank from a reset. These windows are not
    # timed, because the bench takes at most 8 timed windows a case and 5 are used above.
    for bank in range(BANKS):
        next_bank(case)
        order_window(case, bank, 94, timed=False, across=True)
    return case


def at_boundary(text, snippet, index, filler=b"f"):
    """Pads with a field so that snippet[index] is the last byte of a chunk."""
    short = (CHUNK_BYTES - 1 - index - len(text)) % CHUNK_BYTES
    return text + filler * short + snippet


def case_quotes():
    case = Case(404)
    rng = case.random

    # default configuration, quote bytes on chunk edges
    text = b""
    for snippet, index in [(b',"ab""cd",x\n', 5), (b',"ab""cd",x\n', 4), (b',"open,\nstill"\n', 1),
                           (b',"q"' + b",tail\n", 3), (b',"in,side",y\n', 5), (b',"line\nbreak"\n', 6),
                           (b',""""\n', 2), (b',""\n', 2)]:
        text = at_boundary(text, snippet, index)
    case.file(mixed_text(rng, 600), ragged=True, aligned=pad_to_chunks(text, rng))
    case.file(mixed_text(rng, 300) + b'a,"never closed\n,,,')

    # escapes, with runs of escape bytes across chunk edges
    escaped = Config(escape_enable=True)
    case.config(escaped)
    text = b""
    for snippet, index in [(b",\\,x\n", 1), (b",\\\\,x\n", 2), (b",\\\\\\,x\n", 3), (b",\\\\\\\\,x\n", 3),
                           (b',"a\\"b",c\n', 3), (b',"a\\\\"b,c\n', 4), (b",\\\nz\n", 1),
                           (b",\\\"q\n", 1), (b',"x\\,"\n', 3), (b",\\\\\"\n", 2), (b",end\n", 1)]:
        text = at_boundary(text, snippet, index)
    case.file(mixed_text(rng, 500, escaped), ragged=True, aligned=pad_to_chunks(text, rng))

    # a file ending on an escape must not escape the next file's first byte
    case.file(b"a,b\\")
    case.file(b'",x\n"\n')
    case.file(mixed_text(rng, 200, escaped) + b'p,"q\\"')

    # other special bytes, escape turned off again
    other = Config(delimiter=ord("|"), quote=ord("'"), escape=ord("^"), terminator=ord(";"),
                   escape_enable=True)
    case.config(other)
    text = b""
    for snippet, index in [(b"|^|a;", 1), (b"|'b''c|d';", 3), (b"|^^'e|f';", 2), (b"|x^;y;", 2)]:
        text = at_boundary(text, snippet, index)
    case.file(mixed_text(rng, 400, other), ragged=True, aligned=pad_to_chunks(text, rng))
    case.config(Config())
    case.file(b'a\\,b,"c\\"d",e\n' + mixed_text(rng, 200))

    # runs of one and two escape bytes starting at every lane, then a delimiter
    case.config(escaped)
    text = b""
    for snippet in (b"\\x,y\n", b"\\\\x,y\n"):
        for lane in range(CHUNK_BYTES):
            text += b"f" * ((lane - len(text)) % CHUNK_BYTES) + snippet
    case.file(text)
    return case


def packing_text(rng, records, config=Config(), piece=CHUNK_BYTES):
    """Records of 32 fields in which every column walks through passes of 3 to 8 bytes at
    every word offset. No field crosses a `piece` boundary, so each field is one pass."""
    delimiter, terminator = bytes([config.delimiter]), bytes([config.terminator])
    offsets = [0] * COLUMNS
    seen = [set() for _ in range(COLUMNS)]
    position = 0
    lines = []
    for _ in range(records):
        fields = []
        for column in range(COLUMNS):
            room = piece - position % piece
            sizes = [size for size in range(3, 9) if size <= room and room - size not in (1, 2)]

            # an unseen pass first, then one that leaves the most unseen passes next
            def score(size):
                after = (offsets[column] + size) % 8
                ahead = sum((after, next_size) not in seen[column] for next_size in range(3, 9))
                return (offsets[column], size) not in seen[column], ahead, rng.random()

            size = max(sizes, key=score)
            seen[column].add((offsets[column], size))
            offsets[column] = (offsets[column] + size) % 8
            position += size
            fields.append(word(rng, size - 1, LETTERS[:62]))
        lines.append(delimiter.join(fields) + terminator)
    return b"".join(lines)


def long_record(rng, config=Config()):
    fields = [word(rng, rng.randint(9, 100), LETTERS[:62]) for _ in range(COLUMNS)]
    return bytes([config.delimiter]).join(fields) + bytes([config.terminator])


def block_map():
    return tuple(column // COLS_PER_BANK for column in range(COLUMNS))


def case_long_fields():
    case = Case(505)
    rng = case.random
    text = b""
    for size in (200, 1000, 200, 1000, 64, 63, 65):
        text += b"id," + word(rng, size) + b",x\n"
    text += b"k," + b'"' + word(rng, 300) + b"," + word(rng, 300) + b"\n" + word(rng, 390) + b'",z\n'
    case.file(text)

    text = b""
    for _ in range(3):
        fields = [word(rng, 2) for _ in range(20)]
        for column in (0, 16, 4, 9):
            fields[column] = word(rng, rng.randint(150, 300))
        text += b",".join(fields) + b"\n"
    wide = [word(rng, 120) for _ in range(32)]
    text += b",".join(wide) + b"\n"
    case.file(text, ragged=True)

    tail = [b""] * 31 + [word(rng, 1000)]
    case.file(b",".join(tail) + b"\n")

    # Every local buffer of every bank takes passes of 3 to 8 bytes at each word offset.
    # Under the block map a chunk overfills one bank and goes as halves, so fields are
    # kept inside halves there.
    for banks, records, piece in ((Config().banks, 56, CHUNK_BYTES), (block_map(), 48, 16)):
        config = Config(expected=32, banks=banks)
        case.config(config)
        case.file(packing_text(rng, records, config, piece) + long_record(rng))

    # each buffer of bank 0 overfilled in turn while its stream is held
    case.config(Config())
    for column in range(0, COLUMNS, BANKS):
        case.hold(1 << 0, 700)
        case.file(b"," * column + word(rng, 600) + b"\n")
        case.pause(800)
    return case


def random_map(rng):
    columns = list(range(COLUMNS))
    rng.shuffle(columns)
    banks = [0] * COLUMNS
    for position, column in enumerate(columns):
        banks[column] = position // COLS_PER_BANK
    return tuple(banks)


def case_config():
    case = Case(606)
    rng = case.random
    case.file(mixed_text(rng, 300))

    semicolon = Config(delimiter=ord(";"), expected=3, banks=random_map(rng))
    case.config(semicolon)
    case.file(b"a;b;c\nd;e\nf;g;h;i\n" + mixed_text(rng, 300, semicolon))

    # two in a row, the second replaces the first
    case.config(Config(delimiter=ord("|"), banks=random_map(rng)))
    tab = Config(delimiter=ord("\t"), terminator=ord("\r"), banks=random_map(rng))
    case.config(tab)
    case.file(mixed_text(rng, 400, tab))

    # mid-file, with tlast set on the configuration beat, which is ignored
    colon = Config(delimiter=ord(":"), escape_enable=True, escape=ord("~"), expected=4,
                   banks=random_map(rng))
    first = case.split(mixed_text(rng, 200, tab))
    case.send(first[:-1] + [Beat.data(first[-1].payload())])
    case.send([case.config_beat(colon, tlast=True)])
    case.file(mixed_text(rng, 200, tab))
    case.file(b"a:b:c:d\n~::x\n" + mixed_text(rng, 300, colon))

    # rejected ones change nothing and flag the next word
    crowded = list(colon.banks)
    crowded[crowded.index(1)] = 0
    case.config(Config(banks=tuple(crowded)))
    case.file(b"w:x:y:z\n" + mixed_text(rng, 100, colon))
    case.config(Config(delimiter=ord("#"), escape_enable=False, escape=ord("#")))
    case.config(Config(expected=33))
    case.file(b"a#b\n#c\n")
    case.config(Config(delimiter=ord("\n")))
    case.config(Config(escape_enable=True, escape=ord('"')))
    case.file(b"a#b\n")
    second = case.split(b"r,s\nt,u\n" + mixed_text(rng, 100))
    case.send(second[:1])
    case.config(Config(quote=ord(",")))
    case.send(second[1:])
    case.config(Config())
    case.file(b"1,2\n3\n")
    case.config(Config(terminator=ord(",")))
    case.file(b"")

    # map change while one column stream is held back
    case.hold(1 << 2, 3000)
    case.file(mixed_text(rng, 600))
    late = Config(expected=2, banks=random_map(rng))
    case.config(late)
    case.file(mixed_text(rng, 600, late))
    case.file(b"a,b\n")

    # map changes right behind tails of four beats in every column
    for _ in range(2):
        case.file(b",".join(word(rng, rng.randint(48, 62)) for _ in range(COLUMNS)) + b"\n")
        case.config(Config(banks=random_map(rng)))
        case.file(b",".join(word(rng, rng.randint(48, 62)) for _ in range(COLUMNS)) + b"\n")
        case.config(Config())

    # map changes while bank 0 holds its last beats, released at several points
    for hold in (150, 300, 450, 700):
        case.hold(1 << 0, hold)
        case.file(packing_text(rng, 3))
        case.config(Config(banks=random_map(rng)))
        case.file(b"a,b\n")
        case.config(Config())
    case.file(b"a,b\n")
    return case


def long_file(rng, length, config=Config()):
    return mixed_text(rng, length, config, long_share=0.0)


def bank_zero_record(rng, length):
    """Long fields in the columns of bank 0 under the reset map, one byte elsewhere."""
    fields = [word(rng, length if column % BANKS == 0 else 1) for column in range(COLUMNS)]
    return b",".join(fields) + b"\n"


def held_drains(case, kind):
    """Resets while column streams are held with blocks part sent, each followed at once
    by a map change and a file."""
    rng = case.random

    # every column mid-block, input idle
    case.hold(ALL_STREAMS, 0)
    case.hold(1 << 0 | 1 << 2, 1200)
    case.file(packing_text(rng, 12))
    case.pause(150)
    case.reset(kind)
    case.segment()
    moved = Config(banks=block_map())
    case.config(moved)
    case.file(packing_text(rng, 4, moved))
    case.file(b"a,b\n")

    # bank 0 buffers full and the input stalled, reset in mid-file
    case.hold(ALL_STREAMS, 0)
    case.config(Config())
    case.file(b"a,b\n")
    case.pause(300)
    case.hold(1 << 0, 2500)
    # The file must outlast the stall, so that the reset finds the input still on it and
    # every beat after it falls behind the reset.
    record = pad_to_chunks(bank_zero_record(rng, 300), rng)
    case.reset(kind, after=40, delay=300)
    case.send(chunks(record), repeat=6)
    case.send([Beat.data(b"", last=True)])
    case.segment()
    shuffled = Config(banks=random_map(rng))
    case.config(shuffled)
    case.file(packing_text(rng, 4, shuffled))
    case.file(b"x\n")


def case_reset_core():
    case = Case(707)
    rng = case.random
    custom = Config(delimiter=ord(";"), banks=random_map(rng), expected=5)
    bar = Config(delimiter=ord("|"))

    # mid-traffic, inside a file, with a configuration taken while discarding
    case.file(long_file(rng, 500))
    case.config(custom)
    case.file(long_file(rng, 400, custom))
    caught = case.split(long_file(rng, 1200, custom))
    pending = case.config_beat(bar)
    caught = caught[:25] + [pending] + caught[25:]
    case.reset(RESET_CORE, after=6)
    case.send(caught)
    case.segment(carried=[pending])
    case.file(b"a|b|c\n" + long_file(rng, 300, bar))
    case.file(long_file(rng, 300, bar))

    # column backpressure, at a file boundary with a pending configuration
    case.file(long_file(rng, 200, bar))
    case.pause(400)
    case.hold(0b0101, 2500)
    case.file(mixed_text(rng, 600, bar, fields=16, long_share=0.0))
    case.config(custom)
    case.pause(40)
    case.reset(RESET_CORE)
    case.segment()
    case.file(long_file(rng, 400))

    # input held mid-file, then the rest of the file is discarded
    case.file(long_file(rng, 300))
    caught = case.split(long_file(rng, 600))
    case.send(caught[:8])
    case.reset(RESET_CORE)
    carried = [case.config_beat(custom), case.config_beat(Config(expected=3))]
    case.send(caught[8:9] + carried[:1] + caught[9:-1] + carried[1:] + caught[-1:])
    case.segment(carried)
    case.file(b"a,b,c\nd,e\n" + long_file(rng, 300))
    case.file(long_file(rng, 200))
    held_drains(case, RESET_CORE)
    return case


def case_reset_in():
    case = Case(808)
    rng = case.random
    custom = Config(delimiter=ord(";"), banks=random_map(rng), expected=5)

    case.file(long_file(rng, 500))
    case.config(custom)
    case.file(long_file(rng, 400, custom))
    case.reset(RESET_IN, after=9)
    case.file(long_file(rng, 1200, custom))
    case.segment()
    case.file(long_file(rng, 400))
    case.file(b"a,b\n")

    # under backpressure on the status stream and one column stream
    case.hold(STATUS_STREAM | 1 << 3, 2000)
    case.file(long_file(rng, 300))
    case.config(custom)
    case.reset(RESET_IN, after=12)
    case.file(long_file(rng, 1500, custom))
    case.segment()
    case.file(long_file(rng, 300))

    # both at once, the input idle
    case.file(long_file(rng, 300))
    case.pause(30)
    case.reset(RESET_CORE | RESET_IN)
    case.segment()
    case.file(long_file(rng, 300))
    held_drains(case, RESET_IN)
    return case


def case_backpressure():
    case = Case(909)
    rng = case.random
    case.ready(ALL_STREAMS, 45)
    case.ready(INPUT_STREAM, 80)
    for number in range(10):
        config = Config(escape_enable=number % 3 == 1, expected=(0, 8, 12)[number % 3])
        case.config(config)
        case.file(mixed_text(rng, rng.choice([40, 300, 900]), config, long_share=0.08), ragged=True)
    case.ready(ALL_STREAMS, 90)
    case.ready(1 << 1 | STATUS_STREAM, 10)
    for _ in range(4):
        case.file(mixed_text(rng, 400))
    case.ready(ALL_STREAMS, 100)
    case.ready(INPUT_STREAM, 100)
    queue_sweep(case)
    return case


def queue_sweep(case):
    """Fills the input queue while a configuration waits for bank 0's held tails. Each file
    is 70 beats, so the oldest waiting beat moves by 7 entries a file and takes every entry
    in 64 files. Neighbouring beats differ in tkeep."""
    for _ in range(64):
        case.hold(1 << 0, 150)
        case.config(Config())
        case.send([Beat.data(b"k,")])
        case.send([Beat.data(b"x"), Beat.data(b"y,")], repeat=34)
        case.send([Beat.data(b"z\n", last=True)])


def case_eof():
    case = Case(1010)
    rng = case.random
    case.file(b"x")
    case.file(b"\n")
    case.file(b"")
    case.file(b"")
    case.send([Beat.data(b"ab,"), Beat.data(b""), Beat.data(b"cd\n"), Beat.data(b"", last=True)])
    exact = b",".join([word(rng, 63), word(rng, 15), word(rng, 39), b"", word(rng, 38)]) + b"\n"
    assert len(exact) % CHUNK_BYTES == 0
    case.file(exact)
    case.file(long_file(rng, 400) + b"no,terminator")
    case.file(long_file(rng, 300), ragged=True)
    case.file(b"," * 31 + b"\n" + b"," * 40)

    case.hold(1 << 0, 1500)
    case.send([Beat.data(b"x\n", last=True) for _ in range(64)])
    case.file(b"after,the,hold\n")
    return case


def case_fields():
    case = Case(1111)
    rng = case.random
    five = Config(expected=5)
    case.config(five)
    records = [b"a,b,c,d,e\n", b"a,b,c,d\n", b"a,b,c,d,e,f\n", b"\n", b",,,,\n", b'"a,b",c,d,e,f\n']
    for count in (31, 32, 33, 40, 100):
        records.append(b",".join(word(rng, rng.randint(0, 3)) for _ in range(count)) + b"\n")
    case.file(b"".join(records) + b"x,y")

    # 32 record ends in one chunk, then a mix of dense ones
    case.file(b"\n" * 32 + b",\n" * 16 + b"a\n" * 16 + b"\n" * 31 + b"\n")
    case.config(Config())
    case.file(b"\n" * 64 + b"," * 32 + b"\n")

    # a record of more than 65,535 fields saturates its count
    case.config(five)
    case.send([Beat.data(b"," * 32)], repeat=2050)
    case.send([Beat.data(b"end\n", last=True)])
    case.file(b"a,b,c,d,e\n")
    return case


# Write groups that meet

PAIRS = [(first, second) for first in range(1, 8) for second in range(1, 8) if first + second <= 8]
CALM = [(1, 1), (1, 2), (2, 1), (2, 2)]
TIMINGS = [(delay, phase) for delay in (1, 2, 3) for phase in (0, 1)]


def group_chunk(rng, low, last):
    """A one-chunk record of 16 fields under the conflict map, with low[c] bytes in column c."""
    while True:
        high = spread(rng, CHUNK_BYTES - sum(low), 8, 8)
        if sum(high[:4]) <= 16 and sum(high[4:]) <= 16:
            break
    text = b",".join(word(rng, size - 1, LETTERS[:62]) for size in list(low) + high)
    return Beat.data(text + (b"z" if last else b"\n"), last)


def calm_step(first, second, pair):
    """Bytes short of a word that two members keep after a pass, or None where both fill
    a word at once. A full word is written in the next cycle, as it meets no other."""
    after = [first + pair[0], second + pair[1]]
    if min(after) >= 8:
        return None
    return tuple(count - 8 if count >= 8 else count for count in after)


def safe_states():
    """States from which calm pairs can go on for ever."""
    states = {(first, second) for first in range(8) for second in range(8)}
    while True:
        kept = {state for state in states if any(calm_step(*state, pair) in states for pair in CALM)}
        if kept == states:
            return kept
        states = kept


SAFE = safe_states()


class GroupRun:
    """Files of one-chunk records, chosen a chunk at a time by what they make the write
    groups of one bank do. Both revisions' write models run alongside. `chunk` writes a
    record that gives the bank's buffers the counts asked for under `config`."""

    def __init__(self, rng, config, bank, chunk=group_chunk):
        self.rng = rng
        self.config = config
        self.bank = bank
        self.chunk = chunk
        self.models = {revision: BankWrites(revision) for revision in REVISIONS}
        self.passes = []

    def add(self, low, last=False):
        passed = (tuple(low), last)
        for model in self.models.values():
            model.take(passed)
        self.passes.append(passed)

    def calm(self, models, low, last=False, steered=None):
        """Whether a pass leaves no group with two full words, `steered` aside, and is held
        by no revision where no group is steered."""
        for model in models.values():
            model = model.copy()
            if model.cycle((tuple(low), last)).held and steered is None:
                return False
            for group in range(GROUPS):
                if group != steered and model.staging[group].full and model.staging[group + GROUPS].full:
                    return False
        return True

    def quiet_low(self, models, fixed=None, last=False):
        """The bank's counts for a calm chunk, `fixed` giving some groups' pairs. Each other
        group stays where calm pairs can keep its members from filling a word together."""
        fixed = fixed or {}
        staging = models["eco"].staging
        left = [part.fill - 8 if part.fill >= 8 else part.fill for part in staging]
        for _ in range(200):
            low = [0] * COLS_PER_BANK
            for group in range(GROUPS):
                pairs = [fixed[group]] if group in fixed else [
                    pair for pair in CALM if calm_step(left[group], left[group + GROUPS], pair) in SAFE]
                low[group], low[group + GROUPS] = self.rng.choice(pairs or CALM)
            if sum(low) <= 16 and self.calm(models, low, last, *fixed):
                return low
        raise RuntimeError("no calm chunk")

    def quiet(self, chunks, end=False):
        for number in range(chunks):
            last = end and number == chunks - 1
            self.add(self.quiet_low(self.models, last=last), last)

    def steer(self, group, goal, depth=4, ends=()):
        """Chooses up to `depth` chunks for `group` (the others calm) after which its next
        pass meets `goal`, a test of the revisions' first cycle records of that pass.
        `ends` lists the steps, counted back from the last (1), that end a file."""
        def search(models, path, left):
            pairs = list(PAIRS)
            self.rng.shuffle(pairs)
            for pair in pairs:
                last = left in ends
                low = self.quiet_low(models, {group: pair}, last)
                trial = {revision: model.copy() for revision, model in models.items()}
                records = {revision: model.take((tuple(low), last)) for revision, model in trial.items()}
                if left == 1 and goal(group, low, records) and self.shows_loss(path, low, records["eco"][0]):
                    return path + [(low, last)]
                if left > 1 and not any(record.held for record in records["eco"]):
                    found = search(trial, path + [(low, last)], left - 1)
                    if found:
                        return found
            return None

        for length in range(1, depth + 1):
            found = search(self.models, [], length)
            if found:
                for low, last in found:
                    self.add(low, last)
                return
        raise RuntimeError(f"{goal.__name__} not reached in group {group}")

    def marks(self, passes):
        """Each buffer's bytes in the open file after `passes`, and where its delimiters lie."""
        size = [0] * COLS_PER_BANK
        delimiters = [set() for _ in range(COLS_PER_BANK)]
        for low, last in self.passes + passes:
            for buffer, count in enumerate(low):
                if count:
                    size[buffer] += count
                    delimiters[buffer].add(size[buffer] - 1)
            if last:
                size = [0] * COLS_PER_BANK
                delimiters = [set() for _ in range(COLS_PER_BANK)]
        return size, delimiters

    def shows_loss(self, path, low, record):
        """Whether every urgent buffer has a byte that would be lost, were it not written,
        that differs from the byte 16 before it, which its staging slot then still holds.
        One is a delimiter and the other is not. A byte of a file's first 16 passes the test."""
        size, delimiters = self.marks(path)
        for buffer in range(COLS_PER_BANK):
            if not record.urgent[buffer]:
                continue
            ends = delimiters[buffer] | {size[buffer] + low[buffer] - 1}
            lost = range(size[buffer] + record.room[buffer], size[buffer] + low[buffer])
            if not any(place < 16 or (place in ends) != (place - 16 in ends) for place in lost):
                return False
        return True

    def orders(self, revision, across=False):
        """Pairs of blocks, earlier one first, on which every drain timing agrees: blocks of
        the two buffers of a group written within a cycle of each other, and with `across`
        each block and the first block of another buffer chosen once its lane is free."""
        model = BankWrites(revision)
        model.run(self.passes)
        found = None
        for delay, phase in TIMINGS:
            schedule = [(cycle, job) for cycle, job in drain_schedule(model, delay, phase) if not job.tail]
            order = [job for _, job in schedule]
            place = {(job.buffer, job.file, job.block): index for index, job in enumerate(order)}
            pairs = set()
            for job in order:
                partner = (job.buffer + GROUPS) % (2 * GROUPS)
                for other in order:
                    if other.buffer == partner and abs(other.written - job.written) <= 1 \
                            and place[(job.buffer, job.file, job.block)] < place[(other.buffer, other.file, other.block)]:
                        pairs.add(((job.file, job.buffer, job.block), (other.file, other.buffer, other.block)))

            # a block chosen after the lane is free leaves after all four beats of the first
            if across:
                for index, (cycle, job) in enumerate(schedule):
                    free = cycle + 2 * job.beats
                    later = [other for chosen, other in schedule[index + 1:]
                             if chosen >= free and other.buffer != job.buffer]
                    if later:
                        other = later[0]
                        pairs.add(((job.file, job.buffer, job.block), (other.file, other.buffer, other.block)))
            found = pairs if found is None else found & pairs
        return found

    def send(self, case, timed=True, across=False):
        """The chunks, their exact-cycle window where `timed`, and their block orders."""
        files = sum(len(Engine().run(segment)) for segment in case.segments)
        beats = [self.chunk(self.rng, low, last) for low, last in self.passes]
        assert bank_passes(beats, self.config, self.bank) == self.passes
        columns = self.config.local_buffers(self.bank)
        if timed:
            # Stalls must fall well inside the window, which is timed at the checker, ahead of the banks.
            skip = 16
            for revision in REVISIONS:
                model = BankWrites(revision)
                held = [index for index, passed in enumerate(self.passes) if len(model.take(passed)) > 1]
                assert not held or skip < min(held) and max(held) < len(self.passes) - skip
            case.expect_cycles(len(beats), skip, *model_stalls(beats, self.config, self.bank))

        orders = {revision: self.orders(revision, across) for revision in REVISIONS}
        for pair in sorted(orders["base"] | orders["eco"]):
            mask = sum(1 << number for number, revision in enumerate(REVISIONS) if pair in orders[revision])
            (file, buffer, block), (other_file, other, other_block) = pair
            case.program.append((OP_ORDER, files + file, columns[buffer], block, files + other_file,
                                 columns[other], other_block, mask))
        case.send(beats)


# Goals of the steered meetings, each a test of the first cycle that handles a pass

def named(name):
    def rename(function):
        function.__name__ = name
        return function
    return rename


def pair_of(group, member):
    buffers = (group, group + GROUPS)
    return buffers[member], buffers[1 - member]


def urgent_edge(member, after_end=False):
    """`member` is urgent by one byte and the toggle names its partner, which holds a full word."""
    @named(f"urgent_edge_{member}")
    def goal(group, low, records):
        record = records["eco"][0]
        mine, other = pair_of(group, member)
        return (record.urgent[mine] and not record.urgent[other] and low[mine] == record.room[mine] + 1
                and record.wants[other] == "full" and record.ties[group] == other
                and (not after_end or record.room[mine] == 0 and len(records["eco"]) == 1))
    return goal


def exact_edge(member):
    """`member` holds a full word and more, and the pass fills its staging exactly while the
    toggle names its partner, which holds a full word: no urgency."""
    @named(f"exact_edge_{member}")
    def goal(group, low, records):
        record = records["eco"][0]
        mine, other = pair_of(group, member)
        return (low[mine] == record.room[mine] and record.room[mine] < 8 and record.wants[mine] == "full"
                and record.wants[other] == "full" and not record.urgent[other]
                and record.ties[group] == other and len(records["eco"]) == 1)
    return goal


def both_urgent(member):
    """Both members urgent, the toggle naming `member`."""
    @named(f"both_urgent_{member}")
    def goal(group, low, records):
        record = records["eco"][0]
        mine, other = pair_of(group, member)
        return record.urgent[mine] and record.urgent[other] and record.ties[group] == mine
    return goal


def end_conflict(member):
    """A file's last pass meets two full words, neither urgent, the toggle naming `member`."""
    @named(f"end_conflict_{member}")
    def goal(group, low, records):
        record = records["eco"][0]
        mine, other = pair_of(group, member)
        return (record.passed[1] and record.conflicts[group] and record.ties[group] == mine
                and not record.urgent[mine] and not record.urgent[other])
    return goal


# Runs of the ECO revision's write groups

def next_bank(case):
    """Lets the outputs drain and resets both ports, so that the next bank starts with its
    drain's round robin and its toggles as the model does."""
    case.pause(400)
    case.reset(RESET_CORE | RESET_IN)
    case.segment()


def eco_case(seed, plan, tail=20):
    """Steered meetings in every bank in turn, each taking columns 0-7 under the conflict
    map. `plan` lists (goal, ends, calm chunks before it) for every group."""
    case = Case(seed)
    for bank in range(BANKS):
        if bank:
            next_bank(case)
        config = Config(banks=busy_bank_map(bank))
        case.config(config)
        run = GroupRun(case.random, config, bank)
        run.quiet(20)
        for group in range(GROUPS):
            for goal, ends, before in plan:
                run.quiet(before)
                for _ in range(8):
                    try:
                        run.steer(group, goal, depth=3, ends=ends)
                        break
                    except RuntimeError:
                        run.quiet(1)
                else:
                    raise RuntimeError(f"{goal.__name__} not reached in bank {bank} group {group}")
        run.quiet(tail, end=True)
        run.send(case)
    return case


def case_eco_edge():
    return eco_case(1201, [(urgent_edge(0), (), 6), (urgent_edge(1), (), 6),
                           (exact_edge(0), (), 6), (exact_edge(1), (), 6)])


def case_eco_both():
    return eco_case(1302, [(both_urgent(0), (2,), 14), (both_urgent(1), (2,), 14)])


# Columns 0-3 and 16-19 on bank 0, so that a record of 16 fields gives buffers 4 to 7 no byte
SPLIT_MAP = ((0,) * 4 + (1,) * 4 + (2,) * 4 + (3,) * 4) * 2


def split_bank_map(bank):
    """The split map with banks 0 and `bank` swapped."""
    swap = {0: bank, bank: 0}
    return tuple(swap.get(home, home) for home in SPLIT_MAP)


def split_chunk(rng, low, last):
    """A one-chunk record under the split map with low[c] bytes in bank 0's buffer c, of 16
    fields where buffers 4 to 7 get nothing, else of 20."""
    while True:
        middle = spread(rng, CHUNK_BYTES - sum(low), 12, 8)
        if all(sum(middle[start:start + 4]) <= 16 for start in (0, 4, 8)):
            break
    sizes = list(low[:4]) + middle + (list(low[4:]) if any(low[4:]) else [])
    text = b",".join(word(rng, size - 1, LETTERS[:62]) for size in sizes)
    return Beat.data(text + (b"z" if last else b"\n"), last)


def closed_word_run(rng, bank):
    """A file end leaves buffers 0 and 4 each a closed partial word. The next file's first
    record gives buffer 0 a whole word and buffer 4 nothing, and the toggle gives the port to
    buffer 4's closed word. The record after makes buffer 0 urgent while its first word is
    still the closed one, so it asks for a partial write, alone, and is granted."""
    first, second = (8, 1, 2, 1, 0, 0, 0, 0), (1, 2, 1, 2, 0, 0, 0, 0)
    for _ in range(50):
        run = GroupRun(rng, Config(banks=split_bank_map(bank)), bank, split_chunk)
        run.quiet(rng.randint(20, 30), end=True)
        run.add(first)
        run.add(second)
        record = run.models["eco"].cycles[-1]
        if record.urgent[0] and record.wants[0] == "partial" and record.wants[4] is None:
            run.quiet(20, end=True)
            return run
    raise RuntimeError("no closed word met")


def case_eco_file_end():
    case = eco_case(1403, [(end_conflict(0), (1,), 14), (end_conflict(1), (1,), 14),
                           (urgent_edge(0, True), (2,), 14), (urgent_edge(1, True), (2,), 14)])
    for bank in range(BANKS):
        next_bank(case)
        case.config(Config(banks=split_bank_map(bank)))
        closed_word_run(case.random, bank).send(case)
    return case


def order_window(case, bank, chunks, timed=True, across=False):
    """A file of calm records in `bank`, then `chunks` of the conflict run's records, in
    which all eight buffers complete their blocks at the same meetings."""
    config = Config(banks=busy_bank_map(bank))
    case.config(config)
    run = GroupRun(case.random, config, bank)
    run.quiet(20, end=True)
    for _ in range(chunks):
        run.add((2,) * COLS_PER_BANK)
    run.quiet(20, end=True)
    run.send(case, timed, across)


def case_eco_order():
    case = Case(1504)
    for bank in range(BANKS):
        if bank:
            next_bank(case)
        order_window(case, bank, 254)
    return case


# Drain rate

# Bank 0 takes columns 0, 4, 8 and 12 at 8, 3, 3 and 2 bytes a chunk under the reset map,
# banks 1 to 3 take 6, 5 and 5.
DRAIN_FIELDS = (8, 1, 1, 1, 3, 1, 1, 1, 3, 2, 2, 2, 2, 2, 1, 1)
DRAIN_PATTERN = 32


def field_sizes(count, sizes):
    """Bytes of each of `count` fields with its delimiter or terminator, `sizes` giving some
    and the others sharing the rest of the chunk evenly."""
    rest = [field for field in range(count) if field not in sizes]
    share = CHUNK_BYTES - sum(sizes.values())
    lengths = dict(sizes)
    for index, field in enumerate(rest):
        lengths[field] = share // len(rest) + (index < share % len(rest))
    assert min(lengths.values()) >= 1 and sum(lengths.values()) == CHUNK_BYTES
    return [lengths[field] for field in range(count)]


def sized_record(rng, lengths, before=None):
    """A one-chunk record with fields of these sizes. Where a field is no longer than the
    same field of `before`, it repeats that field's last bytes."""
    parts = before[:-1].split(b",") if before else []
    ends = [part + b"," for part in parts[:-1]] + [part + b"\n" for part in parts[-1:]]
    fields = []
    for field, size in enumerate(lengths):
        if field < len(ends) and size <= len(ends[field]):
            fields.append(ends[field][-size:])
        else:
            fields.append(word(rng, size - 1, LETTERS[:62]) + (b"," if field < len(lengths) - 1 else b"\n"))
    return b"".join(fields)


def steady_prefix(rng, count, sizes, pattern):
    """A record that leaves columns 0 and 16 seven bytes between them, so that the pattern
    after it never completes a word in both at once, which the base revision would stall
    on. Its fields repeat the ends of the pattern's last record, so that most columns stay
    periodic in the case image."""
    last = pattern[-1].payload()
    for first in range(min(sizes[0], 6), 0, -1):
        lengths = field_sizes(count, sizes | {0: first, 16: 7 - first})
        record = Beat.data(sized_record(rng, lengths, last))
        if model_stalls([record] + pattern * 4, Config(), 0) == (0, 0):
            return record
    raise RuntimeError("no prefix keeps columns 0 and 16 apart")


def drain_file(case, count, sizes, records, measure=False, split=False):
    """One file of one-chunk records, a pattern of 32 repeated, tlast on the last record.
    With `measure`, the chunk rate is timed from chunk 256 of the pattern's records on."""
    rng = case.random
    lengths = field_sizes(count, sizes)
    pattern = [Beat.data(sized_record(rng, lengths)) for _ in range(DRAIN_PATTERN)]
    prefix = [steady_prefix(rng, count, sizes, pattern)] if split else []
    repeat = records // DRAIN_PATTERN
    last = pattern[-1]
    beats = prefix + pattern * repeat
    beats[-1] = Beat(last.tdata, last.tkeep, False, True)
    assert model_stalls(beats, Config(), 0) == (0, 0)

    case.send(prefix)
    if measure:
        case.measure(FIGURE_CHUNK_RATE, b"".join(beat.payload() for beat in pattern), DRAIN_PATTERN, repeat)
    case.send(pattern, repeat=repeat - 1)
    case.send(pattern[:-1] + beats[-1:])


# Group 0 split between columns 0 and 16, and bank 0 at 13 bytes with no column 12
LIGHT = {field: 2 for field in (4, 8, 12)}
RELATED_LOADS = [(17, LIGHT | {0: 4, 16: 4}, True), (17, LIGHT | {0: 5, 16: 3}, True),
                 (17, LIGHT | {0: 7, 16: 1}, True), (12, {0: 5, 4: 4, 8: 4}, False)]


def case_drain_ready():
    """The drain load at the specified clocks, where the engine is faster than the input."""
    case = Case(1606)
    case.clocks(889, 1000)
    case.watch_input(True)
    drain_file(case, 16, dict(enumerate(DRAIN_FIELDS)), 4000)
    case.watch_input(False)
    return case


def case_drain_rate():
    """The drain load and its relatives with the input twice as fast as the engine."""
    case = Case(1707)
    case.clocks(2000, 1000)
    drain_file(case, 16, dict(enumerate(DRAIN_FIELDS)), 4000, measure=True)
    for count, sizes, split in RELATED_LOADS:
        drain_file(case, count, sizes, 1024, measure=True, split=split)
    return case


# Pass plans

def chunk_passes(columns):
    """Passes of one chunk under the reset map: one when the chunk is within the bank and
    write-group limits, else one for each half within them and two for any other half."""
    def fits(lanes):
        per_bank = [0] * BANKS
        per_group = {}
        for column in lanes:
            per_bank[column % BANKS] += 1
            group = (column % BANKS, column // BANKS % GROUPS)
            per_group[group] = per_group.get(group, 0) + 1
        return max(per_bank) <= 16 and max(per_group.values()) <= 8

    if fits(columns):
        return 1
    half = CHUNK_BYTES // 2
    return sum(1 if fits(columns[start:start + half]) else 2 for start in (0, half))


# Field sizes of one-chunk records with their delimiter or terminator, and the passes
# that each takes: the drain load within the limits, bank 0 with 23 bytes, column 4 with
# 8 and 7 bytes in the halves, column 8 with the whole second half, column 0 with the
# whole first half, and column 0 alone.
PASS_PLANS = [
    (list(DRAIN_FIELDS), 1),
    ([6, 1, 1, 1, 6, 1, 1, 1, 6, 1, 1, 1, 5], 2),
    ([2, 2, 2, 2, 15, 2, 2, 2, 3], 2),
    ([2] * 8 + [16], 3),
    ([16] + [2] * 8, 3),
    ([32], 4),
]
PASS_RECORDS = 64


def case_passes():
    """One file for each pass plan, with the input faster than the engine. From its 16th
    chunk on, every chunk of a file must take exactly its passes in core cycles."""
    case = Case(1808)
    case.clocks(2000, 1000)
    rng = case.random
    skip = 16
    for lengths, passes in PASS_PLANS:
        beats = [Beat.data(sized_record(rng, lengths)) for _ in range(PASS_RECORDS)]
        assert all(chunk_passes(plain_columns(beat.payload())) == passes for beat in beats)
        last = beats[-1]
        beats[-1] = Beat(last.tdata, last.tkeep, False, True)
        stalls = (PASS_RECORDS - skip) * (passes - 1)
        case.expect_cycles(PASS_RECORDS, skip, stalls, stalls)
        case.send(beats)
    return case


CASES = {
    "workload": case_workload,
    "throughput": case_throughput,
    "conflict": case_conflict,
    "quotes": case_quotes,
    "long_fields": case_long_fields,
    "config": case_config,
    "reset_core": case_reset_core,
    "reset_in": case_reset_in,
    "backpressure": case_backpressure,
    "eof": case_eof,
    "fields": case_fields,
    "eco_edge": case_eco_edge,
    "eco_both": case_eco_both,
    "eco_file_end": case_eco_file_end,
    "eco_order": case_eco_order,
    "drain_ready": case_drain_ready,
    "drain_rate": case_drain_rate,
    "passes": case_passes,
}


# Writing

def prefix_function(sequence):
    table = [0] * len(sequence)
    for index in range(1, len(sequence)):
        length = table[index - 1]
        while length and sequence[index] != sequence[length]:
            length = table[length - 1]
        if sequence[index] == sequence[length]:
            length += 1
        table[index] = length
    return table


def compress(sequence):
    """(period, tail, stored): sequence[i] = stored[i mod period] below len - tail, then the tail."""
    size = len(sequence)
    if size == 0:
        return 0, 0, sequence
    table = prefix_function(sequence)
    best = None
    for tail in range(size + 1):
        body = size - tail
        period = body - table[body - 1] if body else 0
        if best is None or period + tail < best[0] + best[1]:
            best = (period, tail)
    period, tail = best
    return period, tail, sequence[:period] + sequence[size - tail:]


def pack(*values):
    word = 0
    for index, value in enumerate(values):
        assert 0 <= value < 1 << 32
        word |= value << (32 * index)
    return word


# A case is one $readmemh image of 296-bit words, each made of 32-bit fields
# (field 0 lowest). Word 0 holds the magic and the base of each section:
#   program   op, then up to seven arguments (see Case)
#   beats     tdata, tkeep in bits 287:256, tlast in bit 294, tuser in bit 295
#   segments  first file, file count, and the status words as length, period,
#             tail and offset into the status section; one for each reset period
#   files     bank map (2 bits a column), first status word, file number, and 1 when
#             the file activates a pending configuration
#   columns   one for each file and column: length, period, tail, byte offset
#   bytes     32 bytes a word, byte i in bits 8i+7 to 8i
#   status    one word each
# A sequence stored with period P and tail T has element i at stored[i mod P]
# below length - T, and the last T elements stored after the period.

def build(case):
    engines = []
    for beats in case.segments:
        engine = Engine()
        engine.run(beats)
        assert engine.current is None, "a segment ends inside a file"
        engines.append(engine)

    expected = bytearray()
    program = [pack(*op) for op in case.program] + [pack(OP_END)]
    beats = [beat.tdata | beat.tkeep << 256 | int(beat.tlast) << 294 | int(beat.tuser) << 295
             for beat in case.beats]

    segments, files, columns, status = [], [], [], []
    number = 0
    for engine in engines:
        period, tail, stored = compress(engine.status)
        segments.append(pack(len(files), len(engine.files), len(engine.status), period, tail,
                             len(status)))
        status.extend(stored)
        first = 0
        for result in engine.files:
            bank_map = sum(bank << (2 * column) for column, bank in enumerate(result.config.banks))
            files.append(bank_map | pack(0, 0, first, number, int(result.activates)))
            first += len(result.status)
            number += 1
            for data in result.columns:
                data = bytes(data)
                period, tail, stored = compress(data)
                columns.append(pack(len(data), period, tail, len(expected) if data else 0))
                expected += stored

    layout = {}
    words = [0]
    for name, section in [("program", program), ("beats", beats), ("segments", segments),
                          ("files", files), ("columns", columns)]:
        layout[name] = len(words)
        words.extend(section)
    layout["bytes"] = len(words)
    data = bytes(expected) + bytes(-len(expected) % CHUNK_BYTES)
    words.extend(int.from_bytes(data[start:start + 32], "little") for start in range(0, len(data), 32))
    layout["status"] = len(words)
    words.extend(status)
    words[0] = pack(MAGIC, layout["program"], layout["beats"], layout["segments"], len(segments),
                    layout["files"], layout["columns"], layout["bytes"], layout["status"])
    assert len(words) <= CASE_WORDS, "the bench's case memory is too small"
    return words, engines


def write(name, words, directory):
    lines = [f"// generated by {COMMAND}, do not edit", f"// case {name}"]
    lines += [f"{word:x}" for word in words]
    assert all(word < 1 << WORD_BITS for word in words)
    (directory / f"{name}.hex").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write (all by default)")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    for name in arguments.names or CASES:
        words, engines = build(CASES[name]())
        write(name, words, arguments.out)
        files = sum(len(engine.files) for engine in engines)
        notes = sum(len(engine.notes) for engine in engines)
        print(f"{name}: {len(words)} words, {len(engines)} segments, {files} files, "
              f"{notes} rejected configurations", file=sys.stderr)


if __name__ == "__main__":
    main()
