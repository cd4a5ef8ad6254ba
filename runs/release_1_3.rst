Release 1.3
===========

Release 1.3 adds the 1 GHz grade: both levels closed at a core period of
1.000 ns in release 1.2's outlines, from release 1.2's RTL and bench, and
signed off at both grades (run record *1 GHz grade*). The release run is
one ``make signoff`` from a fresh clone of commit ``3bc0c5e`` with an empty
build folder (a link to ``/var/cache/fis-rel15``), with ``--record``,
followed by ``make release`` on the same folder. An earlier run of the
same flow, the release candidate, is summarised at the end.

Whole make signoff
------------------

``make signoff`` started at 00:15 UTC on 2026-12-26 and ran for 178
minutes on 15 cores. Beside it ran a copy of the candidate build through
the five steps that the candidate had not reached (to try them with this
commit's scripts; all passed), short timing sessions of the candidate's
databases, for five minutes of ``signoff-bank`` a DRC run at another seed
(stopped, since both drew on every core, and run again after the release),
and from 02:32 ``make release`` (below). Every step passed, and the run
ended with ``signoff: every step passed``:

==================  =======  ======  ===================================================
Step                Verdict  Time    Result
==================  =======  ======  ===================================================
bank-final to       pass     438 s   both levels to GDS and views; the databases equal
top-gds                              the candidate build's (see below)
signoff-bank        pass     1744 s  SIGNOFF PASS fis_bank, 28 passed
signoff-top         pass     2266 s  SIGNOFF PASS fis_slice, 29 passed
signoff-bank-1ghz   pass     1528 s  SIGNOFF PASS fis_bank_1ghz, 28 passed
signoff-top-1ghz    pass     2230 s  SIGNOFF PASS fis_slice_1ghz, 29 passed
model               pass     206 s   Murphi models
sim                 pass     17 s    17 runs
sim-random-start,   pass     81 s
sim-ways, sim-long
mutant-proofs       pass     573 s   7 mutants proved equal to their unit
bank-check,         pass     24 s    floorplan checks of both levels
top-check
scan sims           pass     5 s     8 bank chains, 48 top chains
xcheck              pass     1 s     four-state run
flat-timing         pass     777 s   functional mode at both grades and shift mode,
                                     SS and FF (below)
bank-vt-all,        pass     50 s    bank RVT 84.1%; utilization, channels, areas;
measures,                            hold cells 674 and 1,733; power by group
added-cells,
power-groups
handoff             pass     583 s   every view of both levels and both grades checked
                                     and copied
handoff-bad         pass     163 s   every hand-off check fails on its bad copy, at
                                     both grades
==================  =======  ======  ===================================================

The layout came out the same as the candidate's: the final databases,
netlists and parasitics of both levels (``10_final.odb``, ``.v``,
``.spef``) have the same SHA-256 sums as those of the candidate build, and
only the GDS files differ, in their time stamps.

``--record`` wrote each configuration's figures to ``runs/signoff.csv``.
The sign-off runs of the step:

::

  signoff run signoff/fis_bank.toml --record
    SIGNOFF PASS fis_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    mutants      26 of 30 caught (1 other proved equivalent), control 16 of 20
    coverage     lines 100%, branches 100%
    ir           VDD 0.144%, VSS 0.168% (at most 0.3)
    clocks       port skew 10.1 ps at SS (at most 56), clock slew 42.4 ps at TT (at most 60)
    figures      setup 80.857 ps, hold 8.213 ps, power 33.37 mW, placed cells 12,426

  signoff run signoff/fis_slice.toml --record
    SIGNOFF PASS fis_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    mutants      all 30 of 30 caught, control 19 of 20; survivor 101, u_settings_send.quiet_over inverted
    coverage     lines 99.3%, branches 99.1%
    ir           VDD 1.374%, VSS 1.541% (at most 2.7)
    clocks       port skew 14.2 ps at SS (at most 56), clock slew 42.6 ps at TT (at most 60)
    figures      setup 114.09 ps, hold 12.373 ps, power 154.89 mW, placed cells 32,328

  signoff run signoff/fis_bank_1ghz.toml --record
    SIGNOFF PASS fis_bank_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    mutants      26 of 30 caught (1 other proved equivalent), control 16 of 20
    ir           VDD 0.161%, VSS 0.188% (at most 0.3)
    clocks       port skew 10.1 ps at SS (at most 50)
    figures      setup 20.857 ps, hold 8.213 ps, power 37.07 mW, placed cells 12,426

  signoff run signoff/fis_slice_1ghz.toml --record
    SIGNOFF PASS fis_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    mutants      all 30 of 30 caught, control 19 of 20; survivor 101
    ir           VDD 1.525%, VSS 1.711% (at most 2.7)
    clocks       port skew 14.2 ps at SS (at most 50)
    figures      setup 48.087 ps, hold 12.373 ps, power 172.13 mW, placed cells 32,328

Flat timing of the top with its banks (``make flat-timing``):

::

  flat: SS func at 893mhz setup WNS 109.6 ps, TNS 0.0 ps, hold WNS 27.4 ps   pass
  flat: FF func at 893mhz setup WNS 321.1 ps, TNS 0.0 ps, hold WNS 11.5 ps   pass
  flat: SS func at 1ghz   setup WNS 20.8 ps,  TNS 0.0 ps, hold WNS 27.4 ps   pass
  flat: FF func at 1ghz   setup WNS 255.1 ps, TNS 0.0 ps, hold WNS 11.5 ps   pass
  flat: SS shift          setup WNS 1222.5 ps, TNS 0.0 ps, hold WNS 27.4 ps  pass
  flat: FF shift          setup WNS 1597.9 ps, TNS 0.0 ps, hold WNS 11.5 ps  pass

Release 1.2: setup +26.0 ps at SS at 893 MHz, hold +9.8 ps at FF, in
functional mode; its flat timing at 1 GHz was not run.

Hand-off
--------

``make handoff`` wrote and checked both levels' views. Each level's
folder holds one functional SDC a grade (``LEVEL.func_893mhz.sdc`` and
``LEVEL.func_1ghz.sdc``) and the shift SDC. The Liberty views, written once
a corner in a session of their own, were checked against flat timing at
SS and FF under each grade's SDC, eight checks in all, and every one
passed. The top's, from ``build/handoff/fis_slice/checks/``:

::

  liberty_flat: fis_slice at SS_893mhz, every port of the view within 10 ps better and 20 ps worse than flat, 98 test pins left out
    slacks in ps; a difference is the view's slack less flat, positive where the view reads better
    ports           timed  worst flat  worst view  least diff  mean diff  most diff  outside
    input setup       874       529.6       530.0       -10.8       +0.2       +2.3        0
    input hold        873      -318.9      -319.3       -17.3       -0.6       +2.4        0
    output setup     1040      -189.4      -190.3       -13.0       -1.1       -0.3        0
    output hold      1040       193.1       197.5        -0.4       +0.0       +4.9        0
  liberty_flat: fis_slice SS_893mhz: PASS
  liberty_flat: fis_slice SS_1ghz: PASS
  liberty_flat: fis_slice FF_893mhz: PASS
  liberty_flat: fis_slice FF_1ghz: PASS
  liberty_flat: fis_bank SS_893mhz: PASS
  liberty_flat: fis_bank SS_1ghz: PASS
  liberty_flat: fis_bank FF_893mhz: PASS
  liberty_flat: fis_bank FF_1ghz: PASS

The top's SS view now reads input hold at most 2.4 ps better than flat
timing (release 1.2: 9.6 ps at ``hdr_data[1]``), with the header inputs'
buffers beside their pins (design review row 18). ``make handoff-bad``
saw every hand-off check fail on its bad copy, at both grades.

Release bars
------------

``make release`` ran on the same build folder from 02:32 UTC, when the
four sign-off steps of ``make signoff`` had ended, beside that run's
remaining own steps, which read the databases and write none of them. It
ended at 04:27 UTC, after 115 minutes:

::

  fis_bank: SIGNOFF PASS fis_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  fis_slice: SIGNOFF PASS fis_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  fis_bank_1ghz: SIGNOFF PASS fis_bank_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  fis_slice_1ghz: SIGNOFF PASS fis_slice_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each configuration's record check compared its figures with the clone's
``runs/signoff.csv`` as the recorded run left it and passed (17 of 17
items for each bank configuration, 18 of 18 for each top), and ``lock``
passed at all four (3 of 3). Mutants as in the recorded runs: the bank 26
of 30 and 16 of 20 (survivors 1, 5, 9, 20 and 91, 98, 105, 107; all but 5
proved equal to their unit by ``make mutant-proofs``), the top 30 of 30
and 19 of 20 (survivor 101). The committed ``runs/signoff.csv`` is the
clone's after this run, and its content equals the candidate run's.

DRC at another seed
-------------------

Sign-off's DRC judges sampled windows (bank 36 of 108, top 132 of 660).
On the release databases, with ``signoff run ... --only drc --seed 29``
and an output folder of its own at each level:

::

  fis_bank   PASS  drc  3 of 3 items passed, 345 s   (36 of 108 windows; 25,591 markers in 12 rules that stock blocks break too)
  fis_slice  PASS  drc  3 of 3 items passed, 860 s   (132 of 660 windows; 143,639 markers in 14 rules that stock blocks break too)

Both ran after the release; a first start of the bank's had been
stopped after five minutes beside the run's ``signoff-bank`` (see above). The run's own
DRC, at sign-off's default draw, passed at both levels too (26,346 and
145,627 such markers in 11 and 14 rules), and the candidate's databases,
the same as the release's, passed with ``--seed 13`` at both levels (see
below). No judged marker was found at any of the three draws; the
unjudged markers lie in rules that sign-off does not judge.

