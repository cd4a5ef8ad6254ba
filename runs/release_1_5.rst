Release 1.5
===========

Release 1.5 makes the CUSUM statistic of an idle group exact for every
pattern of headers (design review row 19), and builds both levels anew from
that RTL at both grades. The bank's RTL and scripts did not change. The
release run is one ``make signoff`` from a fresh clone of commit
``2b6ac71`` with an empty build folder (a link to ``/var/cache/fis-rel17``),
with ``--record``, followed by ``make release`` on the same folder.

Cause
-----

Release 1.4 kept each group's 16-bit tag from falling 65,536 intervals
behind by rewriting the table word of a group idle for 16,384 intervals or
more. The rewrite took the tables' write port only in a cycle without a
header's write (``refresh_write = refresh_valid_q & ~clearing_q &
~result_q.valid``). The interface accepts a counted header in every cycle,
and then no rewrite was ever written: the held one waited, the sweep took
no other, and the idle group's tag fell 65,536 intervals behind as in
release 1.3. The CUSUM unit testbench's new run ``busy`` shows it on
release 1.4's detector (``make sim-cusum-bad``, copy ``previous``)::

  previous: run busy, must fail at interval 16384 or later
  previous busy: caught, BENCH FAIL interval 16385 phase 161 group 13: alarm expected 0 seen 1 (statistic 0 at the end of interval 16384, threshold 0)

Group 13 was preloaded 49,151 intervals behind at a statistic that reaches
0, and a header of another group was accepted in every cycle. At interval
16,385 its 16-bit tag repeated and the sweep read its old statistic again.

Fix
---

The tag now has 25 bits. The table word keeps the low 16, and 128 x 9
flops beside the tables keep bits 16 to 24, written with every write of the
word. The interval counter has 25 bits, and a header recovers its
interval's high bits from the counter, since it is at most one interval
old. The header path and the sweep take the gap over 25 bits, the gap's
high bits times DRIFT being a third partial product held at 512 (2^25
after the shift), which is more than y + net can reach. Once a group's gap
reaches 2^25 - 2^16 intervals, the sweep adds 1 to its high bits, which
moves the tag on by 65,536 intervals and keeps every gap below 2^25. Both
gaps exceed the largest y + net (25,165,822), so the move changes no
statistic, and it writes only the flops, so it needs no cycle of the
write port. A header's write to the group after the sweep's read drops
the move. The table rewrite, its hold register and the fifth sweep stage
are gone, so a DRIFT change applies to every close as the rule states.

Tests
-----

==============================  ===========================  ==========================
Run                             Release 1.4's ``fis_cusum``  This release
==============================  ===========================  ==========================
CUSUM unit testbench, ``busy``  fails at interval 16,385     passes, 65,600 intervals
(a header in every cycle)                                    at DRIFT 1 and 0, 14 s each
CUSUM unit testbench, ``jump``  not run (no high bits)       passes past 2^25 intervals
                                                             at DRIFT 1, 0 and 3, 1 s each
CUSUM unit testbench, earlier   pass                         pass
runs
``test=idle_wrap``              passes                       passes, 28 s
seventeen runs of ``make sim``  pass                         pass
==============================  ===========================  ==========================

The ``busy`` run preloads nine groups 16,384 to 49,151 intervals behind,
seven with a statistic that stays above 0 and two that reach 0, and gives
another group a counted header in every cycle (a cycle without one fails
the run) until interval 65,600, with exact probes through the alarm bits
around each group's 16-bit tag repeat and a SYN to each at the end. The
``jump`` run moves the interval number on by back door, at most 60,000
intervals a step in quiet stretches, in about 700 steps to 2^25 + 40 x
65,536 intervals, and aims SYN from 6 cycles before to 10 after the sweep's
read that first moves a group's tag. ``make sim-cusum-bad`` fails on each
of its four copies, each only from the interval where its fault can first
show::

  no_high busy: caught, BENCH FAIL interval 65536 phase 161 group 31: alarm expected 1 seen 0 (statistic 165309 at the end of interval 65535, threshold 106066)
  no_advance jump: caught, BENCH FAIL interval 33508147 phase 161 group 97: alarm expected 0 seen 1 (statistic 0 at the end of interval 33508146, threshold 0)
  no_cancel jump: caught, BENCH FAIL interval 33554434 phase 161 group 39: alarm expected 1 seen 0 (statistic 20 at the end of interval 33554433, threshold 19)
  previous busy: caught, BENCH FAIL interval 16385 phase 161 group 13: alarm expected 0 seen 1 (statistic 0 at the end of interval 16384, threshold 0)

