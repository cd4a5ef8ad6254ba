Release 1.2
===========

Release 1.2 is a new build of both levels from the 1.1 RTL, with the hold
repair of both taken back to its causes (run record *Hold repair at its
causes*). The function and the sign-off bench are release 1.1's: the
status-copy change of design review row 17 now stands in ``rtl/`` and
``tb/``, and the ECO machinery of 1.1 is gone. The release run is one
``make signoff`` from a fresh clone of commit ``2abd816`` with an empty
build folder (a link to ``/var/cache/fis-rel13``), with ``--record``,
followed by ``make release`` on the same folder.

Whole make signoff
------------------

``make signoff`` started at 12:09 UTC on 2026-12-25 and ran for 105
minutes on 15 cores, with a flat-timing run of the work build of
``2abd816`` beside it for its first minutes. Every step passed, and the
run ended with ``signoff: every step passed``:

==================  =======  ======  ===================================================
Step                Verdict  Time    Result
==================  =======  ======  ===================================================
bank-final to       pass     428 s   both levels to GDS and views; the bank's DEF
top-gds                              (``fd4f68b9…``) equals that of the work build at ``664b7f8``,
                                     the top's (``5cf8786b…``) that of the work build of
                                     ``2abd816``
signoff-bank        pass     1576 s  SIGNOFF PASS fis_bank, 28 passed
signoff-top         pass     2102 s  SIGNOFF PASS fis_slice, 29 passed
model               pass     220 s   Murphi models
sim                 pass     18 s    17 runs
sim-random-start,   pass     105 s
sim-ways, sim-long
mutant-proofs       pass     609 s   7 mutants proved equal to their unit
bank-check,         pass     30 s    floorplan checks of both levels
top-check
scan sims           pass     4 s     8 bank chains, 48 top chains
xcheck              pass     1 s     four-state run
flat-timing         pass     634 s   SS func setup +26.0 ps, FF func hold +9.8 ps;
                                     shift +1,259.3 / +9.8 ps
bank-vt-all,        pass     66 s    bank RVT 97.4%; hold cells as below; power by group
measures,
added-cells,
power-groups
handoff             pass     371 s   every view of both levels checked and copied
handoff-bad         pass     157 s   every hand-off check fails on its bad copy
==================  =======  ======  ===================================================

``--record`` wrote each level's figures to ``runs/signoff.csv``, as rows
``fis_bank`` and ``fis_slice``, in place of release 1.0's; the rows
``fis_slice_eco`` stay as release 1.1 recorded them. The top's core area
figure went from 16,868.7 to 39,843.2 um2, since sign-off takes the box of
the rows, and the clock pin's two rows below the south banks stretch it to
the die's bottom edge (release 1.0's figure is the box of the band's rows
alone). The sign-off
runs of the step:

::

  signoff run signoff/fis_bank.toml --record
    SIGNOFF PASS fis_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    mutants      26 of 30 caught (1 other proved equivalent), control 16 of 20
    coverage     lines 100%, branches 100%
    ir           VDD 0.139%, VSS 0.141% (at most 0.3)
    figures      setup 35.097 ps, hold 10.745 ps, power 33.40 mW, placed cells 12,195

  signoff run signoff/fis_slice.toml --record
    SIGNOFF PASS fis_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    mutants      all 30 of 30 caught, control 19 of 20; survivor 101, u_settings_send.quiet_over inverted
    coverage     lines 99.3%, branches 99.1%
    ir           VDD 1.381%, VSS 1.548% (at most 2.7)
    clocks       port skew 11.3 ps at SS (at most 56), clock slew 39.4 ps at TT (at most 60)
    figures      setup 82.608 ps, hold 8.288 ps, power 154.86 mW, placed cells 32,158

The hand-off's Liberty checks of the top, from
``build/handoff/fis_slice/checks/``:

::

  liberty_flat: fis_slice at SS, every port of the view within 10 ps better and 20 ps worse than flat, 98 test pins left out
    ports           timed  worst flat  worst view  least diff  mean diff  most diff  outside
    input setup       874       557.6       551.2        -8.8       -1.5       +2.5        0
    input hold        873      -334.1      -327.0       -18.1       +1.1       +9.6        0
    output setup     1040      -297.0      -297.3       -12.0       -0.7       +0.1        0
    output hold      1040       183.5       187.6        -0.5       -0.2       +4.5        0
  liberty_flat: fis_slice SS: PASS
  liberty_flat: fis_slice FF: PASS
  liberty_flat: fis_bank SS: PASS
  liberty_flat: fis_bank FF: PASS

