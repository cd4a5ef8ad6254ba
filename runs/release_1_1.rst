Release 1.1
===========

Release 1.1 is release 1.0 (commit ``6982d08``) with one functional change,
the APB status copy of design review row 17, made as an ECO on the released
top's routed database. The same ECO stage puts a clock buffer near the
``core_clk`` pin, so that the top's Liberty views agree with flat timing.
The banks do not change. A whole ``make signoff`` from a fresh clone of
``eeae1a9`` with an empty build folder, followed by ``make release``, is
the release run recorded here. An earlier release run at ``d22a775``,
without the pin buffer, missed the hand-off by 0.7 ps (section Earlier run
at d22a775). The ECO itself was first built and signed off at ``bf12fca``.

What changed from 1.0
---------------------

- The interface specification states the status copy (sections Status
  copy and Resets): a read of a status register waits while
  the copy has fewer than two words since an APB reset, and returns the
  reset values at once when no word has come for 20 APB cycles.
- The RTL change (``fis_apb`` and one connection in ``fis_slice``) and the
  bench change are patches in ``eco/apb_status/``, applied to copies of
  ``rtl/``, ``tb/`` and ``sim/``. The released RTL, bench and layout
  scripts stay as they were, so the released top is the ECO's base. Only
  the script that writes the top's timing views changed, which leaves the
  layout alone.
- The top is ``signoff/fis_slice_eco.toml``, with the released top's DEF as
  its ``[frozen]`` start.
- The ECO stage adds ``clkbuf_pin_core_clk`` in the row nearest the
  ``core_clk`` pin, 122 um up in the band, driving the wire to the tree's
  root buffer (commits ``0b186f1`` and ``acd31dc``; *Top layout through
  placement*, section Release 1.1 ECO).
- The hand-off is that of the ECO'd top (``make handoff``, the same as
  ``make eco-handoff``; ``make handoff-released`` collects the release 1.0
  top). The top's
  timing views give ``core_rst_n`` its arcs from a model with ideal clocks,
  and the Liberty check judges every pin and times without clock
  reconvergence pessimism removal.
- ``make signoff`` also runs flat timing, the four-state run and the
  hand-off on the ECO'd top.

Whole make signoff
------------------

``make signoff`` ran on a fresh clone of ``eeae1a9`` with an empty build
folder (a link to ``/var/cache/fis-rel12``), in 137 minutes on 15 cores,
with a sign-off run of the same ECO'd layout beside it for its first 45
minutes. Every step passed:

==================  =======  ======  ===================================================
Step                Verdict  Time    Result
==================  =======  ======  ===================================================
bank-final to       pass     547 s   both levels and the ECO to GDS; the released top's
eco-final                            DEF (``0b6079fc…``) and the bank's (``b479b4a8…``)
                                     as in release 1.0, the ECO'd DEF ``5c2ef7da…``
signoff-bank        pass     974 s   SIGNOFF PASS fis_bank, 28 passed
signoff-top         pass     1821 s  SIGNOFF PASS fis_slice, 29 passed
signoff-eco         pass     1685 s  SIGNOFF PASS fis_slice_eco, 30 passed
model               pass     171 s   Murphi models
sim                 pass     15 s    17 runs on the patched RTL and bench
sim-random-start,   pass     86 s
sim-ways, sim-long
mutant-proofs       pass     590 s   7 mutants proved equal to their unit
bank-check,         pass     23 s    floorplan checks of both levels
top-check
scan sims           pass     6 s     8 bank chains, 48 chains of the released and of
                                     the ECO'd top
eco-equiv,          pass     36 s    the ECO'd netlist equals the patched RTL; the proof
eco-equiv-bad                        fails on a patch with one connection swapped
xcheck, eco-xcheck  pass     2 s     four-state runs, released and patched RTL
flat-timing         pass     551 s   released top: SS func +25.8 ps, hold +12.7 ps (FF)
eco-flat-timing     pass     576 s   ECO'd top: SS func +25.8 ps, hold +12.7 ps (FF),
                                     shift +1,176.2 / +12.7 ps
