# Mouflon-PCR

Mouflon-PCR is the tessellation patch-constant ring of a tile-based GPU, in ASAP7 at 1.125 GHz (888.8 ps).
Two hull writers store patch records of one to four 256-bit beats in a 2,048-line on-chip ring, two tile
readers fetch them by patch ID in tile-list order, and a fetch that takes a patch's reference count to zero
frees it and reports the ID back to the front end. Records that find the ring full spill over AXI4 and are
refilled through a reorder buffer. The top level `mouflon_pcr` holds the spine logic and one SRAM; the bank
partition `pcr_bank` is hardened once and placed four times.

![Placed top level](runs/mouflon_pcr_placed.png)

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

The trial netlist is complete: specification, model checks, reference model, the whole RTL at full size,
the testbench, constraints by level and mode, sign-off configuration, and the flow through detailed
placement at both levels. Nothing is signed off: clock trees, routing, GDS and the full sign-off runs
come next. The placed figures come from run `mouflon_pcr_place_seventh` at commit 725d16e, the RTL of this
landing, and the bench figures from the clean-clone CI run of commit f4c0036.

The targets are listed against the measured figures below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput, four ports | at least 3.0 beats per cycle | 3.709 | bench `test=sustained` |
| Ring read latency, tile port to tile port | at most 8 cycles, same for every bank | 7, spread 0 | bench `test=latency` |
| Refill, one reader of spilled records | 1 beat per cycle | 0.998 | bench `test=refill` |
| Spill, one writer, zero-wait memory | 1 beat per cycle | 0.388 (open) | bench `test=refill` |
| Mutants caught, all and control | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | `make bench` |
| Bank cells at first synthesis | about 20,000 | 10,874 (RRQ_DEPTH 6) | `pcr_bank_synth_first` |
| Top cells of its own at synthesis | about 17,000 | 44,284 | `mouflon_pcr_place_seventh` |
| Bank setup slack, placed, slow corner | at least -44 ps | -7.8 ps | `pcr_bank_place_second` (bank RTL unchanged since) |
| Top setup slack, placed, slow corner | at least -44 ps | -22.8 ps (TNS -1,206 ps) | `mouflon_pcr_place_seventh` |
| SLVT share | at most 25% | 0% (RVT only so far) | flow setting `VT_TAGS` |
| Clock insertion, skew, IR drop | 595 / 350 ps, 100 ps, 3% | not measured yet | needs the clock tree and routing |

Open items:

- The top level holds about 2.6 times the estimated 17,000 cells, mostly the tile response queues, the
  crossbar's write registers, the fetch queues and the allocator's counters. The bank holds about half of
  its 20,000. The locked size figures are twice the requirements' estimates; `signoff/pending` says so.
- A lone writer that spills moves 0.388 beats per cycle, because every record waits for its create to
  return before its burst. Closing it needs about four more 256-bit skid entries in each hull port.
- The hull and tile ports are not yet checked against external registers clocked at 595 ps, which needs
  the clock tree and flat timing.
- Scan chains are not stitched yet; scan flops and clock-gate test enables are in.
