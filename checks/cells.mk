# ============================================================================
# cells.mk : SLVT share and utilization of both levels
# ============================================================================

BUILD         ?= build
SIGNOFF_OUT   ?= build/signoff
CHECKS_OUT    ?= $(BUILD)/checks
FLOW_HOME     ?= /opt/orfs/flow

CELLS_OUT     ?= $(CHECKS_OUT)/cells
CELLS_BANK_DB ?= $(SIGNOFF_OUT)/pcr_bank/layout/final.odb
CELLS_TOP_DB  ?= $(SIGNOFF_OUT)/mouflon_pcr/layout/final.odb

define cells_session
env FLOW_HOME=$(FLOW_HOME) BANK_DB=$(CELLS_BANK_DB) TOP_DB=$(CELLS_TOP_DB) CELLS_EXTRA=$(1) \
  openroad -no_init -no_splash -threads 1 -exit checks/cells/cells_count.tcl > $(CELLS_OUT)/$(2).log 2>&1
endef

.PHONY: check-cells check-cells-bad

check-cells:
	@mkdir -p $(CELLS_OUT)
	@$(call cells_session,,cells) ; result=$$? ; \
	grep -E '^(cells|ERROR) ' $(CELLS_OUT)/cells.log ; \
	if ! grep -q '^cells whole: ' $(CELLS_OUT)/cells.log ; then \
	  echo "cells: no result, see $(CELLS_OUT)/cells.log" ; exit 1 ; \
	fi ; \
	exit $$result

# A third of the bank's cells swapped to SLVT in memory must fail the bank.
check-cells-bad:
	@mkdir -p $(CELLS_OUT)
	@if $(call cells_session,tests/cases/cells_bad_slvt.tcl,bad) ; then \
	  echo "check-cells-bad: the check passed a bad input" ; exit 1 ; \
	fi
	@grep -qE '^cells pcr_bank: .* SLVT [0-9.]+% \(limit 25%\): FAIL' $(CELLS_OUT)/bad.log || \
	  { echo "check-cells-bad: rejected for another cause" ; tail -5 $(CELLS_OUT)/bad.log ; exit 1 ; }
	@grep -E '^cells pcr_bank: .*SLVT' $(CELLS_OUT)/bad.log
	@echo "check-cells-bad: rejected as expected"
