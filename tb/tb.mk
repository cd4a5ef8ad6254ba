# Testbench targets

include $(ROOT)/tools/sim.mk

TB_TOP   := fis_slice_tb
comma    := ,
TB_RUNS  := workload sameset backpressure cusum wrap overflow reset_core reset_apb reset_both apb vectors mixed \
            reset_core_phase reset_both_phase reset_start reset_apb_phase reset_core_held
TB_MISSES :=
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
RANDOM_START_TESTS := reset_both reset_core reset_start reset_core_phase reset_both_phase reset_apb_phase \
                      reset_core_held

sim-random-start: $(TB_DIR)/files.f
	$(call tb_runs,$(foreach s,1 2 3,$(foreach t,$(RANDOM_START_TESTS),$(t)-start$(s):%test=$(t),%seed=$(s))), \
	  $(SIM_RUN) $(TB_TOP) -f $(TB_DIR)/files.f $(call SIM_RANDOM_START,$$(echo $$name | sed 's/.*start//')))

# SYN flood over three of the longest intervals, about 25 million cycles
sim-long: $(TB_DIR)/files.f
	$(call tb_runs,long:%test=long$(comma)%long_intervals=3,$(SIM_RUN) $(TB_TOP) -f $(TB_DIR)/files.f)

# A group idle across the wrap of the 16-bit interval number, about 67 million cycles
sim-idle-wrap: $(TB_DIR)/files.f
	$(call tb_runs,idle_wrap:%test=idle_wrap$(comma)%seed=$(TB_SEED),$(SIM_RUN) $(TB_TOP) -f $(TB_DIR)/files.f)

