Integration
===========

``fis_slice`` is delivered as one hard block, placed once per port, four
times on the chip. Its outline as placed is 191.646 x 327.78 um (see
:doc:`specification`, section Floorplan). It contains its four ``fis_bank``
partitions, so you integrate ``fis_slice`` alone. Its behaviour at the ports
is given in :doc:`interface`.

Ports
-----

The budgets are the specification's. In ``func`` mode the SDC sets each input delay and each
output delay to the budget of its interface, counted from the mean clock
arrival at the block's registers, with a hold-side delay of 0. In ``shift``
mode every port has 40% of its clock's period (4 ns). Every input is
assumed to be driven by ``BUFx4_ASAP7_75t_R``, and every output drives
5 fF.

=================  ==========================================  =====  ============  ==========
Interface          Ports                                       Edge   Clock         Budget
=================  ==========================================  =====  ============  ==========
Header             ``hdr_valid``, ``hdr_ready``,               south  ``core_clk``  504 ps
                   ``hdr_data[255:0]``
Verdict            ``vrd_valid``, ``vrd_ready``,               north  ``core_clk``  448 ps
                   ``vrd_data[63:0]``
Export             ``exp_valid``, ``exp_ready``,               north  ``core_clk``  392 ps
                   ``exp_data[383:0]``
Pass-through in    ``pt_in_data[511:0]``,                      west   ``core_clk``  560 ps
                   ``pt_in_side[63:0]``
Pass-through out   ``pt_out_data[511:0]``,                     east   ``core_clk``  560 ps
                   ``pt_out_side[63:0]``
APB                ``apb_psel``, ``apb_penable``,              south  ``apb_clk``   4 ns
                   ``apb_pwrite``, ``apb_paddr[11:0]``,
                   ``apb_pwdata[31:0]``,
                   ``apb_prdata[31:0]``,
                   ``apb_pready``, ``apb_pslverr``
Test               ``scan_en``, ``test_mode``,                 south  either        40% of the
                   ``scan_in[47:0]``, ``scan_out[47:0]``                            period
Clocks, resets     ``core_clk``, ``core_rst_n``,               south
                   ``apb_pclk``, ``apb_presetn``
=================  ==========================================  =====  ============  ==========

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
``core_clk``       893 MHz      100 MHz      1.120 ns at SS, 0.63 V, 100 C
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

Hand-off views
--------------

``make signoff`` rebuilds both levels from the repository to GDS.
``make handoff`` then collects the views of each level from ``build/`` into
``build/handoff/fis_slice/`` and ``build/handoff/fis_bank/``, and rebuilds
any view that is out of date first. The top's own abstract, netlist,
constraints and Liberty are written by ``make top-views`` to
``build/fis_slice/views/``.

=================  ==============================  =======================================  =========================
View               File in ``fis_slice/``          Copied from ``build/fis_slice/``         Notes
=================  ==============================  =======================================  =========================
layout             ``fis_slice.gds``               ``10_final.gds``                         banks merged in
abstract           ``fis_slice.lef``               ``views/fis_slice.lef``                  M1 to M9 blocked, supply
                                                                                            pins on the M9 straps
timing             ``fis_slice_SS.lib``,           ``views/fis_slice_SS.lib``,              one corner a session
                   ``fis_slice_TT.lib``,           ``_TT.lib``, ``_FF.lib``
                   ``fis_slice_FF.lib``
netlist            ``fis_slice.v``                 ``views/fis_slice.v``                    routed, without fill and
                                                                                            taps
parasitics         ``fis_slice.spef``              ``10_final.spef``                        serves every corner
constraints        ``fis_slice.func.sdc``,         ``views/fis_slice.sdc``,                 without
                   ``fis_slice.shift.sdc``         ``views/fis_slice.shift.sdc``            ``set_driving_cell``
pin order          ``fis_slice.pins.txt``          written from ``10_final.def``            signal pins
=================  ==============================  =======================================  =========================

``build/handoff/fis_bank/`` holds the same files named ``fis_bank``, copied
from ``build/fis_bank/`` and its ``views/`` folder. You need them only for
flat timing, because ``fis_slice.gds`` already contains the bank. The bank's
abstract blocks M1 to M6. Its views hold the functional SDC alone, so
``make handoff`` writes ``fis_bank.shift.sdc`` itself from
``constraints/fis_bank.shift.sdc``.

Both levels have one SPEF, because the routed wires are extracted once with
the kit's extraction rules and read into every corner. Every SDC is the
project's own without ``set_driving_cell``, so the driver of each input is
the chip's. Each Liberty view is written in a session with its corner alone,
from the functional SDC, so that no corner's clock-to-output leaks into
another and no driver delay is counted twice. The views are written with
``scan_en`` and ``test_mode`` free, so they also time the scan ports. The
SRAM macros are black boxes in every view, because the kit has no GDS for
them.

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

Your chip's clock tree must allow for the block's own insertion delay on
``core_clk``, which is the mean register clock arrival in the session that
writes each Liberty view, counted from the pin with no driver. The figures
are in ``build/fis_slice/views/reports/views_CORNER.figures``.

========  ===========================  ===================
Corner    Mean register clock arrival  Register spread
========  ===========================  ===================
SS        329 ps                       321 to 338 ps
TT        241 ps                       235 to 249 ps
FF        190 ps                       184 to 197 ps
========  ===========================  ===================

``make handoff`` checks each level's folder and prints a table with the
size and content of every file. It fails if a file is missing or empty, if
a file does not name its level, if two corners' Liberty views are the same,
if an SDC still sets a driving cell, or if the pin-order file and the LEF
list different signal pins.

Power
-----

The block is fed from the package bumps directly above it, VDD and VSS each
on a 50 um grid, which land on the block's M9 straps. M8 and M9 carry power
only, and a mesh on them feeds M7 straps down to the banks' M6 straps. You
must not route chip signals over the block on any layer. The static drop
from the bumps to any cell is at most 3% of the supply per rail, 2.7% in
the top and 0.3% in a bank, so the drop in the package and the bumps comes
on top of it.

The power estimate of the macros is about 113 mW (see
:doc:`specification`, section Power). It rests on the typical-only SRAM
model and is an estimate. The standard-cell power comes from the workload
run.

Status
------

The design is not signed off. ``fis_bank`` passes its whole sign-off.
``fis_slice`` passes every check but its static IR drop, which reads 5.42%
on VSS against its 2.5% (``runs/top_signoff.rst``, ``runs/top_ir.rst``).
The items below are open, and each run record under ``runs/`` gives its
latest figure.

- The top's static drop, from the M8 and M9 mesh.
- The bank's port budgets, which follow from the top's placement.
