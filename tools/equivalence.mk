# ============================================================================
# equivalence.mk
# Equivalence of the placed netlist with the RTL
# ============================================================================

EQUIVALENCE_TOOL := eqcheck

# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so it runs in the resolved build folder with its inputs in in/.
EQ_DIR      = $(BUILD_DIR)/eqcheck
EQ_INPUTS   = $(EQ_DIR)/in
EQ_JOB      = $(PROJECT_ROOT)/tools/eqcheck_job.yaml
EQ_STAGES   = $(SYNTH_DIR)/stages

PLACED_NETLIST     = $(EQ_INPUTS)/frg_slice_placed.v
SCAN_FREE_NETLIST  = $(EQ_INPUTS)/frg_slice.v
REFERENCE          = $(EQ_INPUTS)/ref.v
FAULTY_NETLIST     = $(EQ_INPUTS)/frg_slice_faulty.v

# Libraries as synthesis reads them, slow corner, first flavour first
EQ_LIB_DIR   = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBERTY   = $(realpath $(foreach flavour,$(FLAVOURS),$(foreach group,SEQ INVBUF SIMPLE AO OA, \
  $(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))) \
  $(EQ_LIB_DIR)/$(SRAM_MACRO).lib)

EQ_EMPTY        :=
EQ_SPACE        := $(EQ_EMPTY) $(EQ_EMPTY)
EQ_COMMA        := ,
EQ_LIBERTY_LIST  = $(subst $(EQ_SPACE),$(EQ_COMMA)$(EQ_SPACE),$(strip $(patsubst %,'%',$(EQ_LIBERTY))))

.PHONY: equivalence equivalence-bad

# ----------------------------------------------------------------------------
# Placed netlist and its copy without scan outputs
# ----------------------------------------------------------------------------
$(PLACED_NETLIST) $(SCAN_FREE_NETLIST) &: $(PLACED_DB) $(PROJECT_ROOT)/flow/placed_netlist.tcl
	@mkdir -p $(EQ_INPUTS)
	PLACED_DB=$(PLACED_DB) PLACED_NETLIST=$(PLACED_NETLIST).new SCAN_FREE_NETLIST=$(SCAN_FREE_NETLIST).new \
	  $(call layout_session,$(PROJECT_ROOT)/flow/placed_netlist.tcl,$(EQ_DIR)/placed_netlist.log)
	@mv $(PLACED_NETLIST).new $(PLACED_NETLIST)
	@mv $(SCAN_FREE_NETLIST).new $(SCAN_FREE_NETLIST)

# ----------------------------------------------------------------------------
# Reference from the RTL
# ----------------------------------------------------------------------------
# The SRAMs and clock gates are library cells, so the reference keeps them
# as instances and the check compares them at their pins.
# $(call write_reference,reference,RTL files,folder of its log and findings)
define write_reference
	@mkdir -p $(dir $(1))
	$(SYNTHESIS_TOOL) ref --top frg_slice --threads $(NUM_CORES) $(addprefix --lib ,$(EQ_LIBERTY)) \
	  --remove-port scan_out --findings $(3)/ref.findings -o $(1) $(2) \
	  > $(3)/ref.log 2>&1 || { tail -20 $(3)/ref.log; exit 1; }
	@grep -E '^(x|z|undriven|latch|full_case|parallel_case) ' $(3)/ref.findings \
	  | sed 's/^/reference finding: /' || true
endef

$(REFERENCE): $(RTL_FILES) $(PROJECT_ROOT)/$(DESIGN_JSON)
	$(call write_reference,$@,$(RTL_FILES),$(EQ_DIR))

# ----------------------------------------------------------------------------
# Faulty copy for the negative test
# ----------------------------------------------------------------------------
$(FAULTY_NETLIST): $(SCAN_FREE_NETLIST) $(PROJECT_ROOT)/tests/cases/gate_swap.py
	$(PYTHON) $(PROJECT_ROOT)/tests/cases/gate_swap.py $< $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# $(call equivalence,job name,candidate file) writes the job and runs it,
