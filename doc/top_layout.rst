Top layout through placement
============================

The top ``fis_slice`` places the four hardened banks in the quadrants of the
die and its own logic in a horizontal band between them. Each bank's port
edge faces the band, which holds every top cell and both CUSUM macros and
carries the pass-through, the bank requests and the merged results. This
page gives the sizes of the floorplan, the power grid and the scan chains,
and how you build and check them. Figures that rest on the bank's abstract
and timing view or on the register file's typical-only view are estimates.

Building
--------

Each stage reads the database of the stage before it and writes its own
``.odb``, a DEF and a log under ``build/fis_slice/``. A stage runs again
when the content of its input netlist, database or bank view changes, or
when one of its scripts changes. The hashes of the bank's views are kept in
``build/fis_slice/inputs/``.

==================  ===============================  ======================================
Target              Writes                           Work
==================  ===============================  ======================================
``top-floorplan``   ``2_floorplan``                  band, die, banks, macros, rows, pins
``top-pdn``         ``3_pdn``, ``3_pdn.bumps.toml``  rails, straps, mesh, bump plan
``top-scan``        ``4_scan``                       every top flop swapped for ``SDFH``
``top-gpl``         ``5_gpl`` (with ``.v``)          global placement, chains stitched
``top-place``       ``6_place`` (with ``.v``)        port buffers, repair, legal placement
``top-picture``     ``fis_slice.png``                picture of the placed top and its grid
``top-ir``          ``ir/*.csv``                     static drop estimate of the placed top
``top-congestion``  ``congestion/overflow.rpt``      trial global route, overflow only
``top-check``       ``check/*.log``                  floorplan and scan targets
==================  ===============================  ======================================

The floorplan reads the bank's abstract ``build/fis_bank/fis_bank.lef``.
Global placement and placement time the banks through their slow view
``build/fis_bank/views/fis_bank_SS.lib`` and stop if it is missing. Global
placement runs on 8 threads and every other stage on 4.

Band
----

The band is sized so that its worst vertical cut uses at most half of the
derated horizontal tracks. That cut lies between a pair of bank ports and
the merge at the centre. The floorplan script counts the wires from the
bank's abstract and the top's ports and prints the derivation each time it
runs.

===================================================  =====
Wires in the worst cut                               Count
===================================================  =====
pass-through (``pt_in_*``)                           576
request and settings pins (``req_*``, ``cfg_*``)     257
one side's results after the OR (``rsp_*``)          395
local nets, 25%                                      307
total                                                1,535
===================================================  =====

M2, M4 and M6 give 27.8, 20.8 and 15.6 tracks per um. M2 is derated to 50%
for the cells' pins and rails, and M4 and M6 to 90%, which gives 46.7
tracks per um of band height. A cut clear of the memories must then be
2 x 1,535 / 46.7 = 65.74 um high.

The cut through an upright CUSUM memory is the worst one. The memory closes
M1 to M4 over its 33.6 um height, and with its 2 um halos 37.6 um of the
band has no M2 or M4. Only M6 crosses there, at 14.1 derated tracks per um,
so the band needs 37.6 + (3,070 - 37.6 x 14.1) / 46.7 = 92.01 um, which the
row pair rounds to 92.34 um (342 rows).

The specification counts 15% for local nets, which gives 60.75 um. A trial
global route of the placed top at that height (``make top-congestion``)
overflowed in the middle of the band, so the share is 25% (see the run
record *Top placement, first netlist*).

Die
---

=========  ===================================================  ===========
Axis       Sum                                                  Size
=========  ===================================================  ===========
width      2.16 + 88.248 (bank) + 10.8 (channel) + 88.248       191.646 um
           + 2.16, rounded to the site
height     2.16 + 115.56 (bank) + 92.34 (band) + 115.56 + 2.16  327.78 um
=========  ===================================================  ===========

The banks are smaller than the plan's 116 x 116 um, so the die is narrower
than the first estimate of 250 x 295 um. The 2.16 um margin (8 rows) keeps
the banks off the die edge.

Banks
-----

The banks are found by their master, ``fis_bank``, and each name is looked
up in the settings' quadrant table. ``place_macro`` puts each on the track
grid, which moved the east banks by 24 nm, so the channels are 10.824 um.

=============  ==========  ===========  ====================  ==============
Instance       Quadrant    Orientation  Lower left (um)       Port edge
=============  ==========  ===========  ====================  ==============
``u_bank0``    south-west  R0           2.160, 2.160          north
``u_bank1``    south-east  MY           101.232, 2.160        north
``u_bank2``    north-west  MX           2.160, 210.060        south
``u_bank3``    north-east  R180         101.232, 210.060      south
=============  ==========  ===========  ====================  ==============

The band runs from 117.72 to 210.06 um. Rows exist in the band alone, so
the channels stay plain and no top cell can be placed over a bank. Rows are
cut 2 um around the CUSUM macros, pieces shorter than 14 um are dropped, and
taps stand every 25 um.

Two exceptions stand in the 2.16 um edge margin below the south banks,
where the floorplan keeps the four lowest rows from 42.5 to 144.0 um, over
the header pins and under the south channel, with a tap at each end and
at most 20 um apart. The ``core_clk`` pin's buffer stands there beside its
pin, and so does the buffer of each header input (``hdr_valid`` and
``hdr_data``), which the placement stage puts beside its pin, nearest
row first, and fixes. Without them a south pin drove its wire north over
the bank, 118 um or more to its first buffer in the band. A timing view
carries a port as one lumped load, so the top's SS view read the hold of
``hdr_data[1]`` 9.6 ps better than flat timing in release 1.2, against the
hand-off's 10 ps limit. With the header buffers at their pins the header
ports read at most 0.5 ps apart (run record *1 GHz grade*).

Placement blockages close the free stretches of these rows to every other
cell. The clock tree stage lays them again around the pin's buffer, and
they stay until the last repair, after which fillers close the rows
(:doc:`top_backend`, section Repair on the extracted wires). Open, the
rows drew repair buffers of other south ports up to 100 um from their
pins. The rows are added after the pins are placed, because the pin placer
otherwise moved pins out from under them, one as far as the die's corner.
Sign-off's grid, routing, LVS and DRC checks pass with these rows on the
first layout that had them (run record *1 GHz grade*).

CUSUM macros
------------

A register-file macro is 8.36 x 33.6 um and has its 210 signal pins on
M4 along its west edge, every 0.144 um. Both macros stand upright, back to
back across the die's centre and 4 um apart. ``u_copy`` is placed R0 with
its pins facing west and ``u_count`` MY with its pins facing east, each
toward the band's logic on its own side. Their centre stands at 55% of the
band's height.

The floorplan moves each macro by a few nm, so that its pins sit on M4
tracks and their ends on M5 tracks. It also puts obstructions on V3 and V4
over each pin column, as the bank does. The macro's M4 supply pins, 96 nm
wide, start 48 nm from the signal pins, and wide metal asks 72 nm, so the
M4 pad of a via on a pin is too close. The router therefore reaches each
pin along M4 and leaves it by a via one track further out.

============================  ==============  ======================
Instance                      Orientation     Lower left (um)
============================  ==============  ======================
``u_cusum.u_copy.u_macro``    R0              85.440, 151.728
``u_cusum.u_count.u_macro``   MY              97.840, 151.728
============================  ==============  ======================

Pass-through
------------

The first pass-through stage (``u_passthrough.west_q``) is held within a
15 um strip at the band's west end and the second (``east_q``) within one
at its east end, so that both port paths stay short and the 576-bit bus
crosses the die between the stages, with a whole cycle. The strips are
inclusive placement regions. Global placement sets them up, because the
scan swap replaces every flop.

Note that the placer keeps cells that are not members out of a strip. Each
strip therefore also holds every cell on the nets of its own ports: the
input buffers of ``pt_in_*`` in the west strip, and the output inverters and
buffers of ``pt_out_*`` in the east strip. Left free, the east stage's 576
inverters and buffers piled up against the strip's inner edge, where each
bit crossed that edge three times.

Pins
----

=================================  =======  ============  ===========
Ports                              Edge     Layers        Pins
=================================  =======  ============  ===========
``vrd_*``, ``exp_*``               north    M7            452
``pt_in_*``                        west     M4, M6        576
``pt_out_*``                       east     M4, M6        576
header, APB, scan, clocks, resets  south    M7            441
=================================  =======  ============  ===========

The pass-through pins stay within the band, 1 um clear of the banks. They
rise up the band in bit order, ``pt_in_data`` then ``pt_in_side``, with the
layer alternating between M4 and M6 (288 pins each), and each ``pt_out``
bit stands on the east edge at the height and on the layer of the same
``pt_in`` bit, so that slices side by side join in straight wires. The
floorplan puts each bit on the first free track of its layer at least one
step above the bit before, and shrinks the step until all 576 fit (0.123 um
in a 92.34 um band). M6 pins stay about 0.25 um clear of each M6 strap of
the band, because the grid runs the straps out to the die's edge and wide
metal asks 72 nm of spacing.
``core_clk`` enters under the south channel (90.4 to 101.2 um), so that
the clock runs north between the banks to the band. The other pins are
placed along their edge for the shortest wires.

Power grid
----------

================  ========  ==================  =================================
Layer             Width     Pitch               Use
================  ========  ==================  =================================
M1, M2            0.018     row height          rails in the band
M5                0.12      5.4 (pair, 0.072)   band straps, joined to M2 and M6
M6                0.288     10.8                band straps
M7                0.544     11.008 (pair,       over the whole die, a pair astride
                            0.072)              each bank's centre line
M8                2.0       6.25                mesh, power only
M9                2.0       6.25                mesh, power only, bump layer
================  ========  ==================  =================================

The M7 straps cross every bank and join its M6 supply pins (182 VDD and
189 VSS via arrays a bank). An upright CUSUM macro's M4 supply pins run east and
west, and the band's M5 straps that cross the macro join them. The nearest
strap stands at least 1.2 um from a pin column, so that the router's exits
along M4 stay free. The macro grid's halo (1 um) is narrower than the rows' (2 um),
so that the rails beside the macros keep their vias. Vias from M6 to M8 have a cut pitch of 0.078 um
and from M8 to M9 0.114 um, because the generator's default arrays break
the rule deck's cut spacing.

VDD and VSS bumps stand each on a 50 um grid. The VDD columns stand within
0.5 um of the banks' centre lines and on the die's centre line, and each
VSS bump stands on a crossing of its own net's M8 and M9 straps, 3.125 um
east and 21.875 um north of a VDD bump. The pdn stage checks every bump and
writes the 21 VDD and 18 VSS points to ``build/fis_slice/3_pdn.bumps.toml``,
which must equal the committed ``signoff/fis_slice.bumps.toml``
(``make top-bumps``). Both supplies pass ``check_power_grid``. The
derivation of the grid is in :doc:`top_backend`, section Power grid.

Static drop
-----------

Sign-off's static drop on the routed top is 1.38% on VDD and 1.55% on VSS
against the top's 2.7% (run record *Top power grid for static drop*). The
figures below are an earlier estimate of the placed top, with the grid of
1.6 um M8 and M9 straps every 10 um, and serve only for the top's own cells.

``make top-ir`` estimates the static drop of the placed top at the typical
corner (0.7 V), fed at the bumps. The bank's timing view carries no power,
so the settings give each bank 37 mW: its placed run's 59 mW with every
clock free, less the macro clock energy that the read and write gates save,
plus sign-off's 1.2 mW a macro. Each CUSUM macro gets 6 mW and the top's
cells switch once in ten cycles. The analysis lumps a bank's current on one
node, so only the drop at the top's own cells is reported.

=============  ======  ======  ======  =====
Net            Median  99%     99.9%   Worst
=============  ======  ======  ======  =====
VDD            0.91%   1.28%   1.84%   2.72%
VSS            0.93%   1.56%   2.57%   3.83%
=============  ======  ======  ======  =====

The worst cells are the export queue's clock gates, which before the clock
tree drive 385 clock pins each. The tree moves that load onto its buffers.
Halving the M5 pitch brings the worst to about 2.3%, but its via stacks
close M4 tracks and tripled the trial global-route overflow, so the pitch
stays at 5.4 um until the drop after the tree is known.

Scan
----

Every top flop is swapped for the ``SDFH`` of its size after the grid, with
SE on ``scan_en``. After global placement the timer sorts the flops by
clock. In release 1.5 the 10,167 ``core_clk`` flops are cut into 15 strips
of equal count from west to east for chains 32 to 46, and the 373
``apb_clk`` flops form chain 47. Each chain runs down the west half of its strip and back up the
east half, never ends on a synchronizer's first stage, and ends in an
inverter or a buffer so that ``scan_out[k]`` repeats ``scan_in[k]``. The
banks' chains 0 to 31 are wired in the netlist. Once the clock tree is
built, the clock tree stage orders each domain's flops again leaf by leaf
of the tree and stitches them anew with the same count, lengths and ports,
so that neighbours in a chain share a leaf (566 of 10,540 neighbours do
not in release 1.5). Timing repair at placement may hang logic on an end
cell that computes the same value, so before an end cell moves to its
chain's new last flop, every load other than the path to its port moves
to a copy of the cell on the old flop. The first order is in
``build/fis_slice/5_gpl.scan_chains.txt``, the final one in
``build/fis_slice/scan_chains.txt``.

======  ============  =====================
Chains  Clock         Flops
======  ============  =====================
32-46   ``core_clk``  678 (three of 677)
47      ``apb_clk``   373
======  ============  =====================

Placed results
--------------

==========================================  ===================
Figure                                      Value
==========================================  ===================
instances (taps included)                   29,780
cell area                                   5,208.7 um2
band utilization (cells over rows)          48.0%
worst setup slack, SS, ideal clock          +75.4 ps
WNS, TNS                                    0, 0
worst path from a bank result               +534 ps
worst path into a bank request              +474 ps
pass-through in, across, out                +432, +612, +331 ps
worst hold slack, ideal clock               +26.8 ps
RVT share of standard cells                 94.1%
==========================================  ===================

Slack is taken with placement parasitics and ideal clocks, with the banks
timed by their slow view, so it leaves out the clock tree. These figures
are those of the first netlist. The run record *Top clock tree, routing
and GDS* gives the placed figures of the current netlist, which synthesis
now times against the bank's slow view.

Checking
--------

``make top-check`` runs ``scripts/check_floorplan.tcl`` with the top's
settings (``flow/top/settings.tcl``) on the grid, scan and placed DEFs. It
fails on any miss or on anything it cannot read.

==============  ==========================================================
Check           Rule
==============  ==========================================================
banks           each bank in its quadrant and orientation, fixed, its pins
                on the edge facing the band and on the top's tracks
channels        the gap between the banks of each row at most 12 um, with
                no row or cell in it
band            at least as tall as its worst cut needs, every row in it
band_cells      every placed cell of the top in the band
pin_sides       every signal pin on its interface's edge and layers, the
                pass-through within the band, the clock under the channel
layers          settings and layout within the limits' top layers (M7, M9)
power_only      M8 and M9 carry supply straps and no signal pin or layer
rows            every row at least 14 um long and holding a tap
top_chains      chains 32 to 47 traced from ``scan_in`` to ``scan_out``,
                each on one clock, at most 800 flops, none ending on a
                synchronizer's first stage, covering every scan flop
==============  ==========================================================

``make top-check`` then runs ``scripts/through_pins.py`` on the placed DEF.
It fails unless every ``pt_in`` bit has its ``pt_out`` bit at the same
height and on the same layer, the bits rise in order, and M4 and M6 carry
equal shares.

``make top-check-bad`` turns one bank, widens a channel and moves a
pass-through pin to the south edge, and passes only if the floorplan check
fails on all three and the pass-through check fails as well.

Release 1.1 ECO
---------------

Release 1.1 changed the APB unit (``u_apb``) of the released top by a
functional ECO on its routed database; the banks did not change. Release
1.2 carries the same change in ``rtl/`` and ``tb/`` and builds the whole
top from its RTL through the stages above, so the ECO described here is
built only at commit ``eeae1a9``, by ``make signoff`` there. At that
commit the RTL, the bench and every layout script of the top were those of
release 1.0 (commit ``6982d08``), so ``make top-final`` rebuilt the
released top as the base of the ECO: its synthesized netlist was the
release's byte for byte (SHA-256 ``f51a00f0…``), and the layout steps
repeated exactly at their pinned thread counts.

The ECO's RTL and bench changes were patches, which ``make eco-src``
applied to copies of ``rtl/``, ``tb/`` and ``sim/`` under
``build/eco/src``, and the bench targets ran on that copy. The stages of
the ECO were:

==================  ==========================================================
Target              What it does
==================  ==========================================================
``eco-synth``       synthesizes the patched RTL as the released top was
                    synthesized (``build/eco/fis_slice/1_synth.v``)
``eco-patch``       ``scripts/eco_patch.py``: the patch of the unit, from the
                    new synthesis and the released routed netlist
``eco-stage``       ``flow/top/functional_eco.tcl`` on the released top's
                    ``10_final.odb``, saved as the ECO top's ``9_eco``
``eco-final``       the top's own final stage, GDS merge and rules, in
                    ``build/eco/fis_slice``
``eco-equiv``       the ECO'd netlist against the patched RTL, banks as boxes
``eco-equiv-bad``   the same proof on a patch with one connection swapped,
                    which must fail
``eco-scan-sim``    scan flush of all 48 chains of the ECO'd top
``signoff-eco``     sign-off of ``signoff/fis_slice_eco.toml``, with the
                    released top as its ``[frozen]`` start
==================  ==========================================================

Gate and net names differ from one synthesis to the next, and the whole top
is built in one run, so the new synthesis also changes gates of units whose
RTL did not change. The patch is therefore taken from the changed unit
alone, by cones: for each register of ``u_apb`` and each APB output port,
the fan-in cone of the new synthesis, back to registers, ports and macros,
whose names do not change. A gate of a cone that the routed top already
holds with the same function and the same inputs is used as it stands.
Registers that both netlists hold keep their cell, place, clock and scan
wiring and take the new D input. New registers become scan flops in the
APB chain (chain 47) ahead of a kept register of the unit, on that
register's clock leaf and scan enable. An output port takes its new cone at
the input of the buffer that drives it. Gates that then drive nothing are
swept, the released unit's gates among them, with the layout's buffers and
restructured gates that served only them.

The ECO stage removes the fillers, applies the patch, adds a clock buffer
near the ``core_clk`` pin (below), places each new cell at the middle of the
cells it connects to and legalizes the new cells with every other cell
locked, destroys the wires of every net whose pins
changed, routes those nets by the incremental global route and the
detailed router with the other wires kept, repairs on the extracted wires
with the routed repair of the top's ECO stage, fills again and extracts.
The top's final stage then writes the database, DEF, netlist and SPEF, and
the GDS merge streams it with the banks' GDS.

In the released top the ``core_clk`` pin on the south edge drives 22.4 fF
of routed wire up to the root buffer of the tree (``clkbuf_0_core_clk``) in
the middle of the die, 161 um away. A Liberty view carries that pin as one
lumped load, so a chip's timing cannot see the wire's resistance, and the
top's SS view read every core port about 10 ps off flat timing (run record
*Hand-off Liberty views against flat timing*). The ECO stage therefore adds
``clkbuf_pin_core_clk``, a buffer of the root's own size
(``BUFx16f_ASAP7_75t_R``), in the row nearest the pin, and lets it drive
the wire to the root buffer (net ``clknet_pin_core_clk``, with the pin net's
routing rule). The banks fill the south edge and the channel between them
has no rows, so the nearest row is the band's lowest, and the buffer stands
at (90.9, 122.6) um, 122 um above the pin. The pin's net falls from 22.4 to
16.5 fF, and the 9.1 fF from the buffer to the root lie behind a driver
inside the view's tables. The
tree below the root is not touched, so skew and the banks' offsets stay as
they were, and the insertion delay rises by the new buffer's delay, 18.6 ps
at SS and 11.4 ps at FF in the stage's report. The port budgets count from
a register clock pin near the mean arrival, so they move with it; the stage
extracts the rerouted wires and reads the constraints again before its
repair, so that the repair takes the reference pin that sign-off takes on
the new layout. The on-chip derates of 5% early and late widen the gap
between the early and the late clock by about 1.9 ps over the 18.6 ps of
added path, so more registers come near their hold margin: the routed
repair padded 61 endpoints with 27 hold buffers, against 13 endpoints and
7 buffers in the same stage without the pin buffer, and shifted 19
neighbours along their rows by 3.2 um in all (0.27 um at most). The stage lists every moved cell in
``reports/9_eco.moved.txt``, and ``[frozen]`` in the ECO'd top's sign-off
configuration names them. A buffer at the clock pin,
placed by the top's own clock tree stage, is listed for the next build of
the top.
