Flow-inspection slice
=====================

The slice is the stateful flow-inspection stage of one port of a four-port
400GbE network security processor. It takes one parsed TCP header per core
cycle from the packet parser, hashes the flow key with CRC-32 and sends the
header to one of four flow-cache banks. The bank compares keys, checks the
flags and the sequence window, updates the flow's TCP state and counters, and
installs a new flow on SYN. The top merges the bank results in header order
and returns one verdict per header. Misses, evicted flows and flows whose
counters are about to overflow leave on the export link. A CUSUM detector
counts SYN against FIN and RST per destination group and raises an alarm at
the end of each interval. A neighbour's 576-bit bus crosses the slice from
west to east in two register stages.

The slice runs at 893 MHz (1.120 ns at SS, 0.63 V, 100 C) on ASAP7 with RVT
and LVT cells only, because the product has no SLVT implant mask. It
sustains one header per cycle (893 Mpps, 1.5 times a port's minimum-frame
rate) for any flow mix, one flow on every cycle included. A faster grade
of the same layout runs at 1 GHz (section Timing budgets).

Everything that you can see at the ports and in the registers is specified
in :doc:`interface`. This document describes how the design meets it, with
the sizes, budgets and margins behind each choice.

Levels and names
----------------

==========  ===============  ============================  ========================================
Level       Module           Instances                     Contents
==========  ===============  ============================  ========================================
Top         ``fis_slice``    1                             header input, CRC-32 and steering, result
                                                           merge, verdict and export queues, CUSUM,
                                                           APB registers, pass-through
Partition   ``fis_bank``     ``u_bank0`` to ``u_bank3``    one 128-set flow cache, hardened once and
                                                           placed four times
==========  ===============  ============================  ========================================

The bank's parameter ``WAYS`` sets the ways per set (1 to 3, shipped as 2).
At 2 ways the slice holds 4 x 128 x 2 = 1,024 flows in 4 x 12 + 2 = 50 SRAM
macros. The first plan gave 24,000 placed instances per bank and 17,000 in
the top's own logic, 4 x 24,000 + 17,000 = 113,000 in all. The first
netlists have 10,547 cells in the bank and 21,437 in the top (run record
*First synthesis of both levels*), and the layout below is sized from them.
The bank's plan is now its corrected estimate of about 10,500 synthesized
cells, with a limit of twice that (21,000 cells).

Each level has a sign-off configuration (``signoff/fis_slice.toml`` and
``signoff/fis_bank.toml``) that includes the specification's limits in
``signoff/NAME.limits.toml``.

Clocks and modes
----------------

=============  ============  ==========  ==========  ======================================
SDC clock      Port          ``func``    ``shift``   Domain
=============  ============  ==========  ==========  ======================================
``core_clk``   ``core_clk``  1.120 ns *  10 ns       everything except the APB interface
``apb_clk``    ``apb_pclk``  10 ns       10 ns       APB slave and its register copies
=============  ============  ==========  ==========  ======================================

\* 1.000 ns at the 1 GHz grade (section Timing budgets).

The two clocks are asynchronous. Every clock in every mode has 34 ps setup
and 8 ps hold uncertainty, with 5% OCV on cells and nets. The bank has only
``core_clk``.

In ``func`` mode ``scan_en`` and ``test_mode`` are 0. In ``shift`` mode both
are 1, both clocks run at 100 MHz and every clock gate is open. No scan
chain mixes the two domains, so no lockup latches are needed.

Every value that crosses between the domains goes through a four-phase
request and acknowledge handshake whose data word is held in a register of
the sending domain while the request is up. The request, the acknowledge and
the resets are sampled by ``fis_sync``, two plain flops.

Timing budgets
--------------

Each level has one layout, closed at the faster grade's core period and
signed off at both grades. The grades differ only in the core period and in
the port budgets that follow it. The APB clock, the shift mode, the
uncertainty and OCV, the outlines, the flavours and every other limit are
the same.

=====================  ==============  ==============
Figure                 893 MHz grade   1 GHz grade
=====================  ==============  ==============
``core_clk`` period    1.120 ns        1.000 ns
Headers (45%)          504 ps          450 ps
Verdicts (40%)         448 ps          400 ps
Export records (35%)   392 ps          350 ps
Pass-through (50%)     560 ps          500 ps
Test ports (40%)       448 ps          400 ps
APB                    4 ns            4 ns
Bank requests          top 668 ps,     top 608 ps,
                       bank 418 ps     bank 358 ps
