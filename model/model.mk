# =============================================================================
# model.mk : reference model and test case targets
# =============================================================================

MODEL_DIR   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
CASES_DIR   ?= tests/cases
PYTHON      ?= python3

.PHONY: model-test cases cases-check

model-test:
	@mkdir -p $(MODEL_BUILD)
	$(PYTHON) -B $(MODEL_DIR)/test_model.py > $(MODEL_BUILD)/model-test.log 2>&1; \
	status=$$?; cat $(MODEL_BUILD)/model-test.log; exit $$status

cases:
	$(PYTHON) -B $(MODEL_DIR)/gen_cases.py $(CASES_DIR)

# Regenerate into the build folder and compare with the committed cases
cases-check:
	rm -rf $(MODEL_BUILD)/cases
	$(PYTHON) -B $(MODEL_DIR)/gen_cases.py $(MODEL_BUILD)/cases > $(MODEL_BUILD)/cases.log
	for entry in $(MODEL_BUILD)/cases/*; do \
	  diff -r $(CASES_DIR)/$$(basename $$entry) $$entry || exit 1; \
	done
