# Mouflon-PCR

Mouflon-PCR is the tessellation patch-constant ring of a tile-based GPU, in ASAP7 at 1.125 GHz (888.8 ps).
Two hull writers store patch records of one to four 256-bit beats in a 2,048-line on-chip ring, two tile
readers fetch them by patch ID in tile-list order, and a fetch that takes a patch's reference count to zero
frees it and reports the ID back to the front end. Records that find the ring full spill over AXI4 and are
refilled through a reorder buffer. The top level `mouflon_pcr` holds the spine logic and one SRAM; the bank
partition `pcr_bank` is hardened once and placed four times.

![Routed top with its four bank instances](runs/mouflon_pcr_route_fifteenth.png)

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
its older line waits in a bank's write buffer (`make check-rewrite`). It took 12.4 minutes on a clean clone of commit df49529 with an empty home folder, beside a layout run
of the top ("ci: 6 passed, 0 failed"). Outside CI,
`make model` runs the Murphi models and `make -f flow/Makefile mouflon_pcr-place` places the top.

## Status

Both levels are laid out with the current RTL, and each is signed off by the sign-off command; flat
timing across the hierarchy is open at the slow corner in func mode. The figures below come from the
build of commit 93d96c9 (runs `pcr_bank_route_fourteenth` and `mouflon_pcr_route_fifteenth`), whose
flow, constraints and RTL are those of the head of main; the commits since change the run records, the
documents, `signoff/pending` and the top's recorded testbench figure in `runs/signoff.csv`.

* The bank ends SIGNOFF PASS in run `pcr_bank_route_fourteenth` (26 checks; setup +0.7 ps, hold
  +14.4 ps, mutants 28 of 30 and 19 of 20), and again in the sign-off step of the build of run
  `mouflon_pcr_route_fifteenth` (27 checks; the same slack and power, and 29 of 30 mutants, the
  slot-take mutant being proved equivalent there).
* The top, laid out against that bank, ends SIGNOFF PASS with 29 checks in the run made after its new
  testbench figure was recorded (setup +7.5 ps, hold +12.5 ps, port-register skew 42.8 ps against 44.4 ps, clock-pin slew 54.1 ps at the typical corner
  against 60 ps, IR drop 1.88% VDD and 1.94% VSS against 2%, 30 of 30 and 20 of 20 mutants, 100% of
  lines and branches).
* Every own check of that build passes but flat timing (`make check-flat`) in func mode at the slow
  corner: setup misses by 24.0 ps at 33 clock-gate enables behind the hull and tile inputs, timed
  against the front end's and tiler's registers at 595 ps, and `u_bank_se/rst_n` arrives 17.2 ps after
  the bank's late budget (rows `flat_external_registers` and `flat_bank_budget_rst_n` in
  `signoff/pending`; run record `mouflon_pcr_route_fifteenth`, section 6). Flat hold, the fast corner
  and shift mode pass. The top's earlier layout (run `mouflon_pcr_route_eleventh`, against the bank RTL
  before commit d2127cf) met flat setup by 1.5 ps; the faster clock tree of the new bank moved the top's
  balanced tree about 20 ps earlier against those registers.

The bank's port budgets (budgets document, section 5) lie group by group between the latest arrival
that flat timing found in run `mouflon_pcr_route_ninth` and the latest arrival that the bank met;
`make check-flat` reads them from the bank's constraints and fails on an overrun at the slow corner.
The bank's Liberty views raise each input pin's setup and hold constraints by what the bank's derates
take from that pin (`write_timing_model` leaves derates out; budgets document, section 4), and sign-off
through them reads the banks' inputs within 8.3 ps of flat timing (run record `mouflon_pcr_route_tenth`,
section 4). The views' constraints are scalars at an ideal input slew, so the top's repair stage keeps
10 ps of extra setup uncertainty at the bank clock pins.

Close to their limits in these runs: the bank's setup (+0.7 ps), the top's port-register skew (42.8 of
44.4 ps), flat shift hold at the fast corner (+4.9 ps) and the insertion delay from `clk` (575.3 of
595 ps, at a bank SRAM).

### Open items

* Flat setup against the front end's and tiler's registers (row `flat_external_registers`): the ECO
  stage's repair ended at -49.2 ps on its model of those registers, it kept the clocks of 35 of the
  gates because port registers behind them would leave the port-skew limit, and the fix stage after it
  does not time those registers. The insertion from `clk` has 19.7 ps of room to its limit.
* The bank budget of `rst_n` (row `flat_bank_budget_rst_n`): the flow holds the paths into the banks to
  the bank's timing model, which gives that pin +30.6 ps, and no stage holds them to the budgets.
* The bank's early port budgets come from slow-corner arrivals (row `bank_early_budget_fast`): at the
  fast corner the top's signals reach 235 bank pin edges up to 30.9 ps before them (run
  `mouflon_pcr_route_fifteenth`), where flat timing meets hold. A trial bank with early edges of 60, 40
  and 30 ps, which cover those arrivals, ends SIGNOFF PASS with setup +6.75 ps (run
  `pcr_bank_route_fifteenth`), but the top against it stopped in its ECO stage with OpenROAD's RSZ-3009
  (an inverter whose only load is a bank pin), so the constraints keep 100 and 50 ps.
* The locked cell counts (34,000 top, 40,000 bank) are twice the requirements' estimates of 17,000 and
  20,000, and the top's 49,888 synthesized cells pass the size bar only against the locked figure (row
  `size_against_requirements` in `signoff/pending`).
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
* The rewrite check (`make check-rewrite`) runs one seed, and its streams write bank 0's rows again; the
  other banks' counts are printed but not required.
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
2.5). The proof `newest` shows that every read of a ring row returns its newest write. Proofs of the
changed logic (`make formal-proofs`) and coverage run in CI. The run records in `runs/` give the details.

