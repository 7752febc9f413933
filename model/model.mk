MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MURPHI_MODELS := context_ownership chunker_state
PYTHON ?= python3

.PHONY: model model-check

# MURPHI MODELS
# Each verifier must finish within five minutes, and any error, deadlock or
# failed liveness property fails the target.
model:
	@command -v rumur >/dev/null || { echo "rumur not found: install the Debian package rumur"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	@set -e; for name in $(MURPHI_MODELS); do \
	  rumur --quiet --threads 4 --output $(MODEL_BUILD)/$$name.c $(MODEL_DIR)/murphi/$$name.m; \
	  $(CC) -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread; \
	  if ! timeout 300 $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    grep -v 'further liveness' $(MODEL_BUILD)/$$name.log | tail -n 60; \
	    echo "$$name: FAILED"; exit 1; \
	  fi; \
	  echo "$$name: $$(grep -E 'states, .* rules fired' $(MODEL_BUILD)/$$name.log | tr -s ' \t' ' ')"; \
	done

# PYTHON REFERENCE MODEL
model-check:
	$(PYTHON) -B $(MODEL_DIR)/check_model.py
	$(PYTHON) -B $(MODEL_DIR)/mean_chunk.py
