"""Reference model of Dungannon-CSVP at its ports."""

from dataclasses import dataclass, field

BANKS = 4
COLS_PER_BANK = 8
COLUMNS = BANKS * COLS_PER_BANK
CHUNK_BYTES = 32
BEAT_BYTES = 16
BLOCK_BYTES = 64
COUNT_MAX = 0xFFFF

MISMATCH = 1 << 16
OPEN_QUOTE = 1 << 17
END_OF_FILE = 1 << 18
OVERFLOW = 1 << 19
REJECTED = 1 << 20

USED_BITS = (1 << 33) - 1 | 0xFFFF << 48 | ((1 << 64) - 1) << 64


@dataclass(frozen=True)
class Config:
    delimiter: int = 0x2C
    quote: int = 0x22
    escape: int = 0x5C
    terminator: int = 0x0A
    escape_enable: bool = False
    expected: int = 0
    banks: tuple = tuple(column % BANKS for column in range(COLUMNS))

    def word(self, ignored=0):
        """The configuration beat's tdata; `ignored` fills the bits that are not read."""
        value = (self.delimiter | self.quote << 8 | self.escape << 16
                 | self.terminator << 24 | int(self.escape_enable) << 32
                 | self.expected << 48)
        for column, bank in enumerate(self.banks):
            value |= bank << (64 + 2 * column)
        return value | (ignored & ~USED_BITS)

    @classmethod
    def decode(cls, word):
        banks = tuple((word >> (64 + 2 * column)) & 3 for column in range(COLUMNS))
        return cls(word & 0xFF, (word >> 8) & 0xFF, (word >> 16) & 0xFF,
                   (word >> 24) & 0xFF, bool((word >> 32) & 1),
                   (word >> 48) & 0xFFFF, banks)

    def problem(self):
        """Why the engine rejects this configuration, or None."""
        for bank in range(BANKS):
            if self.banks.count(bank) > COLS_PER_BANK:
                return f"bank {bank} given {self.banks.count(bank)} columns"
        if self.expected > COLUMNS:
            return f"expected count {self.expected} above {COLUMNS}"
        if len({self.delimiter, self.quote, self.terminator}) < 3:
            return "delimiter, quote and terminator not all different"
        if self.escape_enable and self.escape in (self.delimiter, self.quote, self.terminator):
            return "escape byte equals another special byte"
        return None

    def local_buffers(self, bank):
        """Engine columns of a bank, in local buffer order."""
        return [column for column in range(COLUMNS) if self.banks[column] == bank]



@dataclass(frozen=True)
class Beat:
    tdata: int = 0
    tkeep: int = 0
    tuser: bool = False
    tlast: bool = False

    @classmethod
    def data(cls, payload, last=False):
        if len(payload) > CHUNK_BYTES:
            raise ValueError("a beat carries at most 32 bytes")
        return cls(int.from_bytes(payload, "little"), (1 << len(payload)) - 1, False, last)

    @classmethod
    def config(cls, config, ignored=0, tkeep=0, tlast=False):
        return cls(config.word(ignored), tkeep, True, tlast)

    def payload(self):
        """Bytes of a data beat; a tkeep that is not a run from byte 0 is refused."""
        if self.tkeep & (self.tkeep + 1):
            raise ValueError(f"tkeep {self.tkeep:#010x} is not a run of ones from byte 0")
        count = self.tkeep.bit_length()
        return (self.tdata & ((1 << 8 * count) - 1)).to_bytes(count, "little")


@dataclass(frozen=True)
class ColumnBeat:
    data: bytes
    tkeep: int
    tlast: bool
    tuser: bool


