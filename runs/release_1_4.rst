Release 1.4
===========

Release 1.4 mends the CUSUM detector's statistic for a group that stays
idle across the wrap of the 16-bit interval number (design review row 19),
and builds both levels anew from that RTL at both grades. The bank's RTL
and scripts did not change. The release run is one ``make signoff`` from a
fresh clone of commit ``bbeb2c8`` with an empty build folder (a link to
``/var/cache/fis-rel16``), with ``--record``, followed by ``make release``
on the same folder.

Cause
-----

Each group's word keeps a 16-bit tag, the interval of its last counted
header, and only the group's own headers rewrote it. An idle group's tag
therefore fell behind without bound, and from 65,536 idle intervals on the
sweep and the next header took the gap modulo 65,536. The specification's
run ``test=idle_wrap`` gives one group 100 SYN in each of intervals 0 to 2
at THRESHOLD 0 and DRIFT 1, so that its statistic of 297 has decayed to 0
by interval 300, clears the map in interval 400 and waits until interval
65,539. On release 1.3's ``fis_cusum`` (commit ``c6f153f``) it fails::

  idle_wrap: group 87 idle since interval 2, waiting for interval 65539
  MISMATCH at 75166359.370 ns, edge 67112820: ALARM bit of group 87 reads 1, expected 0
  BENCH FAIL

The sweep that ends interval 65,536 read the word (tag 2, net 100, y 198)
as one interval old and set the bit again.

Fix
---

The sweep now rewrites the word of a group whose tag is 16,384 intervals or
more behind, closed to the start of the interval that has just ended, with
``tag`` set to that interval and y + net equal to the closed sum (an excess
over 2^24 - 1 stays in ``net``, so that a later close saturates as the rule
does). Two sweep stages more compute the word, one register holds it until
a cycle without a header's write to the tables, and a header's write to the
group after the sweep's read drops it. One free cycle per interval rewrites
all 128 groups within 256 intervals, far inside the 49,152 intervals before
a tag would fall 65,536 behind. Every close takes the gap in full.

Tests
-----

==============================  ===========================  ==========================
Run                             Release 1.3's ``fis_cusum``  This release
==============================  ===========================  ==========================
``test=idle_wrap``, simulator   fails at edge 67,112,820     passes, 39 s
``test=idle_wrap``, sign-off's  not run                      passes, 267 s
bench build
seventeen runs of ``make sim``  pass                         pass
CUSUM unit testbench, short     ``preload`` fails at         four runs pass, 9 s
runs (``make sim-cusum``)       interval 16,402
CUSUM unit testbench, idle      fails at interval 16,385     two runs pass, 11 s
past the wrap
model test across the wrap      fails (198 at interval       passes
                                65,537)
==============================  ===========================  ==========================

The seventeen runs and ``test=idle_wrap`` are the specification's bench as
it stands. The CUSUM unit testbench (``tb/cusum_tb.sv``) drives
``fis_cusum`` alone against a model that counts intervals in full and
preloads both tables by back door, so that its runs reach the rewrite in
seconds: every group preloaded up to 49,151 intervals behind, a counted
header in all but one to four cycles of each interval, after the sweep, so
that rewrites must wait, and 3,386 rounds of headers aimed from 6 cycles
before to 10 cycles after the sweep's read of a group that is due a
rewrite. ``make sim-cusum-bad`` shows it failing on a copy without the
rewrite (interval 16,386, group 120) and on one whose rewrite a header
cannot drop (interval 76, group 114).

Whole make signoff
------------------

``make signoff`` started at 14:30 UTC on 2026-12-26 and ran for 101
minutes on 15 cores, with nothing else running beside it until its last
own steps. Every step passed, and the run ended with ``signoff: every step
passed``:

==================  =======  ======  ===================================================
Step                Verdict  Time    Result
==================  =======  ======  ===================================================
bank-final to       pass     177 s   both levels to GDS and views
top-gds
signoff-bank        pass     926 s   SIGNOFF PASS fis_bank, 28 passed
signoff-top         pass     1207 s  SIGNOFF PASS fis_slice, 29 passed
signoff-bank-1ghz   pass     1074 s  SIGNOFF PASS fis_bank_1ghz, 28 passed
signoff-top-1ghz    pass     1253 s  SIGNOFF PASS fis_slice_1ghz, 29 passed
model               pass     136 s   Murphi models
sim to sim-long     pass     57 s    17 runs, random starts, ways, SYN flood
sim-idle-wrap       pass     33 s    ``test=idle_wrap``
sim-cusum,          pass     24 s    CUSUM unit testbench, its bad copies and
sim-cusum-long,                      mutant 93
sim-cusum-bad,
mutant-sims-cusum
mutant-proofs       pass     420 s   7 mutants proved equal to their unit
bank-check,         pass     16 s    floorplan checks of both levels
top-check
scan sims, xcheck   pass     3 s     8 bank chains, 48 top chains, four-state run
flat-timing         pass     337 s   functional mode at both grades and shift mode,
                                     SS and FF (below)
