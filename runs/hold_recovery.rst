Hold repair at its causes (release 1.2 layout)
===============================================

Release 1.1 carried about 10,000 hold buffers: 1,417 in each bank, 764 of
them on the SRAM write data and 467 on the input registers, and 4,366 at
the top, 2,627 of them on the pass-through's first stage and 550 on the
header register. This record follows the new build of both levels from the
1.1 RTL that takes the repair back to its causes. Each idea was judged at
the clock tree stage, with the hold slack before repair read from a copy of
the stage script, and the kept ones were built to the final database.
Counts come from ``make added-cells``. The run is the build in
``/var/cache/fis-r12/work`` of the sources committed with this record;
the sign-off figures are in the last section.

Bank: the macros' clock
-----------------------

In release 1.1 the macros hung on the root net through a ``BUFx4`` each and
were clocked 5 to 19 ps after the registers' mean at SS. Every path into a
macro has over 500 ps of setup to spare (address 531 ps, write data
609 ps), while the read data start the bank's critical path (28.6 ps at
SS), so an early macro clock helps both. The write data need the macro's
clock no later than about 5 ps after the launching register's at FF, since
the register file asks for 50 ps of hold. The trials, with the write data
pins under 10 ps of hold slack before repair (768 pins in all):

====================================================  ====================  ====================  ==========
Macro branch                                          Macros from mean, SS  Macros from mean, FF  Pins short
====================================================  ====================  ====================  ==========
1.1: ``BUFx4`` per macro on the root net              +5 to +19             about +5 to +20       about 768
one ``BUFx16f`` per column on the root net            +23 to +45            +10 to +32            not read
one ``BUFx16f`` per quarter on the root net           -12 to +27            -11 to +21            not read
one ``BUFx16f`` per quarter on the port net           -41 to +6             -22 to +21            508
trunk per side on the port net, buffer per row        -5 to +5              -5 to +6              508
the same, register tree one ``BUFx16f`` later         -29 to -19            -18 to -7             156
the same, register tree two ``BUFx16f`` later         -53 to -43            -31 to -20            0
====================================================  ====================  ====================  ==========

The clock gate in front of each macro drives the macro's 25 fF clock pin
and costs 45 to 80 ps at SS, so a macro branch with two buffers and the
gate is as slow as the register tree's three levels, and the macros at the
far end of the bank from the clock pin came last. Only a later register
tree leaves the macros ahead. The two extra stages add about 36 ps at SS
and 20 ps at FF to the bank's insertion delay on the routed bank (213.6 and
117.2 ps against 177.3 and 97.6 ps). The top's tree absorbs that in the
delay it gives each bank pin, and the top's insertion stayed where it was
(see below). The kept form is described in *Bank layout from the clock
tree to GDS*, section Clock tree.

The input registers were not moved. The bank's tree has levels of about
60 ps at SS, and one level earlier would put them past the 56 ps that
sign-off allows registers on port paths.

Delay cells
-----------

The platform bars every ``xp`` cell, the ``HBxp67`` delay cells among them,
so the repair strung ``BUFx2`` cells, two to five on a bit of the
pass-through. With the delay cells free during hold repair alone, the
bank's repair on release 1.1's clock tree inserted 1,220 cells in its two
stages against 1,417. At the top the pass-through kept about two cells a
bit. ``HB4xp67`` is kept out of the bank's repair: at 67 ps at SS for
34 ps at FF, one of them on a bank's scan input left the flat top's path
from ``scan_in[24]`` 5.1 ps short at SS, a path whose top part the bank
cannot see. A delay cell whose edge comes within a fifth of its 320 ps
slew limit is swapped for a ``BUFx2``, after one on a long wire reached
351 ps at the bank's final stage.

Top: a clock schedule for the pass-through
------------------------------------------

