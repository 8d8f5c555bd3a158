# ============================================================================
# clear_equivalence.mk
# Equivalence of the fixed netlist with the patched RTL
# ============================================================================

# ----------------------------------------------------------------------------
# Equivalence of the fixed netlist with the patched RTL
# ----------------------------------------------------------------------------
# The RTL patch is applied to a copy of the sources for the reference, and
# the synthesis of the patched sources gives the stages that guide the proof.
CLEAR_EQ_SRC     = $(CLEAR_CHECKS_WORK)/src
CLEAR_EQ_DIR     = $(CLEAR_CHECKS_WORK)/eqcheck
CLEAR_EQ_INPUTS  = $(CLEAR_EQ_DIR)/in
CLEAR_EQ_SYNTH  ?= $(CLEAR_SYNTH)
CLEAR_EQ_STAGES ?= $(dir $(CLEAR_EQ_SYNTH))stages
CLEAR_EQ_PATCH   = $(PROJECT_ROOT)/eco/rtl.patch
CLEAR_EQ_RTL     = $(addprefix $(CLEAR_EQ_SRC)/,$(shell $(PYTHON) -c \
  'import json; print(" ".join(json.load(open("$(CLEAR_EQ_SRC)/design.json"))["files"]))' 2>/dev/null))

CLEAR_EQ_NETLIST = $(CLEAR_EQ_INPUTS)/frg_slice_clear.v
CLEAR_EQ_PAIRED  = $(CLEAR_EQ_INPUTS)/frg_slice_clear_paired.v
CLEAR_EQ_FAULTY  = $(CLEAR_EQ_INPUTS)/frg_slice_clear_faulty.v
CLEAR_EQ_MAP     = $(PYTHON) $(PROJECT_ROOT)/tools/register_map.py --reference $(CLEAR_EQ_INPUTS)/ref.v

clear-equivalence clear-equivalence-bad: EQ_DIR = $(CLEAR_EQ_DIR)
clear-equivalence clear-equivalence-bad: EQ_STAGES = $(CLEAR_EQ_STAGES)

$(CLEAR_EQ_SRC)/.patched: $(wildcard $(CLEAR_EQ_PATCH)) $(RTL_FILES) $(PROJECT_ROOT)/design.json
	@test -f $(CLEAR_EQ_PATCH) || { echo "clear-equivalence: $(CLEAR_EQ_PATCH) is missing, so there is no patched RTL"; exit 1; }
	rm -rf $(CLEAR_EQ_SRC)
	mkdir -p $(CLEAR_EQ_SRC)
	cd $(PROJECT_ROOT) && cp -r rtl design.json $(CLEAR_EQ_SRC)/
	patch -p1 -s --no-backup-if-mismatch -d $(CLEAR_EQ_SRC) < $(CLEAR_EQ_PATCH)
	touch $@

$(CLEAR_EQ_INPUTS)/ref.v: $(CLEAR_EQ_SRC)/.patched
	$(call write_reference,$@,$(CLEAR_EQ_RTL),$(CLEAR_EQ_DIR))

$(CLEAR_EQ_INPUTS)/frg_slice_clear_placed.v $(CLEAR_EQ_NETLIST) &: $(wildcard $(CLEAR_DB)) \
  $(PROJECT_ROOT)/flow/placed_netlist.tcl
	$(call clear_need,clear-equivalence,$(CLEAR_DB))
	@mkdir -p $(CLEAR_EQ_INPUTS)
	PLACED_DB=$(CLEAR_DB) PLACED_NETLIST=$(CLEAR_EQ_INPUTS)/frg_slice_clear_placed.v.new \
	  SCAN_FREE_NETLIST=$(CLEAR_EQ_NETLIST).new \
	  $(call layout_session,$(PROJECT_ROOT)/flow/placed_netlist.tcl,$(CLEAR_EQ_DIR)/placed_netlist.log)
	@mv $(CLEAR_EQ_INPUTS)/frg_slice_clear_placed.v.new $(CLEAR_EQ_INPUTS)/frg_slice_clear_placed.v
	@mv $(CLEAR_EQ_NETLIST).new $(CLEAR_EQ_NETLIST)

