# Top layout from the synthesized netlist through placement

TOP_OUT       ?= $(BUILD)/fis_slice
TOP_NETLIST   ?= $(TOP_OUT)/1_synth.v
BANK_LEF      ?= $(BUILD)/fis_bank/fis_bank.lef
BANK_LIB      ?= $(BUILD)/fis_bank/views/fis_bank_SS.lib
BANK_LIB_TT   ?= $(BUILD)/fis_bank/views/fis_bank_TT.lib

TOP_SCRIPTS := flow/common/kit.tcl flow/common/floorplan.tcl flow/common/scan.tcl \
               flow/common/scan_top.tcl flow/top/settings.tcl flow/top/open.tcl

# Content hashes of the bank's views, kept in the top's own folder and
# rewritten only when the content changes
$(TOP_OUT)/inputs/bank.lef.sha256: $(BANK_LEF) FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cut -d' ' -f1 | cmp -s - $@ || sha256sum $< | cut -d' ' -f1 > $@

$(TOP_OUT)/inputs/bank_ss.lib.sha256: $(BANK_LIB) FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cut -d' ' -f1 | cmp -s - $@ || sha256sum $< | cut -d' ' -f1 > $@

$(TOP_OUT)/inputs/bank_tt.lib.sha256: $(BANK_LIB_TT) FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cut -d' ' -f1 | cmp -s - $@ || sha256sum $< | cut -d' ' -f1 > $@

# Run one stage script with its thread count, keep its log and show its summary.
# The fourth argument is 1 where the stage times paths into the banks.
top_stage = @mkdir -p $(TOP_OUT) && \
  OUT=$(abspath $(TOP_OUT)) NETLIST=$(abspath $(TOP_NETLIST)) TOP_SDC=$(abspath $(TOP_SDC)) \
  BANK_LEF=$(abspath $(BANK_LEF)) BANK_LIB=$(abspath $(BANK_LIB)) BANK_LIB_TT=$(abspath $(BANK_LIB_TT)) \
  BANK_LIB_REQUIRED=$(4) THREADS=$(2) \
  $(PNR) -threads $(2) -exit flow/top/$(1).tcl > $(TOP_OUT)/$(3).log 2>&1; \
  status=$$?; grep -E '^($(1)|open):' $(TOP_OUT)/$(3).log; \
  test $$status -eq 0 || (grep -E 'ERROR|Error' $(TOP_OUT)/$(3).log | tail -5; exit 1)

$(TOP_OUT)/2_floorplan.odb: $(TOP_NETLIST).sha256 $(TOP_OUT)/inputs/bank.lef.sha256 $(KIT_STAMP) $(TOP_SDC) \
    flow/top/floorplan.tcl $(TOP_SCRIPTS)
	$(call top_stage,floorplan,4,2_floorplan,0)

$(TOP_OUT)/3_pdn.odb: $(TOP_OUT)/2_floorplan.odb.sha256 flow/top/pdn.tcl $(TOP_SCRIPTS)
	$(call top_stage,pdn,4,3_pdn,0)

$(TOP_OUT)/4_scan.odb: $(TOP_OUT)/3_pdn.odb.sha256 flow/top/scan.tcl $(TOP_SCRIPTS)
	$(call top_stage,scan,4,4_scan,0)

$(TOP_OUT)/5_gpl.odb: $(TOP_OUT)/4_scan.odb.sha256 $(TOP_OUT)/inputs/bank_ss.lib.sha256 $(TOP_SDC) flow/top/gpl.tcl $(TOP_SCRIPTS)
	$(call top_stage,gpl,8,5_gpl,1)

$(TOP_OUT)/6_place.odb: $(TOP_OUT)/5_gpl.odb.sha256 $(TOP_OUT)/inputs/bank_ss.lib.sha256 $(TOP_SDC) flow/top/place.tcl $(TOP_SCRIPTS)
	$(call top_stage,place,4,6_place,1)

# Sign-off reads its power sources from a committed copy of the grid stage's
# bump plan, so the flow stops after the grid when the copy is stale
TOP_BUMPS := signoff/fis_slice.bumps.toml

top_bump_check = if cmp -s $(1) $(TOP_OUT)/3_pdn.bumps.toml; then \
    echo "pass bumps: $(1) matches $(TOP_OUT)/3_pdn.bumps.toml"; \
  else \
    echo "FAIL bumps: $(1) differs from $(TOP_OUT)/3_pdn.bumps.toml, copy the stage's plan over it"; \
    diff $(1) $(TOP_OUT)/3_pdn.bumps.toml | cut -c1-100 | head -4; exit 1; \
  fi

top-bumps: $(TOP_OUT)/3_pdn.odb
	@$(call top_bump_check,$(TOP_BUMPS))

$(TOP_OUT)/4_scan.odb: | top-bumps

