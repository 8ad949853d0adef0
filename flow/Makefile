# ============================================================================
# flow/Makefile : synthesis and placement stages of both levels
# ============================================================================

BUILD     ?= build
THREADS   ?= 4
FLOW_HOME ?= /opt/orfs/flow

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_SCRIPTS := flow/scripts
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# ----------------------------------------------------------------------------
# Kit views, slow corner
# ----------------------------------------------------------------------------

VT_TAGS ?= R
vt_libs  = $(LIB_DIR)/asap7sc7p5t_AO_$(1)VT_SS_nldm_211120.lib.gz \
           $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_SS_nldm_220122.lib.gz \
           $(LIB_DIR)/asap7sc7p5t_OA_$(1)VT_SS_nldm_211120.lib.gz \
           $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)VT_SS_nldm_211120.lib.gz \
           $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_SS_nldm_220123.lib
STD_LIBS  = $(foreach vt,$(VT_TAGS),$(call vt_libs,$(subst R,R,$(vt))))
corner_libs = $(subst _SS_,_$(2)_,$(foreach vt,$(VT_TAGS),$(call vt_libs,$(vt))))
FAST_STD_LIBS    = $(call corner_libs,,FF)
TYPICAL_STD_LIBS = $(call corner_libs,,TT)
SEQ_LIB   = $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
TECH_LEF  = $(LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEFS   = $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Threshold flavours that timing repair may use besides RVT, from the clock
# tree stage on. RVT keeps the flops, clock gates and clock buffers, since
# the flavours' sequential views are never read (specification, budgets).
# The bank closes on RVT; the top's routed run mouflon_pcr_route_fourth
# missed setup by 65.9 ps on RVT alone.
pcr_bank_REPAIR_VT    =
mouflon_pcr_REPAIR_VT = L
repair_libs = $(foreach vt,$(1),$(subst _SS_,_$(2)_,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
           $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
           $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
           $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz))
level_sc_lefs = $(strip $(SC_LEFS) $(foreach vt,$($(1)_REPAIR_VT),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef))
level_sc_gds  = $(strip $(foreach vt,$(VT_TAGS) $($(1)_REPAIR_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds))
# Only a level that uses other flavours gets the variables, so the bank's
# stage inputs stay as they were.
empty :=
space := $(empty) $(empty)
repair_env = $(if $($(1)_REPAIR_VT),$(space)REPAIR_LIBS="$(call repair_libs,$($(1)_REPAIR_VT),SS)" \
  REPAIR_FAST_LIBS="$(call repair_libs,$($(1)_REPAIR_VT),FF)")

# DFFHQx4 has no scan twin, and the kit's x1p and xp sizes crowd the pins.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

BANK_RTL ?= $(wildcard rtl/bank/*.v) $(wildcard rtl/common/*.v)
TOP_RTL  ?= $(wildcard rtl/mouflon_pcr.v) $(wildcard rtl/top/*.v) $(wildcard rtl/common/*.v)

pcr_bank_RTL        = $(BANK_RTL)
pcr_bank_MACROS     = fakeram_256x128 fakeram7_256x34
pcr_bank_MACRO_LEFS = $(foreach m,$(pcr_bank_MACROS),$(LEF_DIR)/$(m).lef)
pcr_bank_MACRO_LIBS = $(foreach m,$(pcr_bank_MACROS),$(LIB_DIR)/$(m).lib)
pcr_bank_PDN_UTIL   = $(FLOW_SCRIPTS)/pdn_util.tcl

pcr_bank_SYNTH_LIBS      = $(pcr_bank_MACRO_LIBS)
pcr_bank_FAST_MACRO_LIBS = $(pcr_bank_MACRO_LIBS)
pcr_bank_TT_MACRO_LIBS   = $(pcr_bank_MACRO_LIBS)
pcr_bank_MACRO_GDS       =

# The top is synthesized against the placed bank's view, which CI builds, and
# laid out against the routed bank's views.
BANK_PLACED_VIEWS ?= $(BUILD)/pcr_bank
BANK_VIEWS        ?= $(BUILD)/pcr_bank/views

mouflon_pcr_RTL             = $(TOP_RTL)
mouflon_pcr_MACROS          = fakeram7_64x256
mouflon_pcr_SYNTH_LIBS      = $(LIB_DIR)/fakeram7_64x256.lib $(BANK_PLACED_VIEWS)/pcr_bank.lib
# The top maps without ABC's fanout buffers, which global placement's
# repair_design puts back where slew and fanout need them. With them, 3,788
# of the top's 52,422 synthesized cells were BUFx2, over 1.5 times the
# planned 34,000 cells.
mouflon_pcr_SYNTH_ENV       = SYNTH_FANOUT_BUFFERS=0
mouflon_pcr_MACRO_LEFS      = $(LEF_DIR)/fakeram7_64x256.lef $(BANK_VIEWS)/pcr_bank.lef
mouflon_pcr_MACRO_LIBS      = $(LIB_DIR)/fakeram7_64x256.lib $(BANK_VIEWS)/pcr_bank_SS.lib
mouflon_pcr_FAST_MACRO_LIBS = $(LIB_DIR)/fakeram7_64x256.lib $(BANK_VIEWS)/pcr_bank_FF.lib
mouflon_pcr_TT_MACRO_LIBS   = $(LIB_DIR)/fakeram7_64x256.lib $(BANK_VIEWS)/pcr_bank_TT.lib
mouflon_pcr_MACRO_GDS       = $(BANK_VIEWS)/pcr_bank.gds
mouflon_pcr_MACRO_LATENCY   = $(BANK_VIEWS)/pcr_bank_SS.latency

# At global and detailed route each level is timed with scan_en free, so that
# repair buffers the scan enable and mends hold on the shift paths.
mouflon_pcr_POST_MODE       = flow
pcr_bank_POST_MODE          = flow

# Both levels go to GDS through a second repair on their routed databases,
# which mends the slew, setup and hold misses that appear only with extracted
# wires (the top's routed run mouflon_pcr_route_second missed hold by 4.4 ps).
pcr_bank_FINAL_FROM         = 9_fix
mouflon_pcr_FINAL_FROM      = 9_fix

# Constraints of each level, which a make variable can point elsewhere
pcr_bank_SDC    ?= flow/sdc/pcr_bank.sdc
mouflon_pcr_SDC ?= flow/sdc/mouflon_pcr.sdc

SYNTH_PERIOD_PS      ?= 888
CLOCK_GATE_MIN_FLOPS ?= 4
FLOW_MODE            ?= func

level_env = DESIGN=$(1) \
  LEVEL_DIR=$(BUILD)/$(1) \
  LEVEL_CONFIG=$(FLOW_SCRIPTS)/$(1)_config.tcl \
  SDC_FILE=$($(1)_SDC) \
  SIGNOFF_MODE=$(FLOW_MODE) \
  FLOW_SCRIPTS=$(FLOW_SCRIPTS) \
  PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF=$(TECH_LEF) \
  SC_LEFS="$(call level_sc_lefs,$(1))" \
  STD_LIBS="$(STD_LIBS)" \
  SEQ_LIB=$(SEQ_LIB) \
  MACRO_LEFS="$($(1)_MACRO_LEFS)" \
  MACRO_LIBS="$($(1)_MACRO_LIBS)" \
  RTL_FILES="$($(1)_RTL)" \
  RTL_INCLUDE=rtl \
  SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS) \
  CLOCK_GATE_MIN_FLOPS=$(CLOCK_GATE_MIN_FLOPS) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)"$(call repair_env,$(1)) \
  LAYOUT_THREADS=$($(1)_THREADS)

OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit

# Each level's layout stages run at a thread count of their own, whatever
# THREADS says: placement, repair and routing give another layout at another
# count, so a build can repeat a run record only at the count that made it. The
# count is in every stage's input stamp, so a stage made at another count is
# made again.
pcr_bank_THREADS    = 4
mouflon_pcr_THREADS = 12
level_openroad = openroad -no_init -no_splash -threads $($(1)_THREADS) -exit

# A stage reruns only when the checksum of its inputs changes: the .inputs
# stamp is rewritten, and its date moved, only when its content differs.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out flow-force,$^) ; echo '$(2)' ; } > $@.new
	@if cmp -s $@.new $@ ; then rm $@.new ; else mv $@.new $@ ; echo "inputs changed: $@" ; fi
endef

.PHONY: flow-force
flow-force:

# A stage whose log check fails leaves no database behind.
.DELETE_ON_ERROR:

# OpenSTA only warns when a constraint names an object that does not exist,
# so a stage log with such a warning, or with an error, fails the stage.
UNMATCHED = \[(ERROR [A-Z]+-[0-9]+|WARNING STA-[0-9]+)\].*(not found|matches nothing|no match|no valid objects)
log_check = test -s $(1) || { echo "$(1) is missing or empty" ; exit 1 ; } ; \
  if grep -aE '$(UNMATCHED)' $(1) | grep -v 'STA-1111' ; then echo "$(1): a constraint matches nothing" ; exit 1 ; fi ; \
  if grep -aE '^\[ERROR' $(1) ; then echo "$(1): errors" ; exit 1 ; fi
define check_log
	@$(call log_check,$(1))
endef

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------

define level_rules
$(BUILD)/$(1)/synth.inputs: $$($(1)_RTL) $$(wildcard rtl/*.vh) $(FLOW_SCRIPTS)/synth.tcl $$($(1)_SYNTH_LIBS) flow-force
	$$(call stamp,,$$(call level_env,$(1)) MACRO_LIBS="$$($(1)_SYNTH_LIBS)" $$($(1)_SYNTH_ENV))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/synth.inputs
	@echo "synth $(1)" ; env $$(call level_env,$(1)) MACRO_LIBS="$$($(1)_SYNTH_LIBS)" $$($(1)_SYNTH_ENV) yosys -c $(FLOW_SCRIPTS)/synth.tcl > $(BUILD)/$(1)/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/synth.log ; exit 1 ; }

$(BUILD)/$(1)/floorplan.inputs: $(BUILD)/$(1)/1_synth.v $(FLOW_SCRIPTS)/floorplan_$(1).tcl \
    $(FLOW_SCRIPTS)/floorplan_util.tcl $(FLOW_SCRIPTS)/load.tcl $(FLOW_SCRIPTS)/$(1)_config.tcl \
    $$($(1)_SDC) $$($(1)_MACRO_LEFS) flow-force
	$$(call stamp,,$$(call level_env,$(1)))

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/floorplan.inputs
	@echo "$$@" ; env $$(call level_env,$(1)) $(call level_openroad,$(1)) $(FLOW_SCRIPTS)/floorplan_$(1).tcl > $(BUILD)/$(1)/floorplan.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/floorplan.log ; exit 1 ; }
	$$(call check_log,$(BUILD)/$(1)/floorplan.log)

$(BUILD)/$(1)/pdn.inputs: $(BUILD)/$(1)/2_floorplan.odb $(FLOW_SCRIPTS)/pdn_$(1).tcl $(FLOW_SCRIPTS)/load.tcl \
    $(FLOW_SCRIPTS)/$(1)_config.tcl $$($(1)_PDN_UTIL) flow-force
	$$(call stamp,,$$(call level_env,$(1)))

$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/pdn.inputs
	@echo "$$@" ; env $$(call level_env,$(1)) $(call level_openroad,$(1)) $(FLOW_SCRIPTS)/pdn_$(1).tcl > $(BUILD)/$(1)/pdn.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/pdn.log ; exit 1 ; }

$(BUILD)/$(1)/scan.inputs: $(BUILD)/$(1)/3_pdn.odb $(FLOW_SCRIPTS)/scan_swap.tcl $(FLOW_SCRIPTS)/load.tcl flow-force
	$$(call stamp,,$$(call level_env,$(1)))

$(BUILD)/$(1)/4_scan.odb: $(BUILD)/$(1)/scan.inputs
	@echo "$$@" ; env $$(call level_env,$(1)) $(call level_openroad,$(1)) $(FLOW_SCRIPTS)/scan_swap.tcl > $(BUILD)/$(1)/scan.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/scan.log ; exit 1 ; }

$(BUILD)/$(1)/gpl.inputs: $(BUILD)/$(1)/4_scan.odb $(FLOW_SCRIPTS)/global_place.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_SCRIPTS)/load.tcl \
    $(FLOW_SCRIPTS)/$(1)_config.tcl $$($(1)_SDC) flow-force
	$$(call stamp,,$$(call level_env,$(1)))

$(BUILD)/$(1)/5_gpl.odb: $(BUILD)/$(1)/gpl.inputs
	@echo "$$@" ; env $$(call level_env,$(1)) $(call level_openroad,$(1)) $(FLOW_SCRIPTS)/global_place.tcl > $(BUILD)/$(1)/gpl.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/gpl.log ; exit 1 ; }
	$$(call check_log,$(BUILD)/$(1)/gpl.log)

$(BUILD)/$(1)/dpl.inputs: $(BUILD)/$(1)/5_gpl.odb $(FLOW_SCRIPTS)/detail_place.tcl $(FLOW_SCRIPTS)/load.tcl \
    $(FLOW_SCRIPTS)/$(1)_config.tcl $$($(1)_SDC) flow-force
	$$(call stamp,,$$(call level_env,$(1)))

$(BUILD)/$(1)/6_dpl.odb: $(BUILD)/$(1)/dpl.inputs
	@echo "$$@" ; env $$(call level_env,$(1)) $(call level_openroad,$(1)) $(FLOW_SCRIPTS)/detail_place.tcl > $(BUILD)/$(1)/dpl.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/dpl.log ; exit 1 ; }
	$$(call check_log,$(BUILD)/$(1)/dpl.log)

$(BUILD)/$(1)/$(1).lib: $(BUILD)/$(1)/6_dpl.odb $(FLOW_SCRIPTS)/views.tcl $$($(1)_SDC)
	@echo "$$@" ; env $$(call level_env,$(1)) $(call level_openroad,$(1)) $(FLOW_SCRIPTS)/views.tcl > $(BUILD)/$(1)/views.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/views.log ; exit 1 ; }

$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/$(1).lib

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-scan $(1)-gpl $(1)-dpl $(1)-place $(1)-views
$(1)-synth:     $(BUILD)/$(1)/1_synth.v
$(1)-floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(1)-pdn:       $(BUILD)/$(1)/3_pdn.odb
$(1)-scan:      $(BUILD)/$(1)/4_scan.odb
$(1)-gpl:       $(BUILD)/$(1)/5_gpl.odb
$(1)-dpl:       $(BUILD)/$(1)/6_dpl.odb
$(1)-place:     $(BUILD)/$(1)/6_dpl.odb
$(1)-views:     $(BUILD)/$(1)/$(1).lib
endef

$(eval $(call level_rules,pcr_bank))
$(eval $(call level_rules,mouflon_pcr))

# ----------------------------------------------------------------------------
# Stages after placement, at the slow and fast corners
# ----------------------------------------------------------------------------

RCX_RULES  = $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_TEMPLATE = $(PLATFORM_DIR)/KLayout/asap7.lyt
UTILS_DIR  = $(FLOW_HOME)/util
PYTHON_EXE ?= python3

post_env = $(call level_env,$(1)) \
  LEVEL_BACKEND=$(FLOW_SCRIPTS)/$(1)_backend.tcl \
  FAST_STD_LIBS="$(FAST_STD_LIBS)" \
  FAST_MACRO_LIBS="$($(1)_FAST_MACRO_LIBS)" \
  RCX_RULES=$(RCX_RULES)

POST_COMMON = $(FLOW_SCRIPTS)/corners.tcl $(FLOW_SCRIPTS)/timing_util.tcl

# A level's own timing mode for the stages after the clock tree, and the
# database that its final stage reads: level, stage
stage_mode = $(if $($(1)_POST_MODE),$(if $(filter 7_cts 10_final,$(2)),, SIGNOFF_MODE=$($(1)_POST_MODE)))$(if $(and $(filter 10_final,$(2)),$($(1)_FINAL_FROM)), FINAL_FROM=$($(1)_FINAL_FROM))

# stage: level, output, input database, script
define post_stage
$(BUILD)/$(1)/$(2).inputs: $(BUILD)/$(1)/$(3) $(FLOW_SCRIPTS)/$(4) $(POST_COMMON) $(FLOW_SCRIPTS)/$(1)_config.tcl \
    $(FLOW_SCRIPTS)/$(1)_backend.tcl \
    $$($(1)_SDC) $$($(1)_MACRO_LIBS) $$($(1)_FAST_MACRO_LIBS) $$($(1)_MACRO_LEFS) flow-force
	$$(call stamp,,$$(call post_env,$(1))$$(call stage_mode,$(1),$(2)))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).inputs
	@echo "$$@" ; env $$(call post_env,$(1))$$(call stage_mode,$(1),$(2)) $(call level_openroad,$(1)) $(FLOW_SCRIPTS)/$(4) > $(BUILD)/$(1)/$(2).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/$(2).log ; exit 1 ; }
	$$(call check_log,$(BUILD)/$(1)/$(2).log)
endef

define backend_rules
$(eval $(call post_stage,$(1),7_cts,6_dpl.odb,cts.tcl))
$(BUILD)/$(1)/7_cts.inputs: $(FLOW_SCRIPTS)/gate_split.tcl $(FLOW_SCRIPTS)/clock_balance.tcl \
    $(FLOW_SCRIPTS)/partition_feed.tcl $$($(1)_MACRO_LATENCY)
$(eval $(call post_stage,$(1),8_grt,7_cts.odb,grt.tcl))
$(eval $(call post_stage,$(1),9_route,8_grt.odb,route.tcl))
$(eval $(call post_stage,$(1),10_final,$(if $($(1)_FINAL_FROM),$($(1)_FINAL_FROM),9_route).odb,final.tcl))

# Repair on the routed database with extracted wires, which the levels that
# set FINAL_FROM take to GDS
$(eval $(call post_stage,$(1),9_eco,9_route.odb,eco.tcl))
$(BUILD)/$(1)/9_eco.inputs: $(wildcard $(FLOW_SCRIPTS)/eco_$(1).tcl)

# Repair of single endpoints on the ECO stage's routed database, with an
# incremental route (the level whose FINAL_FROM names 9_fix)
$(eval $(call post_stage,$(1),9_fix,9_eco.odb,fix.tcl))
$(BUILD)/$(1)/9_fix.inputs: $(wildcard $(FLOW_SCRIPTS)/fix_$(1).tcl) $(BUILD)/$(1)/9_fix_input.spef

# Its parasitics, extracted in a session of their own. The SPEF header's
# date is blanked, so that the fix stage's input stamp changes only when the
# extracted wires do (a fresh checkout reruns the extraction by file dates).
$(BUILD)/$(1)/9_fix_input.spef: $(BUILD)/$(1)/9_eco.odb $(FLOW_SCRIPTS)/extract.tcl
	env $$(call post_env,$(1)) EXTRACT_FROM=9_eco EXTRACT_SPEF=$$@ $(call level_openroad,$(1)) $(FLOW_SCRIPTS)/extract.tcl \
	  > $(BUILD)/$(1)/9_fix_extract.log 2>&1 || { tail -20 $(BUILD)/$(1)/9_fix_extract.log ; exit 1 ; }
	$$(call check_log,$(BUILD)/$(1)/9_fix_extract.log)
	sed -i '1,10s/^\*DATE .*/*DATE ""/' $$@
	@grep -q '^\*DATE ""$$$$' $$@ || { echo "$$@: SPEF header date not found" ; exit 1 ; }

# GDS: the routed DEF streamed with the cells' layouts, and the partition's at the top
$(BUILD)/$(1)/klayout.lyt: $(KLAYOUT_TEMPLATE) $(TECH_LEF) $$(call level_sc_lefs,$(1)) $$($(1)_MACRO_LEFS)
	$(PYTHON_EXE) $(UTILS_DIR)/generate_klayout_tech.py --template $(KLAYOUT_TEMPLATE) --output $$@ \
	  --lef-files $(TECH_LEF) $(call level_sc_lefs,$(1)) $$($(1)_MACRO_LEFS) --reference-dir $(BUILD)/$(1)

$(BUILD)/$(1)/views/$(1).gds: $(BUILD)/$(1)/10_final.odb $(BUILD)/$(1)/klayout.lyt $$(call level_sc_gds,$(1)) $$($(1)_MACRO_GDS)
	@mkdir -p $$(dir $$@)
	env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) -rd in_def=$(BUILD)/$(1)/10_final.def \
	  -rd in_files="$(call level_sc_gds,$(1)) $$($(1)_MACRO_GDS)" -rd seal_file= -rd out_file=$$@ \
	  -rd tech_file=$(BUILD)/$(1)/klayout.lyt -rd layer_map= \
	  -r $(UTILS_DIR)/def2stream.py > $(BUILD)/$(1)/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/gds.log ; exit 1 ; }
	@if grep -q '^\[ERROR' $(BUILD)/$(1)/gds.log ; then grep '^\[ERROR' $(BUILD)/$(1)/gds.log ; exit 1 ; fi

# Timing models, one corner a session, and the abstract
$(BUILD)/$(1)/views/$(1)_SS.lib: $(BUILD)/$(1)/10_final.odb $(FLOW_SCRIPTS)/views_corner.tcl $$($(1)_SDC)
	env $$(call level_env,$(1)) VIEW_CORNER=SS VIEW_LIBS="$(STD_LIBS) $(call repair_libs,$($(1)_REPAIR_VT),SS) $$($(1)_MACRO_LIBS)" \
	  $(call level_openroad,$(1)) $(FLOW_SCRIPTS)/views_corner.tcl > $(BUILD)/$(1)/views_SS.log 2>&1 || { tail -20 $(BUILD)/$(1)/views_SS.log ; exit 1 ; }
	$$(call check_log,$(BUILD)/$(1)/views_SS.log)

$(BUILD)/$(1)/views/$(1)_TT.lib: $(BUILD)/$(1)/10_final.odb $(FLOW_SCRIPTS)/views_corner.tcl $$($(1)_SDC)
	env $$(call level_env,$(1)) VIEW_CORNER=TT VIEW_LIBS="$(TYPICAL_STD_LIBS) $(call repair_libs,$($(1)_REPAIR_VT),TT) $$($(1)_TT_MACRO_LIBS)" \
	  $(call level_openroad,$(1)) $(FLOW_SCRIPTS)/views_corner.tcl > $(BUILD)/$(1)/views_TT.log 2>&1 || { tail -20 $(BUILD)/$(1)/views_TT.log ; exit 1 ; }
	$$(call check_log,$(BUILD)/$(1)/views_TT.log)

$(BUILD)/$(1)/views/$(1)_FF.lib: $(BUILD)/$(1)/10_final.odb $(FLOW_SCRIPTS)/views_corner.tcl $$($(1)_SDC)
	env $$(call level_env,$(1)) VIEW_CORNER=FF VIEW_LIBS="$(FAST_STD_LIBS) $(call repair_libs,$($(1)_REPAIR_VT),FF) $$($(1)_FAST_MACRO_LIBS)" \
	  $(call level_openroad,$(1)) $(FLOW_SCRIPTS)/views_corner.tcl > $(BUILD)/$(1)/views_FF.log 2>&1 || { tail -20 $(BUILD)/$(1)/views_FF.log ; exit 1 ; }
	$$(call check_log,$(BUILD)/$(1)/views_FF.log)

$(BUILD)/$(1)/views/$(1)_SS.latency: $(BUILD)/$(1)/views/$(1)_SS.lib
	@test -s $$@ || { echo "$$@ is missing" ; exit 1 ; }

$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/10_final.odb $(FLOW_SCRIPTS)/views_abstract.tcl
	env $$(call level_env,$(1)) $(call level_openroad,$(1)) $(FLOW_SCRIPTS)/views_abstract.tcl > $(BUILD)/$(1)/views_abstract.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/views_abstract.log ; exit 1 ; }

