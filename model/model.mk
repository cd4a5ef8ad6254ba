# Reference model, directed cases and Murphi models

MODEL_BUILD  := $(BUILD)/model
MURPHI_BUILD := $(MODEL_BUILD)/murphi
# rumur: the one on PATH, or else Debian's package unpacked into the build
# folder (apt-get download needs no root; Debian's own libraries are found
# on the system)
RUMUR_ROOT   := $(abspath $(MODEL_BUILD)/rumur)
RUMUR_DEB    ?= rumur
RUMUR        ?= $(or $(shell command -v rumur 2>/dev/null),$(RUMUR_ROOT)/usr/bin/rumur)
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

# fetched only when PATH has no rumur; a failed fetch or a binary that does
# not start fails the target
$(RUMUR_ROOT)/usr/bin/rumur:
	rm -rf $(RUMUR_ROOT)
	mkdir -p $(RUMUR_ROOT)/deb
	cd $(RUMUR_ROOT)/deb && { apt-get download -q -o APT::Sandbox::User=root $(RUMUR_DEB) \
	  || { [ "$$(id -u)" = 0 ] && apt-get update -q && apt-get download -q -o APT::Sandbox::User=root $(RUMUR_DEB); }; } \
	  || { echo "model: rumur is not on PATH and Debian's package could not be fetched (apt-get download $(RUMUR_DEB))"; exit 1; }
	dpkg-deb -x $(RUMUR_ROOT)/deb/$(RUMUR_DEB)_*.deb $(RUMUR_ROOT)
	$@ --version

model-messages: | $(RUMUR)
	$(RUMUR) --version
	mkdir -p $(MURPHI_BUILD)
	$(RUMUR) --threads 2 --output $(MURPHI_BUILD)/messages.c model/murphi/messages.m
	$(MURPHI_CC) $(MURPHI_CFLAGS) -o $(MURPHI_BUILD)/messages $(MURPHI_BUILD)/messages.c
	timeout $(MURPHI_LIMIT) $(MURPHI_BUILD)/messages > $(MURPHI_BUILD)/messages.log 2>&1 \
		|| { tail -40 $(MURPHI_BUILD)/messages.log; exit 1; }
	@grep -A2 'State Space Explored' $(MURPHI_BUILD)/messages.log | tail -1

# the variants change only the size constants
model-bank: | $(RUMUR)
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
