Bank layout from the clock tree to GDS
======================================

This page continues :doc:`bank_layout` from the placed bank
(``build/fis_bank/6_place.odb``) to its routed database, its GDS and the
views that the top reads. Every stage reads the database of the stage before
it, and is run again when the content of that database, one of its scripts or
the bank's SDC changes.

Building
--------

=========================  ==========================================  ==================================
Target                     Writes                                      Work
=========================  ==========================================  ==================================
``bank-cts``               ``7_cts.odb``                               clock tree, setup and hold repair
``bank-grt``               ``8_grt.odb``                               global route, repair, route again
``bank-route``             ``9_route.odb``, ``.def``, ``.spef``        detailed route, fill
``bank-final``             ``10_final.odb``, ``.def``, ``.v``,         Vt recovery, final checks
                           ``.spef``
``bank-gds``               ``10_final.gds``                            stream with the cells' layouts
``bank-views``             ``views/``                                  abstract, timing, netlist, SDC
``bank-picture-final``     ``10_final.png``                            picture of the routed bank
=========================  ==========================================  ==================================

Each target also builds the ones above it, so ``make bank-picture-final``
takes the bank from placement to the end. The scripts are in ``flow/bank/``
(``cts.tcl``, ``grt.tcl``, ``route.tcl``, ``final.tcl``, ``views.tcl``,
with their shared procedures in ``backend.tcl``) and the GDS merge is
``flow/bank/merge_gds.py``. Each stage writes its figures to
``build/fis_bank/reports/STAGE.figures`` and its five worst setup and hold
paths per corner beside them. The stages that repair or route run on 8
threads, the others on 4.

Timing is read at two corners in one session, ``slow`` (SS Liberty) and
``fast`` (FF Liberty), with the register file's typical view in both. The
final stage adds ``typical``. During the flow ``scan_en`` and ``test_mode``
are left free, so that repair sees the shift paths, and no path from them
is timed, because each sign-off mode holds them constant.

Clock tree
----------

The registers get one tree of RVT buffers (``BUFx4`` to ``BUFx16f``), with
the skew bound to 30 ps and the slew at the sinks to 60 ps at SS. Clock
wires are estimated on M5, since the kit's mean value is nearly three times
M5's resistance.

The 24 clock gates in front of the SRAM clock pins are handled apart. Each is
resized from ``ICGx1`` to ``ICGx8DC``, because the macro's clock pin is
25 fF and the small gate gave it 400 ps edges at SS, and is placed beside
its macro. The gates are taken off the clock while the tree is built, so
that the tree builder does not give the macros a tree of their own.

The macros are then clocked ahead of the registers, and that arrival is a
choice of this stage. A macro's read data start the bank's critical path
(read data through the compare and the way select into the decision), so an
early macro clock gives that path time. Its write data, address and enables
come from registers and must be held 50 ps after the macro's clock edge,
while every path into a macro has over 500 ps of setup to spare. With the
macros 10 to 25 ps after the registers' mean, as in release 1.1, each write
data pin took a hold buffer (764 in all). Both sides therefore ask for the
macro clock well ahead of the mean, and the limit is set by the tree, as
follows.

Each side of the bank gets a ``BUFx16f`` trunk beside the root buffer, on
the port's own net, and each row of macros on that side a ``BUFx12f``
beside its four gates, so that no buffer drives a long wire into many
loads. The trunks stay near the pin, so that the port's net stays short for
the top's timing views. The macro branch then has two buffers and the gate,
about as much delay as the register tree's three levels, so the register
tree is delayed by two ``BUFx16f`` between the root and its first level.
That adds about 36 ps at SS and 20 ps at FF to the bank's insertion delay
(213.6 and 117.2 ps on the routed bank, against 177.3 and 97.6 ps in
release 1.1), which the top's tree takes up in the delay it gives each
bank pin. On the routed bank of release 1.2 the macros land here:

======  ===================  ================  =========================
Corner  Registers (ps)       Macros (ps)       Macros from the mean (ps)
======  ===================  ================  =========================
SS      206.6 to 218.2       158.3 to 166.6    -55.3 to -47.0
FF      108.7 to 123.3       84.4 to 92.6      -32.8 to -24.6
======  ===================  ================  =========================

