# =============================================================================
# model.mk : reference model and test case targets
# =============================================================================

MODEL_DIR   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
CASES_DIR   ?= tests/cases
PYTHON      ?= python3

.PHONY: model-test cases cases-built

model-test:
	@mkdir -p $(MODEL_BUILD)
	$(PYTHON) -B $(MODEL_DIR)/test_model.py > $(MODEL_BUILD)/model-test.log 2>&1; \
	status=$$?; cat $(MODEL_BUILD)/model-test.log; exit $$status

cases:
	$(PYTHON) -B $(MODEL_DIR)/gen_cases.py $(CASES_DIR)

# Regenerated into the build folder, where sign-off's rebuilt check
# compares them with the committed cases
cases-built:
	rm -rf $(MODEL_BUILD)/cases
	mkdir -p $(MODEL_BUILD)
	$(PYTHON) -B $(MODEL_DIR)/gen_cases.py $(MODEL_BUILD)/cases > $(MODEL_BUILD)/cases.log
