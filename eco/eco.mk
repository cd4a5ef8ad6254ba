# Release 1.1: the APB status-copy ECO on the released top
#
# The released RTL, bench and layout scripts stay as they are, so that make
# rebuilds the released top. The ECO's RTL and bench changes are patches in
# eco/apb_status/, applied here to copies, and the ECO itself is a stage on
# the released top's routed database.

ECO_NAME    := apb_status
ECO_PATCHES := eco/$(ECO_NAME)
ECO_OUT     ?= $(BUILD)/eco
ECO_SRC     := $(ECO_OUT)/src
ECO_TOP     ?= $(ECO_OUT)/fis_slice

# Copies of rtl/, tb/ and sim/ with the ECO's patches applied
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv sim/*.sv)) $(wildcard $(ECO_PATCHES)/*.patch)

$(ECO_SRC)/applied: $(ECO_SOURCES)
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb sim $(ECO_SRC)/
	@for patch in $(sort $(wildcard $(ECO_PATCHES)/*.patch)); do \
	  patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; echo "eco: applied $$patch"; done
	@touch $@

eco-src: $(ECO_SRC)/applied

# The ECO's RTL synthesized as the released top was, for the patch and for
# the equivalence of the result
$(ECO_TOP)/1_synth.v: $(ECO_SRC)/applied constraints/fis_slice.func.sdc tools/synth.tcl $(KIT_STAMP) \
    $(BUILD)/fis_slice/inputs/synth_bank_ss.lib.sha256
	@mkdir -p $(ECO_TOP)/1_synth
	rtl="$$($(PYTHON) scripts/rtl_files.py $(ECO_SRC)/rtl fis_slice)" && test -n "$$rtl" && \
	$(SYNTH_RUN) top fis_slice rtl "$$rtl" blackboxes fis_bank resets "core_rst_n apb_presetn" \
	  sdc constraints/fis_slice.func.sdc macro_libs "$(KIT_SRAM_LIB) $(wildcard $(BANK_LIB))" $(SYNTH_COMMON) \
	  netlist $@ reports $(ECO_TOP)/1_synth \
	  > $(ECO_TOP)/1_synth/synth.log 2>&1 || (tail -40 $(ECO_TOP)/1_synth/synth.log; exit 1)
	@grep -h '^synth:' $(ECO_TOP)/1_synth/synth.log

eco-synth: $(ECO_TOP)/1_synth.v

.PHONY: eco-src eco-synth

# The patch: cones of the new synthesis for the unit's registers and the
# ports it drives, put into the released routed netlist
ECO_UNIT    := u_apb
ECO_OUTPUTS := apb_prdata* apb_pready apb_pslverr
ECO_PATCH   := $(ECO_OUT)/patch

eco_patch = $(PYTHON) scripts/eco_patch.py --unit $(ECO_UNIT) --outputs "$(ECO_OUTPUTS)" \
  --new $(ECO_TOP)/1_synth.v --routed $(BUILD)/fis_slice/10_final.v --chains $(BUILD)/fis_slice/scan_chains.txt

$(ECO_PATCH)/patch.txt $(ECO_PATCH)/patched.v $(ECO_PATCH)/scan_chains.txt &: $(ECO_TOP)/1_synth.v \
    $(BUILD)/fis_slice/10_final.v $(BUILD)/fis_slice/scan_chains.txt scripts/eco_patch.py
	@mkdir -p $(ECO_PATCH)
	$(eco_patch) --patch $(ECO_PATCH)/patch.txt --netlist $(ECO_PATCH)/patched.v \
	  --new-chains $(ECO_PATCH)/scan_chains.txt

eco-patch: $(ECO_PATCH)/patch.txt

# The ECO stage on the released top's routed database, saved as the ECO
# top's 9_eco, from which the top's final stage, GDS merge and views follow
$(ECO_TOP)/9_eco.odb: $(ECO_PATCH)/patch.txt $(BUILD)/fis_slice/10_final.odb.sha256 \
    flow/top/functional_eco.tcl $(TOP_ROUTE_SCRIPTS)
	@mkdir -p $(ECO_TOP)/reports
	cp $(ECO_PATCH)/scan_chains.txt $(ECO_TOP)/scan_chains.txt
	OUT=$(abspath $(ECO_TOP)) BASE=$(abspath $(BUILD)/fis_slice) PATCH=$(abspath $(ECO_PATCH)/patch.txt) \
	  TOP_SDC=$(abspath $(TOP_SDC)) BANK_LEF=$(abspath $(BANK_LEF)) \
	  BANK_VIEWS=$(abspath $(TOP_BANK_VIEWS)) BANK_REPORTS=$(abspath $(TOP_BANK_REPORTS)) \
	  PNR_HOOKS=$(PNR_HOOKS) THREADS=8 \
	  $(PNR) -threads 8 -exit flow/top/functional_eco.tcl > $(ECO_TOP)/9_eco.log 2>&1; \
	  status=$$?; grep -E '^eco:' $(ECO_TOP)/9_eco.log; cat $(ECO_TOP)/reports/9_eco.figures 2>/dev/null; \
	  test $$status -eq 0 || (grep -E 'ERROR|Error' $(ECO_TOP)/9_eco.log | tail -5; exit 1)

eco-stage: $(ECO_TOP)/9_eco.odb

# Final database, GDS and picture of the ECO'd top by the top's own rules
eco-final: $(ECO_TOP)/9_eco.odb
	$(MAKE) TOP_OUT=$(ECO_TOP) -o $(ECO_TOP)/9_eco.odb $(ECO_TOP)/10_final.gds

.PHONY: eco-patch eco-stage eco-final

# The ECO'd top's netlist against the new RTL, banks as boxes, and the proof
# seen to fail on a patch with one connection swapped
ECO_EQUIV = $(EQUIV_RUN) --top fis_slice --rtl "$$($(PYTHON) scripts/rtl_files.py $(ECO_SRC)/rtl fis_slice)" \
  --blackbox fis_bank --netlist $(1) --stages $(ECO_TOP)/1_synth/stages --libs "$(KIT_LIBS_SS) $(KIT_SRAM_LIB)" \
  --clocks "core_clk apb_pclk" --constant scan_en=0 --constant test_mode=0 --remove-port scan_out \
  --budget $(TOP_EQUIV_BUDGET) --work $(2)

eco-equiv: $(ECO_TOP)/10_final.v
	@mkdir -p $(ECO_OUT)/equiv
	$(call ECO_EQUIV,$(ECO_TOP)/10_final.v,$(abspath $(ECO_OUT))/equiv/final) > $(ECO_OUT)/equiv/final.log 2>&1; \
	  status=$$?; grep -E '$(EQUIV_SHOWN)' $(ECO_OUT)/equiv/final.log | cut -c1-160; exit $$status

eco-equiv-bad: $(ECO_TOP)/1_synth.v
	@mkdir -p $(ECO_OUT)/bad $(ECO_OUT)/equiv
	$(eco_patch) --swap --patch $(ECO_OUT)/bad/patch.txt --netlist $(ECO_OUT)/bad/patched.v \
	  --new-chains $(ECO_OUT)/bad/scan_chains.txt
	@if $(call ECO_EQUIV,$(ECO_OUT)/bad/patched.v,$(abspath $(ECO_OUT))/equiv/bad) > $(ECO_OUT)/equiv/bad.log 2>&1; then \
	  echo "FAIL eco-equiv-bad: the proof passed a patch with a swapped connection"; exit 1; fi; \
	  grep -E '$(EQUIV_SHOWN)' $(ECO_OUT)/equiv/bad.log | cut -c1-160; echo "pass eco-equiv-bad: the proof failed as it must"

# Scan shift through all 48 chains of the ECO'd top
eco-scan-sim: $(LVT_MODELS)
	$(scan_flush) --top fis_slice --netlist $(ECO_TOP)/10_final.v --netlist $(BANK_FINAL).v \
	  --chains $(ECO_TOP)/scan_chains.txt --chains $(BUILD)/fis_bank/scan_chains.txt@0,8,16,24 \
	  --expect 48 --work $(OWN_OUT)/scan_eco

# Sign-off of the ECO'd top, with the released top as its frozen start
signoff-eco:
	$(SIGNOFF) run signoff/fis_slice_eco.toml $(SIGNOFF_RECORD)

.PHONY: eco-equiv eco-equiv-bad eco-scan-sim signoff-eco

# The ECO'd top is the top that ships. Its flat timing with the banks, its
# four-state run on the patched RTL and its hand-off (views, their checks,
# flavour reports and the collected folder) use the rules of the released
# top with the ECO's folder and RTL in their place.
ECO_OWN_OUT := $(BUILD)/own/eco
eco_rtl      = $$(echo $$($(PYTHON) scripts/rtl_files.py $(ECO_SRC)/rtl fis_slice))

eco-flat-timing: $(ECO_TOP)/10_final.spef
	$(MAKE) --no-print-directory TOP_DIR=$(ECO_TOP) OWN_OUT=$(ECO_OWN_OUT) flat-timing

eco-xcheck: $(ECO_SRC)/applied
	rtl="$(eco_rtl)" && test -n "$$rtl" && \
	$(MAKE) --no-print-directory OWN_OUT=$(ECO_OWN_OUT) xcheck-slice-only \
	  XCHECK_SLICE_FILES="$$rtl $$(echo $$(ls $(ECO_SRC)/sim/*.sv | sort)) $(ECO_SRC)/tb/xcheck_slice_tb.sv"

# Every view and check is made even where one fails (-k), so that the step
# shows them all; it still fails then.
eco-handoff: $(ECO_SRC)/applied $(ECO_TOP)/10_final.gds
	rtl="$(eco_rtl)" && test -n "$$rtl" && \
	$(MAKE) -k --no-print-directory TOP_OUT=$(ECO_TOP) TOP_RTL="$$rtl" -o $(ECO_TOP)/9_eco.odb handoff-level

# The hand-off is that of the top that ships, with the bank
handoff: eco-handoff

# The released top of release 1.0 with the bank, checked and collected by
# the same rules in folders of their own
handoff-released:
	$(MAKE) -k --no-print-directory HANDOFF=$(BUILD)/handoff_1_0 HANDOFF_WORK=$(BUILD)/handoff_work_1_0 handoff-level

# The hand-off checks seen failing on bad copies of the shipped views
eco-handoff-bad: $(ECO_SRC)/applied $(ECO_TOP)/10_final.gds
	rtl="$(eco_rtl)" && test -n "$$rtl" && \
	$(MAKE) --no-print-directory TOP_OUT=$(ECO_TOP) TOP_RTL="$$rtl" -o $(ECO_TOP)/9_eco.odb handoff-bad

.PHONY: eco-flat-timing eco-xcheck eco-handoff eco-handoff-bad handoff handoff-released
