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
bad input. It took 6.1 minutes on a clean clone of commit 52915af ("ci: 6 passed, 0 failed"). Outside CI,
`make model` runs the Murphi models and `make -f flow/Makefile mouflon_pcr-place` places the top.

## Status

The bank is signed off; the top is not. Both levels were built to GDS and their views at 8 threads from
committed files: the bank's release build `pcr_bank_route_seventh` at commit 25e75af, and the top
`mouflon_pcr_route_fifth` at commit ff3f11e, laid out against that bank. The top's ECO stage was then
built again on that routed database with the ECO scripts of commit 9f56258, as run
`mouflon_pcr_eco_second`; no later commit changes a flow input. The bank ends SIGNOFF PASS (26 checks;
setup +1.5 ps, hold +16.5 ps). The top ends SIGNOFF FAIL with 27 checks passing: setup (+0.9 ps), hold
(+6.6 ps) and slew now pass at every corner, and only the clock check fails, on 11 clock pins behind one
clock gate at 60.9 ps of slew at the typical corner (limit 60 ps) and on the port-register skew of the
core clock, 46.1 ps (limit 44.4 ps), where the tile response heads of tile port 1 come late. Both stand in
`signoff/pending`. Among the own checks, flat timing at the ports is open. RTL freeze was declared at
commit 9e13ee8. The RTL changes since, each with its reason from a report or a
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
| Coverage, lines and branches | 90% | 100%, 99.85% | `mouflon_pcr_eco_second` |
| Mutants, top draw | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | `mouflon_pcr_eco_second` |
| Mutants, bank draw | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | `pcr_bank_route_seventh` |
| Control outputs known after reset | all | 28 of 28, RTL and netlists | `make check-reset-x` |
| Scan shift through every chain | all chains | bank 4 of 4, top 20 of 20 (30,306 registers) | `make check-scan` |
| Bank setup, SS | 0 ps | +1.5 ps | `pcr_bank_route_seventh` |
| Bank hold, FF | 0 ps | +16.5 ps | `pcr_bank_route_seventh` |
| Top setup, SS | 0 ps | +0.9 ps | `mouflon_pcr_eco_second` |
| Top hold, FF | 0 ps | +6.6 ps | `mouflon_pcr_eco_second` |
| Top slew, every corner | 0.32 ns | met | `mouflon_pcr_eco_second` |
| Top clock-pin slew, TT | 60 ps | 60.9 ps (open) | `mouflon_pcr_eco_second` |
| Top port skew, core clock | 44.4 ps | 46.1 ps (open) | `mouflon_pcr_eco_second` |
| Flat setup and hold, func SS | 0 ps | -38.1 ps, -11.7 ps at the ports (open) | `make check-flat` |
| Insertion inside a bank | 350 ps | 296.1 ps (flat), 306.9 ps (bank alone) | `make check-clock` |
| Insertion from the `clk` pin | 595 ps | 542.3 ps | `make check-clock` |
| Skew across both levels | 100 ps | 88.5 ps | `make check-clock` |
| Top against bank mean register arrival | balanced | -8.5 ps | `make check-clock` |
| SLVT share | 25% | 0% (top 725 LVT cells of 71,233, bank RVT only) | `make check-cells` |
| Utilization | 30 to 80% | top 41.4% outside macros; bank 60.0% (sign-off) | `make check-cells` |
| Static IR drop | 1% bank, 2% top, 3% in all | bank 0.57% VDD, 0.56% VSS; top 1.88%, 1.94%; both 2.45% VDD, 2.49% VSS | `make check-ir` |
| Power, sign-off corner | none | bank 41.1 mW, top 197.5 mW with the four banks | both runs |

Figures marked open miss their limit; the own checks' figures are from `make -k own-checks` on the
outputs of the bank's run and of `mouflon_pcr_eco_second`, and all figures are from the flow of commit
9f56258 (the bank's stages are unchanged by it). The sign-off command is the project's sign-off; where a
target is open, its row in `signoff/pending` gives the figure and the run. A limit of the locked sign-off
configuration misstates the requirements: its cell counts (34,000 top, 40,000 bank) are twice the
requirements' estimates, and the row `size_against_requirements` says so.

Closed by the ECO stage of commit 9f56258: the top's setup (the nets that repair changes are estimated
from placement, so that hold buffers are no longer timed without wire), the constant-one net (one tie cell
a load) and every slew pin. Open: the clock-pin slew behind one clock gate at the typical corner, which
moved over the limit when the ECO stage rerouted the clock nets; the core clock's port skew at the late
tile response heads of tile port 1; flat timing at the ports, where the port registers are clocked at
about 492 ps against front-end and tiler registers at 595 ps (three trunk buffers at the clock root took
the whole tree 51 ps later); and the late edges of the bank's port budgets, which flat timing overruns.
`make handoff` builds GDS, LEF, Liberty per corner (each in a session of one corner), netlist, SPEF and
SDC of both levels into `build/*/views`, and `make signoff` rebuilds both levels from a clean checkout,
runs the sign-off command at each and then the own checks.
