# ============================================================================
# flat.mk : flat timing of the top with its four banks
# ============================================================================

BUILD         ?= build
SIGNOFF_OUT   ?= build/signoff
CHECKS_OUT    ?= $(BUILD)/checks
FLOW_HOME     ?= /opt/orfs/flow
CHECK_THREADS ?= 3

FLAT_OUT      ?= $(CHECKS_OUT)/flat
FLAT_SESSIONS ?= func:SS func:FF shift:SS shift:FF

# 1 reports slack violations without failing the target
FLAT_ALLOW_VIOLATIONS ?= 0

# Final netlists and parasitics of both levels' sign-off runs, at a corner
flat_views = FLOW_HOME=$(FLOW_HOME) \
  TOP_NETLIST=$(SIGNOFF_OUT)/mouflon_pcr/layout/final.v \
  BANK_NETLIST=$(SIGNOFF_OUT)/pcr_bank/layout/final.v \
  TOP_SPEF=$(SIGNOFF_OUT)/mouflon_pcr/parasitics/$(1).spef \
  BANK_SPEF=$(SIGNOFF_OUT)/pcr_bank/parasitics/$(1).spef \
  TOP_SDC=flow/sdc/mouflon_pcr.sdc \
  BANK_SDC=flow/sdc/pcr_bank.sdc

# The bank's port budgets in one mode, from its constraints
define flat_budgets
env $(call flat_views,SS) FLAT_MODE=$(1) FLAT_CORNER=SS FLAT_BUDGETS=$(FLAT_OUT)/budgets.$(1) \
  sta -no_init -exit -threads 1 checks/flat/flat_budgets.tcl > $(FLAT_OUT)/budgets.$(1).log 2>&1
endef

# One session: mode, corner, report name, extra constraints, violations
# allowed, optionally the slow session to scale from, and optionally the
# budgets file (default: the mode's). A slow session
# writes the mean register clock arrival, which the fast session of its
# mode reads to scale the external registers' insertion.
define flat_session
env $(call flat_views,$(2)) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORT=$(FLAT_OUT)/$(3).rpt FLAT_EXTRA=$(4) \
  FLAT_ALLOW_VIOLATIONS=$(5) FLAT_SCALE_OUT=$(FLAT_OUT)/$(3).arrival FLAT_SCALE_IN=$(FLAT_OUT)/$(if $(6),$(6),$(1).SS).arrival \
  FLAT_BUDGETS=$(if $(7),$(7),$(FLAT_OUT)/budgets.$(1)) \
  sta -no_init -exit -threads $(CHECK_THREADS) checks/flat/flat_timing.tcl > $(FLAT_OUT)/$(3).log 2>&1
endef

.PHONY: check-flat check-flat-bad