The issue's own input, a SYN burst to one group in intervals 0 to 2 and
then 50 million counted headers to other groups at CUSUM_INTERVAL 1, was
not run at the top level: the top-level bench is the specification's and
has no such run. The unit runs above cover the same case.

Layout
------

The top was laid out anew from synthesis with release 1.4's flow. The first
layout of a work build (setup +125.3 ps at 893 MHz) failed sign-off's
equivalence check on ``exp_data[256]``, and the gate-level runs failed on
an export record (its ``lvs`` and ``drc`` also failed, on a GDS left from
the previous layout, since only ``make top-final`` had run). Timing
repair at placement had moved the AND gate in front of that output onto
the end cell of scan chain 42, an inverter on the same flop, and the clock
tree stage then stitched the chains again and moved that end cell to
another flop. ``scan_restitch`` now moves such loads onto a copy of the end
cell first (commit ``f181f11``); on this layout it moved one. The first
rebuild with that change kept the old tree, because the clock tree stage's
make rule did not name the scan scripts that the stage reads. The rule
now names them.

Whole make signoff
------------------

``make signoff`` started at 20:33 UTC on 2026-12-26 and ran for 108
minutes on 15 cores, beside a CI run of a fresh clone for its first 38
minutes. Every step passed, and the run ended with ``signoff: every step
passed``:

==================  =======  ======  ===================================================
Step                Verdict  Time    Result
==================  =======  ======  ===================================================
bank-final to       pass     251 s   both levels to GDS and views
top-gds
signoff-bank        pass     1020 s  SIGNOFF PASS fis_bank, 28 passed
signoff-top         pass     1357 s  SIGNOFF PASS fis_slice, 29 passed
signoff-bank-1ghz   pass     977 s   SIGNOFF PASS fis_bank_1ghz, 28 passed
signoff-top-1ghz    pass     1284 s  SIGNOFF PASS fis_slice_1ghz, 29 passed
model               pass     124 s   Murphi models
sim to sim-long     pass     55 s    17 runs, random starts, ways, SYN flood
sim-idle-wrap       pass     29 s    ``test=idle_wrap``
sim-cusum to        pass     92 s    CUSUM unit testbench, its bad copies and
mutant-sims-cusum                    mutants 94 and 103
mutant-proofs       pass     408 s   7 mutants proved equal to their unit
bank-check,         pass     13 s    floorplan checks of both levels
top-check
scan sims, xcheck   pass     3 s     8 bank chains, 48 top chains, four-state run
flat-timing         pass     348 s   functional mode at both grades and shift mode,
                                     SS and FF (below)
bank-vt-all,        pass     27 s    bank RVT 84.1%; utilization, channels, areas;
measures,                            hold cells 674 and 1,797; power by group
added-cells,
power-groups
handoff             pass     395 s   every view of both levels and both grades checked
                                     and copied
handoff-bad         pass     88 s    every hand-off check fails on its bad copy, at
                                     both grades
==================  =======  ======  ===================================================

The bank was built from the same RTL and scripts as in release 1.4, and its
final DEF has the same hash, so its recorded figures equal release 1.4's.
The top's final DEF has the same hash as the work build's. The sign-off
runs of the step:

