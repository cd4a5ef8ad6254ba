Bank clock tree, routing and views, first runs
==============================================

The current placed bank (13,526 instances before the tree) was taken from
``6_place.odb`` to GDS and views with the targets that
``doc/bank_backend.rst`` describes. The whole back end took about 100 seconds of
wall time. The picture of the routed bank is ``build/fis_bank/10_final.png``.

SRAM clocks
-----------

With the gates left as synthesized and hung on the input of the nearest leaf
buffer, the macros were clocked 140 to 180 ps after the registers at SS. The
``ICGx1`` gates drove the 25 fF clock pins with edges of 420 to 470 ps, and
hold repair at the SRAM data inputs (50 ps of hold each) stopped at its
buffer limit with 2,696 buffers and still missed by 97 ps.

The gates were resized by trial at placement parasitics:

==========  ==================  ==================
Gate        Delay at SS         Worst edge at SS
==========  ==================  ==================
ICGx1       201 ps              477 ps
ICGx4       70 ps               132 ps
ICGx8DC     43 ps               70 ps
==========  ==================  ==================

With ``ICGx8DC`` beside each macro, the gates' own clock inputs then had
63 ps edges at TT, because four of them hung on one level of the tree some
way off. A ``BUFx4`` beside each macro's pair of gates, hung on the root net,
brought the worst clock edge at TT to 44 ps.

Routing
-------

The first detailed route ended with 4,912 markers after 11 rounds, nearly all
on M4 and M5 at the SRAM pin columns: the M4 pad of each via on a pin came
within 65 nm of the macro's wide obstruction, where 72 nm is asked, and the
M5 pads of neighbouring pins shorted. With V3 and V4 blocked over the pin
columns, the route closed in six rounds and 12 seconds.

With the kit's quarter of each layer kept for the detailed router, global
route left two gcell edges in the logic a track over the adjusted capacity.
Easing M4 alone moved the overflow to M2. With a fifth kept on every layer
both global routes ended with no overflow, and the detailed route still
closed in six rounds.

Sign-off's deck then found two ``V0.M1.AUX.3`` markers where router wire on
M1 met a cell pin beside its V0. With signals kept to M2 and up, M1 carries
no router wire and the markers are gone.

Hold buffers
------------

Hold repair needs 1,478 buffers, for the 253 input registers (input
delay 0 at the mean arrival) and the SRAM data inputs. Freeing the kit's
``HB*xp67`` hold buffers took the bank to 14,813 cells (372 fewer) and 3%
less wire, but 12 of them were left up to 75 ps over the 320 ps slew limit at
SS, which sign-off failed. They are barred again, and the final stage now
stops on any slew or load miss. It was seen to stop on that database.

Figures
-------

Times in ps, at SS for setup and FF for hold unless named. The views' column
is from the sessions with one corner and no driver on the clock port.

==============================  =========  =========  =========  =========  =========
Figure                          cts        grt        route      final      views
==============================  =========  =========  =========  =========  =========
worst setup slack, SS           +43        +57        +63        +25        +25
worst setup slack, FF           +229       +235       +235       +235       +249
worst hold slack, FF            +10        +14        +14        +14        +9
worst hold slack, SS            +30        +37        +41        +41        +36
TNS setup and hold              0          0          0          0          0
overflow (gcells)                          0
DRC markers of the router                             0
antenna violations                         0          0
cells (fill aside)              15,040     15,181     15,181     15,181
LVT cells                       1,120      1,267      1,267      150
utilization with macros         55.6%      55.7%      55.7%      55.7%
wire length (um)                           167,096    170,013    170,013
register skew, SS               9.1        16.4       13.6       13.6       13.6
insertion delay, SS             187        194        180        180        157
insertion delay, TT                                              126        112
insertion delay, FF             100        104        97         97         88
macro clock arrival, SS         204-213    205-216    194-204    194-204    170-180
clock pin edge, TT                                                          44.6
run time (s)                    13         7          12         37         4 each
==============================  =========  =========  =========  =========  =========

The GDS merge took 4 s and the picture 6 s. Global route ran on the
placement estimate of the tree; the route and final columns are from the
extracted wires.

Sign-off on the routed bank, layout, timing and decks only::

  PASS  placement, grid, macros, routing, parasitics, electrical, slack,
        corners, clocks, lvs, drc (36 of 108 windows, and again with seeds 1 and 2)
  figures: setup_slack_ns=0.03365 hold_slack_ns=0.011361 wire_length_um=1.6979e+05

Not checked here: power and IR drop (they need the workload), the logic
checks of the routed netlist, and any DRC window that none of the three
draws took. The register file's timing is typical only, so every path through it
is an estimate.
