# Top hand-off views and the collected hand-off of both levels

TOP_VIEWS      ?= $(TOP_OUT)/views
TOP_SHIFT_SDC  ?= constraints/fis_slice.shift.sdc
HANDOFF        ?= $(BUILD)/handoff
HANDOFF_WORK   ?= $(BUILD)/handoff_work
HANDOFF_LEVELS := fis_slice fis_bank

# Copy constraints without set_driving_cell, joining continued lines first.
# The hand-off SDCs and the Liberty views leave the port driver to the chip.
sdc_view = awk '{ line = $$0; while (line ~ /\\$$/ && (getline more) > 0) line = substr(line, 1, length(line) - 1) " " more; \
    if (line !~ /^[ \t]*set_driving_cell/) print line }' $(1) > $(2).tmp && \
  { ! grep -q set_driving_cell $(2).tmp || { echo "FAIL views: $(2) still sets a driving cell"; false; }; } && \
  { grep -q '^create_clock' $(2).tmp || { echo "FAIL views: $(1) creates no clock"; false; }; } && \
  mv $(2).tmp $(2) && echo "views: $(2) from $(1) without set_driving_cell"

view_sdc = @mkdir -p $(@D) && $(call sdc_view,$<,$@)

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

# The view of a corner is the model with propagated clocks, with the pins of
# the inputs whose bound ignores clock latency taken from the model with
# ideal clocks of the same session
$(TOP_VIEWS)/fis_slice_%.lib: $(TOP_OUT)/10_final.odb.sha256 $(TOP_OUT)/10_final.spef.sha256 \
    $(TOP_OUT)/inputs/bank_views.sha256 $(TOP_VIEWS)/fis_slice.sdc flow/top/views.tcl $(TOP_ROUTE_SCRIPTS) \
    scripts/liberty_ports.py
	$(call top_view_stage,$*)
	$(PYTHON) scripts/liberty_ports.py --base $(TOP_VIEWS)/fis_slice_$*.propagated.lib \
	  --source $(TOP_VIEWS)/fis_slice_$*.ideal.lib --ports $(TOP_VIEWS)/fis_slice_$*.ideal_ports.txt --out $@

TOP_VIEW_FILES := $(addprefix $(TOP_VIEWS)/,fis_slice.lef fis_slice.v fis_slice.sdc fis_slice.shift.sdc \
                    fis_slice_SS.lib fis_slice_TT.lib fis_slice_FF.lib)

top-views: $(TOP_VIEW_FILES)

# Each check of a hand-off view runs on the view where it is made. Its log
# becomes the level's report in checks/ only when it passes, and every copy
# into the hand-off folder waits for the checks of its view.
handoff_check = @mkdir -p $(@D) $(dir $(HANDOFF_WORK)/$(2)) && rm -f $@ && \
  ( $(1) ) > $(HANDOFF_WORK)/$(2).log 2>&1; status=$$?; \
  grep -E '$(3)' $(HANDOFF_WORK)/$(2).log | cut -c1-160; \
  test $$status -eq 0 && cp $(HANDOFF_WORK)/$(2).log $@

# A bad-input run passes only when its check fails, and, where a fourth
# argument is given, only when its log shows that line of a fault found
handoff_bad = @mkdir -p $(HANDOFF_WORK)/bad && \
  if ( $(1) ) > $(HANDOFF_WORK)/bad/$(2).log 2>&1; then \
    echo "FAIL $(2): the check passed a bad input"; exit 1; fi; \
  grep -E '$(3)' $(HANDOFF_WORK)/bad/$(2).log | head -6 | cut -c1-160; \
  if [ -n '$(4)' ] && ! grep -qE '$(4)' $(HANDOFF_WORK)/bad/$(2).log; then \
    echo "FAIL $(2): the check stopped without finding the fault"; exit 1; fi; \
  echo "pass $(2): the check failed as it must"

# Equivalence of each level's netlist with its RTL, scan held off. The top
# is proved with its banks as boxes, the bank on its own.
BANK_STAGES       ?= $(BANK_OUT)/1_synth/stages
TOP_STAGES        ?= $(TOP_OUT)/1_synth/stages
BANK_EQUIV_BUDGET ?= 1800
TOP_EQUIV_BUDGET  ?= 3600

