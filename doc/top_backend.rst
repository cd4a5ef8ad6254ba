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
``top-final``              ``10_final.odb``, ``.def``, ``.v``,         final checks at three corners
                           ``.spef``
``top-gds``                ``10_final.gds``                            stream with the cells and banks
``top-picture-final``      ``10_final.png``, ``10_final_grid.png``     pictures of the routed top
=========================  ==========================================  ==================================

The scripts are in ``flow/top/`` (``cts.tcl``, ``grt.tcl``, ``route.tcl``,
``final.tcl``, with their shared procedures in ``backend.tcl``), the make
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

Each bank's ``core_clk`` pin is a sink of the same tree. The tree builder
balances it by the latest register of the bank's timing view, with the
late derate, which put the bank's registers about 45 ps ahead of the top's
at SS. Beside each bank pin ``cts.tcl`` therefore adds ``BUFx2`` cells one
at a time, for as long as that brings the bank's mean register arrival
nearer to the top's mean at SS and FF together. One buffer is kept on each
pin. The stage prints each bank's offset, which is its pin arrival plus the
bank's own insertion delay less the top registers' mean.

The CUSUM memories' four clock gates are handled as in the bank. Each is
resized to ``ICGx8DC`` and placed beside its macro's pin, taken off the
clock while the tree is built, and then hung with a ``BUFx4`` of its own on
the net of the register tree from which the macro is clocked nearest the
registers' mean. Only nets that the root reaches through buffers alone are
candidates, so that a memory is never clocked through another unit's gate.

Repair
------

After the tree, setup is repaired with a 10 ps margin and hold at both
corners with a 4 ps margin. Most of the 6,000 hold buffers of this stage go
to scan inputs, because neighbours in a chain hang on different leaves of
the tree.

On the global routes only hold is repaired unless slew, load or setup miss.
The design repair would otherwise buffer thousands of nets that run over
the banks, for sharper edges than any limit asks. Every two-pin net whose
ends lie more than 75 um apart then gets a ``BUFx4`` at its middle. The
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
