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

It runs `make ci`: the reference-model tests, `signoff run --only lock,design,bench,mutants` on the top,
the bank partition through detailed placement with its floorplan and scan check (seen failing on a bad
settings file), and `signoff run --early` on both levels (the bank's placed database, the top's synthesized
netlist). Outside CI, `make model` runs the Murphi models and `make -f flow/Makefile mouflon_pcr-place`
places the top.
