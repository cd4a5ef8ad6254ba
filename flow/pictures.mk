# Layout pictures for the documents, drawn from the latest layouts with the
# cells but without fill or wiring

DOC_PICTURE_PIXELS ?= 1000
BANK_PICTURE_DEF   ?= $(BUILD)/fis_bank/10_final.def
TOP_PICTURE_DEF    ?= $(BUILD)/fis_slice/10_final.def

doc/images/%.png: FORCE
	@mkdir -p doc/images
	DEF=$(abspath $(if $(filter fis_bank,$*),$(BANK_PICTURE_DEF),$(TOP_PICTURE_DEF))) \
	  $(if $(filter fis_slice,$*),BANK_LEF=$(abspath $(BUILD)/fis_bank/views/fis_bank.lef)) \
	  PICTURE=$(abspath $@) PIXELS=$(DOC_PICTURE_PIXELS) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -threads 4 -exit flow/common/picture.tcl > $(BUILD)/picture_$*.log 2>&1 \
	  || (tail -20 $(BUILD)/picture_$*.log; exit 1)
	@echo "picture: $@"

doc-pictures: doc/images/fis_bank.png doc/images/fis_slice.png

.PHONY: doc-pictures FORCE
