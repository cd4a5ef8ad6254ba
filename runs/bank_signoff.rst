Bank sign-off, first whole run
==============================

The routed bank (``build/fis_bank/10_final.*`` from the RTL of commit
``c17807c``, flow as of commit ``432dd78`` and later) was given to the
whole sign-off, ``signoff run signoff/fis_bank.toml -j 6``, twice. The
first run passed every check but ``record``, because ``runs/signoff.csv``
had no row for the bank yet. The second run, with ``--record``, wrote the
file and ended::

  PASS  slack        36 of 36 items passed, 154 s
  PASS  clocks       10 of 10 items passed, 472 s
  PASS  ir           2 of 2 items passed, 595 s
  PASS  gatesim      24 of 24 items passed, 708 s
  PASS  drc          3 of 3 items passed, 757 s
  PASS  mutants      2 of 2 items passed, 781 s
  SIGNOFF PASS fis_bank: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

========================================  ======================
Figure                                    Value
========================================  ======================
setup slack, worst (SS, func)             +33.7 ps
hold slack, worst (FF, func)              +11.4 ps
clock latency at SS, skew                 178 ps, 13.2 ps
clock-pin slew at TT                      43.5 ps (limit 60)
port skew                                 5.2 ps
placed cells, cell area                   14,090, 2,038 um2
utilization with macros                   55.7%
wire length, vias                         169,793 um, 160,749
router violations, DRC violations         0, 0
power on the workload (TT)                33.8 mW, 25.7 of it macros
static IR drop, worst rail                0.18% (budget 0.5%)
coverage, lines and branches              100%, 100%
mutants caught, all and control           26 of 30, 16 of 20
========================================  ======================

Power and IR drop are estimates, because the register file has a typical
view only and its 1.2 mW is the specification's assumption. DRC ran on 36
of the die's 108 windows and left 30,631 markers of the 12 rules that stock
blocks break too; the other windows were not checked. The crossings check
found no crossing in the bank, and shift mode was not searched for them.

The seven bank mutant survivors on the SRAM clock gates' reset term and the
one on a read enable were shown to change nothing at the ports: the macros
act only on their own enables, and no resettable register sits behind those
gates. They stay as survivors, within the bars.