$(BUILD)/$(1)/views/$(1).v: $(BUILD)/$(1)/views/$(1).lef

$(BUILD)/$(1)/views/$(1).spef: $(BUILD)/$(1)/10_final.odb
	cp $(BUILD)/$(1)/10_final.spef $$@

$(BUILD)/$(1)/views/$(1).sdc: $$($(1)_SDC)
	@mkdir -p $$(dir $$@)
	cp $$< $$@

# The environment of a level's stages, for a session by hand
.PHONY: $(1)-env
$(1)-env:
	@echo '$$(call post_env,$(1))'

$(1)_VIEWS = $(addprefix $(BUILD)/$(1)/views/$(1),.gds .lef _SS.lib _SS.latency _TT.lib _FF.lib .v .spef .sdc)

.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-fix $(1)-final $(1)-gds $(1)-handoff
$(1)-cts:     $(BUILD)/$(1)/7_cts.odb
$(1)-grt:     $(BUILD)/$(1)/8_grt.odb
$(1)-route:   $(BUILD)/$(1)/9_route.odb
$(1)-eco:     $(BUILD)/$(1)/9_eco.odb
$(1)-fix:     $(BUILD)/$(1)/9_fix.odb
$(1)-final:   $(BUILD)/$(1)/10_final.odb
$(1)-gds:     $(BUILD)/$(1)/views/$(1).gds
$(1)-handoff: $$($(1)_VIEWS)
endef

