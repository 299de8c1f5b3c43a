"""Reference model of Dungannon-CSVP at its ports."""

from dataclasses import dataclass, field, replace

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


# Write ports of one bank, cycle by cycle

REVISIONS = ("base", "eco")
GROUPS = 4
WORD_BYTES = 8
STAGING_BYTES = 16


@dataclass
class Staging:
    """One packer's staging. A file end rounds `fill` up to a word, so that `room`
    counts the closed word as taken."""
    fill: int = 0
    first: int = 0
    second: int = 0
    dirty: bool = False

    @property
    def room(self):
        return STAGING_BYTES - self.fill

    @property
    def full(self):
        return self.first == WORD_BYTES

    @property
    def closed(self):
        return self.fill >= WORD_BYTES and not self.full

    def wants(self):
        if self.full:
            return "full"
        if self.dirty or self.closed:
            return "partial"
        return None

    def step(self, count, last, take, granted):
        """Returns True when the first word was written and left staging."""
        retire = granted and (self.full or self.closed)
        fill, first, second, third = self.fill, self.first, self.second, 0
        if take:
            total = self.fill + count
            fill = -(-total // WORD_BYTES) * WORD_BYTES if last else total
            if self.fill < WORD_BYTES:
                first = min(total, WORD_BYTES)
            if self.fill < STAGING_BYTES:
                second = max(0, min(total - WORD_BYTES, WORD_BYTES))
            third = max(0, total - STAGING_BYTES)
        if retire:
            self.fill, self.first, self.second = fill - WORD_BYTES, second, third
            self.dirty = second != 0
        else:
            self.dirty = take and self.fill < WORD_BYTES and count != 0 or self.dirty and not granted
            self.fill, self.first, self.second = fill, first, second
        return retire


@dataclass(frozen=True)
class WriteCycle:
    """One cycle of a bank. `passed` is the pass at B2 or None, and the other fields
    hold one entry a local buffer (room, wants, urgent, grant, written) or a write group
    (conflict, and the member that the toggle chose at a tie, else None)."""
    cycle: int
    passed: tuple
    held: bool
    room: tuple
    wants: tuple
    urgent: tuple
    grants: tuple
    written: tuple
    conflicts: tuple
    ties: tuple


class BankWrites:
    """The packers and write arbiter of one bank, fed one pass a cycle. Each pass is a
    tuple of byte counts, one for each local buffer, and the file-end flag. The buffers
    are taken never to fill up, and the file-end queue never to be full."""

    def __init__(self, revision="base", buffers=COLS_PER_BANK):
        if revision not in REVISIONS:
            raise ValueError(f"revision {revision!r} is not one of {REVISIONS}")
        self.revision = revision
        self.buffers = buffers
        self.staging = [Staging() for _ in range(buffers)]
        self.toggle = [0] * GROUPS
        self.cycles = []
        self.writes = [[] for _ in range(buffers)]
        self.staged = [0] * buffers
        self.file_ends = []

    def members(self, group):
        return [buffer for buffer in (group, group + GROUPS) if buffer < self.buffers]

    def tie(self, group, asking):
        """The member after the last tie's winner, which the toggle keeps."""
        later = [index for index in asking if index > self.toggle[group]]
        return later[0] if later else asking[0]

    def cycle(self, passed):
        counts, last = passed if passed else ((0,) * self.buffers, False)
        room = tuple(staging.room for staging in self.staging)
        wants = tuple(staging.wants() for staging in self.staging)
        urgent = tuple(passed is not None and counts[buffer] > room[buffer]
                       for buffer in range(self.buffers))
        grants = [None] * self.buffers
        conflicts, ties = [], []
        for group in range(GROUPS):
            members = self.members(group)
            kind = "full" if any(wants[buffer] == "full" for buffer in members) else "partial"
            asking = [index for index, buffer in enumerate(members) if wants[buffer] == kind]
            conflicts.append(kind == "full" and len(asking) > 1)
            ties.append(None)
            if not asking:
                continue
            chosen = asking[0]
            if len(asking) > 1:
                chosen = self.tie(group, asking)
                ties[group] = members[chosen]

            # the only urgent member that asks wins, for whatever kind of write it asks
            pressing = [index for index, buffer in enumerate(members) if urgent[buffer] and wants[buffer]]
            if self.revision == "eco" and len(pressing) == 1:
                chosen = pressing[0]
            if len(asking) > 1:
                self.toggle[group] = chosen
            grants[members[chosen]] = wants[members[chosen]]

        # a packer overflows unless the pass waits or its first word leaves now
        leaving = [grants[buffer] is not None and (staging.full or staging.closed)
                   for buffer, staging in enumerate(self.staging)]
        overflow = any(urgent[buffer] and not leaving[buffer] for buffer in range(self.buffers))
        held = passed is not None and (overflow or self.revision == "base" and any(conflicts))

        take = passed is not None and not held
        written = tuple(staging.step(counts[buffer], last, take, grants[buffer] is not None)
                        for buffer, staging in enumerate(self.staging))
        for buffer in range(self.buffers):
            if written[buffer]:
                self.writes[buffer].append(len(self.cycles))
        if take:
            self.staged = [staged + count for staged, count in zip(self.staged, counts)]
            if last:
                self.file_ends.append((len(self.cycles), tuple(self.staged)))
                self.staged = [0] * self.buffers
        record = WriteCycle(len(self.cycles), passed, held, room, wants, urgent, tuple(grants),
                            written, tuple(conflicts), tuple(ties))
        self.cycles.append(record)
        return record

    def take(self, passed):
        """Handles one pass, again in every cycle that holds it; returns those cycles."""
        start = len(self.cycles)
        while self.cycle(passed).held:
            pass
        return self.cycles[start:]

    def run(self, passes):
        """Feeds the passes back to back, then lets every packer empty."""
        for passed in passes:
            self.take(passed)
        while any(staging.wants() for staging in self.staging):
            self.cycle(None)
        return self.cycles

    def copy(self):
        """The same packers and toggles, without the history."""
        other = BankWrites(self.revision, self.buffers)
        other.staging = [replace(staging) for staging in self.staging]
        other.toggle = list(self.toggle)
        return other

    @property
    def stalls(self):
        return sum(record.held for record in self.cycles)


@dataclass(frozen=True)
class DrainJob:
    """A block (4 beats) or a tail of one buffer, ready once its last word is written."""
    buffer: int
    file: int
    block: int
    beats: int
    written: int

    @property
    def tail(self):
        return self.block is None


def drain_jobs(bank):
    """Every block and tail of a finished run of BankWrites, in each buffer's order."""
    jobs = []
    for buffer in range(bank.buffers):
        writes = bank.writes[buffer]
        start = 0
        for file, (ended, sizes) in enumerate(bank.file_ends):
            size = sizes[buffer]
            words = -(-size // WORD_BYTES)
            for block in range(size // BLOCK_BYTES):
                jobs.append(DrainJob(buffer, file, block, 4, writes[start + 8 * block + 7]))
            rest = size % BLOCK_BYTES
            last = writes[start + words - 1] if words else ended
            jobs.append(DrainJob(buffer, file, None, max(1, -(-rest // BEAT_BYTES)), max(last, ended)))
            start += words
    return jobs


def drain_order(bank, delay=2, phase=0):
    """Order in which the drain sends the jobs of a finished run."""
    return [job for _, job in drain_schedule(bank, delay, phase)]


def drain_schedule(bank, delay=2, phase=0):
    """The jobs of a finished run in the drain's order, each with the cycle in which a lane
    chose it. Two lanes take turns to choose, each busy two cycles a beat. A free lane
    chooses among the ready buffers outside the memory of the other lane's job. Buffers
    that hold two or more whole blocks go first, and among those it takes the first
    after the buffer taken last, in cyclic order. Where none holds a second block it
    takes the first ready buffer in the same order. A job is ready `delay` cycles after
    its last word is written, and a tail also once its file end heads the queue, which
    it leaves when every tail is taken. A buffer's blocks of the next file wait for that
    too. A buffer holds a second whole block when its first job is a ready block and its
    second job is a block whose last word was written at least `delay` cycles ago."""
    queues = [[job for job in drain_jobs(bank) if job.buffer == buffer] for buffer in range(bank.buffers)]
    busy = [(0, None), (0, None)]
    last = bank.buffers - 1
    head = 0
    tails = set()
    order = []
    cycle = 0
    while any(queues):
        lane = (cycle + phase) % 2
        other_until, other_buffer = busy[1 - lane]
        if busy[lane][0] <= cycle:
            ready, piled = [], []
            for buffer, queue in enumerate(queues):
                if not queue:
                    continue
                job = queue[0]
                if job.written + delay > cycle or job.file > head:
                    continue
                if job.tail and job.file != head:
                    continue
                if other_until > cycle and other_buffer % GROUPS == buffer % GROUPS:
                    continue
                ready.append(buffer)
                if not job.tail and len(queue) > 1 and not queue[1].tail \
                        and queue[1].written + delay <= cycle:
                    piled.append(buffer)
            if ready:
                buffer = min(piled or ready, key=lambda number: (number - last - 1) % bank.buffers)
                job = queues[buffer].pop(0)
                busy[lane] = (cycle + 2 * job.beats, buffer)
                last = buffer
                order.append((cycle, job))
                if job.tail:
                    tails.add(buffer)
                    if len(tails) == bank.buffers:
                        head += 1
                        tails = set()
        cycle += 1
    return order


def bank_passes(beats, config, bank):
    """One pass a chunk for `bank`: the bytes of each local buffer and the file-end flag,
    or None for a chunk that gives the bank neither. Every chunk must be within the
    one-pass limits."""
    columns = config.local_buffers(bank)
    engine = Engine()
    passes = []
    for beat in beats:
        if beat.tuser:
            engine.push(beat)
            continue
        before = [len(engine.current.columns[column]) if engine.current else 0 for column in columns]
        engine.push(beat)
        after = [len(engine.files[-1].columns[column]) for column in columns]
        counts = tuple(now - then for now, then in zip(after, before))
        if sum(counts) > 16 or any(counts[g] + counts[g + GROUPS] > 8 for g in range(GROUPS)):
            raise ValueError("a chunk beyond the one-pass limits")
        passes.append((counts, beat.tlast) if any(counts) or beat.tlast else None)
    return passes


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
