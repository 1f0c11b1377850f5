# Reference model, its test and the testbench vectors

BUILD ?= build
MODEL_BUILD := $(BUILD)/model
MODEL_CC := gcc
# One source for the array width: the RTL package
MAC_COLS := $(shell sed -n 's/.*localparam int MAC_COLS = \([0-9]*\);.*/\1/p' rtl/mxu_pkg.sv)
ifeq ($(MAC_COLS),)
$(error MAC_COLS not found in rtl/mxu_pkg.sv)
endif
MODEL_CFLAGS := -std=c11 -O2 -Wall -Wextra -Werror -DMXU_MAC_COLS=$(MAC_COLS)
MODEL_SOURCES := model/mxu_model.c model/mxu_model.h rtl/mxu_pkg.sv
MODEL_CASES := tests/cases

.PHONY: model cases cases-check model-fault

$(MODEL_BUILD)/test_model: model/test_model.c $(MODEL_SOURCES)
	@mkdir -p $(@D)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ model/test_model.c model/mxu_model.c

$(MODEL_BUILD)/gen_cases: model/gen_cases.c $(MODEL_SOURCES)
	@mkdir -p $(@D)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ model/gen_cases.c model/mxu_model.c

$(MODEL_BUILD)/fault/test_model: model/test_model.c $(MODEL_SOURCES)
	@mkdir -p $(@D)
	$(MODEL_CC) $(MODEL_CFLAGS) -DMXU_FAULT_RENORM -o $@ model/test_model.c model/mxu_model.c

model: $(MODEL_BUILD)/test_model
	$(MODEL_BUILD)/test_model

cases: $(MODEL_BUILD)/gen_cases
	$(MODEL_BUILD)/gen_cases $(MODEL_CASES)

# Fails when the committed vectors differ from what the model gives now
cases-check: $(MODEL_BUILD)/gen_cases
	rm -rf $(MODEL_BUILD)/cases
	$(MODEL_BUILD)/gen_cases $(MODEL_BUILD)/cases
	diff -r $(MODEL_CASES) $(MODEL_BUILD)/cases

# The test must catch a renormalization without the R_i + 1 limit. Only
# exit status 1 counts, so that a crash of the faulty build is not taken
# for a caught fault.
model-fault: $(MODEL_BUILD)/fault/test_model
	@$(MODEL_BUILD)/fault/test_model > $(MODEL_BUILD)/fault/test_model.log; \
	status=$$?; \
	tail -n 1 $(MODEL_BUILD)/fault/test_model.log; \
	if [ $$status -eq 1 ]; then \
	    echo "model-fault: the faulty model fails its test, as intended"; \
	else \
	    echo "model-fault: the faulty model gave exit status $$status, expected 1"; \
	    exit 1; \
	fi