The pass-through's first stage (``u_passthrough.west_q``) takes its inputs
straight from ports whose minimum delay is 0 at the mean register clock.
With no reconvergence credit between the port's reference pin and the
register, the 5% derates on 215 ps of insertion at FF open about 22 ps, and
the bits stood 40 to 56 ps short before repair. A trial gave each leaf's
group of these registers its own buffer, hung on the net above the leaf
that brought them nearest 45 ps ahead of the mean at SS, within 50 ps. They
landed 17 to 32 ps ahead at SS and their cells fell from 1,270 to 615, with
the top's hold cells at 1,637 in all. But fifteen such buffers on upper
nets of the tree slowed the other branches there, the register spread grew
from 18 to 78 ps at SS, and flat timing then had requests reach a bank
3.0 ps before its mean clock and the merge registers need results 41.1 ps
after it. Budgets taken from those figures raised the bank's hold cells
from 316 to 953. The schedule was dropped; the delay cells leave about two
cells a bit instead. The second stage had over 60 ps of hold, so it was
not the limit.

The header register, the other group that ports drive directly, sits
behind a clock gate. A buffer hung on the gate's output net slowed the
whole gated branch by over 100 ps at SS in the trial, so it was left.

Top: the clock pin
------------------

The pin's buffer moved from the ECO into the clock tree stage, and beside
the pin (*Top layout through placement*, section Banks). Two rows of
14.1 um stand under the south channel in the edge margin below the banks,
with a tap at each end and a placement blockage until the tree stage
(later kept until the ECO stage's last repair: section Top: setup at SS
and the clock pin's rows). Wider
or more rows failed. Seven rows of 24 um left the global route 95 tracks
over, since the margin carries the south pins' wires to the channel. Rows
made before the pins were placed made the pin placer push ``scan_in[39]``
to the die's corner. Rows without a blockage took 335 other cells. The
buffer stands at (90.7, 0.0) um on the build at ``664b7f8``, 6 um from the
pin.
On the build before it, with the buffer 5 um from the pin, the pin's net
was 2.2 to 2.9 fF (0.7 fF of wire), against 16.5 fF in release 1.1 and
22.4 fF in release 1.0.

Top: the design repair on the global routes
-------------------------------------------

The global route stage repairs slew and load only where a pin misses.
In two builds one port net did (``scan_in[47]``, 209 um from the pin at the
die's south-east corner to its buffer, 377 ps against 320), and the repair
then buffered 10,000 to 11,000 nets over the banks; one route ended 811
tracks over. The stage now splits the far-apart nets among those over a
limit with a buffer at their middle and routes again before it looks.

Top: port buffers and the pass-through strips
---------------------------------------------

The first top sign-off of this build failed ``electrical``::

  fail port_buffers: 2 ports meet logic with no buffer or pad between: apb_pwdata[16], apb_pwdata[21]

Placement's repair had put ``rebuffer`` cells on those two ports in place of
their port buffers, and the clock tree stage's setup repair removed them
with 1,567 other buffers. The clock tree and global route stages now give
such a port a ``BUFx2`` again, where neither a buffer nor a delay cell
drives its logic (two ports at the tree, none at the global route). That
sign-off was stopped after its first twelve checks, the others of which
passed. The same build's picture showed the pass-through's placement
strips reaching down to the die's edge, because the clock pin's rows below
the south banks counted as band when the strips were drawn; they end at
the band again.

Bank budgets
------------

Flat timing of the first full build, with release 1.1's minimum port
delays in the bank (10 ps on requests, -20 ps on results), read requests
4.7 ps after the bank's mean clock and results needed 22.2 ps after it, and
the bank's own sign-off then missed hold in shift mode by up to 4.1 ps on
``req_data[108]``. The bank now counts on requests 2 ps before its mean
clock and keeps results 29 ps after it, about 7 ps from the measured
figures as in release 1.1.

Results of the build
--------------------

Both levels were built in work folders from the sources of commit
``664b7f8`` (the bank's sources are those of ``ed7187f``) and signed off
there, each level on its own, without ``--record``. This is not the
release run: ``make signoff`` from a clean checkout and ``make release``
are still to come.

The bank's sign-off passed every check but ``record``, which compares the
run's figures with ``runs/signoff.csv`` and failed because the cell area
and the wire length moved more than 2% from release 1.1's recorded row, as
a changed layout does until a recorded run updates the file::

  signoff run signoff/fis_bank.toml
    SIGNOFF FAIL fis_bank (not signed off): 28 passed; failed: record
    fail cell_area_um2: 1885.7, recorded as 1971.5 (within 39.4)
    fail wire_length_um: 1.5444e+05, recorded as 1.5822e+05 (within 3.16e+03)
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed

The top's sign-off of the build at ``664b7f8`` (work folder
``/var/cache/fis-r12/snap2``) passed 28 checks and failed two::

  signoff run signoff/fis_slice.toml
    SIGNOFF FAIL fis_slice (not signed off): 28 passed; failed: levels, record
    fail fis_bank: build/signoff/fis_bank/report.json says FAIL
    fail core_area_um2: 39843, recorded as 16869 (within 337)
    fail setup_slack_ns: 0.021346, recorded as 0.077966 (within 0.0224)
    fail wire_length_um: 6.5229e+05, recorded as 6.3462e+05 (within 1.27e+04)
    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
    PASS  mutants      2 of 2 items passed (survivor 101)

``levels`` reads the bank's own run, which failed ``record`` alone.
``record`` compares with release 1.1's row. Its core area counts the box
of the rows, which the clock pin's two rows below the south banks stretch
to the die's edge, and setup slack at SS fell from +78.0 to +21.3 ps. That
loss is traced in section Top: setup at SS and the clock pin's rows.

Top figures from its sign-off, against release 1.1's ECO'd top:

==============================  ==============  ==============
Figure                          1.1             1.2
==============================  ==============  ==============
setup slack at SS               +78.0 ps        +21.3 ps
hold slack                      +12.5 ps        +13.3 ps
cell area                       5,688.6 um2     5,643.5 um2
placed cells                    34,164          33,670
insertion delay at SS           about 397 ps    413.6 ps
port-register skew              30 ps           11.0 ps
clock-pin slew at TT            50.5 ps         39.5 ps
power at TT, workload           156.56 mW       155.25 mW
  clock tree                    2.33 mW         2.36 mW
  registers                     6.70 mW         6.46 mW
  macros (banks, memories)      140.08 mW       139.03 mW
  hold cells                    1.11 mW         0.37 mW
  other logic                   6.34 mW         7.03 mW
static drop                     1.55%           1.55%
==============================  ==============  ==============

Flat timing of the two levels (``make flat-timing``) passed in both modes
at SS and FF: setup +9.7 ps at SS and hold +11.4 ps at FF in functional
mode (release 1.1: +25.8 and +12.7 ps). The worst setup path is a scan
input of the top (``scan_in[43]``, budgeted at 40% of the period) to its
first flop across the die, which functional mode still times at the flop's
scan pin. On this layout the earliest request reaches a bank 19.3 ps after
its mean register clock, 21.3 ps inside the bank's 2 ps before it, and the
merge registers need each result 18.9 ps after it, 10.1 ps inside the
bank's 29 ps. The bank's budgets were set from an earlier build of this
work (4.7 and 22.2 ps), and they hold on this one.

Hold cells by the loads they serve (``make added-cells``, with the chains'
end points read by unit). The 1.1 column of the top is the ECO'd top that
shipped, 27 cells more than the released base's 4,366:

===========================================  ========  ========
Loads                                        1.1       1.2
===========================================  ========  ========
bank: SRAM write data and address            764       132
bank: register data inputs                   467       287
bank: scan inputs                            80        49
bank: other logic                            106       3
bank: all                                    1,417     471
top: pass-through first stage                2,640     1,592
top: header register                         569       200
top: export queue (data and scan inputs)     359       274
top: steering request register               200       5
top: merge logic                             263       208
top: other                                   362       319
top: all                                     4,393     2,598
===========================================  ========  ========

On this build the top missed its target of 2,200 hold cells by 398 (the
later builds below meet it, with 2,167). Builds of the top in
this work with small changes to the bank's repair, the global route stage,
the placement regions or the port buffers came out between 1,932 and
2,598, since the
whole top is placed and its tree built again whenever a bank view or a
stage changes. Most of what is left is the
pass-through's first stage, about three cells a bit, whose cause (the
derates against a port reference with no reconvergence credit) a clock
schedule could remove only past the port-register limit or at the cost of
the tree's balance, as above.

Bank figures from its sign-off, against release 1.1's:

==============================  ==============  ==============
Figure                          1.1             1.2
==============================  ==============  ==============
setup slack at SS               +32.3 ps        +35.1 ps
hold slack                      +6.3 ps         +10.7 ps
cell area                       1,971.5 um2     1,885.7 um2
placed cells                    13,187          12,195
insertion delay at SS           177 ps          212 ps
register skew                   23 ps           14.5 ps
power at TT, workload           33.67 mW        33.40 mW
  clock tree                    1.23 mW         1.27 mW
  registers                     4.14 mW         4.14 mW
  macros                        25.66 mW        25.66 mW
  hold cells                    0.63 mW         0.09 mW
  other logic                   2.01 mW         2.25 mW
static drop                     0.17%           0.14%
==============================  ==============  ==============

Power by group comes from ``make power-groups``: sign-off's own clock,
register, macro and combinational figures, with the hold cells' share of
the combinational group summed from sign-off's per-instance table.

Top: setup at SS and the clock pin's rows
-----------------------------------------

Sign-off's worst setup path at SS on the build at ``664b7f8`` ran from
``scan_in[43]`` (a south-edge pin at x = 188.8 um) to the scan input of
``u_cusum.stage3_high_q[4]``, at +21.3 ps, through nine buffers that
stood in turn near x = 104 and x = 176 um in the band: about 700 um of
wire between ends 186 um apart. Release 1.1 had two buffers there.
The next paths were ``scan_in[46]`` (+56.3 ps) and the CUSUM's history to
result registers (+59.3 ps). Two causes were read from the stage logs and
the stage DEFs:

- Once the tree stage took the blockage off the clock pin's rows, its
  design repair put 51 buffers of south-edge ports' nets there, between
  x = 88.8 and 102.7 um at the die's edge and up to 100 um from their pins
  (``scan_in[46]`` ran from x = 189.2 um to a buffer at 92.4 um and back
  east in the band).
- The ECO stage's routed repair then found 259 pins over its slew margin
  (release 1.1: 144, mended in one round) and ran 23 rounds. In each
  round the legaliser moved some of its new buffers 120 to 127 um, from
  over a south bank into the band, and those nets grew again. Its setup figure fell
  from +45.3 to +3 ps, by 44 ps in one kept round.

The tree stage now fixes the pin's buffer and lays the blockage again
around it, and the ECO stage takes it off only after its last repair, so
that fillers close the rows (commit ``fddda7a``). On a work build of these
scripts, the tree stage's design repair inserted 61 buffers (432 before)
and its setup repair 105 (625), and the routed repair met 141 pins and
ended after one round. That round, aimed at 0 ps of setup slack, put two
``BUFx3`` in a row (fanouts 11 and 9) on a net of the core reset's fan-out
in the export queue, and the flow's worst slack fell from +71.7 to
+33.3 ps (``u_core_reset.rst_q`` to ``exp_data[271]``). Aimed at 40 ps, it
ended at +54.3 ps with the same cell count and area.

``signoff run signoff/fis_slice.toml --only timing`` on that work build
(before the change that only lets fillers into the pin rows)::

  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed

Its worst setup path at SS in functional mode is the CUSUM's
``sweep2_gap_q[0]`` to ``sweep3_high_q[23]`` at +81.2 ps, and its worst
hold at FF +12.9 ps. The top's cell area in the flow's figures fell from
5,643.5 to 5,620.2 um2. Its hold cells rose from 2,598 to 2,795: the
header register's from 191 to 411 and the pass-through's first stage's
fell from 1,585 to 1,490. The header data pins are on the south edge, and
the detours had delayed their paths by as much as the hold repair now does.

Top: larger delay cells
-----------------------

A third attempt at the top's hold cells gave its two hold repairs only the
two largest delay cells, ``HB3xp67`` and ``HB4xp67``, which give the most
delay for their area (at FF 33 ps for 0.087 um2 and 42 ps for 0.102 um2,
against 18 ps for 0.058 um2 of ``HB1xp67``), so that a pass-through bit
might take two cells in place of three. On the build at ``664b7f8`` the
tree stage's repair then inserted 1,282 cells (1,289 with all four delay
cells) and the global route stage's 1,244 (1,253), the cell area at global
route rose from 5,658.7 to 5,693.0 um2, and hold missed by 7 to 9 ps after
the stage's last route. The count hardly moved, so the trial was dropped.

