Hold buffers and tie cells at their cause
=========================================

This record follows the cells that the layout adds after synthesis. The
counts come from ``make added-cells``, which compares each level's final
netlist with its synthesized one, names each added cell by the step that
inserted it, and follows each chain of hold buffers to the loads it serves.

Bank
----

Before this change the bank carried 1,478 hold buffers and 781 tie cells
(``runs/bank_signoff.rst``). The counts below compare that layout with the
one signed off here, both from the same netlist.

Tie cells. Synthesis ties each SRAM's 64 write-mask pins to one tie cell.
The placement repair then gave each of the 768 pins its own cell, because
the flow asked for per-pin ties of the RVT cell while synthesis had used
the LVT one, so the request matched nothing and the repair split the nets
itself. The place stage now lets the repair split them and joins eight
neighbouring pins, 1.15 um of the macro's pin column, on one tie cell, whose
net later repairs leave alone. Each memory keeps 8 tie cells, 96 in all,
and the bank's other 13 ties are unchanged.

Hold buffers. The chains of hold buffers end at these loads:

==================================  ==========  ==========
Loads served                        Before      After
==================================  ==========  ==========
SRAM write data                     796         764
input registers (D)                 506         467
bank outputs                        0           0
other logic                         113         105
scan inputs                         63          81
all hold buffers                    1,478       1,417
==================================  ==========  ==========

