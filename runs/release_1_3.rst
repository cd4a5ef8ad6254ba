Release 1.3 candidate run
=========================

Release 1.3 adds the 1 GHz grade: both levels closed at a core period of
1.000 ns in release 1.2's outlines, from release 1.2's RTL and bench, and
signed off at both grades (run record *1 GHz grade*). This record is the
first ``make signoff`` of that flow from a fresh clone of commit
``84bebe8`` with an empty build folder (a link to
``/var/cache/fis-rel14``), with ``--record``. Release 1.3 is not made yet:
the run's two 1 GHz sign-offs failed on a configuration fault, fixed at
``eece6fc`` and passed again on the same build, the run was stopped in
its ``measures`` step, and ``make release`` has not run.

Whole make signoff
------------------

``make signoff`` started at 19:30 UTC on 2026-12-25 on 15 cores, with
sign-off's DRC at other seeds beside it (see below).

The steps so far, from the run's log (``build/own/signoff/``):

::

  bank-final        pass    101 s
  bank-gds          pass     32 s
  bank-views        pass     11 s
  top-final         pass    199 s
  top-gds           pass     51 s
  signoff-bank      pass   1620 s  SIGNOFF PASS fis_bank: 28 passed
  signoff-top       pass   2121 s  SIGNOFF PASS fis_slice: 29 passed
  signoff-bank-1ghz FAIL   1401 s  SIGNOFF FAIL fis_bank_1ghz: 26 passed; failed: power, ir
  signoff-top-1ghz  FAIL   1895 s  SIGNOFF FAIL fis_slice_1ghz: 26 passed; failed: power, ir, levels
  model             pass    173 s
  sim               pass     12 s
  sim-random-start  pass     15 s
  sim-ways          pass      4 s
  sim-long          pass     51 s
  mutant-proofs     pass    570 s
  bank-check        pass      5 s
  top-check         pass    514 s
  bank-scan-sim     pass      2 s
  top-scan-sim      pass      3 s
  xcheck            pass      1 s

The top's floorplan check took 514 s, against 30 s in release 1.2,
because it worked out the pin rows' box again for every cell; commit
``4630d74`` reads it once (25 s on this layout, same verdicts).

The sign-off runs of the 893 MHz grade passed:

::

  signoff run signoff/fis_bank.toml --record
    SIGNOFF PASS fis_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    mutants      26 of 30 caught (1 other proved equivalent), control 16 of 20
    coverage     lines 100%, branches 100%
    ir           VDD 0.144%, VSS 0.168% (at most 0.3)
    figures      setup 80.857 ps, hold 8.213 ps, power 33.37 mW, placed cells 12,426

  signoff run signoff/fis_slice.toml --record
    SIGNOFF PASS fis_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    mutants      all 30 of 30 caught, control 19 of 20
    coverage     lines 99.3%, branches 99.1%
    ir           VDD 1.374%, VSS 1.541% (at most 2.7)
    figures      setup 114.087 ps, hold 12.373 ps, power 154.89 mW, placed cells 32,328

At 1 GHz both failed the ``power`` check, and with it ``ir`` and, at the
top, ``levels``: sign-off runs the power workload at the period that the
mode signs off, and the default workload (``test=workload``) runs the core
clock at the bench's 1.12 ns. Every other check passed (26 at each level),
timing included:

::

  signoff run signoff/fis_bank_1ghz.toml --record
    SIGNOFF FAIL fis_bank_1ghz: 26 passed; failed: power, ir
    fail period/core_clk: the workload test=workload,seed=1 runs core_clk at 1.12 ns, and the mode func signs it off at 1 ns
    figures      setup 20.857 ps, hold 8.213 ps
  signoff run signoff/fis_slice_1ghz.toml --record
    SIGNOFF FAIL fis_slice_1ghz: 26 passed; failed: power, ir, levels
    figures      setup 48.087 ps, hold 12.373 ps

Commit ``eece6fc`` gives both 1 GHz configurations the bench's own
``+period_ns`` plusarg for their workload (``+test=workload +seed=1
+period_ns=1.0``), with the bench unchanged. On the same build:

