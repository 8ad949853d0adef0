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
bad input. It took 9.7 minutes on a clean clone of commit bafeff0 ("ci: 6 passed, 0 failed"). Outside CI,
`make model` runs the Murphi models and `make -f flow/Makefile mouflon_pcr-place` places the top.

## Status

Both levels are signed off. Both were rebuilt from an empty build folder at 8 threads from committed
files, as run `mouflon_pcr_route_sixth`: the bank and the top up to detailed routing at commit e29883d
(whose flow inputs are those of commit 9f56258), and the top's ECO stage, final stage and views at
commit afad530; the flow inputs at the head of main are those of commit afad530 (the ECO script of the trial `mouflon_pcr_route_seventh`, commits 9dc0f66 to a094bde, and that of commits 6bfec7d and 5b5aab9, whose build is not recorded, were set back to it). The bank ends SIGNOFF PASS (27 checks; setup
+1.5 ps, hold +16.5 ps), the same figures as its release build `pcr_bank_route_seventh`. The top ends
SIGNOFF PASS (28 checks; setup +8.2 ps, hold +4.7 ps, clock-pin slew 51.1 ps at the typical corner,
port-register skew 39.7 ps). Among the own checks, flat timing is open: at the ports, whose
registers are clocked at a mean of 517.0 ps against the front end's and tiler's 595 ps, at the
bank boundary, where the top overruns the bank's late input budgets, and in slew: top wires bring
edges of up to 750 ps to the banks' inputs, and 269 of the banks' own input cell pins are over
their 0.32 ns limit, which the top's sign-off through the bank's views does not see (the views
carry no slew limit on their pins; `check-flat` counts it since commit ea53991). A trial of the
ECO stage with repeaters on the bank inputs, run `mouflon_pcr_route_seventh`, cleared those pins
and most of the boundary misses, but failed sign-off (setup -15.9 ps, hold -1.7 ps, one output at
388 ps, and 796 repeaters left off the supplies); its script is not the committed one, and its
record says what it showed. A second trial, run `mouflon_pcr_route_eighth` (ECO script of commit
5b5aab9: the repeaters joined to the supplies, the clock gates enabled from the hull and tile
inputs clocked later by a buffer, the outputs' hold budget counted from the reference register's
early arrival), met the front end's and tiler's registers in flat timing at both corners (setup
+8.3 ps, hold +13.9 ps), passed flat timing at the fast corner in both modes and left no pin over
its slew limit; flat timing still misses setup into the banks' SRAMs by up to 6.2 ps (6 endpoints)
and shift-mode hold at the slow corner by 5.5 ps (2 hull data inputs). Its top sign-off passed
every check but slack: setup +1.4 ps, hold -0.7 ps (slow) and -0.4 ps (fast) on one hull data
input each. It is not signed off, and its script is not the committed one. RTL freeze was declared at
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
| Coverage, lines and branches | 90% | 100%, 99.85% | `mouflon_pcr_route_sixth` |
| Mutants, top draw | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | `mouflon_pcr_route_sixth` |
| Mutants, bank draw | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | `pcr_bank_route_seventh` |
| Control outputs known after reset | all | 28 of 28, RTL and netlists | `make check-reset-x` |
| Scan shift through every chain | all chains | bank 4 of 4, top 20 of 20 (30,306 registers) | `make check-scan` |
| Bank setup, SS | 0 ps | +1.5 ps | `pcr_bank_route_seventh`, again in `mouflon_pcr_route_sixth` |
| Bank hold, FF | 0 ps | +16.5 ps | `pcr_bank_route_seventh`, again in `mouflon_pcr_route_sixth` |
| Top setup, SS | 0 ps | +8.2 ps | `mouflon_pcr_route_sixth` |
| Top hold, FF | 0 ps | +4.7 ps | `mouflon_pcr_route_sixth` |
| Top slew, every corner | 0.32 ns | met | `mouflon_pcr_route_sixth` |
| Top clock-pin slew, TT | 60 ps | 51.1 ps | `mouflon_pcr_route_sixth` |
| Top port skew, core clock | 44.4 ps | 39.7 ps (SS), 31.0 ps (TT), 27.4 ps (FF) | `mouflon_pcr_route_sixth` |
| Flat setup, func SS | 0 ps | -16.6 ps at the bank boundary, -8.5 ps at the ports (open) | `make check-flat` |
| Flat hold, func FF | 0 ps | -14.1 ps at the ports (open) | `make check-flat` |
| Flat setup and hold, shift | 0 ps | met at SS and FF | `make check-flat` |
| Flat slew, cell pins of both levels | Liberty limit (0.32 ns) | 269 bank input cell pins over at SS, up to 759.8 ps (open) | `make check-flat` at commit ea53991 on the outputs of `mouflon_pcr_route_sixth` |
| Insertion inside a bank | 350 ps | 296.3 ps (flat), 306.9 ps (bank alone) | `make check-clock` |
| Insertion from the `clk` pin | 595 ps | 566.2 ps | `make check-clock` |
| Skew across both levels | 100 ps | 87.4 ps | `make check-clock` |
| Top against bank mean register arrival | balanced | -8.9 ps | `make check-clock` |
| SLVT share | 25% | 0% (top 715 LVT cells of 71,318, bank RVT only) | `make check-cells` |
| Utilization | 30 to 80% | top 41.4% outside macros; bank 59.4% | `make check-cells` |
| Static IR drop | 1% bank, 2% top, 3% in all | bank 0.57% VDD, 0.56% VSS; top 1.88%, 1.94%; both 2.45% VDD, 2.49% VSS | `make check-ir` |
| Power, sign-off corner | none | bank 41.1 mW, top 197.6 mW with the four banks | both runs |

Figures marked open miss their limit. The own checks' figures are from `make -k own-checks` on the
outputs of both sign-off runs of `mouflon_pcr_route_sixth`, the flat slew count from the func SS
session of `make check-flat` at commit ea53991 on the same outputs. The sign-off command is the project's
sign-off; where a target is open, its row in `signoff/pending` gives the figure and the run. A limit
of the locked sign-off configuration misstates the requirements: its cell counts (34,000 top, 40,000
bank) are twice the requirements' estimates, and the row `size_against_requirements` says so.

Closed by the ECO stage of commit afad530: the clock-pin slew at the typical corner (the driver of
every clock pin above 76 ps of slew at the slow corner takes one drive step up; 60.9 ps before) and
the port-register skew of the core clock (the clock gates and leaf buffer of port registers more than
25 ps after the mean are strengthened; 46.1 ps before). Open: flat timing, at the ports, where a fourth
trunk buffer at the clock root took every register 23.9 ps later and a fifth stopped the ECO stage's
router update, and at the bank boundary, where flat timing reads the request paths into the banks
about 25 ps worse than the top's sign-off through the bank's timing model does; and the late edges of
the bank's port budgets, which the top overruns. Flat timing holds the front end's and tiler's
registers at 595 ps at the slow corner and scales them at the fast one by the ratio of the design's
mean register arrivals (341.0 ps in `mouflon_pcr_route_sixth`). The bank's timing views hold
scalar setup and hold values written with ideal edges at its inputs, so at a slow edge flat timing
reads the request paths into the banks up to 64 ps worse than the top's sign-off through the views
(`mouflon_pcr_route_seventh`, section 2).
`make handoff` builds GDS, LEF, Liberty per corner (each in a session of one corner), netlist, SPEF and
SDC of both levels into `build/*/views`, and `make signoff` rebuilds both levels from a clean checkout,
runs the sign-off command at each and then the own checks.