# The check must fail on a copy that lacks its first VSS bump
top-bumps-bad: $(TOP_OUT)/3_pdn.odb
	@mkdir -p $(TOP_OUT)/check
	sed '/^sources.VSS/s/\["M9", [0-9.]*, [0-9.]*\], //' $(TOP_BUMPS) > $(TOP_OUT)/check/bad.bumps.toml
	@! cmp -s $(TOP_BUMPS) $(TOP_OUT)/check/bad.bumps.toml || (echo "the copy was not changed"; exit 1)
	@if ($(call top_bump_check,$(TOP_OUT)/check/bad.bumps.toml)); then \
	  echo "the check passed a stale bump plan"; exit 1; fi

.PHONY: top-bumps top-bumps-bad

# Static drop of the placed top from its bumps, an estimate before the tree
$(TOP_OUT)/ir/VDD.csv: $(TOP_OUT)/6_place.odb.sha256 $(TOP_OUT)/inputs/bank_tt.lib.sha256 flow/top/ir.tcl $(TOP_SCRIPTS)
	@mkdir -p $(TOP_OUT)/ir
	$(call top_stage,ir,4,ir/ir,1)

# Trial global route of the placed top, for its overflow alone
$(TOP_OUT)/congestion/overflow.rpt: $(TOP_OUT)/6_place.odb.sha256 flow/top/congestion.tcl $(TOP_SCRIPTS)
	@mkdir -p $(TOP_OUT)/congestion
	$(call top_stage,congestion,4,congestion/congestion,1)

$(TOP_OUT)/fis_slice.png: $(TOP_OUT)/6_place.odb.sha256 $(TOP_OUT)/inputs/bank.lef.sha256 flow/top/picture.tcl
	DEF=$(abspath $(TOP_OUT))/6_place.def PICTURE=$(abspath $@) BANK_LEF=$(abspath $(BANK_LEF)) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads 4 -exit flow/top/picture.tcl > $(TOP_OUT)/picture.log 2>&1 \
	  || (tail -20 $(TOP_OUT)/picture.log; exit 1)
	@grep '^picture' $(TOP_OUT)/picture.log

top-floorplan: $(TOP_OUT)/2_floorplan.odb
top-pdn: $(TOP_OUT)/3_pdn.odb
top-scan: $(TOP_OUT)/4_scan.odb
top-gpl: $(TOP_OUT)/5_gpl.odb
top-place: $(TOP_OUT)/6_place.odb
top-picture: $(TOP_OUT)/fis_slice.png
top-ir: $(TOP_OUT)/ir/VDD.csv
top-congestion: $(TOP_OUT)/congestion/overflow.rpt

# Floorplan and scan targets of the top at each stage
top_check = ROOT=$(ROOT) SETTINGS=flow/top/settings.tcl STAGE=$(1) DEF=$(abspath $(2)) \
  BANK_LEF=$(abspath $(BANK_LEF)) LIMITS=signoff/fis_slice.limits.toml \
  $(OPENROAD) -threads 4 -exit scripts/check_floorplan.tcl

top-check: $(TOP_OUT)/6_place.odb
	@mkdir -p $(TOP_OUT)/check
	@for stage in floorplan:3_pdn scan:4_scan placed:6_place; do \
	  $(call top_check,$${stage%%:*},$(TOP_OUT)/$${stage#*:}.def) > $(TOP_OUT)/check/$${stage%%:*}.log 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|check:|[0-9]+ passed)' $(TOP_OUT)/check/$${stage%%:*}.log; \
	  test $$status -eq 0 || exit 1; \
	done
	@$(PYTHON) scripts/through_pins.py $(TOP_OUT)/6_place.def > $(TOP_OUT)/check/through_pins.log 2>&1; \
	  status=$$?; cat $(TOP_OUT)/check/through_pins.log; exit $$status

# The checks must fail on a placed top with a turned bank, a widened channel
# and a pass-through pin moved to the south edge
top-check-bad: $(TOP_OUT)/6_place.odb
	@mkdir -p $(TOP_OUT)/check
	sed -e '/^    - u_bank1 fis_bank /s/ FN ;/ N ;/' \
	  -e '/^    - u_bank0 fis_bank /s/FIXED ( [0-9]* /FIXED ( 0 /' \
	  -e '/^    - pt_in_data\[0\] + NET/,/PLACED\|FIXED/s/\(PLACED\|FIXED\) ( [0-9]* [0-9]* )/PLACED ( 50000 12 )/' \
	  $(TOP_OUT)/6_place.def > $(TOP_OUT)/check/bad.def
	@if $(call top_check,placed,$(TOP_OUT)/check/bad.def) > $(TOP_OUT)/check/bad.log 2>&1; then \
	  echo "the check passed a bad layout"; exit 1; fi
	@grep -E '^(FAIL|[0-9]+ passed)' $(TOP_OUT)/check/bad.log
	@if $(PYTHON) scripts/through_pins.py $(TOP_OUT)/check/bad.def > $(TOP_OUT)/check/bad_through.log 2>&1; then \
	  echo "the pass-through check passed a pin off its pair"; exit 1; fi
	@grep -E '^FAIL' $(TOP_OUT)/check/bad_through.log

.PHONY: top-floorplan top-pdn top-scan top-gpl top-place top-picture top-ir top-congestion top-check top-check-bad