::

  signoff run signoff/fis_bank.toml --record
    SIGNOFF PASS fis_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    mutants      26 of 30 caught (1 other proved equivalent), control 16 of 20
    ir           VDD 0.144%, VSS 0.168% (at most 0.3)
    figures      setup 80.857 ps, hold 8.213 ps, power 33.37 mW, placed cells 12,426

  signoff run signoff/fis_slice.toml --record
    SIGNOFF PASS fis_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    mutants      all 30 of 30 caught, control 17 of 20; survivors 94 and 103 (u_cusum.tag_high_q
                 of groups 32 and 27) and 104 (u_settings_send.quiet_over)
    coverage     lines 99.016 % (604 of 610), branches 98.69 % (226 of 229)
    ir           VDD 1.3847 %, VSS 1.551 % (at most 2.7), at u_cusum.u_count.u_macro
    clocks       port skew 9.0 ps at SS (at most 56), clock slew 40.4 ps at TT (at most 60)
    figures      setup 109.3 ps, hold 11.28 ps, power 157.86 mW, placed cells 40,427

  signoff run signoff/fis_bank_1ghz.toml --record
    SIGNOFF PASS fis_bank_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    ir           VDD 0.16114 %, VSS 0.18757 % (at most 0.3)
    figures      setup 20.857 ps, hold 8.213 ps, power 37.07 mW, placed cells 12,426

  signoff run signoff/fis_slice_1ghz.toml --record
    SIGNOFF PASS fis_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    ir           VDD 1.5371 %, VSS 1.7219 % (at most 2.7)
    figures      setup 43.3 ps, hold 11.28 ps, power 175.45 mW, placed cells 40,427

The top's coverage lines that sign-off's bench leaves out are the net
count's two saturation branches, as before, and the move of a tag's high
bits, which needs an idle gap of 2^25 - 2^16 intervals. The CUSUM unit
testbench runs both, in the simulator, which counts no coverage.

Flat timing of the top with its banks (``make flat-timing``):

::

  flat: SS func at 893mhz setup WNS 108.7 ps, TNS 0.0 ps, hold WNS 27.4 ps
  flat: FF func at 893mhz setup WNS 332.8 ps, TNS 0.0 ps, hold WNS 11.4 ps
  flat: SS func at 1ghz setup WNS 20.8 ps, TNS 0.0 ps, hold WNS 27.4 ps
  flat: FF func at 1ghz setup WNS 266.8 ps, TNS 0.0 ps, hold WNS 11.4 ps
  flat: SS shift setup WNS 1185.6 ps, TNS 0.0 ps, hold WNS 27.4 ps
  flat: FF shift setup WNS 1572.4 ps, TNS 0.0 ps, hold WNS 11.4 ps

Bank budgets
------------

