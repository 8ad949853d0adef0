=====================================
Mouflon-PCR patch-constant ring
=====================================

.. Section numbers are referred to from the interface description and the review table.

1 Design
========

Mouflon-PCR is the tessellation patch-constant ring of a tile-based GPU, built in
ASAP7 for a core clock of 1.125 GHz (888.8 ps). Two hull writers store patch
records in an on-chip ring of 2,048 lines of 256 bits. Two tile readers fetch the
records by patch ID in tile-list order. Each fetch decrements the patch's tile
reference count, and a patch whose count reaches zero is freed and reported back
to the front end. A record that finds the ring full is spilled over AXI4 to a
memory region and refilled from there when it is fetched.

The design has two levels. The top level ``mouflon_pcr`` holds the spine logic
and the reorder-buffer SRAM. The bank partition ``pcr_bank`` is hardened once and
placed four times, as ``u_bank_nw``, ``u_bank_ne``, ``u_bank_sw`` and
``u_bank_se`` (banks 0 to 3).

2 Units
=======

The units and their places are listed below.

============================  ==========================  =========================================================
Unit                          Module                      Contents
============================  ==========================  =========================================================
Hull ports                    ``pcr_hull_port`` (x2)      Input skid, header decode, last-beat check
Allocator                     ``pcr_allocator``           Ring tail and head with lap bits, 64 segment counters, spill decision
Spill engine                  ``pcr_spill``               Beat buffer, AXI4 write bursts, pending-spill list, write responses
Freed-patch report            ``pcr_free_report``         ``hull_free`` queue of released frees and dropped count-0 records
Crossbar                      ``pcr_xbar``                Request bus of each bank, table-port arbitration, write-port arbitration
Fetch scheduler               ``pcr_fetch_sched``         Per-reader fetch queue, credits, ring read issue, take, free release
Refill and merge              ``pcr_refill``              AXI4 read issue, 64x256 reorder buffer, R-beat bypass
Tile ports                    ``pcr_tile_port`` (x2)      Request skid, response queue
Configuration                 ``pcr_config``              AHB-Lite slave on ``hclk``, registers, crossings, status counters
Bank                          ``pcr_bank`` (x4)           Ring SRAMs, table SRAMs, read-modify-write pipeline, write buffer, read-return queues
============================  ==========================  =========================================================

SRAMs, clock gates and synchronizers are instantiated only through the wrappers
``pcr_ring_sram``, ``pcr_table_sram``, ``pcr_rob_sram``, ``pcr_sync`` and
``pcr_reset_sync``.

3 Memories
==========

All 25 SRAMs have one read-write port and one cycle of read latency. The kit's
views are typical-only, so every timing figure through an SRAM is an estimate and
carries a 10% derate.

==================  =======================  =====  ==============  ==========
Use                 Macro                    Count  Size (um)       Power (mW)
==================  =======================  =====  ==============  ==========
Ring lines          ``fakeram_256x128``      16     16.72 x 84.00   3.5
Patch table         ``fakeram7_256x34``      8      8.93 x 42.00    1.2
Reorder buffer      ``fakeram7_64x256``      1      33.25 x 46.80   4.0
==================  =======================  =====  ==============  ==========

3.1 Ring lines
--------------

Physical ring line ``L`` (11 bits) lies in bank ``L[1:0]`` at row ``L[10:2]``.
Row bit 0 selects one of two SRAM pairs in the bank, and row bits 8:1 are the
SRAM address. Each pair holds bits 127:0 and 255:128 of a line.

3.2 Patch table
---------------

Patch ID ``P`` (11 bits) has its entry in bank ``P[1:0]``. ``P[2]`` selects the
table SRAM and ``P[10:3]`` its address. The entry layout is given below. Bits 33:30
are written as zero.

=======  ==========  ===================================================
Bits     Field       Meaning
=======  ==========  ===================================================
29       valid       Entry holds a live patch
28       pending     Set for every record, so a fetch asks whether it is still in progress
27       spilled     The record lives in spill memory
26:19    count       Tile references still to be fetched
18:17    beats       Beat count minus one
16:6     line        First physical ring line (zero when spilled)
5:0      segment     Segment of the first line (zero when spilled)
=======  ==========  ===================================================

3.3 Spill memory
----------------

