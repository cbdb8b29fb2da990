Release 2.1: make signoff for three parts on two outlines
=========================================================

Run 056 is ``make signoff`` in a fresh clone of commit d21032e, as one command. It built both outlines
side by side from one synthesis, then ran two lanes side by side: the sign-off command for each part,
one run at a time with ``--record``, each followed by its power report, and the own checks on three
threads. Every timing, clock, power and IR figure rests on the abstract SRAM models and is an estimate.

.. code-block:: text

   PASS   layouts                    856 s
   PASS   signoff-run-1g25          1676 s
   PASS   power-report-1g25            5 s
   PASS   signoff-run-1g125         1547 s
   PASS   power-report-1g125           6 s
   PASS   signoff-run-narrow        1614 s
   PASS   power-report-narrow          6 s
   PASS   grade-checks-1g25          784 s
   PASS   grade-checks-1g125         510 s
   PASS   grade-checks-narrow        552 s
   PASS   own-checks                 354 s
   PASS   narrow-own-checks          298 s
   PASS   timer-correlation-1g25     229 s
   PASS   timer-correlation-1g125    222 s
   PASS   narrow-timer-correlation-1g25   163 s

The whole run took 95 minutes, against about 140 for two parts in run 051, since the own checks no
longer wait for the sign-off runs.

Layouts
-------

Both layouts were built with two make jobs side by side, each stage on four threads. The 2.5:1 layout is
release 2.0's (run 051) file for file, and the narrow layout is run 055's:

.. code-block:: text

   build/flow/final.def          b07f66c8d0308aca77ad488765adc8b1646001a238e55363fdbc5044be31b2d1  equal to run 051
   build/flow/final.v            acc35623ea237a4575c0b7e3e359a0bcc6ca1432f96cfa602316359e416467c0  equal to run 051
   build/flow/final.odb          4c017ea1bdc374630d0febbb2853e9c3e6f506e4a3e152b650eef3a8de5ed723  equal to run 051
   build/flow_narrow/final.def   17bc1f0453aaf4cccfab471469be98ffce34eadebd56389f234eb80cdcf76372  equal to run 055
   build/flow_narrow/final.v     9f575a901b715d475f96aba2f7cfbc409fef7e8ff999204fc12e2e0d268cece8  equal to run 055
   build/flow_narrow/final.odb   e50c9c74859ee71f0dc93dfd9a7e02e88835bc4583eeafc755efe0b5cfefef79  equal to run 055

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS pzu_1g25: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pzu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pzu_narrow: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
     lock, each part: the sign-off command found no lock to compare beside the clone
     rtl, each part: not a full proof: 1608 (2.5:1) and 1610 (1.6:1) of 26839 compare points rest on
     20000 random cycles

The clone was made without the sign-off command's lock beside it, so the lock item of these three runs
compared nothing. With the lock in place, ``signoff run CONFIG --only lock`` then passed 3 of 3 for each
configuration on the same build, and the release runs (run 057) compare the lock again.
``--record`` wrote the same figures as runs 051 and 055, so ``runs/signoff.csv`` did not change.

===========================================  ===================  ===================  ===================
figure (sign-off)                            1.25 GHz, 2.5:1      1.125 GHz, 2.5:1     1.25 GHz, 1.6:1
===========================================  ===================  ===================  ===================
setup at SS, functional                      +52.0 ps             +100.9 ps            +52.0 ps
setup at SS, shift                           +2,582 ps            +2,582 ps            +2,596 ps
hold at FF, both modes                       +0.73 ps             +0.73 ps             +1.15 ps
hold at SS and TT, functional                +13.8, +6.3 ps       +13.8, +6.3 ps       +14.2, +6.6 ps
power, workload at TT                        48.62 mW (<= 55.5)   43.91 mW (<= 50.0)   47.93 mW (<= 55.5)
leakage at TT                                1.26 mW              1.26 mW              1.25 mW
IR drop, VDD and VSS                         1.02%, 0.63%         0.92%, 0.57%         1.04%, 0.75%
standard-cell area, spares in                8,035.72 um2         8,035.72 um2         8,001.68 um2
routed wire length                           544,653 um           544,653 um           508,786 um
register clock slew                          51.4 ps              51.4 ps              46.9 ps
sign-off's clock latency and skew            292.6, 30.6 ps       292.6, 30.6 ps       279.7, 26.7 ps
coverage, lines and branches                 100%, 100%           100%, 100%           100%, 100%
mutants, all and control                     28 of 30, 20 of 20   28 of 30, 20 of 20   28 of 30, 20 of 20
synthesized cells                            47,930               47,930               47,930
===========================================  ===================  ===================  ===================

Own checks
----------

========================================  ===========================  ===========================
own check                                 2.5:1                        1.6:1
========================================  ===========================  ===========================
floorplan and scan targets                pass (2.4997, 52.73%)        pass (1.6000, 52.90%)
clock insertion, skew at SS (SRAM pins)   315.3, 32.4 (35.8) ps        306.9, 30.9 (52.1) ps
clock insertion, skew at TT and FF        239.0, 24.1 / 196.1, 19.6    232.0, 21.9 / 190.5, 18.0
scan shift on the routed netlist          pass                         pass
arc check, worst at SS, TT, FF            1.14, 0.60, 0.56 ps          3.39, 3.78, 3.34 ps
hand-off SDC check                        pass, both grades and modes  pass, both modes
abutted pair 1.25 GHz, views              +230.3, +141.6 ps            +240.1, +149.2 ps
abutted pair 1.25 GHz, flat               +210.7, +129.2 ps            +221.3, +136.8 ps
abutted pair 1.125 GHz, views and flat    +319.2, +141.6 / +299.6,     (not a part)
                                          +129.2 ps
placed cells (limit 53,000), spares       51,467, 968                  51,229, 968
SLVT, cells and area                      5.28%, 5.16%                 2.29%, 2.60%
spare reach (limit 20 um)                 16.99 um                     16.81 um
flow timer against OpenSTA, setup, hold   +0.88, +0.35 ps              +0.31, +0.23 ps
four-state check                          pass                         pass
========================================  ===========================  ===========================

The narrow arc check's worst arc is the hold of ``wr_ready`` falling at every corner (the view 3.4 to
3.8 ps below the netlist); every other arc lies within 1.03 ps. The cause was not traced. The flow's
timer stays within the ECO margins of 1.5 ps setup and 0.5 ps hold on both outlines.
