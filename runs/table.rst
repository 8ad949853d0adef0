================
Mouflon-PCR runs
================

Every run that decided something is listed below, latest last. Slack is at the
slow corner (SS, 0.63 V, 100 C) with ideal clocks, 5% OCV, 10% on the SRAM
views and 27 ps of setup uncertainty. Figures through an SRAM are estimates,
because its view is typical-only. Area is standard-cell area without taps and
SRAMs.

===================================  ==================  ========  ===========  =========  ========  =====  ==========
Run                                  Stage               WNS (ps)  TNS (ps)     Hold (ps)  Overflow  DRC    Area (um2)
===================================  ==================  ========  ===========  =========  ========  =====  ==========
``pcr_bank_synth_first``             synthesis           n/a       n/a          n/a        n/a       n/a    1,807
``mouflon_pcr_synth_first``          synthesis           n/a       n/a          n/a        n/a       n/a    5,989
``pcr_bank_place_first``             global placement    -69.4     -16,329.2    20.9       n/a       n/a    2,211
``pcr_bank_place_first``             detailed placement  -0.5      -0.5         20.5       n/a       n/a    2,212
``mouflon_pcr_place_first``          global placement    -479.9    -503,624.1   21.9       n/a       n/a    7,639
``mouflon_pcr_place_first``          detailed placement  -436.4    -493,766.2   21.8       n/a       n/a    7,645
``pcr_bank_place_second``            global placement    -50.6     -2,650.1     21.0       n/a       n/a    2,434
``pcr_bank_place_second``            detailed placement  -7.8      -8.1         20.7       n/a       n/a    2,435
``mouflon_pcr_synth_depth``          synthesis           n/a       n/a          n/a        n/a       n/a    6,293
``mouflon_pcr_place_second``         global placement    -212.3    -345,283.8   21.6       n/a       n/a    7,657
``mouflon_pcr_place_second``         detailed placement  -168.9    -294,202.1   21.8       n/a       n/a    7,690
``mouflon_pcr_place_third``          global placement    -204.5    -292,524.4   22.0       n/a       n/a    7,496
``mouflon_pcr_place_third``          detailed placement  -131.7    -237,186.1   22.0       n/a       n/a    7,513
``mouflon_pcr_place_fourth``         global placement    -169.7    -220,818.8   21.9       n/a       n/a    7,608
``mouflon_pcr_place_fourth``         detailed placement  -113.5    -186,115.0   21.8       n/a       n/a    7,635
``mouflon_pcr_place_fifth``          global placement    -162.1    -13,014.4    22.0       n/a       n/a    7,516
``mouflon_pcr_place_fifth``          detailed placement  -76.0     -2,363.1     22.0       n/a       n/a    7,526
``mouflon_pcr_place_sixth``          global placement    -55.5     -1,479.5     21.4       n/a       n/a    7,640
``mouflon_pcr_place_sixth``          detailed placement  2.2       0.0          21.4       n/a       n/a    7,641
``mouflon_pcr_place_seventh``        global placement    -95.2     -3,786.0     21.8       n/a       n/a    7,672
``mouflon_pcr_place_seventh``        detailed placement  -22.8     -1,206.2     21.8       n/a       n/a    7,675
``pcr_bank_cts_first``               clock tree          -1.4      -1.9         -7.7       n/a       n/a    2,737
``pcr_bank_route_first``             global route        -15.5     -199.0       0.8        0         n/a    n/a
``pcr_bank_route_first``             detailed route      -36.6     -2,985.2     1.7        0         1      n/a
``pcr_bank_route_second``            clock tree          -13.1     -285.3       -35.6      n/a       n/a    3,037
``pcr_bank_route_second``            global route        -15.6     -422.9       -5.1       0         n/a    3,037
``pcr_bank_route_second``            detailed route      -19.0     -533.7       -7.1       0         1      3,037
``mouflon_pcr_route_first``          detailed placement  -2.2      -5.2         21.9       n/a       n/a    7,816
``mouflon_pcr_route_first``          clock tree          -245.4    -37,402.9    7.8        n/a       n/a    8,495
``mouflon_pcr_route_first``          global route        -144.1    -13,641.9    -1.2       0         n/a    8,495
``mouflon_pcr_route_first``          detailed route      -208.1    -23,519.8    -7.8       0         0      8,495
``pcr_bank_route_third``             clock tree          -11.5     -45.5        17.3       n/a       n/a    2,992
``pcr_bank_route_third``             global route        -13.7     -162.4       11.9       0         n/a    2,992
``pcr_bank_route_third``             detailed route      -60.1     -2,384.4     4.3        0         1      2,992
``pcr_bank_route_third``             ECO, rerouted       -31.2     -757.6       16.2       0         1      3,045
``mouflon_pcr_route_second``         detailed placement  -12.2     -25.6        21.7       n/a       n/a    7,813
``mouflon_pcr_route_second``         clock tree          -88.4     -5,313.0     17.1       n/a       n/a    8,998
``mouflon_pcr_route_second``         global route        -54.0     -932.7       16.2       0         n/a    8,998
``mouflon_pcr_route_second``         detailed route      -79.0     -3,546.4     6.5        0         0      9,020
``pcr_bank_route_fourth``            clock tree          2.8       0.0          11.3       n/a       n/a    3,021
``pcr_bank_route_fourth``            global route        -13.3     -16.6        8.9        0         n/a    3,021
``pcr_bank_route_fourth``            ECO, rerouted       -21.0     -179.9       10.5       0         0      3,123
``pcr_bank_sram_late``               ECO, rerouted       -8.5      -75.8        17.7       0         0      3,128
``mouflon_pcr_route_third``          detailed placement  -59.1     -671.1       21.7       n/a       n/a    8,780
``mouflon_pcr_route_third``          clock tree          -94.1     -14,624.6    1.5        n/a       n/a    10,224
``mouflon_pcr_route_third``          global route        -97.2     -23,408.8    9.7        0         n/a    10,224
``mouflon_pcr_route_third``          ECO, rerouted       -142.9    -16,540.0    9.8        0         0      10,311
``pcr_bank_route_fifth``             clock tree          8.9       0.0          13.5       n/a       n/a    2,992
``pcr_bank_route_fifth``             global route        -13.3     -24.0        13.2       0         n/a    2,992
``pcr_bank_route_fifth``             ECO, rerouted       -9.2      -31.1        10.4       0         0      3,153
``pcr_bank_gate_eight``              global route        11.6      0.0          9.4        0         n/a    n/a
``pcr_bank_gate_eight``              ECO, rerouted       0.9       0.0          14.7       0         0      3,258
``pcr_bank_route_sixth``             clock tree          -4.6      -8.7         17.5       n/a       n/a    n/a
``pcr_bank_route_sixth``             global route        7.8       0.0          14.6       0         n/a    n/a
``pcr_bank_route_sixth``             ECO, rerouted       4.4       0.0          15.6       0         0      3,176
``pcr_bank_sram_35``                 clock tree          14.4      0.0          14.8       n/a       n/a    n/a
``pcr_bank_sram_35``                 global route        -0.9      -0.9         12.2       0         n/a    n/a
``pcr_bank_sram_35``                 ECO, rerouted       1.5       0.0          16.5       0         0      3,061
``pcr_bank_route_seventh``           clock tree          14.4      0.0          14.8       n/a       n/a    n/a
``pcr_bank_route_seventh``           global route        -0.9      -0.9         12.2       0         n/a    n/a
``pcr_bank_route_seventh``           ECO, rerouted       1.5       0.0          16.5       0         0      3,061
``mouflon_pcr_route_fifth``          clock tree          6.3       0.0          14.0       n/a       n/a    n/a
``mouflon_pcr_route_fifth``          global route        8.6       0.0          2.9        0         n/a    n/a
``mouflon_pcr_route_fifth``          ECO, rerouted       -18.1     -20.1        15.6       0         0      10,316
``mouflon_pcr_eco_first``            ECO, rerouted       -27.8     -139.3       10.7       0         0      10,355
``mouflon_pcr_eco_second``           ECO, rerouted       0.9       0.0          6.6        0         0      10,343
``mouflon_pcr_route_sixth``          global route        8.6       0.0          2.9        0         n/a    n/a
``mouflon_pcr_route_sixth``          ECO, rerouted       8.2       0.0          4.7        0         0      10,350
``mouflon_pcr_route_seventh``        ECO, rerouted       -15.9     -27.2        -1.7       0         0      10,469
``mouflon_pcr_route_eighth``         ECO, rerouted       1.4       0.0          -0.7       0         0      10,580
``mouflon_pcr_route_ninth``          repair, rerouted    4.7       0.0          11.9       0         0      10,581
``pcr_bank_route_eighth``            clock tree          14.1      0.0          12.3       n/a       n/a    n/a
``pcr_bank_route_eighth``            global route        5.9       0.0          12.4       0         n/a    n/a
``pcr_bank_route_eighth``            ECO, rerouted       14.3      0.0          13.7       0         0      3,048
``mouflon_pcr_route_tenth``          clock tree          5.7       0.0          4.5        n/a       n/a    n/a
``mouflon_pcr_route_tenth``          global route        6.1       0.0          5.0        0         n/a    n/a
``mouflon_pcr_route_tenth``          repair, rerouted    5.3       0.0          12.4       0         0      10,527
``pcr_bank_route_ninth``             clock tree          14.1      0.0          12.3       n/a       n/a    n/a
``pcr_bank_route_ninth``             global route        5.9       0.0          12.4       0         n/a    n/a
``pcr_bank_route_ninth``             ECO, rerouted       14.3      0.0          13.7       0         0      3,048
``mouflon_pcr_route_eleventh``       clock tree          5.7       0.0          4.5        n/a       n/a    n/a
``mouflon_pcr_route_eleventh``       global route        6.7       0.0          5.0        0         n/a    n/a
``mouflon_pcr_route_eleventh``       repair, rerouted    4.3       0.0          12.1       0         0      10,522
``pcr_bank_route_tenth``             clock tree          14.1      0.0          12.3       n/a       n/a    n/a
``pcr_bank_route_tenth``             global route        5.9       0.0          12.4       0         n/a    n/a
``pcr_bank_route_tenth``             ECO, rerouted       14.3      0.0          13.7       0         0      3,048
``mouflon_pcr_route_twelfth``        clock tree          6.4       0.0          5.7        n/a       n/a    n/a
``mouflon_pcr_route_twelfth``        global route        14.9      0.0          16.3       0         n/a    n/a
``mouflon_pcr_route_twelfth``        ECO, stopped        -50.1     -652.4       10.8       n/a       0      n/a
``mouflon_pcr_route_thirteenth``     ECO, extracted      -50.1     -652.4       10.8       n/a       0      n/a
``mouflon_pcr_route_thirteenth``     repair, rerouted    4.4       0.0          11.7       0         0      10,570
``pcr_bank_route_eleventh``          clock tree          4.9       0.0          16.5       n/a       n/a    n/a
``pcr_bank_route_eleventh``          global route        -11.7     -38.9        12.1       0         n/a    n/a
``pcr_bank_route_eleventh``          ECO, rerouted       -7.5      -21.3        15.3       0         0      n/a
``pcr_bank_route_twelfth``           clock tree          4.9       0.0          13.0       n/a       n/a    n/a
``pcr_bank_route_twelfth``           global route        4.2       0.0          9.8        0         n/a    n/a
``pcr_bank_route_twelfth``           ECO, rerouted       -14.8     -25.7        15.3       0         0      n/a
``pcr_bank_route_thirteenth``        ECO, rerouted       -43.2     -410.0       15.0       0         0      n/a
``pcr_bank_route_fourteenth``        fix, rerouted       1.3       0.0          15.1       0         0      3,099
``mouflon_pcr_route_fourteenth``     clock tree          9.6       0.0          9.1        n/a       n/a    n/a
``mouflon_pcr_route_fourteenth``     global route        0.3       0.0          2.4        0         n/a    n/a
``mouflon_pcr_route_fourteenth``     ECO, extracted      -33.6     -225.9       5.2        n/a       0      n/a
``mouflon_pcr_route_fifteenth``      fix, extracted      -12.9     -19.5        1.9        n/a       0      n/a
``mouflon_pcr_route_fifteenth``      fix, rerouted       7.5       0.0          12.3       0         0      10,578
``pcr_bank_route_fifteenth``         fix, rerouted       6.1       0.0          15.3       0         0      3,103
``mouflon_pcr_route_sixteenth``      detailed placement  -17.9     -33.0        21.7       n/a       n/a    n/a
``mouflon_pcr_route_sixteenth``      clock tree          -0.6      -0.6         -19.8      n/a       n/a    n/a
``mouflon_pcr_route_sixteenth``      global route        11.7      0.0          5.2        0         n/a    n/a
``mouflon_pcr_route_sixteenth``      ECO, extracted      -30.2     -297.6       -2.0       n/a       0      n/a
``mouflon_pcr_route_sixteenth``      fix, extracted      -6.3      -6.3         1.8        n/a       0      n/a
``mouflon_pcr_route_sixteenth``      fix, rerouted       7.0       0.0          13.1       0         0      11,047
``mouflon_pcr_route_seventeenth``    detailed placement  -19.8     -42.5        21.9       n/a       n/a    n/a
``mouflon_pcr_route_seventeenth``    clock tree          6.2       0.0          -19.3      n/a       n/a    n/a
``mouflon_pcr_route_seventeenth``    global route        4.0       0.0          4.2        0         n/a    n/a
``mouflon_pcr_route_seventeenth``    ECO, extracted      -22.1     -87.1        -2.2       n/a       0      n/a
``mouflon_pcr_route_seventeenth``    fix, extracted      7.4       0.0          14.0       n/a       0      n/a
``mouflon_pcr_route_seventeenth``    fix, rerouted       11.3      0.0          12.9       0         0      11,039
``pcr_bank_route_sixteenth``         clock tree          4.9       0.0          13.0       n/a       n/a    n/a
``pcr_bank_route_sixteenth``         global route        4.2       0.0          9.8        0         n/a    n/a
``pcr_bank_route_sixteenth``         ECO, rerouted       -14.8     -25.7        15.3       0         0      n/a
``pcr_bank_route_sixteenth``         fix, rerouted       1.3       0.0          15.1       0         0      3,099
``mouflon_pcr_route_eighteenth``     detailed placement  -19.8     -42.5        21.9       n/a       n/a    n/a
``mouflon_pcr_route_eighteenth``     clock tree          6.2       0.0          -19.3      n/a       n/a    n/a
``mouflon_pcr_route_eighteenth``     global route        5.5       0.0          5.3        0         n/a    n/a
``mouflon_pcr_route_nineteenth``     detailed placement  -17.4     -37.3        21.9       n/a       n/a    n/a
``mouflon_pcr_route_nineteenth``     clock tree          -12.1     -70.4        -26.6      n/a       n/a    n/a
``mouflon_pcr_route_nineteenth``     global route        -5.3      -6.2         4.6        0         n/a    n/a
``mouflon_pcr_route_nineteenth``     ECO, extracted      -38.9     -119.6       3.7        n/a       0      n/a
``mouflon_pcr_route_nineteenth``     fix, extracted      -24.2     -24.2        8.9        n/a       0      n/a
``mouflon_pcr_route_nineteenth``     fix, rerouted       6.9       0.0          15.5       0         0      11,032
===================================  ==================  ========  ===========  =========  ========  =====  ==========