Bank results           bank 478 ps,    bank 418 ps,
                       top 608 ps      top 548 ps
Register file power    1.2 mW          1.344 mW
Sign-off               ``fis_bank``,   ``fis_bank_1ghz``,
                       ``fis_slice``   ``fis_slice_1ghz``
=====================  ==============  ==============

The port budgets are maximum delays outside the block, counted from the
mean clock arrival at the registers of the port's domain. Their minimum
delays are 0 at both grades. The 1 GHz grade keeps each port group at the
specification's share of the period, so that a chip built at either grade
gives its own logic the same share.

Every bank port is registered on both sides of the boundary. One period
less setup uncertainty leaves 1,086 ps at 893 MHz and 966 ps at 1 GHz, and
each side of a boundary path gets its estimated need at SS plus half of
what remains:

=======  ==========================================================  ======
Path     Need at SS                                                  ps
=======  ==========================================================  ======
Request  top: clock-to-output 100, 150 um buffered 200, branch to    350
         the four banks 50
Request  bank: port buffer 60, 30 um and setup 40                    100
Result   bank: clock-to-output 100, port buffer 60, 10 um 10         170
Result   top: 150 um buffered 200, OR of two banks 45, merge         300
         select 45, setup 10
=======  ==========================================================  ======

The SRAM's power estimate scales with the clock, from 1.2 mW at 893 MHz to
1.344 mW at 1 GHz. The grade's period and the top's share of the bank paths
are set in ``constraints/grade_893mhz.sdc`` and ``constraints/grade_1ghz.sdc``,
and each level's functional-mode constraints read one of them first. The
flow synthesizes, places and repairs both levels against the 1 GHz grade,
so the 893 MHz grade has 120 ps more on every path between registers.

Resets
------

Each domain has its own active-low reset, ``core_rst_n`` and
``apb_presetn``. The pin is sampled by a two-stage synchronizer, on
assertion as well as on release, and one more register gives the logic
reset. Registers use it synchronously, because the ASAP7 scan flop has no
reset pin. The bank gets the top's logic reset on its own ``core_rst_n``
port and uses it at the same edges as the top.

The handshake outputs (``hdr_ready``, ``vrd_valid``, ``exp_valid``,
``apb_pready``) are gated from the synchronizer's output. They fall at a
clock edge, one edge before the logic behind them is reset, so your
neighbours never see an output change between edges and no transfer
completes at the edge at which its logic is reset. Every ``fis_clock_gate``
is forced open while its domain's logic reset is asserted, so a gated
register is reset at the same edge as the others.

The minimum reset length is 8 cycles of the domain's own clock, with that
clock running. Because the first synchronizer stage may see either end of
the pulse one edge late, a pulse of 8 cycles keeps the logic reset asserted
for at least 7 edges. Every register that has a reset, the cross-domain
handshake flags included, is cleared at the first of them, since pipeline valids and queue pointers
are reset directly and nothing has to drain. One edge is thus needed and 6
are margin, which leaves room for registering the reset again at the banks
if timing closure needs it. The reset reaches the last register at most 4
edges after the pin falls (2 synchronizer stages, 1 for a late first-stage
sample and the logic reset register).

A reset of one domain alone leaves the other running. The core reset drops
every header that has no verdict yet, empties both queues and clears the
flow tables, the CUSUM table and the alarm map. The pass-through keeps
running. The APB reset returns the RW registers to their reset values,
which the core domain takes up through the handshake while traffic goes on.
The outcome at every port is listed in :doc:`interface`, section Resets.

After the core reset is released, the banks and the CUSUM write every one of
their 128 sets to zero in parallel. ``hdr_ready`` stays low until that clear
is done (128 sets, plus the synchronizer and the pipeline), within the bound
that :doc:`interface` gives in section Resets. STATUS.INIT_DONE then reads 1.

Top pipeline
------------

Cycles count from the edge that accepts a header (edge 0).

=========  ==================  ==============================================================
Edge       Register            Work before the edge
=========  ==================  ==============================================================
0          header              ``hdr_valid`` and ``hdr_ready`` high
1          steer and request   CRC-32 of the key, bank ``crc[1:0]``, set ``crc[8:2]``,
                               destination group, CUSUM count and interval number