The read path gains that lead. Of the 764 hold buffers on macro inputs in
release 1.1, 124 hold cells stay: 121 on write data and 3 on one write
address bit.

Hold is repaired with the kit's ``HBxp67`` delay cells allowed (the
platform bars them with every other ``xp`` cell), since one of them gives
the delay of two to five ``BUFx2``. A delay cell whose edge comes within a
fifth of its 320 ps slew limit is swapped for a ``BUFx2`` and the repair
runs again without them.

After the tree, the SDC is read again with ``clock_tree_built`` set, so the
port delays count from the built tree, and setup and hold are repaired at
both corners with margins of 10 ps.

Routing
-------

Signals are routed on M2 to M6, and M1 only reaches pins. The global router
keeps a fifth of each layer's tracks for the detailed router, and the stage
stops if any gcell is left over capacity, so that you can read
``8_grt.congestion.rpt`` and ``8_grt.overflow.def``. After repair on the
global routes the design is placed and routed again in full.

The SRAM pins are 24 nm squares on M4 that end 76 nm from the macro's wide
M4 obstruction, and wide metal asks 72 nm. The M4 pad of a via on such a pin
comes too close, so the route stage puts obstructions on V3 and V4 over each
macro's pin column. The router then reaches each pin along M4 and leaves it
by a via one track further out.

The router's antenna check runs on the global and the detailed routes. ASAP7
has no antenna rules, so it finds nothing. Fill uses ``FILLER`` and
``FILLERxp5`` of both flavours, which ``filler_placement`` chooses by the
cells beside each gap. Decap cells are left out, because they can break
spacing to wires laid before them.

Final database
--------------

The final stage reads the route stage's parasitics into all three corners,
because extracting again would drop the router's patches. It then swaps
LVT cells back to RVT in batches, from the most slack down, as long as setup
at SS keeps 25 ps and no pin goes over a slew or load limit. The two flavours
share their layout apart from the implant, so no wire changes. The rows are
filled again afterwards, and the stage fails if any pin is over a slew or
load limit.

GDS
---

``merge_gds.py`` reads the DEF with KLayout, with the technology LEF and the
cells' LEFs named by their full paths, and replaces each cell by its layout
from the kit's GDS. Note that the paths in the kit's ``.lyt`` count from the
DEF's folder, and a DEF read from elsewhere would lose its vias with a
warning alone. The script fails if a cell other than ``fakeregfile_128x64``
has no layout, or if a via that the DEF uses is missing. The register file
has no layout and stays an empty cell, which sign-off treats as a black box.

Hand-off views
--------------

The views are in ``build/fis_bank/views/``.

======================  ==============================================================
File                    Content
======================  ==============================================================
``fis_bank.lef``        abstract, M1 to M6 blocked over the bank, pins on M5, supply
                        pins on the M6 straps
``fis_bank_SS.lib``     timing at SS, written with the SS Liberty alone
``fis_bank_TT.lib``     timing at TT, written with the TT Liberty alone
``fis_bank_FF.lib``     timing at FF, written with the FF Liberty alone
``fis_bank.v``          routed netlist without fill and taps
``fis_bank.sdc``        the bank's functional SDC without ``set_driving_cell``
======================  ==============================================================

Each timing view is written in a session with its own corner alone, from
``fis_bank.sdc``. With several corners loaded, the fast view would get the
slow clock-to-output, and a driving cell on the clock port would be counted
into every arc. The views are written with the test ports free, so they also
time ``scan_in`` and ``scan_out``.

The top clocks each bank's ``core_clk`` pin early by the bank's insertion
delay. Take it from the view of the corner, which counts from the pin with
no driver:

========  ===============================  ===================
Corner    Mean register clock arrival      Register spread
========  ===============================  ===================
SS        157 ps                           150 to 164 ps
TT        112 ps                           106 to 120 ps
FF        88 ps                            82 to 96 ps
========  ===============================  ===================

These figures change with every run of the bank, so read them from
``reports/views_CORNER.figures`` after each run.
