# Project tools

SYNTH     ?= gatesyn
PNR       ?= laypnr
SIM       ?= poppy sim
EQUIV     ?= eqcheck
OPENROAD  ?= openroad
VERILATOR ?= verilator
PYTHON    ?= python3
SIGNOFF   ?= signoff

# Thread counts, pinned so that runs repeat exactly
SYNTH_THREADS ?= 8
TOOL_THREADS  ?= 4

# Hooks that pass the layout tool's own options; flow scripts source them by name
PNR_HOOKS ?= $(ROOT)/tools/pnr

# Synthesis of one level by the team's script, settings as name and value pairs
SYNTH_RUN = $(SYNTH) $(ROOT)/tools/synth.tcl threads $(SYNTH_THREADS)

# Equivalence of a netlist with its RTL
EQUIV_RUN = $(PYTHON) $(ROOT)/tools/equiv.py --threads $(TOOL_THREADS)
# Lines of an equivalence log that a make rule shows: the wrapper's verdict
# and the checker's own verdict or first difference
EQUIV_SHOWN = ^equiv: (PASS|FAIL|reference findings|eqcheck exit)|\[eqcheck\] (Verdict|Found difference)
# The line of an equivalence log that shows a difference found, which a
# bad-input run must reach: an undecided proof does not show the check failing
EQUIV_FOUND = ^equiv: eqcheck exit 1 
