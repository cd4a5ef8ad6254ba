Top placement, first netlist
============================

The first synthesized top (21,437 cells, 9,292 flops, the banks as black
boxes) was taken through ``make top-place`` and checked with ``make
top-check``, against the bank's abstract from its placed database and the
bank's slow timing view. From the netlist to the placed top the flow took
about 25 seconds. The picture of the placed top is
``build/fis_slice/fis_slice.png`` and its grid ``fis_slice_grid.png``.

Band and CUSUM macros
---------------------

The first floorplan followed the specification: a 60 um band (15% local
nets) with the CUSUM macros upright in its middle, pins facing each other
across a 20 um gap. Placement met setup, but a trial global route of the
placed top on M2 to M7 (the kit's 25% layer adjustment) overflowed around
both macros::

  M2   364566  147516  40.46%   5 / 0 /  7564
  M4   396372  225776  56.96%   4 / 0 /  7104
  M6   263234  167009  63.45%   4 / 0 / 10912
  [INFO GRT-9011] Tightest area (83.2, 135.7) (85.5, 137.9) um: 184% of what detailed routing can fill

These trial routes are what ``make top-congestion`` runs; it saves no
database. Every overflowing edge was horizontal and lay in the macros' columns, above
and below them. An upright macro closes 37.6 um of the band's M2 and M4,
halo included, so the cut over it keeps 22 um of the lower layers for the
pass-through and the local nets. Moving the macros to the centre had not
removed the through traffic there.

Turned R90 and side by side, the macros close 12.4 um of the band each over
33.6 um of its length. Their M4 supply pins then run north, so each gets
M6 straps of its own that cross the pins and join the M7 straps. The rest
of the overflow lay in the lower half of the band's middle, where the
headers and the south banks' ports arrive, and it fell when the band grew
to 65 um (25% local nets). Raising the macros' row to 65% of the band gave
the lowest count of the trials.
Trial routes vary by a few hundred edges from one placement to the next;
each row below is one run.

===========================================  =========  ===========  ============
Floorplan                                    Band (um)  Overflow     Worst gcell
===========================================  =========  ===========  ============
upright, middle, 15% local                   59.94      26,651       184%
turned R90, centred, 15% local               59.94      6,550        112%
turned, pins up, 15% local                   59.94      7,011        114%
turned, centred, 25% local                   65.34      585          105%
turned, row at 65%, 25% local                65.34      402          106%
turned, row at 72%, 25% local                65.34      1,866        110%
turned, 20 um apart, 25% local               65.34      505          104%
turned, 20 um apart, row at 65%, 25% local   65.34      1,214        107%
turned, centred, 30% local                   68.04      2,206        112%
turned, centred, 35% local                   70.74      1,475        107%
row at 65%, 25% local, cfg counted           65.88      909          108%
with the balanced bumps                      65.88      529          104%
final, pass-through stages at the edges      65.88      832          105%
===========================================  =========  ===========  ============

A taller band did not help further, so 25% is kept. The final layout's
trial route::

  M2   396691  156976  39.57%   2 / 0 / 215
  M4   426451  234351  54.95%   1 / 0 / 365
  M6   280134  160630  57.34%   2 / 0 / 252
  [INFO GRT-9011] Tightest area (174.4, 157.3) (176.7, 159.6) um: 105% of what detailed routing can fill; 0.4% of the die is above 100%.

On that layout the placer's routability target (its ratio of routing
demand to capacity) was tried at 1.0, 0.85, 0.8 and 0.7: 832, 292, 983 and
846 overflowing edges. The spread is that of one placement to the next, so
the default stays. Padding every cell by one site on each side gave 3,010.

Pass-through stages
-------------------

Left free, global placement put both pass-through stages near the east
end: the first stage's flops had a median x of 157 um, so the 576 input
wires ran most of the die's width inside the 560 ps port budget. Each stage
is now held in a 15 um strip at its own end of the band.