# CUSUM detector on its own, with table words preloaded by back door
CUSUM_DIR   := $(BUILD)/cusum
CUSUM_TOP   := cusum_tb
CUSUM_FILES := rtl/fis_pkg.sv rtl/fis_cusum.sv rtl/fis_sram_128x64.sv rtl/fis_clock_gate.sv \
               $(sort $(wildcard sim/*.sv)) tb/cusum_tb.sv
CUSUM_RUNS  := preload:%test=preload contention:%test=contention \
               busy_short:%test=busy$(comma)%busy_intervals=17600 \
               jump:%test=jump jump_drift0:%test=jump$(comma)%drift=0
CUSUM_BAD   := $(CUSUM_DIR)/bad

$(CUSUM_DIR)/files.f: $(CUSUM_FILES)
	@mkdir -p $(CUSUM_DIR)
	@printf '%s\n' $(CUSUM_FILES) > $@

sim-cusum: TB_DIR := $(CUSUM_DIR)
sim-cusum: $(CUSUM_DIR)/files.f
	$(call tb_runs,$(foreach r,$(CUSUM_RUNS),$(r)$(comma)%seed=$(TB_SEED)),$(SIM_RUN) $(CUSUM_TOP) -f $(CUSUM_DIR)/files.f)

# Idle and busy past the repeat of the 16-bit tag, up to 67 million cycles a run
CUSUM_LONG_RUNS := idle_short:%test=idle_short idle_short_drift0:%test=idle_short$(comma)%drift=0 \
                   idle:%test=idle idle_drift0:%test=idle$(comma)%drift=0 \
                   busy:%test=busy busy_drift0:%test=busy$(comma)%drift=0 jump_drift3:%test=jump$(comma)%drift=3

sim-cusum-long: TB_DIR := $(CUSUM_DIR)
sim-cusum-long: $(CUSUM_DIR)/files.f
	$(call tb_runs,$(foreach r,$(CUSUM_LONG_RUNS),$(r)$(comma)%seed=$(TB_SEED)),$(SIM_RUN) $(CUSUM_TOP) -f $(CUSUM_DIR)/files.f)

# Copies of the detector that the bench must fail, each as copy:run:interval. A copy
# counts as caught only when its first failure comes at or after the interval given,
# where its fault can first show. no_high never gives the high tag bits a header's
# value, no_advance never moves an idle tag on, no_cancel lets the move overwrite a
# header's write, and previous is the detector before the high tag bits.
CUSUM_BAD_RUNS  := no_high:busy:65536 no_advance:jump:33488896 no_cancel:jump:33488896 previous:busy:16384
CUSUM_BAD_COPY  := $(foreach r,$(CUSUM_BAD_RUNS),$(word 1,$(subst :, ,$(r))))
CUSUM_PREVIOUS  := bbeb2c8
CUSUM_BAD_FLAGS_previous := $(call SIM_DEFINE,CUSUM_TB_LOW_TAG_ONLY)

# Edit a copy of the detector with sed, and check that the edit took
define cusum_bad_copy
$(CUSUM_BAD)/$(1)/files.f: $(CUSUM_FILES)
	@mkdir -p $$(@D)
	@sed $(2) rtl/fis_cusum.sv > $$(@D)/fis_cusum.sv
	@grep -q $(3) $$(@D)/fis_cusum.sv
	@printf '%s\n' $$(patsubst rtl/fis_cusum.sv,$$(@D)/fis_cusum.sv,$(CUSUM_FILES)) > $$@
endef

$(eval $(call cusum_bad_copy,no_high, \
  "s/assign high_data = clearing_q ? 9'd0 : header_high(result_q.word.tag, interval_q);/assign high_data = 9'd0;/", \
  "assign high_data = 9'd0;"))
$(eval $(call cusum_bad_copy,no_advance, \
  "s/assign advance_write = sweep3_valid_q & sweep3_advance_q & ~sweep3_cancel_q;/assign advance_write = 1'b0;/", \
  "assign advance_write = 1'b0;"))
$(eval $(call cusum_bad_copy,no_cancel, \
  "s/assign advance_write = sweep3_valid_q & sweep3_advance_q & ~sweep3_cancel_q;/assign advance_write = sweep3_valid_q \& sweep3_advance_q;/", \
  "assign advance_write = sweep3_valid_q & sweep3_advance_q;"))

$(CUSUM_BAD)/previous/files.f: $(CUSUM_FILES)
	@mkdir -p $(@D)
	@git -C $(ROOT) show $(CUSUM_PREVIOUS):rtl/fis_cusum.sv > $(@D)/fis_cusum.sv
	@grep -q "assign refresh_write = " $(@D)/fis_cusum.sv
	@printf '%s\n' $(patsubst rtl/fis_cusum.sv,$(@D)/fis_cusum.sv,$(CUSUM_FILES)) > $@

# Passes only when the bench fails on every copy, late enough to be the copy's fault
sim-cusum-bad: $(foreach c,$(CUSUM_BAD_COPY),$(CUSUM_BAD)/$(c)/files.f)
	@mkdir -p $(CUSUM_BAD)/logs; missed=""; \
	$(foreach r,$(CUSUM_BAD_RUNS),run=$(r); copy=$${run%%:*}; test=$$(echo $$run | cut -d: -f2); \
	  floor=$${run##*:}; log=$(CUSUM_BAD)/logs/$$copy.log; \
	  echo "$$copy: run $$test, must fail at interval $$floor or later"; \
	  $(SIM_RUN) $(CUSUM_TOP) $(CUSUM_BAD_FLAGS_$(word 1,$(subst :, ,$(r)))) -f $(CUSUM_BAD)/$$copy/files.f \
	    +test=$$test +seed=$(TB_SEED) > $$log 2>&1; \
	  result=$$(grep '^BENCH' $$log | head -n 1); \
	  seen=$$(echo "$$result" | sed -n 's/^BENCH FAIL interval \([0-9]*\) .*/\1/p'); \
	  if [ -n "$$seen" ] && [ "$$seen" -ge "$$floor" ]; then echo "$$copy $$test: caught, $$result"; \
	  else echo "$$copy $$test: not caught, $${result:-no BENCH line}"; missed="$$missed $$copy"; fi;) \
	if [ -n "$$missed" ]; then echo "bad copies not caught:$$missed"; exit 1; fi

.PHONY: sim sim-misses sim-verilator sim-misses-verilator sim-ways sim-random-start sim-long sim-idle-wrap \
        sim-cusum sim-cusum-long sim-cusum-bad

# Sign-off's surviving mutants, each kept in tb/mutants as a patch of the RTL, named by
# its number in the bank's draw or, with top_, in the top's
# A mutant of a register file's clock gate is proved against the register file unit that holds
# it, with the macro's model inside, for any inputs. The bank and the top then cannot see it
# either. Mutant 104, which the bench catches, must fail its proof.
MUTANT_WORK     := $(BUILD)/tbwork/mutants
MUTANTS_PROVED  := 1 9 20 91 98 105 107
MUTANTS_OPEN    := 5 top_104 cusum/94 cusum/103
MUTANT_BAD      := 104
MUTANT_LIB_DIR  := $(MUTANT_WORK)/libs
MUTANT_CELLS    := asap7sc7p5t_SEQ_RVT_SS_nldm_220123 asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120 \
                   asap7sc7p5t_INVBUF_RVT_SS_nldm_220122

# Unit, clock and candidate parameters of each proof
mutant_unit  = $(if $(filter 5,$(1)),fis_bank,fis_sram_128x64)
mutant_clock = $(if $(filter 5,$(1)),core_clk,clk)
mutant_param = $(patsubst %,-G %,$(MUTANT_PARAM_$(1)))
MUTANT_PARAM_1   := WRITE_MUTANT=1
MUTANT_PARAM_9   := READ_MUTANT=1
MUTANT_PARAM_20  := READ_MUTANT=1
MUTANT_PARAM_91  := WRITE_MUTANT=1
MUTANT_PARAM_98  := READ_MUTANT=2
MUTANT_PARAM_105 := READ_MUTANT=2
MUTANT_PARAM_107 := READ_MUTANT=2
MUTANT_PARAM_104 := READ_MUTANT=3
MUTANT_PARAM_5   := WAYS=2

$(MUTANT_LIB_DIR)/%.lib:
	@mkdir -p $(@D)
	@src=$$(ls $(KIT)/lib/NLDM/$*.lib $(KIT)/lib/NLDM/$*.lib.gz 2>/dev/null | head -n 1); \
	  test -n "$$src" || { echo "mutants: no Liberty $*"; exit 1; }; \
	  case $$src in *.gz) zcat $$src > $@;; *) cp $$src $@;; esac

