# Mouflon-PCR

Mouflon-PCR is the tessellation patch-constant ring of a tile-based GPU, in ASAP7 at 1.125 GHz (888.8 ps).
Two hull writers store patch records of one to four 256-bit beats in a 2,048-line on-chip ring, two tile
readers fetch them by patch ID in tile-list order, and a fetch that takes a patch's reference count to zero
frees it and reports the ID back to the front end. Records that find the ring full spill over AXI4 and are
refilled through a reorder buffer. The top level `mouflon_pcr` holds the spine logic and one SRAM; the bank
partition `pcr_bank` is hardened once and placed four times.

![Routed top with its four bank instances](runs/mouflon_pcr_route_sixteenth.png)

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
its older line waits in a bank's write buffer (`make check-rewrite`). It took 12.0 minutes on a clean clone of commit 0821eed with an empty home folder ("ci: 6 passed, 0
failed"). Outside CI,
`make model` runs the Murphi models and `make -f flow/Makefile mouflon_pcr-place` places the top.

## Status

Both levels are laid out with the current RTL. The bank is signed off by the sign-off command; the top
is not, since its electrical check finds eight pins over the slew limit, and flat timing, the bank
budgets and the skew over all clock sinks are open. The figures below come from the build of run
`mouflon_pcr_route_sixteenth`: the bank at commit 16f976c, whose bank RTL, flow and constraints are those
of the head of main, and the top in a clone of commit 41c9a26, whose RTL, flow and constraints are those
of the head of main. The commits since change the run records, the documents, `signoff/pending` and
`runs/signoff.csv`.

* The bank ends SIGNOFF PASS (27 checks; setup +0.7 ps, hold +14.4 ps, mutants 28 of 30 and 19 of 20),
  figure for figure as in run `pcr_bank_route_fourteenth`.
* The top ends SIGNOFF FAIL on its electrical check alone: the inputs of the scan-enable buffers
  `gate_se_80` to `gate_se_87` reach 336.1 ps of slew at SS and TT and 345.5 ps at FF against 320 ps
  (row `top_scan_enable_slew`). Its other 27 checks pass, among them setup +7.0 ps, hold +13.1 ps, size (48,678 synthesized cells against 51,000), 30 of 30 and 20 of 20
  mutants and 100% coverage (run record `mouflon_pcr_route_sixteenth`, section 3).
* Of the own checks, scan, reset, latency, cells, IR drop and the insertion delays pass. Flat timing misses setup by
  5.9 ps at 13 endpoints against the front end's and tiler's registers, overruns 7 bank pin budgets (the
  `ret_*` outputs by up to 56.6 ps, `rst_n` by 10.2 ps) and sees the same slew pins (rows
  `flat_external_registers` and `flat_bank_budgets`); the skew over every flop and SRAM clock pin is
  103.2 ps against 100 ps (row `clock_skew`), where the registers alone spread over 85.2 ps.

The top's RTL carries the port repairs of commit 471fd2d and the refill and fetch-queue changes of
commits 5062906 and f8236e0, each with the testbench case that failed before it (verification plan,
section 2). The top is mapped without ABC's fanout buffers (commit 11f9b11), which kept its synthesized
netlist within 1.5 times the planned cells once the refill's stream spares were added.

The bank's port budgets (budgets document, section 5) lie group by group between the latest arrival
that flat timing found in run `mouflon_pcr_route_ninth` and the latest arrival that the bank met;
`make check-flat` reads them from the bank's constraints and fails on an overrun at the slow corner.
The bank's Liberty views raise each input pin's setup and hold constraints by what the bank's derates
take from that pin (`write_timing_model` leaves derates out; budgets document, section 4). Each view is
written in a session of its own corner. The views' constraints are scalars at an ideal input slew, so
the top's repair stage keeps 10 ps of extra setup uncertainty at the bank clock pins.

Close to their limits in these runs: the bank's setup (+0.7 ps), the top's insertion delay from `clk`
(575.3 of 595 ps, at a bank SRAM) and flat shift hold at the fast corner (+6.3 ps).

### Open items

* The top's scan-enable slew (row `top_scan_enable_slew`): net `net33155`, driven by the BUFx24
  repeater `wire33155` to 13 scan-enable buffers of the clock-gate copies, met the ECO stage's
  electrical repair on that stage's routes; the fix stage routes every signal net again and repairs
  no slew.
* Flat setup against the front end's and tiler's registers (row `flat_external_registers`): the worst
  path runs from `tile1_req_valid` through the reader queue's take into
  `u_fetch_sched.g_reader[1].u_queue.avail[4]` (-5.9 ps), the others into clock-gate enables behind the
  hull inputs. The ECO stage's repair against those registers ended at -42.7 ps on its own model, and
  the fix stage does not time them.
