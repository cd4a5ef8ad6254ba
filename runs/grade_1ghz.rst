1 GHz grade (release 1.3 layout)
================================

The slice gains a 1 GHz grade in the same outlines. Both levels are now
closed at a core period of 1.000 ns, and the same databases are signed off
at both grades (specification *Flow-inspection slice*, section Timing
budgets). This
record follows the work builds that led to the release 1.3 flow. Each idea
was judged at placement and at the clock tree stage, with scan flops,
clock gates, OCV and uncertainty in, and the kept ones were built to the
final database. Timing figures are sign-off's ``slack`` check (``signoff
run ... --only slack``), hold-repair cells come from ``make
added-cells``, and each build is named by the commit whose flow it ran.

Release 1.2 at 1 GHz
--------------------

Release 1.2's databases (commit ``2abd816``), timed under the new
``fis_bank_1ghz`` and ``fis_slice_1ghz`` configurations:

======  ========  ================================================================
Level   Setup SS  Worst path
======  ========  ================================================================
bank    -84.9 ps  ``u_compare.decide_request[131]`` to ``u_compare.decide_record[174]``,
                  the forward of the previous update into the compare decision,
                  23 cells; 996 of 6,471 endpoints miss
top     -37.4 ps  ``u_cusum.sweep2_gap_q[0]`` to ``u_cusum.sweep3_high_q[23]``;
                  55 endpoints miss, and the bank view's minimum period misses
                  by 94.6 ps at each bank's clock pin
======  ========  ================================================================

Flat timing of release 1.2 at 1 GHz was not run.

Synthesis and repair at the faster grade
----------------------------------------

The first build (commit ``b352b01``) changed nothing but the period and
port budgets that synthesis and every layout stage work to. Synthesis
meets 1 GHz in the bank (+0.3 ps with ideal clocks and fan-out wires) and
misses by 89.4 ps in the top, and the flow's repair closes both, with LVT
cells where setup needs them and the routed bank's Vt recovery taking the
rest back:

=================================  =========  =========
Stage, setup at SS                 Bank       Top
=================================  =========  =========
placement (ideal clocks)           +61 ps     +65 ps
clock tree stage                   +13 ps     +53 ps
global route                       +8 ps      +50 ps
routed (flow's extraction)         +14 ps     +56 ps
sign-off at 1 GHz                  +20.9 ps   +61.6 ps
sign-off at 893 MHz                +80.9 ps   +176.3 ps
=================================  =========  =========

No change to the macros' clock schedule, the RTL or the pipeline was
needed. The bank's derived core grew by one site with the larger netlist,
which moved the east macros off the gaps of the M5 straps and stopped the
grid stage, and the die would have passed the outline's 10,200 um2. The
bank's core is now held at release 1.2's 86.076 x 113.400 um, and the
floorplan stops if the held core leaves the utilization target's
tolerance (52.05% on this netlist).

The bank's hold cells stayed within the target (674 against at most 700),
but the top's rose to 2,328, over its 2,200. The rise was at the header
register (646, 1.2: 528) and at the steering request register (107,
1.2: 2). The header register sits behind its own clock gate, whose branch
the tree builder left early at FF (header registers launch at 191 ps, the
steering registers capture at 228 ps on the routed wires), and each
header input needs its hold from the port.

Trials at the top's hold
------------------------

=====================================================  ==========  ================================
Trial                                                  Top hold    Kept
                                                       cells
=====================================================  ==========  ================================
first build (``b352b01``)                              2,328       
tree skew limit 20 ps instead of 30                    2,328       no: the tree came out the same
                                                                   (25.3 ps), the tree builder keeps
                                                                   58 ps back and reports the limit
                                                                   as met
constraints read after the routed parasitics at the    2,256;      yes (``642eeb8``)
ECO and final stages                                   2,177 with
                                                       the new
                                                       bank
the same at the bank's tree and global-route stages    bank 764    no: the bank's hold cells rose
(after the placement and global-route estimates)                   from 674
header inputs' buffers beside their pins               1,693       yes (``39d6fa8``)
the same buffers as ``BUFx4`` in place of ``BUFx2``     1,753       yes (``8c0150d``)
=====================================================  ==========  ================================

The constraints set every port delay from the register nearest the mean
clock arrival, which they pick when they are read. The ECO stage read them
before the routed parasitics, so the reference was chosen with no wires at
all and sat 26 ps before the mean at FF (``hdr_data[142]``: reference
196.3 ps, header register 224.7 ps). The stage's hold repair of the
header and pass-through ports then worked to that reference and not to
sign-off's, which reads the parasitics first. The ECO and final stages of
the top and the bank's final stage now read them first.

The header inputs' buffers beside their pins are described in
*Top layout through placement*, section Banks. They were built for the
hand-off's Liberty check, and they also cut the top's hold cells, since
each buffer at its pin drives the 118 um wire north over the bank, whose
delay now counts on the port's hold path. As ``BUFx2`` cells they drove
that wire with 290 ps edges at SS, and the header paths were the top's
worst at 1 GHz (+29.0 ps, ``hdr_data[20]``: 105 ps in the pin buffer and
eleven repair buffers behind it). As ``BUFx4`` cells the worst paths at
1 GHz are south scan inputs to their first flops across the band
(+31.6 ps, ``scan_in[32]``). On the first layout with the rows
(``39d6fa8``), sign-off's ``placement``, ``grid``, ``routing``, ``lvs`` and
``drc`` checks of the top passed; ``ir`` could not run there, since it
needs the bank's own sign-off report, which that build did not have.

====================  =========  =========  =========  ===========
Top build             Setup SS,  Setup SS,  Hold FF    Hold cells
                      893 MHz    1 GHz
====================  =========  =========  =========  ===========
``b352b01``           +176.3 ps  +61.6 ps   +11.2 ps   2,328
``642eeb8``           +168.7 ps  +58.5 ps   +12.7 ps   2,177
``39d6fa8``           +95.0 ps   +29.0 ps   +11.6 ps   1,693
``8c0150d``           +103.6 ps  +31.6 ps   +12.5 ps   1,753
====================  =========  =========  =========  ===========

The pin buffers cost the top about 30 ps of setup at 1 GHz, since the
header inputs now cross the bank behind a cell of the block's own and no
longer behind the chip's ``BUFx4`` of the constraints, and the header
budget at 1 GHz is 450 ps.

Liberty view against flat timing
--------------------------------

The hand-off's check of the top's SS view against flat timing, largest
reading of input hold in the view's favour (limit 10 ps):

=======================  ======================  ========================
Build                    Header inputs           Every judged input
=======================  ======================  ========================
release 1.2              +9.6 ps (hdr_data[1])   +9.6 ps
``642eeb8``              +8.1 ps (hdr_data[34])  +8.1 ps
``39d6fa8``              +0.5 ps                 +7.2 ps
=======================  ======================  ========================

The scan inputs on the south edge still drive their wires over the banks
and read up to 11.9 ps better in the view (``scan_in[47]``). The check
leaves test pins out, since the functional view does not time them, so
this is not judged. It is listed as a weakness of the hand-off.

Equivalence of a broken netlist
-------------------------------

The hand-off's bad-input run of the top's equivalence turns one
``AND2x2`` of the netlist into an ``OR2x2``. With the first ``AND2x2`` of
the 1 GHz netlist, the checker saw registers differ but traced the
difference to no port, and stopped without an answer after 796 s; with
the first in the merge logic it had none after 420 s. The run counted an
undecided proof as the check failing. It now counts only with the
difference found, and the top's copy turns the ``AND2x2`` of the APB reset
logic, which the checker finds different in 8 s (``apb_pready``). In
release 1.2 the first ``AND2x2`` of the netlist was found different in
74 s.

What was not run
----------------

Flat timing and the whole sign-off runs of the work builds were not run
here; they are in the release run (*Release 1.3*). No RTL change was made,
so coverage, mutants and equivalence were not run again for this record.