# Copy the RTL with the register file's model and apply one patch
$(MUTANT_WORK)/%/rtl/applied: tb/mutants/%.patch $(wildcard rtl/*.sv) sim/fakeregfile_128x64.sv
	@rm -rf $(MUTANT_WORK)/$*/rtl && mkdir -p $(MUTANT_WORK)/$*/rtl
	@cp rtl/*.sv sim/fakeregfile_128x64.sv $(MUTANT_WORK)/$*/rtl/
	patch -s -d $(MUTANT_WORK)/$* -p1 < $<
	@touch $@

# Netlist of the mutated unit from the open synthesis, in the kit's cells
$(MUTANT_WORK)/%/netlist.v: $(MUTANT_WORK)/%/rtl/applied $(foreach c,$(MUTANT_CELLS),$(MUTANT_LIB_DIR)/$(c).lib)
	@echo "mutant $*: netlist of $(call mutant_unit,$*) $(MUTANT_PARAM_$*)"
	@cd $(MUTANT_WORK)/$*/rtl && TMPDIR=/tmp yosys -q -l ../netlist.log -p "\
	  read_liberty -lib $(abspath $(MUTANT_LIB_DIR))/$(word 1,$(MUTANT_CELLS)).lib; \
	  read_slang --top $(call mutant_unit,$*) $(call mutant_param,$*) \
	    $$($(PYTHON) $(ROOT)/scripts/rtl_files.py . $(call mutant_unit,$*) | xargs -n 1 basename | awk '!seen[$$0]++' | tr '\n' ' '); \
	  hierarchy -top $(call mutant_unit,$*); synth -flatten -top $(call mutant_unit,$*); \
	  dfflibmap -liberty $(abspath $(MUTANT_LIB_DIR))/$(word 1,$(MUTANT_CELLS)).lib; \
	  abc $(foreach c,$(wordlist 2,3,$(MUTANT_CELLS)),-liberty $(abspath $(MUTANT_LIB_DIR))/$(c).lib); \
	  setundef -zero; opt_clean -purge; write_verilog -noattr -noexpr ../netlist.v" > /dev/null
	@sed -i '/^\s*wire \[7:0\] scan_out;/d' $@

# Prove the mutated unit equal to the unit of the RTL; only exit 0 passes
mutant-proof-%: $(MUTANT_WORK)/%/netlist.v
	@mkdir -p $(MUTANT_WORK)/$*/stages
	@echo "mutant $*: proof of $(call mutant_unit,$*) against the RTL"
	@start=$$(date +%s); \
	  $(EQUIV_RUN) --budget 1500 --top $(call mutant_unit,$*) \
	    --rtl "$(shell $(PYTHON) scripts/rtl_files.py rtl $(call mutant_unit,$*)) sim/fakeregfile_128x64.sv" \
	    $(if $(filter 5,$*),--param WAYS=2 --constant scan_en=0 --constant test_mode=0 --remove-port scan_out) \
	    --netlist $< --stages $(MUTANT_WORK)/$*/stages --libs "$(KIT_LIBS_SS)" --clocks $(call mutant_clock,$*) \
	    --work $(MUTANT_WORK)/$*/equiv > $(MUTANT_WORK)/$*/proof.log 2>&1; status=$$?; \
	  grep -E '^equiv: (PASS|FAIL)' $(MUTANT_WORK)/$*/proof.log; \
	  echo "mutant $*: proof exit $$status after $$(( $$(date +%s) - start )) s"; test $$status -eq 0

mutant-proofs: $(addprefix mutant-proof-,$(MUTANTS_PROVED))

# The proof must fail on a mutant that the bench catches
mutant-proof-bad:
	@if $(MAKE) --no-print-directory mutant-proof-$(MUTANT_BAD); then \
	  echo "mutants: the proof passed mutant $(MUTANT_BAD), which changes the ports"; exit 1; fi
	@echo "mutants: the proof fails on mutant $(MUTANT_BAD), as it must"

# Every bench run on a mutated copy of the RTL; fails when some run catches the mutant
define mutant_sim
	@printf '%s\n' $(MUTANT_WORK)/$(1)/rtl/fis_pkg.sv $(filter-out %/fis_pkg.sv,$(sort $(wildcard $(MUTANT_WORK)/$(1)/rtl/fis_*.sv))) \
	  $(sort $(wildcard sim/*.sv)) tb/fis_tb_model.sv tb/fis_tb_traffic.sv tb/fis_slice_tb.sv > $(MUTANT_WORK)/$(1)/files.f
	$(MAKE) --no-print-directory TB_DIR=$(MUTANT_WORK)/$(1)/bench tb-runs-on \
	  TB_ON_FILES=$(MUTANT_WORK)/$(1)/files.f TB_ON_RUNS="$(TB_RUNS)"
endef

mutant-sim-%: $(MUTANT_WORK)/%/rtl/applied
	$(call mutant_sim,$*)

mutant-sim-status-%: $(MUTANT_WORK)/status/%/rtl/applied
	$(call mutant_sim,status/$*)

tb-runs-on:
	$(call tb_runs,$(foreach t,$(TB_ON_RUNS),$(t):%test=$(t),%seed=$(TB_SEED)),$(SIM_RUN) $(TB_TOP) -f $(TB_ON_FILES))

.PRECIOUS: $(MUTANT_WORK)/%/rtl/applied $(MUTANT_WORK)/%/netlist.v

# Mutants of the status copy in the APB unit (tb/mutants/status). Some run
# must catch each, and a mutant that did not run fails the target too.
MUTANTS_STATUS := $(sort $(basename $(notdir $(wildcard tb/mutants/status/*.patch))))

mutant-sims-status:
	@mkdir -p $(MUTANT_WORK)/status; failed=""; \
	for m in $(MUTANTS_STATUS); do \
	  log=$(MUTANT_WORK)/status/$$m.log; \
	  if $(MAKE) --no-print-directory mutant-sim-status-$$m > $$log 2>&1; then \
	    echo "mutant status/$$m: survives"; failed="$$failed $$m"; \
	  elif grep -q '^failed:' $$log; then \
	    echo "mutant status/$$m: caught by$$(sed -n 's/^failed://p' $$log)"; \
	  else \
	    echo "mutant status/$$m: did not run, see $$log"; failed="$$failed $$m"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "mutants of the status copy not caught:$$failed"; exit 1; fi; \
	echo "mutants of the status copy: all $(words $(MUTANTS_STATUS)) caught"

# Top-level survivors of sign-off that touch the CUSUM tag's high bits
# (tb/mutants/cusum), which only the CUSUM unit testbench reaches. Some run
# must catch each.
MUTANTS_CUSUM := $(sort $(basename $(notdir $(wildcard tb/mutants/cusum/*.patch))))

mutant-sim-cusum-%: TB_DIR = $(MUTANT_WORK)/cusum/$*
mutant-sim-cusum-%: $(MUTANT_WORK)/cusum/%/rtl/applied
	@printf '%s\n' $(patsubst rtl/%,$(MUTANT_WORK)/cusum/$*/rtl/%,$(CUSUM_FILES)) > $(MUTANT_WORK)/cusum/$*/files.f
	$(call tb_runs,$(foreach r,$(CUSUM_RUNS),$(r)$(comma)%seed=$(TB_SEED)),$(SIM_RUN) $(CUSUM_TOP) -f $(MUTANT_WORK)/cusum/$*/files.f)

mutant-sims-cusum:
	@mkdir -p $(MUTANT_WORK)/cusum; failed=""; \
	for m in $(MUTANTS_CUSUM); do \
	  log=$(MUTANT_WORK)/cusum/$$m.log; \
	  if $(MAKE) --no-print-directory mutant-sim-cusum-$$m > $$log 2>&1; then \
	    echo "mutant cusum/$$m: survives"; failed="$$failed $$m"; \
	  elif grep -q '^failed:' $$log; then \
	    echo "mutant cusum/$$m: caught by$$(sed -n 's/^failed://p' $$log)"; \
	  else \
	    echo "mutant cusum/$$m: did not run, see $$log"; failed="$$failed $$m"; \
	  fi; \
	done; \
	if [ -z "$(MUTANTS_CUSUM)" ]; then echo "mutants of the CUSUM tag: no patch found"; exit 1; fi; \
	if [ -n "$$failed" ]; then echo "mutants of the CUSUM tag not caught:$$failed"; exit 1; fi; \
	echo "mutants of the CUSUM tag: all $(words $(MUTANTS_CUSUM)) caught"

.PHONY: mutant-proofs mutant-proof-bad tb-runs-on mutant-sims-status mutant-sims-cusum
