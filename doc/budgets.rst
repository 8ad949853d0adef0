=======================================
Mouflon-PCR partition sizes and budgets
=======================================

1 Bank outline
==============

The bank partition ``pcr_bank`` is sized from its first synthesis at the slow
corner. The floorplan script adds the standard-cell area of the synthesized
netlist to the SRAM area and divides by the starting utilization of 53%. The
outline is then made 1.3 times as tall as it is wide, with the long edge on the
spine, and rounded up to the placement grid.

The figures of the first synthesis and the resulting outline are listed below.

==============================  ===========  ==========================================
Item                            Value        Origin
==============================  ===========  ==========================================
SRAM area                       6,368 um2    4 x 16.72 x 84.00 plus 2 x 8.93 x 42.00
Standard-cell area              1,808 um2    Synthesized netlist, before scan
Core area                       15,520 um2   Sum over 0.53, after rounding
Die                             111.024 x    Height over width 1.304
                                144.720 um
Core margin                     1.08 um      Four rows on every side
Starting utilization            52.7%        Cells and SRAMs over the core
==============================  ===========  ==========================================

The outline is recomputed by the flow at every synthesis, so these figures
follow the RTL.

2 Bank floorplan
================

The four ring SRAMs stand in one row at the outer end, flush with the north and
west core edges. They form two facing pairs, and a pair shares its address, so
the scripts find the pairs by the net on ``addr_in[0]``. The west SRAM of a pair
is mirrored (MY), which brings its pins to its east edge, and the pair's
multiplexers and write buffer sit in the 10 um channel between the two.

The two table SRAMs are stacked beside the spine edge at the inner end, mirrored
so that their pins face the spine edge. The read-modify-write logic fills the
10 um strip between their pins and the partition pins.

Every signal and clock pin is on the spine edge (east in R0) on M4 and M6, one
pin every 0.192 um. The table, return, ring read and take pins and ``clk`` take
the inner 67 um, the ring write, reset and scan pins the rest. The macro
keep-out is 1 um beside and 2 um above and below each SRAM, where no row is
made.

3 Bank port budgets
===================

The budgets count from the mean clock arrival at the bank's registers, at a
period of 888.8 ps with 27 ps of setup uncertainty. The input delay is the
share of the top, and the bank keeps the rest of the cycle.

Every ``req_`` signal except ``req_tab_*`` comes straight from a top register.
The worst of them travels about 250 um from the crossbar at the spine centre to
the outer end of a north bank. The top needs about 60 ps of clock to output and
about 250 ps of buffered wire, so it is given 355 ps (40% of the period). The
bank then has 507 ps to the SRAM pins, of which 55 ps is the SRAM setup time
with its 10% derate.

``req_tab_*`` leaves the crossbar's table-port arbiter, so the arbiter's logic
comes on top of the same wire. The top is given 533 ps (60%), and the bank keeps
329 ps for the port buffer, the address multiplexer and the table SRAM setup.
This is why the table SRAMs stand next to the pins at the inner end.

Every ``ret_`` signal is a bank register. The top is given 489 ps (55%) to
carry it to the spine and to the tile response registers at the south edge.
The bank keeps 373 ps for clock to output and the output buffer.
``ret_wbuf_full`` is registered at the top before it is used, because in run
``mouflon_pcr_route_first`` it left the bank 519.5 ps after its clock pin and
started every top path that missed setup.

The synchronized core reset is a top register, and it is budgeted like the
ring requests. The scan ports take 30% of the period in each mode.

The budgets derived here are listed below, late edge first and early edge in
parentheses. They served until flat timing of the routed top gave the real
arrivals; the budgets that the constraints now set are those of section 5.

===================================  =========  ============  ==============
Ports                                Direction  Func (ps)     Shift (ps)
===================================  =========  ============  ==============
``req_tab_*``                        in         533 (100)     3,000 (100)
``req_wr_*``, ``req_rd_*``,          in         355 (50)      3,000 (50)
``req_take``, ``rst_n``
``ret_*``                            out        489 (0)       3,000 (0)
``scan_in``, ``scan_en``,            in         267 (0)       3,000 (0)
``test_mode``
``scan_out``                         out        267 (0)       3,000 (0)
===================================  =========  ============  ==============

Both edges of the inputs and the late edges of the outputs are rebudgeted
from flat timing (section 5). The scan ports keep these budgets.

4 Bank timing view
==================

The top is synthesized against a Liberty model of the placed bank, so that CI
can build it without routing. From its floorplan on, the top is timed through
models of the routed bank, one for each corner (SS, TT and FF), each written by
``write_timing_model`` in a session that holds that corner only, with the
bank's extracted parasitics. With several corners loaded, the fast model would
take the slow corner's clock to output and hide hold misses at the top. The
sessions read the bank's constraints without their port drivers, because the
model would count a driving cell into every arc, and the top adds its own
drivers at the bank's pins.

