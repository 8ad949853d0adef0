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
bad input. It took 5 minutes on a clean clone of commit 5df1af6 ("ci: 6 passed, 0 failed"). Outside CI,
`make model` runs the Murphi models and `make -f flow/Makefile mouflon_pcr-place` places the top.

## Status

Not signed off. Both levels were built to GDS with `make signoff THREADS=8` at commit e8fe908 in a clean
clone (the bank's stages up to detailed placement were built at commit 21cabc9 with the same inputs and
copied in, the rest from empty), and each has had a full sign-off run. No later commit changes a flow
input. The bank's run `pcr_bank_route_fourth` ends SIGNOFF OPEN:
25 checks pass, routing, electrical and clocks among them, and only setup (-21.0 ps, from the request
inputs into the ring SRAMs' address and data pins) stands in `signoff/pending`. The top's run
`mouflon_pcr_route_third`, laid out against that bank, ends SIGNOFF OPEN: IR, clocks, macros, routing,
DRC and hold pass, and setup (-142.9 ps), four slew pins at SS and the level check (the bank is OPEN)
stand in `signoff/pending`. RTL freeze was declared at commit 9e13ee8. Five RTL changes have come since,
each with its reason from a report or a failing figure: the pair select copied per quarter word (commit
4b90966, run `pcr_bank_route_first`), the write buffer's drain choice registered (commit e0c82fe, run
`pcr_bank_route_second`), `ret_wbuf_full` registered at the crossbar with a third-write rule (commit
15eaaff, run `mouflon_pcr_route_first`), the bank's buffer-hit compare registered (commits f53bee4 and
0b67b89, run `pcr_bank_route_third`, with a proof of equivalence in CI), and the spill engine that moves
one beat a cycle (merge 51795e0, the bench's spill figure of 0.388). The figures below come from the RTL
of commit 0b67b89 and the flow of commit e8fe908, and the records of both runs give the details.
Coverage runs in CI.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput, four ports | at least 3.0 beats per cycle | 3.655 | bench `test=sustained` |
| Ring read latency, every bank | at most 8 cycles, spread 0 | 7 in every bank, both readers | `make check-latency` |
| Spill, one writer | 1 beat per cycle | 1.000 | bench `test=refill` |
| Coverage, lines and branches | 90% | 100%, 100% | `make bench` |
| Mutants, top draw | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | `mouflon_pcr_route_third` |
| Mutants, bank draw | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | `pcr_bank_route_fourth` |
| Control outputs known after reset | all | 28 of 28, RTL and netlists | `make check-reset-x` |
| Scan shift through every chain | all chains | bank 4 of 4, top 20 of 20 (30,302 registers) | `make check-scan` |
| Bank setup, SS | 0 ps | -21.0 ps (open) | `pcr_bank_route_fourth` |
| Bank hold, FF | 0 ps | +10.5 ps | `pcr_bank_route_fourth` |
| Top setup, SS | 0 ps | -142.9 ps (open) | `mouflon_pcr_route_third` |
| Top hold, FF | 0 ps | +9.8 ps | `mouflon_pcr_route_third` |
| Flat setup and hold, func SS | 0 ps | -166.1 ps, -70.4 ps at the ports (open) | `make check-flat` |
| Insertion inside a bank | 350 ps | 308.7 ps (flat), 317.8 ps (bank alone) | `make check-clock` |
| Insertion from the `clk` pin | 595 ps | 500.0 ps | `make check-clock` |
| Skew across both levels | 100 ps | 91.3 ps | `make check-clock` |
| Top against bank mean register arrival | balanced | -12.2 ps | `make check-clock` |
| SLVT share | 25% | 0% (RVT only) | `make check-cells` |
| Utilization | 30 to 80% | bank 59.8%, top 41.3% outside macros | `make check-cells` |
| Static IR drop | 1% bank, 2% top, 3% in all | bank 0.56% VDD, 0.69% VSS; top 1.85%, 1.91%; both 2.42% VDD, 2.60% VSS | `make check-ir` |
| Power, sign-off corner | none | bank 40.7 mW, top 193.5 mW with the four banks | both runs |

Figures marked open miss their limit. The sign-off command is the project's sign-off; where a target is
open, its row in `signoff/pending` gives the figure and the run. A limit of the locked sign-off
configuration misstates the requirements: its cell counts (34,000 top, 40,000 bank) are twice the
requirements' estimates, and the row `size_against_requirements` says so.

Closed in these runs: the bank's router marker (the table SRAMs now stand 0.48 um apart), the scan-enable
slew of the clock-gate copies at both levels (the enables are buffered in groups of six), the bank's
clock slew (ICGx5 copies), the top's IR drop (spine straps at 5.4 um), clock slew and port skew, hold,
the `macros` finding (the top was laid out against the final bank), skew across both levels, and the
spill rate. Open: setup at both levels, four slew pins of the top at SS (worst the `test_mode` port net,
which the port buffers leave out since it is held by case analysis), and flat timing at the ports. A bank
build with the ring SRAMs clocked 60 ps late, in place of 40 ps, reached -8.5 ps (run table,
`pcr_bank_sram_late`); the top was laid out against the 40 ps bank, so the committed flow keeps 40 ps.
The top's setup worsened from -81.0 to -142.9 ps against `mouflon_pcr_route_second`, in the fetch
scheduler's queue logic and in clock-gate enables of the write path. The flat check holds the front-end
and tiler registers at 595 ps, and the port registers are clocked at about 430 ps, so its func figures
at the ports are pessimistic. `make handoff` builds GDS, LEF, Liberty per corner (each in a session of
one corner), netlist, SPEF and SDC of both levels into `build/*/views`, and `make signoff` rebuilds both
levels from a clean checkout, runs the sign-off command at each and then the own checks.
