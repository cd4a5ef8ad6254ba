Mutant survivors
================

Sign-off's mutant check inverts or sticks one bit of the RTL at a time and
runs the twelve sign-off runs of the testbench on each copy. The bank is
mutated as ``dut.u_bank0`` inside the top's bench. The last whole runs left
eight survivors in the bank and one in the top. Each is answered here by a
proof, or stays a survivor with its reason. The patches in ``tb/mutants``
apply each mutant to a scratch copy of the RTL, so that you can repeat every
proof and bench run below.

Survivors and outcomes
----------------------

=====  =====  =============================================  ================================
No.    Level  Mutant (instance in the bank)                  Outcome
=====  =====  =============================================  ================================
1      bank   ``g_way[0].u_key_low`` write gate,             proved, unit, exit 0 in 78 s
              ``enable | rst_n``
9      bank   ``g_way[1].u_key_high`` read gate,             proved, unit, exit 0 in 63 s
              ``enable | rst_n``
20     bank   ``g_way[1].u_state_high`` read gate,           proved, unit, exit 0 in 62 s
              ``enable | rst_n``
91     bank   ``g_way[1].u_count_low`` write gate,           proved, unit, exit 0 in 73 s
              ``enable | rst_n``
98     bank   ``g_way[0].u_key_high`` read gate,             proved, unit, exit 0 in 62 s
              ``enable`` alone
105    bank   ``g_way[1].u_key_low`` read gate,              proved, unit, exit 0 in 65 s
              ``enable`` alone
107    bank   ``g_way[1].u_count_high`` read gate,           proved, unit, exit 0 in 64 s
              ``enable`` alone
5      bank   ``g_way[1].u_count_low`` macro, ``ren_in``     survivor, proof undecided
              stuck at 1                                     after 1,490 s
101    top    ``u_settings_send.quiet_over`` inverted        survivor, changes only what the
                                                             specification leaves free
=====  =====  =============================================  ================================

Clock gates of the register files
---------------------------------

Each register file (``fis_sram_128x64``) gates its read and write clocks
with its own enables, and holds each gate open during reset so that any
register behind it sees the reset. Only the macro sits behind these gates,
and the macro acts at an edge only when its own ``ren_in`` or ``wen_in``
is high, which are the gates' enables. The mutants either add clock pulses
out of reset at which the macro does nothing, or drop the pulses during
reset at which it would have done nothing. They change the macro's clock
pins and its power, and nothing else.