bank_equiv = $(EQUIV_RUN) --top fis_bank --rtl "$(BANK_RTL)" --param WAYS=2 --netlist $(1) --stages $(BANK_STAGES) \
  --libs "$(KIT_LIBS_SS) $(KIT_SRAM_LIB)" --clocks core_clk --constant scan_en=0 --constant test_mode=0 \
  --remove-port scan_out --budget $(BANK_EQUIV_BUDGET) --work $(2)

top_equiv = $(EQUIV_RUN) --top fis_slice --rtl "$(TOP_RTL)" --blackbox fis_bank --netlist $(1) --stages $(TOP_STAGES) \
  --libs "$(KIT_LIBS_SS) $(KIT_SRAM_LIB)" --clocks "core_clk apb_pclk" --constant scan_en=0 --constant test_mode=0 \
  --remove-port scan_out --budget $(TOP_EQUIV_BUDGET) --work $(2)

$(HANDOFF)/fis_bank/checks/equiv.rpt: $(BANK_VIEWS)/fis_bank.v $(BANK_RTL) $(BANK_OUT)/1_synth.v tools/equiv.py
	$(call handoff_check,$(call bank_equiv,$<,$(HANDOFF_WORK)/fis_bank/equiv),fis_bank/equiv,$(EQUIV_SHOWN))

$(HANDOFF)/fis_slice/checks/equiv.rpt: $(TOP_VIEWS)/fis_slice.v $(TOP_RTL) $(TOP_OUT)/1_synth.v tools/equiv.py
	$(call handoff_check,$(call top_equiv,$<,$(HANDOFF_WORK)/fis_slice/equiv),fis_slice/equiv,$(EQUIV_SHOWN))

# Each level's netlist with one AND2x2 turned into an OR2x2: the bank's
# first, and the top's in its APB reset logic. With the top's first
# AND2x2 of all, and with its first in the merge logic, on one 1 GHz
# layout, the checker saw registers differ but traced the difference to
# no port, and had no answer after 800 and 420 s.
handoff-equiv-bad:
	@mkdir -p $(HANDOFF_WORK)/bad
	sed '0,/AND2x2_ASAP7_75t_R /s//OR2x2_ASAP7_75t_R /' $(BANK_VIEWS)/fis_bank.v > $(HANDOFF_WORK)/bad/fis_bank.v
	sed '0,/AND2x2_ASAP7_75t_R \\u_apb_reset\./s//OR2x2_ASAP7_75t_R \\u_apb_reset./' $(TOP_VIEWS)/fis_slice.v > $(HANDOFF_WORK)/bad/fis_slice.v
	@! cmp -s $(BANK_VIEWS)/fis_bank.v $(HANDOFF_WORK)/bad/fis_bank.v && ! cmp -s $(TOP_VIEWS)/fis_slice.v $(HANDOFF_WORK)/bad/fis_slice.v
	$(call handoff_bad,$(call bank_equiv,$(HANDOFF_WORK)/bad/fis_bank.v,$(HANDOFF_WORK)/bad/equiv_bank),bank-equiv-bad,$(EQUIV_SHOWN),$(EQUIV_FOUND))
	$(call handoff_bad,$(call top_equiv,$(HANDOFF_WORK)/bad/fis_slice.v,$(HANDOFF_WORK)/bad/equiv_top),top-equiv-bad,$(EQUIV_SHOWN),$(EQUIV_FOUND))

# Abstract against the routed layout: every pin by name, layer and place, and
# the whole outline blocked on each routed layer. The top's M8 and M9 carry
# its supply straps.
lef_def = $(PYTHON) scripts/lef_def_pins.py --lef $(1) --def $(2) $(3)
BANK_LEF_LAYERS := --top-layer 6
TOP_LEF_LAYERS  := --top-layer 7 --supply-layer 8 --supply-layer 9
LEF_DEF_SHOWN   := ^(FAIL|lef_def: )