# and leaves the exit code in job name.status.
define equivalence
	@test -f $(EQ_STAGES)/hints.lec || { echo "eqcheck: no synthesis stages in $(EQ_STAGES)"; exit 1; }
	@test -n "$(EQ_LIBERTY)" || { echo "eqcheck: no libraries in $(EQ_LIB_DIR)"; exit 1; }
	@sed -e 's|@CANDIDATE@|$(2)|' -e 's|@NAME@|$(1)|' -e 's|@THREADS@|$(NUM_CORES)|' \
	  -e "s|@HINTS@|$$(realpath $(EQ_STAGES))|" \
	  -e "s|@LIBERTY@|$(EQ_LIBERTY_LIST)|" \
	  $(EQ_JOB) > $(EQ_DIR)/$(1).yaml
	@cd "$$(realpath $(EQ_DIR))" && rm -f $(1).json $(1).log $(1).status && \
	  if $(EQUIVALENCE_TOOL) --config $(1).yaml > $(1).out 2>&1; then echo 0 > $(1).status; \
	  else echo $$? > $(1).status; fi
	@grep -h 'Verdict:' $(EQ_DIR)/$(1).out | sed 's/.*Verdict: /$(1): /' \
	  || { echo "$(1): no verdict, last lines of $(EQ_DIR)/$(1).out:"; tail -20 $(EQ_DIR)/$(1).out; }
endef

# Only exit 0 is a proof. Exit 2 (no answer) can hide a real difference.
equivalence: $(SCAN_FREE_NETLIST) $(REFERENCE)
	$(call equivalence,placed,$(notdir $(SCAN_FREE_NETLIST)))
	@status=$$(cat $(EQ_DIR)/placed.status); \
	if [ "$$status" != 0 ]; then \
	  echo "equivalence: the placed netlist is not proven equal to the RTL (exit $$status)"; \
	  grep -h 'diagnosis:\|Found difference' $(EQ_DIR)/placed.out | head -12 || true; \
	  exit 1; \
	fi
	$(PYTHON) $(PROJECT_ROOT)/tools/register_map.py --reference $(REFERENCE) --netlist $(SCAN_FREE_NETLIST)

# The faulty copy must be found different (exit 1), not merely left unproven.
# The register map must reject a renamed flop, and a spare flop whose clock
# pin was moved from its tie net to clk, since that flop has no RTL bit.
equivalence-bad: $(FAULTY_NETLIST) $(REFERENCE)
	$(call equivalence,faulty,$(notdir $(FAULTY_NETLIST)))
	@status=$$(cat $(EQ_DIR)/faulty.status); \
	if [ "$$status" != 1 ]; then \
	  echo "equivalence-bad: the faulty netlist ended with exit $$status, where 1 was expected"; \
	  exit 1; \
	fi; \
	grep -h 'Found difference for' $(EQ_DIR)/faulty.out | sed 's/.*Found/Found/' | head -1 || true; \
	echo "equivalence-bad: the faulty netlist was found different, as it must be"
	@sed '0,/u_apb\.addr_q\[4\]/s//u_apb.addr_copy_q[4]/' $(SCAN_FREE_NETLIST) > $(EQ_DIR)/renamed_flop.v
	@if $(PYTHON) $(PROJECT_ROOT)/tools/register_map.py --reference $(REFERENCE) \
	  --netlist $(EQ_DIR)/renamed_flop.v; then \
	  echo "equivalence-bad: a netlist with a renamed flop passed the register map"; exit 1; \
	fi
	@echo "equivalence-bad: the netlist with a renamed flop failed the register map, as it must"
	@sed 's/\(spare_state_0_flop0 (\.CLK(\)spare_state_0_low)/\1clk)/' $(SCAN_FREE_NETLIST) > $(EQ_DIR)/clocked_spare.v
	@if $(PYTHON) $(PROJECT_ROOT)/tools/register_map.py --reference $(REFERENCE) \
	  --netlist $(EQ_DIR)/clocked_spare.v > $(EQ_DIR)/clocked_spare.txt; then \
	  cat $(EQ_DIR)/clocked_spare.txt; \
	  echo "equivalence-bad: a netlist with a spare flop on clk passed the register map"; exit 1; \
	fi
	@cat $(EQ_DIR)/clocked_spare.txt
	@grep -q "^      spare_state_0_flop0: 0 RTL bits, 1 flops" $(EQ_DIR)/clocked_spare.txt \
	  || { echo "equivalence-bad: the register map failed for another reason"; exit 1; }
	@echo "equivalence-bad: the netlist with a spare flop on clk failed the register map, as it must"

