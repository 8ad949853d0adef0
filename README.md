# Mouflon-PCR

Mouflon-PCR is the tessellation patch-constant ring of a tile-based GPU, in ASAP7 at 1.125 GHz (888.8 ps).
Two hull writers store patch records of one to four 256-bit beats in a 2,048-line on-chip ring, two tile
readers fetch them by patch ID in tile-list order, and a fetch that takes a patch's reference count to zero
frees it and reports the ID back to the front end. Records that find the ring full spill over AXI4 and are
refilled through a reorder buffer. The top level `mouflon_pcr` holds the spine logic and one SRAM; the bank
partition `pcr_bank` is hardened once and placed four times.

![Routed bank partition](runs/pcr_bank_routed.png)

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
(`apt-get install rumur`), the reference-model tests Python 3 with pytest, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

## Test command

    bash .ci/run

It runs the steps of `make ci` one by one and ends with a line that counts them: the reference-model
tests, `signoff run --only lock,design,bench,mutants` on the top, the bank partition through detailed
placement with its floorplan and scan check and the flow's own checks on bad inputs, and
`signoff run --early` on both levels (the bank's placed database, the top's synthesized netlist). It took
11 minutes on a clean clone of commit f4c0036. Outside CI, `make model` runs the Murphi models and
`make -f flow/Makefile mouflon_pcr-place` places the top.

## Status

Not signed off. The bank partition is routed to GDS with its abstract and a timing view per corner, and
its sign-off run fails on the items in `signoff/pending`; the top is placed but has no clock tree or
routing yet. RTL freeze is declared at commit 9e13ee8: a later RTL change needs a reason from a report,
a review or a failing test. Coverage runs in CI. The bank figures come from runs `pcr_bank_cts_first` and
`pcr_bank_route_first` on the RTL of 9e13ee8, and the bench figures from commit 861bc49.

The targets are listed against the measured figures below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput, four ports | at least 3.0 beats per cycle | 3.709 | bench `test=sustained` |
| Ring read latency, every bank | at most 8 cycles, spread 0 | 7 in every bank, both readers | `make check-latency` |
| Spill, one writer | 1 beat per cycle | 0.388 (open) | bench `test=refill` |
| Coverage, lines and branches | 90% | 100%, 100% | `make bench` |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `make bench` |
| Control outputs known after reset | all | 28 of 28, RTL and netlists | `make check-reset-x` |
| Bank setup, routed, SS | 0 ps | -36.6 ps (open) | `pcr_bank_route_first` |
| Bank hold, routed, FF | 0 ps | -2.75 ps (open) | `pcr_bank_route_first` |
| Bank insertion, clock tree | 350 ps | 337.9 ps (placement parasitics) | `pcr_bank_cts_first` |
| Skew across levels | 100 ps | not measured (top not routed) | |
| Top insertion | 595 ps | not measured | |
| SLVT share | 25% | 0% (RVT only) | flow setting `VT_TAGS` |
| Static IR drop | 1% bank, 2% top, 3% in all | not measured | |

Open items are listed in `signoff/pending`. The sign-off command is the project's sign-off; where a
target is open, the row there gives its figure and run.