$(HANDOFF)/fis_bank/checks/lef_def.rpt: $(BANK_VIEWS)/fis_bank.lef $(BANK_OUT)/10_final.def scripts/lef_def_pins.py
	$(call handoff_check,$(call lef_def,$<,$(BANK_OUT)/10_final.def,$(BANK_LEF_LAYERS)),fis_bank/lef_def,$(LEF_DEF_SHOWN))

$(HANDOFF)/fis_slice/checks/lef_def.rpt: $(TOP_VIEWS)/fis_slice.lef $(TOP_OUT)/10_final.def scripts/lef_def_pins.py
	$(call handoff_check,$(call lef_def,$<,$(TOP_OUT)/10_final.def,$(TOP_LEF_LAYERS)),fis_slice/lef_def,$(LEF_DEF_SHOWN))

# A bank LEF with one pin moved by a track, one without its M6 obstruction,
# and a top LEF with one pin taken down from M7 to M6
handoff-lef-bad:
	@mkdir -p $(HANDOFF_WORK)/bad
	awk '/^  PIN req_valid$$/ {pin = 1} pin && /^ *RECT / && !done {$$2 += 0.144; $$4 += 0.144; $$0 = "        " $$0; done = 1} {print}' \
	  $(BANK_VIEWS)/fis_bank.lef > $(HANDOFF_WORK)/bad/moved_pin.lef
	awk '/^    LAYER M6 ;$$/ && obs {skip = 2} /^  OBS/ {obs = 1} skip-- > 0 {next} {print}' \
	  $(BANK_VIEWS)/fis_bank.lef > $(HANDOFF_WORK)/bad/open_m6.lef
	awk '/^  PIN hdr_valid$$/ {pin = 1} pin && /LAYER M7/ && !done {sub(/M7/, "M6"); done = 1} {print}' \
	  $(TOP_VIEWS)/fis_slice.lef > $(HANDOFF_WORK)/bad/low_pin.lef
	@for copy in moved_pin open_m6; do ! cmp -s $(BANK_VIEWS)/fis_bank.lef $(HANDOFF_WORK)/bad/$$copy.lef || exit 1; done
	@! cmp -s $(TOP_VIEWS)/fis_slice.lef $(HANDOFF_WORK)/bad/low_pin.lef
	$(call handoff_bad,$(call lef_def,$(HANDOFF_WORK)/bad/moved_pin.lef,$(BANK_OUT)/10_final.def,$(BANK_LEF_LAYERS)),bank-lef-moved-pin,^FAIL)
	$(call handoff_bad,$(call lef_def,$(HANDOFF_WORK)/bad/open_m6.lef,$(BANK_OUT)/10_final.def,$(BANK_LEF_LAYERS)),bank-lef-open-m6,^FAIL)
	$(call handoff_bad,$(call lef_def,$(HANDOFF_WORK)/bad/low_pin.lef,$(TOP_OUT)/10_final.def,$(TOP_LEF_LAYERS)),top-lef-low-pin,^FAIL)

# Liberty views against flat timing of the routed top with its banks, at SS
# and FF, once for each speed grade's functional SDC. The views are written
# once, because the period does not enter them, but the boundary slacks move
# with the period and the budgets. Each corner and grade has three sessions:
# flat, the top with each bank as its view, and the top's own view in a
# frame of its ports.
# Every pin that both sessions time is judged, for setup and hold. A view
# that reads a pin better than flat timing hides misses from the chip, so
# its limit (10 ps) is half that for reading worse (20 ps), which only costs
# margin. No pin has a limit of its own.
LIBERTY_OPTIMISTIC_PS  ?= 10
LIBERTY_PESSIMISTIC_PS ?= 20
LIBERTY_SHOWN        := ^(FAIL|liberty_flat: fis|  )

