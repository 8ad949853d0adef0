# ============================================================================
# ir.mk : static IR drop of both levels against the shared limit
# ============================================================================

BUILD       ?= build
SIGNOFF_OUT ?= build/signoff
CHECKS_OUT  ?= $(BUILD)/checks
PYTHON      ?= python3

IR_OUT         ?= $(CHECKS_OUT)/ir
IR_BANK_REPORT ?= $(SIGNOFF_OUT)/pcr_bank/report.json
IR_TOP_REPORT  ?= $(SIGNOFF_OUT)/mouflon_pcr/report.json

.PHONY: check-ir check-ir-bad

check-ir:
	@$(PYTHON) checks/ir/ir_budget.py --bank $(IR_BANK_REPORT) --top $(IR_TOP_REPORT)

# A top drop of 2.4% on VDD breaks its share and the sum of both levels.
check-ir-bad:
	@mkdir -p $(IR_OUT)
	@if $(PYTHON) checks/ir/ir_budget.py --bank tests/cases/ir_bad_bank.json --top tests/cases/ir_bad_top.json \
	    > $(IR_OUT)/bad.log 2>&1 ; then \
	  echo "check-ir-bad: the check passed a bad input" ; exit 1 ; \
	fi
	@grep -q '^ir mouflon_pcr VDD: .*: FAIL' $(IR_OUT)/bad.log && grep -q '^ir VDD both levels: .*: FAIL' $(IR_OUT)/bad.log || \
	  { echo "check-ir-bad: rejected for another cause" ; cat $(IR_OUT)/bad.log ; exit 1 ; }
	@grep FAIL $(IR_OUT)/bad.log
	@echo "check-ir-bad: rejected as expected"