$(eval $(call backend_rules,pcr_bank))
$(eval $(call backend_rules,mouflon_pcr))

# Placed timing of the fetch round trip through each partition
$(BUILD)/mouflon_pcr/fetch_paths.rpt: $(BUILD)/mouflon_pcr/6_dpl.odb $(FLOW_SCRIPTS)/fetch_paths_mouflon_pcr.tcl
	@echo "$@" ; env $(call level_env,mouflon_pcr) $(OPENROAD) $(FLOW_SCRIPTS)/fetch_paths_mouflon_pcr.tcl \
	  > $(BUILD)/mouflon_pcr/fetch_paths.log 2>&1 || { tail -20 $(BUILD)/mouflon_pcr/fetch_paths.log ; exit 1 ; }
	$(call check_log,$(BUILD)/mouflon_pcr/fetch_paths.log)

.PHONY: mouflon_pcr-fetch-paths
mouflon_pcr-fetch-paths: $(BUILD)/mouflon_pcr/fetch_paths.rpt

# ----------------------------------------------------------------------------
# Floorplan check and CI
# ----------------------------------------------------------------------------

check_env = DESIGN=$(1) LEVEL_CONFIG=$(2) \
  FLOORPLAN_DB=$(BUILD)/$(1)/2_floorplan.odb PLACED_DB=$(BUILD)/$(1)/6_dpl.odb

