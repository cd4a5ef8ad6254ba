Flat timing across the levels, first run
========================================

``make flat-timing`` read the routed top (``build/fis_slice/10_final.v`` and
its SPEF) with the routed bank's netlist and SPEF under each of the four
bank instances, in one OpenSTA session per corner and mode, with the top's
constraints and propagated clocks. Every loaded net carried parasitics (0
nets without, of the 173 drivers that the count lists). The layout is the
one of ``runs/top_signoff.rst``.

==========  ==========  ===========  ==========
Corner      Mode        Setup WNS    Hold WNS
==========  ==========  ===========  ==========
SS          func        +25.5 ps     +18.6 ps
FF          func        +337.1 ps    +7.6 ps
SS          shift       +1,215.9 ps  +23.9 ps
FF          shift       +1,595.1 ps  +10.2 ps
==========  ==========  ===========  ==========

TNS is 0 in every session, so the check passes. The flat setup slack at SS
is 8 ps below the bank's own +33.7 ps, because paths inside a bank now see
the top's clock arrival at its pin. The typical corner was not run, and the
constraints set no clock-path slew limit, so none is measured.

Second run, upright memories
----------------------------

The same command on the routed top with upright CUSUM memories
(``runs/top_route_upright.rst``), again with every loaded net annotated:

==========  ==========  ===========  ==========
Corner      Mode        Setup WNS    Hold WNS
==========  ==========  ===========  ==========
SS          func        +25.5 ps     +20.6 ps
FF          func        +362.3 ps    +4.1 ps
SS          shift       +1,245.4 ps  +27.1 ps
FF          shift       +1,607.7 ps  +9.2 ps
==========  ==========  ===========  ==========

It passes. Hold at FF in func mode is the smallest margin, 4.1 ps, against
the 4 to 6 ps by which flat hold inside a bank can read worse than the bank
alone, so it is the first figure to watch after any change at either level.

Boundary figures and pessimism removal
--------------------------------------

``scripts/flat_timing.tcl`` also writes each bank pin's boundary figure:
the earliest arrival at an input, and at an output the hold requirement of
the top's loads, as the arrival less the slack property of the bank's
driving pin. The hand-off check found that the timer's slack property at a
pin upstream of its endpoints can read up to twice the clock reconvergence
pessimism better than the worst path through the pin (run record
*Hand-off Liberty views against flat timing*). Input figures use arrivals
alone and cannot be touched by that. For the output figures, a session run
by hand with the commands of ``make flat-timing`` at FF in ``func`` mode,
on the ECO'd top of the release 1.1 layout with the pin buffer (the DEF of
the clean-checkout run at ``eeae1a9``), compared the property with the
worst path through the driving pin (``find_timing_paths -through``) at the
three outputs with the lowest figures:

==============================  =============  ==============  ==========
``u_bank0`` output, fall edge   Pin slack      Worst path      Figure
==============================  =============  ==============  ==========
``rsp_verdict[8]``              49.32 ps       49.32 ps        -21.9 ps
``rsp_verdict[4]``              50.23 ps       50.23 ps        -20.9 ps
``rsp_exp_data[145]``           61.28 ps       61.28 ps        -20.1 ps
==============================  =============  ==============  ==========

The worst path through each of these pins ends on the falling edge, and
there the property and the path agree, so the output figures are not
optimistic at the pins that set the bank's result hold need. The lowest
figure of the session is -22.2 ps (``rsp_verdict[8]``, rising edge; the
released top gave the 22.3 ps of the integration notes, section Ports).
The rising edges' properties were not compared with paths of their own,
since the probe took the worst path of either edge. With the pessimism
removal off the same figure reads -33.0 ps, since the clock path shared by
launch and capture in the top's tree then keeps its early and late
derates. Only these three pins were probed.
