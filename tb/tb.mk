# Testbench targets

include $(ROOT)/tools/sim.mk

TB_TOP   := fis_slice_tb
TB_RUNS  := workload sameset backpressure cusum wrap overflow reset_core reset_apb reset_both apb vectors mixed \
            reset_core_phase reset_both_phase reset_start
TB_MISSES := reset_apb_phase
TB_DIR   := $(BUILD)/bench
TB_FILES := rtl/fis_pkg.sv $(filter-out rtl/fis_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard sim/*.sv)) \
            tb/fis_tb_model.sv tb/fis_tb_traffic.sv tb/fis_slice_tb.sv
TB_SEED  ?= 1

# Run a list of runs; each argument is "name:plusargs", with + written as %
define tb_runs
	@mkdir -p $(TB_DIR)/logs; failed=""; \
	for run in $(1); do \
	  name=$${run%%:*}; args=$$(echo "$${run#*:}" | tr '%,' '+ '); \
	  log=$(TB_DIR)/logs/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(2) $$args > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  result=$$(grep '^BENCH' $$log | tail -n 1); \
	  if grep -q 'BENCH FAIL' $$log || [ "$$result" != "BENCH PASS" ]; then failed="$$failed $$name"; result="BENCH FAIL"; fi; \
	  printf '%-24s %-12s %6.1f s  %s\n' "$$name" "$$result" "$$seconds" "$$(grep 'FIGURE cycles' $$log)"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
endef

$(TB_DIR)/files.f: $(TB_FILES)
	@mkdir -p $(TB_DIR)
	@printf '%s\n' $(TB_FILES) > $@

# Every run in the simulator
sim: $(TB_DIR)/files.f
	$(call tb_runs,$(foreach t,$(TB_RUNS),$(t):%test=$(t),%seed=$(TB_SEED)),$(SIM_RUN) $(TB_TOP) -f $(TB_DIR)/files.f)
	@echo "listed misses, run by make sim-misses: $(TB_MISSES)"

# Runs that fail on the design as it stands, kept until the design answers them
sim-misses: $(TB_DIR)/files.f
	$(call tb_runs,$(foreach t,$(TB_MISSES),$(t):%test=$(t),%seed=$(TB_SEED)),$(SIM_RUN) $(TB_TOP) -f $(TB_DIR)/files.f)

# Every run built as sign-off builds the bench
$(TB_DIR)/verilator/sim: $(TB_DIR)/files.f
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
	  --top-module $(TB_TOP) -Mdir $(TB_DIR)/verilator -o sim -f $(TB_DIR)/files.f > $(TB_DIR)/verilator.log 2>&1

sim-verilator: $(TB_DIR)/verilator/sim
	$(call tb_runs,$(foreach t,$(TB_RUNS),$(t):%test=$(t),%period_ns=1.12),$(TB_DIR)/verilator/sim)
	@echo "listed misses, run by make sim-misses-verilator: $(TB_MISSES)"

sim-misses-verilator: $(TB_DIR)/verilator/sim
	$(call tb_runs,$(foreach t,$(TB_MISSES),$(t):%test=$(t),%period_ns=1.12),$(TB_DIR)/verilator/sim)

# Other sizes of the table: a copy of the package with another BANK_WAYS, and
# the same ways for the bench's model
$(TB_DIR)/ways%/files.f: $(TB_FILES)
	@mkdir -p $(@D)
	@sed 's/localparam int BANK_WAYS   = 2;/localparam int BANK_WAYS   = $*;/' rtl/fis_pkg.sv > $(@D)/fis_pkg.sv
	@grep -q 'BANK_WAYS   = $*;' $(@D)/fis_pkg.sv
	@printf '%s\n' $(@D)/fis_pkg.sv $(filter-out rtl/fis_pkg.sv,$(TB_FILES)) > $@

sim-ways: $(TB_DIR)/ways1/files.f $(TB_DIR)/ways3/files.f
	$(call tb_runs,$(foreach w,1 3,$(foreach t,sameset workload,$(t)-ways$(w):%test=$(t),%ways=$(w))), \
	  $(SIM_RUN) $(TB_TOP) -f $(TB_DIR)/ways$$(echo $$name | sed 's/.*ways//')/files.f)

# Resets from a random start state of the design; reset_start holds both resets for their
# minimum length from the first clock edges
RANDOM_START_TESTS := reset_both reset_core reset_start reset_core_phase reset_both_phase

sim-random-start: $(TB_DIR)/files.f
	$(call tb_runs,$(foreach s,1 2 3,$(foreach t,$(RANDOM_START_TESTS),$(t)-start$(s):%test=$(t),%seed=$(s))), \
	  $(SIM_RUN) $(TB_TOP) -f $(TB_DIR)/files.f $(call SIM_RANDOM_START,$$(echo $$name | sed 's/.*start//')))

# SYN flood over three of the longest intervals, about 25 million cycles
sim-long: $(TB_DIR)/files.f
	$(call tb_runs,long:%test=long,%long_intervals=3,$(SIM_RUN) $(TB_TOP) -f $(TB_DIR)/files.f)

.PHONY: sim sim-misses sim-verilator sim-misses-verilator sim-ways sim-random-start sim-long