2          bank input          request wire across the band (``req_valid`` of one bank,
                               ``req_data`` to all four)
3 to 5     bank                read, compare and select, update (see Bank pipeline)
6          bank output         result registered at the bank's port
7          merge               OR of the four bank results, verdict word with the alarm bit
8          queues              verdict and export records written, ``vrd_*`` and ``exp_*``
                               driven from queue registers
9          transfer            verdict transfer completes when ``vrd_ready`` is high
=========  ==================  ==============================================================

Every bank has the same fixed latency of 4 edges from its input register to
its output register, and exactly one bank result comes back per accepted
header. The results therefore return in header order, and the top needs no
reorder buffer. The verdict latency is the sum of the stages, 2 (steer
register and bank input) + 4 (bank) + 1 (merge) + 1 (queue write) + 1 (transfer) = 9
cycles. The specification's limit is 13, so timing closure may add up to 4
stages before the latency is at risk.

The banks never stall, so backpressure is handled by credits at the top.
``hdr_ready`` is a register, and it is low whenever an accepted header
might not find room in either queue. With ``vrd_ready`` and ``exp_ready``
high the credits must never throttle, which sets the queue depth:

=========================================================  ======
Term                                                       Cycles
=========================================================  ======
acceptance to queue write (edge 0 to edge 8)               8
ready-to-``hdr_ready`` loop, allowed                       3
the header accepted at the next edge                       1
depth of each queue                                        12
=========================================================  ======

The loop counts the edges from a pop at the port until ``hdr_ready`` can
show the freed entry. In the present design the pop enters the credit count
at once and ``hdr_ready`` is registered from it, so the loop is 1 cycle, the
counts settle at 9 at full rate and 8 + 1 + 1 = 10 entries would do. The
depth of 12 lets the loop grow to 3 cycles (a registered ``vrd_ready`` or
``exp_ready`` and a registered credit compare), or leaves 2 entries for
stages that timing closure may add before the queue write. Each such stage
needs one more entry in both queues. At 12 entries the export queue holds
12 x 384 = 4,608 flops, the largest structure in the top.

Bank pipeline
-------------

Each way of a bank has three pairs of ``fis_sram_128x64`` macros, addressed
by the set: the key pair (128-bit flow key), the state pair (valid, TCP
states, expected sequence numbers, windows, last-seen time, flags seen) and
the counter pair (packet and byte counters per direction). A bank holds
6 x ``WAYS`` macros, 12 as shipped.

=======  ============  ========================================================
Edge     Stage         Work
=======  ============  ========================================================
E        input         request and ``cfg_window`` registered at the port
E+1      read          the set drives the read address of every macro
E+2      compare       keys of every way compared, with in-flight writes
                       overriding the SRAM data, the hit way or the victim
                       chosen and its whole record registered
E+3      update        flags and window check, TCP state, counters, last-seen
                       time, install on a SYN miss, in one cycle
E+4      write/output  the record is written to the chosen way, the result
                       and any export record leave on the output register
=======  ============  ========================================================

The path from the SRAM outputs through key compare and way select is the
critical path. It ends in the compare register, so the update starts from a
register. The SRAM data arrives about 240 ps after the edge (218 ps
typical, with the 10% derate). The whole compare stage was first estimated
at about 760 ps at SS with LVT logic and 940 ps with RVT only, against the
1,120 - 34 = 1,086 ps that the period leaves after uncertainty. In the
placed bank this path has 81 ps to spare at SS with ideal clocks (run record
*Bank placement, first netlist*), and the routed bank's worst setup slack is
+25 ps (run record *Bank clock tree, routing and views, first runs*). These
are estimates, because they rest on the typical-only SRAM view.

When a packet reads its set, the three packets before it may still be
unwritten. The compare stage covers each as follows, newest first.

============  ==========================  =========================================================
Older by      Where it is                 Cover
============  ==========================  =========================================================
1             in the update stage         Its decision (set, way, key, valid, header time, whether
                                          it writes) is registered at its compare stage. The next
                                          compare overrides that way's key, valid bit and
                                          last-seen time from it.
2             in the write register       The compare stage overrides that way from the write
                                          register's full record.
3             written on the read edge    The SRAM returns the old data, so the compare stage
                                          overrides that way from a copy of the last written
                                          record.
============  ==========================  =========================================================

