# Sign-off of both levels and the project's own checks

ifndef SIM_GATE_RUN
include $(ROOT)/tools/sim.mk
endif

OWN_OUT     := $(BUILD)/own
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
LVT_MODELS  := $(OWN_OUT)/lvt_cells.v
BANK_FINAL  := $(BUILD)/fis_bank/10_final
TOP_DIR     := $(BUILD)/fis_slice

# Latest stitched netlist of the top, the final one once it exists
TOP_SCAN_NETLIST = $(firstword $(wildcard $(TOP_DIR)/10_final.v $(TOP_DIR)/9_route.v $(TOP_DIR)/6_place.v $(TOP_DIR)/5_gpl.v))

$(LVT_MODELS): scripts/lvt_models.py
	$(PYTHON) scripts/lvt_models.py --cells $(CELL_MODELS) --out $@

# Scan shift through every chain of a netlist
scan_flush = $(PYTHON) scripts/scan_flush.py --cells $(CELL_MODELS) --model $(LVT_MODELS) \
  --model sim/fakeregfile_128x64.sv --simulator "$(SIM_GATE_RUN)"

bank-scan-sim: $(LVT_MODELS)
	$(scan_flush) --top fis_bank --netlist $(BANK_FINAL).v --chains $(BUILD)/fis_bank/scan_chains.txt \
	  --expect 8 --work $(OWN_OUT)/scan_bank

top-scan-sim: $(LVT_MODELS)
	@test -n "$(TOP_SCAN_NETLIST)" || (echo "FAIL scan: the top has no stitched netlist"; exit 1)
	@test "$(notdir $(TOP_SCAN_NETLIST))" = 10_final.v || \
	  echo "scan: the top is not final yet, so its chains are flushed on $(TOP_SCAN_NETLIST)"
	$(scan_flush) --top fis_slice --netlist $(TOP_SCAN_NETLIST) --netlist $(BANK_FINAL).v \
	  --chains $(TOP_DIR)/scan_chains.txt --chains $(BUILD)/fis_bank/scan_chains.txt@0,8,16,24 \
	  --expect 48 --work $(OWN_OUT)/scan_top

# The flush must fail on a bank copy in which one flop takes its scan input from its data input
bank-scan-sim-bad: $(LVT_MODELS)
	@mkdir -p $(OWN_OUT)/scan_bad
	perl -0pe 's/(SDFHx1_ASAP7_75t_R \\input_request\[101\]\$$_DFF_P_\s*\(.*?\.D\((\S+?)\),.*?\.SI\()[^)]*\)/$$1$$2)/s' \
	  $(BANK_FINAL).v > $(OWN_OUT)/scan_bad/10_final.v
	@! cmp -s $(BANK_FINAL).v $(OWN_OUT)/scan_bad/10_final.v || (echo "the copy was not rewired"; exit 1)
	@if $(scan_flush) --top fis_bank --netlist $(OWN_OUT)/scan_bad/10_final.v \
	  --chains $(BUILD)/fis_bank/scan_chains.txt --expect 8 --work $(OWN_OUT)/scan_bad; then \
	  echo "the flush passed a broken chain"; exit 1; fi

