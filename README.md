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
| `doc/budgets.rst` | Partition outline and port budgets, derived |
| `doc/model_check.rst` | The Murphi models and what they found |
| `doc/verification.rst` | Testbench runs and the other checks |
| `runs/` | Run table and a record of each run that decided something |

## Required tools

The sign-off command `signoff` is the project's sign-off; only its SIGNOFF PASS signs a level off. The flow
uses Yosys (with read_slang), OpenROAD and OpenSTA, the testbench Verilator, the model checks rumur
(`apt-get install rumur`), the proof of the bank's registered buffer hits SymbiYosys with Yices, the
reference-model tests Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.

## Test command

    bash .ci/run

It runs the steps of `make ci` one by one and ends with a line that counts them: the reference-model
tests, `signoff run --only lock,design,bench,mutants` on the top, the bank partition through detailed
placement with its floorplan and scan check and the flow's own checks on bad inputs,
`signoff run --early` on both levels (the bank's placed database, the top's synthesized netlist), and
the own checks that need no layout, the three RTL proofs (`make formal-proofs`) among them, each with its
bad input. It took 8.6 minutes on a clean clone of commit 3ba0c20 ("ci: 6 passed, 0 failed"). Outside CI,
`make model` runs the Murphi models and `make -f flow/Makefile mouflon_pcr-place` places the top.

## Status

Both levels are signed off, and flat timing across them passes. The figures are from run
`mouflon_pcr_route_ninth`, the release build of commit f50f917, whose flow inputs are those of the head
of main: the bank and the top up to detailed routing as rebuilt from an empty build folder in run
`mouflon_pcr_route_sixth` (commit e29883d, flow inputs of commit 9f56258), the top's ECO stage as built
in the trial `mouflon_pcr_route_eighth` (ECO script of commit 5b5aab9, which commit f50f917 takes back),
and a repair stage after it (`flow/scripts/fix.tcl`), the final stage and the views at commit f50f917.
The bank ends SIGNOFF PASS (27 checks; setup +1.5 ps, hold +16.5 ps; its release build
`pcr_bank_route_seventh`). The top ends SIGNOFF PASS (28 checks; setup +4.7 ps, hold +11.9 ps,
clock-pin slew 54.4 ps at the typical corner, port-register skew 43.7 ps against 44.4 ps). Flat timing
(`make check-flat`, both levels' final netlists and parasitics) passes in both modes at both corners:
setup +6.4 ps and hold +10.9 ps in func mode, +7.6 ps of setup and +13.9 ps of hold against the front
end's and tiler's registers at 595 ps, and no cell pin over its slew limit.

The repair stage times the banks' input pins with 40 ps more setup uncertainty than the constraints,
because the bank's timing models carry none of the constraints' derates: `write_timing_model` wrote the
same model with and without them, and sign-off through the models read a request-table path into a bank
21.2 ps better than flat timing (run record `mouflon_pcr_route_ninth`, section 2). That margin is a
repair setting of the top, not a property of the views: the hand-off Liberty views of the bank are
optimistic by the derates of its input paths and clock tree, and an integrator timing through them
should add that margin or use flat timing. Views that carry the derates would rebuild the top.

Open: the late edges of the bank's port budgets (row `port_rebudget` in `signoff/pending`). The top's
request-table inputs reach the banks up to 611.6 ps after the bank's mean register clock arrival
against a budget of 533 ps, and the write requests up to 448.3 ps against 355 ps; flat timing meets
both, but the bank's stages read its constraints, so new budgets rebuild the bank and then the top.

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
| Coverage, lines and branches | 90% | 100%, 99.85% | `mouflon_pcr_route_ninth` |
| Mutants, top draw | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | `mouflon_pcr_route_ninth` |
| Mutants, bank draw | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | `pcr_bank_route_seventh` |
| Control outputs known after reset | all | 28 of 28, RTL and netlists | `make check-reset-x` |
| Scan shift through every chain | all chains | bank 4 of 4, top 20 of 20 (30,306 registers) | `make check-scan` |
| Bank setup, SS | 0 ps | +1.5 ps | `pcr_bank_route_seventh`, again in `mouflon_pcr_route_sixth` |
| Bank hold, FF | 0 ps | +16.5 ps | `pcr_bank_route_seventh`, again in `mouflon_pcr_route_sixth` |
| Top setup, SS | 0 ps | +4.7 ps | `mouflon_pcr_route_ninth` |
| Top hold, FF | 0 ps | +11.9 ps | `mouflon_pcr_route_ninth` |
| Top slew, every corner | 0.32 ns | met | `mouflon_pcr_route_ninth` |
| Top clock-pin slew, TT | 60 ps | 54.4 ps | `mouflon_pcr_route_ninth` |
| Top port skew, core clock | 44.4 ps | 43.7 ps (SS), 28.5 ps (TT), 22.1 ps (FF) | `mouflon_pcr_route_ninth` |
| Flat setup, func SS | 0 ps | +6.4 ps; +7.6 ps against the front end's and tiler's registers | `make check-flat` |
| Flat hold, func FF | 0 ps | +10.9 ps; +13.9 ps against those registers | `make check-flat` |
| Flat setup and hold, shift | 0 ps | hold +4.3 ps (SS), +5.3 ps (FF) | `make check-flat` |
| Flat slew, cell pins of both levels | Liberty limit (0.32 ns) | no pin over, SS and FF | `make check-flat` |
| Insertion inside a bank | 350 ps | 297.8 ps (flat), 306.9 ps (bank alone) | `make check-clock` |
| Insertion from the `clk` pin | 595 ps | 563.9 ps | `make check-clock` |
| Skew across both levels | 100 ps | 85.1 ps | `make check-clock` |
| Top against bank mean register arrival | balanced | -7.0 ps | `make check-clock` |
| SLVT share | 25% | 0% (top 911 LVT cells of 73,657, bank RVT only) | `make check-cells` |
| Utilization | 30 to 80% | top 42.3% outside macros; bank 59.4% | `make check-cells` |
| Static IR drop | 1% bank, 2% top, 3% in all | bank 0.57% VDD, 0.56% VSS; top 1.88%, 1.94%; both 2.45% VDD, 2.49% VSS | `make check-ir` |
| Power, sign-off corner | none | bank 41.1 mW, top 198.2 mW with the four banks | both runs |


No figure in the table misses its limit. The own checks' figures are from `make -k check-flat` and
`make -k check-scan check-reset-x check-latency check-clock check-cells check-ir` on the outputs of the
top's sign-off run of `mouflon_pcr_route_ninth` and the bank's of `mouflon_pcr_route_sixth`; every one
passed. The sign-off command is the project's sign-off; where a target is open, its row in
`signoff/pending` gives the figure and the run. A limit of the locked sign-off configuration misstates
the requirements: its cell counts (34,000 top, 40,000 bank) are twice the requirements' estimates, and
the row `size_against_requirements` says so.

`make handoff` builds GDS, LEF, Liberty per corner (each in a session of one corner), netlist, SPEF and
SDC of both levels into `build/*/views`, and `make signoff` rebuilds both levels from a clean checkout,
runs the sign-off command at each and then the own checks.