A spilled record lives at byte address ``{SPILL_BASE_HI[7:0], SPILL_BASE_LO[31:18], P[10:0], 7'b0}``,
128 bytes a patch, so spill space needs no allocation. The region is 256 KiB and
aligned to 256 KiB.

4 Operation
===========

4.1 Records
-----------

A record is one to four 256-bit beats. Bits 31:0 of the first beat are the patch
header. The whole header beat is also the record's first data beat.

=======  ===========  ===========================================
Bits     Field        Meaning
=======  ===========  ===========================================
10:0     patch        Patch ID
13:12    beats        Beat count minus one
23:16    count        Tile reference count
=======  ===========  ===========================================

The header's beat count frames the record. ``hullN_last`` must be asserted on
exactly the record's last beat. A mismatch is counted as a writer error and
changes nothing else.

4.2 Write
---------

The allocator decides at the header beat. A record with a count of 0 takes no
lines and is not spilled. A record whose beat count fits in the free lines of the
ring takes consecutive lines from the tail, and the counter of its first line's
segment is incremented. Otherwise the record is spilled as one AXI4 burst. Both
writers can be allocated in one cycle, ``hull0`` first.

Every header, count 0 included, sends a create operation to the patch's table
bank. The create finds one of three cases:

* The entry is live. This is a writer error. The record is dropped, its segment
  counter is decremented again and the error is counted. It is not reported on
  ``hull_free``.
* The entry is free and the count is 0. Nothing is written. The record is dropped,
  counted, and reported once on ``hull_free`` after its last beat has been accepted.
* The entry is free and the count is not 0. The entry is written with its fields.

Ring beats are written to banks ``L``, ``L+1`` and so on as they arrive. A spilled
record's AXI4 burst starts only after its create has returned without error,
because a burst to a live patch's slot would overwrite that patch's data. The
spill engine buffers the record's beats meanwhile. A writer of spilled records
moves one beat a cycle while each write response comes in the cycle after its
burst's last ``W`` beat. At most four spilled records wait for their write
response, so a slower response limits a writer to four records a round trip.

A record is in progress from the cycle its header is decided until its last beat
has been sent to its bank or, for a spilled record, until its write response has
returned. A spilled or count-0 record that its create result drops stops being in
progress at that result, because no burst or beat of it will follow. Every ring
and spilled record is created pending, one-beat records too, because a one-beat
record's only beat can still wait behind the other writer or a full write buffer
when a fetch reads the entry. The fetch scheduler holds the ring
and AXI4 reads of a fetch while its patch is in progress. The pending bit of the
entry only says that the check is needed.

4.3 Ring pointers
-----------------

The ring holds ``RING_LINES = 64 << SEG_SHIFT`` lines (128 to 2,048), from
physical line ``RING_BASE`` upwards, wrapping at line 2,047 to line 0. Logical
line ``l`` of the ring is physical line ``(RING_BASE + l) mod 2048``. A segment is
``1 << SEG_SHIFT`` consecutive logical lines, and there are always 64 segments.

The tail (next free logical line) and the head (first logical line of the oldest
live segment) each carry a lap bit. Used lines are the tail minus the head's first
line, modulo ``2 x RING_LINES``, and free lines are ``RING_LINES`` minus used lines.
An exactly full ring (tail equal to head, laps different) is distinct from an
empty one (laps equal). A record's lines wrap from the ring's last logical line
to logical line 0, which is physical line ``RING_BASE``.

The head passes one segment a cycle at most. It passes its segment when that
segment's counter is zero, unless the tail lies inside the segment in the head's
own lap.

4.4 Fetch
---------

A tile request names a patch ID. The table bank reads the entry and writes it back
two cycles later with the count decremented. The result returns to the fetch
scheduler. A request for an entry that is not valid returns one beat with
``rsp_error`` and ``rsp_last`` set and data zero, and changes nothing.

For an on-chip record the scheduler issues one ring read a beat, to the banks of
lines ``L``, ``L+1`` and so on, each in the cycle after the one before when nothing
contends. Beats reach the reader in order. For a spilled record the refill unit
issues one AXI4 read burst with ``ARID`` equal to the reader. An R beat goes
straight to the tile response queue when it is that reader's next beat and its
half of the reorder buffer is empty. Any other R beat is written to that reader's
32-entry half of the reorder buffer. The buffer has one port. A read of the buffer
takes priority over a write, and ``RREADY`` is held low in cycles where both would
be needed, so a backlog drains at one beat a cycle and the direct path then
resumes.

Each reader receives its records in its own request order, whatever the mix of
on-chip, spilled and error responses. A burst is open from its ``AR`` handshake
to its last beat, and it is framed by the beat count of the table entry. An R
beat with ``RRESP`` other than OKAY, or whose ``RLAST`` disagrees with that count,
is delivered with ``rsp_error`` set. An R beat whose ID has no open burst is
dropped. Each of these beats is counted once in ``AXI_ERRORS``. A spilled fetch
has finished two edges after the handshake of its last R beat.

The reorder buffer may hold a read word on its output while it is not enabled.
The design relies on the SRAM output keeping its value in cycles where the SRAM is
not enabled, as the behavioural models of the kit macros in this project do. A word
that is lost when the SRAM is used again is read again.

4.5 Free
--------

The fetch that takes the count to zero marks its result freed, and the entry is
written back as not valid. The free is released when both conditions hold:

* the freeing fetch has finished, and
* the other reader has no unfinished fetch of the same patch in its fetch queue.

An on-chip fetch has finished when all its ring reads have been issued. A spilled
fetch has finished when its last R beat has been received. A free therefore waits
for the other reader only when that reader holds a fetch of the same patch, so the
frees that wait are bounded by the other reader's fetch queue.

Only a fetch of the current life of the patch can be unfinished, because a
fetch that reaches a freed entry gets an error beat and finishes at once. The
rule is enough only because each reader issues its ring reads and AXI4
reads in its request order, and a bank returns table results in the order of its
table operations, which the scheduler queues as they arrive.

Once both conditions hold, the report appears on ``hull_free`` within 30
cycles, not counting cycles in which ``hull_free_ready`` is 0 or ``hull_free``
sends another report.

A released free of an on-chip record decrements its segment counter. A spilled
record's free touches no counter. Every released free is reported on
``hull_free``, which tells the front end that the patch ID may be used again. The
front end must not reuse an ID before that report.

4.6 Flow control
----------------

Every port moves one beat a cycle when nothing contends.

Each bank has one read-return queue for each reader, ``RRQ_DEPTH`` entries deep
(a parameter of ``pcr_bank``, 4 to 6, default 6). The scheduler holds one credit
for each entry and issues a ring read only with a credit in hand, so a stalled
reader never blocks the other reader. A credit comes back when the scheduler takes
the beat from the bank.

A bank returns a beat only when the scheduler takes it. The scheduler keeps, for
each reader, the order in which its beats must be delivered and takes the next one
from its bank, so on-chip, spilled and error beats merge in request order. Each
bank has one return bus, and the scheduler takes for at most one reader from a
bank in one cycle.

4.7 Write-side details
----------------------

The write side settles the following points that the rules above leave open.

* A count-0 probe carries zero in every field but the patch and count. The writer
  waits until the probe's result is back and its report, if any, is queued.
* A ring record whose create result finds a live patch writes no beat after that
  result. Its remaining beats are taken from the hull port and discarded, a beat
  still waiting for its bank is withdrawn, and its segment counter is decremented
  two cycles after the result. Beats granted up to the result stay written, and
  the record stays in progress until its last beat leaves the hull port.
* A spilled record is passed to the spill engine when its header reaches the
  head of the hull port's skid, whether or not its create has returned. One
  writer at a time loads its record's beats into the engine's 6-beat buffer,
  from the header to the last beat. When both writers wait, the one that did
  not start the previous record goes first, and ``hull0`` goes first after
  reset. The engine holds up to 5 records waiting for their create result. The
  oldest issues its ``AW`` once its result is clear, or is dropped once its
  result has an error, and its beats are then discarded from the buffer. ``W``
  beats leave in record order, and each burst's ``W`` starts after its ``AW``
  handshake.
* The ``AW`` and ``W`` channels are each driven by an output register with one
  spare entry. A new address or beat is taken only while the spare is empty,
  and it goes to the output register when that register is free or is handing
  over in the same cycle, else to the spare. ``AWREADY`` and ``WREADY`` therefore
  reach only these registers and never the record queue or the buffer pointers.
* The ``W`` side keeps a credit balance. Every ``AW`` handshake adds one credit,
  and the first beat of a burst spends one when it leaves the buffer, so the
  balance is negative while up to two first beats wait in the output register
  and its spare. A first beat whose handshake has not happened waits in the
  ``W`` register with ``WVALID`` low, and it is shown from the cycle after the
  handshake at the earliest. An ``AW`` handshake enters the balance register
  one cycle late and is added to it meanwhile, and the move out of the buffer
  depends on registers only. ``AWREADY`` and ``WREADY`` therefore reach only the
  output registers, their spares, the ``W`` hold flag and the one-bit register
  of the late handshake.
* A spilled record whose create result has an error before the spill engine
  takes it is dropped in the hull port, as a count-0 record's beats are.
* The buffer depth follows from the create round trip. A header accepted at
  edge 0 reaches the skid head at edge 1 and its create result returns at edge
  5, so its ``AW`` handshake is at edge 6 and its first ``W`` beat at edge 7 at
  the earliest. Seven beats are therefore in flight at one beat a cycle. The
  skid head and the ``W`` register hold two of them and the buffer five, and the
  sixth entry covers the cycle that the skid's registered ready loses whenever
  the buffer fills. The ``W`` spare is not counted. A stream of one-beat records
  keeps four records waiting from edge 1 to edge 5, and the fifth entry lets a
  record start in the cycle that the oldest leaves.
* ``RING_RECORDS``, ``SPILL_RECORDS`` and ``ZERO_DROPS`` count at a create result
  without error. A live-ID record counts only in ``WRITER_ERRORS``, and every beat
  whose ``last`` is wrong counts once there. A counter shows its event about one
  cycle late, and ``AXI_ERRORS`` shows a write response with an error two
  cycles late, because the spill engine registers it beside the AXI4 pins.
* After a write response other than OKAY, the record stays live and is
  refilled from the spill region.
* When both writers decide a header in the same cycle, ``hull1`` starts its
  record one cycle later.
* Lines of a released free become free for allocation at least two cycles after
  the free is accepted, and the head passes one segment a cycle.
* ``hull_free`` shows a free two cycles after it was accepted. The report queue
  holds 8 entries and takes frees while it has room for 3.
* The used lines of ``STATUS`` count lines up to the head, so freed lines that
  the head has not passed yet still count. The ring is empty when every segment
  counter is zero, no increment is pending, both hull ports are idle and the spill
  engine is idle. The used lines come from the free count of the previous cycle.
* A status counter carries between its fields through registers, so a read of a
  counter can wait up to two core cycles while a carry settles.
* Written configuration values are held on the core side and reset by ``rst_n``.
  A read returns the working value, so a held geometry write is not visible until
  it loads. An access in the first three ``hclk`` cycles after the tables are
  cleared can still end with ERROR. Addresses with bits 11:6 set read as zero.

4.8 Read-side details
---------------------

Each reader has a fetch queue of 16 entries, reserved when the tile port accepts
the request, and an order queue of 8 beats that records where each beat comes
from. Its tile response queue holds 4 beats, the first of which is the tile
response register. A freed fetch that must wait for the other reader is stamped with that
reader's youngest matching entry and is released when it retires. Each reader
holds up to 16 such frees, and retirement stops when the store is full, so no
free is dropped. At a bank's read port, a read from a reader's fetch queue goes
before the other reader's read that would issue straight from its arriving table
result, so a late result never decides the other reader's grant. Between two
queued reads, between two reads that both issue straight from arriving results,
and at a bank's return port, the reader that lost there last time goes first. A
clash of a queued read with an arriving one leaves that turn unchanged. At the table port, creates go before fetches, the
older of two requests of one kind goes first, and requests of one cycle go in
port order (``hull0`` before ``hull1``, ``tile0`` before ``tile1``). A reader loses no cycle between two spilled records,
and none when it switches from spilled beats back to bank beats. One that switches from bank beats to spilled beats loses at
most two cycles, which happens where the spilled record's AXI4 read is issued only
behind the bank beats, as at the first switch of a stream. Up to two spilled beats
are owed when the bank beat behind them is taken, and the refill reports for each
reader whether the next spilled beat enters its stream at the edge that takes the
current one.

5 Read pipeline
===============

The ring read latency is counted from the clock edge that accepts a tile request
to the edge that accepts the first response beat. With nothing contending it is 7
cycles for every bank, because all four paths have the same registers.

=====  ==================  ===============================================
Edge   Place               Action
=====  ==================  ===============================================
0      top, south          Tile request register
1      table bank          Table SRAM latches the address, driven from the top
2      table bank          Compare, bypass and decrement register
3      top, spine centre   Ring read issued (``req_rd`` register)
4      line bank           Ring SRAM latches the address; take issued (``req_take`` register)
5      line bank           Return register, or read-return queue when not taken
6      top, south          Tile response register
7      reader              First beat accepted
=====  ==================  ===============================================

Each table SRAM has one port. An operation that reads it at edge ``k`` writes the
entry back at edge ``k+2``, and the crossbar sends no operation to that SRAM at
``k+2``. The compare and bypass then need only the previous cycle's result. An
operation held by that rule is contention, so one table SRAM serves at most two
operations in four cycles.

The pipeline uses 7 of the 8 cycles allowed. The spare cycle is held in reserve for
the round trip of about 250 um from the south ports to the north banks.

6 Clocks, resets and modes
==========================

The design has two clocks. ``clk`` is the core clock at 888.8 ps. ``hclk`` is the
fabric clock at 533 MHz (1,876 ps), asynchronous to ``clk``. Every ``hclk``
register belongs to the configuration unit.

``rst_n`` and ``hresetn`` are asynchronous active-low resets. Each is synchronized
in its own domain by ``pcr_reset_sync`` (assertion asynchronous, release after two
edges). Every other control register has a synchronous reset, because ASAP7 scan
flops have no reset pin. Data registers that are qualified by a valid bit have no
reset, except those that drive a control output of the subsystem (the tile
readers' last and error, the AXI4 burst length and last), which must be known
after reset. The banks get the top's synchronized core reset.

After ``rst_n`` each bank writes zero to all 256 rows of both table SRAMs
(256 cycles). The hull and tile ports hold ready low until every bank has
finished. The working configuration is held in core-clock registers reset only by
``rst_n``. ``hresetn`` alone resets the AHB-Lite slave and its side of the
crossings and leaves traffic undisturbed. Each side of a crossing sees the other
domain's reset, synchronized, and holds its handshake idle while either side is
in reset.

``rst_n`` must be asserted only together with the reset of the attached AXI4
interconnect port, which must discard or finish every open transaction before
``rst_n`` is released. The ring keeps no record of transactions opened before the
reset.

The front end and tiler registers are clocked 595 ps after the subsystem's
``clk`` pin. The port registers of the hull and tile ports must therefore be
balanced to just under 595 ps, and those ports are checked in flat timing against
external registers clocked at 595 ps, setup and hold, as well as against the port
budgets counted from the mean arrival. The 595 ps hold at the slow corner, where
the insertion limit is judged; at the fast corner the external registers' tree is
taken to be as much faster as this design's, by the ratio of the mean register
clock arrivals at the two corners.

The design has two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In
``shift``, both are 1 and both clocks run at 100 MHz. Every scan chain holds one
clock domain. Clock gates are ASAP7 integrated clock gates with the test enable on
``scan_en``.

7 Unit interfaces
=================

7.1 Bank request and return buses
---------------------------------

Every ``req_`` signal except ``req_tab_*`` is driven straight from a top-level
register. ``req_tab_*`` is driven from the crossbar's table-port arbiter, whose
inputs are top-level registers. Every ``ret_`` signal is a bank register.

=======================  =====  ===============================================================
Signal                   Bits   Meaning
=======================  =====  ===============================================================
``req_wr_valid``         1      Ring write
``req_wr_row``           9      Row of the line (``L[10:2]``)
``req_wr_data``          256    Line data
``req_rd_valid``         1      Ring read
``req_rd_reader``        1      Reader that the beat belongs to
``req_rd_row``           9      Row of the line
``req_take``             2      Take reader 0's or reader 1's oldest beat (never both)
``req_tab_valid``        1      Table operation
``req_tab_create``       1      1: create, 0: fetch
``req_tab_tag``          2      Source, echoed: 0 tile0, 1 tile1, 2 hull0, 3 hull1
``req_tab_index``        9      ``P[10:2]``
``req_tab_count``        8      Create: reference count
``req_tab_beats``        2      Create: beat count minus one
``req_tab_line``         11     Create: first physical line
``req_tab_segment``      6      Create: segment
``req_tab_spilled``      1      Create: spilled flag
``req_tab_pending``      1      Create: pending flag
``ret_beat_valid``       1      Read beat taken
``ret_beat_reader``      1      Its reader
``ret_beat_data``        256    Its data
``ret_tab_valid``        1      Table result
``ret_tab_create``       1      Echo of the operation
``ret_tab_tag``          2      Echo of the source
``ret_tab_index``        9      Echo of ``P[10:2]``
``ret_tab_error``        1      Fetch: entry not valid; create: entry live
``ret_tab_freed``        1      Fetch took the count to zero
``ret_tab_spilled``      1      Entry fields (fetch)
``ret_tab_pending``      1
``ret_tab_beats``        2
``ret_tab_line``         11
``ret_tab_segment``      6
``ret_clear_done``       1      Table clear after reset has finished
``ret_wbuf_full``        1      Write buffer holds two or more lines
=======================  =====  ===============================================================

Timing, counted in edges of ``clk``:

* A table operation presented in the cycle before edge ``E`` is latched by the
  table SRAM at ``E``. Its result is on ``ret_tab_*`` from edge ``E+1``. The entry
  is written back at ``E+2``. An operation arriving at ``E+1`` for the same SRAM
  and address sees the result of the one at ``E``.
* The result fields are meaningful only while ``ret_tab_valid`` is 1. In other
  cycles they follow the table SRAM output and can change.
* A ring write registered by the top at edge ``T`` reaches its SRAM pair at
  ``T+1``, or the write buffer when a read uses that pair. A read of a line held
  in the write buffer is served from the buffer, and a read registered at the
  same edge as the write of its row returns the new line.
* A buffered line drains in a cycle in which its pair is neither read nor
  written. Each pair drains its lowest-numbered waiting slot, so a line can wait
  for as long as its pair stays busy.
* A ring write of a row drops any line of that row still waiting in the buffer,
  whether the write goes to the pair or into the buffer itself. The pair
  therefore ends up with the newest write of every row, and a row can be
  written again at any time. The dropped line's slot is freed one edge after
  the write, and ``ret_wbuf_full`` counts it until then.
* A ring read registered at edge ``T`` is latched by the SRAM at ``T+1``. Its data
  is in the return register at ``T+2`` if a take for its reader is registered at
  ``T+1`` and no older beat of that reader waits in the bank; otherwise it enters
  the reader's read-return queue.
* A take registered at edge ``T`` loads that reader's oldest beat into the return
  register at ``T+1``. The top captures ``ret_beat_*`` at ``T+2``.
* The top registers ``ret_wbuf_full`` and sends no ring write to a bank while
  its copy is set, and no table operation before ``ret_clear_done``. Because
  the copy is an edge late, the top also sends a bank no write in a cycle that
  follows writes to it at the two edges before. The flag holds only
  ``req_wr_valid``. ``req_wr_row`` and ``req_wr_data`` load from the writer in
  front in every cycle that one presents a beat for the bank, so they are
  meaningful only while ``req_wr_valid`` is 1.

7.2 Write side to crossbar and scheduler
----------------------------------------

The write side (hull ports, allocator, spill engine, freed-patch report and
configuration) meets the crossbar and scheduler on the signals below. ``w`` is the
writer (0, 1) and ``r`` the reader (0, 1).

============================  ======  =====  ===========================================================
Signal                        Dir     Bits   Meaning
============================  ======  =====  ===========================================================
``wr_valid[w]``               to X    1      Ring beat for writer ``w``, from a register
``wr_line[w]``                to X    11     Physical line
``wr_data[w]``                to X    256    Beat
``wr_grant[w]``               from X  1      Beat registered into the bank's ``req_wr`` at this edge
``cr_valid[w]``               to X    1      Create operation, from a register
``cr_patch[w]``               to X    11
``cr_count[w]``               to X    8      Create fields as in 7.1
``cr_beats[w]``               to X    2
``cr_line[w]``                to X    11
``cr_segment[w]``             to X    6
``cr_spilled[w]``             to X    1
``cr_pending[w]``             to X    1
``cr_grant[w]``               from X  1      Create sent to the table at this edge
``cr_behind[w]``              to X    1      A further create of writer ``w`` waits behind ``cr_valid``; no fetch is sent meanwhile
``cres_valid[w]``             from X  1      Create result, in grant order
``cres_error[w]``             from X  1      Entry was live
``busy_patch[r]``             from S  11     Reader ``r``'s candidate patch
``ask_patch[r]``              from X  11     Patch of reader ``r``'s fetch whose table result comes next (register)
``busy[r]``                   to S    1      The candidate patch is in progress (combinational)
``busy[2+r]``                 to S    1      The ask patch is in progress (combinational); the scheduler uses the
                                             candidate's answer while the candidate is pending, else this one
``fr_valid[r]``               from S  1      Released free
``fr_patch[r]``               from S  11
``fr_onchip[r]``              from S  1      Decrement ``fr_segment[r]``
``fr_segment[r]``             from S  6
``fr_ready[r]``               to S    1      Free accepted at this edge
``banks_clear_done``          from X  1      Every bank's ``ret_clear_done``, registered
``core_ready``                to all  1      Reset and table clear finished, and ``ENABLE`` set (register)
``cfg_ring_base``             to S    11     Working configuration
``cfg_ring_end``              to S    11     ``(RING_BASE + RING_LINES) mod 2048``
``cfg_spill_base``            to R    22     ``{SPILL_BASE_HI, SPILL_BASE_LO[31:18]}``
``ev_fetch[r]``               to C    1      Status counter events, one a cycle each
``ev_fetch_error[r]``         to C    1
``ev_read_error``             to C    1
============================  ======  =====  ===========================================================

8 Configuration
===============

The registers are 32 bits wide on AHB-Lite with a 12-bit address. Every access is
taken as a word access. Address bits 1:0 are ignored. Unmapped addresses read as
zero and ignore writes.
Register fields are listed in the interface description.

A write is carried to the core by a request and acknowledge handshake and held
there. ``HREADYOUT`` is held low until the core has acknowledged. A read is carried the same way and returns the core's working
value, so a read after a reset of either domain alone shows what the core uses.
While the core is in reset or clearing its tables, an access ends with an ERROR
response and a write is discarded.

The working ring geometry (``RING_BASE``, ``SEG_SHIFT``) and ``SPILL_BASE``
change only while ``ENABLE`` is 0 and the ring is empty (every segment counter
is zero and no record is in progress). Whenever ``ENABLE`` is 0 and the ring is
empty, the written values are loaded and the ring restarts empty at logical
line 0, whether or not a write was held. A write to them at another time is
held and takes effect when those conditions are next met.

``ENABLE`` itself takes effect at once. While it is 0 the hull ports take no new
header and the tile ports no request. A record whose header was taken is
accepted to its last beat, and work already accepted completes.

9 Floorplan and clocking
========================

9.1 Sizes
---------

The main sizes of the floorplan are listed below. The bank outline is recomputed
by the flow at every synthesis, so the bank figures follow the RTL (here with
``RRQ_DEPTH`` 6).

======================  ===================  ======================================================================
Item                    Value                Derivation
======================  ===================  ======================================================================
Bank SRAM area          6,368 um2            4 x 16.72 x 84.00 plus 2 x 8.93 x 42.00
Bank die                112.32 x 146.34 um   SRAM and cell area of the synthesized bank over 53%, height 1.3 times
                                             the width
Bank utilization        52.8% / 55.4%        At the floorplan / after scan and repair
Top die                 306.83 x 305.10 um   Two banks and the 80 um spine across, two banks and the channel up
Spine width             80 um                South-edge pins at about half the M5 and M7 tracks
Channel between pairs   10.2 um              At most 12 um, rounded to whole rows
South-edge pins         1,216                684 of 1,666 M5 tracks and 532 of 1,250 M7 tracks
North-edge pins         575                  Hull ports, freed-patch report, clock, reset and scan
======================  ===================  ======================================================================

The spine runs north-south through the die centre. ``u_bank_nw`` is placed in
R0, ``u_bank_ne`` in MY, ``u_bank_sw`` in MX and ``u_bank_se`` in R180, so every
bank's table end, clock pin and latency-critical pins face the die centre next to
the crossbar. The reorder-buffer SRAM stands in the spine, set back from the south
edge behind the port registers. The partition port budgets and the bank floorplan
are derived in the partition budget notes.

9.2 Budgets
-----------

The clock, power and timing budgets are listed below.

==================  ==================  ==============================================================================
Budget              Limit               Split
==================  ==================  ==============================================================================
Clock insertion     595 ps              245 ps top trunk to the bank clock pins, 350 ps inside a bank
Skew                100 ps              Across both levels; top registers balanced to the banks' mean register arrival
Port registers      just under 595 ps   Hull and tile port registers match the front end and tiler
Static IR drop      21 mV per rail      3% of 0.7 V: 1.0% (7 mV) inside a bank, 2.0% (14 mV) at the top
SRAM power          69.6 mW             16 x 3.5, 8 x 1.2 and 1 x 4.0 mW; 16.4 mW in each bank
Ring read latency   8 cycles            7 used, one held for the south-to-north round trip
SLVT cells          25%                 RVT for flops and clock buffers, LVT and SLVT only in repair
==================  ==================  ==============================================================================

9.3 Clock structure
-------------------

Each level has one tree for each clock port, built on the port's net only.
Every clock gate of synthesis is cloned after placement, so that each copy
(ICGx5 in the bank, ICGx4 at the top) clocks at most 16 registers within 40 um
(half perimeter) and drives them without a tree of its own. The tree builder
balances the copies' clock pins against the free registers, so gated registers
arrive one gate delay (about 50 ps at the slow corner) after free ones. The
top's ECO stage takes a copy or clock buffer one drive step up where a port
register behind it comes late or a clock pin's slew is high.

Each SRAM clock pin is driven by a buffer of its own beside the pin, or by its
clock gate where the gate drives nothing else (the reorder buffer). That driver
is tried on the eight tree buffers that promise the nearest arrival, and keeps
the one that brings the pin nearest its target. The target is the mean
register arrival, except for the bank's ring SRAMs, which are clocked 35 ps
later. Their write data arrives late from the top's registers and the write
buffer, while their read data has about 170 ps to spare.

A gate copy's clock pin comes about one gate delay, plus the variation of the
branches apart, before the registers that start its enable, and its setup is
about twice a flop's. Wide registers whose write enable comes late therefore
take their data in every cycle in which they hold nothing that is read, so
that their gates' enables come from flops: the bank's write-buffer slots
(while free) and read-return entries (at every arriving beat), and at the top
the spill buffer's slots (while free), the ``W`` register and the tile
response heads (whenever free), and the hull ports' skids, whose wide data sits
in two entries written at each push (formal proof ``skid``).

The bank's buffer hits are registered from the next slot rows, valid bits and
read row, so its 256-bit hit multiplexer starts from flops. No register is
clocked ahead of the mean, because the inputs of registers moved earlier lose
what their own paths gain.

At the top, the banks' clock pins are left out of the tree. Each bank gets a
trunk of its own from the clock port, along the spine and then across to its
pin, with a BUFx16f every 60 um. The bank's slow timing view carries its mean
register latency behind the pin. Whichever side comes early, the top's tree or
the trunks, then gets delay stages at its root until the banks' mean register
arrival meets the top's. Before that, each trunk that arrives more than half
a delay stage ahead of the latest gets delay buffers ahead of its bank's pin,
because the trunks to the banks nearer the port are shorter. The banks share
one netlist and sit in mirrored pairs, so the trunks are the only place where
their clock arrivals can differ.

Scan chains are stitched after global placement. Each chain takes a share of
one clock domain's scan flops in serpentine order over horizontal bands
5.4 um high, and no chain ends on a synchronizer's first stage. No chain
crosses a clock domain, so no lockup latch is needed, and the hold of each
shift path is repaired with the tree built. The scan enable fans out to every
scan flop and clock gate through a chain of buffers (about 1.4 ns at the slow
corner in the bank). It is held by case analysis in both sign-off modes, so it
must settle during a shift cycle ahead of each capture edge.
