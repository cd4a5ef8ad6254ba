# Project tools

SYNTH     ?= gatesyn
PNR       ?= laypnr
SIM       ?= poppy sim
EQUIV     ?= eqcheck
OPENROAD  ?= openroad
VERILATOR ?= verilator
PYTHON    ?= python3
SIGNOFF   ?= signoff
