# ============================================================================
# pcr_model.py : event-level reference model of the patch-constant ring
# ============================================================================
"""Reference model of the patch-constant ring at the level of port events.

The model takes events in the order the caller gives them: headers, beats, held
ring writes and create results from the hull writers, fetch requests and fetch
completions from the two tile readers, and write responses and read beats from
AXI4. It keeps the ring lines and spill slots, so a read returns whatever the
memory holds when the read is issued. It answers with the allocator's decision
for each record, the write bursts, the beats each reader receives in its own
request order, the patches reported on hull_free, the status counters and the
STATUS register. Cycle timing is left out, and the head passes every empty
segment as soon as the rule allows.

TableBank follows one bank's patch table edge by edge, for the port rule and
the bypass that the event model takes as atomic.
"""

from dataclasses import dataclass, field

LINES = 2048
SEGMENTS = 64
PATCHES = 2048


# ----------------------------------------------------------------------------
# Record data as the testbench writes it
# ----------------------------------------------------------------------------
def header(patch, beats, count):
    """Bits 31:0 of a record's first beat."""
    return (count & 0xFF) << 16 | ((beats - 1) & 0x3) << 12 | (patch & 0x7FF)


def beat_data(patch, seq, beats, count, beat):
    """A 256-bit beat: every word holds the sequence number, beat, word and patch bits."""
    words = [((seq & 0xFFFFF) << 12) | (beat & 3) << 10 | (word << 7) | (patch & 0x7F) for word in range(8)]
    if beat == 0:
        words[0] = header(patch, beats, count)
    return sum(word << (32 * index) for index, word in enumerate(words))


# ----------------------------------------------------------------------------
# State
# ----------------------------------------------------------------------------
@dataclass
class Entry:
    patch: int
    beats: int
    count: int
    spilled: bool
    line: int
    segment: int
    pending: bool


@dataclass
class Record:
    writer: int
    patch: int
    beats: int
    count: int
    data: list
    mode: str = "zero"
    line: int = 0
    segment: int = 0
    dropped: bool = False
    created: bool = False
    accepted: int = 1
    sent: int = 0
    hold: bool = False
    burst: bool = False
    responded: bool = False
    reported: bool = False


@dataclass
class Fetch:
    ident: int
    reader: int
    patch: int
    entry: Entry = None
    freeing: bool = False
    finished: bool = False
    errors: set = field(default_factory=set)
    beats: list = field(default_factory=list)


@dataclass
class Response:
    data: int
    last: bool
    error: bool


