# ============================================================================
# test_model_cases.py : Murphi counterexamples replayed on the reference model
# ============================================================================

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from pcr_model import Ring, TableBank, apply_operation, beat_data  # noqa: E402

CASE_FILES = sorted((ROOT / "tests" / "cases").glob("model_*.txt"))


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
def record_data(patch, seq, beats, count):
    return [beat_data(patch, seq, beats, count, beat) for beat in range(beats)]


def written(ring, patch, beats, count, seq=0, writer=0):
    """Write a whole record and return the allocator's decision."""
    outcome = ring.write(patch, beats, count, record_data(patch, seq, beats, count), writer=writer)
    ring.last_beat(patch, writer)
    if outcome[0] == "spill":
        ring.write_response(patch)
    ring.check()
    return outcome


def fill(ring, first, beats=2):
    """Records of other patches on hull0, never fetched, until the ring is exactly full."""
    patch = first
    while ring.ring_lines - ring.used() >= beats:
        assert written(ring, patch, beats, 1)[0] == "ring"
        assert patch - first < ring.ring_lines // beats, "ring never fills"
        patch += 1
    assert ring.used() == ring.ring_lines
    return patch


def data(ring, reader):
    return [beat.data for beat in ring.deliver(reader)]


def test_every_counterexample_has_a_case():
    names = {path.stem for path in CASE_FILES}
    assert len(names) == 9
    for name in names:
        assert callable(globals().get(f"test_{name}")), name