::

  signoff run signoff/fis_bank_1ghz.toml --record
    SIGNOFF PASS fis_bank_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    ir           VDD 0.161%, VSS 0.188% (at most 0.3)
    figures      setup 20.857 ps, hold 8.213 ps, power 37.07 mW

  signoff run signoff/fis_slice_1ghz.toml --record
    SIGNOFF PASS fis_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    ir           VDD 1.525%, VSS 1.711% (at most 2.7)
    figures      setup 48.087 ps, hold 12.373 ps, power 172.13 mW

The clone was brought to ``eece6fc`` for these runs; between ``84bebe8``
and ``eece6fc`` only documents and the two 1 GHz configurations changed.

DRC at another seed
-------------------

Sign-off's DRC judges sampled windows. On the candidate's databases, with
``signoff run ... --only drc --seed 13`` and an output folder of its own
at each level:

::

  fis_bank   PASS  drc  3 of 3 items passed   (36 of 108 windows; 25,140 markers in 12 rules that stock blocks break too)
  fis_slice  PASS  drc  3 of 3 items passed   (132 of 660 windows; 142,507 markers in 15 rules that stock blocks break too)

The run's own DRC, at sign-off's default draw, passed at both levels too
(26,346 and 145,627 such markers in 11 and 14 rules). The draw at seed 13
found 12 and 15 of those rules against 11 and 14, each among the rules
that sign-off does not judge, and no judged marker.

Figures against release 1.2
---------------------------

Release 1.2's figures are those of its release run (commit ``2abd816``,
run record *Release 1.2*). The candidate's come from this run: sign-off at
each grade, ``make flat-timing``, ``make added-cells``, ``make
power-groups`` and the views' clock figures.

======================================  ============  ============  ============  ============
Figure                                  bank 1.2      bank 1.3      top 1.2       top 1.3
======================================  ============  ============  ============  ============
setup slack, SS func, 893 MHz           +35.1 ps      +80.9 ps      +82.6 ps      +114.1 ps
setup slack, SS func, 1 GHz             -84.9 ps      +20.9 ps      -37.4 ps      +48.1 ps
hold slack, FF func                     +10.7 ps      +8.2 ps       +8.3 ps       +12.4 ps
cell area                               1,885.7 um2   1,892.3 um2   5,540.6 um2   5,531.6 um2
placed cells                            12,195        12,426        32,158        32,328
hold-repair cells                       471           674           2,167         1,733
RVT share (final netlist)               97.4%         85.4%         93.0%         90.2%
power at TT, 893 MHz workload           33.40 mW      33.37 mW      154.86 mW     154.89 mW
  clock tree                            1.27 mW       1.27 mW       2.35 mW       2.13 mW
  registers                             4.14 mW       4.08 mW       6.46 mW       6.50 mW
  macros                                25.66 mW      25.65 mW      139.03 mW     138.91 mW
  combinational                         2.34 mW       2.37 mW       7.01 mW       7.35 mW
leakage at TT                           1.549 mW      1.550 mW      0.266 mW      0.267 mW
power at TT, 1 GHz workload             n/a           37.07 mW      n/a           172.13 mW
static drop, worst rail, 893 MHz        0.14%         0.17%         1.55%         1.54%
insertion, SS (view)                    183.3 ps      185.4 ps      393.5 ps      not read
register spread, SS (view)              11.7 ps       16.4 ps       17.2 ps       not read
insertion, FF (view)                    105.3 ps      105.1 ps      230.3 ps      not read
register spread, FF (view)              14.6 ps       14.8 ps       18.0 ps       not read
clock skew (sign-off)                   14.5 ps       16.2 ps       18.3 ps       28.1 ps
port-register skew (sign-off)           8.0 ps        10.1 ps       11.3 ps       14.2 ps
======================================  ============  ============  ============  ============

