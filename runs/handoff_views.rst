Hand-off Liberty views against flat timing
==========================================

The hand-off holds a Liberty view of each level at SS, TT and FF. Each view
is checked at SS and FF against flat timing of the routed top with its four
banks. Every session here ran on the released layouts of
``/var/cache/fis-clean2``, copied unchanged into the build folder
``/var/cache/fis-views``. Neither layout was rebuilt. The sessions were run
by hand with the commands of ``flow/handoff.mk`` (``liberty_session`` and
``liberty_compare``) and with paths into that folder. The make file's kit
path does not follow an absolute ``BUILD``, so ``make`` was run only for the
bad views. The views are those of the release, and the top's FF view was
written from it with ``flow/top/views.tcl`` (``VIEW=FF``).

Check of every port
-------------------

``scripts/liberty_vs_flat.py`` used to judge only the 20 worst paths of each
kind, and some pins that were far off were never judged. It now judges every
pin that both sessions time, for setup and hold, against the same limits as
before: the view may read 10 ps better or 20 ps worse than flat timing. No
pin has a limit of its own. The test pins stay out, as before, because
functional mode holds scan off in flat timing while the views time them with
scan free.

The figures below are from the release views, judged by the new check. A
difference is the view's slack less the flat slack, so a positive value
means that the view reads better.

=========  ===========  =====  ===========  ==========  ==========  =======
View       Ports        Timed  Least diff   Mean diff   Most diff   Outside
=========  ===========  =====  ===========  ==========  ==========  =======
bank SS    input setup  1032   +0.7 ps      +0.8 ps     +0.9 ps     0
bank SS    input hold   1032   -34.8 ps     -1.3 ps     -1.0 ps     8
bank SS    output setup 1584   -2.9 ps      -1.9 ps     -1.3 ps     0
bank SS    output hold  1584   +0.5 ps      +1.0 ps     +1.9 ps     0
bank FF    input setup  1032   +0.6 ps      +0.7 ps     +0.8 ps     0
bank FF    input hold   1032   -19.1 ps     -1.2 ps     -0.9 ps     0
bank FF    output setup 1584   -17.9 ps     -1.4 ps     -1.0 ps     0
bank FF    output hold  1584   +0.5 ps      +0.8 ps     +1.3 ps     0
top SS     input setup  874    -15.8 ps     +8.7 ps     +333.8 ps   577
top SS     input hold   873    -15.2 ps     -10.2 ps    +0.4 ps     0
top SS     output setup 1040   -13.2 ps     -12.7 ps    -6.7 ps     0
top SS     output hold  1040   -16.4 ps     +10.1 ps    +10.5 ps    1006
top FF     input setup  874    -10.0 ps     +4.9 ps     +185.2 ps   1
top FF     input hold   873    -9.6 ps      -5.9 ps     +0.6 ps     0
top FF     output setup 1040   -8.1 ps      -7.8 ps     -5.3 ps     0
top FF     output hold  1040   -7.3 ps      +6.3 ps     +6.6 ps     0
=========  ===========  =====  ===========  ==========  ==========  =======

The bank's FF view passes. The other three fail, and none of them was
mended in this run.

Uniform offset of the top's views
---------------------------------

Every core port of the top's SS view is off by about the same amount: inputs
read 10.6 ps better for setup and 12.0 ps worse for hold, and outputs read
12.8 ps worse for setup and 10.3 ps better for hold. At FF the same pattern
is 6.5, 7.5, 7.8 and 6.3 ps. This is what a clock that reaches the registers
about 11 ps late (SS) in the view would give, in the early and the late
path alike. It is about 3.5% of the top's insertion at each corner (344 ps
at SS, 199 ps at FF).

The OCV derates are not counted twice. The view writes its delay arcs
without derates and its setup and hold arcs with them. The check's session
derates the view's delay arcs once, as flat timing does, and leaves its
check arcs alone. Both were confirmed on the SS view. At ``exp_data[12]`` the
clock-to-output is 801.8 ps without the session's derates and 841.9 ps
with them (5% more). A view written with every derate removed left the
outputs unchanged and made the inputs 36 ps better for setup, so the
derates in the check arcs must stay.

The offset comes from the clock pin at the boundary. In the check's
session the SDC's ``BUFx4`` drives the view's ``core_clk`` pin (24.6 fF),
and in flat timing it drives the routed port net (24.0 fF).

