===========================================
Mouflon-PCR protocol and table model checks
===========================================

1 Models
========

The fetch, free, spill and refill protocol and the patch-table pipeline are
checked with two Murphi models under rumur, ahead of their RTL. ``make -C formal
model`` builds and runs them, and ``make -C formal model-faults`` runs each model
once more with one rule made wrong and expects that run to fail. Both targets
build in ``/var/cache/mouflon/model`` (``MODEL_BUILD``), compile the generated C
with ``-O2 -mcx16``, use 4 threads and stop every run after 5 minutes. A run that
does not finish is a failure.

The protocol model (``formal/pcr_protocol.m``) holds the messages of the
specification's Operation section at the smallest size at which they collide:
two hull writers, two tile readers, three patch IDs, a ring of 4 segments of 2
lines, one read-return entry for each bank and reader, a fetch queue of 2 and a
reorder-buffer half of 2 beats. Records are 1 or 2 beats with a count of 0 to 2.
The rules are modelled as the specification states them, apart from the two
decisions of section 3. They cover allocation at the header with lap bits on
tail and head, the head rule, creates with the live-ID error and count-0
records, pending records held while their patch is in progress, spill bursts
started after the create result, refill with one ARID for each reader and the
direct path or reorder buffer for R beats, the free release rule, the segment
counter decrement of on-chip frees only, and reuse of an ID after its
``hull_free`` report. Every beat in the ring or spill memory names its record,
and the lines and slot of a released record are erased.

The model checks the following, and a message that a state does not expect is
an assertion failure:

* no ring line or spill slot is written while a fetch, or a live entry, will
  still read it,
* an ID is never live twice, and a ``hull_free`` report finds the entry
  invalid, every reference fetched, no fetch of the patch unfinished and the
  record no longer in progress,
* every beat a reader takes is the right beat of the record it asked for, in its
  own request order, and a fetch of a free ID gets one error beat,
* no reachable state is stuck other than the drained one (rumur's deadlock check
  in its ``stuck`` mode, with a rule enabled only when everything has drained),
* a segment counter is never below zero, and it stays above zero while a live
  on-chip record starts in that segment.

The table pipeline model (``formal/pcr_table_pipeline.m``) follows one bank
edge by edge. Patches 0 and 8 share table SRAM 0 at two rows and patch 4 is in
SRAM 1. The four sources (tile0, tile1, hull0, hull1) present fetches and
creates in any cycle, one operation is latched a cycle, and the arbiter may pick
any source that the port rule allows, which covers every priority order. An
operation latched at edge ``k`` is written back at ``k+2``, the crossbar sends no
operation to that SRAM at ``k+2``, and the compare uses only the previous
cycle's result as bypass. A reference table is stepped in latch order. Every
result must match it (error, freed, returned count and record), the table must
equal it whenever no operation on the entry is in flight, and no patch may be
freed twice within one life.

2 Results
=========

The runs of ``make -C formal model`` are listed below (4 threads).

=====================  ==============================================================  ==========  ========
Run                    Size                                                            States      Time (s)
=====================  ==============================================================  ==========  ========
``protocol``           2 records, 4 records of other traffic, 1 live-ID header         2,154,460   61
``protocol_stray``     2 records, 3 records of other traffic, 1 live-ID header, 1      6,336,686   177
                       fetch of a free ID
``table_pipeline``     3 creates, 4 fetches, counts 0 to 2, 3 patches in 2 SRAMs       6,086,649   61
=====================  ==============================================================  ==========  ========

Every passing run reports no error. The fault runs below each stop on their
first error, within 3 seconds.

=======================  ========================================================  ================================================
Constant                 Wrong rule                                                Caught by
=======================  ========================================================  ================================================
``BAD_FREE_RULE``        Free released as soon as the freeing fetch has finished   ``hull_free`` report with a fetch unfinished
``BAD_NO_LAP``           Ring pointers without lap bits                            Ring line written while a fetch will read it
``BAD_SPILL_COUNTER``    A spilled record's free decrements a segment counter      Live record in a segment whose counter is zero
``BAD_EARLY_BURST``      Spill burst sent before the create result                 Spill slot written while a fetch will read it
``BAD_NO_HOLD``          Reads of a pending record not held                        Reader got the wrong data
``LITERAL_PENDING``      Pending set only when beats follow the header             Reader got the wrong data
``LITERAL_DROP``         Dropped record in progress until a write response         Deadlock
``BAD_PORT_RULE``        Operation allowed at ``k+2`` (the read takes the port)    Table differs from the reference
``BAD_NO_BYPASS``        Compare uses the SRAM output only                         Error flag differs from the reference
=======================  ========================================================  ================================================

Each counterexample is kept as an event sequence in ``tests/cases/model_*.txt``
for the testbench.

3 Findings
==========

The free release rule, the lap bits and head rule, the on-chip-only counter
decrement and the create-before-burst order hold in every reachable state. The
port rule with the previous-cycle bypass keeps every decrement for every order
of creates and fetches. The bypass has to cover a create as well as a fetch,
because a fetch latched in the cycle after a create of the same patch reads the
old entry from the SRAM.

Two rules of the specification fail as written and had to be decided:

* **Pending bit.** "The record was incomplete when the entry was created" can be
  read as "beats follow the header". A one-beat record is then not pending, its
  fetch is not held, and the ring read can reach the bank before the beat,
  whose write may wait behind the other writer or a full write buffer. The
  models set pending on every entry of a ring or spilled record, because every
  such record is in progress at its header. The bit is then always 1, so the
  scheduler can equally ask about every fetch.
* **Dropped records.** A record dropped for a live ID is "in progress until its
  write response has returned" when it was to be spilled, but its burst never
  starts. Its patch stays busy, and every fetch of the live record with that ID
  is held for ever. The models end a dropped or count-0 record's progress when
  its last beat has been accepted, and its beats after the create result are
  discarded, never written. The second half closes a case the model does not
  reach within its size: the segment counter of a dropped ring record is
  decremented at the create result, so a beat written later could land on a
  line that the tail has taken again after a full lap.

The specification took the first decision as it stands. For the second it ends
a dropped spilled or count-0 record's progress at its create result, which is
earlier than the models and equally safe, because no beat of such a record is
written anywhere. For a dropped live-ID ring record the RTL discards every beat
after the create result, which closes the lap case above.

The free rule of section 4.5 looks only at the other reader. A freeing reader's
own earlier fetch of the same patch is safe only because each reader issues its
ring reads and its AXI4 reads in request order, and because a bank returns table
results in table order and the scheduler queues them as they arrive. The models
assume all three, and the specification now states them.

4 Limits
========

The table read-modify-write is atomic in the protocol model, and a ring read
takes its line when it is issued. The pipeline model checks the first. The
second follows from the bank timing, where a read latched at ``T+1`` is ahead of
every later write and a read of a buffered line is served from the write buffer.
The ring reads of one fetch are issued together and its beats are taken
together, the front end takes every ``hull_free`` report at once, and the head
passes a segment as soon as the rule allows. Records of patches outside the
model fill the rest of the tail's segment and are freed at any time, so the ring
can wrap with two modelled records. RRESP errors, the configuration unit and
resets are left out.

The promise of the interface description that a fetch accepted after the header
cycle finds the record depends on the create path's latency and on the
crossbar's order between a create and a later fetch of the same patch. Neither
is given in the specification, and the pipeline model lets the arbiter choose
either order, so that promise is not checked.