bank-vt-all,        pass     29 s    bank RVT 84.1%; utilization, channels, areas;
measures,                            hold cells 674 and 1,489; power by group
added-cells,
power-groups
handoff             pass     335 s   every view of both levels and both grades checked
                                     and copied
handoff-bad         pass     52 s    every hand-off check fails on its bad copy, at
                                     both grades
==================  =======  ======  ===================================================

The bank was built from the same RTL and scripts as in release 1.3, and
the figures that its sign-off records at both grades equal release 1.3's.
The sign-off runs of the step:

::

  signoff run signoff/fis_bank.toml --record
    SIGNOFF PASS fis_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    mutants      26 of 30 caught (1 other proved equivalent), control 16 of 20
    ir           VDD 0.144%, VSS 0.168% (at most 0.3)
    figures      setup 80.857 ps, hold 8.213 ps, power 33.37 mW, placed cells 12,426

  signoff run signoff/fis_slice.toml --record
    SIGNOFF PASS fis_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    mutants      all 30 of 30 caught, control 18 of 20; survivors 93 (u_cusum.refresh_take
                 inverted in the load of refresh_group_q) and 102 (u_settings_send.quiet_over)
    coverage     lines 98.107 % (622 of 634), branches 97.835 % (226 of 231)
    ir           VDD 1.3771 %, VSS 1.5446 % (at most 2.7), at u_cusum.u_count.u_macro
    clocks       port skew 10.2 ps at SS (at most 56), clock slew 39.1 ps at TT (at most 60)
    figures      setup 124.505 ps, hold 10.656 ps, power 155.63 mW, placed cells 33,233

  signoff run signoff/fis_bank_1ghz.toml --record
    SIGNOFF PASS fis_bank_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    ir           VDD 0.16114 %, VSS 0.18757 % (at most 0.3)
    figures      setup 20.857 ps, hold 8.213 ps, power 37.07 mW, placed cells 12,426

  signoff run signoff/fis_slice_1ghz.toml --record
    SIGNOFF PASS fis_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    ir           VDD 1.5287 %, VSS 1.7146 % (at most 2.7)
    figures      setup 58.504 ps, hold 10.656 ps, power 172.96 mW, placed cells 33,233

The top's coverage lines that sign-off's bench leaves out are the net
count's two saturation branches, as before, and three branches of the
rewrite (a sum above 2^24 - 1, and the load of the held rewrite's valid
bit and of its group and word), which the bench's short runs cannot
reach. The CUSUM unit testbench runs
them, in the simulator, which counts no coverage.

Flat timing of the top with its banks (``make flat-timing``):

::

  flat: SS func at 893mhz setup WNS 113.2 ps, TNS 0.0 ps, hold WNS 27.4 ps
  flat: FF func at 893mhz setup WNS 330.7 ps, TNS 0.0 ps, hold WNS 10.8 ps
  flat: SS func at 1ghz setup WNS 20.8 ps, TNS 0.0 ps, hold WNS 27.4 ps
  flat: FF func at 1ghz setup WNS 264.7 ps, TNS 0.0 ps, hold WNS 10.8 ps
  flat: SS shift setup WNS 1264.1 ps, TNS 0.0 ps, hold WNS 27.4 ps
  flat: FF shift setup WNS 1625.7 ps, TNS 0.0 ps, hold WNS 10.8 ps

Bank budgets
------------

