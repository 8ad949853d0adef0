# ============================================================================
# scan.mk : scan chain trace and shift simulation of both levels
# ============================================================================

BUILD         ?= build
SIGNOFF_OUT   ?= build/signoff
CHECKS_OUT    ?= $(BUILD)/checks
CHECK_THREADS ?= 3
PYTHON        ?= python3
FLOW_HOME     ?= /opt/orfs/flow

SCAN_WORK         ?= $(CHECKS_OUT)/scan
SCAN_BANK_NETLIST ?= $(SIGNOFF_OUT)/pcr_bank/layout/final.v
SCAN_TOP_NETLIST  ?= $(SIGNOFF_OUT)/mouflon_pcr/layout/final.v
SCAN_BANK_RTL     ?= $(wildcard rtl/bank/*.v)
SCAN_TOP_RTL      ?= rtl/mouflon_pcr.v $(wildcard rtl/top/*.v)
SCAN_JOBS         ?= $(CHECK_THREADS)

# The whole top takes about half an hour in Icarus, so the top simulates the
# logic that can reach scan_out in shift mode, split over SCAN_JOBS runs.
SCAN_BANK_SCOPE ?= full
SCAN_TOP_SCOPE  ?= cone

# ----------------------------------------------------------------------------
# Cells and chains
# ----------------------------------------------------------------------------

SCAN_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBS    = $(foreach vt,R L SL,'$(SCAN_LIB_DIR)/asap7sc7p5t_*_$(vt)VT_SS_*.lib*') '$(SCAN_LIB_DIR)/fakeram*.lib'

SCAN_CELLS = $(foreach lib,$(SCAN_LIBS),--liberty $(lib)) --blackbox 'fakeram*'
SCAN_SHIFT = --high rst_n --high scan_en --high test_mode --jobs $(SCAN_JOBS)

SCAN_bank_CHAINS = --top pcr_bank --domain 0-3:clk $(foreach file,$(SCAN_BANK_RTL),--rtl $(file)) \
  $(SCAN_CELLS) $(SCAN_SHIFT) --scope $(SCAN_BANK_SCOPE)
SCAN_bank_PARTS  =
SCAN_bank_SOURCE = --top pcr_bank --netlist $(SCAN_BANK_NETLIST)

# Chains 0 to 15 run through the banks, four in each
SCAN_top_CHAINS = --top mouflon_pcr --domain 0-18:clk --domain 19:hclk \
  --partition u_bank_nw:0-3 --partition u_bank_ne:4-7 --partition u_bank_sw:8-11 --partition u_bank_se:12-15 \
  $(foreach file,$(SCAN_TOP_RTL),--rtl $(file)) $(SCAN_CELLS) $(SCAN_SHIFT) --high hresetn --scope $(SCAN_TOP_SCOPE)
SCAN_top_PARTS  = --netlist $(SCAN_BANK_NETLIST)
SCAN_top_SOURCE = --top mouflon_pcr --netlist $(SCAN_TOP_NETLIST) --partition $(SCAN_BANK_NETLIST)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

.PHONY: check-scan check-scan-bank check-scan-top

check-scan: check-scan-bank check-scan-top

check-scan-bank:
	@mkdir -p $(SCAN_WORK)/pcr_bank
	set -o pipefail ; $(PYTHON) checks/scan/scan_chains.py $(SCAN_bank_CHAINS) --netlist $(SCAN_BANK_NETLIST) \
	  --work $(SCAN_WORK)/pcr_bank \
	  | tee $(SCAN_WORK)/pcr_bank/check.log

check-scan-top:
	@mkdir -p $(SCAN_WORK)/mouflon_pcr
	set -o pipefail ; $(PYTHON) checks/scan/scan_chains.py $(SCAN_top_CHAINS) --netlist $(SCAN_TOP_NETLIST) \
	  $(SCAN_top_PARTS) --work $(SCAN_WORK)/mouflon_pcr \
	  | tee $(SCAN_WORK)/mouflon_pcr/check.log

# ----------------------------------------------------------------------------
# Bad netlists
# ----------------------------------------------------------------------------

# A copy of the real netlist with one fault, which the check must reject
# with its own message: fault, level, chain, message
define scan_bad_case
.PHONY: check-scan-bad-$(1)
check-scan-bad-$(1):
	@mkdir -p $(SCAN_WORK)/bad/$(1)
	$(PYTHON) tests/cases/scan_bad_netlist.py $(1) --chain $(3) --output $(SCAN_WORK)/bad/$(1)/netlist.v \
	  $$(SCAN_$(2)_SOURCE) $$(foreach lib,$(SCAN_LIBS),--liberty $$(lib)) $$(foreach file,$(SCAN_TOP_RTL),--rtl $$(file))
	@if $(PYTHON) checks/scan/scan_chains.py $$(SCAN_$(2)_CHAINS) --netlist $(SCAN_WORK)/bad/$(1)/netlist.v \
	    $$(SCAN_$(2)_PARTS) --work $(SCAN_WORK)/bad/$(1) > $(SCAN_WORK)/bad/$(1)/check.log 2>&1 ; then \
	  echo "check-scan-bad-$(1): the check passed a bad netlist" ; exit 1 ; \
	fi
	@grep -q '^SCAN FAIL' $(SCAN_WORK)/bad/$(1)/check.log || \
	  { echo "check-scan-bad-$(1): the check stopped without a verdict" ; \
	    tail -5 $(SCAN_WORK)/bad/$(1)/check.log ; exit 1 ; }
	@grep -qE '$(4)' $(SCAN_WORK)/bad/$(1)/check.log || \
	  { echo "check-scan-bad-$(1): rejected for another cause" ; grep '^FAIL' $(SCAN_WORK)/bad/$(1)/check.log ; exit 1 ; }
	@echo "check-scan-bad-$(1): rejected as expected ($$$$(grep -m1 -oE '$(4)' $(SCAN_WORK)/bad/$(1)/check.log))"
endef

$(eval $(call scan_bad_case,broken-si,bank,0,chain 0: the chain loops back on net))
$(eval $(call scan_bad_case,swapped-si,bank,1,[0-9]+ scan registers are on no chain))
$(eval $(call scan_bad_case,scan-enable,bank,2,chain 2: [0-9]+ mismatches and [0-9]+ unknown bits))
$(eval $(call scan_bad_case,clock-mix,top,19,chain 19: mixes clock domains clk and hclk))
$(eval $(call scan_bad_case,synchronizer-end,top,19,chain 19: ends on synchronizer first stage [^ ]+))

.PHONY: check-scan-bad
check-scan-bad: check-scan-bad-broken-si check-scan-bad-swapped-si check-scan-bad-scan-enable \
  check-scan-bad-clock-mix check-scan-bad-synchronizer-end