The update stage also forwards its own result. When the packet before it
wrote the same set and way, the update takes the record from the write
register instead of the compare register. This self-forward is what keeps
one flow at one packet per cycle. Because it is keyed on set and way, not on
the flow, it also covers an install followed by a packet of the evicted
flow, and two SYN installs into one set on consecutive cycles.

A SYN that misses installs into the lowest invalid way, or else evicts the
way with the largest age, (header time - last-seen time) modulo 2^16. The
evicted record (384 bits) is exported. When a counter would reach bit 31,
the record is exported and its counters restart from zero. Each header
gives at most one export record, because an install starts with empty
counters. The exact rules are in :doc:`interface`, section Header
processing.

CUSUM detector
--------------

The detector sits at the top. Its count table and a copy of it are two
``fis_sram_128x64`` macros, one 64-bit word per destination group (7 bits,
128 groups). Each SYN, FIN or RST header does a read-modify-write of its
group's word in the count table, with the same forwarding as the bank for
headers to one group on consecutive cycles, and every write goes to both
tables at the same address. The interval sweep reads only the copy, so it
never competes with headers for a read port.

================  =====  ==================================================
Field             Bits   Content
================  =====  ==================================================
``tag``           16     the low bits of the interval that ``net`` belongs
                         to
``net``           24     SYN minus FIN and RST, signed, saturating
``y``             24     the CUSUM statistic at the start of ``tag``,
                         saturating
================  =====  ==================================================

Intervals are timed by a free-running counter of core cycles, so an
interval ends on time whether or not headers arrive. An interval is
P = 1,024 x L cycles, with L from the CUSUM_INTERVAL register (13 bits).
The longest interval is 1,024 x 8,191 = 8,387,584 cycles, which is less
than 2^23 - 1 = 8,388,607, so ``net`` cannot saturate within one interval
even at one header per cycle. The reset value L = 977 gives
977 x 1,024 x 1.12 ns = 1.12 ms.

The first counted header of a group in a new interval closes the stored
interval lazily, y = max(0, y + net - gap x DRIFT), where gap counts the
intervals since ``tag`` in full and so accounts for intervals in which the
group saw no header. The tag has 25 bits. The word holds the low 16, and
flops beside the tables hold bits 16 to 24 of each group's tag (128 x 9
flops), written with every write of the word. A header takes the gap from
both parts, so every gap below 2^25 intervals is exact.

An idle group's tag would still fall 2^25 intervals behind, which at the
shortest interval takes 2^25 x 1,024 x 1.12 ns = 38 s. The sweep therefore
adds 1 to the high part of a group whose gap has reached 2^25 - 2^16 =
33,488,896 intervals, which moves the tag on by 65,536 intervals and keeps
every gap below 2^25. Both gaps exceed the largest y + net, 16,777,215 +
8,388,607 = 25,165,822, so with a DRIFT of 1 or more either gives a
statistic of 0, and with a DRIFT of 0 the gap does not count. The move
changes no statistic. It writes only the flops, so it needs no cycle of
the tables' write port and runs with a header in every cycle. A header's
write to the same group after the sweep's read drops the move, because the
tag read is then out of date.

At the end of every interval the sweep reads all 128 groups from the copy,
completes each statistic that is still open and sets the alarm bit of each
group whose statistic exceeds CUSUM_THRESHOLD. It reads group *g* 16 + *g*
cycles after the interval ends, so the last header of the ending interval
has written both tables before the first read. The alarm bits are set 160
cycles after the interval ends. Because 160 is far below the shortest
interval (1,024 cycles), one sweep always finishes before the next begins.
A header of the new interval may close a group before or after the sweep
reads it, and both orders give the same statistic. The alarm map is a
sticky 128-bit map, readable over APB and reflected in every verdict.

Pass-through
------------

``pt_in_data`` and ``pt_in_side`` are registered at the band's west end and
again at its east end, and ``pt_out_*`` is driven from the second register.
The bus carries no valid, so it is neither gated nor reset, and it keeps
running through a core reset. It runs horizontally in the band on M2, M4
and M6.

Each stage is held in a 15 um strip at its own end of the band. Left free,
global placement put both stages near the east end, so the 576 input wires
ran most of the die's width inside the 560 ps port budget. With the strips
the worst ``pt_out`` path went from +94 to +331 ps (run record *Top
placement, first netlist*).