``pcr_bank_sram_late`` is the build of ``pcr_bank_route_fourth`` with the ring
SRAMs clocked 60 ps after the mean register arrival in place of 40 ps, from
the clock tree on (commit e8fe908 with that one setting changed). Its figures
are sign-off's: setup -8.5 ps over 24 endpoints, from ``req_wr_valid`` into a
clock gate's enable, where ``pcr_bank_route_fourth`` had -21.0 ps into the
SRAMs' address pins. Its clocks, IR and DRC checks passed, and routing and
electrical failed only on the pending rows of the earlier run, which it
still carried (nothing failed under them). The top
was laid out against ``pcr_bank_route_fourth``, so the setting was not taken
into the committed flow.

The ECO rows of ``pcr_bank_route_fifth``, ``pcr_bank_gate_eight``,
``pcr_bank_route_sixth``, ``pcr_bank_sram_35``, ``pcr_bank_route_seventh`` and
``mouflon_pcr_route_fifth``, ``mouflon_pcr_eco_first``, ``mouflon_pcr_eco_second`` and
``mouflon_pcr_route_sixth``, ``mouflon_pcr_route_seventh``, ``mouflon_pcr_route_eighth`` and ``mouflon_pcr_route_ninth`` are sign-off's slack, the others each stage's own. The two ECO runs
rebuilt only the ECO stage and what follows it, on the routed database of
``mouflon_pcr_route_fifth`` (their own records). ``mouflon_pcr_route_sixth`` rebuilt both levels
from an empty build folder; its bank and its top up to global route repeated
``pcr_bank_route_seventh`` and ``mouflon_pcr_route_fifth`` (its own record).
``mouflon_pcr_route_seventh`` is a trial of the ECO stage on the routed top of
``mouflon_pcr_route_sixth`` (repeaters on bank inputs): not signed off, and
its ECO script is not the committed one (its own record).
``mouflon_pcr_route_eighth`` is a second trial of the ECO stage on the same
routed top (clock gates of the ports clocked later, repeaters on the
supplies): it missed sign-off by 0.7 ps of hold on one endpoint, and its ECO
script (commit 5b5aab9) is not the committed one (its own record).
``mouflon_pcr_route_ninth`` is the release build of commit f50f917 on the
ECO stage of ``mouflon_pcr_route_eighth``, whose ECO script that commit takes
back, with a repair stage after it (setup into the banks, setup to 10 ps and
hold to 12 ps, every net rerouted): SIGNOFF PASS, and flat timing passes in
both modes at both corners (its own record).
``mouflon_pcr_route_fifth`` is the first top run whose repair may use LVT
cells (its own record).
The flow's stages after the tree up to commit e4fcc35 counted the port delays
from a reference register that the constraints had picked on unloaded wires
(``pcr_bank_route_fifth``, section 5), so their port paths were misstated;
commit dcefd96 reads the constraints again on each stage's parasitics.

