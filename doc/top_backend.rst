Top layout from the clock tree to GDS
=====================================

This page continues :doc:`top_layout` from the placed top
(``build/fis_slice/6_place.odb``) to its routed database, its GDS with the
four banks' own layout, and a picture. Every stage reads the database of
the stage before it, and is run again when the content of that database,
one of its scripts, the top's SDC or the bank's hand-off views change.

Building
--------

=========================  ==========================================  ==================================
Target                     Writes                                      Work
=========================  ==========================================  ==================================
``top-cts``                ``7_cts.odb``, ``.def``                     clock tree, setup and hold repair
``top-grt``                ``8_grt.odb``                               global route, repair, route again
``top-route``              ``9_route.odb``, ``.def``, ``.spef``        detailed route, antennas, fill
``top-eco``                ``9_eco.odb``, ``.def``, ``.spef``          repair on the extracted wires, fill
``top-final``              ``10_final.odb``, ``.def``, ``.v``,         final checks at three corners
                           ``.spef``
``top-gds``                ``10_final.gds``                            stream with the cells and banks
``top-picture-final``      ``10_final.png``, ``10_final_grid.png``     pictures of the routed top
=========================  ==========================================  ==================================

The scripts are in ``flow/top/`` (``cts.tcl``, ``grt.tcl``, ``route.tcl``,
``eco.tcl``, ``final.tcl``, with their shared procedures in ``backend.tcl``), the make
rules in ``flow/top_route.mk`` and the GDS merge in
``flow/top/merge_gds.py``. Each stage writes its figures to
``build/fis_slice/reports/STAGE.figures`` and its five worst setup and hold
paths per corner beside them. The stages that repair or route run on 8
threads, the others on 4.

The top reads the bank as delivered: the Liberty of each corner in
``build/fis_bank/views/``, the insertion figures in
``build/fis_bank/reports/views_CORNER.figures`` and the stream
``build/fis_bank/10_final.gds``. Their hashes are kept in
``build/fis_slice/inputs/``, and no top target starts a run of the bank.

Timing is read at ``slow`` (SS) and ``fast`` (FF) in one session, each
corner with its own cells and bank view, and the register file's typical
view in both. The final stage adds ``typical``. During the flow
``scan_en`` and ``test_mode`` are left free, so that repair sees the shift
paths, and no path from them is timed.

Clock tree
----------

The register tree is built from RVT buffers (``BUFx4`` to ``BUFx16f``),
with the skew bound to 30 ps and the slew at the sinks to 60 ps at SS.
Clock wires are estimated on M5. After the tree the SDC is read again with
``clock_tree_built`` set, so that the port delays count from the built tree.

The ``core_clk`` pin drives ``clkbuf_pin_core_clk``, a ``BUFx16f`` that the
stage adds beside the pin, in the two short rows that the floorplan keeps
under the south channel (:doc:`top_layout`, section Banks). The buffer
drives the wire north to the root buffer (136 um, 19.2 fF on the routed
top), with the pin net's routing rule. A timing view carries the pin as one
lumped load, so a wire behind the pin that the view cannot see would put
its clock arrivals off those of flat timing. The pin's net was 2.2 to
2.9 fF on a routed build of release 1.2, 0.7 fF of it wire, against
16.5 fF in release 1.1.

Each bank's ``core_clk`` pin is a sink of the same tree. The tree builder
balances it by the latest register of the bank's timing view, with the
late derate, which put the bank's registers about 45 ps ahead of the top's
at SS. Beside each bank pin ``cts.tcl`` therefore adds ``BUFx2`` cells one
at a time, for as long as that brings the bank's mean register arrival
nearer to the top's mean at SS and FF together. The stage prints how many
it kept on each pin and each bank's offset, which is its pin arrival plus
the bank's own insertion delay less the top registers' mean.

The CUSUM memories' four clock gates are handled as in the bank. Each is
resized to ``ICGx8DC`` and placed beside its macro's pin, taken off the
clock while the tree is built, and then hung with a ``BUFx4`` of its own on
the net of the register tree from which the macro is clocked nearest the
registers' mean. Only nets that the root reaches through buffers alone are
candidates, so that a memory is never clocked through another unit's gate.

Repair
------

After the tree, setup is repaired with a 10 ps margin and hold at both
corners with a 4 ps margin. Hold is repaired with the kit's ``HBxp67``
delay cells allowed, as in the bank (:doc:`bank_backend`, section Clock
tree), since one of them gives the delay of two to five ``BUFx2``. Scan
chains are stitched again leaf by leaf before the repair, so that few
neighbours in a chain hang on different leaves.