* The bank budgets (row `flat_bank_budgets`): the flow holds the paths at the banks' pins to the bank's
  timing model, and no stage holds them to the budgets. Flat setup on those paths is met.
* Skew over every flop and SRAM clock pin (row `clock_skew`): 103.2 ps, from a reader-queue register at
  472.1 ps to a ring SRAM at 575.3 ps. The check took the skew over the registers alone before commit
  7798283, and printed 77.2 ps for run `mouflon_pcr_route_fifteenth`, whose sinks spread over 98.5 ps.
* The bank's early port budgets come from slow-corner arrivals (row `bank_early_budget_fast`): at the
  fast corner the top's signals reach 129 bank pin edges up to 22.6 ps before them, where flat timing
  meets hold by 13.1 ps. A trial bank with early edges of 60, 40 and 30 ps ends SIGNOFF PASS (run
  `pcr_bank_route_fifteenth`), but the top against it stopped in its ECO stage with OpenROAD's RSZ-3009,
  so the constraints keep 100 and 50 ps.
* A reader that switches from a spilled record of two to four beats back to bank beats loses one cycle
  (specification, section 4.8). The mixed reader of the refill run meets its bound (235 cycles against
  273), but one beat a cycle at that switch is not met; taking the bank beat earlier needs the refill to
  tell the fetch queue that the beat after next will land.
* The locked cell counts (34,000 top, 40,000 bank) are twice the requirements' estimates of 17,000 and
  20,000, and the top's 48,678 synthesized cells pass the size bar only against the locked figure (row
  `size_against_requirements` in `signoff/pending`).
* The top is not repeatable byte for byte after the clock tree's repair, because OpenROAD's mirroring
  optimization flips a few cells differently from build to build (run `mouflon_pcr_route_twelfth`).
* The bank's mutant draw leaves three survivors: the slot-take mutant, which the sign-off command did
  not prove equivalent in this build, and the two table-SRAM mutants, which read a table SRAM in idle
  cycles. `make formal-proofs` proves the first equal to the RTL at the ring's ports and the other two
  unobservable at the bank's ports while `ret_tab_valid` qualifies the result fields (verification
  plan, section 5).
* The rewrite check (`make check-rewrite`) runs one seed, and its streams write bank 0's rows again; the
  other banks' counts are printed but not required.
* The testbench cuts an on-chip record with `ENABLE` 0; the spilled variant (an AXI4 write burst left
  open) is not run.
* Every figure through an SRAM is an estimate, since the SRAM views are typical-only.

RTL freeze was declared at commit 9e13ee8. The RTL changes since, each with its reason from a report or a
failing figure: the pair select copied per quarter word (commit 4b90966, run `pcr_bank_route_first`), the
write buffer's drain choice registered (commit e0c82fe, run `pcr_bank_route_second`), `ret_wbuf_full`
registered at the crossbar (commit 15eaaff, run `mouflon_pcr_route_first`), the bank's buffer-hit compare
registered (commits f53bee4 and 0b67b89, run `pcr_bank_route_third`), the spill engine that moves one
beat a cycle (merge 51795e0), clock-gate enables taken from flops in wide registers of both levels
(commits 65b0974, f1d59f1 and d5bcea6, from the paths of `pcr_bank_sram_late` and
`mouflon_pcr_route_third`), the busy query answered for two patches side by side (commit 9682a60,
from detailed placement at commit e4fcc35), a bank's write buffer dropping a waiting line when its
row is written again (commits b289957 and d2127cf), and the port repairs and the mixed reader's rate
(commits 471fd2d, 5062906 and f8236e0, each with a testbench case that failed before it). The write
buffer change came from the subsystem testbench's
`test=write_buffer` runs, which starve a line in the buffer until the ring has wrapped and its row is
written again, and which failed with 64 data errors each on the earlier RTL (verification plan, section
2.5). The proof `newest` shows that every read of a ring row returns its newest write. Proofs of the
changed logic (`make formal-proofs`) and coverage run in CI. The run records in `runs/` give the details.