# ----------------------------------------------------------------------------
# Final netlist of the layout
# ----------------------------------------------------------------------------
# The netlist of the ECO stage's database, with its clock tree, repair and
# hold buffers and the chains stitched again, is proven equal to the RTL
# the same way, and its flops pass the register map.
FINAL_EQ_DB        = $(ECO_RESULTS)/6_final.odb
FINAL_NETLIST      = $(EQ_INPUTS)/frg_slice_final.v
FINAL_SCAN_NETLIST = $(EQ_INPUTS)/frg_slice_final_scan.v
FINAL_FAULTY       = $(EQ_INPUTS)/frg_slice_final_faulty.v

.PHONY: equivalence-final equivalence-final-bad

$(FINAL_SCAN_NETLIST) $(FINAL_NETLIST) &: $(FINAL_EQ_DB) $(PROJECT_ROOT)/flow/placed_netlist.tcl
	@mkdir -p $(EQ_INPUTS)
	PLACED_DB=$(FINAL_EQ_DB) PLACED_NETLIST=$(FINAL_SCAN_NETLIST).new SCAN_FREE_NETLIST=$(FINAL_NETLIST).new \
	  $(call layout_session,$(PROJECT_ROOT)/flow/placed_netlist.tcl,$(EQ_DIR)/final_netlist.log)
	@mv $(FINAL_SCAN_NETLIST).new $(FINAL_SCAN_NETLIST)
	@mv $(FINAL_NETLIST).new $(FINAL_NETLIST)

# In the ram32 build the first AND2 of tile 0 is in the chip enable of the
# wrapper's clock gate, where the checker finds no relation between the
# registers and gives no answer, so the final netlist's copy changes a gate
# of the drain.
$(FINAL_FAULTY): $(FINAL_NETLIST) $(PROJECT_ROOT)/tests/cases/gate_swap.py
	$(PYTHON) $(PROJECT_ROOT)/tests/cases/gate_swap.py --scope '\u_drain.' $< $@

equivalence-final: $(FINAL_NETLIST) $(REFERENCE)
	$(call equivalence,final,$(notdir $(FINAL_NETLIST)))
	@status=$$(cat $(EQ_DIR)/final.status); \
	if [ "$$status" != 0 ]; then \
	  echo "equivalence-final: the final netlist is not proven equal to the RTL (exit $$status)"; \
	  grep -h 'diagnosis:\|Found difference' $(EQ_DIR)/final.out | head -12 || true; \
	  exit 1; \
	fi
	$(PYTHON) $(PROJECT_ROOT)/tools/register_map.py --reference $(REFERENCE) --netlist $(FINAL_NETLIST)

# A gate swapped in a copy of the final netlist must not be proven equal.
# On the ram64 build eqcheck finds the difference (exit 1). On the ram32
# build it finds no relation between the registers of the faulty copy and
# gives no answer (exit 2), which equivalence-final fails as well; that is
# reported, since it shows no counterexample.
equivalence-final-bad: $(FINAL_FAULTY) $(REFERENCE)
	$(call equivalence,final_faulty,$(notdir $(FINAL_FAULTY)))
	@status=$$(cat $(EQ_DIR)/final_faulty.status); \
	case "$$status" in \
	  1) grep -h 'Found difference for' $(EQ_DIR)/final_faulty.out | sed 's/.*Found/Found/' | head -1 || true; \
	     echo "equivalence-final-bad: the faulty final netlist was found different, as it must be" ;; \
	  2) echo "equivalence-final-bad: the faulty final netlist was not proven equal (exit 2, no counterexample)," \
	       "so equivalence-final rejects it" ;; \
	  *) echo "equivalence-final-bad: the faulty netlist ended with exit $$status, where 1 or 2 was expected"; \
	     exit 1 ;; \
	esac