class Ring:
    """One ring with its table, memories, readers, free report and counters."""

    def __init__(self, seg_shift=5, ring_base=0, spill_base=0):
        self.configure(seg_shift, ring_base, spill_base)
        self.table = {}
        self.lines = {}
        self.spill_memory = {}
        self.records = []
        self.bursts = []
        self.fetches = {}
        self.next_fetch = 0
        self.queues = {0: [], 1: []}
        self.waiting_frees = []
        self.reports = []
        self.counters = dict.fromkeys(["RING_RECORDS", "SPILL_RECORDS", "ZERO_DROPS", "WRITER_ERRORS", "FETCHES",
                                       "FETCH_ERRORS", "AXI_ERRORS", "FREES"], 0)

    # ------------------------------------------------------------------------
    # Configuration and allocator
    # ------------------------------------------------------------------------
    def configure(self, seg_shift, ring_base, spill_base):
        """Load the geometry and spill base; the ring is set empty at logical line 0."""
        self.seg_shift = min(5, max(1, seg_shift))
        self.ring_lines = 64 << self.seg_shift
        self.seg_lines = 1 << self.seg_shift
        self.ring_base = ring_base % LINES
        self.spill_base = spill_base & 0x3FFFFF
        self.tail = 0
        self.head = 0
        self.head_lap = 0
        self.segment_count = [0] * SEGMENTS

    def used(self):
        head_line = self.head_lap * self.ring_lines + self.head * self.seg_lines
        return (self.tail - head_line) % (2 * self.ring_lines)

    def empty(self):
        return not any(self.segment_count) and not self.records

    def status(self):
        return self.used() | int(self.empty()) << 16

    def settle(self):
        """Pass every segment whose counter is zero, unless the tail lies in it in the head's lap."""
        while self.segment_count[self.head] == 0 and self.used() >= self.seg_lines:
            self.head += 1
            if self.head == SEGMENTS:
                self.head = 0
                self.head_lap ^= 1

    def physical(self, logical):
        return (self.ring_base + logical) % LINES

    def record_line(self, first, beat):
        """Physical line of a record's beat; a record wraps from the ring's last line to its first."""
        logical = (first - self.ring_base) % LINES
        return self.physical((logical + beat) % self.ring_lines)

    def spill_address(self, patch):
        return self.spill_base << 18 | patch << 7

    def check(self):
        """Pointer and counter invariants that hold after every event."""
        assert 0 <= self.used() <= self.ring_lines, "used lines outside the ring"
        assert min(self.segment_count) >= 0, "segment counter below zero"
        for entry in self.table.values():
            if not entry.spilled:
                assert self.segment_count[entry.segment] > 0, f"live patch {entry.patch} in an uncounted segment"

    # ------------------------------------------------------------------------
    # Write side
    # ------------------------------------------------------------------------
    def write(self, patch, beats, count, data=None, writer=0, hold=False, result=True):
        """A record's header beat; returns ('ring', line, segment), ('spill', address), ('zero',) or ('live',).

        hold keeps the record's ring writes from their bank until beat_sent(). With result False the create
        result waits for create_result()."""
        data = data or [beat_data(patch, 0, beats, count, beat) for beat in range(beats)]
        record = Record(writer, patch, beats, count, list(data), hold=hold)
        if count == 0:
            record.mode = "zero"
        elif beats <= self.ring_lines - self.used():
            logical = self.tail % self.ring_lines
            record.mode = "ring"
            record.line = self.physical(logical)
            record.segment = logical >> self.seg_shift
            self.segment_count[record.segment] += 1
            self.tail = (self.tail + beats) % (2 * self.ring_lines)
            self.settle()
        else:
            record.mode = "spill"

        # create, atomic at the header
        record.dropped = patch in self.table
        if not record.dropped and count:
            spilled = record.mode == "spill"
            self.table[patch] = Entry(patch, beats, count, spilled, record.line, record.segment, True)
        self.records.append(record)
        self.send(record)
        if result:
            self.create_result(writer)
        if record.dropped:
            return ("live",)
        if record.mode == "ring":
            return ("ring", record.line, record.segment)
        if record.mode == "spill":
            return ("spill", self.spill_address(patch))
        return ("zero",)

    def writer_record(self, writer, waiting):
        return next(record for record in self.records if record.writer == writer and waiting(record))

    def create_result(self, writer):
        """The oldest outstanding create of writer has returned."""
        record = self.writer_record(writer, lambda record: not record.created)
        record.created = True
        if record.dropped:
            self.counters["WRITER_ERRORS"] += 1
            if record.mode == "ring":
                self.segment_count[record.segment] -= 1
                self.settle()
        elif record.mode == "ring":
            self.counters["RING_RECORDS"] += 1
        elif record.mode == "spill":
            self.counters["SPILL_RECORDS"] += 1
            self.start_burst(record)
        else:
            self.counters["ZERO_DROPS"] += 1
        self.retire()

    def start_burst(self, record):
        record.burst = True
        self.bursts.append((record.patch, self.spill_address(record.patch), record.beats))
        self.send(record)

    def send(self, record):
        """Move accepted beats on: ring beats to their bank unless held, spilled beats onto W once the burst runs."""
        if record.mode == "ring" and not record.hold:
            for beat in range(record.sent, record.accepted):
                self.lines[self.record_line(record.line, beat)] = record.data[beat]
            record.sent = record.accepted
        if record.mode == "spill" and record.burst:
            for beat in range(record.sent, record.accepted):
                self.spill_memory[self.spill_address(record.patch) + 32 * beat] = record.data[beat]
            record.sent = record.accepted

    def accept(self, writer):
        """The next beat of writer's record was accepted."""
        record = self.writer_record(writer, lambda record: record.accepted < record.beats)
        record.accepted += 1
        self.send(record)
        self.retire()

    def beat_sent(self, writer):
        """Writer's held ring writes have reached their bank."""
        record = self.writer_record(writer, lambda record: record.hold)
        record.hold = False
        self.send(record)
        self.retire()

    def last_beat(self, patch, writer=None):
        """Every remaining beat of the record was accepted (a count-0 record may now be reported)."""
        for record in self.records:
            if record.patch == patch and writer in (None, record.writer) and record.accepted < record.beats:
                while record.accepted < record.beats:
                    self.accept(record.writer)
                return

    def write_response(self, patch, okay=True):
        """The spill burst of patch got its write response."""
        record = next(record for record in self.records
                      if record.patch == patch and record.burst and record.sent == record.beats and not record.responded)
        record.responded = True
        if not okay:
            self.counters["AXI_ERRORS"] += 1
        self.retire()

    def last_mismatch(self):
        """hullN_last was wrong on one beat: counted, nothing else changes."""
        self.counters["WRITER_ERRORS"] += 1

    def in_progress(self, record):
        """A dropped spilled or count-0 record ends at its create result, because no beat of it follows."""
        if record.mode == "ring":
            return record.sent < record.beats
        if record.mode == "spill" and not record.dropped:
            return not record.responded
        return not record.created

    def busy(self, patch):
        return any(record.patch == patch and self.in_progress(record) for record in self.records)

    def retire(self):
        for record in list(self.records):
            done = record.created and record.accepted == record.beats
            if done and record.mode == "zero" and not record.dropped and not record.reported:
                record.reported = True
                self.report(record.patch)
            if done and not self.in_progress(record):
                self.records.remove(record)

    # ------------------------------------------------------------------------
    # Read side
    # ------------------------------------------------------------------------
    def fetch(self, reader, patch):
        """A tile request; returns the fetch identity used by finish() and read_error()."""
        self.counters["FETCHES"] += 1
        fetch = Fetch(self.next_fetch, reader, patch)
        self.next_fetch += 1
        entry = self.table.get(patch)
        if entry is None:
            self.counters["FETCH_ERRORS"] += 1
            fetch.beats = [Response(0, True, True)]
            fetch.finished = True
        else:
            fetch.entry = entry
            entry.count -= 1
            if entry.count == 0:
                fetch.freeing = True
                del self.table[patch]
        self.fetches[fetch.ident] = fetch
        self.queues[reader].append(fetch)
        if fetch.freeing:
            self.waiting_frees.append(fetch)
        return fetch.ident

    def held(self, ident):
        """Ring and AXI4 reads of a pending record wait while its patch is in progress."""
        fetch = self.fetches[ident]
        return fetch.entry is not None and fetch.entry.pending and self.busy(fetch.patch)

    def read_error(self, ident, beat):
        """An R beat of a spilled fetch came back with a response other than OKAY."""
        self.counters["AXI_ERRORS"] += 1
        self.fetches[ident].errors.add(beat)

    def finish(self, ident):
        """On-chip: every ring read issued. Spilled: last R beat received. False while the reads are held."""
        fetch = self.fetches[ident]
        if fetch.finished:
            return True
        if self.held(ident):
            return False
        entry = fetch.entry
        if entry.spilled:
            address = self.spill_address(fetch.patch)
            words = [self.spill_memory.get(address + 32 * beat, 0) for beat in range(entry.beats)]
        else:
            words = [self.lines.get(self.record_line(entry.line, beat), 0) for beat in range(entry.beats)]
        fetch.beats = [Response(word, beat == entry.beats - 1, beat in fetch.errors) for beat, word in enumerate(words)]
        fetch.finished = True
        self.release()
        return True

    def release(self):
        for fetch in list(self.waiting_frees):
            other = 1 - fetch.reader
            held = any(not f.finished and f.patch == fetch.patch for f in self.queues[other])
            if fetch.finished and not held:
                self.waiting_frees.remove(fetch)
                if not fetch.entry.spilled:
                    self.segment_count[fetch.entry.segment] -= 1
                    self.settle()
                self.report(fetch.patch)

    def report(self, patch):
        self.counters["FREES"] += 1
        self.reports.append(patch)

    def deliver(self, reader):
        """Every beat reader has received so far, in its request order."""
        stream = []
        for fetch in self.queues[reader]:
            if not fetch.finished:
                break
            stream.extend(fetch.beats)
        return stream


