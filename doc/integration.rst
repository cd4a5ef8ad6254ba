Integration
===========

``fis_slice`` is delivered as one hard block, placed once per port, four
times on the chip. Its outline as placed is 191.646 x 327.78 um (see
:doc:`specification`, section Floorplan). It contains its four ``fis_bank``
partitions, so you integrate ``fis_slice`` alone. Its behaviour at the ports
is given in :doc:`interface`.

Ports
-----

The block comes in two speed grades of one layout, 893 MHz (the
specification's) and 1 GHz, which differ only in the core period and the
budgets that follow it (:doc:`specification`, section Timing budgets). The
budgets are the specification's. In ``func`` mode the SDC sets each input
delay and each output delay to the budget of its interface, counted from
the mean clock arrival at the block's registers, with a hold-side delay
of 0. In ``shift`` mode every port has 40% of its clock's period (4 ns) at
both grades. Every input is assumed to be driven by ``BUFx4_ASAP7_75t_R``,
and every output drives 5 fF.

=================  ==========================================  =====  ============  ==========  ==========
Interface          Ports                                       Edge   Clock         893 MHz     1 GHz
=================  ==========================================  =====  ============  ==========  ==========
Header             ``hdr_valid``, ``hdr_ready``,               south  ``core_clk``  504 ps      450 ps
                   ``hdr_data[255:0]``
Verdict            ``vrd_valid``, ``vrd_ready``,               north  ``core_clk``  448 ps      400 ps
                   ``vrd_data[63:0]``
Export             ``exp_valid``, ``exp_ready``,               north  ``core_clk``  392 ps      350 ps
                   ``exp_data[383:0]``
Pass-through in    ``pt_in_data[511:0]``,                      west   ``core_clk``  560 ps      500 ps
                   ``pt_in_side[63:0]``
Pass-through out   ``pt_out_data[511:0]``,                     east   ``core_clk``  560 ps      500 ps
                   ``pt_out_side[63:0]``
APB                ``apb_psel``, ``apb_penable``,              south  ``apb_clk``   4 ns        4 ns
                   ``apb_pwrite``, ``apb_paddr[11:0]``,
                   ``apb_pwdata[31:0]``,
                   ``apb_prdata[31:0]``,
                   ``apb_pready``, ``apb_pslverr``
Test               ``scan_en``, ``test_mode``,                 south  either        448 ps      400 ps
                   ``scan_in[47:0]``, ``scan_out[47:0]``                            (40%)       (40%)
Clocks, resets     ``core_clk``, ``core_rst_n``,               south
                   ``apb_pclk``, ``apb_presetn``
=================  ==========================================  =====  ============  ==========  ==========

The budgets of the block's own ports come from the specification. Inside
the block, each path from the top's registers into a bank and back is
split at the bank's pins. One period less setup uncertainty leaves
1,086 ps at 893 MHz and 966 ps at 1 GHz, and each side gets its estimated
need at SS plus half of what remains, which gives the bank's inputs 668 ps
(1 GHz: 608 ps) of external delay and its outputs 608 ps (1 GHz: 548 ps)
(:doc:`specification`, section Timing budgets). The minimum
delays at the bank's pins come from flat timing of the routed top at FF,
with about 7 ps of margin: on the first layout of release 1.2 requests
reached a bank 4.7 ps after its mean register clock at the earliest, and
the bank counts on 2 ps before it, while the top's merge registers needed
each result 22.2 ps after that clock, and the bank holds its results for at
least 29 ps. Flat timing across both levels (``make flat-timing``) checks
that every boundary path meets hold with these figures.

On the release 1.5 top (run record *Release 1.5*, section Bank budgets),
flat timing gives the same boundary figures at both grades. Requests reach
a bank 19.7 ps after its mean register clock at the earliest at FF, 21.7 ps
inside the bank's assumption (``u_bank1``, 42.2 ps at SS for ``u_bank0``).
The merge registers need each result 19.9 ps after that clock at FF,
inside the bank's 29 ps, but 42.5 ps at SS (``u_bank2``), 13.5 ps more
than the bank promises. This top's tree clocks ``u_bank1`` to ``u_bank3``
25 to 28 ps before its mean at SS, and the 5% on-chip variation on the
clock tree that a bank's registers and the merge registers do not share
adds to that, so this margin depends on the top's tree (release 1.3 needed
33.3 ps, release 1.4 14.7 ps). The routed bank keeps its results at least
141.8 ps after its mean register clock at SS and 62.7 ps at FF (``make
result-hold`` on the release 1.5 databases), so the assembled block holds
them, and a later bank can promise about 45 ps, which this one meets at FF
with 17.7 ps to spare.

