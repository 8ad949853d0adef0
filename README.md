# Mouflon-PCR

Mouflon-PCR is the tessellation patch-constant ring of a tile-based GPU, in ASAP7 at 1.125 GHz (888.8 ps).
Two hull writers store patch records of one to four 256-bit beats in a 2,048-line on-chip ring, two tile
readers fetch them by patch ID in tile-list order, and a fetch that takes a patch's reference count to zero
frees it and reports the ID back to the front end. Records that find the ring full spill over AXI4 and are
refilled through a reorder buffer. The top level `mouflon_pcr` holds the spine logic and one SRAM; the bank
partition `pcr_bank` is hardened once and placed four times.

![Routed top with its four bank instances](runs/mouflon_pcr_routed.png)

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | The design: units, memories, operation, read pipeline, clocks and resets, unit interfaces |
| `doc/interface.rst` | Ports, registers, and the outcome wherever requests meet |
| `doc/integration.rst` | Clocks, resets, the AXI4 reset rule, patch-ID reuse, scan chains |
| `doc/design_review.rst` | Review findings with their fixes and the runs that cover them |
| `doc/budgets.rst` | Partition outline, port budgets (derived, then taken from flat timing), the bank's timing views |
| `doc/model_check.rst` | The Murphi models and what they found |
| `doc/verification.rst` | Testbench runs and the other checks |
| `runs/` | Run table and a record of each run that decided something |

## Required tools

The sign-off command `signoff` is the project's sign-off; only its SIGNOFF PASS signs a level off. The flow
uses Yosys (with read_slang), OpenROAD and OpenSTA, the testbench Verilator, the model checks rumur
(`apt-get install rumur`), the RTL proofs SymbiYosys with Yices, the reference-model tests Python 3 with
pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Test command

    bash .ci/run

