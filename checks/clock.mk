# ============================================================================
# clock.mk : clk insertion and skew across both levels
# ============================================================================

BUILD         ?= build
SIGNOFF_OUT   ?= build/signoff
CHECKS_OUT    ?= $(BUILD)/checks
FLOW_HOME     ?= /opt/orfs/flow
CHECK_THREADS ?= 3

CLOCK_OUT      ?= $(CHECKS_OUT)/clock
CLOCK_SESSIONS ?= flat:SS bank:SS flat:FF bank:FF

# Same views as flat timing: level, corner, report name, extra constraints
define clock_session
env FLOW_HOME=$(FLOW_HOME) \
  TOP_NETLIST=$(SIGNOFF_OUT)/mouflon_pcr/layout/final.v \
  BANK_NETLIST=$(SIGNOFF_OUT)/pcr_bank/layout/final.v \
  TOP_SPEF=$(SIGNOFF_OUT)/mouflon_pcr/parasitics/$(2).spef \
  BANK_SPEF=$(SIGNOFF_OUT)/pcr_bank/parasitics/$(2).spef \
  TOP_SDC=flow/sdc/mouflon_pcr.sdc BANK_SDC=flow/sdc/pcr_bank.sdc \
  CLOCK_LEVEL=$(1) FLAT_CORNER=$(2) CLOCK_REPORT=$(CLOCK_OUT)/$(3).rpt CLOCK_EXTRA=$(4) \
  sta -no_init -exit -threads $(CHECK_THREADS) checks/clock/clock_insertion.tcl > $(CLOCK_OUT)/$(3).log 2>&1
endef

.PHONY: check-clock check-clock-bad

check-clock:
	@mkdir -p $(CLOCK_OUT)
	@status=0 ; \
	for session in $(CLOCK_SESSIONS) ; do \
	  level=$${session%:*} ; corner=$${session#*:} ; \
	  $(call clock_session,$$level,$$corner,$$level.$$corner,) ; result=$$? ; \
	  grep -E '^(clock|ERROR) ' $(CLOCK_OUT)/$$level.$$corner.log ; \
	  if ! grep -q '^clock .* skew ' $(CLOCK_OUT)/$$level.$$corner.log ; then \
	    echo "clock $$level $$corner: no result, see $(CLOCK_OUT)/$$level.$$corner.log" ; result=2 ; \
	  fi ; \
	  test $$result -eq 0 || status=1 ; \
	done ; \
	exit $$status

# One clock gate in u_bank_se slowed to 1 ns must give the latest register
# and break the insertion and skew limits, and the reorder-buffer SRAM's
# clock pin made 150 ps late must end the skew and break it.
check-clock-bad:
	@mkdir -p $(CLOCK_OUT)
	@if $(call clock_session,flat,SS,bad,tests/cases/clock_bad_late_gate.tcl) ; then \
	  echo "check-clock-bad: the check passed a bad input" ; exit 1 ; \
	fi
	@grep -qE '^clock flat SS: insertion [0-9.]+ ps \(limit 595\) at u_bank_se/.*: FAIL' $(CLOCK_OUT)/bad.log || \
	  { echo "check-clock-bad: the latest register is not behind the slowed gate" ; tail -5 $(CLOCK_OUT)/bad.log ; exit 1 ; }
	@grep -qE '^clock flat SS: skew .*: FAIL' $(CLOCK_OUT)/bad.log || \
	  { echo "check-clock-bad: skew passed" ; exit 1 ; }
	@grep -E '^clock flat SS: (insertion|skew)' $(CLOCK_OUT)/bad.log
	@if $(call clock_session,flat,SS,bad_sram,tests/cases/clock_bad_late_sram.tcl) ; then \
	  echo "check-clock-bad: the check passed a late SRAM clock pin" ; exit 1 ; \
	fi
	@grep -qE '^clock flat SS: skew .* to [0-9.]+ ps at [^ ]*u_rob[^ ]*/clk: FAIL' $(CLOCK_OUT)/bad_sram.log || \
	  { echo "check-clock-bad: skew did not end at the late SRAM clock pin" ; grep '^clock ' $(CLOCK_OUT)/bad_sram.log ; exit 1 ; }
	@grep -E '^clock flat SS: (skew|registers)' $(CLOCK_OUT)/bad_sram.log
	@echo "check-clock-bad: rejected as expected"