# ----------------------------------------------------------------------------
# Patch table of one bank, edge by edge
# ----------------------------------------------------------------------------
def table_sram(patch):
    """Table SRAM of a patch within its bank (P[2])."""
    return patch >> 2 & 1


@dataclass
class Operation:
    source: int
    patch: int
    count: int
    arrival: int

    @property
    def create(self):
        return self.source >= 2


@dataclass
class TableResult:
    edge: int
    source: int
    patch: int
    error: bool
    freed: bool
    tag: int = None
    count: int = None


def apply_operation(operation, entry, edge):
    """One create or fetch on an entry (count, tag) or None; returns the new entry and the result."""
    if operation.create:
        result = TableResult(edge, operation.source, operation.patch, entry is not None, False)
        if entry is None and operation.count:
            entry = (operation.count, operation.source - 2)
        return entry, result
    if entry is None:
        return None, TableResult(edge, operation.source, operation.patch, True, False)
    count = entry[0] - 1
    result = TableResult(edge, operation.source, operation.patch, False, count == 0, entry[1], count)
    return (None if count == 0 else (count, entry[1])), result


class TableBank:
    """Table SRAMs of bank 0: latch at edge k, compare and bypass at k+1, write back at k+2.

    Sources are 0 tile0, 1 tile1, 2 hull0 and 3 hull1, as in the table tag."""

    def __init__(self):
        self.edge = 0
        self.sram = {}
        self.waiting = {}
        self.latched = None
        self.result = None
        self.results = []
        self.latches = []

    def request(self, source, patch, count=0):
        """Present an operation in the cycle after the current edge."""
        assert patch & 3 == 0 and source not in self.waiting
        self.waiting[source] = Operation(source, patch, count, self.edge)

    def arbitrate(self):
        """Creates first, then the older request, then port order; never the SRAM being written back."""
        writing = table_sram(self.result[0]) if self.result else None
        allowed = [operation for operation in self.waiting.values() if table_sram(operation.patch) != writing]
        return min(allowed, key=lambda operation: (not operation.create, operation.arrival, operation.source),
                   default=None)

    def step(self):
        self.edge += 1
        chosen = self.arbitrate()

        # write back; a read of the same SRAM at this edge takes its one port
        if self.result is not None:
            patch, entry = self.result
            if chosen is None or table_sram(chosen.patch) != table_sram(patch):
                self.sram[patch] = entry

        # compare, bypass and decrement
        result = None
        if self.latched is not None:
            operation, entry, edge = self.latched
            if self.result is not None and self.result[0] == operation.patch:
                entry = self.result[1]
            entry, outcome = apply_operation(operation, entry, edge)
            self.results.append(outcome)
            result = (operation.patch, entry)
        self.result = result

        # latch
        self.latched = None
        if chosen is not None:
            del self.waiting[chosen.source]
            self.latched = (chosen, self.sram.get(chosen.patch), self.edge)
            self.latches.append((self.edge, chosen))

    def run(self, edges):
        for _ in range(edges):
            self.step()
