# Flow-inspection slice

.DEFAULT_GOAL := help

ROOT  := $(abspath .)
BUILD := build
export ROOT BUILD

include tools/tools.mk
include flow/grade.mk
-include flow/kit.mk
-include flow/bank.mk
-include flow/bank_route.mk
-include flow/top.mk
-include flow/top_route.mk
-include flow/handoff.mk
-include model/model.mk
-include tb/tb.mk
-include signoff/signoff.mk
-include flow/pictures.mk
-include flow/ci.mk

help:
	@echo "make kit          run-time copy of the ASAP7 platform without SLVT"
	@echo "make sim          testbench runs in the simulator"
	@echo "make model-test   reference model tests"
	@echo "make model        Murphi models (outside CI)"
	@echo "make bank-place   fis_bank from RTL through placement"
	@echo "make top-place    fis_slice from RTL through placement"
	@echo "make signoff      every level from RTL to GDS, then sign-off"
	@echo "make ci           the checks that CI runs"

.PHONY: help