# Every session runs, and a session without its summary line has failed.
check-flat:
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_OUT)/*.arrival $(FLAT_OUT)/budgets.*
	@for mode in func shift ; do \
	  $(call flat_budgets,$$mode) || { tail -3 $(FLAT_OUT)/budgets.$$mode.log ; exit 1 ; } ; \
	  grep '^budgets ' $(FLAT_OUT)/budgets.$$mode.log ; \
	done
	@status=0 ; \
	for session in $(FLAT_SESSIONS) ; do \
	  mode=$${session%:*} ; corner=$${session#*:} ; \
	  $(call flat_session,$$mode,$$corner,$$mode.$$corner,,$(FLAT_ALLOW_VIOLATIONS)) ; result=$$? ; \
	  grep -E '^(flat|ERROR) ' $(FLAT_OUT)/$$mode.$$corner.log ; \
	  if ! grep -q '^flat ' $(FLAT_OUT)/$$mode.$$corner.log ; then \
	    echo "flat $$mode $$corner: no result, see $(FLAT_OUT)/$$mode.$$corner.log" ; result=2 ; \
	  fi ; \
	  test $$result -eq 0 || status=1 ; \
	done ; \
	exit $$status

# A path through one bank pin held to 50 ps must fail setup and lead its
# group, pins held to 60 ps of slew must fail the slew count, a fast
# session without the slow corner's arrival must stop, a bank budget of
# 100 ps on req_tab_valid must fail the budget count, and a budgets file
# with a line it cannot read must stop.
check-flat-bad:
	@mkdir -p $(FLAT_OUT)
	@$(call flat_budgets,func) || { tail -3 $(FLAT_OUT)/budgets.func.log ; exit 1 ; }
	@if $(call flat_session,func,SS,bad,tests/cases/flat_bad_boundary.sdc,0) ; then \
	  echo "check-flat-bad: the check passed a bad input" ; exit 1 ; \
	fi
	@grep -q '^flat func SS: .*FAIL (setup' $(FLAT_OUT)/bad.log || \
	  { echo "check-flat-bad: stopped without a setup failure" ; tail -3 $(FLAT_OUT)/bad.log ; exit 1 ; }
	@grep -qE '^req_tab_\* .* u_bank_nw/req_tab_valid$$' $(FLAT_OUT)/bad.rpt || \
	  { echo "check-flat-bad: the failing path is not the one through u_bank_nw/req_tab_valid" ; exit 1 ; }
	@grep '^flat ' $(FLAT_OUT)/bad.log
	@grep -E '^req_tab_\* ' $(FLAT_OUT)/bad.rpt
	@if $(call flat_session,func,SS,bad_slew,tests/cases/flat_bad_slew.sdc,0) ; then \
	  echo "check-flat-bad: the check passed pins over a 60 ps slew limit" ; exit 1 ; \
	fi
	@grep -qE '^flat func SS: .* [1-9][0-9]* pins over their slew limit.*FAIL \(.*slew' $(FLAT_OUT)/bad_slew.log || \
	  { echo "check-flat-bad: stopped without a slew failure" ; tail -3 $(FLAT_OUT)/bad_slew.log ; exit 1 ; }
	@grep '^flat ' $(FLAT_OUT)/bad_slew.log
	@rm -f $(FLAT_OUT)/missing.arrival
	@if $(call flat_session,func,FF,bad_scale,,0,missing) ; then \
	  echo "check-flat-bad: the fast session ran without the slow corner's register arrival" ; exit 1 ; \
	fi
	@grep -q '^ERROR missing input: .*missing.arrival' $(FLAT_OUT)/bad_scale.log || \
	  { echo "check-flat-bad: the fast session stopped for another reason" ; tail -3 $(FLAT_OUT)/bad_scale.log ; exit 1 ; }
	@sed -E 's/^(req_tab_valid input) [0-9.]+ /\1 100 /' $(FLAT_OUT)/budgets.func > $(FLAT_OUT)/bad_budget.budgets
	@grep -q '^req_tab_valid input 100 ' $(FLAT_OUT)/bad_budget.budgets || \
	  { echo "check-flat-bad: no req_tab_valid budget to tighten" ; exit 1 ; }
	@if $(call flat_session,func,SS,bad_budget,,0,,$(FLAT_OUT)/bad_budget.budgets) ; then \
	  echo "check-flat-bad: the check passed a top that overruns a bank budget" ; exit 1 ; \
	fi
	@grep -qE '^flat func SS: .*bank budgets: [1-9][0-9]* pin edges overrun, late margin -[0-9.]+ ps \(u_bank_..\/req_tab_valid\).*FAIL \(budget\)' \
	  $(FLAT_OUT)/bad_budget.log || \
	  { echo "check-flat-bad: stopped without a budget failure at req_tab_valid" ; tail -3 $(FLAT_OUT)/bad_budget.log ; exit 1 ; }
	@grep '^flat ' $(FLAT_OUT)/bad_budget.log
	@{ head -3 $(FLAT_OUT)/budgets.func ; echo "req_tab_valid input late 100" ; } > $(FLAT_OUT)/bad_parse.budgets
	@if $(call flat_session,func,SS,bad_parse,,0,,$(FLAT_OUT)/bad_parse.budgets) ; then \
	  echo "check-flat-bad: the check read a budgets file with an unparsed line" ; exit 1 ; \
	fi
	@grep -q '^ERROR unparsed line in .*bad_parse.budgets' $(FLAT_OUT)/bad_parse.log || \
	  { echo "check-flat-bad: the session with an unparsed budget stopped for another reason" ; tail -3 $(FLAT_OUT)/bad_parse.log ; exit 1 ; }
	@echo "check-flat-bad: rejected as expected"