liberty_session = CORNER=$(1) SESSION=$(2) GRADE=$(6) LIBS="$(KIT_LIBS_$(1)) $(KIT_SRAM_LIB)" \
  TOP_NETLIST=$(TOP_OUT)/10_final.v BANK_NETLIST=$(BANK_OUT)/10_final.v \
  TOP_SPEF=$(TOP_OUT)/10_final.spef BANK_SPEF=$(BANK_OUT)/10_final.spef BOUNDARY_SPEF=$(HANDOFF_WORK)/liberty/boundary.spef \
  BANK_LIB=$(3) TOP_LIB=$(4) SDC=$(GRADE_SDC_DIR)/$(6)/fis_slice.func.sdc OUT=$(5) \
  sta -no_init -no_splash -threads 2 -exit scripts/liberty_vs_flat.tcl > $(basename $(5)).log 2>&1 \
  || (grep -E '^(FAIL|Error)' $(basename $(5)).log; exit 1); grep '^liberty_flat: [0-9]* boundary' $(basename $(5)).log

LIBERTY_INPUTS = $(TOP_OUT)/10_final.v $(BANK_OUT)/10_final.v $(TOP_OUT)/10_final.spef $(BANK_OUT)/10_final.spef \
                 scripts/liberty_vs_flat.tcl

# The nets across the banks' edges with both sides of each joined, which
# flat timing otherwise takes from the top's side alone
$(HANDOFF_WORK)/liberty/boundary.spef: $(TOP_OUT)/10_final.spef $(BANK_OUT)/10_final.spef scripts/boundary_spef.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/boundary_spef.py --top $(TOP_OUT)/10_final.spef --block $(BANK_OUT)/10_final.spef \
	  --master fis_bank --out $@

liberty_compare = $(PYTHON) scripts/liberty_vs_flat.py --flat $(1) --view $(2) --level $(3) --corner $(4) \
  --optimistic $(LIBERTY_OPTIMISTIC_PS) --pessimistic $(LIBERTY_PESSIMISTIC_PS)

# Sessions and reports of one grade, each report named by corner and grade
define liberty_grade
$(HANDOFF_WORK)/liberty/$(1)/%_flat.tsv: $(LIBERTY_INPUTS) $(GRADE_SDC_DIR)/$(1)/fis_slice.func.sdc \
    $(HANDOFF_WORK)/liberty/boundary.spef
	@mkdir -p $$(@D)
	@$$(call liberty_session,$$*,flat,,,$$@,$(1))

$(HANDOFF_WORK)/liberty/$(1)/%_bank.tsv: $(BANK_VIEWS)/fis_bank_%.lib $(LIBERTY_INPUTS) $(GRADE_SDC_DIR)/$(1)/fis_slice.func.sdc
	@mkdir -p $$(@D)
	@$$(call liberty_session,$$*,bank,$$<,,$$@,$(1))

$(HANDOFF_WORK)/liberty/$(1)/%_top.tsv: $(TOP_VIEWS)/fis_slice_%.lib $(LIBERTY_INPUTS) $(GRADE_SDC_DIR)/$(1)/fis_slice.func.sdc
	@mkdir -p $$(@D)
	@$$(call liberty_session,$$*,top,,$$<,$$@,$(1))

$(HANDOFF)/fis_bank/checks/liberty_%_$(1).rpt: $(HANDOFF_WORK)/liberty/$(1)/%_flat.tsv \
    $(HANDOFF_WORK)/liberty/$(1)/%_bank.tsv scripts/liberty_vs_flat.py
	$$(call handoff_check,$$(call liberty_compare,$$<,$$(word 2,$$^),fis_bank,$$*_$(1)),fis_bank/liberty_$$*_$(1),$$(LIBERTY_SHOWN))

$(HANDOFF)/fis_slice/checks/liberty_%_$(1).rpt: $(HANDOFF_WORK)/liberty/$(1)/%_flat.tsv \
    $(HANDOFF_WORK)/liberty/$(1)/%_top.tsv scripts/liberty_vs_flat.py
	$$(call handoff_check,$$(call liberty_compare,$$<,$$(word 2,$$^),fis_slice,$$*_$(1)),fis_slice/liberty_$$*_$(1),$$(LIBERTY_SHOWN))

.PRECIOUS: $(HANDOFF_WORK)/liberty/$(1)/%_flat.tsv $(HANDOFF_WORK)/liberty/$(1)/%_bank.tsv \
  $(HANDOFF_WORK)/liberty/$(1)/%_top.tsv