An input port whose wire reaches a load 50 um or more from its pin (the
south edge's ports, whose pins lie 118 um or more below the band) keeps
its buffer as the net's one load during hold repair, and the delay cells
stand behind the buffer. The top's Liberty view takes a port's wire as one
load and reads those ports' hold about 5 ps better than flat timing; where
the wire ended at a delay cell, whose delay changes most with its input
edge, the view read ``hdr_data[27]`` 11.3 ps better at SS, over the
hand-off's limit of 10 ps. Ports beside the band read the same either way,
and their buffers may become delay cells.

On the global routes nothing is repaired unless slew, load or setup miss.
The design repair would otherwise buffer thousands of nets that run over
the banks, for sharper edges than any limit asks. Hold is not repaired
there at all: the global routes put the clock 38 ps later at SS and 30 ps
at FF than both the tree stage's estimate and the routed wires'
extraction, and spread the registers' arrivals further, so a hold repair
there inserted 1,755 cells, against 875 that the ECO stage needs on the
extracted wires (run record *Hold repair at its causes*). After the
repairs, every two-pin net whose ends lie more than 75 um apart gets a
``BUFx4`` at its middle. The
estimate on the global routes leaves out the coupling of such wires, which
run in bundles along the band, and five of them came over the 320 ps slew
limit once extracted.

Global route
------------

Signals are routed on M2 to M7 and clocks on M4 to M7. M8 and M9 carry the
supply alone.

=======  ==========  ===================================================
Layer    Reserve     Reason
=======  ==========  ===================================================
M2       none        the router subtracts the rails and via stacks itself
M4, M6   none        the band's sizing leaves half of their tracks free
M3, M5,  10%         a quarter full
M7
=======  ==========  ===================================================

The band's worst cut is sized against the derated tracks of M2, M4 and M6
(:doc:`top_layout`, section Band). At the router the limiting edges are
those beside the M5 straps, every 5.4 um, where the via stacks from the
rails close M2 and M4 tracks across the whole band height. Any reserve on
top of that left single edges one track over while every layer still had
free tracks, so the horizontal layers keep none.

The stage routes, repairs, places what moved, and routes the whole design
again. It stops if the final route leaves any overflow, and then keeps
``8_grt.overflow.odb``, its DEF and ``reports/8_grt.congestion.rpt`` for
reading. Markers of an earlier route are removed before each route, since
the report would repeat them.

Detailed route
--------------

M1 serves only to reach pins, because router wire on M1 beside a cell's own
M1 breaks the rule that V0 be exactly as wide as the M1 over it. The
router's antenna check runs after detailed routing. ASAP7 has no antenna
rules, so it finds nothing. Fill uses ``FILLER`` and ``FILLERxp5`` of both
flavours, without decap cells, and ``global_connect`` joins their supply
pins.

The route stage saves ``9_route.odb`` and its DEF before extraction, which
drops the router's patches, and extracts once for all corners. Where the
router left shorts the extractor refuses the wires, and the stage extracts
again with the layout tool's hook ``extract_fallback`` (see
``tools/README.rst``), so that the timing of the routed wires is still read.

The CUSUM memories stand upright, and their pins are reached along M4 from
the side, as in the bank. The floorplan puts obstructions on V3 and V4 over
each memory's pin column, because the M4 pad of a via on a pin comes within
the 72 nm that wide metal asks of the memory's M4 supply pins, 48 nm away.
Turned R90, the memories had their signal pins side by side with the supply
pins along one edge, and the router left 550 markers there. The run record
*Top route with upright CUSUM memories* gives the figures.

Repair on the extracted wires
-----------------------------

The ECO stage (``eco.tcl``) takes the fillers out and runs the layout
tool's routed repair through the hook ``routed_repair`` (see
``tools/README.rst``): it repairs hold with a 2 ps margin, slews and loads
on the extracted wires, routes the changed nets, extracts again and takes
back a round that makes things worse. It aims at 40 ps of setup slack.
Aimed at 0 ps, its repair of the routed slews put two ``BUFx3`` in a row,
with fanouts of 11 and 9, on a net of the core reset's fan-out in the
export queue, and the worst path fell from +71.7 to +33.3 ps at SS.

The pin rows under the south banks and channel (:doc:`top_layout`,
section Banks) keep placement blockages over their free stretches, around
the header inputs' buffers and the clock pin's buffer, from the tree stage
through this repair. Open, they drew 51 repair buffers of the south edge's
ports, up to 100 um from their pins. After the repair the blockages come
off and fillers close every row.

Final database
--------------

The final stage reads the route stage's parasitics into all three corners,
reports every figure, and fails if any pin is over a slew or load limit. It
writes ``10_final.odb``, the DEF, the netlist without fill and taps, and a
copy of the parasitics. It also reports the worst clock pin slew at the
typical corner, which sign-off limits to 60 ps.

GDS
---

