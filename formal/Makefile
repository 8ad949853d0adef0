# ============================================================================
# Makefile : rumur checks of the protocol and table pipeline
# ============================================================================

MODEL_BUILD ?= /var/cache/mouflon/model
RUMUR       ?= rumur
CC          ?= cc
THREADS     ?= 4
TIME_LIMIT  ?= 300

RUMUR_FLAGS := --deadlock-detection stuck --threads $(THREADS)
CFLAGS      := -std=gnu11 -O2 -mcx16

FORMAL := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

PROTOCOL_FAULTS := BAD_FREE_RULE BAD_NO_LAP BAD_SPILL_COUNTER BAD_EARLY_BURST \
                   BAD_NO_HOLD LITERAL_PENDING LITERAL_DROP
PIPELINE_FAULTS := BAD_PORT_RULE BAD_NO_BYPASS

.PHONY: model model-faults clean

# ----------------------------------------------------------------------------
# Passing runs
# ----------------------------------------------------------------------------

# The stray-fetch run trades one record of other traffic for a fetch of a free ID.
model:
	mkdir -p $(MODEL_BUILD)
	cp $(FORMAL)pcr_protocol.m $(MODEL_BUILD)/protocol.m
	sed -e 's/^\(  STRAY_FETCHES *\): 0;/\1: 1;/' -e 's/^\(  OTHERS *\): 4;/\1: 3;/' \
	    $(FORMAL)pcr_protocol.m > $(MODEL_BUILD)/protocol_stray.m
	grep -q '^  STRAY_FETCHES *: 1;' $(MODEL_BUILD)/protocol_stray.m
	cp $(FORMAL)pcr_table_pipeline.m $(MODEL_BUILD)/table_pipeline.m
	for run in protocol protocol_stray table_pipeline; do \
	  $(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$$run.c $(MODEL_BUILD)/$$run.m || exit 1; \
	  $(CC) $(CFLAGS) -o $(MODEL_BUILD)/$$run $(MODEL_BUILD)/$$run.c -lpthread || exit 1; \
	done
	status=0; \
	for run in protocol protocol_stray table_pipeline; do \
	  timeout $(TIME_LIMIT) $(MODEL_BUILD)/$$run > $(MODEL_BUILD)/$$run.log 2>&1; \
	  rc=$$?; \
	  if [ $$rc -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$$run.log; then \
	    echo "PASS $$run: `grep -A2 '^State Space Explored' $(MODEL_BUILD)/$$run.log | tail -1`"; \
	  else \
	    echo "FAIL $$run (exit $$rc), see $(MODEL_BUILD)/$$run.log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad rules, each of which must be caught
# ----------------------------------------------------------------------------

model-faults:
	mkdir -p $(MODEL_BUILD)/faults
	status=0; \
	for fault in $(PROTOCOL_FAULTS:%=pcr_protocol:%) $(PIPELINE_FAULTS:%=pcr_table_pipeline:%); do \
	  source=$${fault%%:*}; \
	  name=$${fault##*:}; \
	  sed "s/^\(  $$name *\): false;/\1: true;/" $(FORMAL)$$source.m > $(MODEL_BUILD)/faults/$$name.m; \
	  grep -q "^  $$name *: true;" $(MODEL_BUILD)/faults/$$name.m || exit 1; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_BUILD)/faults/$$name.c $(MODEL_BUILD)/faults/$$name.m || exit 1; \
	  $(CC) $(CFLAGS) -o $(MODEL_BUILD)/faults/$$name $(MODEL_BUILD)/faults/$$name.c -lpthread || exit 1; \
	  timeout $(TIME_LIMIT) $(MODEL_BUILD)/faults/$$name > $(MODEL_BUILD)/faults/$$name.log 2>&1; \
	  rc=$$?; \
	  if [ $$rc -eq 1 ] && grep -q 'error(s) found' $(MODEL_BUILD)/faults/$$name.log; then \
	    echo "CAUGHT $$name: `grep -A2 'error trace for' $(MODEL_BUILD)/faults/$$name.log | tail -1 | sed 's/^[[:space:]]*//'`"; \
	  else \
	    echo "MISSED $$name (exit $$rc), see $(MODEL_BUILD)/faults/$$name.log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Proofs of RTL properties by induction with SymbiYosys. Each proof NAME reads
# NAME.sby, whose RTL_FILE line names the RTL under proof, and has a bad copy
# of that RTL (NAME-bad), made by a sed script, which must fail the proof.
# ----------------------------------------------------------------------------

PROOF_BUILD ?= $(MODEL_BUILD)
SBY         ?= sby
RTL         := $(abspath $(FORMAL)../rtl)

# name, RTL file, other files, bad copy's sed script, grep pattern of a line
# that the RTL holds and the bad copy must not, text of the pass, text of the
# caught failure
define proof_rules
.PHONY: $(1) $(1)-bad

$(1):
	mkdir -p $(PROOF_BUILD)/$(1)
	sed 's|^RTL_FILE$$$$|$(2)|' $(FORMAL)$(1).sby > $(PROOF_BUILD)/$(1)/$(1).sby
	$(if $(3),cp $(3) $(PROOF_BUILD)/$(1)/)
	cd $(PROOF_BUILD)/$(1) && timeout $(TIME_LIMIT) $(SBY) -f $(1).sby > $(1).log 2>&1; \
	rc=$$$$?; \
	if [ $$$$rc -eq 0 ] && grep -q 'DONE (PASS' $(PROOF_BUILD)/$(1)/$(1).log; then \
	  echo "PASS $(1): $(strip $(6))"; \
	else \
	  echo "FAIL $(1) (exit $$$$rc), see $(PROOF_BUILD)/$(1)/$(1).log"; exit 1; \
	fi

$(1)-bad:
	mkdir -p $(PROOF_BUILD)/$(1)/bad
	sed $(4) $(2) > $(PROOF_BUILD)/$(1)/bad/$(notdir $(2))
	grep -q $(5) $(2)
	! grep -q $(5) $(PROOF_BUILD)/$(1)/bad/$(notdir $(2))
	sed 's|^RTL_FILE$$$$|$(PROOF_BUILD)/$(1)/bad/$(notdir $(2))|' $(FORMAL)$(1).sby > $(PROOF_BUILD)/$(1)/bad/$(1).sby
	$(if $(3),cp $(3) $(PROOF_BUILD)/$(1)/bad/)
	cd $(PROOF_BUILD)/$(1)/bad && timeout $(TIME_LIMIT) $(SBY) -f $(1).sby > $(1).log 2>&1; \
	rc=$$$$?; \
	if [ $$$$rc -ne 0 ] && grep -q 'DONE (FAIL' $(PROOF_BUILD)/$(1)/bad/$(1).log; then \
	  echo "CAUGHT $(1)-bad: $(strip $(7))"; \
	else \
	  echo "MISSED $(1)-bad (exit $$$$rc), see $(PROOF_BUILD)/$(1)/bad/$(1).log"; exit 1; \
	fi
endef

# Bank buffer hits: the bad copy drops the loading slot's term of the compare.
$(eval $(call proof_rules,hit,$(RTL)/bank/pcr_bank_ring.v,\
  $(FORMAL)fakeram_256x128_box.v $(RTL)/bank/pcr_ring_sram.v,\
  '/assign hit_next\[[0-2]\] = /s/ |$$$$/;/; /^ *(slot_load\[[0-2]\] & write_matches);$$$$/d',\
  'slot_load\[[0-2]\] & write_matches',\
  registered buffer hits equal the compare they replace,\
  the compare without the loading slot fails the proof))

# A reader queue's ask without the fast-issue bits: the bad copy lets an
# arrival that waits ask without being valid.
$(eval $(call proof_rules,ask,$(RTL)/top/pcr_fetch_queue.v,,\
  '/wire  *ask_cand  *=/s/(arr_valid & arr_wait)/arr_wait/',\
  'ask_cand *= head_valid ? head_pending : .arr_valid & arr_wait.;',\
  the reader queue's ask equals the candidate's valid and pending bits,\
  an ask without the arrival's valid bit fails the proof))

# A hull port's input skid with its two entries: the bad copy takes the
# spare's term out of ready while idle.
$(eval $(call proof_rules,skid,$(RTL)/top/pcr_hull_port.v,,\
  '/wire  *ready_idle *=/s/~(spare_valid & ~pop) &//',\
  'ready_idle = ~.spare_valid & ~pop. &',\
  the hull port's skid entries hold the head and spare data of the registers they replace,\
  ready without the spare's term fails the proof))

# The bank ring against a shadow of one freely chosen row: the bad copy keeps
# a buffered line valid after a newer write of its row.
$(eval $(call proof_rules,newest,$(RTL)/bank/pcr_bank_ring.v,\
  $(FORMAL)fakeram_256x128_box.v $(RTL)/bank/pcr_ring_sram.v $(FORMAL)ring_newest.sv,\
  '/assign buffer_next = /s/ & ~slot_stale//',\
  'assign buffer_next = .*slot_stale',\
  a read of any row returns its newest write under the top's flow control,\
  buffered lines kept after a newer write of their row fail the proof))

# ----------------------------------------------------------------------------
# A bank unit against a changed copy of its RTL, both side by side in a
# harness (HARNESS.sv, run by HARNESS.sby). The copy's module name takes the
# suffix _other, and the sed script must change exactly one line.
# ----------------------------------------------------------------------------

# name, RTL file, harness, other files, sed script of the change, grep pattern
# of a line that the RTL holds and the copy must not, sby result it must give,
# text of that result
define copy_rules
.PHONY: $(1)

$(1):
	mkdir -p $(PROOF_BUILD)/$(1)
	sed -e 's/^module $(basename $(notdir $(2))) (/module $(basename $(notdir $(2)))_other (/' -e $(5) \
	    $(2) > $(PROOF_BUILD)/$(1)/$(basename $(notdir $(2)))_other.v
	grep -q $(6) $(2)
	! grep -q $(6) $(PROOF_BUILD)/$(1)/$(basename $(notdir $(2)))_other.v
	test `diff $(2) $(PROOF_BUILD)/$(1)/$(basename $(notdir $(2)))_other.v | grep -c '^>'` -eq 2
	cp $(FORMAL)$(3).sby $(FORMAL)$(3).sv $(4) $(2) $(PROOF_BUILD)/$(1)/
	cd $(PROOF_BUILD)/$(1) && timeout $(TIME_LIMIT) $(SBY) -f $(3).sby > $(1).log 2>&1; \
	rc=$$$$?; \
	if grep -q 'DONE ($(strip $(7))' $(PROOF_BUILD)/$(1)/$(1).log; then \
	  echo "$(if $(filter PASS,$(strip $(7))),PASS,CAUGHT) $(1): $(strip $(8))"; \
	else \
	  echo "$(if $(filter PASS,$(strip $(7))),FAIL,MISSED) $(1) (exit $$$$rc), see $(PROOF_BUILD)/$(1)/$(1).log"; exit 1; \
	fi
endef

# ----------------------------------------------------------------------------
# The bank ring with one set of SRAM read data for both copies
# (ring_equivalence.sv). slot-take holds the copy whose third write-buffer
# slot also takes the write inputs while slot 0 is free, which must match the
# RTL. slot-take-bad marks that slot valid while slot 0 is free, which must
# fail.
# ----------------------------------------------------------------------------

RING_FILES := $(FORMAL)fakeram_256x128_box.v $(RTL)/bank/pcr_ring_sram.v

$(eval $(call copy_rules,slot-take,$(RTL)/bank/pcr_bank_ring.v,ring_equivalence,$(RING_FILES),\
  's/^\(  assign slot_take\[2\] = \)buffer_valid\[0\] & /\1/',\
  'assign slot_take\[2\] = buffer_valid\[0\] & ',\
  PASS,the ring with slot 2 taking inputs while slot 0 is free equals the RTL))

$(eval $(call copy_rules,slot-take-bad,$(RTL)/bank/pcr_bank_ring.v,ring_equivalence,$(RING_FILES),\
  's/^\(  assign slot_load\[2\] = buffer_load & \)buffer_valid\[0\] & /\1/',\
  'assign slot_load\[2\] = buffer_load & buffer_valid\[0\] & ',\
  FAIL,slot 2 marked valid while slot 0 is free fails the proof))

# ----------------------------------------------------------------------------
# The bank table with one memory per table SRAM for both copies
# (table_equivalence.sv). table-ce holds the copy whose SRAM 1 is enabled in
# every cycle and table-select the copy that selects SRAM 0 by the index bit
# alone. Both must match the RTL at the table's ports wherever ret_tab_valid
# qualifies the result fields. The bad copies take the bypass without its
# SRAM term and write back the entry before its update, and each must fail.
# ----------------------------------------------------------------------------

TABLE_FILES := $(FORMAL)fakeram7_256x34_box.v $(RTL)/bank/pcr_table_sram.v

$(eval $(call copy_rules,table-ce,$(RTL)/bank/pcr_bank_table.v,table_equivalence,$(TABLE_FILES),\
  "s/(write_enable\[1\] | select_1)/(1'b1)/",\
  '(write_enable\[1\] | select_1)',\
  PASS,the table with SRAM 1 enabled in every cycle equals the RTL while ret_tab_valid qualifies the fields))

$(eval $(call copy_rules,table-ce-bad,$(RTL)/bank/pcr_bank_table.v,table_equivalence,$(TABLE_FILES),\
  's/^\(  assign bypass = last_valid & \)(write_sram == op_index\[0\]) & /\1/',\
  '(write_sram == op_index\[0\])',\
  FAIL,the bypass without its SRAM term fails the proof))

$(eval $(call copy_rules,table-select,$(RTL)/bank/pcr_bank_table.v,table_equivalence,$(TABLE_FILES),\
  's/^\(  assign select_0 = \)req_tab_valid & /\1/',\
  'assign select_0 = req_tab_valid & ',\
  PASS,the table selecting SRAM 0 without req_tab_valid equals the RTL while ret_tab_valid qualifies the fields))

$(eval $(call copy_rules,table-select-bad,$(RTL)/bank/pcr_bank_table.v,table_equivalence,$(TABLE_FILES),\
  's/^\(      write_entry     <= \)next_entry;/\1entry;/',\
  'write_entry     <= next_entry;',\
  FAIL,the write-back of the entry before its update fails the proof))

clean:
	rm -rf $(MODEL_BUILD)
