==========================================================================
Run mouflon_pcr_route_fourteenth: top against the dropping-buffer bank
==========================================================================

1 Run
=====

The top was built by the ``make -j2 signoff THREADS=8 CHECK_THREADS=4`` build
of run ``pcr_bank_route_fourteenth`` (commit 5f5aad4), after that bank's views,
from 17:41. Its flow inputs are those of commit 8915597 apart from the bank
views. Synthesis gave the netlist of run ``mouflon_pcr_route_eleventh`` byte
for byte, since the top's RTL did not change. The build was stopped at about
18:55, during the ECO stage, so that the repository could be committed.
``mouflon_pcr_route_fourteenth.png`` beside this record is the top after
detailed routing.

2 Result
========

=============================  ==================  ================================  ==================================
Stage                          Figure              ``mouflon_pcr_route_eleventh``    ``mouflon_pcr_route_fourteenth``
=============================  ==================  ================================  ==================================
Clock tree                     setup, hold (ps)    +5.7, +4.5                        +9.6, +9.1
Global route                   setup, hold (ps)    +6.7, +5.0                        +0.3, +2.4
Global route                   overflow            0                                 0
Detailed route                 violations          0                                 0
ECO, before repair             setup, hold (ps)    not recorded                      -33.6, +5.2
=============================  ==================  ================================  ==================================

The ECO stage's worst path before repair runs from the refill stream's
``beat_valid`` register to tile port 1's ``head_data[71]`` register
(-33.6 ps, TNS -225.9 ps), inside the top's own logic. The stage then repairs
setup and hold on the extracted wires, as in the earlier builds.

3 Not checked
=============

The ECO, fix and final stages, the views, the sign-off run, flat timing and
the own checks were not reached. No figure of this run replaces one of run
``mouflon_pcr_route_eleventh``.
