# =============================================================================
# model.mk : reference model and test case targets
# =============================================================================

MODEL_DIR   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
PYTHON      ?= python3

.PHONY: model-test

model-test:
	@mkdir -p $(MODEL_BUILD)
	$(PYTHON) -B $(MODEL_DIR)/test_model.py > $(MODEL_BUILD)/model-test.log 2>&1; \
	status=$$?; cat $(MODEL_BUILD)/model-test.log; exit $$status
