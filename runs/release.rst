Release 1.0
===========

``make signoff`` ran on a fresh clone of commit ``6982d08`` with an empty
build folder. It built both levels from the RTL to GDS, ran sign-off on
each with ``--record``, which wrote ``runs/signoff.csv``, and then every
check of the project's own. ``make release`` then ran sign-off's release
bars on the same databases. The run took 80 minutes on 15 cores.

Each step
---------

::

  bank-final     pass    129 s  
  bank-gds       pass      6 s  
  bank-views     pass     16 s  
  top-final      pass    179 s  
  top-gds        pass     30 s  
  signoff-bank   pass    955 s  SIGNOFF PASS fis_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  signoff-top    pass   1580 s  SIGNOFF PASS fis_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  model          pass    183 s  
  sim            pass     14 s  
  sim-random-start pass     11 s  
  sim-ways       pass      6 s  
  sim-long       pass     51 s  
  mutant-proofs  pass    595 s  
  bank-check     pass      4 s  
  top-check      pass     19 s  
  bank-scan-sim  pass      1 s  
  top-scan-sim   pass      2 s  
  xcheck         pass      1 s  
  flat-timing    pass    546 s  
  bank-vt-all    pass      6 s  
  top-vt-all     pass     20 s  
  measures       pass     40 s  
  added-cells    pass      3 s  
  handoff        FAIL    414 s   (build/own/signoff/handoff.log)

Both levels end in SIGNOFF PASS, and every own check passes but the
hand-off. The ``handoff`` step fails on one view: the top's SS Liberty view
reads the setup of the pass-through inputs 10.6 ps better than flat timing,
against the check's limit of 10 ps, so ``make handoff`` stops before it
copies that view. The other checks of the hand-off pass when run on their
own with ``make -k handoff-checks`` on the identical databases of the
run at ``5b54310``: both netlists
equal their RTL, both abstracts match their DEF, the bank's SS and FF views
and the top's FF view agree with flat timing, and no level holds an SLVT
cell.

Sign-off of ``fis_bank``
------------------------

::

  SIGNOFF PASS fis_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  setup/func/SS   0.032266 ns (at least 0)
  hold/func/SS    0.024424 ns (at least 0); worst hold over all corners +6.3 ps at FF
  drop/VDD        0.15143 % (at most 0.3);  drop/VSS 0.17086 % (at most 0.3)
  slew/func/TT    42.875 ps (at most 60), 0 of 2746 pins over
  routing         0 of 14244 signal nets open, 0 shorts, 0 violations
  die_area_um2    10198 (at most 10200)

Sign-off of ``fis_slice``
-------------------------

::

  SIGNOFF PASS fis_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  setup/func/SS   0.077966 ns (at least 0)
  hold            +12.5 ps worst over all corners and modes
  drop/VDD        1.3809 % (at most 2.7), 9.67 mV at u_cusum.u_count.u_macro
  drop/VSS        1.5489 % (at most 2.7), 10.8 mV at u_cusum.u_count.u_macro
  slew/func/TT    44 ps (at most 60), 0 of 9294 pins over
  port_skew/SS    0.029858 ns (at most 0.056), 0 of 1965 port registers over
  routing         0 of 37170 signal nets open, 0 shorts, 0 violations
  die_area_um2    62818 (at most 62820)

The run confirms the shift-mode bound on ``core_rst_n`` in a whole run:
``constrained`` and ``exceptions`` pass at the top in both modes.

Own checks
----------

===================  ======================================================
Check                Result
===================  ======================================================
model                ``make model`` passes (model tests, cases, both Murphi models)
testbench            15 runs pass in the simulator, 15 from random starts,
                     4 at one and three ways, and the long run of
                     25,163,866 cycles
mutant proofs        7 of sign-off's survivors proved equal to their unit
floorplan            ``make bank-check`` and ``make top-check`` pass
scan flush           all 48 chain ports of the top, 32 of them through the
                     banks, and the bank's 8 chains on their own
four-state           ``make xcheck``: no control output unknown after reset
flat timing          see below
Vt                   no SLVT cell in the netlist, DEF and GDS of either level
===================  ======================================================

Flat timing across both levels, with both sides of every boundary net:

==========  ==========  ===========  ==========
Corner      Mode        Setup WNS    Hold WNS
==========  ==========  ===========  ==========
SS          func        +25.8 ps     +28.7 ps
FF          func        +333.2 ps    +12.7 ps
SS          shift       +1,262.6 ps  +28.7 ps
FF          shift       +1,609.1 ps  +12.7 ps
==========  ==========  ===========  ==========

The Vt reports, ``make bank-vt-all`` and ``make top-vt-all``::

  vt_report: build/fis_bank/10_final.gds: 13187 standard cells: RVT 12927 (98.0%), LVT 260 (2.0%), SLVT 0
  vt_report: build/fis_slice/10_final.gds: 34034 standard cells: RVT 31555 (92.7%), LVT 2479 (7.3%), SLVT 0
  vt_report: 3 passed, 0 failed (each level: netlist, DEF, GDS)

Release bars
------------

::

  make release
  fis_bank: SIGNOFF PASS fis_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  fis_slice: SIGNOFF PASS fis_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Before this run
---------------

Earlier clean-checkout starts did not count. Two were stopped in their
first step to add steps to ``make signoff``. One asked
``signoff run`` for ``--record`` and ``--release`` at once, which it
refuses, since a release compares its figures with the record::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The last, at ``5b54310``, passed both sign-offs and every step but two.
``make sim-long`` ran nothing, because a comma in its argument split make's
call, and the hand-off failed as above. The long run was mended in
``6982d08``. Both runs gave the same figures. The boundary figures of flat timing on this layout are:
requests reach a bank 15.7 ps after its mean register clock at the
earliest (the bank counts on 10 ps), and the top's merge registers need
each result 22.3 ps after it, 2.3 ps more than the 20 ps the bank's
constraints ask. Hold across the boundary is still met by 12.7 ps at FF,
because the bank's results leave later than its constraint asks.

Not checked
-----------

The TT Liberty views are not compared with flat timing, and shift mode is
left out of the Liberty check. Sign-off's DRC samples a fifth of the
windows of each level. The register file has a typical view only, so its
paths, its power and the static drop are estimates.