# Four-state runs from X through both resets
XCHECK_SLICE_FILES = $(TOP_RTL) $(sort $(wildcard sim/*.sv)) tb/xcheck_slice_tb.sv
XCHECK_BANK_FILES  = $(sort $(wildcard $(CELL_MODELS)/asap7sc7p5t_*_RVT_*.v)) $(LVT_MODELS) \
                     sim/fakeregfile_128x64.sv $(BANK_FINAL).v tb/xcheck_bank_tb.sv

# Run one four-state bench on a file list and judge its last line
define xcheck_run
	@mkdir -p $(OWN_OUT)/xcheck
	@printf '%s\n' $(3) > $(OWN_OUT)/xcheck/$(1).f
	@echo "xcheck: $(1) on $(words $(3)) files"
	@$(2) $(1)_tb -f $(OWN_OUT)/xcheck/$(1).f > $(OWN_OUT)/xcheck/$(1).log 2>&1; \
	  grep -E '^(xcheck|XCHECK)' $(OWN_OUT)/xcheck/$(1).log; \
	  grep -q '^XCHECK PASS' $(OWN_OUT)/xcheck/$(1).log || (tail -5 $(OWN_OUT)/xcheck/$(1).log; exit 1)
endef

xcheck: $(LVT_MODELS)
	$(call xcheck_run,xcheck_slice,$(SIM_RUN),$(XCHECK_SLICE_FILES))
	$(call xcheck_run,xcheck_bank,$(SIM_GATE_RUN),$(XCHECK_BANK_FILES))

# The check must fail on a copy of the RTL whose queue head valid has no reset
xcheck-bad:
	@mkdir -p $(OWN_OUT)/xcheck_bad
	sed '/head_valid_q <= 1.b0;/d' rtl/fis_queue.sv > $(OWN_OUT)/xcheck_bad/fis_queue.sv
	@! cmp -s rtl/fis_queue.sv $(OWN_OUT)/xcheck_bad/fis_queue.sv || (echo "the copy was not changed"; exit 1)
	@if $(MAKE) --no-print-directory OWN_OUT=$(OWN_OUT)/xcheck_bad xcheck-slice-only \
	  XCHECK_SLICE_FILES="$(subst rtl/fis_queue.sv,$(OWN_OUT)/xcheck_bad/fis_queue.sv,$(XCHECK_SLICE_FILES))"; then \
	  echo "the check passed a register without reset"; exit 1; fi

xcheck-slice-only:
	$(call xcheck_run,xcheck_slice,$(SIM_RUN),$(XCHECK_SLICE_FILES))

# Flat timing of the top with its banks, one session a corner and mode: the
# functional mode at each speed grade, the shift mode once because its
# constraints are the same at both
TOP_TIMING_NETLIST = $(firstword $(wildcard $(TOP_DIR)/10_final.v $(TOP_DIR)/6_place.v))
TOP_TIMING_SPEF    = $(wildcard $(TOP_DIR)/10_final.spef)
CLOCK_SLEW_LIMIT  := $(if $(shell grep -l -e '-clock_path' constraints/*.sdc 2>/dev/null),1,0)
FLAT_RUNS         := $(addprefix func_,$(GRADES)) shift

# One session of the run named in the shell, its report and log named after the run
flat_timing = rm -f $(OWN_OUT)/flat/$(1)_$$run.log $(OWN_OUT)/flat/$(1)_$$run.rpt; \
  CORNER=$(1) MODE=$$mode GRADE=$$grade LIBS="$(KIT_LIBS_$(1)) $(KIT_SRAM_LIB)" \
  TOP_NETLIST=$(TOP_TIMING_NETLIST) TOP_SPEF=$(TOP_TIMING_SPEF) PROPAGATED=$(if $(TOP_TIMING_SPEF),1,0) \
  BOUNDARY_SPEF=$(OWN_OUT)/flat/boundary.spef \
  BANK_NETLIST=$(BANK_FINAL).v BANK_SPEF=$(BANK_FINAL).spef SDC=$$sdc \
  REPORT=$(OWN_OUT)/flat/$(1)_$$run.rpt CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
  sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl > $(OWN_OUT)/flat/$(1)_$$run.log 2>&1

# Both corners of a run side by side, then each session's verdict. A session
# counts as passed only on its pass line with exit status 0, so one that
# stopped early or never started fails.
flat-timing: $(GRADE_SDCS)
	@mkdir -p $(OWN_OUT)/flat
	@test -n "$(TOP_TIMING_NETLIST)" || (echo "FAIL flat: the top has no netlist"; exit 1)
	@echo "flat: top $(TOP_TIMING_NETLIST), banks $(BANK_FINAL).v"
	@if [ -n "$(TOP_TIMING_SPEF)" ]; then \
	  $(PYTHON) scripts/boundary_spef.py --top $(TOP_TIMING_SPEF) --block $(BANK_FINAL).spef \
	    --master fis_bank --out $(OWN_OUT)/flat/boundary.spef || exit 1; fi
	@failed=0; \
	for run in $(FLAT_RUNS); do \
	  mode=$${run%%_*}; grade=$${run#$$mode}; grade=$${grade#_}; \
	  if [ $$mode = func ]; then sdc=$(GRADE_SDC_DIR)/$$grade/fis_slice.func.sdc; \
	  else sdc=constraints/fis_slice.$$mode.sdc; fi; \
	  echo "flat: $$mode$${grade:+ at $$grade} from $$sdc"; \
	  ( $(call flat_timing,SS) ) & ss_pid=$$!; \
	  ( $(call flat_timing,FF) ) & ff_pid=$$!; \
	  wait $$ss_pid; status_SS=$$?; wait $$ff_pid; status_FF=$$?; \
	  for corner in SS FF; do \
	    log=$(OWN_OUT)/flat/$${corner}_$$run.log; eval status=\$$status_$$corner; \
	    grep -E '^(flat: [A-Z]{2} |pass|FAIL)' $$log 2>/dev/null; \
	    if ! grep -q '^pass flat' $$log 2>/dev/null; then \
	      failed=1; \
	      grep -q '^FAIL flat' $$log 2>/dev/null || { grep -E '^Error' $$log 2>/dev/null | tail -3; \
	        echo "FAIL flat: $$corner $$mode$${grade:+ at $$grade}: no verdict in $$log, exit status $$status"; }; \
	    elif [ $$status -ne 0 ]; then \
	      failed=1; echo "FAIL flat: $$corner $$mode$${grade:+ at $$grade}: exit status $$status after its pass line"; \
	    fi; \
	  done; \
	done; \
	test $$failed -eq 0

# How long the routed bank keeps its results after its mean register clock,
# at SS and FF, against what its constraints promise the top (the minimum
# output delay on its result ports). Flat timing's boundary figures give
# what the top's merge registers need. Hold does not depend on the period,
# so the 893 MHz constraints serve both grades.
RESULT_HOLD_SDC ?= $(GRADE_SDC_DIR)/893mhz/fis_bank.func.sdc
result_hold = log=$(OWN_OUT)/result_hold/$(1).log; \
  CORNER=$(1) LIBS="$(KIT_LIBS_$(1)) $(KIT_SRAM_LIB)" NETLIST=$(BANK_FINAL).v SPEF=$(BANK_FINAL).spef \
    SDC=$(RESULT_HOLD_SDC) sta -no_init -no_splash -threads 2 -exit scripts/result_hold.tcl > $$log 2>&1; status=$$?; \
  grep -E '^(result_hold|FAIL)' $$log; \
  if [ $$status -ne 0 ] || ! grep -q '^result_hold: .*promises' $$log; then failed=1; \
    grep -q '^FAIL' $$log || echo "FAIL result_hold: $(1): no figures in $$log, exit status $$status"; fi

result-hold: $(RESULT_HOLD_SDC)
	@mkdir -p $(OWN_OUT)/result_hold
	@failed=0; $(call result_hold,SS); $(call result_hold,FF); test $$failed -eq 0

# Flavours of each level's netlist, DEF and GDS, reported into its hand-off
# folder. The top's count stops at the banks, and its GDS must define no
# SLVT cell at any depth.
bank-vt-all:
	$(PYTHON) scripts/vt_report.py --report $(HANDOFF)/fis_bank/fis_bank.vt.txt \
	  $(BANK_OUT)/10_final.v $(BANK_OUT)/10_final.def $(BANK_OUT)/10_final.gds

top-vt-all:
	$(PYTHON) scripts/vt_report.py --report $(HANDOFF)/fis_slice/fis_slice.vt.txt --stop fis_bank \
	  $(TOP_OUT)/10_final.v $(TOP_OUT)/10_final.def $(TOP_OUT)/10_final.gds

# Utilization, channels, clock tree and areas against the specification
measures:
	$(PYTHON) scripts/measures.py --root $(ROOT) --build $(BUILD) --openroad "$(OPENROAD)"

# Cells that the layout added to each level after synthesis, by cause
added-cells:
	$(PYTHON) scripts/added_cells.py --synth $(BUILD)/fis_bank/1_synth.v --final $(BANK_FINAL).v
	$(PYTHON) scripts/added_cells.py --synth $(TOP_DIR)/1_synth.v --final $(TOP_DIR)/10_final.v --block fis_bank

# Power of each sign-off run by group, the hold cells split out of
# sign-off's combinational group by their instance names
SIGNOFF_CONFIGS := fis_bank fis_slice fis_bank_1ghz fis_slice_1ghz

power-groups:
	@for config in $(SIGNOFF_CONFIGS); do \
	  echo "$$config"; \
	  $(PYTHON) scripts/power_groups.py --report $(BUILD)/signoff/$$config/report.json \
	    --instances $(BUILD)/signoff/$$config/power/instances.tsv || exit 1; \
	done

# Every level from a clean checkout to GDS, then sign-off, the checks above
# and the hand-off with its checks on bad copies. A level counts as passed
# only on SIGNOFF PASS, because OPEN exits 0 too.
SIGNOFF_STEPS := bank-final bank-gds bank-views top-final top-gds signoff-bank signoff-top \
                 signoff-bank-1ghz signoff-top-1ghz \
                 model sim sim-random-start sim-ways sim-long sim-idle-wrap sim-cusum sim-cusum-long sim-cusum-bad \
                 mutant-sims-cusum mutant-proofs bank-check top-check \
                 bank-scan-sim top-scan-sim xcheck flat-timing bank-vt-all measures added-cells power-groups \
                 handoff handoff-bad

# make signoff records each level's figures in runs/signoff.csv. A release
# run compares its figures with that record, so it is a run of its own
# (make release).
SIGNOFF_RECORD ?=

signoff-bank:
	$(SIGNOFF) run signoff/fis_bank.toml $(SIGNOFF_RECORD)

signoff-top:
	$(SIGNOFF) run signoff/fis_slice.toml $(SIGNOFF_RECORD)

# The same databases at the 1 GHz grade. The top's run reads the bank's run
# at that grade, so the bank goes first.
signoff-bank-1ghz:
	$(SIGNOFF) run signoff/fis_bank_1ghz.toml $(SIGNOFF_RECORD)

signoff-top-1ghz:
	$(SIGNOFF) run signoff/fis_slice_1ghz.toml $(SIGNOFF_RECORD)

# The release bars on the databases of the last make signoff, one
# configuration at a time
release:
	@mkdir -p $(OWN_OUT)/release
	@failed=""; \
	for config in $(SIGNOFF_CONFIGS); do \
	  $(SIGNOFF) run signoff/$$config.toml --release --out $(OWN_OUT)/release/$$config \
	    > $(OWN_OUT)/release_$$config.log 2>&1 < /dev/null; \
	  verdict=$$(grep -E '^SIGNOFF ' $(OWN_OUT)/release_$$config.log | tail -n 1); \
	  echo "$$config: $$verdict"; \
	  [ "$$(echo $$verdict | cut -d' ' -f2)" = PASS ] || failed=1; \
	done; \
	test -z "$$failed"

signoff:
	@mkdir -p $(OWN_OUT)/signoff
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  log=$(OWN_OUT)/signoff/$$step.log; \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step SIGNOFF_RECORD=--record > $$log 2>&1 < /dev/null; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  verdict=""; \
	  case $$step in signoff-*) \
	    verdict=$$(grep -E '^SIGNOFF ' $$log | tail -n 1); \
	    [ "$${verdict%% *}" = SIGNOFF ] && [ "$$(echo $$verdict | cut -d' ' -f2)" = PASS ] || status=1;; esac; \
	  if [ $$status -eq 0 ]; then printf '%-17s pass %6s s  %s\n' $$step $$seconds "$$verdict"; \
	  else failed="$$failed $$step"; printf '%-17s FAIL %6s s  %s (%s)\n' $$step $$seconds "$$verdict" $$log; fi; \
	  case $$step in bank-final|bank-gds|bank-views|top-final|top-gds) \
	    [ $$status -eq 0 ] || { echo "signoff: stopped, the layout did not build"; exit 1; };; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

.PHONY: bank-scan-sim top-scan-sim bank-scan-sim-bad xcheck xcheck-bad xcheck-slice-only flat-timing result-hold \
  bank-vt-all top-vt-all measures added-cells power-groups signoff signoff-bank signoff-top \
  signoff-bank-1ghz signoff-top-1ghz release

# Proofs of sign-off's surviving mutants, and the proof seen to fail on a caught one
signoff-mutant-proofs: mutant-proofs mutant-proof-bad

.PHONY: signoff-mutant-proofs
