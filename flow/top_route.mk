# Top layout from placement to GDS

TOP_BANK_VIEWS   ?= $(BUILD)/fis_bank/views
TOP_BANK_REPORTS ?= $(BUILD)/fis_bank/reports
TOP_BANK_GDS     ?= $(BUILD)/fis_bank/10_final.gds

TOP_ROUTE_SCRIPTS := flow/top/backend.tcl flow/top/settings.tcl flow/common/kit.tcl \
                     $(TOP_SDC) $(wildcard $(PNR_HOOKS)/*.tcl)

# One hash over the bank's views at every corner, its insertion figures and
# its GDS, taken as delivered, so that the top never starts a run of the bank
TOP_BANK_INPUTS := $(addprefix $(TOP_BANK_VIEWS)/,fis_bank_SS.lib fis_bank_TT.lib fis_bank_FF.lib) \
                   $(addprefix $(TOP_BANK_REPORTS)/,views_SS.figures views_TT.figures views_FF.figures)

$(TOP_OUT)/inputs/bank_views.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(TOP_BANK_INPUTS) | cmp -s - $@ || sha256sum $(TOP_BANK_INPUTS) > $@

$(TOP_OUT)/inputs/bank_gds.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(TOP_BANK_GDS) | cmp -s - $@ || sha256sum $(TOP_BANK_GDS) > $@

# Run one back-end stage with its thread count and show its figures
top_route_stage = @mkdir -p $(TOP_OUT)/reports && \
  OUT=$(abspath $(TOP_OUT)) TOP_SDC=$(abspath $(TOP_SDC)) BANK_LEF=$(abspath $(BANK_LEF)) \
  BANK_VIEWS=$(abspath $(TOP_BANK_VIEWS)) BANK_REPORTS=$(abspath $(TOP_BANK_REPORTS)) \
  PNR_HOOKS=$(PNR_HOOKS) THREADS=$(2) \
  $(PNR) -threads $(2) -exit flow/top/$(1).tcl > $(TOP_OUT)/$(3).log 2>&1; \
  status=$$?; cat $(TOP_OUT)/reports/$(3).figures 2>/dev/null; \
  test $$status -eq 0 || (grep -E 'ERROR|Error' $(TOP_OUT)/$(3).log | tail -5; exit 1)

$(TOP_OUT)/7_cts.odb: $(TOP_OUT)/6_place.odb.sha256 $(TOP_OUT)/inputs/bank_views.sha256 \
    flow/top/cts.tcl flow/common/scan.tcl flow/common/scan_top.tcl $(TOP_ROUTE_SCRIPTS)
	$(call top_route_stage,cts,8,7_cts)

$(TOP_OUT)/8_grt.odb: $(TOP_OUT)/7_cts.odb.sha256 flow/top/grt.tcl $(TOP_ROUTE_SCRIPTS)
	$(call top_route_stage,grt,8,8_grt)

$(TOP_OUT)/9_route.odb: $(TOP_OUT)/8_grt.odb.sha256 flow/top/route.tcl $(TOP_ROUTE_SCRIPTS)
	$(call top_route_stage,route,8,9_route)

$(TOP_OUT)/9_eco.odb: $(TOP_OUT)/9_route.odb.sha256 flow/top/eco.tcl $(TOP_ROUTE_SCRIPTS)
	$(call top_route_stage,eco,8,9_eco)

$(TOP_OUT)/10_final.odb $(TOP_OUT)/10_final.def $(TOP_OUT)/10_final.v $(TOP_OUT)/10_final.spef &: \
    $(TOP_OUT)/9_eco.odb.sha256 flow/top/final.tcl $(TOP_ROUTE_SCRIPTS)
	$(call top_route_stage,final,4,10_final)

# Stream with the kit's layer map, each bank from its own stream. The
# register file has no layout and stays a black box.
$(TOP_OUT)/10_final.gds: $(TOP_OUT)/10_final.def.sha256 $(TOP_OUT)/inputs/bank_gds.sha256 \
    flow/top/merge_gds.py flow/bank/merge_gds.py $(KIT_STAMP)
	$(PYTHON) flow/top/merge_gds.py --def $(TOP_OUT)/10_final.def --top fis_slice \
	  --tech $(KIT)/KLayout/asap7.lyt \
	  --lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_LEF) $(BANK_LEF) \
	  --gds $(KIT_GDS) --block fis_bank=$(TOP_BANK_GDS) --black-box fakeregfile_128x64 \
	  --out $@ > $(TOP_OUT)/10_final.gds.log 2>&1 || (tail -20 $(TOP_OUT)/10_final.gds.log; exit 1)
	@grep '^merge_gds' $(TOP_OUT)/10_final.gds.log

$(TOP_OUT)/10_final.png: $(TOP_OUT)/10_final.def.sha256 flow/top/picture.tcl
	DEF=$(abspath $(TOP_OUT))/10_final.def PICTURE=$(abspath $@) BANK_LEF=$(abspath $(BANK_LEF)) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads 4 -exit flow/top/picture.tcl > $(TOP_OUT)/10_final.png.log 2>&1 \
	  || (tail -20 $(TOP_OUT)/10_final.png.log; exit 1)
	@grep '^picture' $(TOP_OUT)/10_final.png.log

top-cts: $(TOP_OUT)/7_cts.odb
top-grt: $(TOP_OUT)/8_grt.odb
top-route: $(TOP_OUT)/9_route.odb
top-eco: $(TOP_OUT)/9_eco.odb
top-final: $(TOP_OUT)/10_final.odb
top-gds: $(TOP_OUT)/10_final.gds
top-picture-final: $(TOP_OUT)/10_final.png

.PHONY: top-cts top-grt top-route top-eco top-final top-gds top-picture-final