# One check of a level's placed database and settings, and one on settings
# that break the targets, which the check must reject.
define check_rules
.PHONY: check-floorplan$(2) check-floorplan$(2)-bad
check-floorplan$(2): $(BUILD)/$(1)/6_dpl.odb
	env $$(call check_env,$(1),$(FLOW_SCRIPTS)/$(1)_config.tcl) \
	  $(OPENROAD) flow/check_floorplan.tcl > $(BUILD)/$(1)/check_floorplan.log 2>&1 \
	  || { cat $(BUILD)/$(1)/check_floorplan.log ; exit 1 ; }
	@grep -E '^(PASS|FAIL)|floorplan check' $(BUILD)/$(1)/check_floorplan.log

check-floorplan$(2)-bad: $(BUILD)/$(1)/6_dpl.odb
	@if env $$(call check_env,$(1),$(3)) \
	    $(OPENROAD) flow/check_floorplan.tcl > $(BUILD)/$(1)/check_floorplan_bad.log 2>&1 ; then \
	  echo "check-floorplan$(2)-bad: the check passed bad settings" ; exit 1 ; \
	fi
	@if ! grep -q '^FAIL' $(BUILD)/$(1)/check_floorplan_bad.log ; then \
	  echo "check-floorplan$(2)-bad: the check stopped without a verdict" ; tail -5 $(BUILD)/$(1)/check_floorplan_bad.log ; exit 1 ; \
	fi
	@grep '^FAIL' $(BUILD)/$(1)/check_floorplan_bad.log
	@echo "check-floorplan$(2)-bad: rejected as expected"
