===========================================================
Run mouflon_pcr_place_first: top through detailed placement
===========================================================

1 Run
=====

The top was taken from synthesis through floorplan, power grid, scan swap,
global and detailed placement with ``make -f flow/Makefile mouflon_pcr-place``
on 4 threads, then checked with ``make check-floorplan-top
check-floorplan-top-bad``, timed leg by leg with ``make
mouflon_pcr-fetch-paths`` and pictured with ``make mouflon_pcr-image
IMAGE_RESOLUTION=0.15`` (``mouflon_pcr_placed.png`` beside this record).

Three inputs were run-time copies outside the repository, each standing in for
a change that this run asks of another file:

* The bank was placed by this flow with its M6 tracks 20 nm higher (section 2),
  and the top read that bank's LEF (``BANK_VIEWS``).
* The bank's Liberty view had its clock-tree path arcs removed (section 4).
* The top SDC had one more line, ``set_case_analysis 0`` on the banks'
  ``scan_out`` pins (section 5), given by ``mouflon_pcr_SDC``.

The stage times are listed below.

==================  ========
Stage               Time
==================  ========
Synthesis           47 s
Floorplan           66 s
Power grid          145 s
Scan swap           8 s
Global placement    8 min 34 s
Detailed placement  5 min 50 s
All                 15 min 25 s
==================  ========

2 Floorplan
===========

The outline follows from the placed bank (112.32 x 146.34 um) and the spine.
The figures are listed below.

============================  ==================  ===========================================
Item                          Value               Origin
============================  ==================  ===========================================
Die                           306.828 x 305.100   Two banks and the spine across, two banks and
                                                  the channel up, 1.08 um margin
Spine                         80.000 um           Between the bank pairs, centred on the die
Channel between the pairs     10.200 um           Core height rounded up to whole rows
Spine rows                    21,201 um2          Spine less 2 um beside each bank and the SRAM keep-out
Reorder-buffer SRAM           R0, 20.0 um up      East side of the spine, pins facing west
Top cells                     6,285 um2           43,169 cells after synthesis
Spine utilization             29.6% / 36.1%       After synthesis / after placement
Core utilization              79.7%               Cells, banks and the SRAM over the core
============================  ==================  ===========================================

The banks stand in the core corners as ``u_bank_nw`` R0, ``u_bank_ne`` MY,
``u_bank_sw`` MX and ``u_bank_se`` R180, so every clock pin and table end lies at
the die centre. Rows exist in the spine only, and placement blockages cover
the rest of the core. The 575 north and 1,216 south pins take every second M5
and M7 track across the spine, skipping the M5 tracks under the supply straps
(684 of 1,666 M5 tracks and 532 of 1,250 M7 tracks on the south edge). The 88
AHB-Lite pins sit on M4 and M6 in the channel on the west edge.

The first floorplan stopped at the first mirrored bank:

.. code-block:: text

   [ERROR MPL-0005] Couldn't align pin u_bank_se/scan_out[3] from the
   RightWayOnGridOnly layer M6 with the track-grid.

The bank's pins alternate between M4 (48 nm pitch, 12 nm offset) and M6
(64 nm pitch, 16 nm offset). Mirrored about x, a bank's pins land on track only
when twice each layer's offset agrees modulo 16 nm, and 24 nm and 32 nm do not.
With the M6 tracks 20 nm up at both levels (``m6_track_offset``), every bank pin
of all four orientations is on track. The top sets its tracks so. The bank's
floorplan script must add the same two lines after its ``make_tracks``:

.. code-block:: tcl

   odb::dbTrackGrid_destroy [$block findTrackGrid [[ord::get_db_tech] findLayer M6]]
   make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.020 -y_pitch 0.064

3 Power grid
============

The spine has M1 and M2 rails and 0.12 um M5 straps every 10.8 um. The top's
mesh is 1.6 um straps every 21.6 um on M8 and M9, with M9 as the supply pins.
The banks' M6 straps are joined from the M9 straps by stacked vias, and the
SRAM's M4 bars by the M5 straps.

With the bank grid built in the same pass as the mesh, the check failed:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VDD at (115.452um, 1.341um) -
   (191.376um, 1.359um), layer: M1.
   [ERROR PSM-0069] Check connectivity failed on VDD.

The bank grid took the M8 straps off the banks, so the M9 straps over each side
and those over the spine shared no M8 strap. The banks are now joined in a
second pass on the finished mesh (``define_pdn_grid -existing``), and every
shape of both nets is connected. Drop was not analysed.

4 Timing
========

The first placement, read with the bank's view as written, reported paths out
of the banks 1.3 ns early and paths into them 497 ps late:

