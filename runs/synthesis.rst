First synthesis of both levels
==============================

Both levels were synthesized from the committed RTL with ``make bank-synth``
and ``make top-synth`` on the SLVT-free kit, at SS with RVT and LVT cells
mixed, and the bank's netlist after scan stitching and global placement was
proved equal to its RTL with ``make bank-equiv``. The top was synthesized
with its four banks as black boxes, so its figures cover the top's own logic
only.

Sizes against the plan
----------------------

=========  ==========  ==========  =================  ==============
Level      Cells       Registers   Planned instances  Locked limit
=========  ==========  ==========  =================  ==============
fis_bank   10,547      2,746       24,000             48,000
fis_slice  21,437      9,292       17,000             34,000
=========  ==========  ==========  =================  ==============

The bank is 44% of its plan. Global placement added 408 cells of repair
(10,943 standard cells, the 1,091 tap cells aside), so the placed bank will
stay far below 24,000. No unit is out of proportion: the compare stage has
4,275 cells and the update stage 3,895, and the rest are the input and read
registers. The plan's figure was an estimate made before the RTL, and the
flow neither pads nor cuts function to meet it.

The top is 26% over its plan, within its limit. Three units make the
difference::

  unit                       cells  registers  macros
  u_export_queue              7827       4621       0
  u_cusum                     4676       1099       2
  u_passthrough               2304       1152       0

The export queue holds 12 x 384 bits in flops, as planned, with its read
multiplexer. Half of the pass-through's cells are inverters. Every
ASAP7 flop that has a scan twin gives only an inverted output (``QN``), and
synthesis must keep each register at the polarity of the RTL so that the
equivalence and register checks can pair it. Each register that drives a
port or another register directly therefore gets an ``INVx1``. The bank has
3,231 of them (31% of its cells) and the top 5,226 (24%).

Timing and Vt mix
-----------------

With ideal clocks and wires estimated by fan-out, the worst setup paths at
SS are:

=========  =========  ==================================================================
Level      Slack      Path
=========  =========  ==================================================================
fis_bank   -16 ps     ``read_request[128]`` (set) through the in-flight compare into
                      ``u_compare.decide_record``
fis_slice  -69 ps     ``u_cusum.stage2_drift_q`` into ``u_cusum.stage3_low_q``
=========  =========  ==================================================================

The synthesis estimate with layout wires, clock tree and port buffers meets
1,120 ps at both levels, by 5 ps in the bank and 1 ps in the top. Setup
after global placement in the bank is met with +52 ps (see
``bank_placement.rst``). A first top RTL missed by 373 ps from the header
register through the key CRC into the steering register. The CRC and
steering RTL were changed before the run above, which meets it.

========================  ===========  ======  ======  =====
Netlist                   Std. cells   RVT     LVT     SLVT
========================  ===========  ======  ======  =====
fis_bank 1_synth.v        10,535       82.9%   17.1%   0
fis_bank 5_gpl.v          10,943       86.0%   14.0%   0
fis_slice 1_synth.v       21,431       96.2%   3.8%    0
========================  ===========  ======  ======  =====

Checks seen to fail
-------------------

The first ``make kit`` failed: the multi-bit flop LEFs hold the R, L and SL
macros in one file each, so 13 SLVT macros survived the removal of the SLVT
files. The kit script now strips those macros from the copies, and the
search of every file of the copy finds no SLVT name.

``scripts/vt_report.py`` failed, as it must, on copies of the bank netlist
in ``build/`` with one ``INVx1`` turned into SLVT (1 SLVT instance), with
every RVT cell turned into LVT (0.0% RVT), cut short (no module found), and
on a missing DEF. The equivalence check failed with a difference at
``rsp_verdict[0]`` on a copy with one ``AND2x2`` turned into an ``OR2x2``.

Not checked yet
---------------

Paths into and out of the banks at the top wait for the bank's timing view,
so 426 endpoints of the top's merge and scan outputs are unconstrained in
its netlist. The top has no equivalence run, and hold is not judged before
the clock tree.