Memories
--------

All 50 macros are the kit's ``fakeregfile_128x64`` (128 words of 64 bits,
one read and one write port). Each stands behind the wrapper
``fis_sram_128x64``, which gates the read clock with the read enable and the
write clock with the write enable and ties the write mask high. The
project's own simulation model (``sim/fakeregfile_128x64.sv``) follows the
Liberty pins, because the kit's model has other ports. A read of an address
at the edge at which it is written returns the old data, and the bank's
third override relies on it.

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
outline                                8.36 x 33.6 um (280.9 um2), pins on the
                                       left edge on M4, M1 to M4 blocked
clock to read data                     218 ps typical, about 240 ps with the
                                       10% derate (estimate)
clock-pin energy                       1.345 pJ per edge on ``rclk`` and ``wclk``
power per macro                        1.2 mW (the specification's assumption)
=====================================  ==========================================

The Liberty view has only a typical corner, so every timing through a macro
carries a 10% derate and is an estimate. The kit ships no GDS for the
macro, so sign-off treats it as a black box.

Floorplan
---------

.. code-block:: text

                       north: vrd_*, exp_*
     +--------------------+----+--------------------+
     |  u_bank2 (MX)      | ch |  u_bank3 (R180)    |
     +--------------------+----+--------------------+
     | pt_in -> west strip    CUSUM x2    east strip -> pt_out |
     +--------------------+----+--------------------+
     |  u_bank0 (R0)      | ch |  u_bank1 (MY)      |
     +--------------------+----+--------------------+
           south: hdr_*, apb_*, scan, clocks, resets

The four banks sit in the quadrants. In its own frame a bank has all its
ports on the north edge, and each copy is oriented so that this edge faces a
horizontal band across the middle of the die.

=============  ==========  ===========  =================
Instance       Quadrant    Orientation  Port edge on die
=============  ==========  ===========  =================
``u_bank0``    south-west  R0           north
``u_bank1``    south-east  MY           north
``u_bank2``    north-west  MX           south
``u_bank3``    north-east  R180         south
=============  ==========  ===========  =================

The band holds all of the top's logic and both CUSUM macros, and carries the
pass-through and the bank requests and results. Every horizontal top wire
must run in the band, because the banks own M1 to M6 and M7 is vertical.
Headers run north from the south edge, and verdicts and export records run
north to the north edge, on M7 over the banks and in the vertical channels
between them. The channels have no rows, so they stay free of cells, and
they are 10.824 um wide against the limit of 12 um (10.8 um, and 24 nm more
where the east banks were put on the track grid).

To keep the band's wiring short, each bank drives its result ports to zero
while ``rsp_valid`` is low, and the results of the two banks in each half
of the die (``u_bank0`` with ``u_bank2`` in the west, ``u_bank1`` with
``u_bank3`` in the east) are ORed near their ports before the run to the
merge at the band's centre. The request word is common to both banks of a
half.

The figures below are those of the top and bank as laid out. The layout's
own documents, :doc:`top_layout` and :doc:`bank_layout`, give the scripts that
derive them and the checks that hold the layout to them.

Band height
~~~~~~~~~~~

The band is sized so that its worst vertical cut uses at most half of the
derated horizontal tracks. That cut lies in either half of the band,
between a pair of bank ports and the merge. The floorplan script counts the
wires from the bank's abstract and the top's ports.

===================================================  =====
Wires in the worst cut                               Count
===================================================  =====
pass-through (512 data, 64 sideband)                 576
one bank's request and settings pins (``req_*``,     257
``cfg_window``)
one side's results after the OR (``rsp_valid``,      395
9 verdict, ``rsp_exp_valid``, 384 export)
signal wires                                         1,228
local nets, 25% of the signal wires                  307
total                                                1,535
===================================================  =====

The horizontal layers give 1/0.036 = 27.8 tracks per um on M2, 1/0.048 =
20.8 on M4 and 1/0.064 = 15.6 on M6. M2 is derated to 50% for cell pins
and rails, M4 and M6 to 90%, which gives 13.9 + 18.8 + 14.1 = 46.7 derated
tracks per um of band height. A cut clear of the CUSUM macros must
therefore be at least 2 x 1,535 / 46.7 = 65.74 um high.

