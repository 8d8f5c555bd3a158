# ============================================================================
# model.mk
# Reference model, its self-test and the case files
# ============================================================================

MODEL_DIR        := model
MODEL_BUILD      := build/model
MODEL_CC         := gcc
MODEL_CFLAGS     := -O2 -std=c99 -Wall -Wextra -Werror
MODEL_CORE       := $(MODEL_DIR)/frg_model.c $(MODEL_DIR)/frg_model.h

MODEL_CASE_DIR   := tests/cases
MODEL_CASE_NAMES := workload backpressure reset_traffic reset_minimum reset_apb drain pause_table edges \
                    enable enable_resets workload_half read_abort saturation_q enable_presetn \
                    clear_word0 clear_ignored clear_drain clear_waiting clear_edge clear_reset clear_presetn \
                    clear_enable clear_request_reset

.PHONY: model cases model-test cases-check

# ----------------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------------
model: $(MODEL_BUILD)/gen_cases $(MODEL_BUILD)/test_model

$(MODEL_BUILD)/gen_cases: $(MODEL_DIR)/gen_cases.c $(MODEL_CORE)
	mkdir -p $(@D)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $(MODEL_DIR)/gen_cases.c $(MODEL_DIR)/frg_model.c

$(MODEL_BUILD)/test_model: $(MODEL_DIR)/test_model.c $(MODEL_CORE)
	mkdir -p $(@D)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $(MODEL_DIR)/test_model.c $(MODEL_DIR)/frg_model.c

# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------
cases: $(MODEL_BUILD)/gen_cases
	mkdir -p $(MODEL_CASE_DIR)
	$(MODEL_BUILD)/gen_cases $(MODEL_CASE_DIR) $(MODEL_CASE_NAMES)

# The committed case files must be what the model generates now.
cases-check: $(MODEL_BUILD)/gen_cases
	rm -rf $(MODEL_BUILD)/cases
	mkdir -p $(MODEL_BUILD)/cases
	$(MODEL_BUILD)/gen_cases $(MODEL_BUILD)/cases $(MODEL_CASE_NAMES) > $(MODEL_BUILD)/cases.log
	@passed=0; failed=0; \
	for name in $(MODEL_CASE_NAMES); do \
	    if cmp -s $(MODEL_BUILD)/cases/$$name.hex $(MODEL_CASE_DIR)/$$name.hex; then \
	        passed=$$((passed + 1)); \
	    else \
	        echo "stale or missing: $(MODEL_CASE_DIR)/$$name.hex"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "cases: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
model-test: $(MODEL_BUILD)/test_model
	$(MODEL_BUILD)/test_model