.. code-block:: text

   0.0    0.0 ^ u_bank_nw/clk (pcr_bank)
   -1311.2 -1311.2 v u_bank_nw/ret_tab_error (pcr_bank)
   ...
   -497.3  364.5   macro clock tree delay

The view was written from the placed bank before its clock tree, and carries
the unbuffered clock net as ``min_clock_tree_path`` 497 ps and
``max_clock_tree_path`` 1,485 ps (clock pin 370 fF). OpenSTA applies them with
ideal clocks at the top. The run below used the view without those two arcs,
which times the banks' registers at the ideal clock, as the top's own are.

The figures of both placements at the slow corner are listed below. The first
also predates the 10% derate on the bank view in the SDC.

=====================  ==============  ================
Stage                  View as         Clock-tree arcs
                       written         removed
=====================  ==============  ================
Global placement WNS   -458.9 ps       -479.9 ps
Detailed WNS           -408.3 ps       -436.4 ps
Detailed TNS           -572,322 ps     -493,766 ps
Detailed hold          -261.5 ps       21.8 ps
Cells                  53,607          54,127
Cell area              7,603 um2       7,645 um2
=====================  ==============  ================

Repair after detailed placement resized 64 cells, inserted 40 buffers, cloned
8 and stopped with RSZ-0062. The target of -44 ps is missed by 392 ps.

The legs of the fetch round trip through each bank are listed below (worst
path through the bank's pins).

======================================  =========  =========  =========  =========
Leg (section 5 of the specification)    nw (ps)    ne (ps)    sw (ps)    se (ps)
======================================  =========  =========  =========  =========
Tile request to table SRAM (edge 0-1)   39.3       44.8       22.8       34.7
Table result to scheduler (edge 2-3)    -263.3     -266.6     -268.0     -257.7
Ring read issue (edge 3-4)              166.3      169.9      180.7      162.1
Read beat to tile response (edge 5-6)   -84.3      -45.5      2.3        11.1
======================================  =========  =========  =========  =========

The wire to the north pair costs the read beat about 90 ps over the south pair.
The other legs differ by less than 25 ps, so the misses are logic, not
distance. The failing paths are given below for the RTL.

* Table result. ``u_bank_nw/ret_tab_error`` (181.5 ps from clock) passes 21
  cells (an AO222 bank select, AO21 and OR3 chains in the crossbar's result
  steering, an XNOR/XOR compare, AND4, OA211) into a fetch queue register:
  1,072.6 ps of cells, 14.8 ps of wire, 1,087.1 ps against 821.2 ps. The top's
  part after the bank output is 906 ps, where the budget gives it 489 ps.
* Read beat. ``u_bank_nw/ret_beat_reader`` (206.9 ps) steers 256 data bits per
  reader (``mine`` in the scheduler's beat landing): a buffer tree of fanout 22
  and 23, AND2, AO221, AO21, AO21 into the landing register, 830.8 ps of cells
  (206.9 ps of them the bank's) and 74.7 ps of wire. A select taken from the top's own registered take would
  remove the bank output from the fanout tree.
* Status counters. The worst path of the design is a counter of the
  configuration unit (``pcr_config_counter``, 32 bits plus a 3-bit step):
  three XNOR2, two MAJ, then 12 OR3, two OR2 and one OR4 of ripple carry, an
  XOR2 and an AND2, 1,257.6 ps with no load over 2.9 fF. Synthesis maps the
  add to a ripple carry.

Timing of the synthesized netlist without wires names the same groups and, in
order, the hull port header registers into the allocator (-421 ps), the
allocator back into the hull ports (-391 ps) and the fetch queue's free-stamp
logic (-364 ps, 149 endpoints).

5 Checks
========

``check-floorplan-top`` passed every item on the placed database: partition
orientations, quadrants and pins on the spine edge and on track, the 80.000 um
spine, the 10.200 um channel, rows and cells only in the spine, 36.06% spine
utilization, the SRAM 20 um behind the south edge, every port on its edge and
layer, south pins on under 55% of each layer's tracks, pins clear of the M5
straps, and straps only on M1, M2, M5, M8 and M9. ``check-floorplan-top-bad``
rejected ``tests/cases/floorplan_bad_top.tcl`` on five settings, and
``ci-flow`` still passed on the bank.

Without the added case analysis, global placement stopped:

.. code-block:: text

   Warning: There are 16 unconstrained endpoints.
     scan_out[0]
   Error: global_place.tcl, 11 timing: check_setup is not clean

The bank's scan outputs are tied low until its chains are stitched, so its view
has no arc to them. The top SDC needs the case analysis, with that reason, until
then.

6 Not checked
=============

The clock tree, routing, drop, hold at the fast corner and ``signoff run
--early`` were not run on the top. The bank's view still has its pre-tree clock
pin load. All figures through an SRAM or the bank view are estimates.
