# ============================================================================
# Makefile : Mouflon-PCR checks, flow and hand-off views
# ============================================================================

SHELL   := /bin/bash
BUILD   ?= build
THREADS ?= 4
PYTHON  ?= python3

export TMPDIR ?= /tmp

.PHONY: ci bench early early-bank early-top model model-faults test-model formal-proofs

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

bench:
	signoff run signoff/mouflon_pcr.toml -j $(THREADS) --only lock,design,bench,mutants,coverage,faults --out $(BUILD)/signoff/bench

test-model:
	$(PYTHON) -m pytest -q tests

model:
	$(MAKE) -C formal model

model-faults:
	$(MAKE) -C formal model-faults

# Proofs of RTL properties by induction, each also failing on a bad copy of
# its RTL: the bank's registered buffer hits (hit), the newest write of a
# ring row returned by every read of it (newest), a reader queue's ask (ask),
# a hull port's input skid (skid), the bank ring against a copy with a wider
# slot take (slot-take) and the bank table against copies whose SRAMs read in
# idle cycles (table-ce, table-select)
formal-proofs:
	$(MAKE) -C formal hit hit-bad newest newest-bad ask ask-bad skid skid-bad slot-take slot-take-bad \
	  table-ce table-ce-bad table-select table-select-bad MODEL_BUILD=$(abspath $(BUILD))/model

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

-include flow/Makefile

# ----------------------------------------------------------------------------
# Own checks of targets that sign-off does not measure
# ----------------------------------------------------------------------------

include $(wildcard checks/*.mk)

# ----------------------------------------------------------------------------
# Early sign-off of constraints and taps
# ----------------------------------------------------------------------------

early-bank: $(BUILD)/pcr_bank/6_dpl.odb
	signoff run signoff/pcr_bank.toml -j $(THREADS) --early $< --out $(BUILD)/signoff/pcr_bank.early

early-top: $(BUILD)/mouflon_pcr/1_synth.v
	signoff run signoff/mouflon_pcr.toml -j $(THREADS) --early $< --out $(BUILD)/signoff/mouflon_pcr.early

early: early-bank early-top

# ----------------------------------------------------------------------------
# Full sign-off from a clean checkout: both levels to GDS, the command at each
# level, then the own checks (make -k signoff runs every part)
# ----------------------------------------------------------------------------

.PHONY: signoff signoff-bank signoff-top handoff own-checks

handoff: pcr_bank-handoff mouflon_pcr-handoff

signoff-bank: pcr_bank-handoff
	signoff run signoff/pcr_bank.toml -j $(THREADS) --out $(BUILD)/signoff/pcr_bank

signoff-top: mouflon_pcr-handoff
	signoff run signoff/mouflon_pcr.toml -j $(THREADS) --out $(BUILD)/signoff/mouflon_pcr

own-checks: check-scan check-reset-x check-latency check-flat check-clock check-cells check-ir

# A full sign-off run keeps no netlist, database or parasitics once it ends,
# so the own checks read those of a parasitics run of each level, and the
# IR figures from the full runs' reports.
CHECK_VIEWS ?= $(BUILD)/signoff_views

.PHONY: check-views
check-views:
	signoff run signoff/pcr_bank.toml -j $(THREADS) --only parasitics --out $(CHECK_VIEWS)/pcr_bank
	signoff run signoff/mouflon_pcr.toml -j $(THREADS) --only parasitics --out $(CHECK_VIEWS)/mouflon_pcr

# The own checks follow the sign-off runs even under make -j, and run
# whatever the sign-off verdicts are.
signoff:
	@status=0 ; \
	$(MAKE) -k signoff-bank signoff-top || status=1 ; \
	$(MAKE) check-views || status=1 ; \
	$(MAKE) -k own-checks SIGNOFF_OUT=$(CHECK_VIEWS) IR_BANK_REPORT=$(BUILD)/signoff/pcr_bank/report.json \
	  IR_TOP_REPORT=$(BUILD)/signoff/mouflon_pcr/report.json || status=1 ; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Own checks that need no layout, each with its bad input, and the proof
.PHONY: ci-checks
ci-checks: formal-proofs check-reset-x check-reset-x-bad check-latency check-latency-bad \
           check-rewrite check-rewrite-bad

ci: test-model bench ci-flow early-bank early-top ci-checks
