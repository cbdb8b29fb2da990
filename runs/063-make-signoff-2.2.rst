Make signoff of release 2.2
===========================

Run 063 is ``make signoff`` in a clean clone of commit 23f6443, with the lock beside it. That commit
restates the derivative's power goal (at most 66.6 mW, derived in the specification's section on the
derivative) and empties the pending list, and changes nothing that the layouts read. Synthesis of both
tops and the three layouts side by side came first, then the sign-off command with ``--record`` and the
power report for each of the four parts, one run at a time, beside the own checks. It took 7,670 s (128
minutes, beside other jobs on the machine) and ended with exit 0. Every timing, clock, power and IR
figure rests on the abstract SRAM models and is an estimate.

.. code-block:: text

   PASS   signoff-run-1g25          1624 s    SIGNOFF PASS pzu_1g25: 28 passed
   PASS   signoff-run-1g125         1617 s    SIGNOFF PASS pzu: 28 passed
   PASS   signoff-run-narrow        1635 s    SIGNOFF PASS pzu_narrow: 28 passed
   PASS   signoff-run-k256                    SIGNOFF PASS pzu_k256: 28 passed
   PASS   power-report-1g25, -1g125, -narrow, -k256
   PASS   grade-checks-1g25 (651 s), -1g125 (577 s), -narrow (551 s), -k256 (641 s)
   PASS   own-checks (303 s), narrow-own-checks (375 s), k256-own-checks (369 s)
   PASS   timer-correlation-1g25, -1g125, narrow-timer-correlation-1g25, k256-timer-correlation-1g25
   11 passed, 0 failed

Each sign-off run left out only what a run without ``--release`` leaves out (faults, and the record, which
it writes) and what has nothing to judge here (frozen, antenna, rebuilt, levels). The lock passed at every
part.

Layouts
-------

The three 128-key layouts are run 056's file for file, and the derivative's is run 059's:

.. code-block:: text

   build/flow/final.def         b07f66c8d0308aca  EQUAL to runs 056 and 061
   build/flow/final.v           acc35623ea237a45  EQUAL
   build/flow/final.odb         4c017ea1bdc37463  EQUAL
   build/flow_narrow/final.def  17bc1f0453aaf4cc  EQUAL to runs 056 and 061
   build/flow_narrow/final.v    9f575a901b715d47  EQUAL
   build/flow_narrow/final.odb  e50c9c74859ee71f  EQUAL
   build/flow_k256/final.def    f69b55ed2810371e  EQUAL to runs 059 and 061
   build/flow_k256/final.v      6324798f4dc5e75b  EQUAL
   build/flow_k256/final.odb    e90b662ac2ec4dfb  EQUAL

Figures
-------

Every sign-off figure equals run 061's to the last digit, so ``runs/signoff.csv`` keeps its rows. The
own checks' reports (cells, power by group, spares, the Liberty arcs at three corners, the abutted pair
from the views and flat at each part's period, and the flow's timer against OpenSTA) are byte-equal to
run 061's.

.. code-block:: text

   part        setup SS     hold FF    power      cell area    wire          die
   pzu_1g25    +52.037 ps   +0.734 ps  48.616 mW  8,035.7 um2  544,653 um    23,225 um2
   pzu         +100.925 ps  +0.734 ps  43.905 mW  8,035.7 um2  544,653 um    23,225 um2
   pzu_narrow  +52.025 ps   +1.148 ps  47.925 mW  8,001.7 um2  508,786 um    23,098 um2
   pzu_k256    +37.836 ps   +0.763 ps  60.860 mW  8,241.5 um2  576,322 um    26,572 um2

The derivative now passes its goals (6 of 6). Its power, 60.86 mW, holds 31.8 mW of fixed SRAM figures,
3.2 mW from the SRAM views and 25.8 mW of cells (``make power-report-k256``), against the 66.6 mW goal,
and its cell area, 8,241.5 um2, is under the 8,300 um2 goal.

What was not run
----------------

The release runs and ``make handoff`` come after this run, on the same build (run 066).
