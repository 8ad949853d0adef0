# Mouflon-PCR

Mouflon-PCR is the tessellation patch-constant ring of a tile-based GPU, in ASAP7 at 1.125 GHz (888.8 ps).
Two hull writers store patch records of one to four 256-bit beats in a 2,048-line on-chip ring, two tile
readers fetch them by patch ID in tile-list order, and a fetch that takes a patch's reference count to zero
frees it and reports the ID back to the front end. Records that find the ring full spill over AXI4 and are
refilled through a reorder buffer. The top level `mouflon_pcr` holds the spine logic and one SRAM; the bank
partition `pcr_bank` is hardened once and placed four times.

![Routed top with its four bank instances](runs/mouflon_pcr_route_nineteenth.png)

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
tests, `signoff run --only lock,design,bench,mutants,coverage,faults` on the top (`faults` plants each
patch of `tests/faults` in a copy of the project, and the bench run it names must fail there), the bank
partition through
detailed placement with its floorplan and scan check and the flow's own checks on bad inputs, `signoff
run --early` on both levels (the bank's placed database, the top's synthesized netlist), and the own
checks that need no layout, each with its bad input. Among them are the seven RTL proofs (`make
formal-proofs`) and the check that the testbench's rewrite streams reach a ring row written again while
its older line waits in a bank's write buffer (`make check-rewrite`). It took 21.2 minutes on a clean
clone of commit 0569e46 with an empty home folder, beside a layout run on the same machine ("ci: 6
passed, 0 failed"). Outside CI,
`make model` runs the Murphi models and `make -f flow/Makefile mouflon_pcr-place` places the top.

## Status

Both levels are laid out with the current RTL. The figures below come from run
`mouflon_pcr_route_nineteenth`. Its top was built from synthesis at its pinned 12 threads by make in a
clean clone of commit f1fd2ea, against the bank of run `pcr_bank_route_sixteenth`, whose stage stamps
matched. `make signoff THREADS=15` then ran in that clone at commit 4a4e0f4, whose RTL, flow scripts
and constraints equal those of commit f1fd2ea; it found both layouts up to date, signed off both levels
and ran the own checks. The commits since change the documents, the run records, `signoff/pending` and
`runs/signoff.csv`.

* The bank ends SIGNOFF PASS (27 checks; setup +0.7 ps, hold +14.4 ps, mutants 28 of 30 and 19 of 20),
  with the same figures as in run `pcr_bank_route_sixteenth`.
* The top ends SIGNOFF PASS (30 checks; setup +6.9 ps, hold +15.4 ps, port skew 41.0 ps against 44.4 ps
  at the slow corner, worst slew 0.2956 ns against 0.32 ns, size 49,045 synthesized cells against
  51,000, 30 of 30 and 20 of 20 mutants, 100% coverage, the planted fault caught; run record
  `mouflon_pcr_route_nineteenth`, section 3).
* Of the own checks of that `make signoff`, these had ended when this commit was written: scan (bank 4
  and top 20 chains), reset (RTL and netlist) and latency (7 cycles in every bank) pass; flat timing in
  func mode misses setup at the slow corner by 18.6 ps at 22 endpoints against the front end's and
  tiler's registers, with no bank budget overrun at the slow corner, and meets hold at the fast corner by
  10.0 ps. Flat timing in shift mode and the clock, cell and IR checks had not ended. The own-check
  figures in the table and in `signoff/pending` are those of run `mouflon_pcr_route_seventeenth`,
  another layout of the previous RTL.

The top's RTL carries the repairs of `ahb_hreadyout` and `ahb_hresp` after an `hresetn` pulse with no
`hclk` edge in it (commit 84158b8), of the mixed reader's switches (commits 9cb4746, a9efb37 and
1fc6c1c) and of a spilled fetch that arrives in the cycle after one passed straight to the refill unit
(commit f1fd2ea), each with the testbench case that failed before it (verification plan, section 2).
The fix stage gives standard-cell inputs above 300 ps of slew on the ECO stage's extracted wires a
buffer of their own (commit 467eaa9); in this run no input was above it. The top is mapped without
ABC's fanout buffers (commit 11f9b11). The layout is built by the flow's stages alone, its ECO and fix
stages included; no ECO script or metal patch outside the flow exists.

The bank's port budgets (budgets document, section 5) lie group by group between the latest arrival
that flat timing found in run `mouflon_pcr_route_ninth` and the latest arrival that the bank met;
`make check-flat` reads them from the bank's constraints and fails on an overrun at the slow corner.
The bank's Liberty views raise each input pin's setup and hold constraints by what the bank's derates
take from that pin (`write_timing_model` leaves derates out; budgets document, section 4). Each view is
written in a session of its own corner, from constraints without port drivers. The views' constraints
are scalars at an ideal input slew, so the top's repair stage keeps 10 ps of extra setup uncertainty at
the bank clock pins.

Close to their limits in this run: the bank's setup (+0.7 ps) and the top's port skew (41.0 of 44.4 ps
at the slow corner, at `u_write_path.u_hull0.entry0[203]_reg`). The own checks' margins of this layout
are not known.

### Open items

* Flat setup against the front end's and tiler's registers (row `flat_external_registers`): the worst
  paths run from `hull_free_ready` into `u_write_path.u_free_report.count[3]` (-22.6 ps) and from
  `hull1_valid` into the enables of clock-gate copies (-21.5 ps). The ECO stage repairs against those
  registers on its own model, and the fix stage does not time them.
* The bank budgets (row `flat_bank_budgets`): `rst_n` reaches banks se and nw 22.7 and 13.9 ps after its
  late budget. The flow holds the paths at the banks' pins to the bank's timing model, and no stage holds
  them to the budgets. Flat setup on those paths is met.
* The bank's early port budgets come from slow-corner arrivals (row `bank_early_budget_fast`): at the
  fast corner the top's signals reach 186 bank pin edges up to 21.8 ps before them, where flat timing
  meets hold by 10.8 ps. A trial bank with early edges of 60, 40 and 30 ps ends SIGNOFF PASS (run
  `pcr_bank_route_fifteenth`), but the top against it stopped in its ECO stage with OpenROAD's RSZ-3009,
  so the constraints keep 100 and 50 ps.
* A reader loses up to two cycles at a switch from bank beats to spilled beats (specification, section
  4.8), where the spilled record's AXI4 read is issued only behind the bank beats, as at the first switch
  of a stream. The requirements' one beat a cycle is not met at that switch.
* The locked cell counts (34,000 top, 40,000 bank) are twice the requirements' estimates of 17,000 and
  20,000, and the top's 49,045 synthesized cells pass the size bar only against the locked figure (row
  `size_against_requirements` in `signoff/pending`).
* The top's layout does not repeat from build to build. Two builds on one machine agreed through
  global route in their reports, netlists and routing guides but not byte for byte in their databases
  (run `mouflon_pcr_route_twelfth`). The rebuild from an empty build folder at the pinned thread count
  (run `mouflon_pcr_route_eighteenth`) repeats the stage reports of run `mouflon_pcr_route_seventeenth`
  through the clock tree stage and differs from global route on (repair +5.5 ps setup and +5.3 ps hold,
  against +4.0 and +4.2 ps); the first difference was not found. The bank repeats at its pinned count
  (run `pcr_bank_route_sixteenth`).
* The port-register skew is met by this layout (41.0 of 44.4 ps), not by the flow in general: the top
  of commit 52fa849, laid out at 4 threads, missed it with 44.6 ps at
  `u_write_path.u_hull0.entry1[119]_reg`. The ECO stage moves port registers more than 25 ps from their
  mean on its own estimated wires, and no later stage measures them, so a rebuild that lands elsewhere
  can miss again.
* A fetch queue's fast issue of an on-chip result behind an arrival that is passed to the refill in that
  cycle has no check of its own. The switch cases that run a spilled record followed by an on-chip one
  pass with no lost cycle, but the bank beat waits behind the spilled beats either way, and whether the
  bench reaches that case was not measured.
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
row is written again (commits b289957 and d2127cf), the port repairs and the mixed reader's rate
(commits 471fd2d, 5062906 and f8236e0), `ahb_hreadyout` and `ahb_hresp` after an `hresetn` pulse with no
`hclk` edge in it (commit 84158b8), and the mixed reader's switches (commits 9cb4746, a9efb37 and
1fc6c1c), each with a testbench case that failed before it. The write
buffer change came from the subsystem testbench's
`test=write_buffer` runs, which starve a line in the buffer until the ring has wrapped and its row is
written again, and which failed with 64 data errors each on the earlier RTL (verification plan, section
2.5). The proof `newest` shows that every read of a ring row returns its newest write. Proofs of the
changed logic (`make formal-proofs`) and coverage run in CI. The run records in `runs/` give the details.

The targets and their measured figures are listed below. Rows that name run
`mouflon_pcr_route_nineteenth` come from its sign-off runs; rows of own checks still name run
`mouflon_pcr_route_seventeenth`, on whose sign-off outputs they ran (flat timing and clock checks on the
netlists and parasitics of `signoff run --only parasitics` of each level), and have not been repeated on
this layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput, four ports | at least 3.0 beats per cycle | 3.655 | `mouflon_pcr_route_nineteenth`, bench `test=sustained` |
| Ring read latency, every bank | at most 8 cycles, spread 0 | 7 in every bank, both readers | `mouflon_pcr_route_seventeenth`, `make check-latency` |
| Spill, one writer, each write response in the cycle after its burst's last `W` beat | 1 beat per cycle | 1.000 | `mouflon_pcr_route_nineteenth`, bench `test=refill` |
| One reader alternating on-chip and spilled records, 208 beats | at most 2 lost cycles at each switch to spilled beats, none back (272 cycles) | 210 cycles; 0 lost back to bank beats, at most 2 at a switch to spilled beats | `mouflon_pcr_route_nineteenth`, bench `test=refill` |
| One reader, streams of spilled records, R beats from the cycle after each AR | no lost cycle between two spilled records | 0 in each of the 12 switch cases | `mouflon_pcr_route_nineteenth`, bench `test=refill` |
| Coverage, lines and branches | 90% | 100%, 100% (top); 100%, 100% (bank) | `mouflon_pcr_route_nineteenth` |
| Mutants, top draw | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | `mouflon_pcr_route_nineteenth` |
| Mutants, bank draw | 85% of 30, 70% of 20 | 28 of 30, 19 of 20; three survivors, each settled by `make formal-proofs` | `mouflon_pcr_route_nineteenth` |
| Synthesized cells, top | 1.5 times 34,000 (locked) | 49,045 | `mouflon_pcr_route_nineteenth` |
| Control outputs known after reset | all | 28 of 28, RTL and netlists | `mouflon_pcr_route_seventeenth`, `make check-reset-x` |
| Scan shift through every chain | all chains | bank 4 of 4, top 20 of 20 (30,925 registers) | `mouflon_pcr_route_seventeenth`, `make check-scan` |
| Bank setup, SS | 0 ps | +0.7 ps | `mouflon_pcr_route_nineteenth` |
| Bank hold, FF | 0 ps | +14.4 ps | `mouflon_pcr_route_nineteenth` |
| Top setup, SS | 0 ps | +6.9 ps | `mouflon_pcr_route_nineteenth` |
| Top hold, FF | 0 ps | +15.4 ps | `mouflon_pcr_route_nineteenth` |
| Top clock-pin slew, TT | 60 ps | 55.1 ps | `mouflon_pcr_route_nineteenth` |
| Top port skew, core clock | 44.4 ps | 41.0 ps (SS), 27.0 ps (TT), 19.0 ps (FF) | `mouflon_pcr_route_nineteenth` |
| Top slew, every corner | 0.32 ns | 0.2956 ns (SS, a bank pin buffer) | `mouflon_pcr_route_nineteenth` |
| Flat setup, func SS | 0 ps | **-22.6 ps**, 19 endpoints, against the front end's and tiler's registers (open) | `mouflon_pcr_route_seventeenth`, `make check-flat` |
| Flat hold, func FF | 0 ps | +10.8 ps, also against those registers | `mouflon_pcr_route_seventeenth`, `make check-flat` |
| Flat hold, shift | 0 ps | +11.2 ps (SS), +5.9 ps (FF) | `mouflon_pcr_route_seventeenth`, `make check-flat` |
| Bank port budgets, flat arrivals at SS | none overrun | **2 overruns**: `u_bank_se/rst_n` 22.7 ps, `u_bank_nw/rst_n` 13.9 ps (open) | `mouflon_pcr_route_seventeenth`, `make check-flat` |
| Insertion inside a bank | 350 ps | 299.9 ps (flat), 310.2 ps (bank alone) | `mouflon_pcr_route_seventeenth`, `make check-clock` |
| Insertion from the `clk` pin | 595 ps | 573.2 ps | `mouflon_pcr_route_seventeenth`, `make check-clock` |
| Skew over every flop and SRAM clock pin, both levels | 100 ps | 96.7 ps (registers alone 76.9 ps) | `mouflon_pcr_route_seventeenth`, `make check-clock` |
| Top against bank mean register arrival | balanced | -4.2 ps (top earlier) | `mouflon_pcr_route_seventeenth`, `make check-clock` |
| SLVT share | 25% | 0% (top 1,180 LVT cells of 76,680, bank RVT only) | `mouflon_pcr_route_seventeenth`, `make check-cells` |
| Utilization | 30 to 80% | top 44.2% outside macros; bank 59.6% | `mouflon_pcr_route_seventeenth`, `make check-cells` |
| Static IR drop | 1% bank, 2% top, 3% in all | bank 0.56% VDD, 0.57% VSS; top 1.88%, 1.94%; both 2.45% VDD, 2.52% VSS | `mouflon_pcr_route_seventeenth`, `make check-ir` |
| Power, sign-off corner | none | bank 41.3 mW, top 199.1 mW with its four banks | `mouflon_pcr_route_nineteenth` |

The figures in bold miss their limits and are open in `signoff/pending`; every other figure meets its
limit. The sign-off command is the project's sign-off; where a target is open, its row in
`signoff/pending` gives the figure and the run. A limit of the locked sign-off configuration misstates the
requirements: its cell counts (34,000 top, 40,000 bank) are twice the requirements' estimates, and the row
`size_against_requirements` says so.

`make handoff` builds GDS, LEF, Liberty per corner (each in a session of one corner), netlist, SPEF and
SDC of both levels into `build/*/views`, and `make signoff` rebuilds both levels from a clean checkout,
runs the sign-off command at each and then the own checks, which read the netlists, databases and
parasitics of a parasitics run of each level (`make check-views`, since a full sign-off run keeps none of
them) and the IR figures of the full runs. The layout stages of each level run at a
thread count of their own, 4 for the bank and 12 for the top (`flow/Makefile`), whatever `THREADS`
says, since placement, repair and routing give another layout at another count; `THREADS` sets only
the jobs of the sign-off command and the checks. Each stage's input stamp holds its level's count.