def column_beats(data):
    """Blocks and tail of one column's bytes for one file."""
    beats = []
    blocks = len(data) // BLOCK_BYTES
    for index in range(4 * blocks):
        piece = data[BEAT_BYTES * index:BEAT_BYTES * (index + 1)]
        beats.append(ColumnBeat(piece, 0xFFFF, index % 4 == 3, False))

    rest = data[BLOCK_BYTES * blocks:]
    count = max(1, -(-len(rest) // BEAT_BYTES))
    for index in range(count):
        piece = rest[BEAT_BYTES * index:BEAT_BYTES * (index + 1)]
        final = index == count - 1
        beats.append(ColumnBeat(piece, (1 << len(piece)) - 1, final, final))
    return beats


def status_fields(word):
    return {"count": word & 0xFFFF, "mismatch": bool(word & MISMATCH),
            "open_quote": bool(word & OPEN_QUOTE), "end_of_file": bool(word & END_OF_FILE),
            "overflow": bool(word & OVERFLOW), "rejected": bool(word & REJECTED)}


@dataclass
class FileResult:
    config: Config
    columns: list = field(default_factory=lambda: [bytearray() for _ in range(COLUMNS)])
    status: list = field(default_factory=list)
    complete: bool = False
    activates: bool = False

    def stream_of(self, column):
        return self.config.banks[column]

    def beats(self, column):
        return column_beats(bytes(self.columns[column]))


class Engine:
    """Parses a beat stream from one reset to the next."""

    def __init__(self):
        self.active = Config()
        self.pending = None
        self.rejected = False
        self.files = []
        self.status = []
        self.notes = []
        self.current = None

    def run(self, beats):
        for beat in beats:
            self.push(beat)
        return self.files

    def push(self, beat):
        if beat.tuser:
            self.configure(beat.tdata)
            return

        payload = beat.payload()
        if self.current is None:
            self.start_file()
        for byte in payload:
            self.parse(byte)
        if beat.tlast:
            self.end_file()

    def configure(self, word):
        config = Config.decode(word)
        reason = config.problem()
        if reason:
            self.rejected = True
            self.notes.append(f"configuration rejected: {reason}")
        else:
            self.pending = config

    def start_file(self):
        activates = self.pending is not None
        if activates:
            self.active, self.pending = self.pending, None
        self.current = FileResult(self.active, activates=activates)
        self.files.append(self.current)
        self.quoted = False
        self.escaped = False
        self.field = 0
        self.record_open = False

    def parse(self, byte):
        config = self.active
        column = min(self.field, COLUMNS - 1)
        special = not self.escaped
        if self.escaped:
            self.escaped = False
        elif config.escape_enable and byte == config.escape:
            self.escaped = True
            special = False
        self.current.columns[column].append(byte)
        self.record_open = True
        if not special:
            return

        if byte == config.quote:
            self.quoted = not self.quoted
        elif self.quoted:
            pass
        elif byte == config.delimiter:
            self.field += 1
        elif byte == config.terminator:
            self.send(self.record_word(self.field + 1))
            self.field = 0
            self.record_open = False

    def record_word(self, count):
        expected = self.active.expected
        word = min(count, COUNT_MAX)
        if expected and word != expected:
            word |= MISMATCH
        if count > COLUMNS:
            word |= OVERFLOW
        return word

    def send(self, word):
        if self.rejected:
            word |= REJECTED
            self.rejected = False
        self.current.status.append(word)
        self.status.append(word)

    def end_file(self):
        if self.record_open:
            word = self.record_word(self.field + 1) | END_OF_FILE
            if self.quoted:
                word |= OPEN_QUOTE
        else:
            word = END_OF_FILE
        self.send(word)
        self.current.complete = True
        self.current = None


def run(beats):
    """Files of one reset period, the last one unfinished if no tlast closed it."""
    return Engine().run(beats)


def split_file(text, sizes=None):
    """Beats of one file: 32-byte chunks, or the given beat sizes, tlast on the last."""
    beats = []
    position = 0
    for size in sizes or ():
        beats.append(Beat.data(text[position:position + size]))
        position += size
    while position < len(text):
        beats.append(Beat.data(text[position:position + CHUNK_BYTES]))
        position += CHUNK_BYTES
    if not beats:
        beats.append(Beat.data(b""))
    last = beats[-1]
    beats[-1] = Beat(last.tdata, last.tkeep, False, True)
    return beats


if __name__ == "__main__":
    import sys

    text = sys.stdin.buffer.read()
    for number, result in enumerate(run(split_file(text))):
        print(f"file {number}: {len(result.status)} status words")
        for word in result.status:
            print(f"  {word:#010x} {status_fields(word)}")
        for column in range(COLUMNS):
            if result.columns[column]:
                print(f"  column {column:2} stream {result.stream_of(column)}: "
                      f"{bytes(result.columns[column])!r}")
