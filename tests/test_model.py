# ============================================================================
# test_model.py : reference-model cases of the review findings
# ============================================================================

import json
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from pcr_model import Ring, beat_data, header  # noqa: E402

CASES = json.loads((ROOT / "tests" / "cases" / "model_cases.json").read_text())


def written(ring, patch, beats, count):
    """Write a whole record and return the allocator's decision."""
    outcome = ring.write(patch, beats, count)
    ring.last_beat(patch)
    if outcome[0] == "spill":
        ring.write_response(patch)
    return outcome


# ----------------------------------------------------------------------------
# Record layout
# ----------------------------------------------------------------------------
def test_header_fields():
    assert header(0x7FF, 4, 0xFF) == 0x00FF37FF
    data = beat_data(5, 9, 2, 1, 0)
    assert data & 0xFFFFFFFF == header(5, 2, 1)
    assert (beat_data(5, 9, 2, 1, 1) >> 32) & 0xFFFFFFFF == (9 << 12) | (1 << 10) | (1 << 7) | 5


# ----------------------------------------------------------------------------
# R1: a free waits for the other reader's unfinished fetch
# ----------------------------------------------------------------------------
def test_free_waits_for_other_reader():
    ring = Ring()
    written(ring, 9, 1, 2)
    held = ring.fetch(0, 9)
    last = ring.fetch(1, 9)
    ring.finish(last)
    assert ring.reports == []
    ring.finish(held)
    assert ring.reports == [9]
    assert ring.deliver(0)[0].data == ring.deliver(1)[0].data


# ----------------------------------------------------------------------------
# Second review case 2: fetches of other patches hold no free
# ----------------------------------------------------------------------------
def test_stalled_reader_holds_only_its_own_patches():
    ring = Ring()
    for patch in range(10):
        written(ring, patch, 2, 1)
    stalled = ring.fetch(1, 0)
    for patch in range(1, 10):
        ring.finish(ring.fetch(0, patch))
    assert ring.reports == list(range(1, 10))
    ring.finish(stalled)
    assert ring.reports[-1] == 0


# ----------------------------------------------------------------------------
# R2: back-to-back fetches on one table SRAM each take one reference
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("case", CASES["table_sram"], ids=lambda case: case["name"])
def test_table_sram_sequences(case):
    ring = Ring()
    for patch in case["patches"]:
        written(ring, patch, 1, 2)
    for reader, patch in case["fetches"]:
        ring.finish(ring.fetch(reader, patch))
    assert sorted(ring.reports) == sorted(case["freed"])
    for patch in case["patches"]:
        expected = 2 - sum(1 for _, fetched in case["fetches"] if fetched == patch)
        assert (ring.table[patch].count if patch in ring.table else 0) == expected


# ----------------------------------------------------------------------------
# R3: an exactly full ring, and the head leaving segment 0
# ----------------------------------------------------------------------------
def test_exactly_full_ring():
    ring = Ring()
    for patch in range(512):
        assert written(ring, patch, 4, 1)[0] == "ring"
    assert ring.used() == 2048 and not ring.empty()
    assert written(ring, 512, 4, 1)[0] == "spill"
    for patch in range(8):
        ring.finish(ring.fetch(patch % 2, patch))
    assert ring.used() == 2016
    assert written(ring, 513, 4, 1) == ("ring", 0, 0)
    assert ring.used() == 2020
    assert all(ring.table[patch].segment == 1 for patch in range(8, 16))


# ----------------------------------------------------------------------------
# R5: count-0 records and pending records
# ----------------------------------------------------------------------------
def test_count_zero_is_reported_once_after_last_beat():
    ring = Ring(seg_shift=1)
    assert ring.write(100, 3, 0) == ("zero",)
    assert ring.reports == []
    ring.last_beat(100)
    assert ring.reports == [100]
    assert ring.used() == 0 and ring.empty()
    assert ring.counters["ZERO_DROPS"] == 1