The top's SS view reads the hold of ``hdr_data[1]`` 9.6 ps better than flat
timing, 0.4 ps inside the limit. The south edge's header ports run 118 um
or more of wire to their buffers, which the view carries as one load, and
read 5 to 10 ps better than flat timing (run record *Hold repair at its
causes*, section Top: the ports' wires and the Liberty view). The Vt
reports give the top RVT 93.0% (29,919 of 32,158 cells) and the bank
97.4% (11,878 of 12,195), SLVT 0 in netlist, DEF and GDS.

Release bars
------------

``make release`` ran on the same build folder after the recorded run, from
13:55 UTC, in 59 minutes:

::

  fis_bank: SIGNOFF PASS fis_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  fis_slice: SIGNOFF PASS fis_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each level's record check compared its figures with the clone's
``runs/signoff.csv`` as the recorded run left it and passed (17 of 17
items for the bank, 18 of 18 for the top), and ``lock`` passed at both
(3 of 3). Mutants as in the recorded run: the bank 26 of 30 and 16 of 20
(survivors 1, 5, 9, 20 and 91, 98, 105, 107; all but 5 proved equal to
their unit by ``make mutant-proofs``), the top 30 of 30 and 19 of 20
(survivor 101). The committed ``runs/signoff.csv`` is the clone's after
this run.

What changed from 1.1
---------------------

Release 1.1's figures are those of its release run (run record *Release
1.1*): the bank's and the ECO'd top's sign-off and flat timing at commit
``eeae1a9``. Release 1.2's come from this run.

Hold-repair cells, from ``make added-cells``. The top's rows split them by
the unit of the register or gate at the end of each chain of hold cells,
read from the final netlist:

===========================================  ========  ========
Loads                                        1.1       1.2
===========================================  ========  ========
bank: SRAM write data and address            764       132
bank: register data inputs                   467       287
bank: scan inputs                            80        49
bank: other logic                            106       3
bank: all (target at most 700)               1,417     471
top: pass-through first stage                2,640     1,243
top: header register                         569       528
top: export queue (data and scan inputs)     359       83
top: steering request register               200       2
top: merge logic                             263       88
top: other                                   362       223
top: all (target at most 2,200)              4,393     2,167
===========================================  ========  ========

The causes, as the layout documents give them: the bank's macros are
clocked 43 to 53 ps ahead of its registers' mean at SS, so their write data
need little delay (*Bank layout from the clock tree to GDS*, section Clock
tree); hold is repaired with the kit's delay cells; the top repairs hold at
the tree stage and on the extracted wires, not on the global routes, whose
clock estimate ran 30 ps late at FF; and the ports' first stages keep the
cells that the 5% derates on the top's insertion ask (*Top layout from the
clock tree to GDS*, section Repair). What remains at the top is mostly the
pass-through's first stage (about two cells a bit) and the header register
(about two a bit), both driven by ports whose minimum delay is 0 at the
registers' mean clock.

==============================  ==============  ==============  ==============  ==============
Figure                          bank 1.1        bank 1.2        top 1.1         top 1.2
==============================  ==============  ==============  ==============  ==============
setup slack, SS func            +32.3 ps        +35.1 ps        +78.0 ps        +82.6 ps
hold slack, FF func             +6.3 ps         +10.7 ps        +12.5 ps        +8.3 ps
cell area                       1,971.5 um2     1,885.7 um2     5,688.6 um2     5,540.6 um2
placed cells                    13,187          12,195          34,164          32,158
wire length                     158,215 um      154,436 um      638,405 um      632,801 um
power at TT, workload           33.67 mW        33.40 mW        156.56 mW       154.86 mW
  clock tree                    1.23 mW         1.27 mW         2.33 mW         2.35 mW
  registers                     4.14 mW         4.14 mW         6.70 mW         6.46 mW
  macros                        25.66 mW        25.66 mW        140.08 mW       139.03 mW
  hold cells                    0.63 mW         0.09 mW         1.11 mW         0.46 mW
  other logic                   2.01 mW         2.25 mW         6.34 mW         6.54 mW