``mouflon_pcr_route_eleventh`` is the top of the same release build. It
repeats ``mouflon_pcr_route_tenth`` up to the clock tree's build; three cells
mirrored otherwise after the tree's repair make every later stage differ
slightly. Its last row is sign-off's slack (its own record).
``pcr_bank_route_ninth`` is the release build from an empty build folder, with
the flow inputs of commit 8915597. Every stage's report, netlist and view
equals that of ``pcr_bank_route_eighth`` (its own record).
``pcr_bank_route_tenth`` is the bank of a build from an empty build folder at
commit eb28fec, equal to ``pcr_bank_route_ninth`` in every database and view,
signed off with the ring-port testbench (its own record).
``mouflon_pcr_route_twelfth`` is the top of that build, without cell
mirroring: it repeated a second build exactly through global route, routed
with no violation, and its ECO stage stopped in OpenROAD's hold repair
(RSZ-3009). Its ECO row gives the stage's timing before repair, on the
routed and extracted database. The flow change was taken back (its own
record). ``mouflon_pcr_route_thirteenth`` continues that build from its
routed database, with bank pins below the hold margin buffered ahead of hold
repair in a trial copy of the ECO script: SIGNOFF PASS, but flat timing
misses setup by 10.3 ps against the tiler's registers, so the trial was not
taken into the flow. Its ECO row gives the stage's timing before repair, its
last row sign-off's slack (its own record).
``pcr_bank_route_eleventh`` is the bank at commit d2127cf, whose write
buffer drops a waiting line when its row is written again, built against
early input budgets of 60, 40 and 30 ps. It misses setup by 7.5 ps at the
ring SRAMs' address pins, and the budgets went back (its own record).
``pcr_bank_route_twelfth`` builds the same RTL with the budgets of 100 and
50 ps. Hold buffers on the write data inputs, inserted after the ECO stage's
setup repair, leave the ring SRAMs' data pins 14.8 ps short (its own record).
``pcr_bank_route_thirteenth`` continues that build with a second setup
repair after hold in the ECO stage, which made it worse (its own record).
``pcr_bank_route_fourteenth`` continues it with the fix stage, which sizes
cells on the ECO stage's extracted wires and reroutes every signal net:
SIGNOFF PASS with setup +0.7 ps and hold +14.4 ps (its own record).
``mouflon_pcr_route_fourteenth`` is the top of that build, laid out against
that bank's views and stopped during its ECO stage. Its ECO row gives the
stage's timing before repair (its own record).
``mouflon_pcr_route_fifteenth`` continues that build through the ECO, fix and
final stages, sign-off and the own checks: SIGNOFF PASS for both levels
(setup +7.5 ps, hold +12.5 ps at the top), but flat timing misses setup by
24.0 ps against the front end's and tiler's registers and one bank budget by
17.2 ps (its own record).
``pcr_bank_route_fifteenth`` is a trial build of the same bank with the
fast-corner early budgets of ``pcr_bank_route_eleventh`` (60, 40 and 30 ps)
and the fix stage: SIGNOFF PASS with setup +6.75 ps and hold +15.8 ps. The
constraints of main keep 100 and 50 ps, the budgets of the bank of
``pcr_bank_route_fourteenth``, against which the top is laid out. A top
built against the trial bank reached global route with +10.0 ps and no
overflow, and its ECO stage stopped with OpenROAD's RSZ-3009 (its own
record).
``mouflon_pcr_route_sixteenth`` is the top with the port repairs and the
refill and fetch-queue changes, mapped without ABC's fanout buffers and laid
out from an empty build folder against the bank rebuilt from the inputs of
``pcr_bank_route_fourteenth`` (which it repeats figure for figure, SIGNOFF
PASS). The top's sign-off fails its electrical check on 8 scan-enable buffer
inputs (0.3455 ns against 0.32 ns), and flat timing misses setup by 5.9 ps,
7 bank budgets and the skew over all clock sinks by 3.2 ps (its own record).
``mouflon_pcr_route_seventeenth`` is the top with the AHB-Lite slave's
outputs after a short ``hresetn`` pulse and the mixed reader's switches
repaired, and the fix stage's slew repair, laid out from synthesis against
the bank of ``pcr_bank_route_fourteenth``, whose fix stage ran again byte for
byte. Both levels end SIGNOFF PASS (the top at its second sign-off run, whose
``levels`` check found the bank's report of this build), and the skew over all clock sinks is
96.7 ps; flat timing misses setup against the front end's and tiler's
registers by 22.6 ps and 2 ``rst_n`` budgets of the banks (its own record).

``pcr_bank_gate_eight`` is the build of ``pcr_bank_route_fifth``'s placed
bank with each clock-gate copy clocking at most 8 registers in place of 16,
from the clock tree on, with the flow of commit e4fcc35 except that its ECO and
final stages read the constraints again after extraction, as commit dcefd96
does (6 threads). Its sign-off slack was +0.9 ps and every other check passed
but the pending row and the record; the own clock check gave 344.7 ps of
insertion from the bank's clock pin (limit 350 ps) and 90.7 ps of skew. The
committed flow keeps copies of 16, since the top was laid out against
``pcr_bank_route_sixth``.

``pcr_bank_sram_35`` is the build of ``pcr_bank_route_sixth`` with the ring
SRAMs hung 35 ps after the tree stage's estimated register mean in place of
60 ps, from the clock tree on, at commit 9682a60 with that one setting
changed (6 threads). Every sign-off check passed but the record, which it
was compared against without being recorded: setup +1.5 ps, hold +16.5 ps.
The own clock check gave 306.9 ps of insertion from the bank's clock pin
(limit 350 ps), the SRAM pins at 284.3 to 300.6 ps, and 51.7 ps of skew. It
would close ``bank_insertion``; the committed flow keeps 60 ps, since the top
run ``mouflon_pcr_route_fourth`` was laid out against ``pcr_bank_route_sixth``.
Commit 25e75af takes the setting into the committed flow, and
``pcr_bank_route_seventh`` is its release build, with the same final netlist
(SIGNOFF PASS, its own record).
``pcr_bank_route_sixteenth`` is the bank rebuilt from an empty build folder
at the thread count that the flow now pins for it (4, as in
``pcr_bank_route_fourteenth``); its stage reports and sign-off figures equal
those of that run, SIGNOFF PASS (its own record).
``mouflon_pcr_route_eighteenth`` is the top rebuilt from an empty build
folder at its pinned 12 threads against that bank. It repeats the reports of
``mouflon_pcr_route_seventeenth`` through the clock tree stage, differs from
global route on, and did not reach sign-off (its own record).
``mouflon_pcr_route_nineteenth`` is the top with the fetch queue's repair of
a spilled fetch that arrives behind one passed straight to the refill, laid
out from synthesis in a clean clone against the bank of
``pcr_bank_route_sixteenth`` and signed off there by ``make signoff``
(SIGNOFF PASS at both levels, port skew 41.0 ps; its own record).
