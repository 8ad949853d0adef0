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
checks that need no layout, the six RTL proofs (`make formal-proofs`) among them, each with its bad
input. It took 7.4 minutes on a clean clone of commit 4d6082b ("ci: 6 passed, 0 failed"). Outside CI,
`make model` runs the Murphi models and `make -f flow/Makefile mouflon_pcr-place` places the top.

## Status

Both levels are signed off, and flat timing across them passes with the top's arrivals inside the bank's
port budgets. The figures are from the release build of commit 8915597, the head of main's flow inputs,
made by `make signoff` from an empty build folder: runs `pcr_bank_route_ninth` (bank) and
`mouflon_pcr_route_eleventh` (top). The bank ends SIGNOFF PASS (26 checks; setup +14.3 ps, hold +13.7
ps) and repeats the earlier build `pcr_bank_route_eighth` byte for byte. The top ends SIGNOFF PASS (29
checks; setup +4.3 ps, hold +12.1 ps, clock-pin slew 56.4 ps at the typical corner against 60 ps, port-
register skew 30.0 ps against 44.4 ps). It repeats the earlier build `mouflon_pcr_route_tenth` up to the
clock tree; OpenROAD's mirroring optimization after the tree's repair flipped three cells otherwise, so
its later stages differ slightly (run record, section 2). Flat timing (`make check-flat`, both levels'
final netlists and parasitics) passes in both modes at both corners: setup +1.5 ps, against the front
end's and tiler's registers at 595 ps, and hold +7.5 ps in func mode, hold +2.3 ps in shift mode at the
fast corner, no cell pin over its slew limit, and no bank pin outside its budget at the slow corner
(least margin 15.5 ps).

The bank's port budgets (budgets document, section 5) lie group by group between the latest arrival
that flat timing found in run `mouflon_pcr_route_ninth` and the latest arrival that the bank met;
`make check-flat` reads them from the bank's constraints and fails on an overrun at the slow corner.
Their early edges come from slow-corner arrivals: at the fast corner the top's signals come up to
28.7 ps before them at 149 pin edges, so the bank's own fast-corner hold check is kinder than its place
in the top; flat timing meets hold there. The bank's Liberty views raise each input pin's setup and hold
constraints by what the bank's derates take from that pin (`write_timing_model` leaves derates out;
section 4 of the budgets document), and sign-off through them now reads the banks' inputs within 8.3 ps
of flat timing (run record `mouflon_pcr_route_tenth`, section 4). The views' constraints are scalars
at an ideal input slew, so the top's repair stage keeps 10 ps of extra setup uncertainty at the bank
clock pins.

Close to their limits in these runs: flat setup against the external registers (+1.5 ps), flat shift
hold at the fast corner (+2.3 ps), the clock-pin slew (56.4 of 60 ps) and the insertion delay from `clk`
(583.0 of 595 ps, at a bank SRAM). The bank's mutant draw leaves two survivors, reads of a table SRAM in
idle cycles, which are proved unobservable at the bank's ports while `ret_tab_valid` qualifies the result
fields (proofs `table-ce` and `table-select`, verification plan, section 5).

