# ============================================================================
# reset_x.mk : four-state check of control outputs after reset
# ============================================================================

BUILD       ?= build
SIGNOFF_OUT ?= build/signoff
CHECKS_OUT  ?= $(BUILD)/checks
PYTHON      ?= python3
FLOW_HOME   ?= /opt/orfs/flow

RESET_X_OUT      ?= $(CHECKS_OUT)/reset_x
RESET_X_DIR       = $(abspath $(RESET_X_OUT))
RESET_X_TB        = checks/reset_x/reset_x_tb.sv
RESET_X_RTL       = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
RESET_X_SRAMS     = fakeram_256x128 fakeram7_256x34 fakeram7_64x256
RESET_X_MODELS    = $(foreach m,$(RESET_X_SRAMS),sim/$(m).v)
RESET_X_NETLISTS ?= $(BUILD)/mouflon_pcr/1_synth.v $(BUILD)/pcr_bank/1_synth.v
RESET_X_BAD       = tests/cases/reset_x_free_valid.patch
RESET_X_BAD_CAUSE = hull_free_valid

# Any VT is functionally the same, so the typical RVT views give the models
RESET_X_LIB_DIR   = $(FLOW_HOME)/platforms/asap7/lib/NLDM
RESET_X_LIBS      = $(RESET_X_LIB_DIR)/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz \
                    $(RESET_X_LIB_DIR)/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz \
                    $(RESET_X_LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz \
                    $(RESET_X_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz \
                    $(RESET_X_LIB_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib

.PHONY: check-reset-x check-reset-x-rtl check-reset-x-netlist check-reset-x-bad

# ----------------------------------------------------------------------------
# Simulation of one view
# ----------------------------------------------------------------------------

# $(1) view, $(2) folder of the RTL copy or empty, $(3) source files
define reset_x_run
	@mkdir -p $(RESET_X_DIR)
	@cd $(or $(2),.) && iverilog -g2012 -I $(CURDIR)/rtl -s reset_x_tb -o $(RESET_X_DIR)/$(1).vvp \
	  $(CURDIR)/$(RESET_X_TB) $(addprefix $(CURDIR)/,$(RESET_X_MODELS)) $(3)
	@vvp -n $(RESET_X_DIR)/$(1).vvp +view=$(1) > $(RESET_X_DIR)/$(1).log 2>&1 ; echo $$? > $(RESET_X_DIR)/$(1).status
	@grep -E '^(reset_x|RESET-X)' $(RESET_X_DIR)/$(1).log || true
endef

# A run passes only with exit status 0 and its PASS line
reset_x_passed = test "$$(cat $(RESET_X_DIR)/$(1).status)" = 0 && grep -q '^RESET-X PASS $(1):' $(RESET_X_DIR)/$(1).log

# ----------------------------------------------------------------------------
# RTL and netlists
# ----------------------------------------------------------------------------

check-reset-x: check-reset-x-rtl check-reset-x-netlist

check-reset-x-rtl:
	@rm -rf $(RESET_X_DIR)/rtl_copy
	@mkdir -p $(RESET_X_DIR)/rtl_copy && cp --parents $(RESET_X_RTL) $(RESET_X_DIR)/rtl_copy
	$(call reset_x_run,rtl,$(RESET_X_DIR)/rtl_copy,$(RESET_X_RTL))
	@$(call reset_x_passed,rtl)

check-reset-x-netlist: $(RESET_X_NETLISTS)
	@mkdir -p $(RESET_X_DIR)
	@$(PYTHON) checks/reset_x/liberty_models.py $(RESET_X_DIR)/cells.v --netlist $(RESET_X_NETLISTS) \
	  --skip $(RESET_X_SRAMS) --liberty $(RESET_X_LIBS)
	$(call reset_x_run,netlist,,$(RESET_X_DIR)/cells.v $(RESET_X_NETLISTS))
	@$(call reset_x_passed,netlist)

# ----------------------------------------------------------------------------
# Bad input: one control register without its reset
# ----------------------------------------------------------------------------

check-reset-x-bad:
	@rm -rf $(RESET_X_DIR)/bad_copy
	@mkdir -p $(RESET_X_DIR)/bad_copy && cp --parents $(RESET_X_RTL) $(RESET_X_DIR)/bad_copy
	@patch -s -p1 -d $(RESET_X_DIR)/bad_copy < $(RESET_X_BAD)
	$(call reset_x_run,bad,$(RESET_X_DIR)/bad_copy,$(RESET_X_RTL))
	@if $(call reset_x_passed,bad) ; then echo "check-reset-x-bad: the check passed a design with $(RESET_X_BAD_CAUSE) left without reset" ; exit 1 ; fi
	@grep -Eq '^RESET-X FAIL bad: .* $(RESET_X_BAD_CAUSE)( |$$)' $(RESET_X_DIR)/bad.log \
	  || { echo "check-reset-x-bad: the check failed without naming $(RESET_X_BAD_CAUSE)" ; exit 1 ; }
	@echo "check-reset-x-bad: PASS, the check rejects $(RESET_X_BAD) for $(RESET_X_BAD_CAUSE)"