endef

$(eval $(call check_rules,pcr_bank,,tests/cases/floorplan_bad.tcl))
$(eval $(call check_rules,mouflon_pcr,-top,tests/cases/floorplan_bad_top.tcl))

# ----------------------------------------------------------------------------
# Flow checks on bad inputs
# ----------------------------------------------------------------------------

BAD_DIR = $(BUILD)/pcr_bank/flow_bad

# The check's message, and the finding behind it where one is given
define rejected
	@grep -qE '$(strip $(3))' $(2) || { echo "$(1): stopped without its message" ; tail -5 $(2) ; exit 1 ; }
	@grep -qE '$(strip $(or $(4),$(3)))' $(2) || { echo "$(1): rejected for another cause" ; tail -5 $(2) ; exit 1 ; }
	@echo "$(1): rejected as expected ($$(grep -m1 -oE '$(strip $(3))' $(2))$(if $(4),$(comma) $$(grep -m1 -oE '$(strip $(4))' $(2))))"
endef
comma := ,

# A bad input on one stage's database, changed in memory only, which the
# stage's own check must stop: case, database, script, message, settings, finding
define bad_case
.PHONY: flow-bad-$(1)
flow-bad-$(1): $(BUILD)/pcr_bank/$(2) $(3)
	@mkdir -p $(BAD_DIR)
	@if env $$(call level_env,pcr_bank) LEVEL_DIR=$(BAD_DIR) STAGE_DB=$(BUILD)/pcr_bank/$(2) $(5) \
	    $(OPENROAD) $(3) > $(BAD_DIR)/$(1).log 2>&1 ; then \
	  echo "$(1): the check passed a bad input" ; exit 1 ; \
	fi
	$$(call rejected,$(1),$(BAD_DIR)/$(1).log,$(4),$(6))
