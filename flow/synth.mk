# Synthesis and equivalence of both levels

BANK_RTL := $(shell $(PYTHON) scripts/rtl_files.py rtl fis_bank)
TOP_RTL  := $(shell $(PYTHON) scripts/rtl_files.py rtl fis_slice)

# Both flavours at SS, the register file last since its Liberty has other units
SYNTH_COMMON = libs "$(KIT_LIBS_SS)" \
               lefs "$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_LEF)" \
               dont_use $(KIT_DONT_USE) rc $(KIT)/setRC.tcl

# The bank alone, at two ways
$(BUILD)/fis_bank/1_synth.v: $(BANK_RTL) $(BANK_SDC) tools/synth.tcl $(KIT_STAMP)
	@mkdir -p $(BUILD)/fis_bank/1_synth
	$(SYNTH_RUN) top fis_bank rtl "$(BANK_RTL)" params WAYS=2 resets core_rst_n \
	  sdc $(BANK_SDC) macro_libs "$(KIT_SRAM_LIB)" $(SYNTH_COMMON) \
	  netlist $@ reports $(BUILD)/fis_bank/1_synth \
	  > $(BUILD)/fis_bank/1_synth/synth.log 2>&1 || (tail -40 $(BUILD)/fis_bank/1_synth/synth.log; exit 1)
	@grep -h '^synth:' $(BUILD)/fis_bank/1_synth/synth.log
	$(PYTHON) scripts/unit_cells.py $@ > $(BUILD)/fis_bank/1_synth/units.txt && cat $(BUILD)/fis_bank/1_synth/units.txt

# The top, with every bank a black box timed by the bank's slow view once
# that exists. The view is named here, since this file is read before the
# top's layout targets. It is judged by the content of the view as
# delivered, so that the top never starts a run of the bank.
BANK_LIB ?= $(BUILD)/fis_bank/views/fis_bank_SS.lib

$(BUILD)/fis_slice/inputs/synth_bank_ss.lib.sha256: FORCE
	@mkdir -p $(@D)
	@hash=$$(sha256sum $(BANK_LIB) 2>/dev/null | cut -d' ' -f1); \
	  echo "$${hash:-none}" | cmp -s - $@ || echo "$${hash:-none}" > $@

$(BUILD)/fis_slice/1_synth.v: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(KIT_STAMP) \
    $(BUILD)/fis_slice/inputs/synth_bank_ss.lib.sha256
	@mkdir -p $(BUILD)/fis_slice/1_synth
	$(SYNTH_RUN) top fis_slice rtl "$(TOP_RTL)" blackboxes fis_bank resets "core_rst_n apb_presetn" \
	  sdc $(TOP_SDC) macro_libs "$(KIT_SRAM_LIB) $(wildcard $(BANK_LIB))" $(SYNTH_COMMON) \
	  netlist $@ reports $(BUILD)/fis_slice/1_synth \
	  > $(BUILD)/fis_slice/1_synth/synth.log 2>&1 || (tail -40 $(BUILD)/fis_slice/1_synth/synth.log; exit 1)
	@grep -h '^synth:' $(BUILD)/fis_slice/1_synth/synth.log
	$(PYTHON) scripts/unit_cells.py $@ > $(BUILD)/fis_slice/1_synth/units.txt && cat $(BUILD)/fis_slice/1_synth/units.txt

bank-synth: $(BUILD)/fis_bank/1_synth.v
top-synth: $(BUILD)/fis_slice/1_synth.v

# The bank's last netlist of the flow against its RTL; global placement
# writes 5_gpl.v beside its database, so that stage is run first
BANK_EQUIV_NETLIST ?= $(BUILD)/fis_bank/5_gpl.v

bank-equiv: $(BUILD)/fis_bank/1_synth.v $(if $(filter $(BUILD)/fis_bank/5_gpl.v,$(BANK_EQUIV_NETLIST)),bank-gpl)
	$(EQUIV_RUN) --top fis_bank --rtl "$(BANK_RTL)" --param WAYS=2 \
	  --netlist $(BANK_EQUIV_NETLIST) --stages $(BUILD)/fis_bank/1_synth/stages \
	  --libs "$(KIT_LIBS_SS) $(KIT_SRAM_LIB)" --clocks core_clk --constant scan_en=0 \
	  --remove-port scan_out --work $(BUILD)/fis_bank/equiv

# Standard-cell flavours of a level's synthesized netlist
bank-vt: $(BUILD)/fis_bank/1_synth.v
	$(PYTHON) scripts/vt_report.py $<

top-vt: $(BUILD)/fis_slice/1_synth.v
	$(PYTHON) scripts/vt_report.py $<

.PHONY: bank-synth top-synth bank-equiv bank-vt top-vt
