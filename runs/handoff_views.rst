Hand-off Liberty views against flat timing
==========================================

The hand-off holds a Liberty view of each level at SS, TT and FF. Each view
is checked at SS and FF against flat timing of the routed top with its four
banks, pin by pin: every pin that both sessions time is judged for setup and
hold. A view may read 10 ps better or 20 ps worse than flat timing, and no
pin has a limit of its own.

The figures here come from the ``eco-handoff`` step of the clean-checkout
``make signoff`` of release 1.1 at ``eeae1a9`` (run record *Release 1.1*):
the ECO'd top with its clock buffer near the ``core_clk`` pin
(``build/eco/fis_slice``) and the unchanged bank. The step's check
reports are ``build/handoff/fis_slice/checks/liberty_SS.rpt`` and the
three like it.

Result
------

A difference is the view's slack less the flat slack, so a positive value
means that the view reads better.

=========  ============  =====  ==========  =========  =========  =======
View       Ports         Timed  Least diff  Mean diff  Most diff  Outside
=========  ============  =====  ==========  =========  =========  =======
bank SS    input setup   1032   +0.7 ps     +0.8 ps    +0.9 ps    0
bank SS    input hold    1032   -9.9 ps     -1.1 ps    -1.0 ps    0
bank SS    output setup  1584   -2.9 ps     -1.9 ps    -1.3 ps    0
bank SS    output hold   1584   +0.5 ps     +1.0 ps    +1.9 ps    0
bank FF    input setup   1032   +0.6 ps     +0.7 ps    +0.8 ps    0
bank FF    input hold    1032   -5.4 ps     -1.1 ps    -0.9 ps    0
bank FF    output setup  1584   -1.8 ps     -1.4 ps    -1.0 ps    0
bank FF    output hold   1584   +0.5 ps     +0.8 ps    +1.3 ps    0
top SS     input setup   874    -10.3 ps    +3.6 ps    +5.7 ps    0
top SS     input hold    873    -18.1 ps    -5.0 ps    +3.5 ps    0
top SS     output setup  1040   -15.5 ps    -7.1 ps    -6.8 ps    0
top SS     output hold   1040   -9.7 ps     +5.2 ps    +5.5 ps    0
top FF     input setup   874    -7.2 ps     +2.8 ps    +4.5 ps    0
top FF     input hold    873    -7.7 ps     -3.8 ps    +2.0 ps    0
top FF     output setup  1040   -10.3 ps    -5.5 ps    -5.1 ps    0
top FF     output hold   1040   -2.7 ps     +4.3 ps    +4.6 ps    0
=========  ============  =====  ==========  =========  =========  =======

All four views pass, and ``make eco-handoff`` copies every view into the
hand-off. The top's views read at most 5.7 ps better than flat timing, and
at most 18.1 ps worse.

The release 1.1 layout without the pin buffer (the clean-checkout run at
``d22a775``) gave the same bank rows within 0.1 ps and these top rows:

=========  ============  =====  ==========  =========  =========  =======
View       Ports         Timed  Least diff  Mean diff  Most diff  Outside
=========  ============  =====  ==========  =========  =========  =======
top SS     input setup   874    -10.5 ps    +8.3 ps    +10.7 ps   576
top SS     input hold    873    -18.0 ps    -10.0 ps   +0.9 ps    0
top SS     output setup  1040   -15.2 ps    -12.6 ps   -7.2 ps    0
top SS     output hold   1040   -9.7 ps     +10.0 ps   +10.5 ps   1006
top FF     input setup   874    -7.2 ps     +4.7 ps    +6.6 ps    0
top FF     input hold    873    -8.3 ps     -5.9 ps    +0.9 ps    0
top FF     output setup  1040   -10.1 ps    -7.8 ps    -6.3 ps    0
top FF     output hold   1040   -2.7 ps     +6.2 ps    +6.6 ps    0
=========  ============  =====  ==========  =========  =========  =======

The top's SS view then failed on 1,582 pins by at most 0.7 ps, for the
cause given below. Before the changes of this record the bank's SS view
failed on 8 pins (-34.8 ps) and the top's ``core_rst_n`` read 334.6 ps (SS)
and 185.6 ps (FF) better than flat timing.

Bank hold at ``req_valid`` and ``core_rst_n``
---------------------------------------------

The bank's SS view read hold at ``req_valid`` and ``core_rst_n`` of each
bank 31 to 35 ps worse than flat timing. The view was right and the flat
figure was not. In the flat session the slack property of the first cell
inside ``u_bank0`` behind ``req_valid`` gave 297.1 ps, while the timer's
own report of the worst path through that pin gave 266.4 ps, and the
bank's view gave 265.4 ps. The two differ by twice the 15.6 ps of clock
reconvergence pessimism removed on that path. With the removal off, the
property and the path report agree at every probed pin:

=======================  ============  ===========  ============  ===========
Flat session at SS       Pin, removal  Path,        Pin, removal  Path,
                         on            removal on   off           removal off
=======================  ============  ===========  ============  ===========
``u_bank0/req_valid``    297.1 ps      266.4 ps     250.8 ps      250.8 ps
``u_bank0/core_rst_n``   470.1 ps      449.0 ps     433.4 ps      433.4 ps
``u_bank1/req_valid``    231.9 ps      198.8 ps     183.1 ps      183.1 ps
``u_bank0/req_data[5]``  246.7 ps      246.7 ps     231.0 ps      231.0 ps
=======================  ============  ===========  ============  ===========

