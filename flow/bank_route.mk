# Bank layout from placement to GDS and the hand-off views

BANK_OUT   ?= $(BUILD)/fis_bank
BANK_VIEWS := $(BANK_OUT)/views

BANK_ROUTE_SCRIPTS := flow/bank/backend.tcl flow/bank/settings.tcl flow/common/kit.tcl \
                      $(BANK_SDC) $(wildcard $(PNR_HOOKS)/*.tcl)

# Run one back-end stage with its thread count and show its figures
bank_route_stage = @mkdir -p $(BANK_OUT)/reports && \
  OUT=$(abspath $(BANK_OUT)) BANK_SDC=$(abspath $(BANK_SDC)) PNR_HOOKS=$(PNR_HOOKS) $(3) \
  $(PNR) -threads $(2) -exit flow/bank/$(1).tcl > $(BANK_OUT)/$(4).log 2>&1; \
  status=$$?; cat $(BANK_OUT)/reports/$(4).figures 2>/dev/null; \
  test $$status -eq 0 || (grep -E 'ERROR|Error' $(BANK_OUT)/$(4).log | tail -5; exit 1)

$(BANK_OUT)/7_cts.odb: $(BANK_OUT)/6_place.odb.sha256 flow/bank/cts.tcl $(BANK_ROUTE_SCRIPTS)
	$(call bank_route_stage,cts,8,,7_cts)

$(BANK_OUT)/8_grt.odb: $(BANK_OUT)/7_cts.odb.sha256 flow/bank/grt.tcl $(BANK_ROUTE_SCRIPTS)
	$(call bank_route_stage,grt,8,,8_grt)

$(BANK_OUT)/9_route.odb: $(BANK_OUT)/8_grt.odb.sha256 flow/bank/route.tcl $(BANK_ROUTE_SCRIPTS)
	$(call bank_route_stage,route,8,,9_route)

$(BANK_OUT)/10_final.odb $(BANK_OUT)/10_final.def $(BANK_OUT)/10_final.v $(BANK_OUT)/10_final.spef &: \
    $(BANK_OUT)/9_route.odb.sha256 flow/bank/final.tcl $(BANK_ROUTE_SCRIPTS)
	$(call bank_route_stage,final,4,,10_final)

# Stream with the kit's layer map. The register file has no layout and stays a black box.
$(BANK_OUT)/10_final.gds: $(BANK_OUT)/10_final.def.sha256 flow/bank/merge_gds.py $(KIT_STAMP)
	$(PYTHON) flow/bank/merge_gds.py --def $(BANK_OUT)/10_final.def --top fis_bank \
	  --tech $(KIT)/KLayout/asap7.lyt \
	  --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_LEF) \
	  --gds $(KIT_GDS) --black-box fakeregfile_128x64 \
	  --out $@ > $(BANK_OUT)/10_final.gds.log 2>&1 || (tail -20 $(BANK_OUT)/10_final.gds.log; exit 1)
	@grep '^merge_gds' $(BANK_OUT)/10_final.gds.log

# Abstract, netlist and constraints in one session, then each corner's timing in its own
$(BANK_VIEWS)/fis_bank.lef $(BANK_VIEWS)/fis_bank.v $(BANK_VIEWS)/fis_bank.sdc &: \
    $(BANK_OUT)/10_final.odb.sha256 flow/bank/views.tcl $(BANK_ROUTE_SCRIPTS)
	$(call bank_route_stage,views,4,VIEW=abstract,views_abstract)

$(BANK_VIEWS)/fis_bank_%.lib: $(BANK_OUT)/10_final.odb.sha256 $(BANK_OUT)/10_final.spef.sha256 \
    $(BANK_VIEWS)/fis_bank.sdc flow/bank/views.tcl $(BANK_ROUTE_SCRIPTS)
	$(call bank_route_stage,views,4,VIEW=$*,views_$*)

BANK_VIEW_FILES := $(addprefix $(BANK_VIEWS)/,fis_bank.lef fis_bank.v fis_bank.sdc \
                     fis_bank_SS.lib fis_bank_TT.lib fis_bank_FF.lib)

$(BANK_OUT)/10_final.png: $(BANK_OUT)/10_final.def.sha256 flow/common/picture.tcl
	DEF=$(abspath $(BANK_OUT))/10_final.def PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -threads 4 -exit flow/common/picture.tcl > $(BANK_OUT)/10_final.png.log 2>&1 \
	  || (tail -20 $(BANK_OUT)/10_final.png.log; exit 1)

bank-cts: bank-place $(BANK_OUT)/7_cts.odb
bank-grt: bank-cts $(BANK_OUT)/8_grt.odb
bank-route: bank-grt $(BANK_OUT)/9_route.odb
bank-final: bank-route $(BANK_OUT)/10_final.odb
bank-gds: bank-final $(BANK_OUT)/10_final.gds
bank-views: bank-gds $(BANK_VIEW_FILES)
bank-picture-final: bank-views $(BANK_OUT)/10_final.png

.PHONY: bank-cts bank-grt bank-route bank-final bank-gds bank-views bank-picture-final