``make mutant-proof-NN`` builds the mutated unit from its patch with the
open synthesis (the macro's model ``sim/fakeregfile_128x64.sv`` inside, in
the kit's cells) and proves it against the unit of the RTL with the
equivalence checker, as ``make bank-equiv`` calls it. No input is held,
``test_mode`` included. Because the unit's outputs are equal for every
input sequence, no port of the bank or of the top can see the mutant. One
proof reads::

  mutant 98: proof of fis_sram_128x64 against the RTL
  equiv: PASS, build/tbwork/mutants/98/netlist.v equals its RTL
  mutant 98: proof exit 0 after 62 s

The proof must fail on a mutant that changes the unit.
``make mutant-proof-bad`` runs it on mutant 104, whose read gate is stuck
closed and which the bench catches (``test=backpressure``), and passes only
when that proof fails.

Read enable stuck at 1
----------------------

With ``ren_in`` of one macro stuck at 1, the macro also reads during reset,
because its read gate is open then. The read data feed the compare stage,
whose decision registers load every cycle, so they differ from the design's
after a reset. Nothing leaves the bank from them, though. ``read_valid``,
``decide_valid``, ``write_enable`` and ``result_valid`` stay low until a
request's own read has replaced the data, and the results are zero while
``rsp_valid`` is low. No test can catch it.

The proof needs the whole bank with all twelve macro models, about 610,000
cells. ``make mutant-proof-5`` failed::

  mutant 5: proof of fis_bank against the RTL
  equiv: FAIL, build/tbwork/mutants/5/netlist.v is not proved equal to its RTL
  mutant 5: proof exit 1 after 1490 s

The equivalence checker gave no answer within its budget of 1,500 s, and
found no partner in the netlist for any of the reference's memory registers,
which the open synthesis names otherwise. An undecided proof is no proof,
so mutant 5 stays a survivor.

Quiet period of the settings copy
---------------------------------

The settings copy from the APB domain to the core has no quiet period
(``QUIET_CYCLES`` 0), so ``quiet_over`` is 1 from reset on. Inverted, it is
0 during an APB reset and in the first cycle after it. The held word then
stays unchanged during the reset, and the first copy after the reset starts
one APB cycle later. A probe of the bench on both RTL copies, timed from
the rise of ``apb_pready`` after each APB reset of ``test=reset_apb``, gave:

==================  ===============================
RTL                 New settings in the core after
==================  ===============================
design              12.3 to 13.4 ns
mutant 101          22.3 to 23.3 ns
==================  ===============================

The specification allows 10 APB cycles (100 ns) and leaves free which header
first sees a new value. A test that failed on the mutant would be stricter
than the specification, and the mutant is not equivalent either, so it
stays a survivor. ``make mutant-sim-101`` runs every bench run on it, and
all of them pass.

Figures
-------

The sign-off runs are the twelve of ``design.json``. The reset runs added to
the bench at the same time (``reset_core_phase``, ``reset_both_phase``,
``reset_start`` and the listed miss ``reset_apb_phase``) are run by
``make sim`` and ``make sim-misses`` only, because ``design.json`` already
holds the twelve runs that sign-off allows. Sign-off drew the same mutants
both times, with the same verdicts.

=====  =======  ===========  ===========  ==================================
Level  Draw     Before       After        Caught or proved after
=====  =======  ===========  ===========  ==================================
bank   all      26 of 30     26 of 30     29 of 30 (1, 9 and 20 proved here)
bank   control  16 of 20     16 of 20     20 of 20 (91, 98, 105 and 107
                                          proved here)
top    all      30 of 30     30 of 30     30 of 30
top    control  19 of 20     19 of 20     19 of 20
=====  =======  ===========  ===========  ==================================

The figures before are those of the last whole sign-off runs in
``build/signoff/fis_bank`` and ``build/signoff/fis_slice``. The figures
after come from ``signoff run signoff/fis_bank.toml --only mutants -j 3
--out build/tbwork/mut_bank`` (369 s) and ``signoff run
signoff/fis_slice.toml --only mutants -j 3 --out build/tbwork/mut_top``
(600 s), on the bench of this change. Sign-off itself still lists
every survivor, since the proofs here run outside it.

Not checked
-----------

The unit proofs hold whatever drives the register file, so they need no
proof at the bank's ports. The bank-level proof of mutant 5 did not finish,
and no proof was run on mutant 101, which is known to differ. The mutant
check draws its mutants from the RTL, so the reset runs that sign-off does
not run were never judged against mutants.

Release 1.4's change to the CUSUM detector moves the top's draw. The
quiet-period mutant is number 102 there (its patch is now
``tb/mutants/102.patch``, run by ``make mutant-sim-102``), and mutant 93,
the load of the waiting rewrite's group inverted, is new. The top-level
bench cannot reach the rewrite in its short runs, so 93 survives sign-off
(control 18 of 20, all 30 of 30), and ``make mutant-sims-cusum`` shows the
CUSUM unit testbench catching it (run record *Release 1.4*).

Release 1.5's change to the CUSUM detector moves the top's draw again. The
quiet-period mutant is number 104 there, and its patch is
``tb/mutants/top_104.patch`` (``make mutant-sim-top_104``), named apart from
the bank's mutant 104. Mutant 93 of release 1.4 is gone with the table
rewrite. Two new control mutants touch the flops that hold the CUSUM tag's
high bits: 94 writes group 32's bits at every other group's write, and 103
writes the move's value into group 27's bits in every cycle without a move.
The top-level bench cannot reach the tag's high bits in its short runs, so
both survive sign-off (control 17 of 20, all 30 of 30), and ``make
mutant-sims-cusum`` shows the CUSUM unit testbench catching both
(``tb/mutants/cusum/94.patch`` and ``103.patch``; run record *Release
1.5*).
