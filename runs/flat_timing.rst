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
