Sign-off on a machine without rumur
===================================

``make signoff`` needs the Murphi model checker ``rumur`` for its model
step. Its targets now take the ``rumur`` on ``PATH`` or, where there is
none, fetch Debian's ``rumur`` package into ``build/model/rumur`` (commit
``9234447``). This record is the run that shows a clean checkout signing
off on a machine that has no ``rumur`` installed: one ``make signoff``
from a fresh clone of commit ``9234447`` with an empty build folder (a link
to ``/var/cache/fis-rel18``), with ``--record``. ``make release`` was not
run on it.

The make step
-------------

Before that commit the model targets' first line stopped them where
``PATH`` had no ``rumur``::

  model: rumur not found (apt-get install rumur)

In this run (``build/own/signoff/model.log``)::

  Get:1 http://deb.debian.org/debian trixie/main amd64 rumur amd64 2025.02.02-1 [1113 kB]
  dpkg-deb -x /work/rel18/build/model/rumur/deb/rumur_*.deb /work/rel18/build/model/rumur
  Rumur version v2025.02.02-1
          594261 states, 11193517 rules fired in 53s.
  model: bank_pipeline with 1 set(s), 2 way(s), 3 flow(s) per set
          361048 states, 9026200 rules fired in 26s.
  model: bank_pipeline_ways1 with 1 set(s), 1 way(s), 2 flow(s) per set
          13400 states, 227800 rules fired in 1s.
  model: bank_pipeline_sets2 with 2 set(s), 1 way(s), 1 flow(s) per set
          442323 states, 7519491 rules fired in 17s.

The state counts are those of the model README. With
``RUMUR_DEB=rumur-no-such-package`` in an empty build folder the same
target failed (exit 2) after ``E: Unable to locate package
rumur-no-such-package`` with ``model: rumur is not on PATH and Debian's
package could not be fetched``.

Sign-off
--------

``make signoff`` started at 12:56 UTC on 2026-12-27 and ran for 109
minutes on 15 cores, beside a CI run of a fresh clone for its first 38
minutes. Every step passed, and the run ended with ``signoff: every step
passed``:

==================  =======  ======  ===================================================
Step                Verdict  Time    Result
==================  =======  ======  ===================================================
bank-final to       pass     226 s   both levels to GDS and views
top-gds
signoff-bank        pass     1052 s  SIGNOFF PASS fis_bank, 28 passed
signoff-top         pass     1444 s  SIGNOFF PASS fis_slice, 29 passed
signoff-bank-1ghz   pass     975 s   SIGNOFF PASS fis_bank_1ghz, 28 passed
signoff-top-1ghz    pass     1360 s  SIGNOFF PASS fis_slice_1ghz, 29 passed
model               pass     118 s   Murphi models, with the fetched ``rumur``
sim to              pass     172 s   the simulator runs, the CUSUM unit testbench, its
mutant-sims-cusum                    bad copies and mutants 94 and 103
mutant-proofs       pass     427 s   7 mutants proved equal to their unit
bank-check to       pass     20 s    floorplan checks, scan sims, four-state run
xcheck
flat-timing         pass     341 s   functional mode at both grades and shift mode
bank-vt-all to      pass     26 s    Vt, measures, added cells, power by group
power-groups
handoff             pass     331 s   every view of both levels and both grades checked
handoff-bad         pass     72 s    every hand-off check fails on its bad copy
==================  =======  ======  ===================================================

The figures that the four sign-off runs wrote into ``runs/signoff.csv``
equal the committed ones, which are release 1.5's, and the layout pictures
drawn from this run's final DEFs (``make doc-pictures``) are the committed
files byte for byte. From the runs' logs::

  SIGNOFF PASS fis_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... power_mw=33.373 period_ns=1.12 setup_slack_ns=0.080857 hold_slack_ns=0.008213 ...
  SIGNOFF PASS fis_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  figures: ... synth_cells=28154 ... power_mw=157.86 period_ns=1.12 setup_slack_ns=0.1093 hold_slack_ns=0.01128 ...
  SIGNOFF PASS fis_bank_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... power_mw=37.073 period_ns=1 setup_slack_ns=0.020857 hold_slack_ns=0.008213 ...
  SIGNOFF PASS fis_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  figures: ... power_mw=175.45 period_ns=1 setup_slack_ns=0.0433 hold_slack_ns=0.01128 ...

Flat timing of the top with its banks::

  flat: SS func at 893mhz setup WNS 108.7 ps, TNS 0.0 ps, hold WNS 27.4 ps
  flat: FF func at 893mhz setup WNS 332.8 ps, TNS 0.0 ps, hold WNS 11.4 ps
  flat: SS func at 1ghz setup WNS 20.8 ps, TNS 0.0 ps, hold WNS 27.4 ps
  flat: FF func at 1ghz setup WNS 266.8 ps, TNS 0.0 ps, hold WNS 11.4 ps
  flat: SS shift setup WNS 1185.6 ps, TNS 0.0 ps, hold WNS 27.4 ps
  flat: FF shift setup WNS 1572.4 ps, TNS 0.0 ps, hold WNS 11.4 ps

The top's SS view against flat timing (``make handoff``)::

  liberty_flat: fis_slice at SS_893mhz, every port of the view within 10 ps better and 20 ps worse than flat, 98 test pins left out
    ports           timed  worst flat  worst view  least diff  mean diff  most diff  outside
    input setup       874       548.1       548.4        -9.9       +0.0       +1.7        0
    input hold        873      -321.1      -321.4       -19.2       -0.6       +0.8        0
    output setup     1040      -237.4      -238.2       -11.0       -0.8       -0.1        0
    output hold      1040       222.0       225.9        -0.6       -0.2       +4.0        0
  liberty_flat: fis_slice SS_893mhz: PASS

CI on a fresh clone of ``9234447`` with an empty ``HOME`` passed 13 of 13
steps in 37 minutes.

What stays open
---------------

The design and its layouts are release 1.5's, so release 1.5's open items
stand unchanged: the bank's result budget at SS (42.5 ps needed after
``u_bank2``'s mean clock against the 29 ps promised), the shift-mode scan
input budget, the move of the high tag bits reached only by the CUSUM unit
testbench's back-door run, mutant 5 undecided and top mutant 104
surviving, the register file's typical-only Liberty and the south scan
inputs' unjudged Liberty hold. The model step still needs ``apt-get`` and
``dpkg-deb``, a reachable Debian archive (or a ``rumur`` on ``PATH``) and
Debian 13's ``libgmp10``, ``libgmpxx4ldbl`` and ``libstdc++6``, which the
fetched binary loads from the system; a machine without them fails the
step.
