Release 1.1
===========

Release 1.1 is release 1.0 (commit ``6982d08``) with one functional change,
the APB status copy of design review row 17, made as an ECO on the released
top's routed database. The banks do not change. This record covers the runs
made for it at commit ``bf12fca``: the ECO built from a fresh clone, the
ECO'd top's sign-off with ``--record`` and its release bars, and the
project's own checks of the ECO. It is not a whole ``make signoff``: that
run, from a fresh clone with an empty build folder, has not been made for
release 1.1 (see Not run).

What changed from 1.0
---------------------

- The interface specification states the status copy (sections Status
  copy and Resets): a read of a status register waits while
  the copy has fewer than two words since an APB reset, and returns the
  reset values at once when no word has come for 20 APB cycles.
- The RTL change (``fis_apb`` and one connection in ``fis_slice``) and the
  bench change are patches in ``eco/apb_status/``, applied to copies of
  ``rtl/``, ``tb/`` and ``sim/``. The released RTL, bench and layout
  scripts stay as they were, so the released top is the ECO's base.
- The top is ``signoff/fis_slice_eco.toml``, with the released top's DEF as
  its ``[frozen]`` start.

The ECO built from a fresh clone
--------------------------------

A fresh clone of ``bf12fca`` with an empty build folder ran ``make
bank-views eco-final eco-equiv eco-scan-sim`` (10 minutes on 15 cores,
with a sign-off run beside it). The released top came out as it was: its
synthesized netlist has the release's SHA-256 (``f51a00f0…``), and its
final DEF equals that of the release 1.0 run (``0b6079fc…``). The ECO'd
top's DEF (``0f9211be…``) and the patch equal those of the working build
on which sign-off ran.

The patch (``scripts/eco_patch.py``) and the ECO stage
(``flow/top/functional_eco.tcl``) gave:

=====================================  ================================
Item                                   Count
=====================================  ================================
gates put in from the new synthesis    371, and 222 gates of the cones
                                       found in the routed top as they
                                       stand
new registers (scan flops, chain 47)   7
registers of the unit kept             71
gates swept                            292 (257 of the unit, 35 layout
                                       buffers and restructured gates
                                       that served only them)
cells added / removed (sign-off)       400 / 292 (22 of the 400 from
                                       the routed repair)
cells resized / moved                  9 / 9, moved 0.7 um in all
nets routed again                      777 by the stage; 1,396 by
                                       sign-off's count
router markers after routing           0
=====================================  ================================

Before and after
----------------

Release 1.0 figures are those of the run record *Release 1.0* and of
``runs/signoff.csv`` (rows ``fis_slice``); release 1.1 figures come from
``signoff run signoff/fis_slice_eco.toml --record`` on the ECO'd top (rows
``fis_slice_eco``).

==============================  ==============  ==============
Figure                          Release 1.0     Release 1.1
==============================  ==============  ==============
setup slack, SS func            +78.0 ps        +77.8 ps
hold slack, worst (FF func)     +12.5 ps        +12.5 ps
static drop VDD / VSS           1.38% / 1.55%   1.38% / 1.55%
power at TT, workload           156.5 mW        156.5 mW
placed cells of the top         34,034          34,142
cell area                       5,679.5 um2     5,686.2 um2
wire length                     634,619 um      638,381 um
synthesized cells               21,603          21,405
timed endpoints                 41,862          41,890
==============================  ==============  ==============

The synthesized count is that of the new RTL's synthesis, which also
rebuilds units that did not change; the layout keeps those units as
released.

Sign-off and checks
-------------------

::

  signoff run signoff/fis_slice_eco.toml --record
    SIGNOFF PASS fis_slice_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    bench        16 of 16 items, the 12 runs with reset_core+reset_core_held and reset_apb+reset_apb_phase
    mutants      all 30 of 30 caught, control 19 of 20; caught on the new logic:
                 103 '~status_down' inverted in u_apb.status_wait, by reset_apb+reset_apb_phase;
                 survivor 101, the settings copy's quiet period inverted
    coverage     lines 99.3%, branches 99.1%
    frozen       7 of 7; cells_added 400, cells_removed 292, cells_resized 9, cells_moved 9
    ir           VDD 1.381%, VSS 1.549% (at most 2.7)
  make eco-equiv       PASS, the ECO'd netlist equals the patched RTL, banks as boxes
  make eco-equiv-bad   the proof fails on a patch with A1 and B1 of one AO32 swapped (apb_prdata[0])
  make eco-scan-sim    SCAN PASS 48 chains (chain 47 now 373 flops)
  make sim             17 runs pass, no listed miss
  make mutant-sims-status  15 mutants of the status copy, each caught

Release bars
------------

``signoff run signoff/fis_slice_eco.toml --release`` on the same ECO'd
top, after the recorded run:

::

  SIGNOFF PASS fis_slice_eco: 31 passed; not applicable: antenna, rebuilt, faults
  record       18 of 18 items within 2% of runs/signoff.csv

The bank's release bars are those of release 1.0; the bank was not run
again.

CI's top step, as changed for release 1.1 (``make ci-signoff-top``: lock,
design, bench, coverage and mutants of the ECO'd top's configuration on the
patched RTL and bench), passed on a fresh clone in 23 minutes with a
sign-off run beside it: bench 16 of 16, coverage 3 of 3, mutants 2 of 2
(survivor 101 again). The whole of ``make ci`` was not run.

Not run
-------

- A whole ``make signoff`` from a fresh clone for release 1.1: its steps
  ran one by one as listed above, and the bank's sign-off, the model, the
  flat timing, the floorplan checks, the four-state runs, the Vt reports
  and the hand-off were not run again on the ECO'd top. The bank does not
  change; its sign-off and release bars of release 1.0 stand.
- The hand-off of the ECO'd top: ``make handoff`` still writes and checks
  the views of the released top. Its Liberty check now judges every pin
  and fails on three of the four views (run record *Hand-off Liberty views
  against flat timing*), so the hand-off does not pass.
- Mutant 5 (the bank's read enable held at 1) was not run again; its proof
  stays undecided, and the interface specification now says what it leaves
  free there. Mutant 101 survives again, which the interface leaves free
  (section Resets, APB reset alone).