It runs the steps of `make ci` one by one and ends with a line that counts them: the reference-model
tests, `signoff run --only lock,design,bench,mutants,coverage` on the top, the bank partition through
detailed placement with its floorplan and scan check and the flow's own checks on bad inputs, `signoff
run --early` on both levels (the bank's placed database, the top's synthesized netlist), and the own
checks that need no layout, each with its bad input. Among them are the seven RTL proofs (`make
formal-proofs`) and the check that the testbench's rewrite streams reach a ring row written again while
its older line waits in a bank's write buffer (`make check-rewrite`). It took 8.3 minutes on a clean clone of commit c5042b8 beside an 8-thread layout run ("ci: 6 passed, 0 failed"). Outside CI,
`make model` runs the Murphi models and `make -f flow/Makefile mouflon_pcr-place` places the top.

## Status

The bank partition is signed off with the current RTL, and the top's layout is one bank RTL change behind.
Since commit d2127cf a bank's write buffer drops a waiting line when its row is written again (RTL changes
below). The bank with that RTL ends SIGNOFF PASS in run `pcr_bank_route_fourteenth` (26 checks; setup
+0.7 ps, hold +14.4 ps, mutants 28 of 30 and 19 of 20), built at commit 5f5aad4, whose bank flow adds a
fix stage after the ECO stage (runs `pcr_bank_route_eleventh` to `pcr_bank_route_fourteenth`). The top's
function checks (testbench, coverage, mutants) pass on the current RTL: 16 of 16 testbench runs, 100%
of lines and branches, 30 of 30 and 20 of 20 mutants (`signoff run --only lock,design,bench,mutants,coverage`
at commit 055cdef, whose RTL is that of d2127cf), and again in CI.
The top has not yet been laid out against that bank, so its layout figures below, its sign-off and flat
timing are those of the release build of the flow inputs of commit 8915597, laid out against the earlier
bank (row `top_against_new_bank` in `signoff/pending`).

That release build was made by `make signoff` from an empty build folder: runs `pcr_bank_route_ninth`
(bank) and `mouflon_pcr_route_eleventh` (top). The top ends SIGNOFF PASS (29 checks; setup +4.3 ps, hold
+12.1 ps, clock-pin slew 56.4 ps at the typical corner against 60 ps, port-register skew 30.0 ps against
44.4 ps). Flat timing (`make check-flat`, both levels' final netlists and parasitics) passes in both modes
at both corners: setup +1.5 ps against the front end's and tiler's registers at 595 ps, hold +7.5 ps in
func mode and +2.3 ps in shift mode at the fast corner, no cell pin over its slew limit, and no bank pin
outside its budget at the slow corner (least margin 15.5 ps).

The bank was built once more from an empty build folder at commit eb28fec (run `pcr_bank_route_tenth`).
It equals runs `pcr_bank_route_eighth` and `pcr_bank_route_ninth` in every database and view, and its
sign-off with the testbenches of commit de8429e, whose bank testbench now drives the ring ports, ends
SIGNOFF PASS (27 checks; setup +14.3 ps, hold +13.7 ps). The bank testbench fails on the bad copy of the
buffer-hit proof, which the subsystem's testbench passes (verification plan, section 2.3).

The bank's port budgets (budgets document, section 5) lie group by group between the latest arrival
that flat timing found in run `mouflon_pcr_route_ninth` and the latest arrival that the bank met;
`make check-flat` reads them from the bank's constraints and fails on an overrun at the slow corner.
The bank's Liberty views raise each input pin's setup and hold constraints by what the bank's derates
take from that pin (`write_timing_model` leaves derates out; budgets document, section 4), and sign-off
through them reads the banks' inputs within 8.3 ps of flat timing (run record `mouflon_pcr_route_tenth`,
section 4). The views' constraints are scalars at an ideal input slew, so the top's repair stage keeps
10 ps of extra setup uncertainty at the bank clock pins.

Close to their limits in these runs: the bank's setup in run `pcr_bank_route_fourteenth` (+0.7 ps), flat
setup against the external registers (+1.5 ps), flat shift hold at the fast corner (+2.3 ps), the
clock-pin slew (56.4 of 60 ps) and the insertion delay from `clk` (583.0 of 595 ps, at a bank SRAM).

### Open items

* The top is to be laid out again against the bank of run `pcr_bank_route_fourteenth`, then signed off,
  with flat timing and the own checks of layout (row `top_against_new_bank`). A build of it was stopped
  during its ECO stage when this commit was made (run `mouflon_pcr_route_fourteenth`: setup +0.3 ps and
  hold +2.4 ps at global route, no overflow, detailed routing clean).
* The locked cell counts (34,000 top, 40,000 bank) are twice the requirements' estimates of 17,000 and
  20,000, and the top's 49,888 synthesized cells pass the size bar only against the locked figure (row
  `size_against_requirements` in `signoff/pending`).
* The bank's early port budgets come from slow-corner arrivals. At the fast corner the top's signals
  reach 149 bank pin edges up to 28.7 ps before them (run `mouflon_pcr_route_eleventh`), so the bank's
  own fast-corner hold check is kinder than its place in the top, where flat timing meets hold. With
  early edges of 60 ps (table port), 40 ps (write data) and 30 ps (other inputs), which cover those
  arrivals, the routed bank meets hold at the fast corner by 4.5 ps (budgets document, section 5).
  A bank built against them (run `pcr_bank_route_eleventh`) missed setup by 7.5 ps at the ring SRAMs'
  address pins, so the constraints keep 100 and 50 ps (row `bank_early_budget_fast`).
* The top is not repeatable byte for byte after the clock tree's repair, because OpenROAD's mirroring
  optimization flips a few cells differently from build to build. Without it (run
  `mouflon_pcr_route_twelfth`), two builds agreed through global route, but OpenROAD's hold repair in the
  ECO stage then stopped with RSZ-3009 on the new layout. With the bank pins below the hold margin
  buffered ahead of hold repair in a trial copy of the ECO script (run `mouflon_pcr_route_thirteenth`),
  that top ends SIGNOFF PASS (setup +4.4 ps, hold +11.7 ps) but misses flat setup against the tiler's
  registers by 10.3 ps at 12 endpoints, so the committed flow keeps the mirroring.
* The bank's mutant draw leaves three survivors in run `pcr_bank_route_fourteenth`: the slot-take mutant,
  which the sign-off command did not prove equivalent there, and the two table-SRAM mutants, which read a
  table SRAM in idle cycles. `make formal-proofs` proves the first equal to the RTL at the ring's ports
  and the other two unobservable at the bank's ports while `ret_tab_valid` qualifies the result fields
  (verification plan, section 5).
* Every figure through an SRAM is an estimate, since the SRAM views are typical-only.

RTL freeze was declared at commit 9e13ee8. The RTL changes since, each with its reason from a report or a
failing figure: the pair select copied per quarter word (commit 4b90966, run `pcr_bank_route_first`), the
write buffer's drain choice registered (commit e0c82fe, run `pcr_bank_route_second`), `ret_wbuf_full`
registered at the crossbar (commit 15eaaff, run `mouflon_pcr_route_first`), the bank's buffer-hit compare
registered (commits f53bee4 and 0b67b89, run `pcr_bank_route_third`), the spill engine that moves one
beat a cycle (merge 51795e0), clock-gate enables taken from flops in wide registers of both levels
(commits 65b0974, f1d59f1 and d5bcea6, from the paths of `pcr_bank_sram_late` and
`mouflon_pcr_route_third`), the busy query answered for two patches side by side (commit 9682a60,
from detailed placement at commit e4fcc35), and a bank's write buffer dropping a waiting line when its
row is written again (commits b289957 and d2127cf). The last came from the subsystem testbench's
`test=write_buffer` runs, which starve a line in the buffer until the ring has wrapped and its row is
written again, and which failed with 64 data errors each on the earlier RTL (verification plan, section
2.5). The proof `newest` now shows that every read of a ring row returns its newest write. The top
runs named below predate that change. Proofs of the changed logic (`make formal-proofs`) and coverage
run in CI. The run records in `runs/` give the details.

The targets and their measured figures are listed below. Rows that name `mouflon_pcr_route_eleventh` or
`pcr_bank_route_ninth` come from the release build with the earlier bank RTL. The own checks (`make
check-*`) ran in the own-checks step of that `make signoff` build, on the outputs of its sign-off runs,
and were not run on the bank of run `pcr_bank_route_fourteenth`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput, four ports | at least 3.0 beats per cycle | 3.655 | `mouflon_pcr_route_eleventh`, bench `test=sustained` |
| Ring read latency, every bank | at most 8 cycles, spread 0 | 7 in every bank, both readers | `mouflon_pcr_route_eleventh`, `make check-latency` |
| Spill, one writer | 1 beat per cycle | 1.000 | `mouflon_pcr_route_eleventh`, bench `test=refill` |
| Coverage, lines and branches | 90% | 100%, 100% (top); 100%, 100% (bank) | `mouflon_pcr_route_eleventh`, `pcr_bank_route_fourteenth` |
| Mutants, top draw | 85% of 30, 70% of 20 | 30 of 30, 20 of 20, on the earlier and on the current RTL | `mouflon_pcr_route_eleventh`; commit 055cdef |
| Mutants, bank draw | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 (27 and 18 by the subsystem's testbench); three survivors, each settled by `make formal-proofs` | `pcr_bank_route_fourteenth` |
| Control outputs known after reset | all | 28 of 28, RTL and netlists | `mouflon_pcr_route_eleventh`, `make check-reset-x` |
| Scan shift through every chain | all chains | bank 4 of 4, top 20 of 20 (30,306 registers) | `mouflon_pcr_route_eleventh`, `make check-scan` |
| Bank setup, SS | 0 ps | +0.7 ps | `pcr_bank_route_fourteenth` |
| Bank hold, FF | 0 ps | +14.4 ps | `pcr_bank_route_fourteenth` |
| Top setup, SS | 0 ps | +4.3 ps | `mouflon_pcr_route_eleventh` |
| Top hold, FF | 0 ps | +12.1 ps | `mouflon_pcr_route_eleventh` |
| Top slew, every corner | 0.32 ns | met | `mouflon_pcr_route_eleventh` |
| Top clock-pin slew, TT | 60 ps | 56.4 ps | `mouflon_pcr_route_eleventh` |
| Top port skew, core clock | 44.4 ps | 30.0 ps (SS), 22.0 ps (TT), 19.0 ps (FF) | `mouflon_pcr_route_eleventh` |
| Flat setup, func SS | 0 ps | +1.5 ps, against the front end's and tiler's registers | `mouflon_pcr_route_eleventh`, `make check-flat` |
| Flat hold, func FF | 0 ps | +7.5 ps; +7.5 ps against those registers | `mouflon_pcr_route_eleventh`, `make check-flat` |
| Flat setup and hold, shift | 0 ps | hold +8.4 ps (SS), +2.3 ps (FF) | `mouflon_pcr_route_eleventh`, `make check-flat` |
| Bank port budgets, flat arrivals at SS | none overrun | least margin 15.5 ps late, 38.9 ps early | `mouflon_pcr_route_eleventh`, `make check-flat` |
| Flat slew, cell pins of both levels | Liberty limit (0.32 ns) | no pin over, SS and FF | `mouflon_pcr_route_eleventh`, `make check-flat` |
| Insertion inside a bank | 350 ps | 322.4 ps (flat), 329.6 ps (bank alone) | `mouflon_pcr_route_eleventh`, `make check-clock` |
| Insertion from the `clk` pin | 595 ps | 583.0 ps | `mouflon_pcr_route_eleventh`, `make check-clock` |
| Skew across both levels | 100 ps | 65.7 ps | `mouflon_pcr_route_eleventh`, `make check-clock` |
| Top against bank mean register arrival | balanced | +2.8 ps | `mouflon_pcr_route_eleventh`, `make check-clock` |
| SLVT share | 25% | 0% (top 1,051 LVT cells of 72,928, bank RVT only) | `mouflon_pcr_route_eleventh`, `make check-cells` |
| Utilization | 30 to 80% | top 42.1% outside macros; bank 59.3% | `mouflon_pcr_route_eleventh`, `make check-cells` |
| Static IR drop | 1% bank, 2% top, 3% in all | bank 0.73% VDD, 0.74% VSS; top 1.88%, 1.94%; both 2.61% VDD, 2.68% VSS | `pcr_bank_route_ninth`, `mouflon_pcr_route_eleventh`, `make check-ir` |
| Power, sign-off corner | none | bank 41.3 mW, top 198.2 mW with the four earlier banks | `pcr_bank_route_fourteenth`, `mouflon_pcr_route_eleventh` |

No figure in the table misses its limit, and every own check of that build passed. The sign-off command
is the project's sign-off; where a target is open, its row in `signoff/pending` gives the figure and the
run. A limit of the locked sign-off configuration misstates the requirements: its cell counts (34,000
top, 40,000 bank) are twice the requirements' estimates, and the row `size_against_requirements` says so.

`make handoff` builds GDS, LEF, Liberty per corner (each in a session of one corner), netlist, SPEF and
SDC of both levels into `build/*/views`, and `make signoff` rebuilds both levels from a clean checkout,
runs the sign-off command at each and then the own checks.