RTL freeze was declared at commit 9e13ee8. The RTL changes since, each with its reason from a report or a
failing figure: the pair select copied per quarter word (commit 4b90966, run `pcr_bank_route_first`), the
write buffer's drain choice registered (commit e0c82fe, run `pcr_bank_route_second`), `ret_wbuf_full`
registered at the crossbar (commit 15eaaff, run `mouflon_pcr_route_first`), the bank's buffer-hit compare
registered (commits f53bee4 and 0b67b89, run `pcr_bank_route_third`), the spill engine that moves one
beat a cycle (merge 51795e0), clock-gate enables taken from flops in wide registers of both levels
(commits 65b0974, f1d59f1 and d5bcea6, from the paths of `pcr_bank_sram_late` and
`mouflon_pcr_route_third`), and the busy query answered for two patches side by side (commit 9682a60,
from detailed placement at commit e4fcc35). No RTL changed in the runs above. Proofs of the changed logic
(`make formal-proofs`) and coverage run in CI. The run records in `runs/` give the details.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput, four ports | at least 3.0 beats per cycle | 3.655 | bench `test=sustained` |
| Ring read latency, every bank | at most 8 cycles, spread 0 | 7 in every bank, both readers | `make check-latency` |
| Spill, one writer | 1 beat per cycle | 1.000 | bench `test=refill` |
| Coverage, lines and branches | 90% | 100%, 100% (top); 100%, 100% (bank) | `mouflon_pcr_route_eleventh`, `pcr_bank_route_ninth` |
| Mutants, top draw | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | `mouflon_pcr_route_eleventh` |
| Mutants, bank draw | 85% of 30, 70% of 20 | 29 of 30 and one proved equivalent, 18 of 20 by the subsystem's testbench (19 with the bank's own); survivors listed in the verification plan | `pcr_bank_route_ninth` |
| Control outputs known after reset | all | 28 of 28, RTL and netlists | `make check-reset-x` |
| Scan shift through every chain | all chains | bank 4 of 4, top 20 of 20 (30,306 registers) | `make check-scan` |
| Bank setup, SS | 0 ps | +14.3 ps | `pcr_bank_route_ninth` |
| Bank hold, FF | 0 ps | +13.7 ps | `pcr_bank_route_ninth` |
| Top setup, SS | 0 ps | +4.3 ps | `mouflon_pcr_route_eleventh` |
| Top hold, FF | 0 ps | +12.1 ps | `mouflon_pcr_route_eleventh` |
| Top slew, every corner | 0.32 ns | met | `mouflon_pcr_route_eleventh` |
| Top clock-pin slew, TT | 60 ps | 56.4 ps | `mouflon_pcr_route_eleventh` |
| Top port skew, core clock | 44.4 ps | 30.0 ps (SS), 22.0 ps (TT), 19.0 ps (FF) | `mouflon_pcr_route_eleventh` |
| Flat setup, func SS | 0 ps | +1.5 ps, against the front end's and tiler's registers | `make check-flat` |
| Flat hold, func FF | 0 ps | +7.5 ps; +7.5 ps against those registers | `make check-flat` |
| Flat setup and hold, shift | 0 ps | hold +8.4 ps (SS), +2.3 ps (FF) | `make check-flat` |
| Bank port budgets, flat arrivals at SS | none overrun | least margin 15.5 ps late, 38.9 ps early | `make check-flat` |
| Flat slew, cell pins of both levels | Liberty limit (0.32 ns) | no pin over, SS and FF | `make check-flat` |
| Insertion inside a bank | 350 ps | 322.4 ps (flat), 329.6 ps (bank alone) | `make check-clock` |
| Insertion from the `clk` pin | 595 ps | 583.0 ps | `make check-clock` |
| Skew across both levels | 100 ps | 65.7 ps | `make check-clock` |
| Top against bank mean register arrival | balanced | +2.8 ps | `make check-clock` |
| SLVT share | 25% | 0% (top 1,051 LVT cells of 72,928, bank RVT only) | `make check-cells` |
| Utilization | 30 to 80% | top 42.1% outside macros; bank 59.3% | `make check-cells` |
| Static IR drop | 1% bank, 2% top, 3% in all | bank 0.73% VDD, 0.74% VSS; top 1.88%, 1.94%; both 2.61% VDD, 2.68% VSS | `make check-ir` |
| Power, sign-off corner | none | bank 41.2 mW, top 198.2 mW with the four banks | both runs |


No figure in the table misses its limit. The own checks' figures are from the own-checks step of that `make signoff` run (scan,
reset, latency, flat timing, clock, cells and IR drop), on the outputs of the sign-off runs of `mouflon_pcr_route_eleventh` and `pcr_bank_route_ninth`; every one passed. The sign-off
command is the project's sign-off; where a target is open, its row in `signoff/pending` gives the figure
and the run. A limit of the locked sign-off configuration misstates the requirements: its cell counts
(34,000 top, 40,000 bank) are twice the requirements' estimates, and the row
`size_against_requirements` says so.

`make handoff` builds GDS, LEF, Liberty per corner (each in a session of one corner), netlist, SPEF and
SDC of both levels into `build/*/views`, and `make signoff` rebuilds both levels from a clean checkout,
runs the sign-off command at each and then the own checks.