The pass-through is the neighbour's 576-bit bus. It leaves the block two
``core_clk`` edges after it enters, whatever the state of the slice's
resets, so you connect the west neighbour's bus to ``pt_in_*`` and the east
neighbour to ``pt_out_*``.

Pin order
---------

==========  ===================================================  ==========
Edge        Pins                                                 Layers
==========  ===================================================  ==========
south       header, APB, test, clocks and resets                 M7
north       verdict and export                                   M7
west        ``pt_in_data`` then ``pt_in_side``, in bit order     M4 and M6
            up the band, alternating M4 and M6
east        ``pt_out_data`` then ``pt_out_side``, each bit at    M4 and M6
            the height and on the layer of the same bit on the
            west edge
==========  ===================================================  ==========

The south and north pins are on M7, because the banks own M1 to M6 behind
those edges. The pass-through pins of the two edges line up, so that slices
placed side by side join bus to bus in straight wires. As built, they rise
from 118.76 to 208.78 um above the block's lower edge, within the band
(117.72 to 210.06 um), and 288 bits are on M4 and 288 on M6.
``make top-check`` fails unless every ``pt_out`` bit stands at the height
and on the layer of its ``pt_in`` bit. The exact
coordinates of every pin are in the block's LEF and its pin-order file (see
Hand-off views). At two pitches per pin, the 441 south pins need 56 um and
the 452 north pins 58 um of the 191.6 um edges, and the 576 west pins (288
on M4, 288 on M6) need 28 um and 37 um of the band's height.

The block is 26.46 um taller than its earlier layout with the CUSUM macros
turned, because its band is sized for the cut through an upright macro.
The north banks (``u_bank2``, ``u_bank3``) and every pin on the north edge
therefore stand 26.46 um higher. Check that a LEF or pin-order file you
use gives the die as 191.646 x 327.78 um.

Clocks and resets
-----------------

=================  ===========  ===========  ============================================
Port               ``func``     ``shift``    Notes
=================  ===========  ===========  ============================================
``core_clk``       893 MHz or   100 MHz      1.120 ns or 1.000 ns at SS, 0.63 V, 100 C
                   1 GHz
``apb_pclk``       100 MHz      100 MHz      asynchronous to ``core_clk``
``core_rst_n``     active low   active low   at least 8 ``core_clk`` cycles
``apb_presetn``    active low   active low   at least 8 ``apb_pclk`` cycles
=================  ===========  ===========  ============================================

You may assert either reset at any time, alone or with the other, and each
is synchronized inside the block on assertion and on release. The clock of
a domain must run while its reset is low. After the core reset is released,
``hdr_ready`` rises once the tables are clear, about 140 cycles later, and
STATUS.INIT_DONE reads 1. What each port does during and after a reset is
given in :doc:`interface`, section Resets.

Release the core reset only once ``apb_presetn`` is high if your software
writes the settings before traffic starts, since the core takes the RW
registers up within 10 APB cycles of the APB domain's release. The block
needs no order between the resets otherwise. Since release 1.1 a read of a
status register after an APB reset waits until the APB domain's copy holds
a fresh word from the core (about 8 APB cycles with both clocks at speed,
at most 40). With the core domain in reset, it returns the reset values
once 20 APB cycles have passed without a word (:doc:`interface`, section
Status copy). In release 1.0 the read
set up in the first APB cycle after ``apb_presetn`` rose returned 0
(:doc:`design_review`, row 17).