endef
$(foreach grade,$(GRADES),$(eval $(call liberty_grade,$(grade))))

LIBERTY_REPORTS = $(foreach corner,SS FF,$(foreach grade,$(GRADES),liberty_$(corner)_$(grade).rpt))

# Two bad views, each judged at every grade. The top's at SS has every
# clock-to-output 60 ps short. The bank's at FF has it 15 ps short at one
# output alone, which passes the limits on every other pin and was missed
# while only the worst paths were judged.
LIBERTY_BAD_PIN := rsp_exp_data[7]

liberty_shift = perl -pe '$$pin = $$1 if /^\s*pin\("([^"]+)"\)/; \
  $$table = 1 if /cell_(rise|fall)\(/ && $(1); $$table = 0 if /^\s*}/; \
  s/(-?\d+(\.\d+)?)/sprintf("%.2f", $$1 - $(2))/ge if $$table && /^\s*(values\()?"/'

handoff-liberty-bad-views:
	@mkdir -p $(HANDOFF_WORK)/bad
	$(call liberty_shift,1,60) $(TOP_VIEWS)/fis_slice_SS.lib > $(HANDOFF_WORK)/bad/fis_slice_SS.lib
	$(call liberty_shift,$$pin eq "$(LIBERTY_BAD_PIN)",15) $(BANK_VIEWS)/fis_bank_FF.lib > $(HANDOFF_WORK)/bad/fis_bank_FF.lib
	@! cmp -s $(TOP_VIEWS)/fis_slice_SS.lib $(HANDOFF_WORK)/bad/fis_slice_SS.lib
	@! cmp -s $(BANK_VIEWS)/fis_bank_FF.lib $(HANDOFF_WORK)/bad/fis_bank_FF.lib

define liberty_bad
handoff-liberty-bad-$(1): handoff-liberty-bad-views $(HANDOFF_WORK)/liberty/$(1)/SS_flat.tsv \
    $(HANDOFF_WORK)/liberty/$(1)/FF_flat.tsv
	@mkdir -p $(HANDOFF_WORK)/bad/$(1)
	@$$(call liberty_session,SS,top,,$(HANDOFF_WORK)/bad/fis_slice_SS.lib,$(HANDOFF_WORK)/bad/$(1)/SS_top.tsv,$(1))
	@$$(call liberty_session,FF,bank,$(HANDOFF_WORK)/bad/fis_bank_FF.lib,,$(HANDOFF_WORK)/bad/$(1)/FF_bank.tsv,$(1))
	$$(call handoff_bad,$$(call liberty_compare,$(HANDOFF_WORK)/liberty/$(1)/SS_flat.tsv,$(HANDOFF_WORK)/bad/$(1)/SS_top.tsv,fis_slice,SS_$(1)),top-liberty-bad-$(1),^(FAIL|  ))
	$$(call handoff_bad,$$(call liberty_compare,$(HANDOFF_WORK)/liberty/$(1)/FF_flat.tsv,$(HANDOFF_WORK)/bad/$(1)/FF_bank.tsv,fis_bank,FF_$(1)),bank-liberty-one-pin-$(1),^FAIL)
endef
$(foreach grade,$(GRADES),$(eval $(call liberty_bad,$(grade))))

handoff-liberty-bad: $(addprefix handoff-liberty-bad-,$(GRADES))

# Bank copies with one SLVT inverter in the netlist and the DEF, a GDS whose
# INVx1 cell is renamed SLVT, and a DEF whose RVT logic cells are all LVT
VT_SHOWN := ^vt_report: .*(FAIL|SLVT instances|standard cells)

