# Reference model, directed cases and Murphi models

MODEL_BUILD  := $(BUILD)/model
MURPHI_BUILD := $(MODEL_BUILD)/murphi
RUMUR        ?= rumur
MURPHI_CC    ?= cc
MURPHI_CFLAGS := -std=c11 -O2 -mcx16 -pthread
MURPHI_LIMIT := 300

# bank pipeline variants: name, sets, ways, flows per set
BANK_VARIANTS := bank_pipeline:1:2:3 bank_pipeline_ways1:1:1:2 bank_pipeline_sets2:2:1:1

model-test:
	$(PYTHON) -m pytest -v model/test_fis_model.py

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases
	@if ! git diff --quiet HEAD -- tests/cases || [ -n "$$(git ls-files --others --exclude-standard -- tests/cases)" ]; then \
		git status --short -- tests/cases; \
		echo "cases: tests/cases differs from the committed files"; exit 1; \
	fi
	@echo "cases: tests/cases matches the generator"

model: model-messages model-bank

model-messages:
	@command -v $(RUMUR) >/dev/null || { echo "model: rumur not found (apt-get install rumur)"; exit 1; }
	mkdir -p $(MURPHI_BUILD)
	$(RUMUR) --threads 2 --output $(MURPHI_BUILD)/messages.c model/murphi/messages.m
	$(MURPHI_CC) $(MURPHI_CFLAGS) -o $(MURPHI_BUILD)/messages $(MURPHI_BUILD)/messages.c
	timeout $(MURPHI_LIMIT) $(MURPHI_BUILD)/messages > $(MURPHI_BUILD)/messages.log 2>&1 \
		|| { tail -40 $(MURPHI_BUILD)/messages.log; exit 1; }
	@grep -A2 'State Space Explored' $(MURPHI_BUILD)/messages.log | tail -1

# the variants change only the size constants
model-bank:
	@command -v $(RUMUR) >/dev/null || { echo "model: rumur not found (apt-get install rumur)"; exit 1; }
	mkdir -p $(MURPHI_BUILD)
	@set -e; for variant in $(BANK_VARIANTS); do \
		name=$${variant%%:*}; sizes=$${variant#*:}; \
		sets=$${sizes%%:*}; sizes=$${sizes#*:}; ways=$${sizes%%:*}; flows=$${sizes#*:}; \
		echo "model: $$name with $$sets set(s), $$ways way(s), $$flows flow(s) per set"; \
		sed -e "s/^  SETS: .*;/  SETS: $$sets;/" -e "s/^  WAYS: .*;/  WAYS: $$ways;/" \
		    -e "s/^  FLOWS: .*;/  FLOWS: $$flows;/" model/murphi/bank_pipeline.m > $(MURPHI_BUILD)/$$name.m; \
		$(RUMUR) --threads 2 --pack-state off --output $(MURPHI_BUILD)/$$name.c $(MURPHI_BUILD)/$$name.m; \
		$(MURPHI_CC) $(MURPHI_CFLAGS) -o $(MURPHI_BUILD)/$$name $(MURPHI_BUILD)/$$name.c; \
		timeout $(MURPHI_LIMIT) $(MURPHI_BUILD)/$$name > $(MURPHI_BUILD)/$$name.log 2>&1 \
			|| { tail -40 $(MURPHI_BUILD)/$$name.log; exit 1; }; \
		grep -A2 'State Space Explored' $(MURPHI_BUILD)/$$name.log | tail -1; \
	done

.PHONY: model-test cases model model-messages model-bank