The models keep the bank's clock-tree arcs, so every arc counts from the bank's
clock pin and carries the bank's insertion delay.

``write_timing_model`` leaves the constraints' derates out: it writes the same
model with them and without them. The top derates the model's clock-to-output
arcs as it derates its own cells, which covers the bank's output paths, but an
input pin's setup and hold constraints would count the bank's input path and
clock tree underated. Sign-off of the top through such models read a
request-table path 21.2 ps better than flat timing did (run
``mouflon_pcr_route_ninth``). Each view session therefore raises every input
pin's setup and hold constraint by what the derates take from that pin: its
worst slack without derates less its worst slack with them, each with the
pin's own arrival taken out, since the bank's input delays count from one of
its register clock pins, whose late derate the top's launching register does
not have. The raises are written beside each model (``pcr_bank_SS.derate``);
on the bank of run ``pcr_bank_route_seventh`` at SS they were up to 32.7 ps
for setup (the ring write and read requests) and 20.6 ps at
``req_tab_index[2]``, the path above. The constraints stay scalars, written at
an ideal input slew. The slow session also writes
the mean, least and greatest register latency behind the pin
(``pcr_bank_SS.latency``), which the top's clock trunks are balanced against
(specification, section 9.3).


5 Flat timing against the budgets
=================================

Flat timing (``make check-flat``) gives, at every bank pin, the latest and
earliest arrival of the top's signal at the bank's first cell (inputs), and the
time that the top takes after the bank's driver (outputs: the period less the
setup uncertainty less the required time there), counted from each bank's mean
register clock arrival. It holds them against the budgets that the bank's
constraints set, read from those constraints in a session of their own
(``checks/flat/flat_budgets.tcl``), and fails at the slow corner where an input
arrives after its late budget or before its early budget, or where the top
takes longer after an output than its late budget. The input arrivals are
taken after the bank's own wire from the pin, so the comparison errs on the
safe side.