# The proof's copy names the request flop as synthesis names the patched
# register. The search pairs registers by name and finds no partner for a
# spare's name, so without this the proof ends with no answer (exit 2).
$(CLEAR_EQ_PAIRED): $(CLEAR_EQ_NETLIST) $(CLEAR_EQ_SYNTH)
	$(call clear_need,clear-equivalence,$(CLEAR_USED))
	@cell=$$(grep -o -m1 '\\$(CLEAR_REQUEST_REGISTER)\$$_[A-Za-z0-9_]*' $(CLEAR_EQ_SYNTH)); \
	test -n "$$cell" || { echo "clear-equivalence: no $(CLEAR_REQUEST_REGISTER) in $(CLEAR_EQ_SYNTH)"; exit 1; }; \
	sed 's/ $(CLEAR_REQUEST_FLOP) (/ \\'"$${cell#\\}"' (/' $< > $@.new; \
	test "$$(grep -c -F "$$cell (" $@.new)" = 1 || { echo "clear-equivalence: $(CLEAR_REQUEST_FLOP) not renamed"; exit 1; }; \
	echo "clear-equivalence: $(CLEAR_REQUEST_FLOP) named $$cell in the proof's copy"
	@mv $@.new $@

$(CLEAR_EQ_FAULTY): $(CLEAR_EQ_PAIRED) $(PROJECT_ROOT)/tests/cases/gate_swap.py
	$(PYTHON) $(PROJECT_ROOT)/tests/cases/gate_swap.py $< $@

# Only exit 0 is a proof. The register map then takes the request flop, by
# its own name, as the patched RTL's register.
clear-equivalence: $(CLEAR_EQ_PAIRED) $(CLEAR_EQ_INPUTS)/ref.v
	$(call equivalence,clear,$(notdir $(CLEAR_EQ_PAIRED)))
	@status=$$(cat $(CLEAR_EQ_DIR)/clear.status); \
	if [ "$$status" != 0 ]; then \
	  echo "clear-equivalence: the fixed netlist is not proven equal to the patched RTL (exit $$status)"; \
	  grep -h 'diagnosis:\|Found difference' $(CLEAR_EQ_DIR)/clear.out | head -12 || true; \
	  exit 1; \
	fi
	$(CLEAR_EQ_MAP) --netlist $(CLEAR_EQ_NETLIST) --used $(CLEAR_REQUEST_FLOP)=$(CLEAR_REQUEST_REGISTER)

# The faulty copy must be found different. Without the fix's listing the
# request flop has no RTL bit, and a spare flop that the fix left tied
# cannot be listed in its place.
CLEAR_EQ_TIED = spare_state_0_flop0

clear-equivalence-bad: $(CLEAR_EQ_FAULTY) $(CLEAR_EQ_INPUTS)/ref.v
	$(call equivalence,clear_faulty,$(notdir $(CLEAR_EQ_FAULTY)))
	@status=$$(cat $(CLEAR_EQ_DIR)/clear_faulty.status); \
	if [ "$$status" != 1 ]; then \
	  echo "clear-equivalence-bad: the faulty netlist ended with exit $$status, where 1 was expected"; \
	  exit 1; \
	fi; \
	echo "clear-equivalence-bad: the faulty netlist was found different, as it must be"
	@if $(CLEAR_EQ_MAP) --netlist $(CLEAR_EQ_NETLIST) > $(CLEAR_EQ_DIR)/unlisted.txt; then \
	  cat $(CLEAR_EQ_DIR)/unlisted.txt; echo "clear-equivalence-bad: the map passed without the fix's listing"; exit 1; fi
	@cat $(CLEAR_EQ_DIR)/unlisted.txt
	@grep -q "^      $(CLEAR_REQUEST_FLOP): 0 RTL bits, 1 flops" $(CLEAR_EQ_DIR)/unlisted.txt \
	  || { echo "clear-equivalence-bad: the register map failed for another reason"; exit 1; }
	@echo "clear-equivalence-bad: the map without the fix's listing failed, as it must"
	@if $(CLEAR_EQ_MAP) --netlist $(CLEAR_EQ_NETLIST) --used $(CLEAR_EQ_TIED)=$(CLEAR_REQUEST_REGISTER) \
	  > $(CLEAR_EQ_DIR)/tied.txt; then \
	  cat $(CLEAR_EQ_DIR)/tied.txt; echo "clear-equivalence-bad: a tied spare flop was taken as the request"; exit 1; fi
	@cat $(CLEAR_EQ_DIR)/tied.txt
	@grep -q "$(CLEAR_EQ_TIED) is listed as used, but its clock is on its group's tie net" $(CLEAR_EQ_DIR)/tied.txt \
	  || { echo "clear-equivalence-bad: the register map failed for another reason"; exit 1; }
	@echo "clear-equivalence-bad: the map with a tied spare flop listed failed, as it must"