The targets and their measured figures are listed below. The own checks (`make check-*`) ran on the
outputs of the sign-off runs of run `mouflon_pcr_route_sixteenth`, each level's from the command as in `make signoff`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput, four ports | at least 3.0 beats per cycle | 3.655 | `mouflon_pcr_route_sixteenth`, bench `test=sustained` |
| Ring read latency, every bank | at most 8 cycles, spread 0 | 7 in every bank, both readers | `mouflon_pcr_route_sixteenth`, `make check-latency` |
| Spill, one writer, each write response in the cycle after its burst's last `W` beat | 1 beat per cycle | 1.000 | `mouflon_pcr_route_sixteenth`, bench `test=refill` |
| One reader alternating on-chip and spilled records, 208 beats | at most 273 cycles | 235 | `mouflon_pcr_route_sixteenth`, bench `test=refill` |
| Coverage, lines and branches | 90% | 100%, 100% (top); 100%, 100% (bank) | `mouflon_pcr_route_sixteenth` |
| Mutants, top draw | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | `mouflon_pcr_route_sixteenth` |
| Mutants, bank draw | 85% of 30, 70% of 20 | 28 of 30, 19 of 20; three survivors, each settled by `make formal-proofs` | `mouflon_pcr_route_sixteenth` |
| Synthesized cells, top | 1.5 times 34,000 (locked) | 48,678 | `mouflon_pcr_route_sixteenth` |
| Control outputs known after reset | all | 28 of 28, RTL and netlists | `mouflon_pcr_route_sixteenth`, `make check-reset-x` |
| Scan shift through every chain | all chains | bank 4 of 4, top 20 of 20 (30,917 registers) | `mouflon_pcr_route_sixteenth`, `make check-scan` |
| Bank setup, SS | 0 ps | +0.7 ps | `mouflon_pcr_route_sixteenth` |
| Bank hold, FF | 0 ps | +14.4 ps | `mouflon_pcr_route_sixteenth` |
| Top setup, SS | 0 ps | +7.0 ps | `mouflon_pcr_route_sixteenth` |
| Top hold, FF | 0 ps | +13.1 ps | `mouflon_pcr_route_sixteenth` |
| Top clock-pin slew, TT | 60 ps | 57.0 ps | `mouflon_pcr_route_sixteenth` |
| Top port skew, core clock | 44.4 ps | 41.0 ps (SS), 27.7 ps (TT), 20.1 ps (FF) | `mouflon_pcr_route_sixteenth` |
| Top slew, every corner | 0.32 ns | **0.3455 ns at FF, 8 scan-enable buffer inputs** (open) | `mouflon_pcr_route_sixteenth` |
| Flat setup, func SS | 0 ps | **-5.9 ps**, 13 endpoints, against the front end's and tiler's registers (open) | `mouflon_pcr_route_sixteenth`, `make check-flat` |
| Flat hold, func FF | 0 ps | +13.1 ps; +18.6 ps against those registers | `mouflon_pcr_route_sixteenth`, `make check-flat` |
| Flat hold, shift | 0 ps | +15.8 ps (SS), +6.3 ps (FF) | `mouflon_pcr_route_sixteenth`, `make check-flat` |
| Bank port budgets, flat arrivals at SS | none overrun | **7 overruns**: `ret_*` up to 56.6 ps, `u_bank_nw/rst_n` 10.2 ps (open) | `mouflon_pcr_route_sixteenth`, `make check-flat` |
| Insertion inside a bank | 350 ps | 303.0 ps (flat), 310.2 ps (bank alone) | `mouflon_pcr_route_sixteenth`, `make check-clock` |
| Insertion from the `clk` pin | 595 ps | 575.3 ps | `mouflon_pcr_route_sixteenth`, `make check-clock` |
| Skew over every flop and SRAM clock pin, both levels | 100 ps | **103.2 ps** (registers alone 85.2 ps) (open) | `mouflon_pcr_route_sixteenth`, `make check-clock` |
| Top against bank mean register arrival | balanced | -7.8 ps (top earlier) | `mouflon_pcr_route_sixteenth`, `make check-clock` |
| SLVT share | 25% | 0% (top 1,071 LVT cells of 77,207, bank RVT only) | `mouflon_pcr_route_sixteenth`, `make check-cells` |
| Utilization | 30 to 80% | top 44.2% outside macros; bank 59.6% | `mouflon_pcr_route_sixteenth`, `make check-cells` |
| Static IR drop | 1% bank, 2% top, 3% in all | bank 0.56% VDD, 0.57% VSS; top 1.88%, 1.94%; both 2.45% VDD, 2.52% VSS | `mouflon_pcr_route_sixteenth`, `make check-ir` |
| Power, sign-off corner | none | bank 41.3 mW, top 199.1 mW with its four banks | `mouflon_pcr_route_sixteenth` |

The figures in bold miss their limits and are open in `signoff/pending`; every other figure meets its
limit. The sign-off command is the project's sign-off; where a target is open, its row in
`signoff/pending` gives the figure and the run. A limit of the locked sign-off configuration misstates the
requirements: its cell counts (34,000 top, 40,000 bank) are twice the requirements' estimates, and the row
`size_against_requirements` says so.

`make handoff` builds GDS, LEF, Liberty per corner (each in a session of one corner), netlist, SPEF and
SDC of both levels into `build/*/views`, and `make signoff` rebuilds both levels from a clean checkout,
runs the sign-off command at each and then the own checks.
