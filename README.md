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
bad input. It took 6.5 minutes on a clean clone of commit 9682a60 ("ci: 6 passed, 0 failed"). Outside CI,
`make model` runs the Murphi models and `make -f flow/Makefile mouflon_pcr-place` places the top.

## Status

The bank is signed off; the top is not. Both levels were built to GDS with `make signoff-bank` and
`make signoff-top` at 8 threads in one clean clone: the bank's stages up to detailed placement at commit
f1d59f1, its later stages at commit 6603689, and the top with the RTL of commit 9682a60 and the flow of
commit 6603689. No later commit changes a flow input. The bank's run `pcr_bank_route_sixth` ends
SIGNOFF PASS (26 checks; setup +4.4 ps, hold +15.6 ps). The top's run `mouflon_pcr_route_fourth`, laid
out against that bank, ends with setup -65.9 ps over 176 endpoints and four slew pins at SS open in
`signoff/pending`; IR, clocks, macros, routing, DRC, hold and the level check pass. Among the own checks,
the bank's insertion from its clock pin (366.2 ps, limit 350) and flat timing at the ports are open.
RTL freeze was declared at commit 9e13ee8. The RTL changes since, each with its reason from a report or a
failing figure: the pair select copied per quarter word (commit 4b90966, run `pcr_bank_route_first`), the
write buffer's drain choice registered (commit e0c82fe, run `pcr_bank_route_second`), `ret_wbuf_full`
registered at the crossbar (commit 15eaaff, run `mouflon_pcr_route_first`), the bank's buffer-hit compare
registered (commits f53bee4 and 0b67b89, run `pcr_bank_route_third`), the spill engine that moves one
beat a cycle (merge 51795e0), clock-gate enables taken from flops in wide registers of both levels
(commits 65b0974, f1d59f1 and d5bcea6, from the paths of `pcr_bank_sram_late` and
`mouflon_pcr_route_third`), and the busy query answered for two patches side by side (commit 9682a60,
from detailed placement at commit e4fcc35). Proofs of the changed logic (`make formal-proofs`) and
coverage run in CI. The run records in `runs/` give the details.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput, four ports | at least 3.0 beats per cycle | 3.655 | bench `test=sustained` |
| Ring read latency, every bank | at most 8 cycles, spread 0 | 7 in every bank, both readers | `make check-latency` |
| Spill, one writer | 1 beat per cycle | 1.000 | bench `test=refill` |
| Coverage, lines and branches | 90% | 100%, 99.85% | `mouflon_pcr_route_fourth` |
| Mutants, top draw | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | `mouflon_pcr_route_fourth` |
| Mutants, bank draw | 85% of 30, 70% of 20 | 29 of 30 (one proved equivalent), 18 of 20 | `pcr_bank_route_sixth` |
| Control outputs known after reset | all | 28 of 28, RTL and netlists | `make check-reset-x` |
| Scan shift through every chain | all chains | bank 4 of 4, top 20 of 20 (30,306 registers) | `make check-scan` |
| Bank setup, SS | 0 ps | +4.4 ps | `pcr_bank_route_sixth` |
| Bank hold, FF | 0 ps | +15.6 ps | `pcr_bank_route_sixth` |
| Top setup, SS | 0 ps | -65.9 ps (open) | `mouflon_pcr_route_fourth` |
| Top hold, FF | 0 ps | +14.9 ps | `mouflon_pcr_route_fourth` |
| Flat setup and hold, func SS | 0 ps | -187.2 ps, -89.4 ps at the ports (open) | `make check-flat` |
| Insertion inside a bank | 350 ps | 354.2 ps (flat), 366.2 ps (bank alone) (open) | `make check-clock` |
| Insertion from the `clk` pin | 595 ps | 547.2 ps | `make check-clock` |
| Skew across both levels | 100 ps | 97.0 ps | `make check-clock` |
| Top against bank mean register arrival | balanced | -10.8 ps | `make check-clock` |
| SLVT share | 25% | 0% (RVT only) | `make check-cells` |
| Utilization | 30 to 80% | top 41.1% outside macros; bank 60.7% (sign-off) | `make check-cells` |
| Static IR drop | 1% bank, 2% top, 3% in all | bank 0.57% VDD, 0.53% VSS; top 1.88%, 1.94%; both 2.45% VDD, 2.46% VSS | `make check-ir` |
| Power, sign-off corner | none | bank 41.2 mW, top 197.6 mW with the four banks | both runs |

Figures marked open miss their limit; the own checks' figures are from runs of `make own-checks` on the
outputs of both runs above. The sign-off command is the project's sign-off; where a target is open, its
row in `signoff/pending` gives the figure and the run. A limit of the locked sign-off configuration
misstates the requirements: its cell counts (34,000 top, 40,000 bank) are twice the requirements'
estimates, and the row `size_against_requirements` says so.

Closed in these runs: the bank's setup (the flow now picks the port delays' reference register on
loaded wires), the top's level check, its output setup and the `test_mode` slew. Open: the top's setup
(-65.9 ps: the `tile1_rsp_ready` input into the response queue's room count, the spill AW address
gates' enable, the hull decision loop), four slew pins of the top at SS, the bank's insertion from its
clock pin (the ring SRAMs, 366.2 ps against 350; a bank build with the SRAMs hung 35 ps late in place of
60 ps passed every sign-off check at 306.9 ps, run table `pcr_bank_sram_35`, and is not yet in the flow,
since the top was laid out against `pcr_bank_route_sixth`), and flat timing at the ports, where the port
registers are clocked at about 440 ps against front-end and tiler registers at 595 ps. `make handoff`
builds GDS, LEF, Liberty per corner (each in a session of one corner), netlist, SPEF and SDC of both
levels into `build/*/views`, and `make signoff` rebuilds both levels from a clean checkout, runs the
sign-off command at each and then the own checks.