The bank counts on requests 2 ps before its mean register clock and keeps
its results 29 ps after it. Flat timing of this run
(``build/own/flat/*.boundary``, the same at both grades):

==========  ==============================  ==============================
Corner      Earliest request                Latest result need
==========  ==============================  ==============================
FF          +19.7 ps (``u_bank1``,          +19.9 ps (``u_bank2``,
            ``req_data[197]``)              ``rsp_exp_data[21]``)
SS          +42.2 ps (``u_bank0``,          +42.5 ps (``u_bank2``,
            ``req_data[10]``)               ``rsp_exp_data[21]``)
==========  ==============================  ==============================

Requests keep 21.7 ps of margin at FF and 44.2 ps at SS (release 1.4: 3.3
and 5.9 ps). The merge registers need results 19.9 ps after the bank's
mean clock at FF, inside the 29 ps that the bank promises, but 42.5 ps at
SS, 13.5 ps over it. The result budget, open in release 1.3 and met in
release 1.4, is therefore open again. The top's tree is new: at SS it
clocks ``u_bank0`` 12.3 ps after the top's mean, and ``u_bank1`` to
``u_bank3`` 24.6 to 28.0 ps before it (release 1.4: -24.1 to +19.3 ps),
and the merge registers that take ``u_bank2``'s results are clocked late
against it. ``make result-hold`` on this build: the bank keeps its results
at least 141.8 ps after its mean register clock at SS and 62.7 ps at FF,
so the results hold in the assembled block, and flat timing meets hold on
every boundary path (at least 11.4 ps at FF).

In shift mode the bank's scan inputs arrive before its mean clock:
``u_bank0``'s ``scan_in[5]``, fed straight from the top's ``scan_in``
port, 10.3 ps before it at FF and 29.0 ps at SS
(``build/own/flat/*_shift.boundary``; release 1.4: ``u_bank1``, 6.7 and
12.5 ps). The bank's constraints take them no earlier than its mean clock,
so the budget between the levels stays short. Flat timing meets hold on
every path, with at least 11.4 ps at FF.

Hand-off
--------

``make handoff`` wrote and checked both levels' views at both grades. All
eight Liberty checks passed. The top's, from
``build/handoff/fis_slice/checks/``:

::

  liberty_flat: fis_slice at SS_893mhz, every port of the view within 10 ps better and 20 ps worse than flat, 98 test pins left out
    ports           timed  worst flat  worst view  least diff  mean diff  most diff  outside
    input setup       874       548.1       548.4        -9.9       +0.0       +1.7        0
    input hold        873      -321.1      -321.4       -19.2       -0.6       +0.8        0
    output setup     1040      -237.4      -238.2       -11.0       -0.8       -0.1        0
    output hold      1040       222.0       225.9        -0.6       -0.2       +4.0        0
  liberty_flat: fis_slice SS_893mhz: PASS

No pin of either level reads more than 4.4 ps better than flat timing. The
top's Vt report counts 40,427 standard cells, 36,880 RVT (91.2%) and 3,547
LVT, the same in the netlist, the DEF and the GDS, with no SLVT cell.
``make handoff-bad`` saw every hand-off check fail on its bad copy, at
both grades.

Release bars
------------

``make release`` ran on the same build folder from 22:21 UTC, when ``make
signoff`` had ended, to 23:52 UTC (91 minutes):

::

  fis_bank: SIGNOFF PASS fis_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  fis_slice: SIGNOFF PASS fis_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  fis_bank_1ghz: SIGNOFF PASS fis_bank_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  fis_slice_1ghz: SIGNOFF PASS fis_slice_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each configuration's record check compared its figures with the clone's
``runs/signoff.csv`` as the recorded run left it and passed (17 of 17
items for each bank configuration, 18 of 18 for each top), and ``lock``
passed at all four (3 of 3). Mutants as in the recorded runs. The
committed ``runs/signoff.csv`` is the clone's after this run. ``make
result-hold`` ran on the same folder during this step.

CI
--

``.ci/run`` on a fresh clone of ``2b6ac71`` with an empty ``HOME`` passed
13 of 13 steps in 38 minutes (20:33 to 21:11 UTC), beside ``make
signoff``.

Figures against release 1.4
---------------------------

Release 1.4's figures are those of its release run (commit ``bbeb2c8``,
run record *Release 1.4*). The bank's are unchanged.

==================================  ============  ============
Figure                              top 1.4       top 1.5
==================================  ============  ============
setup slack, SS func, 893 MHz       +124.5 ps     +109.3 ps
setup slack, SS func, 1 GHz         +58.5 ps      +43.3 ps
hold slack, FF func                 +10.7 ps      +11.3 ps
flat timing, setup SS, 893 MHz      +113.2 ps     +108.7 ps
flat timing, hold FF                +10.8 ps      +11.4 ps
synthesized cells                   22,318        28,154
placed cells                        33,233        40,427
hold-repair cells                   1,489         1,797
RVT share (Vt report)               93.9%         91.2%
power at TT, 893 MHz / 1 GHz        155.63 /      157.86 /
                                    172.96 mW     175.45 mW
static drop, VSS, 893 MHz           1.545%        1.551%
clock skew at SS                    19.7 ps       20.8 ps
coverage, lines / branches          98.1 / 97.8%  99.0 / 98.7%
mutants, control                    18 of 20      17 of 20
==================================  ============  ============

The high tag bits add 5,836 synthesized cells to the top's own logic
(26%): 1,152 flops with their two write ports, two 128-way read
multiplexers of 9 bits and the wider gap arithmetic, against the rewrite's
stages that left. ``fis_cusum`` grows from 5,505 to 10,935 cells. The
band's utilization at placement rose from 34.5 to 40.2%. Sign-off's size
check counts 28,114 logic cells against its bar of 51,000 (34,000
planned).

Not checked
-----------

- The move of a tag's high bits is reached only through the ``jump`` run's
  back-door steps of the interval number. No run counts 2^25 intervals
  cycle by cycle (about 38 s of real time at the shortest interval).
- DRIFT and THRESHOLD changes during a sweep are left free by the
  interface specification and are not tested.
- The top-level bench was not changed; ``test=idle_wrap`` runs outside
  sign-off, in ``make signoff``'s own steps.