Top: the ports' wires and the Liberty view
------------------------------------------

The hand-off of the build with the pin rows closed (``make handoff``, work
folder ``/var/cache/fis-r12/exphb``) failed the top's Liberty check at SS::

  FAIL liberty_flat: fis_slice SS: input hold at hdr_data[27]: flat -187.7 ps, view -176.4 ps, +11.3 ps
  FAIL liberty_flat: fis_slice SS: input hold at hdr_data[58]: flat -232.1 ps, view -222.0 ps, +10.0 ps

The view reads a port's wire as one load of 31 fF, and flat timing as a
wire: the port's edge was 88.4 ps in the view's session and 102.7 ps in
flat timing, and 120.3 ps at the far end, where ``hdr_data[27]`` met a
``HB3xp67`` that the hold repair had put on the port's net (101.1 ps of
delay). Grouped by the port net's first cell, the view read hold better
than flat timing by these amounts (ps; positive where the view reads
better):

=============================  =====  ======  ======
Ports, first cell              Ports  Mean    Most
=============================  =====  ======  ======
``hdr_data``, delay cell       244    +5.6    +11.3
``hdr_data``, buffer           12     +5.0    +7.1
``pt_in_*``, delay cell        346    -0.2    -0.1
``pt_in_*``, buffer            230    -0.2    -0.1
``scan_in``, buffer            48     +3.5    +6.7
=============================  =====  ======  ======

