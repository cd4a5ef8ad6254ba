# ASAP7 kit without SLVT

KIT          := $(ROOT)/$(BUILD)/kit/asap7
KIT_STAMP    := $(BUILD)/kit/asap7.sha256
KIT_DONT_USE := $(ROOT)/$(BUILD)/kit/dont_use.txt
export KIT KIT_DONT_USE

# Views that the flows read
KIT_TECH_LEF  := $(KIT)/lef/asap7_tech_1x_201209.lef
KIT_CELL_LEFS := $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef
KIT_GDS       := $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds
KIT_SRAM_LEF  := $(KIT)/lef/fakeregfile_128x64.lef
KIT_SRAM_LIB  := $(KIT)/lib/NLDM/fakeregfile_128x64.lib

# Liberty of both flavours at one corner (SS, TT or FF)
kit_libs = $(foreach vt,RVT LVT,$(KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
             $(KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
             $(KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
             $(KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
             $(KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
KIT_LIBS_SS := $(call kit_libs,SS)
KIT_LIBS_TT := $(call kit_libs,TT)
KIT_LIBS_FF := $(call kit_libs,FF)

# Rebuild the copy when the script changes; 'make kit' also checks the installed platform
$(KIT_STAMP): flow/kit/make_kit.py
	$(PYTHON) flow/kit/make_kit.py --dest $(BUILD)/kit/asap7

kit:
	$(PYTHON) flow/kit/make_kit.py --dest $(BUILD)/kit/asap7

.PHONY: kit

include flow/synth.mk