The plan counted 15% for local nets, which gave a band of about 60 um, but a
trial global route at that height still left 6,550 overflowing edges with
the CUSUM macros turned, so the share was raised to 25% (run record *Top
placement, first netlist*). A taller band, with 30% or 35%, gave more
overflow, not less.

The worst cut crosses a CUSUM macro. A macro blocks M1 to M4, and standing
upright it closes the band's M2 and M4 over its 33.6 um height and a 2 um
halo on each side, 37.6 um in all. Only M6 crosses there, at 14.1 derated
tracks per um, and the rest of the 2 x 1,535 = 3,070 tracks must fit above
and below the macro. The band must therefore be at least
37.6 + (3,070 - 37.6 x 14.1) / 46.7 = 92.01 um high (with the unrounded
track densities), which the 0.27 um rows round up to 92.34 um (342 rows).

The macros were first turned R90 because, upright in a band of about
60 um, they made the first trial route overflow on 26,651 edges (run record
*Top placement, first netlist*), and they stand upright again because,
turned, every via on a signal pin came within the wide-metal spacing of an
M4 supply pin and the router left 550 markers (run records *Top clock tree,
routing and GDS* and *Top route with upright CUSUM memories*).

Both macros stand back to back across the die's centre, 4 um apart, each
with its pins facing the band's logic on its own side. ``u_copy`` is placed
R0 with its pins to the west, and ``u_count`` MY with its pins to the
east. Their centre stands at 55% of the band's height. The floorplan blocks
V3 and V4 over each pin column, so that the router reaches every pin along
M4 and leaves it by a via one track further out, and the band's M5 straps
join the macros' M4 supply pins. The routed top has no global-route
overflow and no router markers. The macros are placed as follows
(:doc:`top_layout`, section CUSUM macros).

=============================  ===========  ====================
Instance                       Orientation  Lower left (um)
=============================  ===========  ====================
``u_cusum.u_copy.u_macro``     R0           85.440, 151.728
``u_cusum.u_count.u_macro``    MY           97.840, 151.728
=============================  ===========  ====================

Bank outline
~~~~~~~~~~~~

The starting utilization is 52%, counted as standard cells after scan
insertion plus macros over the core area. The floorplan script takes the
cell area from the synthesized netlist and prints this derivation every
time it runs (:doc:`bank_layout`, section Outline).

=======================================  ==================
Item                                     Size
=======================================  ==================
standard cells (10,535)                  1,501.0 um2
added by the scan swap (2,746 flops)     200.2 um2
macros (12 x 8.36 x 33.6)                3,370.8 um2
placed area                              5,071.9 um2
core at 52% (5,071.9 / 0.52)             9,753.7 um2
=======================================  ==================

A square core would be 98.8 um high, less than the macro stack needs: three
macros of 33.6 um with two gaps of 0.288 um (101.38 um), the 2 um halo and a
10 um strip of rows along the port edge. The core is therefore 113.4 um high
(420 rows) and 86.076 um wide, which gives 51.96%. With a 1.08 um margin on
each side, and the width rounded to an odd multiple of half the M5 pitch so
that the mirrored copies keep their pins on the top's tracks, the bank is
88.248 x 115.56 um.

The plan's outline was 116 x 116 um, estimated before the RTL from 24,000
instances at 0.15 um2 each. The netlist has 10,535 standard cells, so the
bank is 28 um narrower than planned, and its height is set by the macros.

The macros stand in four columns of three. The two ways mirror each other
on the west and east sides with their pins facing the central logic, and the
key macros sit nearest the compare logic. The bank's 673 ports (request
241, ``cfg_window`` 16, results 395, scan 16, control and clocks 5) on the
north edge need 65 um at two M5 pitches, within the 88.248 um edge. They are
spread over the edge 2 um clear of the corners.

Die
~~~

=========  ================================================  ===========
Axis       Sum                                               Size
=========  ================================================  ===========
width      2.16 (margin) + 88.248 (bank) + 10.824            191.646 um
           (channel) + 88.248 (bank) + 2.166 (margin, to
           the site grid)
height     2.16 (margin) + 115.56 (bank) + 92.34 (band)      327.78 um
           + 115.56 (bank) + 2.16 (margin)
=========  ================================================  ===========