endef

$(eval $(call bad_case,unconstrained-endpoint,5_gpl.odb,tests/cases/flow_bad_timing.tcl,\
  timing: check_setup is not clean,SDC_FILE=tests/cases/flow_bad_unconstrained.sdc,\
  There are [0-9]+ unconstrained endpoints))
$(eval $(call bad_case,macro-outside-core,2_floorplan.odb,tests/cases/flow_bad_macro.tcl,\
  macro check: [^ ]+ lies outside the core,MACRO_DEFECT=outside))
$(eval $(call bad_case,macro-overlap,2_floorplan.odb,tests/cases/flow_bad_macro.tcl,\
  macro check: [^ ]+ overlaps [^ ]+,MACRO_DEFECT=overlap))
$(eval $(call bad_case,unconnected-supply,3_pdn.odb,tests/cases/flow_bad_supply.tcl,\
  pdn: [0-9]+ supply pins unconnected,,unconnected supply: [^ ]+))

# OpenSTA only warns on the misspelt name, so the session passes and the
# stage's log check must stop it.
.PHONY: flow-bad-unmatched-constraint
flow-bad-unmatched-constraint: $(BUILD)/pcr_bank/5_gpl.odb tests/cases/flow_bad_timing.tcl
	@mkdir -p $(BAD_DIR)
	@env $(call level_env,pcr_bank) LEVEL_DIR=$(BAD_DIR) STAGE_DB=$< SDC_FILE=tests/cases/flow_bad_unmatched.sdc \
	  $(OPENROAD) tests/cases/flow_bad_timing.tcl > $(BAD_DIR)/unmatched-constraint.log 2>&1 \
	  || { echo "unmatched-constraint: the session stopped before the log check" ; tail -5 $(BAD_DIR)/unmatched-constraint.log ; exit 1 ; }
	@if ( $(call log_check,$(BAD_DIR)/unmatched-constraint.log) ) > $(BAD_DIR)/unmatched-constraint.check 2>&1 ; then \
	  echo "unmatched-constraint: the log check passed a bad input" ; exit 1 ; \
	fi
	$(call rejected,unmatched-constraint,$(BAD_DIR)/unmatched-constraint.check,a constraint matches nothing,\
	  port .[^ ]+ not found)

