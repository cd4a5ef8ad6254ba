Bank placement, first netlist
=============================

The first synthesized bank (10,535 cells, 2,746 flops) was taken through
``make bank-place`` and checked with ``make bank-check``. The flow from the
netlist to the placed bank took about 10 seconds on 8 threads. The picture of the placed bank
is ``build/fis_bank/fis_bank.png``.

Setup is met at placement with ideal clocks. The worst endpoints are in the
update stage::

  u_update.result_record[141]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1048.55  996.08   52.47 (MET)
  u_update.result_record[359]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1042.90  990.41   52.49 (MET)
  u_compare.decide_record[134]$_DFF_P_/D (SDFHx4_ASAP7_75t_R) 1043.61  987.03   56.57 (MET)

The first placed grid had M5 straps every 4.32 um. A static analysis at the
typical corner, fed at the M6 straps with every clock running (59 mW), read
0.65% drop on VDD, over the bank's 0.5%. The worst point was a group of
SRAM clock gates at the west end of the central rows, 3.5 um of M1 and M2
rail from the nearest strap, because the strap before it falls in the
macro's halo. Halving the M5 pitch to 2.16 um brought the worst drop to
0.25% and left timing unchanged.

=============================  ===============  ===============
Figure                         M5 pitch 4.32    M5 pitch 2.16
=============================  ===============  ===============
worst static drop VDD, TT      0.65%            0.25%
worst static drop VSS, TT      0.68%            0.25%
worst setup slack, SS          +51 ps           +52 ps
instances                      13,470           13,526
utilization with macros        53.9%            54.0%
=============================  ===============  ===============

A trial global route of the placed bank on M2 to M6 ended without overflow.

Not checked yet: hold (before the clock tree), the drop with sign-off's
workload power and its 1.2 mW a macro, and detailed routing of the outer
columns' pins over the inner macros on M6.
