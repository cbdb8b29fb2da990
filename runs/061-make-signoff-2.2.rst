make signoff with four parts
============================

Run 061 is ``make signoff`` in a clean clone of commit 3685613, with the lock beside it: synthesis of
both tops, the three layouts side by side (855 s), then the sign-off command with ``--record`` and the
power report for each of the four parts, one run at a time, beside the own checks (11 steps). It took
7,281 s (121 minutes) and ended with exit 0. Every timing, clock, power and IR figure rests on the
abstract SRAM models and is an estimate.

.. code-block:: text

   PASS   layouts                    855 s
   PASS   signoff-run-1g25          1456 s    SIGNOFF PASS pzu_1g25: 28 passed
   PASS   signoff-run-1g125         1651 s    SIGNOFF PASS pzu: 28 passed
   PASS   signoff-run-narrow        1626 s    SIGNOFF PASS pzu_narrow: 28 passed
   PASS   signoff-run-k256                    SIGNOFF OPEN pzu_k256 (not signed off): 27 passed; open: goals
   PASS   grade-checks-1g25, -1g125, -narrow, -k256
   PASS   own-checks, narrow-own-checks, k256-own-checks
   PASS   timer-correlation-1g25, -1g125, narrow-timer-correlation-1g25, k256-timer-correlation-1g25
   11 passed, 0 failed

The derivative's only open item is its power goal, as listed in ``tb/pending``:

.. code-block:: text

   OPEN  goals        5 of 6 items passed
        fail power_mw: 60.86 (at most 55.5) [open: ...]

Layouts
-------

The 128-key layouts are run 056's file for file, and the derivative's is run 059's, built in the working
tree:

.. code-block:: text

   build/flow/final.def, final.v, final.odb          EQUAL to run 056
   build/flow_narrow/final.def, final.v, final.odb   EQUAL to run 056
   build/flow_k256/final.def, final.v, final.odb     EQUAL to run 059

The three 128-key configurations give release 2.1's figures to the last digit (setup +52.04, +100.93 and
+52.03 ps, hold +0.73, +0.73 and +1.15 ps, power 48.62, 43.91 and 47.93 mW), so ``runs/signoff.csv``
keeps their rows, and gains the derivative's 15.

Figures of the derivative
-------------------------

=======================================  ==============================================
figure                                   256 keys, 1.25 GHz
=======================================  ==============================================
setup, hold (sign-off)                   +37.84 ps at SS, +0.76 ps at FF
cell area with spares, die               8,241.5 um2, 26,572.4 um2 (core 25,797.8 um2)
routed wire                              576,322 um
power at TT with the workload            60.86 mW: 31.8 fixed SRAM powers, 3.2 SRAM views,
                                         12.5 logic, 6.9 flops, 3.2 clock buffers, 2.1
                                         INVx1, 1.1 clock gates (make power-report-k256)
placed cells                             52,447, 1,328 spares beside
arcs, worst at SS, TT, FF                +1.11, +0.66, +0.63 ps
abutted pair, views and flat             +212.09 / +139.00 ps, +192.46 / +127.16 ps
flow timer against OpenSTA               +0.30 ps setup, +0.49 ps hold at most
=======================================  ==============================================

The power report splits the 60.86 mW as sign-off does: the 128-key 2.5:1 part's 48.6 mW holds 20.7 mW
of fixed SRAM power, 2.6 mW from the SRAM views and 25.4 mW of cells, so the derivative's cells draw
0.4 mW more and its SRAMs 11.7 mW more.

The derivative's release bars
-----------------------------

``signoff run signoff/pzu_k256.toml --release -j 8`` on the same build (2,184 s) planted the nine faults
of the project's own checks on the derivative's layout and views, and each own check failed on its own;
the record matched run 061's rows, and the lock passed. The release fails only on the power goal, which a
release does not accept as open:

.. code-block:: text

   PASS  faults       9 of 9 items passed
   PASS  record       17 of 17 items passed
   FAIL  goals        5 of 6 items passed
        fail power_mw: 60.86 (at most 55.5) [open: ...]
   SIGNOFF FAIL pzu_k256 (not signed off): 29 passed; failed: goals

What was not run
----------------

The release runs of the three 128-key configurations and ``make handoff`` were not run, so release 2.2
is not made.