handoff-vt-bad:
	@mkdir -p $(HANDOFF_WORK)/bad
	sed '0,/ INVx1_ASAP7_75t_R /s// INVx1_ASAP7_75t_SL /' $(BANK_OUT)/10_final.v > $(HANDOFF_WORK)/bad/slvt.v
	sed '0,/ INVx1_ASAP7_75t_R /s// INVx1_ASAP7_75t_SL /' $(BANK_OUT)/10_final.def > $(HANDOFF_WORK)/bad/slvt.def
	perl -0777 -pe 's/INVx1_ASAP7_75t_R\x00/INVx1_ASAP7_75t_SL/g' $(BANK_OUT)/10_final.gds > $(HANDOFF_WORK)/bad/slvt.gds
	sed -E '/^COMPONENTS/,/^END COMPONENTS/{/TAPCELL|FILLER|DECAP/!s/(_ASAP7_75t_)R /\1L /}' \
	  $(BANK_OUT)/10_final.def > $(HANDOFF_WORK)/bad/lvt.def
	$(call handoff_bad,$(PYTHON) scripts/vt_report.py $(HANDOFF_WORK)/bad/slvt.v,vt-slvt-netlist,$(VT_SHOWN))
	$(call handoff_bad,$(PYTHON) scripts/vt_report.py $(HANDOFF_WORK)/bad/slvt.def,vt-slvt-def,$(VT_SHOWN))
	$(call handoff_bad,$(PYTHON) scripts/vt_report.py $(HANDOFF_WORK)/bad/slvt.gds,vt-slvt-gds,$(VT_SHOWN))
	$(call handoff_bad,$(PYTHON) scripts/vt_report.py $(HANDOFF_WORK)/bad/lvt.def,vt-rvt-share,$(VT_SHOWN))

handoff-checks: $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level)/checks/, \
                  equiv.rpt lef_def.rpt $(LIBERTY_REPORTS)))

# Sources of each level's hand-off: layout, abstract, netlist and parasitics
handoff_sources = \
  $(HANDOFF)/$(1)/$(1).gds:$(2)/10_final.gds \
  $(HANDOFF)/$(1)/$(1).spef:$(2)/10_final.spef \
  $(HANDOFF)/$(1)/$(1).lef:$(3)/$(1).lef \
  $(HANDOFF)/$(1)/$(1).v:$(3)/$(1).v \
  $(foreach corner,SS TT FF,$(HANDOFF)/$(1)/$(1)_$(corner).lib:$(3)/$(1)_$(corner).lib)

HANDOFF_COPIES := $(call handoff_sources,fis_slice,$(TOP_OUT),$(TOP_VIEWS)) \
                  $(HANDOFF)/fis_slice/fis_slice.shift.sdc:$(TOP_VIEWS)/fis_slice.shift.sdc \
                  $(call handoff_sources,fis_bank,$(BANK_OUT),$(BANK_VIEWS))

define handoff_copy
$(firstword $(subst :, ,$(1))): $(lastword $(subst :, ,$(1)))
	@mkdir -p $$(@D)
	cp $(lastword $(subst :, ,$(1))) $$@
endef
$(foreach pair,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(pair))))

# Checks that each copy waits for
$(HANDOFF)/fis_bank/fis_bank.vt.txt: $(BANK_OUT)/10_final.v $(BANK_OUT)/10_final.def $(BANK_OUT)/10_final.gds \
    scripts/vt_report.py
	@$(MAKE) --no-print-directory bank-vt-all

$(HANDOFF)/fis_slice/fis_slice.vt.txt: $(TOP_OUT)/10_final.v $(TOP_OUT)/10_final.def $(TOP_OUT)/10_final.gds \
    scripts/vt_report.py
	@$(MAKE) --no-print-directory top-vt-all

$(foreach level,$(HANDOFF_LEVELS), \
  $(eval $(HANDOFF)/$(level)/$(level).v: $(HANDOFF)/$(level)/checks/equiv.rpt $(HANDOFF)/$(level)/$(level).vt.txt) \
  $(eval $(HANDOFF)/$(level)/$(level).gds: $(HANDOFF)/$(level)/$(level).vt.txt) \
  $(eval $(HANDOFF)/$(level)/$(level).lef: $(HANDOFF)/$(level)/checks/lef_def.rpt) \
  $(eval $(HANDOFF)/$(level)/$(level).pins.txt: $(HANDOFF)/$(level)/checks/lef_def.rpt) \
  $(foreach corner,SS FF,$(eval $(HANDOFF)/$(level)/$(level)_$(corner).lib: \
    $(foreach grade,$(GRADES),$(HANDOFF)/$(level)/checks/liberty_$(corner)_$(grade).rpt))))

