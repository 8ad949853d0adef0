# Mouflon-PCR

Mouflon-PCR is the tessellation patch-constant ring of a tile-based GPU, in ASAP7 at 1.125 GHz. Two hull
writers store patch records in a 2,048-line on-chip ring, two tile readers fetch them by patch ID, and records
that find the ring full spill over AXI4 and are refilled from memory. The top level `mouflon_pcr` holds the
spine logic and one SRAM; the bank partition `pcr_bank` is hardened once and placed four times.

The specification is in `doc/specification.rst`, the ports and registers in `doc/interface.rst`, and the
review table in `doc/design_review.rst`.

## Status

Work in progress: specification and interface description written; RTL, testbench and flow are being built.
Nothing is signed off.