The derived budgets of section 3 were overrun in run
``mouflon_pcr_route_ninth``, whose flat timing passed nevertheless. The early
edges had been rebudgeted from flat timing before (they were 0, which left the
table SRAMs' address pins no window between setup and hold). The late edges are
now set group by group between the latest arrival that flat timing found in any
bank in that run and the latest arrival that the bank's routed database of run
``pcr_bank_route_seventh`` met, which is the old budget plus the bank's own
slack at the pin at SS with derates. Where the two are far apart, the budget
lies about midway.

========================================  =========  =========  =========  =========
Ports                                     Flat,      Bank met   Late       Early
                                          latest     up to      budget     budget
========================================  =========  =========  =========  =========
``req_tab_index*``, ``req_tab_valid``     570.1      603.8      585        100
other ``req_tab_*``                       611.6      749.5      680        100
``req_wr_data*``                          448.3      516.5      480        50
``req_wr_row[8:1]``                       385.1      440.5      410        50
``req_wr_row[0]``, ``req_wr_valid``,      329.9      356.5      355        50
``req_rd_*``, ``req_take*``
``rst_n``                                 412.2      435.3      424        50
``ret_beat_*`` (top's time after)         511.6      548.9      530        0
other ``ret_*`` (top's time after)        559.6      642.2      600        0
========================================  =========  =========  =========  =========

The lowest row bit of a ring write selects the SRAM pair and so has less room
in the bank than the other row bits, which reach the SRAMs' address pins; the
table's index and valid bits reach the table SRAMs' address and enable pins,
and the rest of a table operation reaches registers. The earliest flat arrivals
of that run were 176.3 ps for ``req_tab_*`` and 99.0 ps for the top registers'
outputs, above the early budgets of 100 and 50 ps.

Shift mode keeps 3,000 ps for every port, with the early edges of func.

With these budgets the bank was rebuilt (run ``pcr_bank_route_eighth``,
SIGNOFF PASS with +14.3 ps of setup), and the top was laid out again against
its views (run ``mouflon_pcr_route_tenth``). Flat timing of that pair
overruns no budget at the slow corner: the least late margin is 23.3 ps
(``u_bank_sw/req_tab_index[7]``), the least early margin 32.7 ps
(``u_bank_nw/req_wr_row[0]``), and the top's time after the outputs keeps
27.5 ps to its budget (``u_bank_ne/ret_beat_data[195]``). The latest
arrivals by group were 649.2 ps (``req_tab_*``), 438.2 ps (``req_wr_*``),
318.5 ps (``req_rd_*``), 284.6 ps (``req_take*``) and 398.8 ps (``rst_n``).

The release build from an empty build folder (runs ``pcr_bank_route_ninth``
and ``mouflon_pcr_route_eleventh``) also overruns no budget at the slow
corner. Its least late margin is 15.5 ps (``u_bank_sw/req_wr_data[39]``), its
least early margin 38.9 ps (``u_bank_nw/req_wr_row[0]``), and its latest
arrivals by group were 648.4 ps (``req_tab_*``), 464.5 ps (``req_wr_*``),
309.4 ps (``req_rd_*``), 283.2 ps (``req_take*``) and 401.2 ps (``rst_n``).
The build of runs ``pcr_bank_route_fourteenth`` and
``mouflon_pcr_route_fifteenth``, with the bank's dropping write buffer,
overruns one budget: ``u_bank_se/rst_n`` arrives at 441.2 ps, 17.2 ps after
its late budget of 424 ps, through a slow reset buffer tree of the top that
no stage repaired, since the bank's timing model gives that pin +30.6 ps of
setup slack. Its other latest arrivals by group were 581.0 ps
(``req_tab_*``), 434.3 ps (``req_wr_*``), 285.8 ps (``req_rd_*``) and
268.0 ps (``req_take*``), and its least early margin 28.3 ps
(``u_bank_nw/req_wr_data[117]``). The build of run
``mouflon_pcr_route_sixteenth``, whose top carries the port repairs and the
refill changes, overruns seven budgets: the ``ret_*`` outputs by up to
56.6 ps (``u_bank_nw/ret_beat_data[87]``), where flat setup is met by
12.9 ps, and ``u_bank_nw/rst_n`` by 10.2 ps. Its latest arrivals by group
were 564.7 ps (``req_tab_*``), 436.8 ps (``req_wr_*``), 227.4 ps
(``req_rd_*``), 293.3 ps (``req_take*``) and 434.2 ps (``rst_n``), and its
least early margin 37.0 ps (``u_bank_se/req_rd_row[0]``). The build of run
``mouflon_pcr_route_seventeenth``, whose top carries the AHB-Lite and reader
repairs, overruns two budgets, ``rst_n`` of banks se and nw by 22.7 and
13.9 ps, where flat setup is met by 22.2 and 25.4 ps. Its latest arrivals by
group were 645.6 ps (``req_tab_*``), 442.8 ps (``req_wr_*``), 259.4 ps
(``req_rd_*``), 272.1 ps (``req_take*``) and 446.7 ps (``rst_n``), and its
least early margin 31.9 ps (``u_bank_nw/req_wr_data[117]``). These overruns are
open.
The bank's sign-off configuration states the same budgets as its
constraints, so that the sign-off command holds the constraints to them.

The budgets are single figures in ps, applied at every corner, and their
early edges come from the slow corner's arrivals. At the fast corner the top's
signals arrive sooner: 147 input pin edges come before their early budget, by
up to 30.5 ps (``u_bank_nw/req_tab_segment[3]``), so the bank's own hold check
at the fast corner is that much kinder than the top it sits in. Flat timing
judges those paths in place and meets hold at the fast corner by 7.3 ps (func)
and 3.1 ps (shift) in run ``mouflon_pcr_route_tenth``, and in the release
build 149 pin edges come up to 28.7 ps early, with hold met by 7.5 ps (func)
and 2.3 ps (shift); the check reports the fast corner's budget margins but
judges budgets at the slow corner only.

Early edges that also hold at the fast corner were tried on the routed bank
of run ``pcr_bank_route_tenth``, in a copy of the bank's constraints and
sign-off configuration, with ``signoff run --only slack``. The earliest fast
arrivals of the release build by group were 71.3 ps (``req_tab_*`` other than
index and valid), 78.8 ps (index and valid), 44.3 ps (``req_wr_data*``),
44.0 ps (``req_wr_row[8:1]``), 35.9 ps (the other ``req_wr_*``), 38.2 ps
(``req_rd_*``), 60.3 ps (``req_take*``) and 153.2 ps (``rst_n``). The results
are listed below.

=======================================  =====================================================
Early edges (table, write data, other)   Bank hold at the fast corner, func and shift
=======================================  =====================================================
100, 50, 50 ps (committed)               +13.7 ps
60, 30, 30 ps                            -3.9 ps, 13 write-data endpoints at the ring SRAMs
60, 40, 30 ps                            +4.5 ps
=======================================  =====================================================

The last set covers every fast arrival of that build, and the bank as built
meets it. A bank built against it (run ``pcr_bank_route_eleventh``) took
about 470 more hold buffers after the clock tree and missed setup by 7.5 ps at
the ring SRAMs' address pins. With the fix stage that follows the ECO stage,
the same budgets give a bank that ends SIGNOFF PASS with setup +6.75 ps and
hold +15.8 ps (run ``pcr_bank_route_fifteenth``), but the top built against
it stopped in its ECO stage with OpenROAD's RSZ-3009, so the constraints keep
100 and 50 ps. In run ``mouflon_pcr_route_seventeenth`` 186 pin edges come up
to 21.8 ps before the early budgets at the fast corner, with flat hold met by
10.8 ps (func) and 5.9 ps (shift).