# Each grade's functional SDC of each level, from the grade's joined copy
define handoff_grade_sdc
$(HANDOFF)/$(2)/$(2).func_$(1).sdc: $(GRADE_SDC_DIR)/$(1)/$(2).func.sdc
	$$(view_sdc)
endef
$(foreach grade,$(GRADES),$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_grade_sdc,$(grade),$(level)))))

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
                 $(foreach grade,$(GRADES),$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/$(level).func_$(grade).sdc)) \
                 $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/$(level).pins.txt $(HANDOFF)/$(level)/$(level).vt.txt)

# Check every level's folder and print what it holds, for the top in TOP_OUT
handoff-level: $(HANDOFF_FILES)
	@status=0; for level in $(HANDOFF_LEVELS); do \
	  $(PYTHON) scripts/handoff.py check --level $$level --dir $(HANDOFF)/$$level --grades $(GRADES) || status=1; \
	done; exit $$status

# Every view and check is made even where one fails (-k), so that the step
# shows them all; it still fails then.
handoff:
	$(MAKE) -k --no-print-directory handoff-level

# The 1 GHz copy of the top's functional SDC without its clocks, and two
# copies of the top's hand-off folder, one without the Liberty report of
# that grade at FF and one with that SDC in place of its own. The copies
# link to the files of the folder, which must be complete.
BAD_GRADE := 1ghz

handoff-grade-bad: $(filter $(HANDOFF)/fis_slice/%,$(HANDOFF_FILES))
	@mkdir -p $(HANDOFF_WORK)/bad
	sed '/^create_clock/d' $(GRADE_SDC_DIR)/$(BAD_GRADE)/fis_slice.func.sdc > $(HANDOFF_WORK)/bad/no_clock.sdc
	@! cmp -s $(GRADE_SDC_DIR)/$(BAD_GRADE)/fis_slice.func.sdc $(HANDOFF_WORK)/bad/no_clock.sdc
	$(call handoff_bad,$(call sdc_view,$(HANDOFF_WORK)/bad/no_clock.sdc,$(HANDOFF_WORK)/bad/no_clock.view.sdc),top-sdc-no-clock-$(BAD_GRADE),^FAIL)
	rm -rf $(HANDOFF_WORK)/bad/no_liberty $(HANDOFF_WORK)/bad/no_clock
	cp -as $(abspath $(HANDOFF)/fis_slice) $(HANDOFF_WORK)/bad/no_liberty
	cp -as $(abspath $(HANDOFF)/fis_slice) $(HANDOFF_WORK)/bad/no_clock
	rm $(HANDOFF_WORK)/bad/no_liberty/checks/liberty_FF_$(BAD_GRADE).rpt
	ln -sfn $(abspath $(HANDOFF_WORK)/bad/no_clock.sdc) $(HANDOFF_WORK)/bad/no_clock/fis_slice.func_$(BAD_GRADE).sdc
	$(call handoff_bad,$(PYTHON) scripts/handoff.py check --level fis_slice --dir $(HANDOFF_WORK)/bad/no_liberty \
	  --grades $(GRADES),top-folder-no-liberty-$(BAD_GRADE),^FAIL)
	$(call handoff_bad,$(PYTHON) scripts/handoff.py check --level fis_slice --dir $(HANDOFF_WORK)/bad/no_clock \
	  --grades $(GRADES),top-folder-no-clock-$(BAD_GRADE),^FAIL)

handoff-bad: handoff-equiv-bad handoff-lef-bad handoff-liberty-bad handoff-vt-bad handoff-grade-bad

.PHONY: top-views handoff handoff-level handoff-checks handoff-bad handoff-equiv-bad handoff-lef-bad handoff-liberty-bad \
  handoff-liberty-bad-views $(addprefix handoff-liberty-bad-,$(GRADES)) handoff-vt-bad handoff-grade-bad
