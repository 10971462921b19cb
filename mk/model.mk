MODEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MODEL_SOURCE := $(MODEL_ROOT)/model/murphi
MODEL_BUILD := $(MODEL_ROOT)/build/model

# Each verifier is compiled for four threads and must finish within five minutes.
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

define check_model
	rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1).c $(2)
	cc -O2 -mcx16 -pthread -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c
	nice timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || \
	  { tail -n 60 $(MODEL_BUILD)/$(1).log; echo "model $(1) failed, see $(MODEL_BUILD)/$(1).log"; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$(1).log
	@echo "model $(1): $$(grep -o '[0-9]* states' $(MODEL_BUILD)/$(1).log | tail -n 1), no error found"
endef

.PHONY: model
model:
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	sed 's/^  B0_REVISION : false;/  B0_REVISION : true;/' $(MODEL_SOURCE)/probe.m > $(MODEL_BUILD)/probe_b0.m
	grep -q '^  B0_REVISION : true;' $(MODEL_BUILD)/probe_b0.m
	$(call check_model,lookup,$(MODEL_SOURCE)/lookup.m)
	$(call check_model,probe,$(MODEL_SOURCE)/probe.m)
	$(call check_model,probe_b0,$(MODEL_BUILD)/probe_b0.m)
