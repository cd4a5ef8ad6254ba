# Top hand-off views and the collected hand-off of both levels

TOP_VIEWS      := $(TOP_OUT)/views
TOP_SHIFT_SDC  ?= constraints/fis_slice.shift.sdc
HANDOFF        := $(BUILD)/handoff
HANDOFF_LEVELS := fis_slice fis_bank

# Copy constraints without set_driving_cell, joining continued lines first.
# The hand-off SDCs and the Liberty views leave the port driver to the chip.
view_sdc = @mkdir -p $(@D) && \
  awk '{ line = $$0; while (line ~ /\\$$/ && (getline more) > 0) line = substr(line, 1, length(line) - 1) " " more; \
    if (line !~ /^[ \t]*set_driving_cell/) print line }' $< > $@.tmp && \
  ! grep -q set_driving_cell $@.tmp && grep -q '^create_clock' $@.tmp && mv $@.tmp $@ && \
  echo "views: $@ from $< without set_driving_cell"

$(TOP_VIEWS)/fis_slice.sdc: $(TOP_SDC)
	$(view_sdc)

$(TOP_VIEWS)/fis_slice.shift.sdc: $(TOP_SHIFT_SDC)
	$(view_sdc)

# Run one view session on 4 threads and show its slack and clock figures
top_view_stage = @mkdir -p $(TOP_VIEWS)/reports && \
  OUT=$(abspath $(TOP_OUT)) TOP_SDC=$(abspath $(TOP_VIEWS)/fis_slice.sdc) BANK_LEF=$(abspath $(BANK_LEF)) \
  BANK_VIEWS=$(abspath $(TOP_BANK_VIEWS)) BANK_REPORTS=$(abspath $(TOP_BANK_REPORTS)) \
  PNR_HOOKS=$(PNR_HOOKS) THREADS=4 VIEW=$(1) \
  $(PNR) -threads 4 -exit flow/top/views.tcl > $(TOP_VIEWS)/views_$(1).log 2>&1; \
  status=$$?; grep -E '^views:' $(TOP_VIEWS)/views_$(1).log; \
  grep -E '_(worst_ns|insertion_ps|register_arrival_ps|bank_offset_ps)' $(TOP_VIEWS)/reports/views_$(1).figures 2>/dev/null; \
  test $$status -eq 0 || (grep -E 'ERROR|Error' $(TOP_VIEWS)/views_$(1).log | tail -5; exit 1)

# Abstract and netlist in one session, then each corner's timing in its own
$(TOP_VIEWS)/fis_slice.lef $(TOP_VIEWS)/fis_slice.v &: $(TOP_OUT)/10_final.odb.sha256 flow/top/views.tcl \
    $(TOP_ROUTE_SCRIPTS)
	$(call top_view_stage,abstract)

$(TOP_VIEWS)/fis_slice_%.lib: $(TOP_OUT)/10_final.odb.sha256 $(TOP_OUT)/10_final.spef.sha256 \
    $(TOP_OUT)/inputs/bank_views.sha256 $(TOP_VIEWS)/fis_slice.sdc flow/top/views.tcl $(TOP_ROUTE_SCRIPTS)
	$(call top_view_stage,$*)

TOP_VIEW_FILES := $(addprefix $(TOP_VIEWS)/,fis_slice.lef fis_slice.v fis_slice.sdc fis_slice.shift.sdc \
                    fis_slice_SS.lib fis_slice_TT.lib fis_slice_FF.lib)

top-views: $(TOP_VIEW_FILES)

# Sources of each level's hand-off: layout, abstract, netlist and parasitics
handoff_sources = \
  $(HANDOFF)/$(1)/$(1).gds:$(2)/10_final.gds \
  $(HANDOFF)/$(1)/$(1).spef:$(2)/10_final.spef \
  $(HANDOFF)/$(1)/$(1).lef:$(3)/$(1).lef \
  $(HANDOFF)/$(1)/$(1).v:$(3)/$(1).v \
  $(HANDOFF)/$(1)/$(1).func.sdc:$(3)/$(1).sdc \
  $(foreach corner,SS TT FF,$(HANDOFF)/$(1)/$(1)_$(corner).lib:$(3)/$(1)_$(corner).lib)

HANDOFF_COPIES := $(call handoff_sources,fis_slice,$(TOP_OUT),$(TOP_VIEWS)) \
                  $(HANDOFF)/fis_slice/fis_slice.shift.sdc:$(TOP_VIEWS)/fis_slice.shift.sdc \
                  $(call handoff_sources,fis_bank,$(BANK_OUT),$(BANK_VIEWS))

define handoff_copy
$(firstword $(subst :, ,$(1))): $(lastword $(subst :, ,$(1)))
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach pair,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(pair))))

# The bank's views hold no shift constraints, so its copy is written here
$(HANDOFF)/fis_bank/fis_bank.shift.sdc: $(BANK_SHIFT_SDC)
	$(view_sdc)

# Pin order of each level from its routed layout
$(HANDOFF)/fis_slice/fis_slice.pins.txt: $(TOP_OUT)/10_final.def scripts/handoff.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff.py pins --def $< --out $@

$(HANDOFF)/fis_bank/fis_bank.pins.txt: $(BANK_OUT)/10_final.def scripts/handoff.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff.py pins --def $< --out $@

HANDOFF_FILES := $(foreach pair,$(HANDOFF_COPIES),$(firstword $(subst :, ,$(pair)))) \
                 $(HANDOFF)/fis_bank/fis_bank.shift.sdc \
                 $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/$(level).pins.txt)

# Check every level's folder and print what it holds
handoff: $(HANDOFF_FILES)
	@status=0; for level in $(HANDOFF_LEVELS); do \
	  $(PYTHON) scripts/handoff.py check --level $$level --dir $(HANDOFF)/$$level || status=1; \
	done; exit $$status

.PHONY: top-views handoff
