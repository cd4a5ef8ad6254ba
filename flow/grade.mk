# Speed grades. The flow closes both levels at the faster grade, and sign-off
# judges the same databases at both: the specification's 893 MHz and 1 GHz.

GRADES        := 893mhz 1ghz
GRADE         ?= 1ghz
GRADE_SDC_DIR := $(BUILD)/constraints

# A level's functional-mode constraints at one grade: the grade's settings
# (period and bank budgets) ahead of the level's own file, rewritten only
# when the content changes, so that a stage reruns for new content alone
define grade_sdc
$(GRADE_SDC_DIR)/$(1)/$(2).func.sdc: constraints/grade_$(1).sdc constraints/$(2).func.sdc
	@mkdir -p $$(@D)
	@( echo "# $(2), functional mode at the $(1) grade: constraints/grade_$(1).sdc followed by"; \
	   echo "# constraints/$(2).func.sdc, joined by flow/grade.mk"; echo; cat $$^ ) > $$@.tmp
	@cmp -s $$@.tmp $$@ && rm -f $$@.tmp || mv $$@.tmp $$@
endef
$(foreach grade,$(GRADES),$(foreach level,fis_bank fis_slice,$(eval $(call grade_sdc,$(grade),$(level)))))

GRADE_SDCS := $(foreach grade,$(GRADES),$(GRADE_SDC_DIR)/$(grade)/fis_bank.func.sdc $(GRADE_SDC_DIR)/$(grade)/fis_slice.func.sdc)

grade-sdc: $(GRADE_SDCS)

# The flow's constraints
BANK_SDC ?= $(GRADE_SDC_DIR)/$(GRADE)/fis_bank.func.sdc
TOP_SDC  ?= $(GRADE_SDC_DIR)/$(GRADE)/fis_slice.func.sdc

.PHONY: grade-sdc
