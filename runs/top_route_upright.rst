Top route with upright CUSUM memories
=====================================

The two CUSUM memories of the top now stand upright, and the router ends
clean. The netlist is that of the run record *Top clock tree, routing and
GDS* (``build/fis_slice/1_synth.v``), with the bank's views as delivered.
The run was built from the floorplan to the final database in a trial
folder, ``make TOP_OUT=build/fis_slice_trial``, in about four minutes.

Cause
-----

Turned R90, a memory has its 210 M4 signal pins along one long edge, each
beside an M4 supply pin 96 nm wide that starts 48 nm away. Wide metal asks
72 nm, so the M4 pad of any via on a signal pin breaks the spacing, and the
router left 550 markers there (32 shorts, and 10 V4 spacing errors in DRC).
Upright, the same pins face the band's logic sideways and can be left along
M4, as in the bank, but only if no via is dropped on them.

The earlier upright trial kept the 65.88 um band and ended its global route
2 tracks over. A memory standing upright closes M2 and M4 over its height
and halos, 37.6 um, and only M6 crosses there. That cut is the band's worst, and the floorplan now sizes the band
for it::

  floorplan: open cut 3070 / 46.7 = 65.74 um
  floorplan: memory cut 37.60 closed + (3070 - 37.60 x 14.1) / 46.7 = 92.01 um
  floorplan: 46.7 derated tracks per um, band set to 92.340 um

Fix
---

- The memories stand back to back across the die's centre, 4 um apart,
  ``u_copy`` R0 with its pins to the west and ``u_count`` MY with its pins
  to the east. Their centre is at 55% of the band.
- The floorplan puts obstructions on V3 and V4 over each pin column, so that
  the router reaches each pin along M4 and leaves it by a via one track out.
  The rows keep their 2 um halo.
- The memory's M4 supply pins now run east and west and are joined to the
  band's M5 straps that cross it. The memory's own M6 straps are gone. The
  nearest M5 strap stands 1.2 um from the west memory's pin column.
- The band is 92.34 um high, so the die grows from 301.32 to 327.78 um. The
  channels stay 10.824 um and plain.

A second build with the same floorplan but without the V3 and V4
obstructions routed globally without overflow and ended at 862 markers, all
on the two pin columns (390 west, 472 east, 482 of them with a supply net)::

  Viol/Layer          M4     V4     M5     V5     M6     V6
  Corner Spacing      49      0      0      0      0      0
  Metal Spacing      410      0      3      0      1      0
  Short               74      0      4      0     47      0

With the obstructions the router's count fell over its rounds from 2,902
to 1,148, 793, 158, 97 and then 0, and its marker report is empty.

Pass-through pins
-----------------

The pass-through pins are now placed by the floorplan in bit order up the
band, ``pt_in_data`` then ``pt_in_side``, alternating M4 and M6, and each
``pt_out`` bit on the east edge at the height and layer of its ``pt_in``
bit. ``scripts/through_pins.py`` reads the DEF and checks the pairs. On
the routed top before the change only 185 bits matched exactly (270 differ
in layer and 121 in height), and it failed::

  FAIL data[2]: west M6 at 162192, east M4 at 161964
  through_pins: 393 pairs or rules missed

  through_pins: layers {'M4': 288, 'M6': 288}
  through_pins: pass, 576 pairs at one height and layer

``make top-check`` passes on the trial at every stage with the pair check
added, and ``make top-check-bad`` sees both checks fail. The bad layout's
edit had to learn that the pass-through pins are now fixed, because before
that it moved another pin and the pair check passed.

Figures
-------

Times in ps. Before is the routed top of *Top clock tree, routing and GDS*,
after is the trial's final database.

==============================  ===========  ===========
Figure                          before       after
==============================  ===========  ===========
band height (um)                65.88        92.34
die (um)                        191.646 x    191.646 x
                                301.32       327.78
memories                        R90          R0, MY
global route overflow           0            0
router markers                  550          0
shorts among them               32           0
worst setup slack, SS           +48          +81
worst setup slack, FF           +335         +355
worst hold slack, FF            +8           +4
worst hold slack, SS            +19          +21
WNS and TNS, setup and hold     0            0
clock pin slew, TT              44.0         41.3
insertion delay, SS             348          375
bank offset, SS                 +2 to +5     -13 to -11
cells (fill aside)              40,960       41,183
band utilization                56.8%        38.9%
wire length (um)                583,689      613,087
pass-through pairs matched      185 of 576   576 of 576
route stage run time (s)        94           74
==============================  ===========  ===========

Not checked
-----------

The earlier trial's 4,436 markers were not reproduced, so how much of them
the band's height and how much the vias on the pins caused is not known.
Sign-off was not run on the trial, so its routing, DRC, LVS and slack checks
of this layout are open. The static drop, the picture and the GDS merge were
not run again. The taller die moves every pin of the north banks by
26.46 um. The integration guide's outline and pin coordinates, and the
hand-off in ``build/handoff``, still describe the turned layout and must be
brought up to date once the top is built again with this flow.
