Design review
=============

The architecture of the slice has been reviewed twice against its
requirements, the first time before any design work by reviewers who had no
part in it. Each fault below was shown with a concrete failing case. Rows 1
to 10 come from the first review and rows 11 to 13 from the second. Rows 14
to 16 and row 18 are changes that the layout made to the architecture,
each shown by the run named in it, and rows 17 and 19 are faults that later
testbench runs found. The design has been changed for rows 1 to 16 in release 1.0, and
for row 17 in release 1.1 by a functional ECO on the released top; release
1.2 builds row 17's change from the RTL, release 1.3 makes row 18's, and
releases 1.4 and 1.5 make row 19's. Every test and run named in rows
1 to 16 is a step of ``make signoff`` or part of its sign-off runs, and
passed in the clean-checkout run recorded in *Release 1.0*
(``runs/release.rst``). The runs named in row 17 are recorded in *Release
1.1* (``runs/release_1_1.rst``), whose clean-checkout run of ``make
signoff`` passed every test and run of rows 1 to 17 again on the ECO'd
top. The clean-checkout run of release 1.2 (*Release 1.2*,
``runs/release_1_2.rst``) passed every test and run of rows 1 to 17 again
on the new build of both levels, and that of release 1.3 (run record
*Release 1.3*) passed every test and run of rows 1 to 18 on the 1 GHz
build of both levels, at both grades. The clean-checkout run of release
1.4 (run record *Release 1.4*) passed every test and run of rows 1 to 19
on the new build of both levels, at both grades, and the model test of
row 19 passed in CI. The clean-checkout run of release 1.5 (run record
*Release 1.5*) passed every test and run of rows 1 to 19 on the new build
of the top, at both grades, with the CUSUM unit testbench's new runs of
row 19.

