Top power grid for static drop
==============================

The top's supply grid was redesigned along the current path that the record
*Top static drop with upright CUSUM memories* traced, and the routed top
now passes sign-off's static drop at 1.38% on VDD and 1.55% on VSS against
the top's 2.7%. The netlist is that of ``build/fis_slice/1_synth.v`` with
the bank's views as delivered. The top was built from the floorplan to the
GDS in a trial folder, ``make TOP_OUT=build/grid/g2 top-gds`` with the
bank's files marked old (``-o``), and sign-off's ``ir`` check ran on it from
a scratch configuration that points at that folder::

  signoff run build/grid/g2/signoff.toml --only ir -j 2 --out build/grid/g2/signoff_ir

  PASS  ir           2 of 2 items passed, 861 s
        note: static, with ideal supplies: VDD at the 21 points of power.sources; VSS at the 18 points of power.sources
  drop/VDD: 1.3843 % (at most 2.7), 9.69 mV at u_cusum.u_count.u_macro (102.02, 168.672)
  drop/VSS: 1.5521 % (at most 2.7), 10.9 mV at u_cusum.u_count.u_macro (102.02, 168.288)

Before, with the grid of the second whole sign-off::

  fail drop/VDD: 4.77 % (at most 2.5), 33.4 mV at u_bank1 (145.362, 58.704)
  fail drop/VSS: 5.4223 % (at most 2.5), 38 mV at u_bank0 (46.278, 60.48)

The worst points are now the east CUSUM memory. Read from the same run's
voltage files, the worst bank pins are at 0.54% (VDD) and 0.91% (VSS),
both in ``u_bank3`` at its centre line.

Causes
------

Three causes added up at the south banks' pins.

- The M8 and M9 mesh had one 1.6 um strap of each net every 10 um. The
  rule deck allows 2.0 um straps 1.0 um apart and has no density rule on
  either layer.
- Sign-off feeds a net only through the grid nodes inside the 1.6 um square
  under each bump, which are the V8 arrays where an M8 and an M9 strap of
  the net cross. No bump of the old plan stood on an M8 strap of its own
  net. The VDD rows at 13.89 um, for example, stood 1.1 um beyond the edge
  of the VDD strap at 12 um. Moving only the VSS bumps onto their M8 straps
  took grid A below from 2.35% to 1.60% on VSS.
- Sign-off draws each bank's current from its M6 supply pins at the bank's
  centre line. The pins are 0.288 um wide, 1.3 ohm per um, and the nearest
  M7 strap of a net stood up to 4.3 um from that line. The bump columns
  stood 12 to 13 um from it.

Fix
---

- M8 and M9 carry 2.0 um straps every 3.125 um, VDD and VSS alternating
  (mesh pitch 6.25 um, eight to a bump pitch, 64% of each layer). The
  densest legal mesh, 2.0 um every 3.0 um, does not divide the 50 um bump
  pitch.
- The VDD bump columns stand on the die's centre line and 50 um either
  side, within 0.5 um of the banks' centre lines. Each VSS bump stands one
  strap east and seven straps (21.875 um) above a VDD bump, so every bump
  lands on a crossing of its own net's M8 and M9 straps. The grid stage
  checks both straps under every bump and stops if one is missing. The plan
  has 21 VDD and 18 VSS bumps (28 and 24 before).
- The M7 straps stand in VDD and VSS pairs 0.072 um apart, with the pitch
  stretched from 10.8 to 11.008 um so that a pair stands astride the centre
  line of every bank. Each bank gets 182 VDD and 189 VSS via arrays from M7
  to its pins (208 and 216 before).

Trials
------

Each grid was judged first by a scratch copy of sign-off's drop analysis.
The grid stage built the grid on the floorplan, its special nets and
supply pins were put into the routed DEF of the second whole sign-off, and
the analysis ran with that run's power per instance (156 to 157 mW). The
committed grid gave exactly sign-off's 4.77% and 5.42% this way. Drops in
percent of 0.7 V.

====================================================  =====  =====  ===========================
Grid                                                  VDD    VSS    Worst point
====================================================  =====  =====  ===========================
committed: 1.6 um every 5 um, old bump plan           4.77   5.42   ``u_bank1``, ``u_bank0``
2.0 um every 3.572 um, old bump plan                  2.12   2.31   ``u_bank1``, ``u_bank0``
same, M7 straps of a bank grid (earlier trial)        2.18   2.11   ``u_bank1``, ``u_bank0``
A: 2.0 um every 3.125 um, bumps on the centre         1.55   2.35   memory
lines, M7 pairs in a bank grid, VSS bumps off M8
B: A with every bump on an M8 and M9 crossing         1.52   1.60   memory
B without the M7 pairs                                1.56   1.79   memory, ``u_bank2``
B with the 1.6 um every 5 um mesh                     1.72   2.09   memory, ``u_bank0``
B with M7 pairs every 5.4 um over the banks           1.52   1.58   memory
C: B with M7 pairs over the whole die, 11.008 um      1.39   1.56   memory
C routed, sign-off                                    1.38   1.55   memory
====================================================  =====  =====  ===========================

The memory is the east CUSUM memory, ``u_cusum.u_count.u_macro``. The
scratch scripts and each trial's figures are in ``build/grid/est``.

Grid B was routed first (``build/grid/g1``) and its global route ended
7 tracks over, all on M7 between the die's south edge and ``u_bank1``::

  grt: 7 tracks of overflow
  Error: grt.tcl, 59 global route leaves 7 tracks of overflow (GRT-0116)

The bank grid's M7 pairs take the place of the top grid's straps over a
bank, which left stubs of the top's straps, each with a V7 array, in the
2.16 um below the bank, at other positions than the pairs above them. The
header pins' wires had no free M7 track there. Grid C draws the pairs in
the top grid, so that every M7 strap runs unbroken across the die as
before, and it routed without overflow.

