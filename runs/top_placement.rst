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

Every overflowing edge was horizontal and lay in the macros' columns, above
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
final: row at 65%, 25% local, cfg counted    65.88      909          108%
===========================================  =========  ===========  ============

A taller band did not help further, so 25% is kept. The final layout's
trial route::

  M2   396457  149445  37.70%   2 / 0 / 238
  M4   426451  229078  53.72%   2 / 0 / 390
  M6   280134  159413  56.91%   1 / 0 / 280
  [INFO GRT-9011] Tightest area (85.5, 126.5) (87.8, 128.8) um: 108% of what detailed routing can fill; 0.3% of the die is above 100%.

Timing
------

Setup is met at placement with ideal clocks and placement parasitics at
SS. The worst paths are the CUSUM statistic's adders::

  u_cusum.stage3_high_q[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1043.43  961.90   81.53 (MET)
  u_cusum.sweep3_high_q[22]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1037.82  954.50   83.32 (MET)
  u_cusum.result_q[29]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1052.54  968.09   84.45 (MET)

==========================================  ===================
Figure                                      Value
==========================================  ===================
WNS, TNS                                    0, 0
worst setup slack                           +81.5 ps
worst path from a bank result to the merge  +508 ps
worst path into a bank request              +460 ps
worst header input path                     +170 ps
worst pass-through output                   +106 ps
worst hold slack, ideal clock               +19.9 ps
instances                                   29,009
band utilization                            47.5%
RVT share                                   92.2%
==========================================  ===================

The boundary paths are timed by the bank's slow view, whose clock-to-output
and setup already hold the bank's own insertion delay, with the top's clock
still ideal. They will move by the difference between the two trees.

Not checked
-----------

Static IR drop was not analysed, because the bank's timing view carries no
power and the top's own cells are a small part of the die's current.
Sign-off takes each bank's power from its own run. Hold is left to the
clock tree stage, and the trial global routes are no part of the flow:
the routing stage must still reach zero overflow, most likely with
routability settings in the band's lower middle.