The input registers had a minimum input delay of 0 at the mean register
clock. Flat timing of the routed top at FF (``make flat-timing``, which now
writes each bank port's earliest arrival and latest hold need to
``build/own/flat/*.boundary``) gives the real figures. Requests reach a
bank 16.7 ps after its mean register clock at the earliest, so the bank now
counts on 10 ps. The top's merge registers need each result 13.2 ps after
that clock, so the bank keeps its results at least 20 ps after it. Both
leave about 7 ps for later changes at the top, and both are stated with
their reason in the bank's constraints and in ``signoff/fis_bank.toml``.
The gain on the input registers is small (506 to 467), because the top
launches its requests soon after the bank's mean clock.

A first derivation read 37 ps on the requests and asked 37 ps of the
results. It came from flat timing that took each net across a bank's edge
from the top's SPEF alone, so that a bank output drove 0.3 fF in place of
12.4 fF and a bank's clock arrived 16 ps early at SS. With both sides of
those nets joined, the figures above replaced it. The bank built on the
first derivation carried 1,507 hold buffers, 262 of them on its results.

The SRAM write data are the largest group and are not a port effect. The
register file's view asks for 50 ps of hold on every data pin, and the
macros' gated clocks arrive 10 to 25 ps after the registers that launch the
data (``doc/bank_backend.rst``, section Clock tree). Moving the macro clocks
earlier costs the read path its setup margin, so this group stays.

======================================  ============  ============
Bank                                    Before        After
======================================  ============  ============
placed cells (sign-off)                 14,090        13,187
cell area (sign-off)                    2,038.2 um2   1,971.5 um2
power at TT (sign-off)                  33.81 mW      33.67 mW
worst hold slack (FF)                   +11.4 ps      +6.3 ps
worst setup slack (SS)                  +33.7 ps      +32.3 ps
tie cells                               781           109
hold buffers                            1,478         1,417
======================================  ============  ============

The "after" column is the whole bank sign-off of this layout, run on its
own before the clean-checkout run. It passed every check but ``record``,
which failed because cell area and wire length moved more than 2% from
``runs/signoff.csv``, as a recorded run then updates. Before the bank's
configuration stated the new minimum budgets, ``sdc`` also failed::

  fail input_delay/func: cfg_window[0], cfg_window[10], cfg_window[11] and 255 more:
       [0.025, 0.668] ns against the mean clock arrival at SS (min at most 0, max at least 0.668)

Shift mode times no path from a functional input, so its constraints keep
those inputs at 0.

Top
---

Most of the top's 9,619 hold buffers sat on scan inputs. The chains were
stitched by placement after global placement, and 6,400 neighbours in them
hung on different leaves of the clock tree that was built later. The clock
tree stage now reads the chains back from the database, orders each
domain's flops leaf by leaf (leaves in the order of their flops' mean
position in the old chains, flops in their old order within a leaf), and
stitches them again with the same count, lengths, ports and end cells. No
chain ends on a synchronizer's first stage. The scan flush of all 48 chain
ports, 32 of them through the banks, passes on the result.

The figures below compare the layout of the second whole sign-off
(``runs/top_signoff.rst``) with the final layout, built and signed off by
the clean-checkout run of commit ``6982d08`` (``runs/release.rst``). The
top was also synthesized again there against the new bank's views, with
21,603 cells in place of 21,355.

========================================  ===========  ===========
Top                                       Before       Final
========================================  ===========  ===========
neighbours on different leaves            6,360        492
hold buffers on scan inputs               5,845        324
hold buffers on register data inputs      3,597        3,672
other hold buffers                        177          370
all hold buffers                          9,619        4,366
placed cells (sign-off)                   39,166       34,034
cell area (sign-off)                      6,132.2 um2  5,679.5 um2
power at TT (sign-off)                    157.3 mW     156.5 mW
worst hold slack (sign-off)               +3.2 ps      +12.5 ps
worst setup slack (sign-off)              +88.3 ps     +78.0 ps
========================================  ===========  ===========

The "before" count of neighbours on different leaves is that of the final
layout's chains as stitched by placement, before the clock tree stage
stitches them again.

The register data inputs that still need hold buffers are mostly those of
the pass-through (2,627) and header (550) registers, which the input ports
drive directly. The specification's port budgets start at the
mean register clock with a minimum delay of 0. At FF the data launch there
on the early clock and are captured on the late one, and the 5% early and
late derates on about 220 ps of insertion delay open 22 ps between the two,
to which the 8 ps hold uncertainty and the register's hold time add. Three
buffers a bit close that. The leaves that clock those registers already
hang on the tree level nearest the mean, so moving them gains nothing.

Hold after extraction. In a trial with the earlier grid, hold at the
header registers read 11 to 14 ps worse after extraction than on the global
routes where it was repaired, and the routed top missed hold by 14 ps at
FF. The flow now has an ECO stage on the routed database
(``flow/top/eco.tcl``), which repairs on the extracted wires, routes the
changed nets and extracts again. On the final layout it added 62 hold
buffers and left setup at +62 ps and hold at +13 ps in the flow's own
report.

Cells the layout adds at the top
--------------------------------

From ``make added-cells`` (before: the layout of ``runs/top_signoff.rst``,
second run; final: the clean-checkout run):

==================================  ==========  ==========
Cause                               Before      Final
==================================  ==========  ==========
hold repair                         9,619       4,366
setup repair, buffers               3,540       3,483
setup repair, rebuilt logic         1,047       872
port buffers                        1,840       1,746
design repair, long wires           1,751       1,706
design repair, slew and load        269         361
clock tree                          601         670
tie cells                           126         126
scan chain ends                     14          16
all added cells                     18,807      13,346
synthesized cells removed           996         915
==================================  ==========  ==========

The long-wire buffers split two-pin nets whose ends lie over 75 um apart,
most of them on the pass-through and export buses that cross the banks.
Their routed wires came 3 to 125 ps over the 320 ps slew limit at SS before
the split (``runs/top_route.rst``).

Flat timing across the levels on the final layout, with both sides of
every boundary net (``make flat-timing`` in the clean-checkout run):

==========  ==========  ===========  ==========
Corner      Mode        Setup WNS    Hold WNS
==========  ==========  ===========  ==========
SS          func        +25.8 ps     +28.7 ps
FF          func        +333.2 ps    +12.7 ps
SS          shift       +1,262.6 ps  +28.7 ps
FF          shift       +1,609.1 ps  +12.7 ps
==========  ==========  ===========  ==========

Hold across the boundary is met at FF in both modes with the 8 ps hold
uncertainty. On this layout the earliest request reaches a bank 15.7 ps
after its mean register clock, 5.7 ps more than the bank counts on, but the
top's merge registers need each result 22.3 ps after it, 2.3 ps more than
the 20 ps that the bank's constraints ask. The boundary still meets hold,
because the bank's results leave later than its constraint asks, and the
bank's timing view carries the real delays. The next bank build should take
its output minimum from this layout (-25 ps or so).

Not checked here
----------------

The bank's hold buffers on the SRAM write data were not reduced, and the
top's port registers still take three hold buffers a bit.