Figures against release 1.2
---------------------------

Release 1.2's figures are those of its release run (commit ``2abd816``,
run record *Release 1.2*). Release 1.3's come from this run: sign-off at
each grade, ``make flat-timing``, ``make added-cells``, ``make
power-groups``, the Vt reports of the hand-off and the views' clock
figures.

==================================  ============  ============  ============  ============
Figure                              bank 1.2      bank 1.3      top 1.2       top 1.3
==================================  ============  ============  ============  ============
setup slack, SS func, 893 MHz       +35.1 ps      +80.9 ps      +82.6 ps      +114.1 ps
setup slack, SS func, 1 GHz         -84.9 ps      +20.9 ps      -37.4 ps      +48.1 ps
hold slack, FF func                 +10.7 ps      +8.2 ps       +8.3 ps       +12.4 ps
cell area                           1,885.7 um2   1,892.3 um2   5,540.6 um2   5,531.6 um2
placed cells                        12,195        12,426        32,158        32,328
wire length                         154,436 um    150,140 um    632,801 um    631,430 um
hold-repair cells                   471           674           2,167         1,733
RVT share (standard cells)          97.4%         84.1%         93.0%         89.6%
leakage at TT                       1.549 mW      1.550 mW      0.266 mW      0.267 mW
power at TT, 893 MHz workload       33.40 mW      33.37 mW      154.86 mW     154.89 mW
  clock tree                        1.27 mW       1.27 mW       2.35 mW       2.13 mW
  registers                         4.14 mW       4.08 mW       6.46 mW       6.50 mW
  macros                            25.66 mW      25.65 mW      139.03 mW     138.91 mW
  hold cells                        0.09 mW       0.14 mW       0.46 mW       0.27 mW
  other logic                       2.25 mW       2.23 mW       6.54 mW       7.09 mW