# ----------------------------------------------------------------------------
# Free release waits for the other reader's fetch of the patch
# ----------------------------------------------------------------------------
def test_model_free_other_reader():
    ring = Ring(seg_shift=1)
    assert written(ring, 9, 1, 2, seq=1, writer=1) == ("ring", 0, 0)

    stalled = ring.fetch(1, 9)
    freeing = ring.fetch(0, 9)
    assert ring.finish(freeing)
    assert ring.reports == [] and ring.segment_count[0] == 1

    # refill and free a lap of other records; line 0 must stay untouched
    for patch in range(100, 100 + ring.ring_lines // 2 + 2):
        written(ring, patch, 2, 1)
        assert ring.finish(ring.fetch(0, patch))
    assert ring.lines[0] == beat_data(9, 1, 1, 2, 0)
    assert 9 not in ring.reports

    assert ring.finish(stalled)
    assert ring.reports[-1] == 9 and ring.reports.count(9) == 1
    assert data(ring, 1) == record_data(9, 1, 1, 2)

    written(ring, 9, 1, 1, seq=2, writer=1)
    assert ring.finish(ring.fetch(1, 9))
    assert data(ring, 1)[-1] == beat_data(9, 2, 1, 1, 0)
    assert ring.reports.count(9) == 2


# ----------------------------------------------------------------------------
# Exactly full ring is not taken for an empty one
# ----------------------------------------------------------------------------
def test_model_ring_lap_bit():
    ring = Ring(seg_shift=1)
    assert written(ring, 9, 2, 1, seq=1, writer=1) == ("ring", 0, 0)
    assert written(ring, 10, 2, 1, seq=2) == ("ring", 2, 1)
    for patch in range(12, 74):
        assert written(ring, patch, 2, 1)[0] == "ring"

    assert ring.status() & 0xFFFF == 128
    assert ring.tail % ring.ring_lines == 0 and ring.head == 0
    assert ring.tail // ring.ring_lines != ring.head_lap

    assert written(ring, 11, 2, 1, seq=3)[0] == "spill"
    assert ring.bursts[-1] == (11, ring.spill_address(11), 2)
    assert [ring.lines[0], ring.lines[1]] == record_data(9, 1, 2, 1)

    assert ring.finish(ring.fetch(0, 9))
    assert data(ring, 0) == record_data(9, 1, 2, 1)


# ----------------------------------------------------------------------------
# A spilled free touches no segment counter
# ----------------------------------------------------------------------------
def test_model_spill_free_counter():
    ring = Ring(seg_shift=1)
    assert written(ring, 9, 2, 1, seq=1, writer=1) == ("ring", 0, 0)
    next_patch = fill(ring, 100)
    assert written(ring, 8, 1, 1, seq=2)[0] == "spill"

    assert ring.finish(ring.fetch(0, 8))
    assert ring.reports == [8]
    assert ring.segment_count[0] == 1
    ring.check()

    # the head stays on segment 0, so a new record must spill
    assert ring.head == 0 and ring.used() == ring.ring_lines
    assert written(ring, next_patch, 2, 1, seq=3)[0] == "spill"
    assert ring.finish(ring.fetch(1, 9))
    assert data(ring, 1) == record_data(9, 1, 2, 1)
    assert ring.reports == [8, 9]


# ----------------------------------------------------------------------------
# No burst of a spilled record before its create result
# ----------------------------------------------------------------------------
def test_model_spill_live_id():
    ring = Ring(seg_shift=1)
    fill(ring, 100)

    first = ring.write(10, 1, 1, record_data(10, 1, 1, 1), writer=1, result=False)
    assert first == ("spill", ring.spill_address(10))
    assert ring.bursts == []
    ring.create_result(1)
    assert ring.bursts == [(10, ring.spill_address(10), 1)]

    errors = ring.counters["WRITER_ERRORS"]
    assert ring.write(10, 1, 1, record_data(10, 2, 1, 1), writer=0, result=False) == ("live",)
    ring.create_result(0)
    assert ring.bursts == [(10, ring.spill_address(10), 1)]
    assert ring.counters["WRITER_ERRORS"] == errors + 1
    assert ring.reports == []

    # the AXI4 read waits for the first record's write response
    ident = ring.fetch(0, 10)
    assert not ring.finish(ident)
    ring.write_response(10)
    assert ring.finish(ident)
    assert data(ring, 0) == record_data(10, 1, 1, 1)
    assert ring.reports == [10]


# ----------------------------------------------------------------------------
# Reads of a record in progress are held
# ----------------------------------------------------------------------------
def test_model_pending_hold():
    ring = Ring(seg_shift=1)
    assert ring.write(9, 2, 1, record_data(9, 1, 2, 1), writer=1) == ("ring", 0, 0)

    ident = ring.fetch(1, 9)
    assert not ring.finish(ident)
    assert data(ring, 1) == [] and ring.reports == []

    ring.last_beat(9, 1)
    assert ring.finish(ident)
    assert data(ring, 1) == record_data(9, 1, 2, 1)
    assert ring.reports == [9]


def test_model_pending_one_beat():
    ring = Ring(seg_shift=1)
    assert ring.write(10, 1, 1, record_data(10, 1, 1, 1), writer=0, hold=True) == ("ring", 0, 0)
    assert ring.table[10].pending

    ident = ring.fetch(1, 10)
    assert not ring.finish(ident)
    assert data(ring, 1) == []

    ring.beat_sent(0)
    assert ring.finish(ident)
    assert data(ring, 1) == record_data(10, 1, 1, 1)
    assert ring.reports == [10]


# ----------------------------------------------------------------------------
# A dropped spilled record stops being in progress at its create result
# ----------------------------------------------------------------------------
def test_model_dropped_spill_busy():
    ring = Ring(seg_shift=1)
    assert ring.write(9, 2, 1, record_data(9, 1, 2, 1), writer=1) == ("ring", 0, 0)
    fill(ring, 100)
    ring.last_beat(9, 1)
    errors = ring.counters["WRITER_ERRORS"]

    assert ring.write(9, 1, 1, record_data(9, 2, 1, 1), writer=0) == ("live",)
    assert ring.counters["WRITER_ERRORS"] == errors + 1
    assert ring.bursts == []
    assert not ring.busy(9)

    assert ring.finish(ring.fetch(0, 9))
    assert data(ring, 0) == record_data(9, 1, 2, 1)
    assert ring.reports == [9]


# ----------------------------------------------------------------------------
# Table pipeline: port rule and bypass
# ----------------------------------------------------------------------------
# The event model takes the table read-modify-write as atomic, so these cases
# run on TableBank. Each result is compared with a table stepped in latch
# order, which is what the scheduler then uses to deliver data and release
# the free.
def check_against_reference(bank):
    bank.run(3)
    results = {result.edge: result for result in bank.results}
    reference = {}
    for edge, operation in bank.latches:
        reference[operation.patch], expected = apply_operation(operation, reference.get(operation.patch), edge)
        assert results[edge] == expected
    assert {patch: entry for patch, entry in bank.sram.items() if entry} == \
           {patch: entry for patch, entry in reference.items() if entry}


def result_of(bank, source, patch):
    return [result for result in bank.results if result.source == source and result.patch == patch]


def test_model_table_port_rule():
    bank = TableBank()
    bank.request(2, 0, 1)
    bank.run(2)
    bank.request(1, 8)
    bank.step()
    assert bank.latched is None
    bank.run(3)

    [held] = result_of(bank, 1, 8)
    assert held.edge >= 4 and held.error

    bank.request(0, 0)
    bank.run(3)
    [fetch] = result_of(bank, 0, 0)
    assert not fetch.error and fetch.freed and fetch.tag == 0
    assert sum(result.freed for result in bank.results) == 1
    check_against_reference(bank)


def test_model_table_bypass():
    bank = TableBank()
    bank.request(2, 0, 1)
    bank.step()
    bank.request(1, 0)
    bank.step()
    assert bank.latched[0].source == 1 and bank.latched[1] is None
    bank.run(4)

    [fetch] = result_of(bank, 1, 0)
    assert fetch.edge == 2 and not fetch.error and fetch.freed and fetch.tag == 0
    assert sum(result.freed for result in bank.results) == 1
    check_against_reference(bank)