=================================  ===========  ==========
``core_clk`` at SS                 Flat         View
=================================  ===========  ==========
driver delay, early / late         54.4 / 62.1  40.6 / 46.0
slew at the pin                    106 ps       94 to 96 ps
early clock, pin to the register   311.8 ps     336.1 ps
late clock to ``exp_data[12]``     812.7 ps     841.9 ps
=================================  ===========  ==========

The view reaches its registers 24 to 29 ps later than flat timing from the
pin on, and its driver is 14 to 16 ps faster, which leaves the 10 to 13 ps.
In the view's own session, with an ideal ramp at the port, the first clock
buffer (``clkbuf_0_core_clk``) already takes 67.7 ps early, while flat
timing gives it 61.6 ps behind the driver. The view's tables then add about
20 ps between a slew of 0 and 95 ps at the pin. None of the following
changed the written view: port delays without the reference pin, an input
transition of 100 ps on the clock ports, or the driving cell kept on the
clock ports. No fix in ``flow/top/views.tcl`` was found, and the view
generation is unchanged. The bank's views do not show the offset (within 3
ps on every pin but those below), because the top drives the bank's clock pin from its own
tree in both sessions.

``core_rst_n`` at the top
-------------------------

The view reads ``core_rst_n`` 333.8 ps better than flat timing at SS and
185.2 ps better at FF. The SDC bounds the reset with ``set_max_delay 1120
-ignore_clock_latency`` and checks no hold. The view's setup arc at
``core_rst_n`` still takes the capture clock's latency off (about -249 ps at
SS), and the check's session then times it against the same maximum delay
without latency. The view therefore gives the latency of the synchronizer's
clock twice. The arc needs the clock latency left in, for example from a
second model written with ideal clocks whose ``core_rst_n`` pin replaces
the one in the view. This was not done in this run. Flat timing compares
the path correctly.

Bank hold at ``req_valid`` and ``core_rst_n``
---------------------------------------------

The bank's view reads hold at ``req_valid`` 31.7 to 34.8 ps worse than flat
timing at SS and 15.9 to 18.1 ps worse at FF, and at ``core_rst_n`` 31.0 to
34.1 ps and 17.0 to 19.1 ps worse. The other 1,024 inputs are within 1.1 ps.
In the bank's own session the worst hold path of ``req_valid`` ends at
``input_valid`` through one AND3, and the view's hold arc (109.1 ps at the
lowest slews) matches that session. The cause lies between the view and the
flat path, for example another endpoint or the top's driver of these two
nets. It was not found in this run. At FF the bank's ``rsp_valid`` also
reads 17.8 ps worse for setup, which is within the limit.

Bad views
---------

``make handoff-liberty-bad`` now checks two bad views. The top's SS view has
every clock-to-output 60 ps short, as before. The bank's FF view has the
clock-to-output of ``rsp_exp_data[7]`` alone 15 ps short. That is the only
change to a view that otherwise passes. It was run with
``make BUILD=/var/cache/fis-views KIT=/var/cache/fis-views/kit/asap7`` and
the two flat tables marked old (``-o``):

.. code-block:: text

   pass top-liberty-bad: the check failed as it must
   FAIL liberty_flat: fis_bank FF: output setup at u_bank0/rsp_exp_data[7]: flat 887.5 ps, view 901.7 ps, +14.1 ps
   FAIL liberty_flat: fis_bank FF: output setup at u_bank1/rsp_exp_data[7]: flat 888.3 ps, view 902.7 ps, +14.4 ps
   FAIL liberty_flat: fis_bank FF: output setup at u_bank2/rsp_exp_data[7]: flat 941.1 ps, view 955.6 ps, +14.6 ps
   FAIL liberty_flat: fis_bank FF: output setup at u_bank3/rsp_exp_data[7]: flat 940.2 ps, view 954.8 ps, +14.6 ps
   pass bank-liberty-one-pin: the check failed as it must

The check of the worst paths alone passes the same bad bank view
(``liberty_flat: fis_bank FF: PASS``).

Open
----

- The top's SS and FF views are offset by 6 to 13 ps at every core port
  because of how the clock pin is modelled at the boundary. SS fails on 1,583
  pins with the 10 ps limit.
- ``core_rst_n`` at the top reads 333.8 ps (SS) and 185.2 ps (FF) better
  than flat timing, because the view credits clock latency that the SDC
  ignores.
- The bank's hold at ``req_valid`` and ``core_rst_n`` reads up to 34.8 ps
  worse at SS, for a cause not yet found.
- TT views are not checked, and the full ``make handoff`` was not run on this
  build.
