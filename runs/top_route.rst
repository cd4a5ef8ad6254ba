Top clock tree, routing and GDS
===============================

The top was synthesized again against the bank's slow view, which the
synthesis rule had never read because its name was set only after the rule.
The RTL had also changed since the first netlist. The new netlist (21,361
cells, 9,294 registers) was taken through ``make top-place`` and then with
the targets of ``doc/top_backend.rst`` to GDS. From the netlist to GDS the
flow takes about three minutes, one of them in detailed routing. The pictures
are ``build/fis_slice/10_final.png`` and ``10_final_grid.png``.

Band congestion
---------------

The trial global route of the new placement overflowed by 3,688 tracks, all
horizontal, while every overflowing edge still had free tracks. The kit's
flat quarter of reserve takes more of M4 and M6 than the
band's sizing does. With the router's reserve set per layer, the overflow
fell to 119 tracks, and 106 of them lay in one column at x = 176.7 um, the
inner edge of the east pass-through strip. There 518 inverters and 571
output buffers of the east stage stood in the 4 um just outside the strip.
The placer keeps cells that are not members out of a strip, so the
inverter and buffer after each flop piled against its edge, and each
``pt_out`` bit crossed it three times. Padding those inverters only brought
the count to 57. Holding every cell on the strip's port nets inside the
strip brought it to 16.

After the tree and the repairs the route overflowed again by single tracks
in the band's lower middle. The edges sat in the columns beside the M5
straps, every 5.4 um, whose via stacks from the rails close M2 and M4 tracks
across the whole band, so every horizontal wire crosses one of them. Giving
the horizontal layers no reserve, since the router already takes those vias
out of its capacity, ended the final route with none. Spreading the cells
around the last overflowing edge and routing those nets again did not clear
it in three rounds, and more congestion iterations changed nothing, so
neither is kept. The design repair on the global routes buffered 6,700 nets
that run over the banks for sharper edges (35 tracks over afterwards), so
that stage now repairs only what misses.

::

  M2              550863        145140           26.35%             0 /  0 /  0
  M4              573363        236685           41.28%             0 /  0 /  0
  M6              416074        169514           40.74%             0 /  0 /  0
  Total          3860782       1041462           26.98%             0 /  0 /  0

=============================================  ============  ==========
Global route                                   Database      Overflow
=============================================  ============  ==========
kit's 25% on every layer                       placed        3,688
M2 20%, M4 and M6 10%, vertical 15%            placed        119
same, pass-through inverters padded 4 sites    placed        57
same, port cells held in their strips          placed        16
port cells held, kit's 25%                     placed        2,885
M2 20%, M4 and M6 10%, vertical 15%            tree, final   58
M2 15%, M4 and M6 5%, design repair            tree, final   35
M2 10%, M4 and M6 5%, hold repair only         tree, final   4
M2, M4, M6 none, vertical 10%                  tree, final   0
=============================================  ============  ==========

The first four rows are trial routes of one placement each, and the later
rows the stage's route after repair. Single edges come and go with each
placement, so only the last row is taken as settled.

Clock tree
----------

The tree builder balances each bank's pin by the latest register of the
bank's view with its late derate, which put the bank's registers 47 ps
ahead of the top's at SS and 17 ps at FF. One ``BUFx2`` beside each pin
brings them within 7 ps at every corner. The first memory hookup walked up
from the nearest leaf through an export-queue clock gate and hung a CUSUM
memory on that gate's output, so the chain now stops at anything but a
buffer.

Routing
-------

The first detailed route found no access to 368 pins of the turned CUSUM
memories, which lay between M4 tracks after ``place_macro``. With the
macros moved by 7 to 23 nm in x and 22 nm in y, the pins are reached. The
route then also shorted side pins to the band's M6 straps at the die's
edge, where the pins had been placed before the grid. They are now kept
clear of the straps.

Four nets of 126 to 137 um came 3 to 125 ps over the 320 ps slew limit at
SS once extracted, where the global-route estimate read 210 ps at most.
The global-route stage now puts a buffer in the middle of every two-pin net
whose ends lie more than 75 um apart (1,036 nets). At 90 um (225 nets) a
fifth net, with ends 89 um apart, still came 3.6 ps over.

A first sign-off run of slack, electrical rules, placement and routing on
this layout passed all but routing and the shift mode's hold at the core
reset's synchronizer, 16 ps short at SS::

  fail hold/shift/SS: -0.016289 ns (at least 0), core_rst_n to u_core_reset.u_sync.meta$_DFF_P_/D