power at TT, 1 GHz workload         n/a           37.07 mW      n/a           172.13 mW
  clock tree                                      1.42 mW                     2.38 mW
  registers                                       4.56 mW                     7.26 mW
  macros                                          28.47 mW                    154.30 mW
  hold cells                                      0.16 mW                     0.30 mW
  other logic                                     2.47 mW                     7.90 mW
static drop, worst rail, 893 MHz    0.14%         0.17%         1.55%         1.54%
static drop, worst rail, 1 GHz      n/a           0.19%         n/a           1.71%
insertion, SS (view)                183.3 ps      185.4 ps      393.5 ps      372.3 ps
register spread, SS (view)          11.7 ps       16.4 ps       17.2 ps       29.2 ps
insertion, FF (view)                105.3 ps      105.1 ps      230.3 ps      209.0 ps
register spread, FF (view)          14.6 ps       14.8 ps       18.0 ps       20.5 ps
clock skew (sign-off)               14.5 ps       16.2 ps       18.3 ps       28.1 ps
port-register skew (sign-off)       8.0 ps        10.1 ps       11.3 ps       14.2 ps
==================================  ============  ============  ============  ============

Release 1.2's 1 GHz figures are its databases timed under the 1 GHz
configurations (run record *1 GHz grade*). The RVT share is that of the
standard cells in the final netlist, taps, fill and decaps left out, as
the hand-off's Vt reports count them (bank 10,454 of 12,426 cells, top
28,951 of 32,328). The candidate run's record gave 85.4% and 90.2%, the
layout flow's own figures, which count the tap cells too. The faster
grade was bought with LVT cells on the critical logic: the bank's RVT
share fell from 97.4% to 84.1% and the top's from 93.0% to
89.6%, at least 30% at both, with leakage at TT unchanged within 0.1% at
both levels (1.550 and 0.267 mW), because the register files and the top's
RVT logic dominate it. Cell area rose 0.4% in the bank and fell 0.2% at
the top. Power at 893 MHz is unchanged within 0.1%. What the LVT cells and
the small rise in the bank's area bought is the 1 GHz grade itself (setup
from -84.9 to +20.9 ps in the bank and from -37.4 to +48.1 ps at the top)
and, at 893 MHz, 45.8 ps more setup margin in the bank and 31.5 ps more at
the top. At 1 GHz the bank
draws 37.07 mW and the top 172.13 mW (macros 28.47 and 154.30 mW, with the
register file's 1.344 mW estimate), and the worst static drop is 0.19% and
1.71%.

Worst setup paths at SS at 1 GHz, before (release 1.2's databases) and
after:

=====  ==========  ================================================================
Level  Slack       Path
=====  ==========  ================================================================
bank   -84.9 ps    1.2: the compare stage's forward of the previous update into its
                   decision (``u_compare.decide_request[131]`` to
                   ``u_compare.decide_record[174]``)
bank   +20.9 ps    1.3: the core reset from its pin to the register files' clock
                   gates (``g_way[0].u_state_high.u_write_gate.u_icg``), with
                   the bank's 358 ps share of the request budget; the forward
                   is met with LVT logic
top    -37.4 ps    1.2: the CUSUM history into its result registers
                   (``u_cusum.sweep2_gap_q[0]`` to ``u_cusum.sweep3_high_q[23]``)
top    +48.1 ps    1.3: ``hdr_valid`` into ``u_header_input.ready_q``; the
                   CUSUM paths follow at +49.5 to +55.2 ps
=====  ==========  ================================================================

At 893 MHz the same paths lead, 60 ps (bank) and 66 ps (top) better.

Hold-repair cells stay within release 1.2's targets: 674 a bank against at
most 700, 1,733 at the top against at most 2,200. By the loads they serve
(``make added-cells``): the bank's go to register inputs (291), register
file inputs (207), logic (136) and scan inputs (40); the top's to register
inputs (1,416), logic (164), scan inputs (78) and register file inputs
(75). The bank's rose from 471 with the larger, faster netlist; the top's
fell with the header inputs' buffers at their pins (run record *1 GHz
grade*).

The insertion is the mean register clock arrival from the pin with no
driver in each corner's view session, and the spread that of the
registers' arrivals there. The top's insertion fell 21 ps at both
corners. Its sign-off clock skew rose from 18.3 to 28.1 ps and its
spread at SS from 17.2 to 29.2 ps: the tree builder put the header
register's gated branch early on this netlist, and the clock tree stage
delayed one south bank's clock pin by a buffer, which leaves that bank's
registers 14.4 ps after the top's mean at SS in its view and the other
three 7.6 to 10.5 ps before it.

Bank budgets against the new top
--------------------------------

The bank counts on requests 2 ps before its mean register clock and keeps
its results 29 ps after it. Flat timing of this run
(``build/own/flat/*.boundary``, the same at both grades):

==========  ==============================  ==============================
Corner      Earliest request                Latest result need
==========  ==============================  ==============================
FF          +7.7 ps (``u_bank0``,           +9.5 ps (``u_bank3``,
            ``req_data[205]``)              ``rsp_exp_data[33]``)
SS          +18.0 ps (``u_bank0``,          +33.3 ps (``u_bank3``,
            ``req_data[193]``)              ``rsp_exp_data[33]``)
==========  ==============================  ==============================

Requests keep 9.7 ps of margin at FF and 20.0 ps at SS. The merge
registers need results 19.5 ps before the bank's 29 ps at FF, but 4.3 ps
after it at SS (release 1.2: 26.8 ps, 2.2 ps inside), so the budget
between the levels does not cover the SS figure, and this stays open.

The SS figure comes from the clock, not from a bank being early. In a
flat timing session at SS (described below), the registers of
``u_bank3`` are clocked at 352.5 ps on average on their early arrivals,
and the merge's export register that takes ``rsp_exp_data[33]``
(``u_merge.export_data[33]``) at 424.6 ps on its late one, less 13.8 ps
of pessimism removal. The two clock paths part at the top's first tree
buffer, so the 5% on-chip variation acts on about 300 ps of unshared tree
at SS. The merge's 384 export registers are clocked 401.5 to 428.2 ps on
their late arrivals, against a mean of 407.7 ps for the top's other
registers, and this one is among the latest. At FF the tree is about half
as long, and so is the variation.

The bank in fact keeps its results far longer than it promises. The
script of ``make result-hold`` (``scripts/result_hold.tcl``, commit
``9e74e29``), run on the release build's bank after the release, times the
routed bank alone with its own constraints: its
results change no earlier than 141.8 ps after its mean register clock at
SS and 62.7 ps at FF (worst ``rsp_exp_data[318]``, hold slack 112.8 and
33.7 ps against the 29 ps promise). The top's need of 33.3 ps at SS is
therefore met with 108.5 ps to spare on this layout, and flat timing
meets hold on every boundary path. A later build can raise the promise to
about 45 ps, which this bank already meets at FF with 17.7 ps to spare.
The session that gave the clock figures read the candidate's databases,
which are the release's, as ``make flat-timing`` does, and reported the
arrivals of every register clock pin by group and the hold path through
each bank's worst result pin; it is not a step of the flow.

The bank's scan inputs have the same kind of gap in shift mode. The
bank's constraints take their data no earlier than its mean register
clock (minimum input delay 0); the comment there counts on the top's last
scan flop, which it says launches into a bank 13.1 ps after that clock at
FF at the earliest. In this build the bank chains take their data
straight from the top's ``scan_in`` ports, whose own minimum is 0 at the
top's mean clock, and ``u_bank0``'s registers are clocked after the
top's mean (+14.4 ps at SS in the view), so in this run's flat timing in shift mode its ``scan_in[1]`` arrives
3.9 ps before the bank's mean clock at FF and 22.5 ps before it at SS
(``build/own/flat/*_shift.boundary``). Flat timing meets hold on those
paths with 28.3 ps at FF and 55.9 ps at SS (a session of the release
databases in shift mode through ``u_bank0/scan_in[1]`` and
``scan_in[3]``, not a step of the flow), but the budget between the
levels is 3.9 ps short at FF, and the comment in the bank's constraints
no longer holds. This is listed as open with the result budget.

Outside make signoff
--------------------

``make mutant-sims-status`` ran on a checkout of ``3bc0c5e``, the release
commit, with its RTL and bench, beside the release's ``make signoff``: all 15 mutants of
the status copy were caught. Mutants in sign-off's runs as in release 1.2:
the bank 26 of 30 and 16 of 20 (mutant 5, the read enable held at 1, has
no decided proof), the top 30 of 30 and 19 of 20 (mutant 101 survives);
the interface specification says what it leaves free for each.

The script of ``make result-hold`` ran on the release build's bank after
the release, with the figures above. The target was seen to fail on a
missing netlist and on the top's constraints, which make the bank no
promise, on a copy of the candidate build.

The candidate run
-----------------

The first ``make signoff`` of the 1 GHz flow ran from a fresh clone of
commit ``84bebe8`` at 19:30 UTC on 2026-12-25 (build folder
``/var/cache/fis-rel14``). It built the same databases as the release
run. Both 893 MHz sign-offs passed. Both 1 GHz sign-offs failed only
``power`` and ``ir`` (and at the top ``levels``): sign-off runs the power
workload at the period that the mode signs off, and the default workload
ran the core clock at the bench's 1.12 ns. Commit ``eece6fc`` gives both
1 GHz configurations the bench's own ``+period_ns=1.0`` for their
workload, with the bench unchanged, and both passed on the same build.
The run then passed every step up to ``bank-vt-all`` and was stopped after
70 minutes in ``measures``, whose floorplan check worked out the pin rows'
box again for each of the top's 32,000 cells; commit ``4630d74`` reads it
once a session (top-check from 514 to 25 s on the same layout, same
verdicts). ``signoff run ... --only drc --seed 13`` passed on its
databases at both levels (36 of 108 and 132 of 660 windows; 25,140 and
142,507 markers in 12 and 15 rules that stock blocks break too, not
judged).

What was not run
----------------

``.ci/run`` on the release clone; it passed on a fresh clone of
``ea8348c`` (the release's files with its records and
``make result-hold``) with an empty ``HOME``: 13 of 13 steps. Sign-off's
other random draws (mutants at another seed). The register file has a typical view only, so its
timing, its power and the static drop are estimates.
