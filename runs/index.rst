Runs
====

One row per run that decided something. Slack in ps, setup at SS and hold
at FF unless the record says otherwise; overflow in global-route tracks or
edges; DRC is the router's marker count, or sign-off's where it ran. Each
record holds the report lines behind its figures.

===========================  =========  ===================  ======  =====  ======  ========  =======  ============
Record                       Level      Stage reached        WNS     TNS    Hold    Overflow  DRC      Cell area
===========================  =========  ===================  ======  =====  ======  ========  =======  ============
``synthesis.rst``            bank       synthesis            -16     n/a    n/a     n/a       n/a      10,547 cells
``synthesis.rst``            top        synthesis            -69     n/a    n/a     n/a       n/a      21,437 cells
``bank_placement.rst``       bank       detailed placement   +52     0      n/a     0         n/a      1,900 um2
``bank_route.rst``           bank       GDS and views        +25     0      +9      0         0        2,038 um2
``bank_signoff.rst``         bank       sign-off (PASS)      +33.7   0      +11.4   0         0        2,038 um2
``top_placement.rst``        top        detailed placement   +75     0      n/a     832       n/a      48.0% of band
``top_route.rst``            top        GDS                  +46     0      +8      0         548      56.0% of band
``top_signoff.rst``, first   top        sign-off (FAIL)      +63.5   0      -16.3   0         548/10   38,858 cells
``top_route_upright.rst``    top        GDS                  +81     0      +4      0         0        38.9% of band
``top_signoff.rst``, second  top        sign-off (FAIL, ir)  +88.3   0      +3.2    0         0        39,166 cells
``flat_timing.rst``          both       flat timing          +25.5   0      +4.1    n/a       n/a      n/a
``top_ir.rst``               top        drop analysis        n/a     n/a    n/a     n/a       n/a      5.42% drop
``mutants.rst``              both       mutant check         n/a     n/a    n/a     n/a       n/a      n/a
``top_grid.rst``             top        GDS, drop (g2)       +51     0      +11     0         0        1.55% drop
``hold_and_ties.rst``        bank       sign-off (record)    +32.3   0      +6.3    0         0        1,971 um2
``hold_and_ties.rst``        top        sign-off (PASS)      +78.0   0      +12.5   0         0        34,034 cells
``release.rst``              bank       sign-off (PASS)      +32.3   0      +6.3    0         0        13,187 cells
``release.rst``              top        sign-off (PASS)      +78.0   0      +12.5   0         0        34,034 cells
``release.rst``              both       flat timing          +25.8   0      +12.7   n/a       n/a      n/a
``release_1_1.rst``          top        ECO sign-off (PASS)  +77.8   0      +12.5   0         0        34,142 cells
``release_1_1.rst``, first   top (ECO)  sign-off, hand-off   +77.8   0      +12.5   0         0        34,142 cells
``release_1_1.rst``, whole   bank       sign-off (PASS)      +32.3   0      +6.3    0         0        13,187 cells
``release_1_1.rst``, whole   top (ECO)  sign-off (PASS)      +78.0   0      +12.5   0         0        34,164 cells
``release_1_1.rst``, whole   both       flat timing (ECO)    +25.8   0      +12.7   n/a       n/a      n/a
``handoff_views.rst``        both       hand-off views       n/a     n/a    n/a     n/a       n/a      top SS +5.7
``hold_recovery.rst``        bank       sign-off (record)    +35.1   0      +10.7   0         0        1,886 um2
``hold_recovery.rst``        top        sign-off (FAIL)      +21.3   0      +13.3   0         0        33,670 cells
``hold_recovery.rst``        both       flat timing          +9.7    0      +11.4   n/a       n/a      n/a
``hold_recovery.rst``, rows  top        sign-off timing      +81.2   0      +12.9   0         0        5,620 um2
``hold_recovery.rst``, grt   top        sign-off timing      +82.6   0      +8.3    0         0        5,600 um2
``hold_recovery.rst``, grt   both       flat timing          +26.0   0      +9.8    n/a       n/a      n/a
``release_1_2.rst``          bank       sign-off (PASS)      +35.1   0      +10.7   0         0        12,195 cells
``release_1_2.rst``          top        sign-off (PASS)      +82.6   0      +8.3    0         0        32,158 cells
``release_1_2.rst``          both       flat timing          +26.0   0      +9.8    n/a       n/a      n/a
``release_1_2.rst``          both       hand-off views       n/a     n/a    n/a     n/a       n/a      top SS +9.6
``grade_1ghz.rst``, 1.2      bank       sign-off at 1 GHz    -84.9   n/a    +10.7   0         0        1,886 um2
``grade_1ghz.rst``, 1.2      top        sign-off at 1 GHz    -37.4   n/a    +8.3    0         0        5,541 um2
``grade_1ghz.rst``           bank       sign-off at 1 GHz    +20.9   0      +8.2    0         n/a      674 hold
``grade_1ghz.rst``, first    top        sign-off at 1 GHz    +61.6   0      +11.2   0         n/a      2,328 hold
``grade_1ghz.rst``, SPEF     top        sign-off at 1 GHz    +58.5   0      +12.7   0         n/a      2,177 hold
``grade_1ghz.rst``, rows     top        sign-off at 1 GHz    +29.0   0      +11.6   0         0        1,693 hold
``grade_1ghz.rst``, BUFx4    top        sign-off at 1 GHz    +31.6   0      +12.5   0         n/a      1,753 hold
``grade_1ghz.rst``, rows     top        hand-off views       n/a     n/a    n/a     n/a       n/a      top SS +7.2
``release_1_3.rst``          bank       sign-off (PASS)      +80.9   0      +8.2    0         0        12,426 cells
``release_1_3.rst``          top        sign-off (PASS)      +114.1  0      +12.4   0         0        32,328 cells
``release_1_3.rst``, 1 GHz   bank       sign-off (PASS)      +20.9   0      +8.2    0         0        12,426 cells
``release_1_3.rst``, 1 GHz   top        sign-off (PASS)      +48.1   0      +12.4   0         0        32,328 cells
``release_1_3.rst``          both       flat timing          +109.6  0      +11.5   n/a       n/a      n/a
``release_1_3.rst``, 1 GHz   both       flat timing          +20.8   0      +11.5   n/a       n/a      n/a
``release_1_3.rst``          both       hand-off views       n/a     n/a    n/a     n/a       n/a      top SS +4.9
``release_1_4.rst``          bank       sign-off (PASS)      +80.9   0      +8.2    0         0        12,426 cells
``release_1_4.rst``          top        sign-off (PASS)      +124.5  0      +10.7   0         0        33,233 cells
``release_1_4.rst``, 1 GHz   bank       sign-off (PASS)      +20.9   0      +8.2    0         0        12,426 cells
``release_1_4.rst``, 1 GHz   top        sign-off (PASS)      +58.5   0      +10.7   0         0        33,233 cells
``release_1_4.rst``          both       flat timing          +113.2  0      +10.8   n/a       n/a      n/a
``release_1_4.rst``, 1 GHz   both       flat timing          +20.8   0      +10.8   n/a       n/a      n/a
``release_1_4.rst``          both       hand-off views       n/a     n/a    n/a     n/a       n/a      top SS +4.5
``release_1_5.rst``, first   top        sign-off (FAIL)      +125.3  0      +11.3   0         n/a      equiv
``release_1_5.rst``          bank       sign-off (PASS)      +80.9   0      +8.2    0         0        12,426 cells
``release_1_5.rst``          top        sign-off (PASS)      +109.3  0      +11.3   0         0        40,427 cells
``release_1_5.rst``, 1 GHz   bank       sign-off (PASS)      +20.9   0      +8.2    0         0        12,426 cells
``release_1_5.rst``, 1 GHz   top        sign-off (PASS)      +43.3   0      +11.3   0         0        40,427 cells
``release_1_5.rst``          both       flat timing          +108.7  0      +11.4   n/a       n/a      n/a
``release_1_5.rst``, 1 GHz   both       flat timing          +20.8   0      +11.4   n/a       n/a      n/a
``release_1_5.rst``          both       hand-off views       n/a     n/a    n/a     n/a       n/a      top SS +4.0
``clean_machine.rst``        bank       sign-off (PASS)      +80.9   0      +8.2    0         0        12,426 cells
``clean_machine.rst``        top        sign-off (PASS)      +109.3  0      +11.3   0         0        40,427 cells
``clean_machine.rst``        both       flat timing          +108.7  0      +11.4   n/a       n/a      n/a
===========================  =========  ===================  ======  =====  ======  ========  =======  ============