``core_clk`` reaches the block's registers after the insertion delay of the
block's own tree, which your chip's tree must allow for. The figures are
the mean register clock arrival from the pin with no driver, in the
session that writes each corner's Liberty view
(``views/reports/views_CORNER.figures`` in the top's build folder), from
the run of ``make signoff`` of release 1.5 at commit ``2b6ac71``. They
include the clock pin's buffer, which the clock tree stage places beside
the pin (:doc:`top_layout`, section Banks). They are the same at both
grades, since one database serves both. Against release 1.4 (378.2,
275.5 and 216.5 ps) they rose 18.2 ps at SS, 9.4 ps at TT and 4.6 ps at
FF, with the larger top.

========  ===========================  ===================
Corner    Mean register clock arrival  Register spread
========  ===========================  ===================
SS        396.4 ps                     388.5 to 406.5 ps
TT        284.9 ps                     274.7 to 293.5 ps
FF        221.1 ps                     209.5 to 230.3 ps
========  ===========================  ===================

The top's tree reaches each bank's clock pin early by the bank's own
insertion delay from its timing view, and the clock tree stage then delays
each bank pin by small buffers, as long as that brings the bank's
registers nearer the top's mean at SS and FF together. In that run it
delayed ``u_bank0`` by one buffer, and the banks' registers are clocked
-28.0 to +12.3 ps from the top's mean at SS and -6.5 to +11.4 ps at FF
(``u_bank0`` latest).

Scan
----

=====================  ========  =================================================
Ports                  Chains    Owner
=====================  ========  =================================================
``scan_in[31:0]``      32        bank *k* on bits ``[8k+7:8k]``
``scan_in[46:32]``     15        the top's core domain
``scan_in[47]``        1         the top's APB domain
=====================  ========  =================================================

Each chain runs from ``scan_in[i]`` to ``scan_out[i]``. To shift, set
``scan_en`` and ``test_mode`` to 1 and run both clocks at 100 MHz. No chain
holds more than 800 flops, so a load takes at most 8 us. Chains never mix
the two clock domains. In functional mode ``scan_en`` and ``test_mode``
must be 0.

==================  ==============  ==================================
Chains              Shift clock     Length
==================  ==============  ==================================
0 to 31 (banks)     ``core_clk``    343 or 344
32 to 46            ``core_clk``    677 or 678
47                  ``apb_pclk``    373 (366 in release 1.0)
==================  ==============  ==================================

Every chain inverts at each flop, because ASAP7's scan flop has an inverted
output, and ends in an inverter or a buffer so that ``scan_out[i]`` repeats
what entered ``scan_in[i]``. The top's chains are ordered leaf by leaf of
the clock tree, so neighbours share a clock leaf. The order of every chain
is in ``build/fis_slice/scan_chains.txt`` and
``build/fis_bank/scan_chains.txt``, and ``make top-scan-sim`` flushes all
48 chain ports of the top's routed netlist, the banks' chains through the
banks.

Hand-off views
--------------

``make signoff`` rebuilds both levels from the repository to GDS.
``make handoff`` then checks the views of the top (``build/fis_slice/``)
and of the bank, and collects them into ``build/handoff/fis_slice/`` and
``build/handoff/fis_bank/``. It rebuilds any view that is out of date
first, and copies a view only once every check of that view has passed. The log of each passed check is kept in
the level's ``checks/`` folder. ``fis_slice.gds`` already contains the bank,
so you need the bank's views only to time the block flat or to look inside
it.

The table names the files of ``fis_slice/``. ``fis_bank/`` holds the same
files named ``fis_bank``, made from ``build/fis_bank/``. Paths in the table
are relative to the top's build folder. The bank's views
hold the functional SDC alone, so ``make handoff`` writes
``fis_bank.shift.sdc`` from ``constraints/fis_bank.shift.sdc``.

=======================  ==================================  ==================================================
File                     Made from                           Checked
=======================  ==================================  ==================================================
``fis_slice.gds``        ``10_final.gds``, the routed DEF    No SLVT cell is placed or defined at any depth,
                         streamed with the kit's cells and   and RVT is at least 30% of the level's standard
                         the banks merged in                 cells (``fis_slice.vt.txt``).
``fis_slice.lef``        ``views/fis_slice.lef``, written    Every pin, ``VDD`` and ``VSS`` included, has
                         from ``10_final.odb``               exactly the shapes of the routed DEF, by name,
                                                             layer and rectangle. The obstructions cover the
                                                             whole outline on M1 to M7 (the bank's on M1 to
                                                             M6, with nothing above M6), and the top's also
                                                             on M8 and M9 (``checks/lef_def.rpt``).
``fis_slice_SS.lib``,    ``views/``, each corner written in  Boundary slacks with the view in place of the
``fis_slice_FF.lib``     a session of its own from the       level's netlist agree with flat timing within the
                         functional SDC without              limits below, under each grade's SDC
                         ``set_driving_cell``                (``checks/liberty_SS_893mhz.rpt``,
                                                             ``checks/liberty_FF_893mhz.rpt``,
                                                             ``checks/liberty_SS_1ghz.rpt``,
                                                             ``checks/liberty_FF_1ghz.rpt``).
``fis_slice_TT.lib``     as above                            Names the level and differs from the other
                                                             corners. It is not compared with flat timing.
``fis_slice.v``          ``views/fis_slice.v``, the final    Proved equal to the RTL by the equivalence
                         netlist without fill and taps       checker with ``scan_en`` and ``test_mode`` at 0
                                                             and ``scan_out`` left out, the top with
                                                             ``fis_bank`` as a black box and the bank on its
                                                             own (``checks/equiv.rpt``). No SLVT instance, RVT
                                                             share as for the GDS.
``fis_slice.spef``       ``10_final.spef``, one extraction   Names the level. It is read by the flat sessions
                         for every corner                    of the Liberty check, but not checked on its own.
``fis_slice.*.sdc``      each grade's functional SDC (the    Sets clocks and no driving cell, and each grade's
                         grade's settings ahead of the       file has its own core period. The files are
                         level's file) and the shift SDC,    ``fis_slice.func_893mhz.sdc``,
                         without ``set_driving_cell``        ``fis_slice.func_1ghz.sdc`` and
                                                             ``fis_slice.shift.sdc``.
``fis_slice.pins.txt``   written from ``10_final.def``       Lists the same signal pins as the LEF, every pin
                                                             on an edge of the die.
``fis_slice.vt.txt``     the Vt report of ``10_final.v``,    No SLVT instance, and RVT at least 30% of the
                         ``10_final.def`` and                standard cells other than taps, fill and decaps,
                         ``10_final.gds``                    in each of the three files.
=======================  ==================================  ==================================================

Each Liberty view is written once, in a session with its corner alone,
from the 1 GHz grade's functional SDC without ``set_driving_cell``. The
period does not enter the view's arcs, and the check against flat timing
runs under each grade's SDC, so that no corner's
clock-to-output leaks into another and the driver of the clock port is not
counted into every arc. A setup arc is the data delay less the capture
clock's latency inside the block, which the SDC's bound on ``core_rst_n``
(``set_max_delay -ignore_clock_latency``) does not grant. The top's session
therefore writes a second model with ideal clocks, and ``core_rst_n`` (any
input that such a bound names) takes its arcs from it. Its setup arc is
then the data delay and the setup time at the synchronizer, and your
timing of the reset pin needs the same bound. The views are written with ``scan_en`` and
``test_mode`` free, so they also time the scan ports. The SRAM macros are
black boxes in every view, because the kit has no GDS for them.

``make handoff-checks`` runs the checks alone, and ``make handoff-bad`` shows
that each of them fails on a broken copy: a netlist with one ``AND2x2``
turned into an ``OR2x2``, a LEF with a pin moved by one track, with its M6
obstruction left out or with a pin on the wrong layer, a top Liberty view
whose clock-to-output arcs are 60 ps short, a bank Liberty view with one
output 15 ps short (both judged at each grade), netlist, DEF and GDS copies
with an SLVT cell or with no RVT cell at all, a 1 GHz SDC without its
``create_clock``, and hand-off folders without the 1 GHz FF Liberty report
or with that SDC left out. An equivalence run on a broken netlist counts
only when the checker reports the difference, not when it stops without
an answer. To check views outside
``build/``, give ``BANK_OUT``, ``TOP_OUT``, ``BANK_VIEWS``, ``TOP_VIEWS``,
``HANDOFF`` and ``HANDOFF_WORK`` on make's command line.

The Liberty check times the routed top three times at each corner, with the
top's functional SDC and propagated clocks: flat, with both levels' netlists
and SPEF, then with each bank as its view, and last with the top's own view
in a frame of its ports. Every port delay is counted from its clock's edge
at the port in all three, because the mean register arrival that the SDC
takes as its reference is not the same once the registers are hidden in a
view. For each boundary pin (each bank's pins in the top, and the top's
ports) the session writes the worst setup and hold slack of the paths
through it. The check then compares every pin that both sessions time, for
setup and hold. The test pins are left out, 98 at the top and 18 on each
bank (72 in the bank's check), by group:

- ``scan_in`` and ``scan_out`` are timed by the views with scan free, while
  the functional SDC of the flat session holds ``scan_en`` at 0, so the two
  sessions time different paths through them. Judging them would take a
  flat session in shift mode beside the functional one, which the check
  does not run, so these pins are not judged.
- ``scan_en`` and ``test_mode`` are held constant by case analysis in both
  modes of sign-off, so no path through them is timed in either session.

All three sessions run without
clock reconvergence pessimism removal: with it, the flat session's slack at
a pin upstream of its endpoints read up to 35 ps better than the timer's
own report of the worst path through that pin (run record "Hand-off Liberty
views against flat timing").

OpenSTA takes the parasitics of a net that crosses a bank's edge from the
top's SPEF alone, so a flat session that reads each SPEF on its own loses
the bank's side of every such net. A bank output then drives only the top's
wire from the bank's pin (``u_bank2/rsp_exp_data[96]`` drives 0.3 fF in
place of 12.4 fF), and ``u_bank2``'s clock reaches the bank 16 ps early at
SS. The check's flat sessions therefore read these nets once more from a
SPEF that joins the two sides of each of them at the bank's pin (2,566
nets), and ``make flat-timing`` reads the same joined SPEF.

A view may read at most 10 ps better and at most 20 ps worse than flat
timing. A view that reads better hides delay from your timing, so that side
is held to about 1% of the period, under the 34 ps setup
uncertainty of the constraints. A view that reads worse only costs you
margin. Its limit allows for the coarse steps of the view's tables in clock
transition and output load, and for arcs that each stand for many paths
behind one pin. The top's views hold delays without the on-chip derate, so
derate them like any cell. Without the derate, the top's outputs read 34 ps
better at SS than flat timing does.

On release 1.5 the checks give the figures below, over every pin, as the
view's slack less the flat one, in the run of ``make signoff`` at commit
``2b6ac71``. All eight checks pass, each view under each grade's SDC, and
the figures are the same at both grades, since the views hold no period.
Each cell gives the least and the most difference; a positive one reads
better than flat timing.

=============  ======  ===============  ===============  ===============  ===============
View           Corner  Input setup      Input hold       Output setup     Output hold
=============  ======  ===============  ===============  ===============  ===============
``fis_slice``  SS      -9.9 / +1.7 ps   -19.2 / +0.8 ps  -11.0 / -0.1 ps  -0.6 / +4.0 ps
``fis_slice``  FF      -5.9 / +0.9 ps   -10.0 / +4.4 ps  -7.0 / +0.1 ps   -0.2 / +3.9 ps
``fis_bank``   SS      +0.3 / +1.4 ps   -2.0 / -0.6 ps   -3.4 / -0.7 ps   +0.1 / +2.4 ps
``fis_bank``   FF      +0.0 / +1.5 ps   -2.3 / +0.1 ps   -3.0 / +0.3 ps   -0.1 / +2.1 ps
=============  ======  ===============  ===============  ===============  ===============

No pin reads more than 4.4 ps better than flat timing. In release 1.2 the
closest pin to the limit was ``hdr_data[1]``, whose hold the top's SS view
read 9.6 ps better: the south edge's header ports reached their buffers in
the band over 118 um or more of wire, which a Liberty pin carries as one
load, so the view read their edge sharper than the wire gave it. Release
1.3 stands each header input's buffer beside its pin, in rows under the
south banks (:doc:`design_review`, row 18), and the top's SS view now
reads input hold at most 0.8 ps better. The south edge's scan inputs still
run their wires over the banks; the check leaves test pins out, so they
are not judged (on a 1 GHz work build the SS view read their hold up to
11.9 ps better than flat timing, run record *1 GHz grade*). In release
1.1 the clock pin drove 16.5 fF of wire to a buffer 122 um up, which the
view carried the same way, and the top's views read up to 5.7 ps better;
with the buffer beside the pin the core ports read at most 2.3 ps better
for setup.

Each line of a pin-order file gives one pin: its name, its edge, its layer,
and the x and y of its centre in um from the block's lower left corner. The
pins are sorted by edge (south, north, west, east), then by x along the
south and north edges and by y along the west and east edges. Lines that
begin with ``#`` are comments. ``VDD`` and ``VSS`` are left out, and their
straps are in the LEF.

=============  =====  =====  =====  =====  =====
Level          South  North  West   East   Total
=============  =====  =====  =====  =====  =====
``fis_slice``  441    452    576    576    2045
``fis_bank``   0      673    0      0      673
=============  =====  =====  =====  =====  =====

``make handoff`` ends by checking each level's folder and printing a table
with the size and content of every file and the result of every check. It
fails if a file or a check's report is missing or empty, if a file does not
name its level, if two corners' Liberty views are the same, if an SDC still
sets a driving cell, or if the pin-order file and the LEF list different
signal pins.

Power
-----

The block is fed from the package bumps directly above it, VDD and VSS
each on a 50 um grid, which land on the block's M9 straps. M8 and M9 carry
power only, with 2.0 um straps every 3.125 um, and feed M7 strap pairs down
to the banks' M6 supply pins. You must not route chip signals over the
block on any layer.

========  =====  ================================================
Net       Bumps  Places (um from the block's lower left corner)
========  =====  ================================================
VDD       21     x = 45.823, 95.823, 145.823; y = 13.89 + 50 k
VSS       18     x = 48.948, 98.948, 148.948; y = 35.765 + 50 k
========  =====  ================================================

The committed plan is ``signoff/fis_slice.bumps.toml``, which the grid
stage also writes, and the hand-off LEF carries the M9 straps under the
bumps. The static drop from the bumps to any cell is at most 3% of the
supply per rail, 2.7% in the top and 0.3% in a bank, so the drop in the
package and the bumps comes on top of it. The figures below come from the
sign-off runs of ``make signoff`` of release 1.5 at commit ``2b6ac71``,
each grade's workload run at its own core clock.

==================================  ==============  ==============  ===================================
Figure                              893 MHz         1 GHz           Source
==================================  ==============  ==============  ===================================
block, TT, workload activity        157.9 mW        175.5 mW        top sign-off, ``power``
one bank, TT                        33.4 mW         37.1 mW         bank sign-off, ``power``
one bank's 12 register files        25.7 mW         28.5 mW         bank sign-off, ``power``
one register file in a bank         2.14 mW         2.37 mW         the line above / 12
current per bank at 0.7 V           47.7 mA         53.0 mA         the bank's power / 0.7 V
static drop in the top, VDD / VSS   1.38% / 1.55%   1.54% / 1.72%   top sign-off, ``ir``
static drop in a bank, VDD / VSS    0.14% / 0.17%   0.16% / 0.19%   bank sign-off, ``ir``
==================================  ==============  ==============  ===================================

The specification assumes 1.2 mW for each register file at 893 MHz, and
1.344 mW at 1 GHz. Sign-off adds the energy that the register file's
typical Liberty charges on its clock pins, which gating keeps small, so a
register file in a bank draws about 2.14 mW at 893 MHz and 2.37 mW at
1 GHz. Both drops are estimates that rest on these figures.

Threshold voltages
------------------

No cell of either level is SLVT. The mix of standard cells, taps, fill and
decaps left out, is the same in the netlist, the DEF and the GDS (``make
bank-vt-all``, and for the top the hand-off's ``fis_slice.vt.txt``; run
of release 1.5 at commit ``2b6ac71``):

=============  ===============  ===============  ===============
Level          Standard cells   RVT              LVT
=============  ===============  ===============  ===============
``fis_bank``   12,426           10,454 (84.1%)   1,972 (15.9%)
``fis_slice``  40,427           36,880 (91.2%)   3,547 (8.8%)
=============  ===============  ===============  ===============

Estimates
---------

The register file has a typical Liberty view only. Every path into or out
of a register file is timed with that view under a 10% derate instead of
5%, its power is the specification's 1.2 mW plus the view's clock energy,
and the static drop rests on that power. These figures are estimates until
the register file has views at SS and FF.

Status
------

Release 1.5 is signed off at both grades: one ``make signoff`` from a
clean checkout of ``2b6ac71`` ended in SIGNOFF PASS for ``fis_bank`` and
``fis_slice`` at 893 MHz and for ``fis_bank_1ghz`` and ``fis_slice_1ghz``
at 1 GHz, and every own step passed, the hand-off of both grades with its
eight Liberty checks included, and ``make release`` passed all four
configurations (run record *Release 1.5*). Either grade's
SDC and Liberty views describe the same layout. These items are open:

- The merge registers need a bank's results 42.5 ps after its mean clock
  at SS, 13.5 ps more than the bank promises (section Ports). The routed
  bank keeps them at least 141.8 ps, and flat timing meets hold on every
  boundary path with at least 11.4 ps at FF.
- In shift mode the bank takes its scan inputs' data no earlier than its
  mean clock, but ``u_bank0``'s chains, fed straight from ``scan_in``,
  get it 10.3 ps before that clock at FF and 29.0 ps at SS, and flat
  timing meets hold on every path with at least 11.4 ps at FF (run record
  *Release 1.5*, section Bank budgets).
- The register file has a typical view only, so every figure that rests on
  it is an estimate (section Estimates).