Rise of VDD with extra M7 straps
--------------------------------

The earlier trial added M7 straps in the bank's instance grid. The grid
generator keeps the top grid's straps out of an instance grid's area on
every layer that grid draws, so the bank's straps replaced the top's
instead of adding to them. Eight straps of each net crossed ``u_bank0``
before and after, only moved by 2.64 um (0.37 um in the east banks). At the
centre line of ``u_bank0`` the nearest VDD strap moved from 1.08 to 3.32 um
away and the nearest VSS strap from 4.32 to 2.08 um, and in ``u_bank1``,
where VDD is worst, the nearest VDD strap moved from 2.96 to 3.33 um away.
Sign-off draws the bank's current at that line, so VSS fell and VDD rose
(2.12% to 2.18% on the routed top, table above).

Routed top
----------

The flow's own figures of ``build/grid/g2``, times in ps. The stages are
those of the work tree at the time, with the route stage's new repair step
(``9_eco``), so the timing does not compare one to one with earlier runs.

========================================  ===================
Figure                                    Value
========================================  ===================
global route overflow                     0
router markers (``9_route``)              0
setup, SS / FF, worst                     +51 / +341
hold, SS / FF, worst                      +31 / +11
WNS, TNS, every corner                    0, 0
clock pin slew at TT                      47.7
cells, cell area                          37,171, 5,824.9 um2
========================================  ===================

::

  stage                        8_grt
  overflow                     0
  stage                        9_route
  drc_violations               0
  stage                        10_final
  slow_setup_worst_ns          0.051
  slow_hold_worst_ns           0.031
  fast_setup_worst_ns          0.341
  fast_hold_worst_ns           0.011

The flow times the functional constraints with ``scan_en`` and
``test_mode`` free. Both modes were also timed flat with the bank's
netlist, ``make flat-timing`` on the trial's netlist and parasitics::

  flat: SS func setup WNS 25.4 ps, TNS 0.0 ps, hold WNS 28.3 ps
  flat: FF func setup WNS 350.4 ps, TNS 0.0 ps, hold WNS 11.3 ps
  flat: SS shift setup WNS 1189.9 ps, TNS 0.0 ps, hold WNS 28.3 ps
  flat: FF shift setup WNS 1586.4 ps, TNS 0.0 ps, hold WNS 11.3 ps

The bank's views were delivered again during this work, and the clock tree
stage's script changed too. The trial was built once more with both in
``build/grid/g3``, with the same grid and bump plan, and sign-off's ``ir``
check gave the same drop::

  PASS  ir           2 of 2 items passed, 895 s
  drop/VDD 1.3831 % (at most 2.7), 9.68 mV at u_cusum.u_count.u_macro (102.02, 168.672)
  drop/VSS 1.5524 % (at most 2.7), 10.9 mV at u_cusum.u_count.u_macro (102.02, 168.288)

That build also routed with no overflow and no router marker, with setup
at +60 and +346 ps and hold at +35 and +14 ps (SS and FF), and its flat
timing passed in both modes (worst setup +25.8 ps, SS functional, worst
hold +12.9 ps, FF). Its clock pin
slew at TT is 70.0 ps, over sign-off's 60 ps. The grid is the same as in
``build/grid/g2``, which read 47.7 ps, so the rise comes from the clock
tree script or the bank's views.

Sign-off's ``drc`` check also ran on ``build/grid/g2``, ``--only drc -j 4 --out
build/grid/g2/signoff_drc``, and passed::

  PASS  drc          3 of 3 items passed, 2152 s
        note: the deck ran on 132 of the die's 660 windows; --seed draws others
        note: 145865 markers lie in 13 rules that stock blocks break too, and are not judged

Of the rules it does not judge, ``V7.M8.AUX.2`` (a V7 exactly as wide as
the M8 over it) has 68,381 markers against 34,713 in the second whole
sign-off. They stand on the V7 arrays, whose count the denser M8 doubles.

Bump plan check
---------------

``make top-bumps`` compares ``signoff/fis_slice.bumps.toml`` with the grid
stage's ``3_pdn.bumps.toml``, and the scan stage waits for it. The first
build of ``build/grid/g2`` stopped there on the old committed plan::

  FAIL bumps: signoff/fis_slice.bumps.toml differs from build/grid/g2/3_pdn.bumps.toml, copy the stage's plan over it
  make: *** [flow/top.mk:65: top-bumps] Error 1

The committed copy now holds the new plan, and ``make top-bumps`` passes.
``make top-bumps-bad`` drops the first VSS bump from a copy and passes
because the comparison fails on it::

  pass bumps: signoff/fis_slice.bumps.toml matches build/grid/g2/3_pdn.bumps.toml
  FAIL bumps: build/grid/g2/check/bad.bumps.toml differs from build/grid/g2/3_pdn.bumps.toml, copy the stage's plan over it

Open
----

- Only ``ir`` and ``drc`` of sign-off ran on the new grid, and ``drc`` on
  132 of 660 windows. The other checks of the routed top were not run.
- Sign-off draws each bank's current at the bank's centre line, and the M7
  pairs and bump columns are placed for that model. A bank draws its
  current all along its pins, which the check does not see, so part of the
  gain at the banks rests on the model.
- The worst point is now the east CUSUM memory, fed from the band's M5 and
  M6 straps. With M5, M6, V4 and V5 made ideal on grid B, the top's worst
  drop fell to 0.55% (VDD) and 0.69% (VSS), so further margin would come
  from the band's straps, whose pitch the band's routing limits.
- The estimates rest on sign-off's workload power and 33.8 mW a bank.