Synthesis slack is the synthesis tool's own estimate with ideal clocks and
fan-out wires; placement slack uses ideal clocks. The main figures of the
last whole sign-off of each level are in ``signoff.csv``, written by
``signoff run --record``.

The ``release_1_1.rst`` rows marked whole are the clean-checkout run at
``eeae1a9``, with the clock buffer near the ``core_clk`` pin; the row marked
first is the earlier clean-checkout run at ``d22a775``, whose hand-off
failed on the top's SS view. The last column of the hand-off row is the
most that any pin of the top's SS view reads better than flat timing.

The ``hold_recovery.rst`` rows are the release 1.2 layout built and signed
off level by level in work folders (bank at ``ed7187f``, top at
``664b7f8``), not from a clean checkout. The bank's run failed ``record``
alone, as a changed layout does against the recorded figures, and the
top's failed ``levels`` (through the bank's run) and ``record``. The rows
marked rows and grt are later work builds of the top (clock pin's rows
closed after the tree stage, commit ``fddda7a``; then no hold repair on
the global routes, commit ``2abd816``), judged by sign-off's timing checks
alone (``--only timing``) and flat timing; their cell area is the flow's
final figure.

The ``release_1_2.rst`` rows are the clean-checkout run at ``2abd816``.
The last column of its hand-off row is the most that any pin of the top's
SS view reads better than flat timing (``hdr_data[1]``, input hold).

The ``grade_1ghz.rst`` rows marked 1.2 are release 1.2's databases timed
under the 1 GHz configurations; the other rows of that record are 1 GHz
work builds, judged at the 1 GHz grade, whose last column counts the
top's or the bank's hold-repair cells (``make added-cells``). The
``release_1_3.rst`` rows are the clean-checkout run at ``3bc0c5e``; the
rows marked 1 GHz are the same databases under the 1 GHz configurations.
The last column of its hand-off row is the most that any pin of the top's
SS view reads better than flat timing (an output's hold).
The ``release_1_4.rst`` rows are the clean-checkout run at ``bbeb2c8``,
read the same way, and so are the ``release_1_5.rst`` rows of the run at
``2b6ac71``. Its first row is the work build's first top, whose
equivalence check failed on ``exp_data[256]`` (section Layout of that
record). The ``clean_machine.rst`` rows are the clean-checkout run at
``9234447`` on a machine without ``rumur`` installed, read the same way;
its 1 GHz figures equal release 1.5's too.