Timing every pin by its own path report took 0.77 s a pin, about two hours
a session. ``scripts/liberty_vs_flat.tcl`` therefore times each session
without the pessimism removal. Both sessions give up the same credit, since
the clock path common to a boundary path's launch and capture lies in the
top's tree in each. Both bank views then pass.

``core_rst_n`` at the top
-------------------------

The SDC bounds ``core_rst_n`` with ``set_max_delay 1120
-ignore_clock_latency``. A view's setup arc is the data delay less the
capture register's clock latency inside the block, about 250 ps at SS for
the reset synchronizer, so the view credited a latency that the bound does
not grant. ``flow/top/views.tcl`` now writes a second model in the same
corner session for every input that such a bound names. That model has
ideal clocks whose transition is the largest at the clock pins that the
input reaches (61.2 ps at SS, 29.5 ps at FF, at the synchronizer's first
stage), so its setup arc is the data delay and the setup time.
``scripts/liberty_ports.py`` then copies those inputs' pin groups and the
table templates that they name into the view. ``core_rst_n`` now reads
2.8 ps (SS) and 3.4 ps (FF) worse than flat timing.

Clock pin of the top's SS view
------------------------------

Without the pin buffer, every core port of the top's SS view was off by
about 10 ps in the direction of a clock that reaches the registers late:
inputs read better for setup and worse for hold, outputs worse for setup
and better for hold. At FF the same pattern was about 6 ps. The
pass-through inputs have almost no wire between pin and input buffer
(0.2 fF at ``pt_in_data[0]``) and still read +10.5 ps, so the offset came
from the clock pin.

``core_clk`` reached the root buffer of the tree through 22.4 fF of routed
wire, 161 um from the pin on the south edge to the middle of the die. In
flat timing the SDC's ``BUFx4`` drives that RC net as one load. The view
carries the wire inside its tables, timed from an ideal ramp at the pin,
and the check's session adds the driver into the pin's lumped capacitance.
A flat session with the ``core_clk`` and ``apb_pclk`` nets lumped (their
wire capacitance set as a load, without resistance) moved the other way by
about 20 ps (inputs +28.9 ps, outputs -36.5 ps against the view). The
wire's resistance thus delayed the clock about 20 ps in flat timing and
about 30 ps in the view, which times the ramp and the wire on their own.
No view written from a lumped pin can carry the driver's interaction with
that wire. Neither an input transition nor a driving cell on the clock port
changes the written view, whose tables are indexed by the transition at the
pin. The offset shrinks with the wire, as the bank shows: its clock pin
drives its root buffer directly, and its views are within 1 ps at nearly
every pin.

The ECO stage (``flow/top/functional_eco.tcl``) therefore puts a buffer near
the pin. Two forms were tried on the released base, each as the whole ECO
stage run by hand in a scratch folder:

==========================  ==============  ===========  =============  ==============
ECO stage variant           Cells added /   Cells moved  Bank offsets   Top SS view,
                            resized                      at SS          most better
==========================  ==============  ===========  =============  ==============
without a pin buffer        400 / 9         9            -20.6 to +2.1  +10.7 ps
(release 1.1 at d22a775)
root buffer moved towards   1,099 / 160     515          -7.0 to +15.7  not written
the pin
new buffer near the pin,    422 / 28        19           -20.3 to +2.4  +5.7 ps
driving the old root
==========================  ==============  ===========  =============  ==============

Moving the root buffer towards the pin changed the wires from the root to
its seven children, which shifted the banks' clocks against each other by
up to 13.6 ps, and the routed repair then inserted 707 hold
buffers. A new buffer of the root's size in the row nearest the pin
(``clkbuf_pin_core_clk``, ``BUFx16f_ASAP7_75t_R``) leaves the tree below
the root as it was, and only delays every sink by its own delay: the
insertion delay from the pin with no driver rises from 343.7 to 367.8 ps
at SS and from 198.8 to 212.1 ps at FF (the view sessions' reports). That
form is the one in the flow. The top's SS view then reads the core ports
3.6 ps better on average and 5.7 ps at most, within the limit. The banks
fill the south edge and the channel between them has no rows, so the
nearest row is the band's lowest and the buffer stands 122 um above the
pin, at (90.9, 122.6) um. The pin therefore still drives 16.5 fF of wire,
against 22.4 fF before, and the offset that remains, about 5 ps, comes from
it. Only a row near the pin, or the pin moved under the band, would take
it further down; both change the floorplan.

Bad views
---------

``make handoff-liberty-bad`` checks two bad views with the check as changed
here: the top's SS view with every clock-to-output 60 ps short, and the
bank's FF view with the clock-to-output of ``rsp_exp_data[7]`` alone 15 ps
short. Both must fail, and the clean-checkout run shows it
(``eco-handoff-bad`` in :doc:`release_1_1`).

Not checked
-----------

- TT views are not compared with flat timing.
- The top's view in shift mode is not compared with flat timing, since the
  views hold the functional constraints.
- The per-pin path report was run on 57 bank pins and on the four pins of
  the table above, not on every pin.