bank-vt-all,        pass     38 s
measures,
added-cells
eco-handoff         pass     292 s   every view of both levels checked and copied
eco-handoff-bad     pass     831 s   every hand-off check fails on its bad copy
==================  =======  ======  ===================================================

``--record`` changed the ``fis_slice_eco`` rows of ``runs/signoff.csv``
(setup slack 77.8 to 78.0 ps, cell area 5,686.2 to 5,688.6 um2, wire length
638,381 to 638,405 um, power 156.54 to 156.56 mW); the bank's and the
released top's rows did not change. The ECO'd top's sign-off in that step:

::

  signoff run signoff/fis_slice_eco.toml --record
    SIGNOFF PASS fis_slice_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    bench        16 of 16 items
    mutants      all 30 of 30 caught, control 19 of 20; survivor 101, the settings copy's
                 quiet period inverted; 103 '~status_down' inverted caught by reset_apb+reset_apb_phase
    coverage     lines 99.3%, branches 99.1%
    frozen       7 of 7; cells_added 422, cells_removed 292, cells_resized 28, cells_moved 19
    ir           VDD 1.381%, VSS 1.549% (at most 2.7)
    figures      setup 77.974 ps, hold 12.475 ps, power 156.56 mW, placed cells 34,164

The hand-off's Liberty checks of the step, as each level's report in
``build/handoff/*/checks/``:

::

  liberty_flat: fis_slice at SS, every port of the view within 10 ps better and 20 ps worse than flat, 98 test pins left out
    ports           timed  worst flat  worst view  least diff  mean diff  most diff  outside
    input setup       874       564.1       565.6       -10.3       +3.6       +5.7        0
    input hold        873      -338.4      -338.5       -18.1       -5.0       +3.5        0
    output setup     1040      -239.8      -246.8       -15.5       -7.1       -6.8        0
    output hold      1040       194.1       198.8        -9.7       +5.2       +5.5        0
  liberty_flat: fis_slice SS: PASS
  liberty_flat: fis_slice FF: PASS
  liberty_flat: fis_bank SS: PASS
  liberty_flat: fis_bank FF: PASS

The worst flat and view slacks there count every port delay from its
clock's edge at the port, not from the mean register arrival as sign-off
does, so only their differences are figures (run record *Hand-off Liberty
views against flat timing*). The step ends with the check of both folders:
the top's GDS, LEF, three Liberty views, netlist, SPEF, two SDCs, pin order
and Vt report (RVT 92.7%, SLVT 0 in netlist, DEF and GDS) and its four
check reports, and the same for the bank.

Release bars
------------

``make release`` ran on the same build folder after the recorded run, in
78 minutes:

::

  fis_bank: SIGNOFF PASS fis_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  fis_slice: SIGNOFF PASS fis_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  fis_slice_eco: SIGNOFF PASS fis_slice_eco: 31 passed; not applicable: antenna, rebuilt, faults

Each level's record check compared its figures with the clone's
``runs/signoff.csv`` as the recorded run left it and passed (17 of 17
items for the bank, 18 of 18 for each top).

The shipped ECO
---------------

The ECO stage on the released top (``flow/top/functional_eco.tcl`` at
``eeae1a9``, the patch of ``scripts/eco_patch.py`` as before) gave, by
sign-off's ``frozen`` figures and the stage's own report:

=====================================  ================================
Item                                   Count
=====================================  ================================
gates put in from the new synthesis    371, and 222 gates of the cones
                                       found in the routed top as they
                                       stand
new registers (scan flops, chain 47)   7
new clock buffer                       1, ``clkbuf_pin_core_clk`` near the
                                       ``core_clk`` pin
gates swept                            292
cells added / removed (sign-off)       422 / 292 (43 of the 422 from
                                       the routed repair, 27 of them
                                       hold buffers)
cells resized / moved                  28 / 19, moved 3.2 um in all,
                                       0.27 um at most
nets routed again                      779 by the stage; 1,516 by
                                       sign-off's count
router markers after routing           0
=====================================  ================================

==============================  ==============  ==============
Figure                          Release 1.0     Release 1.1
==============================  ==============  ==============
setup slack, SS func            +78.0 ps        +78.0 ps
hold slack, worst (FF func)     +12.5 ps        +12.5 ps
static drop VDD / VSS           1.38% / 1.55%   1.38% / 1.55%
power at TT, workload           156.5 mW        156.6 mW
placed cells of the top         34,034          34,164
cell area                       5,679.5 um2     5,688.6 um2
wire length                     634,619 um      638,405 um
clock insertion at SS, view     343.7 ps        367.8 ps
synthesized cells               21,603          21,405
timed endpoints                 41,862          41,890
==============================  ==============  ==============

Release 1.0 figures are those of ``runs/signoff.csv`` (rows ``fis_slice``),
which this run's ``signoff-top`` repeated; release 1.1 figures are the rows
``fis_slice_eco`` that it recorded. The insertion is the mean register
clock arrival from the pin without a driver, in the SS view session. The
synthesized count is that of the new RTL's synthesis, which also rebuilds
units that did not change; the layout keeps those units as released.

Earlier run at d22a775
----------------------

The first release run, a whole ``make signoff`` from a fresh clone of
``d22a775`` (140 minutes) and ``make release``, had the ECO without the pin
buffer (400 cells added, 292 removed, 9 resized, 9 moved by 0.7 um, ECO'd
DEF ``0f9211be…``). Every step passed but ``eco-handoff``, and ``make
release`` gave SIGNOFF PASS at the release bars for all three levels. The
top's SS view read 576 core inputs up to 10.7 ps better for setup and 1,006
outputs up to 10.5 ps better for hold than flat timing, against the 10 ps
limit, so the view was not copied:

::

  liberty_flat: fis_slice at SS, every port of the view within 10 ps better and 20 ps worse than flat, 98 test pins left out
    ports           timed  worst flat  worst view  least diff  mean diff  most diff  outside
    input setup       874       547.1       553.6       -10.5       +8.3      +10.7      576
    output hold      1040       194.2       198.8        -9.7      +10.0      +10.5     1006

The cause was the 22.4 fF wire between the ``core_clk`` pin and the tree's
root buffer, which a Liberty pin carries as a lumped load (run record
*Hand-off Liberty views against flat timing*), and the pin buffer of
``eeae1a9`` removes it.

The ECO built from a fresh clone at bf12fca
-------------------------------------------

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

Before and after, at bf12fca
----------------------------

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

Sign-off and checks at bf12fca
------------------------------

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

Release bars at bf12fca
-----------------------

``signoff run signoff/fis_slice_eco.toml --release`` on the ECO'd top of
the working build, after its recorded run:

::

  SIGNOFF PASS fis_slice_eco: 31 passed; not applicable: antenna, rebuilt, faults
  record       18 of 18 items within 2% of runs/signoff.csv

CI's top step, as changed for release 1.1 (``make ci-signoff-top``: lock,
design, bench, coverage and mutants of the ECO'd top's configuration on the
patched RTL and bench), passed on a fresh clone in 23 minutes with a
sign-off run beside it: bench 16 of 16, coverage 3 of 3, mutants 2 of 2
(survivor 101 again). The whole of ``.ci/run`` then passed on a fresh
clone of ``9e53f23`` with an empty ``HOME`` (11 passed, 0 failed, 36
minutes). It passed again on a fresh clone of ``6eec1eb``, which
holds the release run's code and part of these records, with an empty ``HOME``
(11 passed, 0 failed, 39 minutes, beside ``make release``).

Open
----

- Mutant 5 (the bank's read enable held at 1) was not run again; its proof
  stays undecided, and the interface specification says what it leaves
  free there. Mutant 101 survives again, which the interface leaves free
  (section Resets, APB reset alone).
- The bank's results leave 20 ps after its mean clock by its constraints
  while the top's merge registers need 22.2 to 22.3 ps; flat hold covers it
  by 12.7 ps at FF. A minimum output delay of about -25 ps is listed for
  the next bank build.
- The clock buffer near the ``core_clk`` pin is an ECO cell. Placing it in
  the top's own clock tree stage is listed for the next build of the top.
