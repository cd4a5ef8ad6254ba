Bank layout through placement
=============================

The bank ``fis_bank`` is hardened once and placed four times by the top. Its
twelve ``fakeregfile_128x64`` macros stand in four columns of three, the two
ways mirrored about the central logic, and every port is on the north edge,
which faces the top's band in the bank's own frame. This page gives the
sizes of the floorplan, the power grid and the scan chains, and how you
build and check them. The figures are from the first synthesized netlist
and are estimates, because the macro has a typical timing view only.

Building
--------

Each stage reads the database of the stage before it and writes its own
``.odb``, a DEF and a log under ``build/fis_bank/``. A stage is run again
when the content of its input database or netlist changes, or when one of
its scripts changes.

===================  ==============================  ==============================
Target               Writes                          Work
===================  ==============================  ==============================
``bank-floorplan``   ``2_floorplan``                 outline, macros, pins, rows, taps
``bank-pdn``         ``3_pdn``                       rails, straps, macro connections
``bank-scan``        ``4_scan``                      every flop swapped for ``SDFH``
``bank-gpl``         ``5_gpl`` (with ``.v``)         global placement, chains stitched
``bank-place``       ``6_place`` (with ``.v``)       port buffers, repair, legal placement
``bank-abstract``    ``fis_bank.lef``                abstract for the top
``bank-picture``     ``fis_bank.png``                picture of the placed bank
``bank-check``       ``check/*.log``                 floorplan and scan targets
===================  ==============================  ==============================

The abstract is written from ``6_place`` by default. Set
``BANK_ABSTRACT_STAGE=3_pdn`` for one that needs the floorplan and grid
only. It blocks M1 to M6 over the whole bank, so the top routes over it on
M7 alone.

Outline
-------

The core is sized from the synthesized netlist at 52% utilization, counted
as standard cells after scan insertion plus macros over the core area. The
floorplan stage prints this derivation every time it runs.

=======================================  ==================
Item                                     Size
=======================================  ==================
standard cells (10,535)                  1,501.0 um2
added by the scan swap (2,746 flops)     200.2 um2
macros (12 x 8.36 x 33.6)                3,370.8 um2
placed area                              5,071.9 um2
core at 52%                              9,753.7 um2
=======================================  ==================

A square core would be 98.8 um high, less than the macro stack needs: three
macros of 33.6 um with two gaps of 0.288 um (101.38 um), the 2 um halo and
a 10 um strip of rows along the port edge. The core is therefore 113.4 um
high (420 rows) and 86.076 um wide, which gives 51.96%. With a 1.08 um
margin the die is 88.248 x 115.56 um. Its width is an odd multiple of half
the M5 pitch, so that the top's mirrored copies (MY and R180) keep every pin
on one of the top's M5 tracks when the bank's origin is on the M5 pitch.

The planned 24,000 instances would have given about 116 x 116 um. The
netlist has 10,535 cells, so the bank is narrower than planned, and the top
must take its size from the abstract.

Macros
------

The macros are found by their master and named by their hierarchy
(``g_way[w].u_<pair>_<low|high>.u_macro``). Way 0 stands on the west side
in orientation MY and way 1 on the east side in R0, so every macro's pins
face east or west toward the central logic. Rows are counted from the port
edge.

==========  ============  ======  ===================================
Pair        Half          Column  Row
==========  ============  ======  ===================================
key         low           inner   0 (next to the port strip)
key         high          inner   1
state       low           inner   2
state       high          outer   0
counters    low           outer   1
counters    high          outer   2
==========  ============  ======  ===================================

The key macros are in the inner columns, beside the compare logic, and
nearest the request pins. The outer columns stand flush with the core edge.

Each macro has 210 signal pins on M4 along its west edge (in R0), one every
0.144 um over 30.2 um: 64 read data, 64 write data, 64 write mask, 7 + 7
addresses, two enables and two clocks. The macro blocks M1 to M3 over its
whole area and M4 except 0.1 um at each side, so M5 and M6 are free above
it. The pins of an outer column face the back of the inner column, and
their wires cross the inner macro on M6.

=============================================  ============================
Item                                           Value
=============================================  ============================
M6 tracks over one macro (33.6 / 0.064)        525
taken by the grid's M6 straps                  about 16%
left for wires                                 about 440
outer macro pins that cross                    210 (48%)
M5 tracks for the step from M4 to M6           about 3 a pin row, since a
                                               pin under an M6 strap jogs
                                               by up to 0.2 um
one M5 strap pair with spacing                 about 7 tracks
channel needed                                 about 10 tracks (0.48 um)
channel used                                   2.16 um (45 M5 tracks)
=============================================  ============================

The channel is about four times the estimate to give the router room at
the pins, and it stays under twice the 2 um halo, so that no row is left in
it. Macros in one column are 0.288 um apart so that the M4 supply stripes
of neighbouring macros keep their spacing. The macro's pin centres sit on
M4 tracks and its pin column on an M5 track.

Every macro has a 2 um halo on all sides in which no row remains. Rows are
cut around the macros, pieces shorter than 14 um are dropped, and every
piece gets a tap at each end and one every 25 um, so no cell is more than
12.5 um from a tap in its own row.

Pins
----

The 673 ports are on M5, because the top's wires reach a horizontal edge on
its vertical layer, and the bank's M4 and M6 would only serve a vertical
edge. They are spread evenly over the north edge, 2 um clear of the
corners, at about 0.125 um (2.6 M5 tracks) apart, in this order from west
to east:

1. ``rsp_exp_data[383:192]``, the counters and upper state of the result
2. ``req_data[239:128]``, the time, flags, length, numbers and set, which go
   to the update logic and the read addresses
3. ``req_valid``, ``core_rst_n``, ``core_clk``, ``test_mode`` and ``scan_en``
4. ``req_data[127:0]``, the key, over the compare logic
5. ``cfg_window``
6. ``init_done``, ``rsp_valid``, ``rsp_exp_valid`` and ``rsp_verdict``
7. ``rsp_exp_data[191:0]``, the key and lower state of the result

The request sits over the central logic, where both ways' compare logic
lies, and the results sit over the port strip on either side, where the
output registers are placed. The ports ``scan_in[k]`` and ``scan_out[k]``
stand together at the middle of the eighth of the edge that chain *k*
covers.

Power grid
----------

================  ========  =======================  ==========================
Layer             Width     Pitch (pair spacing)     Use
================  ========  =======================  ==========================
M1, M2            0.018     row height               rails
M5                0.12      2.16 (0.072)             straps, joined to M2 and M6
M6                0.288     4.32 (0.096)             straps and supply pins
M4 to M5          vias                               macro supply pins
================  ========  =======================  ==========================

The M5 strap offset is chosen by the script so that no strap lies within
0.5 um of a macro's pin column, where its vias would be dropped and the pins
could not be reached on M5. Both supplies pass ``check_power_grid``.

The bank's share of the static drop is 0.5% of the supply (3.5 mV at the
typical corner). With the grid fed at its M6 straps and power estimated at
the typical corner (59 mW, of which 47.5 mW is the macros' clock-pin energy
with every clock running), the worst drop is 0.25% on either net, at a group
of SRAM clock gates on the west edge of the central rows. Sign-off adds 1.2
mW a macro, which the M4 to M5 connections over each macro carry.

Scan
----

Every ``DFFHQN`` flop is replaced by the ``SDFH`` of the same size after the
floorplan, with SE on ``scan_en``. After global placement the scan flops
are sorted into eight strips of equal count from west to east. Each chain
runs down the west half of its strip from the port edge and back up the
east half, so it starts and ends below its own scan ports. A chain never
ends on a synchronizer's first stage. ``SDFH`` has only a QN output, so
every stage inverts. A chain of odd length therefore ends in an inverter
and one of even length in a buffer, and each ``scan_out[k]`` repeats
``scan_in[k]`` delayed by the chain's length. The order of each chain is in
``build/fis_bank/scan_chains.txt``.

=====  ======  =========================
Chain  Flops   End cell
=====  ======  =========================
0-2    343     inverter
3      344     buffer
4-6    343     inverter
7      344     buffer
=====  ======  =========================

Placed results
--------------

==================================  ===================
Figure                              Value
==================================  ===================
instances (taps included)           13,526
cell area                           1,900.2 um2
utilization with macros             54.0%
worst setup slack, SS, ideal clock  +52 ps
TNS                                 0
worst path from a macro             +81 ps
==================================  ===================

The worst paths run inside the update stage into ``result_record`` and
``write_record``. The compare path from the state macros' outputs to
``decide_record`` has 81 ps to spare. Slack is taken with placement
parasitics and ideal clocks, so it leaves out the clock tree.

Checking
--------

``make bank-check`` runs ``scripts/check_floorplan.tcl`` on the scan DEF
(utilization) and on the placed DEF (everything else). It reads the same
settings as the flow (``flow/bank/settings.tcl``) and the locked limits,
and fails on any miss or on anything it cannot read.

==============  ==========================================================
Check           Rule
==============  ==========================================================
utilization     cells without taps plus macros over the core, 52% +/- 1
keepouts        no cell within 2 um of a macro
macros          orientation and side of each way, every macro fixed
pins            every signal pin on the north edge and on M5
layers          settings and layout within the limits' top layers
rows            every row at least 14 um long and holding a tap
chains          8 chains traced from ``scan_in`` to ``scan_out``, each at
                most 800 flops, balanced, covering every scan flop, none
                ending on a synchronizer's first stage
==============  ==========================================================

The table ``floorplan_checks`` in the settings names the checks that apply
at each stage, so another level can use the script with its own settings.
``make bank-check-bad`` turns one macro and moves one pin south, and passes
only if the check fails on both.