``flow/top/merge_gds.py`` reuses the bank's merge for the DEF and the
cells' layouts. It then sets the bank's abstract aside, reads
``build/fis_bank/10_final.gds`` so that its ``fis_bank`` cell comes with
the bank's own layout, shares every other cell by name, and puts that cell
under each of the four instances. The script fails if a cell other than
``fakeregfile_128x64`` has no layout, if a block's stream has no cell of
the block's name, or if a via that the DEF uses is missing.

Power grid
----------

The grid stage (``make top-pdn``, ``flow/top/pdn.tcl``) builds the whole
supply network before placement, with its sizes under *Power grid* in
``flow/top/settings.tcl``. The current of a bank runs from the bumps down
the M9 and M8 mesh, through the M7 straps and into the bank's M6 supply
pins. The band's cells take theirs further down through the M6 and M5
straps to the rails.

=======  ========  =========================  ===========================================
Layer    Width     Pitch                      Use
=======  ========  =========================  ===========================================
M1, M2   0.018     row height                 rails in the band
M5       0.12      5.4 (pairs, 0.072 apart)   band straps, joined to M2, M6 and the
                                              memories' M4 supply pins
M6       0.288     10.8                       band straps
M7       0.544     11.008 (pairs, 0.072       over the whole die, joined to the banks'
                   apart)                     M6 supply pins
M8, M9   2.0       6.25                       mesh, supply only, bumps on M9
=======  ========  =========================  ===========================================

Widths and pitches are in um, and a pitch holds one strap of each net.

The rule deck limits M8 and M9 to 2.0 um wide and asks 1.0 um beside any
edge longer than 1 um. It has no density rule on either layer, so the
densest mesh has 2.0 um straps every 3.0 um. The bump pitch must hold a
whole number of mesh pitches, so that every bump of a net lands on a strap
of that net. A 6.0 um mesh does not divide 50 um, so the mesh pitch is
6.25 um (eight to a bump pitch), with 1.125 um between straps. This covers
64% of each layer.

Sign-off draws each bank's current from its M6 supply pins at the bank's
centre line (x = 46.278 um in the west banks, 145.362 um in the east
banks). An M6 pin 0.288 um wide has 1.3 ohm per um, so the distance from
that line to the nearest M7 strap of each net counts. The M7 straps
therefore stand in VDD and VSS pairs, and the stage stretches their pitch
from the setting's 10.8 um so that a whole number of pitches spans the two
centre lines (99.072 / 9 = 11.008 um). A pair then stands astride each
centre line, about 0.3 um either side of it, and every bank gets 7 straps of
each net across its pins (182 VDD and 189 VSS via arrays).

Bumps
-----

VDD and VSS bumps each stand on a 50 um grid. The VDD columns stand on the
die's centre line and 50 um either side (45.823, 95.823 and 145.823 um),
so they pass within 0.5 um of the banks' centre lines, and the VDD rows are
centred on the die (13.89 um and every 50 um up). Each VSS bump stands one
strap east of a VDD bump and seven straps (21.875 um) above it, which puts
it on a VSS strap of both M8 and M9. This gives 21 VDD and 18 VSS bumps.

Sign-off feeds a net only through the vias inside a small square under each
bump. The stage therefore places every bump on a crossing of an M8 and an
M9 strap of its own net, where a V8 array stands, and stops if a bump
misses either strap. With the VSS bumps off their M8 straps the drop of
VSS was estimated at 2.35% instead of 1.60% (run record *Top power grid for
static drop*).

The stage writes the plan to ``3_pdn.bumps.toml`` as a ``[power]`` table.
Sign-off reads the committed copy ``signoff/fis_slice.bumps.toml``, which
must match the stage's file exactly. ``make top-bumps`` compares the two,
and the scan stage waits for it, so the flow stops after the grid when the
copy is stale. When you change the grid, copy the stage's file over the
committed one. ``make top-bumps-bad`` drops the first VSS bump from a copy
and passes only if the comparison fails.

Static drop
-----------

Sign-off's ``ir`` check of the routed top, at the workload's power, gives
the figures below (run record *Top power grid for static drop*). The
top's share of the 3% budget is 2.7%.

=====  =======  ========================================  ================
Net    Drop     Worst point                               Worst bank pin
=====  =======  ========================================  ================
VDD    1.38%    ``u_cusum.u_count.u_macro`` (102.02,      0.54%
                168.67)
VSS    1.55%    ``u_cusum.u_count.u_macro`` (102.02,      0.91%
                168.29)
=====  =======  ========================================  ================

The worst point is the east CUSUM memory, whose M4 supply pins are fed by
the band's M5 and M6 straps. The bank pins are worst at the centre line of
``u_bank3``.

``make top-ir`` estimates the drop of the placed top, but it puts each
bank's current on one node and reads far too low at the banks, so judge a
grid by sign-off's check on the routed top.
