# CI checks

CI_OUT := $(BUILD)/ci

CI_STEPS := model-test cases signoff-bank signoff-top bank-gpl stage-checks bank-equiv \
            early-bank early-bank-1ghz top-synth early-top early-top-1ghz bank-check

# Targets of other includes that a step needs; a step whose target is missing is skipped
CI_NEEDS := model-test:model-test cases:cases

# Run every step even after a failure, time it and keep its log
ci:
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	targets=$$($(MAKE) --no-print-directory -pq 2>/dev/null | awk '/^# Not a target:/ {skip = 1; next} \
	  /^[a-z][a-z0-9_-]*:/ && !skip {sub(/:.*/, ""); print} {skip = 0}'); \
	for step in $(CI_STEPS); do \
	  need=""; \
	  for pair in $(CI_NEEDS); do [ "$${pair%%:*}" = "$$step" ] && need=$${pair#*:}; done; \
	  if [ -n "$$need" ] && ! echo "$$targets" | grep -qx "$$need"; then \
	    printf '%-16s SKIP   no target %s\n' "$$step" "$$need"; continue; \
	  fi; \
	  log=$(CI_OUT)/$$step.log; \
	  start=$$(date +%s.%N); \
	  $(MAKE) --no-print-directory ci-$$step > $$log 2>&1 < /dev/null; status=$$?; \
	  seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.0f", $$2 - $$1}'); \
	  if [ $$status -eq 0 ]; then \
	    passed=$$((passed + 1)); printf '%-16s PASS %6s s\n' "$$step" "$$seconds"; \
	  else \
	    failed=$$((failed + 1)); printf '%-16s FAIL %6s s  (%s)\n' "$$step" "$$seconds" "$$log"; \
	    tail -n 30 $$log | sed 's/^/    /'; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Model and committed cases
ci-model-test:
	$(MAKE) model-test

ci-cases:
	$(MAKE) cases

# Lock, design, bench, coverage and mutants of each level; only SIGNOFF FAIL or ERROR exits non-zero
ci-signoff-bank:
	$(SIGNOFF) run signoff/fis_bank.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/fis_bank -j 8

ci-signoff-top:
	$(SIGNOFF) run signoff/fis_slice.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/fis_slice -j 8

# Bank through global placement, then its constraints, macros and supplies
ci-bank-gpl:
	$(MAKE) kit bank-gpl

ci-stage-checks:
	ODB=$(abspath $(BANK_OUT)/5_gpl.odb) SDC=$(abspath $(BANK_SDC)) \
	  $(PNR) -threads 4 -exit flow/common/stage_checks.tcl

ci-bank-equiv:
	$(MAKE) bank-equiv

# Constraints and taps of both levels before routing, at each speed grade
ci-early-bank:
	$(SIGNOFF) run signoff/fis_bank.toml --early $(BANK_OUT)/5_gpl.def --out $(CI_OUT)/fis_bank.early

ci-early-bank-1ghz:
	$(SIGNOFF) run signoff/fis_bank_1ghz.toml --early $(BANK_OUT)/5_gpl.def --out $(CI_OUT)/fis_bank_1ghz.early

ci-top-synth:
	$(MAKE) top-synth

ci-early-top:
	$(SIGNOFF) run signoff/fis_slice.toml --early $(BUILD)/fis_slice/1_synth.v --out $(CI_OUT)/fis_slice.early

ci-early-top-1ghz:
	$(SIGNOFF) run signoff/fis_slice_1ghz.toml --early $(BUILD)/fis_slice/1_synth.v --out $(CI_OUT)/fis_slice_1ghz.early

# Floorplan and scan targets of the placed bank
ci-bank-check:
	$(MAKE) bank-check

.PHONY: ci $(addprefix ci-,$(CI_STEPS))
