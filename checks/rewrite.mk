# ============================================================================
# rewrite.mk : rewrite streams reach the write-buffer hazard
# ============================================================================

BUILD       ?= build
CHECKS_OUT  ?= $(BUILD)/checks
PYTHON      ?= python3
THREADS     ?= 4

REWRITE_OUT ?= $(CHECKS_OUT)/rewrite
REWRITE_DIR  = $(abspath $(REWRITE_OUT))
REWRITE_RUN  = +test=rewrite +seed=1
REWRITE_BAD  = tests/cases/rewrite_none.log:no_ring_row_was_written_again \
               tests/cases/rewrite_data_error.log:error

# The first clock's period and the files come from design.json, as the
# sign-off bench takes them.
REWRITE_QUERY  = $(shell $(PYTHON) -c "import json; d = json.load(open('design.json')); $(1)")
REWRITE_CLOCK  = $(call REWRITE_QUERY,print(d['clocks'][0]['period_ns']))
REWRITE_FILES  = $(call REWRITE_QUERY,print(' '.join(d['files'] + d['bench']['files'])))
REWRITE_MODELS = sim/fakeram_256x128.v sim/fakeram7_256x34.v sim/fakeram7_64x256.v

.PHONY: check-rewrite check-rewrite-bad

check-rewrite:
	@mkdir -p $(REWRITE_DIR)
	@echo "rewrite: building the testbench and buffer monitors with Verilator"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -Irtl --top-module pcr_rewrite_tb \
	  -j $(THREADS) --Mdir $(REWRITE_DIR)/obj -o bench $(REWRITE_MODELS) $(REWRITE_FILES) \
	  checks/rewrite/rewrite_monitor.sv \
	  > $(REWRITE_DIR)/build.log 2>&1 || { tail -20 $(REWRITE_DIR)/build.log ; echo "REWRITE-CHECK FAIL: build" ; exit 1 ; }
	@echo "rewrite: $(REWRITE_RUN) +period_ns=$(REWRITE_CLOCK)"
	@$(REWRITE_DIR)/obj/bench $(REWRITE_RUN) +period_ns=$(REWRITE_CLOCK) > $(REWRITE_DIR)/rewrite.log 2>&1 ; \
	  echo "rewrite: run exit status $$?"
	@$(PYTHON) checks/rewrite/rewrite_check.py $(REWRITE_DIR)/rewrite.log

# Each bad log must fail, and for its own reason
check-rewrite-bad:
	@mkdir -p $(REWRITE_DIR)
	@for case in $(REWRITE_BAD) ; do \
	  log=$${case%%:*} ; reason=$$(echo $${case#*:} | tr _ ' ') ; \
	  if $(PYTHON) checks/rewrite/rewrite_check.py $$log > $(REWRITE_DIR)/bad.out ; then \
	    cat $(REWRITE_DIR)/bad.out ; echo "check-rewrite-bad: $$log passed" ; exit 1 ; fi ; \
	  tail -1 $(REWRITE_DIR)/bad.out ; \
	  grep -q "^REWRITE-CHECK FAIL: .*$$reason" $(REWRITE_DIR)/bad.out \
	    || { echo "check-rewrite-bad: $$log failed for another reason than $$reason" ; exit 1 ; } ; \
	done
	@echo "check-rewrite-bad: PASS, both bad logs are rejected for their own reasons"