The south edge's pins lie 118 um or more below the band, and the west
edge's beside it. An input port whose wire reaches a load 50 um or more
from its pin now keeps its buffer as the net's one load during hold
repair (348 ports), with the delay cells behind it. With that, the same
check read at most +8.3 ps at SS and passed at both corners. The header
register then needed more cells of its own, since its port buffers no
longer became delay cells: the top's hold cells rose to 3,082 with the
global route's repair still in.

Top: hold on the global routes
------------------------------

Hold was repaired at the tree stage and again on the global routes. The
clock figures of the three stages of that build, at SS and FF:

============  ===================  ===================  =====================
Stage         Insertion, SS (ps)   Insertion, FF (ps)   Registers, FF (ps)
============  ===================  ===================  =====================
tree          407.0                235.4                228.8 to 244.5
global route  445.0                265.2                250.9 to 275.6
routed        406.8                237.6                230.9 to 247.3
============  ===================  ===================  =====================

The global routes' estimate puts the clock 38 ps later at SS and 30 ps at
FF than the tree stage's estimate and the extraction of the routed wires,
which agree within 1 ps, and spreads the registers over 25 ps against 16.
Its hold repair inserted 1,755 cells, most at the header and pass-through
port registers, whose references are the registers' mean. With no hold
repair on the global routes, the routed wires left 206 endpoints short by
up to 18.8 ps, and the ECO stage's repair on the extracted wires mended
them with 875 cells in one round (commit ``2abd816``). On that work build
(``/var/cache/fis-r12/expgrt``):

- hold cells at the top 2,167 (pass-through first stage 1,242, header
  register 527), cell area 5,599.6 um2 in the flow's figures;
- ``signoff run signoff/fis_slice.toml --only timing``: parasitics,
  electrical, slack and corners passed; worst setup at SS +82.6 ps (the
  CUSUM's ``sweep2_gap_q[0]`` to ``sweep3_high_q[23]``), worst hold at FF
  +8.3 ps (scan neighbours in the pass-through's first stage);
- ``make flat-timing`` passed in functional mode: setup +26.0 ps at SS,
  hold +9.8 ps at FF;
- no port net of 50 um or more ends at a delay cell.

The release run builds this commit from a clean checkout; its figures are
in the release record.

What was not run: the hand-off views and their checks, the scan flush,
the four-state run and the bench on the new netlists, and the release
bars. They run in the release's ``make signoff``.