The bank counts on requests 2 ps before its mean register clock and keeps
its results 29 ps after it. Flat timing of this run
(``build/own/flat/*.boundary``, the same at both grades):

==========  ==============================  ==============================
Corner      Earliest request                Latest result need
==========  ==============================  ==============================
FF          +1.3 ps (``u_bank1``,           +12.9 ps (``u_bank0``,
            ``req_data[136]``)              ``rsp_exp_data[326]``)
SS          +3.9 ps (``u_bank1``,           +14.7 ps (``u_bank0``,
            ``req_data[136]``)              ``rsp_exp_data[97]``)
==========  ==============================  ==============================

Requests keep 3.3 ps of margin at FF and 5.9 ps at SS (release 1.3: 9.7
and 20.0 ps). The merge registers need results 16.1 ps before the bank's
29 ps at FF and 14.3 ps before it at SS, so the result budget that release
1.3 left open (33.3 ps at SS) is met on this top. The top's tree is new:
its earliest bank, ``u_bank0``, is clocked 24.1 ps before the top's mean
at SS (release 1.3: 10.5 ps for its earliest), and the top's register
spread at SS fell from 29 to 20 ps. ``make result-hold`` on this build gives the release
1.3 figures: the bank keeps its results at least 141.8 ps after its mean
register clock at SS and 62.7 ps at FF.

In shift mode the bank's scan inputs still arrive before its mean clock:
``u_bank1``'s ``scan_in[4]``, fed straight from the top's ``scan_in``
port, 6.7 ps before it at FF and 12.5 ps at SS
(``build/own/flat/*_shift.boundary``; release 1.3: ``u_bank0``, 3.9 and
22.5 ps). The bank's constraints take them no earlier than its mean clock,
so the budget between the levels stays short. Flat timing meets hold on
every path, with at least 10.8 ps at FF.

Hand-off
--------

``make handoff`` wrote and checked both levels' views at both grades. All
eight Liberty checks passed. The top's, from
``build/handoff/fis_slice/checks/``:

::

  liberty_flat: fis_slice at SS_893mhz, every port of the view within 10 ps better and 20 ps worse than flat, 98 test pins left out
    ports           timed  worst flat  worst view  least diff  mean diff  most diff  outside
    input setup       874       541.9       542.3        -8.7       +0.1       +3.1        0
    input hold        873      -318.7      -319.0       -18.4       -0.6       +2.9        0
    output setup     1040      -210.0      -210.9       -15.2       -0.9       +0.0        0
    output hold      1040       186.2       190.6        -0.5       -0.1       +4.5        0
  liberty_flat: fis_slice SS_893mhz: PASS

No pin of either level reads more than 4.5 ps better than flat timing. The
top's Vt report counts 33,233 standard cells, 31,207 RVT (93.9%) and 2,026
LVT, the same in the netlist, the DEF and the GDS, with no SLVT cell.
``make handoff-bad`` saw every hand-off check fail on its bad copy, at
both grades.

Release bars
------------

``make release`` ran on the same build folder from 15:48 UTC, when the
four sign-off steps of ``make signoff`` had ended, beside that run's
remaining own steps and, from 16:12, a CI run of a fresh clone. It ended at
17:08 UTC, after 80 minutes:

::

  fis_bank: SIGNOFF PASS fis_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  fis_slice: SIGNOFF PASS fis_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  fis_bank_1ghz: SIGNOFF PASS fis_bank_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  fis_slice_1ghz: SIGNOFF PASS fis_slice_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each configuration's record check compared its figures with the clone's
``runs/signoff.csv`` as the recorded run left it and passed (17 of 17
items for each bank configuration, 18 of 18 for each top), and ``lock``
passed at all four (3 of 3). Mutants as in the recorded runs: the top 30
of 30 and 18 of 20 (survivors 93 and 102). The committed
``runs/signoff.csv`` is the clone's after this run.

CI
--

``.ci/run`` on a fresh clone of ``225c3b6`` (release 1.4 and the restored
release 1.1 ECO files, which no step reads) with an empty ``HOME`` passed
13 of 13 steps in 36 minutes (16:12 to 16:48 UTC), beside ``make
release``.

DRC
---

Sign-off's DRC passed at both levels at its default draw, with no judged
marker. The unjudged markers lie in rules that stock blocks break too:
26,346 in the bank (release 1.3: 26,346) and 145,168 in the top (release
1.3: 145,627). On the release databases, with ``signoff run ... --only
drc --seed 31`` and an output folder of its own at each level, after
``make release``:

::

  fis_bank   PASS  drc  3 of 3 items passed, 110 s   (36 of 108 windows; 25,743 markers in 12 rules that stock blocks break too)
  fis_slice  PASS  drc  3 of 3 items passed, 440 s   (132 of 660 windows; 142,283 markers in 13 rules that stock blocks break too)

No judged marker was found at either draw.

Figures against release 1.3
---------------------------

Release 1.3's figures are those of its release run (commit ``3bc0c5e``,
run record *Release 1.3*). The bank's are unchanged.

==================================  ============  ============
Figure                              top 1.3       top 1.4
==================================  ============  ============
setup slack, SS func, 893 MHz       +114.1 ps     +124.5 ps
setup slack, SS func, 1 GHz         +48.1 ps      +58.5 ps
hold slack, FF func                 +12.4 ps      +10.7 ps
flat timing, setup SS, 893 MHz      +109.6 ps     +113.2 ps
flat timing, hold FF                +11.5 ps      +10.8 ps
synthesized cells                   21,494        22,318
placed cells                        32,328        33,233
hold-repair cells                   1,733         1,489
RVT share (Vt report)               89.6%         93.9%
power at TT, 893 MHz / 1 GHz        154.89 /      155.63 /
                                    172.13 mW     172.96 mW
static drop, VSS, 893 MHz           1.541%        1.545%
clock skew at SS                    28.1 ps       19.7 ps
coverage, lines / branches          99.3 / 99.1%  98.1 / 97.8%
mutants, control                    19 of 20      18 of 20
==================================  ============  ============

The rewrite adds 824 synthesized cells to the top's own logic (3.8%),
mostly the two sweep stages and the held word. The top was laid out anew
from synthesis with the flow of release 1.3 unchanged, so its placement,
tree and repair differ throughout, and the smaller hold repair and tree
spread come with that new layout.

Not checked
-----------

- The rewrite's timing in the real system rests on a free cycle in each
  interval, which a port's traffic always leaves (at most 595 million
  headers a second against 893 million cycles). With a counted header in
  every cycle for 49,152 intervals on end, no rewrite can be written, and
  the statistic of a group idle past 65,536 intervals would be wrong. No
  test drives that case.
- DRIFT and THRESHOLD changes during a sweep, and DRIFT changes for groups
  idle 16,384 intervals or more, are left free by the interface
  specification and are not tested.
- The top-level bench was not changed; ``test=idle_wrap`` runs outside
  sign-off, in ``make signoff``'s own steps.