The die is 191.646 x 327.78 um (0.063 mm2), from the routed top's floorplan
(:doc:`top_layout`, sections Die and Banks). The plan's first estimate was
250 x 299 um, with 116 um banks, a 12 um channel and 3 um margins. The
banks came out narrower, and the band grew by 31.6 um, 5.1 um for its local
nets and 26.5 um for the cut through an upright CUSUM macro. The 2.16 um
margin (8 rows) keeps the banks off the die edge. The band runs from
117.72 to 210.06 um.

The band's rows hold the routed top's 41,183 cells (fill aside) at 38.9%
utilization (run record *Top route with upright CUSUM memories*). The band
is sized by its wires, not by its cells. On M7 the 452 verdict and export
wires in the north half, and the 258 header wires in the south half, use at
most 452 / 2,690 = 17% of the M7 tracks across the die (191.6 / 0.064 =
2,994, derated to 90%).

Clock tree
----------

Each bank is hardened with its own clock tree. The plan estimated its
insertion delay at 200 ps at SS and 110 ps at FF. The routed bank's timing
views give a mean register clock arrival of 157 ps at SS, 112 ps at TT and
88 ps at FF (run record *Bank clock tree, routing and views, first runs*,
and :doc:`bank_backend`, section Hand-off views). The top's tree clocks
each bank's ``core_clk`` pin early by the insertion delay from the bank's
timing view, so that bank and top registers share one arrival. The two
sides of a boundary path then add up to one period less the uncertainty
(1,120 - 34 = 1,086 ps) less any arrival difference that remains. The
bank's port budgets are derived from the top's placement on that rule.
Request hold at the fast corner is judged by the flat timing run across
both levels.

The SRAM clock pins hang on the register tree, not on a separate macro
tree. Their read and write clocks are gated inside ``fis_sram_128x64`` by
the read and write enables. In the bank the gates were resized to
``ICGx8DC`` and each macro's pair got a ``BUFx4`` of its own on the tree's
root net, because the synthesized ``ICGx1`` gave the 25 fF clock pins edges
of 420 to 470 ps at SS and hold repair at the SRAM inputs could not close.
The macros are then clocked 10 to 25 ps after the registers' mean
(:doc:`bank_backend`, section Clock tree).

Power
-----

The banks route signals and power on M1 to M6, with their power pins on M6
straps. The top routes signals on M1 to M7, and M8 and M9 carry power only.
Top M7 straps join the M8 and M9 mesh to the banks' M6 straps. The die is
fed from the package bumps, VDD and VSS each on a 50 um grid, which
sign-off takes as its power sources.

Because the drops of the two levels add, the specification's 3% static
drop per rail is split into 0.3% inside a bank and 2.7% in the top. At the
typical corner's 0.7 V this is 21 mV in all, 2.1 mV in a bank and 18.9 mV
from the bumps to the bank pins. The bank takes the small share because its
grid spans only 88 x 116 um and is fed over its whole M6 strap area, while
the top carries the current of the whole die from the bumps. The first
split was 0.5% and 2.5%. The bank signed off at 0.18%, so 0.2 points moved
to the top, whose drop builds up in the M8 and M9 mesh between the bumps and
the banks' supply pins.

The first static drop estimates are below. Both rest on the macro clock
energy of the typical-only SRAM view and on assumed activity, so they are
estimates. The top's peak sits at the export queue's clock gates, which
drive 385 clock pins each until the clock tree moves that load onto its
buffers, so it must be measured again after the tree.

==========  ============================================  ==============  ==========================
Level       Conditions                                    Worst drop      Record
==========  ============================================  ==============  ==========================
bank        placed, TT, 59 mW with every clock running,   0.25% on each   *Bank placement, first
            M5 straps every 2.16 um                       rail            netlist*
top         placed, TT, 37 mW a bank, 6 mW a CUSUM        2.72% VDD,      *Top placement, first
            macro, the top's cells at 0.1 activity,       3.83% VSS       netlist*
            before the clock tree
==========  ============================================  ==============  ==========================

The specification assumes 1.2 mW per macro. Sign-off adds to that the
energy that the macro's Liberty charges on its clock pins, 1.345 pJ an
edge, which is 2.4 mW per clock pin at 893 MHz if the clock runs freely.
Gating keeps this small.

============================  =====================  ==============================
Macros                        Clock pins (gated)     Per macro, estimate
============================  =====================  ==============================
48 bank macros                read on 1/4 of the     1.2 + 0.6 + 0.3 = 2.1 mW
                              cycles, written on at
                              most 1/8
