# Bank layout from the synthesized netlist through placement

BANK_OUT       ?= $(BUILD)/fis_bank
BANK_NETLIST   ?= $(BANK_OUT)/1_synth.v
BANK_SHIFT_SDC ?= constraints/fis_bank.shift.sdc
BANK_ABSTRACT_STAGE ?= 6_place

BANK_SCRIPTS := flow/common/kit.tcl flow/common/floorplan.tcl flow/common/scan.tcl \
                flow/bank/settings.tcl

# Run one stage script with its thread count, keep its log and show its summary
bank_stage = @mkdir -p $(BANK_OUT) && \
  OUT=$(abspath $(BANK_OUT)) NETLIST=$(abspath $(BANK_NETLIST)) \
  BANK_SDC=$(abspath $(BANK_SDC)) BANK_SHIFT_SDC=$(abspath $(BANK_SHIFT_SDC)) THREADS=$(2) \
  $(PNR) -threads $(2) -exit flow/bank/$(1).tcl > $(BANK_OUT)/$(3).log 2>&1; \
  status=$$?; grep -E '^($(1):|  [A-Za-z])' $(BANK_OUT)/$(3).log; \
  test $$status -eq 0 || (grep -E 'ERROR|Error' $(BANK_OUT)/$(3).log | tail -5; exit 1)

# A build file's content hash, rewritten only when the content changes, so
# that a stage reruns for new content and not for a new date alone
%.sha256: % FORCE
	@sha256sum $< | cut -d' ' -f1 | cmp -s - $@ || sha256sum $< | cut -d' ' -f1 > $@

.PRECIOUS: %.sha256

$(BANK_OUT)/2_floorplan.odb: $(BANK_NETLIST).sha256 $(KIT_STAMP) flow/bank/floorplan.tcl $(BANK_SCRIPTS)
	$(call bank_stage,floorplan,4,2_floorplan)

$(BANK_OUT)/3_pdn.odb: $(BANK_OUT)/2_floorplan.odb.sha256 flow/bank/pdn.tcl $(BANK_SCRIPTS)
	$(call bank_stage,pdn,4,3_pdn)

$(BANK_OUT)/4_scan.odb: $(BANK_OUT)/3_pdn.odb.sha256 flow/bank/scan.tcl $(BANK_SCRIPTS)
	$(call bank_stage,scan,4,4_scan)

$(BANK_OUT)/5_gpl.odb: $(BANK_OUT)/4_scan.odb.sha256 $(BANK_SDC) flow/bank/gpl.tcl $(BANK_SCRIPTS)
	$(call bank_stage,gpl,8,5_gpl)

$(BANK_OUT)/6_place.odb: $(BANK_OUT)/5_gpl.odb.sha256 $(BANK_SDC) flow/bank/place.tcl $(BANK_SCRIPTS)
	$(call bank_stage,place,8,6_place)

# Abstract for the top: from the grid stage early on, from placement later
$(BANK_OUT)/fis_bank.lef: $(BANK_OUT)/$(BANK_ABSTRACT_STAGE).odb.sha256 flow/bank/abstract.tcl
	@mkdir -p $(BANK_OUT)
	STAGE=$(BANK_ABSTRACT_STAGE) OUT=$(abspath $(BANK_OUT)) \
	  $(PNR) -threads 4 -exit flow/bank/abstract.tcl > $(BANK_OUT)/abstract.log 2>&1 \
	  || (tail -20 $(BANK_OUT)/abstract.log; exit 1)
	@grep '^abstract' $(BANK_OUT)/abstract.log

$(BANK_OUT)/fis_bank.png: $(BANK_OUT)/6_place.odb.sha256 flow/common/picture.tcl
	DEF=$(abspath $(BANK_OUT))/6_place.def PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -threads 4 -exit flow/common/picture.tcl > $(BANK_OUT)/picture.log 2>&1 \
	  || (tail -20 $(BANK_OUT)/picture.log; exit 1)

bank-floorplan: $(BANK_OUT)/2_floorplan.odb
bank-pdn: $(BANK_OUT)/3_pdn.odb
bank-scan: $(BANK_OUT)/4_scan.odb
bank-gpl: $(BANK_OUT)/5_gpl.odb
bank-place: $(BANK_OUT)/6_place.odb
bank-abstract: $(BANK_OUT)/fis_bank.lef
bank-picture: $(BANK_OUT)/fis_bank.png

# Floorplan and scan targets: utilization after the scan swap, the rest placed
bank_check = ROOT=$(ROOT) SETTINGS=flow/bank/settings.tcl STAGE=$(1) DEF=$(abspath $(2)) \
  LIMITS=signoff/fis_bank.limits.toml $(OPENROAD) -threads 4 -exit scripts/check_floorplan.tcl

bank-check: $(BANK_OUT)/6_place.odb
	@mkdir -p $(BANK_OUT)/check
	@for stage in scan:4_scan placed:6_place; do \
	  $(call bank_check,$${stage%%:*},$(BANK_OUT)/$${stage#*:}.def) > $(BANK_OUT)/check/$${stage%%:*}.log 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|check:|[0-9]+ passed)' $(BANK_OUT)/check/$${stage%%:*}.log; \
	  test $$status -eq 0 || exit 1; \
	done

# The check must fail on a placed bank with a turned macro and a pin moved south
bank-check-bad: $(BANK_OUT)/6_place.odb
	@mkdir -p $(BANK_OUT)/check
	sed -e '/u_count_high.u_macro fakeregfile/s/ FN ;/ N ;/' \
	  -e '/^    - scan_in\[0\] + NET/,/FIXED/s/FIXED ( \([0-9]*\) [0-9]* )/FIXED ( \1 42 )/' \
	  $(BANK_OUT)/6_place.def > $(BANK_OUT)/check/bad.def
	@if $(call bank_check,placed,$(BANK_OUT)/check/bad.def) > $(BANK_OUT)/check/bad.log 2>&1; then \
	  echo "the check passed a bad layout"; exit 1; fi
	@grep -E '^(FAIL|[0-9]+ passed)' $(BANK_OUT)/check/bad.log

FORCE:

.PHONY: bank-floorplan bank-pdn bank-scan bank-gpl bank-place bank-abstract bank-picture bank-check \
  bank-check-bad FORCE