.PHONY: flow-checks-bad
flow-checks-bad: flow-bad-unconstrained-endpoint flow-bad-unmatched-constraint flow-bad-macro-outside-core \
  flow-bad-macro-overlap flow-bad-unconnected-supply

# CI places the bank only. The top has its own check-floorplan-top.
.PHONY: ci-flow
ci-flow: check-floorplan check-floorplan-bad flow-checks-bad

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------

IMAGE_RESOLUTION ?= 0.1

$(BUILD)/%/placed.png: $(BUILD)/%/6_dpl.odb $(FLOW_SCRIPTS)/layout_image.tcl
	env QT_QPA_PLATFORM=offscreen IMAGE_DB=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) \
	  openroad -no_init -no_splash -gui -exit $(FLOW_SCRIPTS)/layout_image.tcl > $(BUILD)/$*/image.log 2>&1
	@test -s $@ || { cat $(BUILD)/$*/image.log ; exit 1 ; }

$(BUILD)/%/routed.png: $(BUILD)/%/10_final.odb $(FLOW_SCRIPTS)/layout_image.tcl
	env QT_QPA_PLATFORM=offscreen IMAGE_DB=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) \
	  openroad -no_init -no_splash -gui -exit $(FLOW_SCRIPTS)/layout_image.tcl > $(BUILD)/$*/image.log 2>&1
	@test -s $@ || { cat $(BUILD)/$*/image.log ; exit 1 ; }

.PHONY: pcr_bank-image mouflon_pcr-image pcr_bank-routed-image mouflon_pcr-routed-image
pcr_bank-image: $(BUILD)/pcr_bank/placed.png
mouflon_pcr-image: $(BUILD)/mouflon_pcr/placed.png
pcr_bank-routed-image: $(BUILD)/pcr_bank/routed.png
mouflon_pcr-routed-image: $(BUILD)/mouflon_pcr/routed.png
