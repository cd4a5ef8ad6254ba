Top static drop with upright CUSUM memories
===========================================

Sign-off of the routed top with upright CUSUM memories (die 191.646 x
327.78 um, 28 VDD and 24 VSS bumps from ``signoff/fis_slice.bumps.toml``,
157 mW at TT with 33.8 mW a bank) failed its static drop at the south
banks' supply pins::

  fail drop/VDD: 4.77 % (at most 2.5), 33.4 mV at u_bank1 (145.362, 58.704)
  fail drop/VSS: 5.4223 % (at most 2.5), 38 mV at u_bank0 (46.278, 60.48)

The top's budget is 2.5%. The grid is unchanged by this record, because the
fix below was estimated but not routed.

How the drop was measured
-------------------------

Sign-off feeds each net at a 1.6 um square on the M9 strap under each bump,
and draws a bank's current from every one of its M6 supply pins at the
bank's centre line (x = 46.278 um in ``u_bank0``, 145.362 um in
``u_bank1``). The sheet resistances it uses are 0.38 ohm on M6 and 0.401 ohm
on M7 to M9, with 8.2 ohm a cut on V6 and V7 and 6.3 ohm on V8. The same
analysis was repeated with the open solver on sign-off's own database and
gave exactly 4.77% and 5.42%, so it serves as the estimate below.

``make top-ir`` cannot judge this drop. Its solver lumps each bank on one
node and reads 1.52% and 2.19% at the banks for the same grid, and it runs
on the placed top only.

Cause
-----

The drop builds up in the M8 and M9 mesh. Each net has one 1.6 um strap
every 10 um on both layers, so a bump's current leaves along a single
narrow M9 strap before it spreads. Making each group of layers ideal in
turn, on the routed top, shows the shares:

================================  ==========  ==========
Layers made ideal                 VDD         VSS
================================  ==========  ==========
none (sign-off)                   4.77%       5.42%
V6, V7 and V8                     4.51%       5.20%
M7                                4.06%       4.52%
M8 and M9                         0.99%       1.10%
================================  ==========  ==========

The M7 straps and the vias into the banks are not the cause. Every bank
still gets 8 M7 straps of each net, and each of them crosses every M6
supply pin of that net, which gives 208 VDD and 216 VSS via arrays a bank,
as in the earlier layout. The north banks get the same counts.

VSS is worse because fewer of its bumps stand over the south banks. Over
``u_bank0`` there are 6 VDD bumps (x = 8.3 and 58.3 um, y = 13.9, 63.9
and 113.9 um) but only 4 VSS bumps (x = 33.3 and 83.3 um, y = 38.9 and
88.9 um). The bank's centre line lies 12 to 13 um from the nearest bump
column of either net, in both south banks. The lattice can move by at
most 3.3 um in x before a column leaves the die, so a new origin gains
little.

The earlier layout read 2.54% on VSS at the same pin. Its bumps stood only
0.73 um lower, and its database was not kept, so the difference was not
traced.

Fix tried
---------

M8 and M9 cannot be widened past 2.0 um, which is the layer's maximum
width, so more metal needs more straps. With 2.0 um straps and the nets
alternating every 3.572 um (mesh pitch 7.144 um), the half bump pitch
holds 7 half mesh pitches, an odd count. Every bump then still lands on
a strap of its own net, and the pdn stage's bump check passes for all 52
bumps. Both nets pass ``check_power_grid``.

The estimate ran on the grid alone, with the banks and memories drawing
sign-off's power. Against the current grid under the same conditions, the
top's cells add 0.25 (VDD) and 0.32 (VSS) points at sign-off.

===========================================  ==========  ==========
Grid, banks and memories only                VDD         VSS
===========================================  ==========  ==========
1.6 um every 5 um (current)                  4.52%       5.10%
2.0 um every 3.572 um                        2.06%       2.25%
same, with the top's share added             2.3%        2.6%
same, with twice the M7 straps over banks    2.12%       2.04%
===========================================  ==========  ==========

The extra M7 straps over the banks lowered VSS but raised VDD slightly,
which was not traced.

Open at the time
----------------

The finer mesh is not yet clearly under 2.5% on VSS with the top's share
added, and it was not routed, so the router markers, overflow and timing
with it are unknown. It is still power only on M8 and M9. M7 over the banks is
worth up to 0.9 points on VSS at the current mesh, but on the finer mesh a
second strap gained only 0.2 points. The estimate rests on sign-off's workload power and on
33.8 mW a bank.

The run record *Top power grid for static drop* (``runs/top_grid.rst``)
followed this up. It found two more causes, bumps off their own net's M8
straps and M7 straps up to 4.3 um from the banks' centre lines, and its
routed grid passes sign-off's drop at 1.38% and 1.55%.
