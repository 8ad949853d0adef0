# ============================================================================
# Makefile : Mouflon-PCR checks, flow and hand-off views
# ============================================================================

SHELL   := /bin/bash
BUILD   ?= build
THREADS ?= 4
PYTHON  ?= python3

export TMPDIR ?= /tmp

.PHONY: ci bench early model model-faults test-model

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

bench:
	signoff run signoff/mouflon_pcr.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/bench

test-model:
	$(PYTHON) -m pytest -q tests

model:
	$(MAKE) -C formal model

model-faults:
	$(MAKE) -C formal model-faults

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

-include flow/Makefile

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: test-model bench