A run named ``test=NAME`` is a run of the top-level testbench
(``tb/fis_slice_tb.sv``), and ``make sim-ways``, ``make sim-random-start``,
``make sim-long`` and ``make sim-idle-wrap`` are its longer runs outside
sign-off. A case of
``test=vectors`` is a directed case in ``tests/cases``, written by
``model/gen_cases.py``. The sign-off checks named below (``power``, ``ir``,
``routing``, ``lvs``, ``drc``) are those of ``signoff run``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two packets of different flows reach one set on consecutive cycles,
       and the compare stage of the younger one does not see the older one,
       which is still in the update stage. Two SYN installs then pick the
       same way and the first flow is lost without an export, and a packet
       of a just-evicted flow hits the stale copy and writes it back.
     - serious
     - The compare stage registers each packet's decision (set, way, key,
       valid, time, whether it writes) and the next compare overrides that
       way from it. The update self-forward is by set and way, not by flow.
     - ``test=sameset`` at WAYS 2, ``make sim-ways`` at WAYS 1 and 3, the
       cases ``set_gap_1`` to ``set_gap_3``, ``syn_back_to_back``,
       ``evicted_flow`` and ``murphi_three_older`` of ``test=vectors``, and
       the bank pipeline model of ``make model``
       (``model/murphi/bank_pipeline.m``).
   * - 2
     - In a 40 um band the worst vertical cut needs the pass-through, the
       requests and the results of two banks, 85% of the derated horizontal
       tracks before local nets, and more still over a CUSUM macro.
     - serious
     - Idle banks drive zero results, and the two banks of each half are
       ORed before the run to the merge. The band is sized so that the worst
       cut uses at most half of the derated tracks (60.5 um), the CUSUM
       macros sit at its centre, and the pass-through pins use M4 and M6.
       Rows 14 and 16 later raised the band and stood the macros back to
       back.
     - as for row 14
   * - 3
     - A CUSUM word with separate SYN and FIN/RST counts holds 20 bits
       each, which one group fills in 1.17 ms at one header per cycle. A
       saturated or wrapped count then hides a SYN flood.
     - moderate
     - One signed net count and the statistic, 24 bits each, both
       saturating. The interval is bounded to 8,387,584 cycles, so the net
       count cannot saturate within one.
     - ``test=cusum``, and ``make sim-long`` (a SYN flood to one group over
       the longest interval, checked against the model).
   * - 4
     - The victim is chosen by raw last-seen time. At time 0x0010 a flow
       idle since 0xFFF0 looks newer than one seen at 0x0008, so the active
       flow is evicted.
     - moderate
     - Evict the way with the largest age, (time - last seen) modulo 2^16.
     - ``test=wrap``, and the case ``time_wrap`` of ``test=vectors``.
   * - 5
     - A 35-bit byte counter of a long flow wraps within 0.69 s at 50 GB/s,
       so the exported count is off by an unknown multiple.
     - moderate
     - When bit 31 of any counter is set, the record is exported with cause
       OVERFLOW and its counters restart from zero. At most one export per
       header still holds.
     - ``test=overflow``
   * - 6
     - ``core_rst_n`` falls just after an edge while ``hdr_valid`` and
       ``hdr_ready`` are high. The parser completes the transfer at the next
       edge, which also clears the header, so no verdict ever comes.
       ``apb_pready`` has the same fault.
     - moderate
     - The reset synchronizer's output forces every handshake output low
       one edge before the logic is reset. A header in flight at reset is
       dropped without a verdict, as the interface specification states.
     - ``test=reset_core``, ``test=reset_apb`` and ``test=reset_both``, at
       each phase of a transfer, the edge of assertion included, and
       ``test=reset_core_phase`` and ``test=reset_both_phase``, which step
       resets of the minimum length one core cycle at a time across both
       register copies, with a header and an APB access offered at the
       first chance after each release.
   * - 7
     - A register behind a closed clock gate misses the synchronous reset.
       From a random start state the alarm map keeps random bits until the
       first sweep.
     - moderate
     - ``fis_clock_gate`` opens while its domain's reset is asserted.
     - ``make sim-random-start`` (``reset_core``, ``reset_both``,
       ``reset_start``, ``reset_core_phase`` and ``reset_both_phase`` from
       three random start states, ``reset_start`` with both first resets
       at their minimum length), and the four-state simulation
       (``make xcheck``) in which no control output is unknown after reset.
   * - 8
     - A hardened bank's clock tree adds about 200 ps at SS and 110 ps at
       FF. Request paths from the top then miss hold at FF by about 70 ps on
       up to 960 pins, and the boundary setup budgets are short by the
       insertion delay.
     - moderate
     - The top's tree clocks each bank's clock pin early by the insertion
       delay from the bank's timing view. The boundary budgets subtract any
       arrival difference that remains.
     - the routed bank's timing views with their insertion delays (run
       record *Bank clock tree, routing and views, first runs*), and
       flat timing across both levels at SS and FF in both modes
       (``make flat-timing``).
   * - 9
     - The SRAM's Liberty charges 1.345 pJ per edge on each clock pin,
       4.8 mW per macro if its clocks run freely, and sign-off adds the
       assumed 1.2 mW to that.
     - moderate
     - Each SRAM's read and write clocks are gated by their enables. The IR
       limit is judged with both parts.
     - Sign-off's ``power`` and ``ir`` checks of both levels, with the
       activity of ``test=workload``.
   * - 10
     - The verdict leaves 9 cycles after acceptance, not 8, so the margin to
       13 is 4 cycles. The queue depth grows with every added stage.
     - minor
     - The latency is stated as 9 and the queue depth (12) is derived from
       the stage count in the specification.
     - Every testbench run checks that each verdict taken with the
       readies high has latency exactly 9 (``test=workload`` and others),
       and the case ``murphi_full_rate`` of ``test=vectors`` fills both
       queues at full rate. The message model of ``make model``
       (``model/murphi/messages.m``) checks the credits at a scaled depth.
   * - 11
     - ``core_rst_n`` is asserted between edges in mid-traffic. An
       asynchronous clear would drop ``vrd_valid`` at once, inside the
       setup window of a receiver that is not in reset, and corrupt its
       queue. ``hdr_ready``, ``exp_valid`` and ``apb_pready`` would do the
       same to their partners.
     - serious
     - The reset synchronizer synchronizes assertion as well as release.
       The handshake outputs are gated from its output and fall at an edge,
       one edge before the logic is reset.
     - ``test=reset_core``, ``test=reset_apb``, ``test=reset_both``,
       ``test=reset_core_phase`` and ``test=reset_both_phase``
   * - 12
     - Intervals timed by the headers' coarse time end only when a later
       header arrives. With drift 100 and threshold 1,000, 1,150 SYNs to one
       group in interval 5 and a silent interval 6, no alarm is raised
       until a header comes, and that header's close then gives 950.
     - serious
     - Intervals are timed by a free-running counter of core cycles, and
       the sweep runs at every interval end with or without traffic.
     - ``test=cusum`` (drift 100, threshold 1,000, 1,150 SYNs in interval 5,
       silence through interval 6, the alarm set at the end of interval 5)
   * - 13
     - The sequence window had no source. Neither the header nor the
       request carries a TCP window, so the same packet could get different
       verdicts from the bank, the parser's owner and the reference model.
     - moderate
     - Each direction's window is the WINDOW register's value when the
       flow is installed.
     - ``test=workload``, ``test=apb`` (WINDOW written while traffic runs),
       and the case ``sequence_window`` of ``test=vectors``.
   * - 14
     - With 15% local nets the band was about 60 um high. A trial global
       route of the placed top, with the CUSUM macros upright at the
       band's centre, overflowed on 26,651 edges, because an upright macro
       closes 37.6 um of the band's M2 and M4. With the macros turned,
       6,550 edges still overflowed in the lower middle of the band.
     - serious
     - Local nets count 25%. The band is sized for the cut through an
       upright CUSUM macro, where only M6 crosses, which needs
       37.6 + (3,070 - 37.6 x 14.1) / 46.7 = 92.01 um, rounded to 92.34 um.
       The macros stand upright and back to back across the die's centre,
       4 um apart, at 55% of the band's height. The pass-through stages are
       held at the band's ends.
     - ``make top-check`` (band, band_cells), and the routed top with no
       global-route overflow and 0 router markers after detailed routing
       (run record *Top route with upright CUSUM memories*).
   * - 15
     - The synthesized bank has 10,535 cells, not 24,000. In the planned
       116 x 116 um outline it would start at 38% utilization, against
       52%, and the top's die and channels would be sized for it.
     - moderate
     - The core is sized from the netlist at 52% and its height from the
       macro stack, which gives a bank of 88.248 x 115.56 um (51.96%). The
       top takes the bank's size from its abstract, and the die is
       191.646 x 327.78 um.
     - ``make bank-check`` (utilization 52% +/- 1) and ``make top-check``
       (banks, channels).
   * - 16
     - Turned R90, a CUSUM macro has its 210 M4 signal pins along one long
       edge, each beside an M4 supply pin 96 nm wide that starts 48 nm
       away. Wide metal asks 72 nm, so the M4 pad of any via on a signal
       pin is too close. The router stopped with 550 markers at that edge,
       32 of them shorts, and sign-off's routing, LVS and DRC checks failed
       there.
     - serious
     - Both macros stand upright with their pins facing the band's logic,
       ``u_copy`` R0 and ``u_count`` MY. The floorplan blocks V3 and V4
       over each pin column, so that the router reaches every pin along M4,
       and the band is sized for the cut through a macro (row 14).
     - The routed top with 0 router markers, against 862 with the same
       floorplan and no V3 and V4 blockage (run record *Top route with
       upright CUSUM memories*), and the top's sign-off checks
       ``routing``, ``lvs`` and ``drc``.
   * - 17
     - An APB read set up in the first APB cycle after ``apb_presetn``
       rises waits for ``apb_pready`` and completes at the first edge with
       ``apb_pready`` high. The APB domain's copy of the status (STATUS,
       ALARM0 to ALARM3, HEADERS, EXPORTS and INTERVAL) is still at its
       reset value of zero at that edge, so STATUS reads 0 (INIT_DONE low)
       while the core domain is up. The specification asks for a value at
       most 10 APB cycles old. The next edge brings the core's values.
     - moderate
     - Fixed in release 1.1. The status copy in the APB domain counts as
       fresh only from its second word after an APB reset, and a read of a
       status register waits (``apb_pready`` low) until then; with no word
       for 20 APB cycles the copy is down and reads return the reset values
       at once (:doc:`interface`, section Status copy). Release 1.1
       applied the change to the released top as a functional ECO on its
       routed database, and release 1.2 builds it from the RTL.
     - ``test=reset_apb_phase`` (failed on release 1.0 at each of its
       eight STATUS reads, the first at 3,729.37 ns with seed 1) and
       ``test=reset_core_held`` pass in ``make sim`` and in the bench of
       the top's sign-off (the ECO'd top's in release 1.1, the top's own
       in release 1.2). Fifteen
       mutants of the new logic are caught (``make mutant-sims-status``).
   * - 18
     - Each south header pin drives its wire north over the bank, 118 um or
       more, to its first buffer in the band. A Liberty view carries a port
       as one lumped load, so the top's SS view read the hold of
       ``hdr_data[1]`` 9.6 ps better than flat timing in release 1.2, and
       8.1 ps (``hdr_data[34]``) on the first 1 GHz layout, against the
       hand-off's limit of 10 ps.
     - moderate
     - Release 1.3 keeps four rows in the edge margin under the south banks
       and channel, over the header pins, and stands each header input's
       ``BUFx4`` beside its pin there (:doc:`top_layout`, section Banks).
       The rows hold only those buffers, the clock pin's buffer and taps.
     - The hand-off's Liberty checks at SS and FF under each grade's SDC
       (``make handoff``), where the header inputs read at most 0.5 ps
       apart on the first layout with the buffers (run record *1 GHz
       grade*) and every input's hold at most 2.4 ps better in the top's
       SS view in the release 1.3 run, and ``make top-check`` (band_cells,
       which fails with any other cell in the rows).
   * - 19
     - A group without counted headers keeps its word, whose 16-bit tag
       falls behind the interval number without bound. From 65,536 idle
       intervals on, the sweep and the next header take the gap modulo
       65,536. A group idle since interval 2 at DRIFT 1, whose statistic
       of 297 has decayed to 0 by interval 300, reads 198 at the sweep
       that ends interval 65,536 and raises its alarm again after every
       clear for about 300 intervals. A header after such a gap brings the
       old statistic back. At the reset interval length this is a false
       SYN-flood alarm 73 s after the group's last counted header. A mend
       that needs a cycle of the tables' write port gets none while a
       counted header arrives in every cycle.
     - moderate
     - Release 1.5. The tag has 25 bits, the low 16 in the word and bits
       16 to 24 in flops beside the tables. The sweep moves the tag of a
       group idle for 2^25 - 2^16 intervals on by 65,536 in the flops
       alone, which changes no statistic, so every gap is exact for any
       idle length and any pattern of headers, a counted header in every
       cycle included (:doc:`specification`, section CUSUM detector).
     - ``test=idle_wrap`` (``make sim-idle-wrap``, which failed on release
       1.3 at interval 65,539), the CUSUM unit testbench (``make
       sim-cusum`` and ``make sim-cusum-long``), whose ``busy`` runs give a
       counted header in every cycle until preloaded groups are 65,600
       intervals behind and whose ``jump`` runs move the interval number
       on by back door past 2^25, and the model test of an idle group
       across the interval wrap (``make model-test``). ``make
       sim-cusum-bad`` fails on release 1.4's detector and on three
       copies of this one.
