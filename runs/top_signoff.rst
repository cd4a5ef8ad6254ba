Top sign-off, first whole run
=============================

The first routed top (``build/fis_slice/10_final.*`` of the flow at commit
``506cdbf``, with the bank of ``runs/bank_signoff.rst``) was given to the
whole sign-off, ``signoff run signoff/fis_slice.toml -j 6``, to learn every
class of violation. It took 41 minutes, most of it in DRC, and ended::

  FAIL  structure    4 of 6 items passed
  FAIL  crossings    2 of 3 items passed
  FAIL  slack        33 of 36 items passed
        fail hold/shift/SS: -0.016289 ns, core_rst_n to u_core_reset.u_sync.meta
  FAIL  lvs          6 of 7 items passed
        fail shorts: 32 shorts: net7429 to u_cusum.u_copy._003_ on M4 at 63.252 156.396 um ...
  FAIL  routing      4 of 11 items passed
        fail rules/Metal_Spacing/M4: 280 ... VDD and net11170 at 111.799 156.420 um ...
  FAIL  exceptions   2 of 3 items passed
  FAIL  drc          3 of 4 items passed
        fail rule/V4.S.1-2-3: 10 of 'Min. spacing between V4 : 33nm' at (116.96, 156.40) ...
  PASS  levels       1 of 1 items passed
  ERROR record       runs/signoff.csv has no row for fis_slice
  SIGNOFF FAIL fis_slice (not signed off): 22 passed

Causes and fixes
----------------

- structure: bits 63 to 43 of the verdict word are zero and the APB byte
  address and the upper write-data bits are unread, both by the interface
  specification. They are now listed under ``[[allow]]`` with that reason.
- crossings: the two register-copy handshakes were not listed. Their
  request and acknowledge are now ``synchroniser`` entries and the held words
  ``qualified`` entries.
- slack: the asynchronous core reset pin was timed for hold in shift mode,
  which only its synchronizer samples. Shift mode now leaves its hold out, as
  the functional constraints already did.
- exceptions: one crossing exception of the shift constraints shared a
  comment with its neighbours. Each now has its own.
- routing, lvs and drc: every marker and short lies on one row, y = 156.4 um,
  the pin edge of the two turned CUSUM memories. Turned R90, each via pad on
  a signal pin lands within the wide-metal spacing of the M4 supply pin
  beside it. This is open; see ``runs/top_route.rst`` for the layouts tried.

Figures
-------

========================================  ======================
Figure                                    Value
========================================  ======================
setup slack, worst                        +63.5 ps
hold slack, worst                         -16.3 ps (shift, reset pin, fixed since)
clock latency, skew, port skew            348 ps, 19.8 ps, 8.4 ps
clock-pin slew at TT                      43.8 ps (limit 60)
placed cells of the top                   38,858
cells of every level                      63,362 (planned about 113,000)
router markers, DRC violations            548, 10
power on the workload (TT)                157.3 mW, an estimate
static IR drop, worst rail                1.14% (budget 2.5%), an estimate
coverage, lines and branches              99.3%, 99.0%
mutants caught, all and control           30 of 30, 19 of 20
========================================  ======================

DRC ran on 124 of the die's 620 windows. Power and drop rest on the register
file's typical view and the specification's 1.2 mW a macro, so both are
estimates.

Second whole run, upright memories
==================================

The top routed with upright CUSUM memories (``runs/top_route_upright.rst``)
and the fixes above went through the whole sign-off again, with
``--record``, after the bump plan of the taller die was copied into
``signoff/fis_slice.bumps.toml``. It took 31 minutes and ended::

  PASS  routing      6 of 6 items passed, 613 s
  PASS  lvs          7 of 7 items passed, 578 s
  PASS  slack        36 of 36 items passed, 365 s
  FAIL  ir           0 of 2 items passed, 1172 s
        fail drop/VDD: 4.77 % (at most 2.5), 33.4 mV at u_bank1 (145.362, 58.704)
        fail drop/VSS: 5.4223 % (at most 2.5), 38 mV at u_bank0 (46.278, 60.48)
  FAIL  constrained  18 of 19 items passed, 1199 s
        fail port_hold: 1 ports are timed against a clock for setup, with hold
        cut (give an asynchronous one a set_max_delay): core_rst_n
  PASS  drc          3 of 3 items passed, 1880 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF FAIL fis_slice (not signed off): 27 passed; failed: ir, constrained

The memories' pin edge is clean now: no router marker, short or DRC
violation is left. The shift constraints had cut the reset pin's hold
without bounding the pin as asynchronous; they now give it a
``set_max_delay`` of one shift period, as the functional constraints do.
A run of ``--only constrained,sdc,exceptions,slack`` on the same layout
with that change passed all four (19 of 19 constrained items). The static
drop is the open fault (see ``runs/top_ir.rst``).

========================================  ================  ==================
Figure                                    First run         Second run
========================================  ================  ==================
die                                       191.6 x 301.3 um  191.6 x 327.8 um
setup slack, worst                        +63.5 ps          +88.3 ps
hold slack, worst                         -16.3 ps          +3.2 ps
clock latency, skew                       348 ps, 19.8 ps   377 ps, 15.1 ps
clock-pin slew at TT                      43.8 ps           40.1 ps
placed cells of the top                   38,858            39,166
router markers, DRC violations            548, 10           0, 0
wire length                               583,730 um        612,526 um
power on the workload (TT), estimate      157.3 mW          157.3 mW
static IR drop, worst rail, estimate      1.14% (pins)      5.42% (bumps)
coverage, lines and branches              99.3%, 99.0%      99.3%, 99.0%
mutants caught, all and control           30/30, 19/20      30/30, 19/20
========================================  ================  ==================

The first run fed the grid over its M9 pin shapes, because the bump plan was
not yet a power source, so its drop is not comparable with the second. DRC
ran on 132 of the die's 660 windows.