static drop, worst rail         0.17%           0.14%           1.55%           1.55%
RVT share                       98.0%           97.4%           92.7%           93.0%
insertion, SS (view)            158.6 ps        183.3 ps        367.8 ps        393.5 ps
register spread, SS (view)      23.4 ps         11.7 ps         39.8 ps         17.2 ps
insertion, FF (view)            89.9 ps         105.3 ps        212.1 ps        230.3 ps
register spread, FF (view)      24.7 ps         14.6 ps         24.4 ps         18.0 ps
clock skew (sign-off)           24.9 ps         14.5 ps         39.4 ps         18.3 ps
port-register skew (sign-off)   13.3 ps         8.0 ps          29.8 ps         11.3 ps
==============================  ==============  ==============  ==============  ==============

Flat timing of both levels: setup at SS +25.8 ps in 1.1 and +26.0 ps in
1.2, hold at FF +12.7 and +9.8 ps, both in functional mode.

The ``core_clk`` pin's buffer is built by the top's clock tree stage and
stands at (96.93, 0.00) um, under the pin at (96.91, 0.03) um. The pin
drives 2.2 to 2.4 fF in sign-off's timing reports (release 1.1: 16.5 fF to
the ECO's buffer 122 um up), and the top's Liberty views read the core
ports' setup at most 2.5 ps better than flat timing (1.1: 5.7 ps).

Power by group comes from ``make power-groups``: sign-off's clock,
register, macro and combinational figures, with the hold cells' share of
the combinational group summed from sign-off's per-instance table. The
insertion is the mean register clock arrival from the pin with no driver
in each corner's view session, and the spread that of the registers'
arrivals there. Neither level's cell area nor power rose.

Where the recovery spent slack:

- Top hold fell from +12.5 to +8.3 ps at FF. The routed repair now sets
  most of the top's hold cells on extracted wires with a 2 ps margin,
  where the global routes' repair had added a margin of its own through
  their late clock estimate. The worst hold path is between scan
  neighbours in the pass-through's first stage.
- The bank's register tree runs two buffers later so that its macros are
  clocked ahead of its registers, which adds 24.7 ps at SS and 15.4 ps at
  FF to the bank's insertion. The top's tree absorbs it: the top's
  insertion rose 25.7 ps at SS and 18.2 ps at FF, which the chip's tree
  allows for (*Integration notes*, section Clocks and resets).
- Flat hold fell from +12.7 to +9.8 ps at FF, for the same reason as the
  top's. Flat setup stayed (+26.0 ps); its worst path is a scan input of
  the top, budgeted at 40% of the period, to its first flop across the die.

Bank budgets against the new top
--------------------------------

The bank counts on requests 2 ps before its mean register clock and keeps
its results 29 ps after it (``constraints/fis_bank.func.sdc``), taken from
flat timing of the first 1.2 layout with about 7 ps of margin. Flat timing
of this run (``build/own/flat/*.boundary``) gives:

==========  ==============================  ==============================
Corner      Earliest request                Latest result need
==========  ==============================  ==============================
FF          +17.0 ps (``u_bank1``,          +18.9 ps (``u_bank0``,
            ``req_data[139]``)              ``rsp_verdict[0]``)
SS          +54.2 ps                        +26.8 ps (``u_bank2``,
                                            ``rsp_exp_data[6]``)
==========  ==============================  ==============================

So requests arrive 19.0 ps after the bank's earliest assumption at FF, and
the merge registers need results 10.1 ps before the bank's 29 ps at FF and
2.2 ps before it at SS. The bank's own sign-off holds its results that
long at every corner.

Targets
-------

Both hold-cell targets are met: 471 a bank against at most 700, 2,167 at
the top against at most 2,200. Every other target holds as in release
1.1: SIGNOFF PASS at both levels, flat timing met in both modes at SS and
FF, hand-off checks passing, static drop 0.14% and 1.55% (at most 0.3%
and 2.7%), no SLVT, the outlines unchanged, one header per cycle and a
verdict latency of 9 cycles in the bench.

Outside ``make signoff``, ``make mutant-sims-status`` ran on the same
clone and build: all 15 mutants of the status copy (design review row 17)
were caught, in 4.5 minutes.

Not run: sign-off with another seed (``--seed``), which would draw other
mutants and other DRC windows. The bank's DRC ran on 36 of its 108
windows and the top's on 132 of 660, as sign-off chooses them; their
27,784 and 144,653 markers lie in 11 and 13 rules that stock blocks break
too, which are not judged.
