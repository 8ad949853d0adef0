# ============================================================================
# latency.mk : fixed ring read latency of every bank
# ============================================================================

BUILD       ?= build
SIGNOFF_OUT ?= build/signoff
CHECKS_OUT  ?= $(BUILD)/checks
PYTHON      ?= python3
THREADS     ?= 4

LATENCY_OUT  ?= $(CHECKS_OUT)/latency
LATENCY_DIR   = $(abspath $(LATENCY_OUT))
LATENCY_LIMIT = 8
LATENCY_BAD   = tests/cases/latency_bank_differs.log:banks_differ \
                tests/cases/latency_over_limit.log:over_the_limit

# The run, the first clock's period and the files come from design.json, as
# the sign-off bench takes them.
LATENCY_QUERY = $(shell $(PYTHON) -c "import json; d = json.load(open('design.json')); $(1)")
LATENCY_RUN   = $(call LATENCY_QUERY,print(' '.join(p for p in d['bench']['plusargs'] if p.split()[0] == '+test=latency')))
LATENCY_CLOCK = $(call LATENCY_QUERY,print(d['clocks'][0]['period_ns']))
LATENCY_FILES = $(call LATENCY_QUERY,print(' '.join(d['files'] + d['bench']['files'])))
LATENCY_MODELS = sim/fakeram_256x128.v sim/fakeram7_256x34.v sim/fakeram7_64x256.v

.PHONY: check-latency check-latency-bad

check-latency:
	@test -n "$(LATENCY_RUN)" || { echo "LATENCY-CHECK FAIL: design.json has no +test=latency run" ; exit 1 ; }
	@mkdir -p $(LATENCY_DIR)
	@echo "latency: building the testbench with Verilator"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -Irtl --top-module mouflon_pcr_tb \
	  -j $(THREADS) --Mdir $(LATENCY_DIR)/obj -o bench $(LATENCY_MODELS) $(LATENCY_FILES) \
	  > $(LATENCY_DIR)/build.log 2>&1 || { tail -20 $(LATENCY_DIR)/build.log ; echo "LATENCY-CHECK FAIL: build" ; exit 1 ; }
	@echo "latency: $(LATENCY_RUN) +period_ns=$(LATENCY_CLOCK)"
	@$(LATENCY_DIR)/obj/bench $(LATENCY_RUN) +period_ns=$(LATENCY_CLOCK) > $(LATENCY_DIR)/latency.log 2>&1 ; \
	  echo "latency: run exit status $$?"
	@$(PYTHON) checks/latency/latency_check.py $(LATENCY_DIR)/latency.log $(LATENCY_LIMIT)

# Each bad log must fail, and for its own reason
check-latency-bad:
	@mkdir -p $(LATENCY_DIR)
	@for case in $(LATENCY_BAD) ; do \
	  log=$${case%%:*} ; reason=$$(echo $${case#*:} | tr _ ' ') ; \
	  if $(PYTHON) checks/latency/latency_check.py $$log $(LATENCY_LIMIT) > $(LATENCY_DIR)/bad.out ; then \
	    cat $(LATENCY_DIR)/bad.out ; echo "check-latency-bad: $$log passed" ; exit 1 ; fi ; \
	  tail -1 $(LATENCY_DIR)/bad.out ; \
	  grep -q "^LATENCY-CHECK FAIL: .*$$reason" $(LATENCY_DIR)/bad.out \
	    || { echo "check-latency-bad: $$log failed for another reason than $$reason" ; exit 1 ; } ; \
	done
	@echo "check-latency-bad: PASS, both bad logs are rejected for their own reasons"