2 CUSUM macros                at most every cycle    1.2 + 4.8 = 6.0 mW at most
all 50                                               48 x 2.1 + 2 x 6.0 = 113 mW
============================  =====================  ==============================

These figures assume headers spread evenly over the banks at one per cycle,
which is what the sustained workload gives. Standard-cell power comes from
the workload run.

Test
----

The design has full scan with ASAP7's ``SDFH`` flops, swapped in after the
floorplan and stitched by placement after global placement. The ``SDFH``
has only a ``QN`` output, so each chain's polarity follows from its
stitching. Clock gates are ``ICG`` cells behind ``fis_clock_gate`` with
their test enable on ``test_mode``, and synchronizers are behind
``fis_sync``. No chain ends on a synchronizer's first stage.

==================  ======  ======================  ============================
Owner               Chains  Inputs                  Flops a chain
==================  ======  ======================  ============================
bank *k*            8       ``scan_in[8k+7:8k]``    343 or 344 (2,746 in all)
top, core domain    15      ``scan_in[46:32]``      595 or 596 (8,927 in all)
top, APB domain     1       ``scan_in[47]``         365
==================  ======  ======================  ============================

The top has 4 x 8 + 15 + 1 = 48 scan inputs and 48 scan outputs. No chain
may hold more than 800 flops, so a load takes at most 800 x 10 ns = 8 us at
100 MHz. The counts are those of the placed bank and top, whose chains are
stitched by placement (:doc:`bank_layout` and :doc:`top_layout`, sections
Scan). The plan's estimates were 360, 580 and 300.

Threshold voltage
-----------------

Flops, clock buffers and every cell whose path has room are RVT. LVT is
used where a path needs it, and the final database is swapped back to RVT
wherever slack allows. No SLVT cell may appear in any netlist, DEF or GDS,
and RVT must be at least 30% of the standard-cell instances at each level,
for the chip's standby leakage budget. The project's Vt report
(``scripts/vt_report.py``) counts both at each level.

Decisions
---------

The following points are settled in :doc:`interface`:

- Each direction's sequence window is the WINDOW register's value when the
  flow is installed. It stays with the flow while the flow is in the table.
- A hit outside the window still refreshes the last-seen time, because the
  packet shows that the flow is alive.
- CUSUM intervals are timed in core cycles (1,024 x CUSUM_INTERVAL), not in
  the headers' coarse time, so the sweep runs at every interval end with or
  without traffic.
- The CUSUM tag is 25 bits, 16 in the table word and 9 in flops, ``net``
  and ``y`` are 24 bits each, and the sweep moves an idle group's tag on
  before its gap reaches 2^25 intervals.
- The reset synchronizers synchronize assertion as well as release.
- The APB registers reach the core domain, and the status registers reach
  the APB domain, as whole copies through four-phase handshakes, within 10
  APB cycles while ``core_clk`` runs.

Model checking
--------------

Two Murphi models (``model/murphi``, run by ``make model`` outside CI) were
checked before the bank's pipeline was relied on. The message model follows
headers through the banks into both queues with free readies and resets. The
bank pipeline model runs the input, read, compare, update and write stages
cycle by cycle, with the three overrides and the self-forward of the plan,
against a shadow that takes one header at a time. Their sizes, state counts
and what they leave out are in ``model/murphi/README.rst``. Both pass.

Seeded faults showed what each cover is for, and each counterexample is now
a directed case in ``tests/cases``:

- a queue one entry short of latency plus 2 lets ``hdr_ready`` fall at full
  rate after five headers (case ``murphi_full_rate``), so the credit rule
  needs a depth of at least 10 and the shipped 12 leaves 2 spare;
- without the last-written copy, a SYN, two idle cycles and a SYN of the
  same flow read the old record (case ``murphi_three_older``);
- without the decision register, two SYNs of one flow back to back install
  the flow twice (case ``syn_back_to_back``).

Writing the models settled these points, which :doc:`interface` states:
a BAD_FLAGS hit reports the hit way and the stored states; PASS,
OUT_OF_WINDOW and NEW write their way, MISS and BAD_FLAGS write nothing and
override nothing; an OUT_OF_WINDOW hit changes neither the flags seen nor
the counters; the first packet in a direction whose state is NONE is taken
with any sequence number; the alarm threshold is strict (greater than).