The flow first repaired that hold itself, as if the pin came 30 ps early,
and sign-off's slack and electrical checks passed on that layout::

  PASS  electrical   13 of 13 items passed, 400 s
  PASS  slack        36 of 36 items passed, 402 s
  figures: period_ns=1.12 setup_slack_ns=0.062998 hold_slack_ns=0.007136

The shift constraints now leave that asynchronous pin's hold out, as the
functional ones do, so the repair was dropped again, and the figures below
are from the flow without it. On that final layout sign-off's clock, slack
and electrical checks pass::

  PASS  electrical   13 of 13 items passed, 364 s
  PASS  slack        36 of 36 items passed, 365 s
  PASS  clocks       16 of 16 items passed, 1146 s
  figures: period_ns=1.12 setup_slack_ns=0.06654 hold_slack_ns=0.007141

The router stops after six rounds with 550 markers, all at the memories'
pin edge::

  Viol/Layer          M4     V4
  Corner Spacing      55      0
  Cut Spacing          0     32
  eolKeepOut          64      0
  EOL                 87      0
  Metal Spacing      280      0
  Short               32      0

The memory's M4 supply pins are 96 nm wide and start 48 nm from the pin
edge, and wide metal asks 72 nm. Turned R90, every via pad on a signal pin
comes too near the supply pin beside it. Blocking V3 and V4 on each pin, so
that the router leaves along M4 as in the bank, ended at 1,310 markers
after eight rounds. A trial floorplan with the memories upright (R0 and MY,
pins facing out, 40 um apart, centred at 58% of the band) came to 2 tracks
of overflow at its final global route, but the router then left 4,436
markers around the east memory, so the memories stay turned. The
extractor refuses the shorts among them, so the route stage extracts with
the layout tool's fallback.

Figures
-------

Times in ps, at SS for setup and FF for hold unless named. Slack before the
route stage is on estimated wires.

==============================  =========  =========  =========  =========  =========
Figure                          place      cts        grt        route      final
==============================  =========  =========  =========  =========  =========
worst setup slack, SS           +85        +53        +19        +48        +48
worst setup slack, FF                      +300       +330       +335       +335
worst hold slack, FF                       +1         +8         +8         +8
worst hold slack, SS                       +14        +25        +19        +19
WNS and TNS, setup and hold     0          0          0          0          0
overflow (tracks)                                     0
router markers                                                   550        550
antenna violations                                    0          0          0
cells (fill aside)              29,681     36,374     40,960     40,960     40,960
hold buffers added                         6,067      3,550
band utilization                48.2%      52.9%      56.8%      56.8%      56.8%
register skew, SS                          18.4       35.0       20.6       20.6
insertion delay, SS                        364        392        348        348
insertion delay, TT                                                         245
insertion delay, FF                        199        220        188        188
bank offset, SS                            +1 to +6   -9 to -6   +2 to +5   +2 to +5
bank offset, FF                            +2 to +7   0 to +1    +3 to +6   +3 to +6
memory clock arrival, SS                   374-378    398-406    356-359    356-359
clock pin slew, TT                                                          44.0
run time (s)                    about 20   26         21         94         11
==============================  =========  =========  =========  =========  =========

The bank offset is a bank's pin arrival plus its own insertion delay less
the top registers' mean. The final wire length is 583,689 um and the RVT
share 93.6%. The worst paths across the bank's edge at the final database:

==========================  ==========  ==========
Path                        SS          FF
==========================  ==========  ==========
into a bank, setup          +272        +463
out of a bank, setup        +193        +413
into a bank, hold           +79         +32
out of a bank, hold         +146        +60
==========================  ==========  ==========

The GDS merge reads the bank's own stream under the four instances::

  merge_gds: fis_bank from build/fis_bank/10_final.gds under 4 instances
  merge_gds: fakeregfile_128x64 stays a black box
  merge_gds: wrote build/fis_slice/10_final.gds (191 cells, 18 kinds of via)

It was seen to fail on a bank stream without a ``fis_bank`` cell.

Not checked
-----------

The 550 router markers at the memories' pins are open, so sign-off's
routing check (which found the same markers and the 32 shorts among them)
and DRC cannot pass yet. The fix needs the memories upright, with a band
laid out for them that the trial did not find, or a memory whose supply
pins stand clear of its signal pins. Of sign-off only placement, slack,
electrical rules, clocks and routing were run, routing and placement on the
layout before the last two fixes. Most of the 9,600 hold buffers sit on scan
inputs, and chains stitched by leaf of the clock tree would need far
fewer. The static drop was not measured
again after the tree. The bank's netlist predates the last change of its
RTL, and the top reads the bank's views as delivered.
