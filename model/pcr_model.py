# ============================================================================
# pcr_model.py : event-level reference model of the patch-constant ring
# ============================================================================
"""Reference model of the patch-constant ring at the level of port events.

The model takes events in the order the caller gives them: headers and last
beats from the hull writers, fetch requests and fetch completions from the two
tile readers, and write responses and read beats from AXI4. It answers with
the allocator's decision for each record, the beats each reader receives in
its own request order, the patches reported on hull_free, the status counters
and the STATUS register. Cycle timing is left out; the head passes every empty
segment at once when settle() is called.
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
    data: list


@dataclass
class Fetch:
    ident: int
    reader: int
    patch: int
    entry: Entry = None
    freeing: bool = False
    finished: bool = False
    beats: list = field(default_factory=list)


@dataclass
class Response:
    data: int
    last: bool
    error: bool


class Ring:
    """One ring with its table, readers, free report and counters."""

    def __init__(self, seg_shift=5, ring_base=0, spill_base=0):
        self.configure(seg_shift, ring_base, spill_base)
        self.table = {}
        self.in_progress = set()
        self.zero_waiting = set()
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
        return not any(self.segment_count) and not self.in_progress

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

    def spill_address(self, patch):
        return self.spill_base << 18 | patch << 7

    # ------------------------------------------------------------------------
    # Write side
    # ------------------------------------------------------------------------
    def write(self, patch, beats, count, data=None):
        """A record's header beat; returns ('ring', line, segment), ('spill', address), ('zero',) or ('live',)."""
        data = data or [beat_data(patch, 0, beats, count, beat) for beat in range(beats)]
        if count == 0:
            if patch in self.table:
                self.counters["WRITER_ERRORS"] += 1
                return ("live",)
            self.counters["ZERO_DROPS"] += 1
            self.zero_waiting.add(patch)
            return ("zero",)
        if beats <= self.ring_lines - self.used():
            logical = self.tail % self.ring_lines
            segment = logical >> self.seg_shift
            self.segment_count[segment] += 1
            self.tail = (self.tail + beats) % (2 * self.ring_lines)
            if patch in self.table:
                self.segment_count[segment] -= 1
                self.counters["WRITER_ERRORS"] += 1
                self.settle()
                return ("live",)
            self.counters["RING_RECORDS"] += 1
            self.table[patch] = Entry(patch, beats, count, False, self.physical(logical), segment, list(data))
            self.in_progress.add(patch)
            return ("ring", self.physical(logical), segment)
        if patch in self.table:
            self.counters["WRITER_ERRORS"] += 1
            return ("live",)
        self.counters["SPILL_RECORDS"] += 1
        self.table[patch] = Entry(patch, beats, count, True, 0, 0, list(data))
        self.in_progress.add(patch)
        return ("spill", self.spill_address(patch))

    def last_beat(self, patch):
        """The record's last beat was accepted (a count-0 record may now be reported)."""
        if patch in self.zero_waiting:
            self.zero_waiting.discard(patch)
            self.report(patch)
        entry = self.table.get(patch)
        if entry and not entry.spilled:
            self.in_progress.discard(patch)

    def write_response(self, patch, okay=True):
        """The spill burst of patch got its write response."""
        if not okay:
            self.counters["AXI_ERRORS"] += 1
        self.in_progress.discard(patch)

    def last_mismatch(self):
        """hullN_last was wrong on one beat: counted, nothing else changes."""
        self.counters["WRITER_ERRORS"] += 1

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
            fetch.beats = [Response(word, beat == entry.beats - 1, False) for beat, word in enumerate(entry.data)]
            entry.count -= 1
            if entry.count == 0:
                fetch.freeing = True
                del self.table[patch]
        self.fetches[fetch.ident] = fetch
        self.queues[reader].append(fetch)
        if fetch.freeing:
            self.waiting_frees.append(fetch)
        return fetch.ident

    def read_error(self, ident, beat):
        """An R beat of a spilled fetch came back with a response other than OKAY."""
        self.counters["AXI_ERRORS"] += 1
        self.fetches[ident].beats[beat].error = True

    def finish(self, ident):
        """On-chip: every ring read issued. Spilled: last R beat received."""
        self.fetches[ident].finished = True
        self.release()

    def release(self):
        for fetch in list(self.waiting_frees):
            other = 1 - fetch.reader
            held = any(not f.finished and f.patch == fetch.patch and f.entry is fetch.entry for f in self.queues[other])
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