================================  ============  =================
Figure                            Free          Held at the edges
================================  ============  =================
first stage, median x             156.8 um      7.5 um
second stage, median x            174.3 um      181.7 um
worst ``pt_out`` path             +94 ps        +331 ps
trial route overflow              529           832
================================  ============  =================

Timing
------

Setup is met at placement with ideal clocks and placement parasitics at
SS. The worst paths are the CUSUM statistic's adders::

  u_cusum.sweep3_high_q[22]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1037.52  962.14   75.38 (MET)
  u_cusum.result_q[29]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1052.06  975.31   76.75 (MET)
  u_cusum.result_q[28]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1044.78  964.49   80.28 (MET)

==========================================  ===================
Figure                                      Value
==========================================  ===================
WNS, TNS                                    0, 0
worst setup slack                           +75.4 ps
worst path from a bank result to the merge  +534 ps
worst path into a bank request              +474 ps
worst header input path                     +119 ps
worst export output path                    +135 ps
pass-through in, across, out                +432, +612, +331 ps
worst hold slack, ideal clock               +26.8 ps
instances                                   29,780
band utilization                            48.0%
RVT share                                   94.1%
==========================================  ===================

The boundary paths are timed by the bank's slow view, whose clock-to-output
and setup already hold the bank's own insertion delay, with the top's clock
still ideal. They will move by the difference between the two trees.

The early sign-off run on the placed DEF passed its taps and constraints::

  PASS  placement    2 of 2 items passed, 7 s
  PASS  exceptions   3 of 3 items passed, 138 s
  PASS  constrained  19 of 19 items passed, 139 s
  PASS  sdc          21 of 21 items passed, 142 s
  SIGNOFF PARTIAL fis_slice (not signed off): 5 passed; not run: ...

Static drop
-----------

The first estimate of the grid (typical corner, 37 mW a bank, 6 mW a CUSUM
macro, the top's cells at 0.1 activity, point sources at the bumps) read
3.4% on VSS, over the top's 2.5%. The die then had 24 VDD bumps but only 18
VSS bumps, because the offset VSS lattice lost a column at the east edge.
Counting the columns that fit 5 um inside the die gave 24 of each. The
worst cells were then the export queue's clock gates, which drive 385 clock
pins each until the tree is built, on M1 and M2 rails midway between M5
straps. Halving the M5 pitch lowered that peak but closed M4 tracks at every
rail via stack.

=========================================  ============  ============  ==========
Grid (drop at the top's cells, VDD / VSS)  99%           Worst         Overflow
=========================================  ============  ============  ==========
M5 every 5.4 um, 24 / 18 bumps             1.11 / 1.74%  3.06 / 3.39%  909
M5 every 5.4 um, 24 / 24 bumps             1.19 / 1.24%  3.03 / 3.05%  529
M5 every 4.32 um, 24 / 24 bumps                          2.66 / 2.89%
M5 every 2.7 um, 24 / 24 bumps             1.10 / 1.10%  2.04 / 2.28%  2,596
=========================================  ============  ============  ==========

The flow keeps the 5.4 um pitch with balanced bumps. On the final
placement ``make top-ir`` reads::

  ir: VDD over 29782 cell pins: median 0.91%, 99% 1.28%, 99.9% 1.84%, worst 2.72% (u_export_queue.g_slot\[10\].u_gate.u_icg at 51.6780 164.9700), budget 2.5%
  ir: VSS over 29782 cell pins: median 0.93%, 99% 1.56%, 99.9% 2.57%, worst 3.83% (u_export_queue.g_slot\[2\].u_gate.u_icg at 50.2200 163.0800), budget 2.5%

The peak moves with each placement, because it sits wherever the export
queue's clock gates land relative to the M5 straps.

Not checked
-----------

The drop estimate lumps each bank's current on one node, so the drop from
the bumps to the banks' M6 pins is not measured, and it rests on assumed
bank and macro power. Sign-off takes each bank's power from its own run.
The peak at the clock gates must be measured again after the clock tree.
Hold is left to the clock tree stage. The trial global route still leaves
832 overflowing edges, and the routing stage must reach zero, most likely
with routability settings in the band's lower middle and at its east
strip.