The targets and their measured figures are listed below. The own checks (`make check-*`) ran in the
own-checks step of the `make signoff` build of run `mouflon_pcr_route_fifteenth`, on the outputs of its
sign-off runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput, four ports | at least 3.0 beats per cycle | 3.655 | `mouflon_pcr_route_fifteenth`, bench `test=sustained` |
| Ring read latency, every bank | at most 8 cycles, spread 0 | 7 in every bank, both readers | `mouflon_pcr_route_fifteenth`, `make check-latency` |
| Spill, one writer, each write response in the cycle after its burst's last `W` beat | 1 beat per cycle | 1.000 | `mouflon_pcr_route_fifteenth`, bench `test=refill` |
| Coverage, lines and branches | 90% | 100%, 100% (top, 1,269 lines, 687 branches); 100%, 100% (bank) | `mouflon_pcr_route_fifteenth`, `pcr_bank_route_fourteenth` |
| Mutants, top draw | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | `mouflon_pcr_route_fifteenth` |
| Mutants, bank draw | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 (27 and 18 by the subsystem's testbench); three survivors, each settled by `make formal-proofs` | `pcr_bank_route_fourteenth` |
| Control outputs known after reset | all | 28 of 28, RTL and netlists | `mouflon_pcr_route_fifteenth`, `make check-reset-x` |
| Scan shift through every chain | all chains | bank 4 of 4, top 20 of 20 (30,358 registers) | `mouflon_pcr_route_fifteenth`, `make check-scan` |
| Bank setup, SS | 0 ps | +0.7 ps | `pcr_bank_route_fourteenth` |
| Bank hold, FF | 0 ps | +14.4 ps | `pcr_bank_route_fourteenth` |
| Top setup, SS | 0 ps | +7.5 ps | `mouflon_pcr_route_fifteenth` |
| Top hold, FF | 0 ps | +12.5 ps | `mouflon_pcr_route_fifteenth` |
| Top slew, every corner | 0.32 ns | met | `mouflon_pcr_route_fifteenth` |
| Top clock-pin slew, TT | 60 ps | 54.1 ps | `mouflon_pcr_route_fifteenth` |
| Top port skew, core clock | 44.4 ps | 42.8 ps (SS), 29.2 ps (TT), 21.0 ps (FF) | `mouflon_pcr_route_fifteenth` |
| Flat setup, func SS | 0 ps | **-24.0 ps**, 33 endpoints, against the front end's and tiler's registers (open) | `mouflon_pcr_route_fifteenth`, `make check-flat` |
| Flat hold, func FF | 0 ps | +9.6 ps; +9.6 ps against those registers | `mouflon_pcr_route_fifteenth`, `make check-flat` |
| Flat setup and hold, shift | 0 ps | hold +13.6 ps (SS), +4.9 ps (FF) | `mouflon_pcr_route_fifteenth`, `make check-flat` |
| Bank port budgets, flat arrivals at SS | none overrun | **1 overrun**: `u_bank_se/rst_n` 17.2 ps late (open); least early margin 28.3 ps | `mouflon_pcr_route_fifteenth`, `make check-flat` |
| Flat slew, cell pins of both levels | Liberty limit (0.32 ns) | no pin over, SS and FF | `mouflon_pcr_route_fifteenth`, `make check-flat` |
| Insertion inside a bank | 350 ps | 300.8 ps (flat), 310.2 ps (bank alone) | `mouflon_pcr_route_fifteenth`, `make check-clock` |
| Insertion from the `clk` pin | 595 ps | 575.3 ps | `mouflon_pcr_route_fifteenth`, `make check-clock` |
| Skew across both levels | 100 ps | 77.2 ps | `mouflon_pcr_route_fifteenth`, `make check-clock` |
| Top against bank mean register arrival | balanced | -13.2 ps (top earlier) | `mouflon_pcr_route_fifteenth`, `make check-clock` |
| SLVT share | 25% | 0% (top 883 LVT cells of 73,655, bank RVT only) | `mouflon_pcr_route_fifteenth`, `make check-cells` |
| Utilization | 30 to 80% | top 42.3% outside macros; bank 59.6% | `mouflon_pcr_route_fifteenth`, `make check-cells` |
| Static IR drop | 1% bank, 2% top, 3% in all | bank 0.56% VDD, 0.57% VSS; top 1.88%, 1.94%; both 2.45% VDD, 2.52% VSS | `mouflon_pcr_route_fifteenth`, `make check-ir` |
| Power, sign-off corner | none | bank 41.3 mW, top 198.7 mW with its four banks | `pcr_bank_route_fourteenth`, `mouflon_pcr_route_fifteenth` |

The two figures in bold miss their limits and are open in `signoff/pending`; every other figure meets its
limit. The sign-off command is the project's sign-off; where a target is open, its row in
`signoff/pending` gives the figure and the run. A limit of the locked sign-off configuration misstates the
requirements: its cell counts (34,000 top, 40,000 bank) are twice the requirements' estimates, and the row
`size_against_requirements` says so.

`make handoff` builds GDS, LEF, Liberty per corner (each in a session of one corner), netlist, SPEF and
SDC of both levels into `build/*/views`, and `make signoff` rebuilds both levels from a clean checkout,
runs the sign-off command at each and then the own checks.