Release 1.2's 1 GHz figures are its databases timed under the 1 GHz
configurations (run record *1 GHz grade*). The faster grade was bought
with LVT cells on the critical logic: the bank's RVT share fell from
97.4% to 85.4% and the top's from 93.0% to 90.2%, at least 30% at both,
with leakage at TT unchanged within 0.1% at both levels (1.550 and
0.267 mW), because the register files and the top's RVT logic dominate
it. Cell area rose 0.4% in the bank and fell 0.2% at the top. Power at
893 MHz is unchanged within 0.1%. At 1 GHz the bank draws 37.07 mW and
the top 172.13 mW (macros 28.47 and 154.30 mW, with the register file's
1.344 mW estimate), and the worst static drop is 0.19% and 1.71%.

The bank's worst setup path at 1 GHz is now a port path, the core reset
from its pin to the macros' clock gates (+20.9 ps, with the bank's 358 ps
share of the request budget); the compare stage's forward of the previous
update into its decision, 84.9 ps short in release 1.2, is met with LVT
logic. The top's worst path at 1 GHz is the header's ``hdr_valid`` into
``u_header_input.ready_q`` (+48.1 ps).

Hold-repair cells stay within release 1.2's targets: 674 a bank against at
most 700, 1,733 at the top against at most 2,200. The bank's rose from 471
with the larger, faster netlist; the top's fell with the header inputs'
buffers at their pins (run record *1 GHz grade*).

The top's sign-off clock skew rose from 18.3 to 28.1 ps. The tree builder
put the header register's gated branch early on this netlist, and the
clock tree stage delayed the south banks' clock pins by one buffer each,
which left them about 22 ps after the top's mean at SS and the north banks
about 18 ps before it.

Flat timing of the top with its banks (``make flat-timing``), functional
mode:

::

  flat: SS func at 893mhz setup WNS 109.6 ps, TNS 0.0 ps, hold WNS 27.4 ps   pass
  flat: FF func at 893mhz setup WNS 321.1 ps, TNS 0.0 ps, hold WNS 11.5 ps   pass
  flat: SS func at 1ghz   setup WNS 20.8 ps,  TNS 0.0 ps, hold WNS 27.4 ps   pass
  flat: FF func at 1ghz   setup WNS 255.1 ps, TNS 0.0 ps, hold WNS 11.5 ps   pass

Release 1.2: setup +26.0 ps at SS at 893 MHz, hold +9.8 ps at FF.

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

Requests keep 9.7 ps of margin at FF. At FF the merge registers need
results 19.5 ps before the bank's 29 ps, but at SS they need them 33.3 ps
after the bank's mean clock, 4.3 ps longer than the bank promises (1.2:
26.8 ps, 2.2 ps inside). Flat timing meets hold at both corners, because
the bank's results are held longer than its promise, but the budget
between the levels no longer covers it at SS. The cause is the north
banks' clock, about 18 ps before the top's mean at SS on this layout (1.2:
6 to 8 ps). This is listed as open.

The run then passed ``flat-timing`` (977 s) and ``bank-vt-all`` (4 s) and
was stopped at 23:23 UTC in ``measures``, after 70 minutes in the top's
channel measure. That measure runs the floorplan check, whose per-cell
work on the pin rows' box made ``top-check`` take 514 s in this run
(fixed at ``4630d74``), and in the slower layout viewer that ``measures``
uses it had not ended. ``measures``, ``added-cells``, ``power-groups``,
``handoff`` and ``handoff-bad`` therefore did not run on the candidate.
The hold-repair cells above were counted with ``make added-cells`` on the
candidate's build outside the run. The hand-off at both grades was run on
a 1 GHz work build before the header pin buffers (every check passed,
every bad input failed), and the top's SS Liberty check under the 1 GHz
SDC on the first build with the buffers (run record *1 GHz grade*); it
has not run on the candidate.

What was not run
----------------

The candidate's last five steps and ``make release`` did not run. ``.ci/run`` did not run on
these commits. ``make mutant-sims-status`` did not run. Release 1.3 needs
one ``make signoff`` from a fresh clone of a commit at or after
``4630d74`` with every step passing, then ``make release``.
