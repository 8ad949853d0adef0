================
Mouflon-PCR runs
================

Every run that decided something is listed below, latest last. Slack is at the
slow corner (SS, 0.63 V, 100 C) with ideal clocks, 5% OCV, 10% on the SRAM
views and 27 ps of setup uncertainty. Figures through an SRAM are estimates,
because its view is typical-only. Area is standard-cell area without taps and
SRAMs.

===================================  ==================  ========  ===========  =========  ========  =====  ==========
Run                                  Stage               WNS (ps)  TNS (ps)     Hold (ps)  Overflow  DRC    Area (um2)
===================================  ==================  ========  ===========  =========  ========  =====  ==========
``pcr_bank_synth_first``             synthesis           n/a       n/a          n/a        n/a       n/a    1,807
``mouflon_pcr_synth_first``          synthesis           n/a       n/a          n/a        n/a       n/a    5,989
``pcr_bank_place_first``             global placement    -69.4     -16,329.2    20.9       n/a       n/a    2,211
``pcr_bank_place_first``             detailed placement  -0.5      -0.5         20.5       n/a       n/a    2,212
``mouflon_pcr_place_first``          global placement    -479.9    -503,624.1   21.9       n/a       n/a    7,639
``mouflon_pcr_place_first``          detailed placement  -436.4    -493,766.2   21.8       n/a       n/a    7,645
===================================  ==================  ========  ===========  =========  ========  =====  ==========