def test_two_laps_after_count_zero_do_not_spill():
    ring = Ring(seg_shift=1)
    written(ring, 100, 2, 0)
    patch = 0
    for _ in range(2 * ring.ring_lines // 4 + 4):
        assert written(ring, patch, 4, 1)[0] == "ring"
        ring.finish(ring.fetch(patch % 2, patch))
        patch += 1
    assert ring.counters["SPILL_RECORDS"] == 0


def test_fetch_of_pending_record_decrements_at_once():
    ring = Ring()
    ring.write(200, 3, 1)
    ident = ring.fetch(0, 200)
    assert 200 not in ring.table
    ring.last_beat(200)
    ring.finish(ident)
    assert [beat.last for beat in ring.deliver(0)] == [False, False, True]
    assert ring.reports == [200]


# ----------------------------------------------------------------------------
# R6: reuse after the report, and a header naming a live patch
# ----------------------------------------------------------------------------
def test_live_id_header_is_a_writer_error():
    ring = Ring()
    written(ring, 7, 2, 1)
    used = ring.used()
    assert ring.write(7, 3, 2) == ("live",)
    assert ring.counters["WRITER_ERRORS"] == 1
    assert ring.used() == used + 3
    ident = ring.fetch(0, 7)

    # the dropped record's own beats keep patch 7 in progress
    assert not ring.finish(ident)
    ring.last_beat(7)
    assert ring.finish(ident)
    assert ring.reports == [7]
    assert [beat.data for beat in ring.deliver(0)] == [beat_data(7, 0, 2, 1, beat) for beat in range(2)]


def test_reuse_after_report():
    ring = Ring()
    written(ring, 5, 1, 1)
    ring.finish(ring.fetch(0, 5))
    assert ring.reports == [5]
    assert written(ring, 5, 2, 1)[0] == "ring"
    ring.finish(ring.fetch(1, 5))
    assert ring.reports == [5, 5]


# ----------------------------------------------------------------------------
# R7: a spilled free touches no segment counter
# ----------------------------------------------------------------------------
def test_spilled_free_leaves_segment_counters():
    ring = Ring(seg_shift=1)
    written(ring, 30, 1, 1)
    written(ring, 31, 1, 1)
    for index in range(31):
        written(ring, 40 + index, 4, 1)
    written(ring, 80, 2, 1)
    assert ring.used() == 128
    assert written(ring, 20, 1, 1)[0] == "spill"
    ring.finish(ring.fetch(0, 20))
    ring.finish(ring.fetch(1, 30))
    assert ring.segment_count[0] == 1 and ring.used() == 128
    assert written(ring, 21, 1, 1)[0] == "spill"
    ring.finish(ring.fetch(0, 31))
    assert ring.used() == 126
    assert written(ring, 23, 2, 1) == ("ring", 0, 0)


# ----------------------------------------------------------------------------
# Per-reader order and AXI4 read errors
# ----------------------------------------------------------------------------
def test_each_reader_gets_its_own_order():
    ring = Ring(seg_shift=1)
    for index in range(32):
        written(ring, index, 4, 1)
    written(ring, 100, 3, 1)
    spilled = ring.fetch(0, 100)
    onchip = ring.fetch(0, 3)
    invalid = ring.fetch(0, 999)
    ring.finish(onchip)
    assert ring.deliver(0) == []
    ring.read_error(spilled, 1)
    ring.finish(spilled)
    stream = ring.deliver(0)
    assert [beat.error for beat in stream] == [False, True, False, False, False, False, False, True]
    assert [beat.last for beat in stream] == [False, False, True, False, False, False, True, True]
    assert stream[-1].data == 0
    assert ring.counters["AXI_ERRORS"] == 1 and ring.counters["FETCH_ERRORS"] == 1
    assert invalid not in (spilled, onchip)


def test_spill_address():
    ring = Ring(seg_shift=1, spill_base=0x5A << 14 | (0xABCC0000 >> 18))
    for index in range(32):
        written(ring, index, 4, 1)
    assert ring.write(0x123, 1, 1) == ("spill", 0x5A << 32 | 0xABCC0000 | 0x123 << 7)


def test_counters_of_a_mixed_run():
    ring = Ring(seg_shift=1)
    for index in range(32):
        written(ring, index, 4, 1)
    written(ring, 200, 2, 1)
    written(ring, 201, 1, 0)
    ring.write(3, 1, 1)
    ring.last_mismatch()
    ring.finish(ring.fetch(1, 200))
    ring.finish(ring.fetch(0, 1500))
    assert ring.counters == {"RING_RECORDS": 32, "SPILL_RECORDS": 1, "ZERO_DROPS": 1, "WRITER_ERRORS": 2,
                             "FETCHES": 2, "FETCH_ERRORS": 1, "AXI_ERRORS": 0, "FREES": 2}
