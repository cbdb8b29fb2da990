Make signoff of release 2.3
===========================

Run 068 is ``make signoff`` in a clean clone of commit 9773f0b, with the lock beside it. That commit
lays the derivative out on its data-flow floorplan (run 067), makes the pin script read every strap layer
and the spare reach check count only free spares, and changes nothing that the 128-key layouts read.
Synthesis of both tops and the three layouts side by side came first, then the sign-off command with
``--record`` and the power report for each of the four parts, one run at a time, beside the own checks.
It took 8,142 s (136 minutes, beside CI, two release runs and a first ECO trial on the machine) and ended
with exit 2: the derivative's sign-off run failed. Every timing, clock, power and IR figure rests on the abstract
SRAM models and is an estimate.

.. code-block:: text

   PASS   signoff-run-1g25          1676 s    SIGNOFF PASS pzu_1g25: 28 passed
   PASS   signoff-run-1g125         2073 s    SIGNOFF PASS pzu: 28 passed
   PASS   signoff-run-narrow        1383 s    SIGNOFF PASS pzu_narrow: 28 passed
   FAIL   signoff-run-k256          1960 s    SIGNOFF FAIL pzu_k256: 27 passed; failed: routing
   PASS   power-report-1g25, -1g125, -narrow, -k256
   PASS   grade-checks-1g25 (625 s), -1g125 (593 s), -narrow (680 s), -k256 (971 s)
   PASS   own-checks (396 s), narrow-own-checks (364 s), k256-own-checks (318 s)
   PASS   timer-correlation-1g25, -1g125, narrow-timer-correlation-1g25, k256-timer-correlation-1g25
   FAIL   routing (pzu_k256)  rules/Lef58EolKeepOut/M6: 3 markers, nets _010001_ and _010016_ at
          x = 175.168 um, y = 65.920, 65.936 and 65.952 um

Each sign-off run left out only what a run without ``--release`` leaves out (faults, and the record,
which it writes) and what has nothing to judge here (frozen, antenna, rebuilt, levels). The lock passed
at every part. Every other check of the derivative passed (size, placement, structure, design, grid,
equiv, crossings, coverage, LVS, bench 16 of 16, parasitics, electrical, slack, corners, power, macros,
exceptions, constrained, clocks, SDC, gatesim 24 of 24, DRC, IR, mutants, rtl, goals 6 of 6).

The markers lie between two nets at the high data SRAM's west pin edge (x = 175.344 um). The router had
reported them as two Lef58EolKeepOut markers on M6 after detailed routing, after the ECO round and in the
final check (``9_route_drc.rpt``, ``10_eco_drc.rpt``, ``final.drc.rpt``; "Router check (final): 2
markers"), and the flow printed the count and went on. Run 069 mends the flow. The derivative's row of
``runs/signoff.csv`` that this run wrote is not committed, since the layout is not kept.

On the same build, ``signoff run --release -j 6`` gave SIGNOFF PASS 30 for ``signoff/pzu_1g25.toml``
(2,869 s) and ``signoff/pzu.toml`` (2,583 s), with lock 3 of 3, faults 9 of 9 and record 17 of 17 at
each. The release runs of the narrow part and the derivative were stopped when the derivative failed,
since release 2.3 needs a new commit; those two passes are not a release.

Layouts
-------

The 128-key layouts are run 056's file for file, and the derivative's is run 067's attempt a11 (built in
the working tree with the settings passed through the environment, then rebuilt there from the committed
settings with the same files):

.. code-block:: text

   build/flow/final.def         b07f66c8d0308aca  EQUAL to runs 056 and 063
   build/flow/final.v           acc35623ea237a45  EQUAL
   build/flow/final.odb         4c017ea1bdc37463  EQUAL
   build/flow_narrow/final.def  17bc1f0453aaf4cc  EQUAL to runs 056 and 063
   build/flow_narrow/final.v    9f575a901b715d47  EQUAL
   build/flow_narrow/final.odb  e50c9c74859ee71f  EQUAL
   build/flow_k256/final.def    ec5014bb2af19c95  EQUAL to run 067 (a11)
   build/flow_k256/final.v      f8b5811a5a14656c  EQUAL
   build/flow_k256/final.odb    bbe811f0681c3ac7  EQUAL

Figures
-------

The three 128-key parts' sign-off figures equal run 063's to the last digit, so their rows of
``runs/signoff.csv`` stay.

.. code-block:: text

   part        setup SS     hold FF    power      cell area    wire          IR VDD, VSS
   pzu_1g25    +52.037 ps   +0.734 ps  48.616 mW  8,035.7 um2  544,653 um    1.02%, 0.63%
   pzu         +100.925 ps  +0.734 ps  43.905 mW  8,035.7 um2  544,653 um    0.92%, 0.57%
   pzu_narrow  +52.025 ps   +1.148 ps  47.925 mW  8,001.7 um2  508,786 um    1.04%, 0.75%
   pzu_k256    +43.786 ps   +0.732 ps  59.661 mW  8,193.8 um2  577,855 um    1.06%, 0.63%

The derivative against release 2.2 (run 063) and against the 1.25 GHz part at 2.5:1:

==============================================  =====================  =====================  =====================
figure                                          1.25 GHz, 2.5:1        256 keys, release 2.2  256 keys, this run
==============================================  =====================  =====================  =====================
setup at SS, functional (sign-off)              +52.0 ps               +37.8 ps               +43.8 ps
hold at FF (sign-off)                           +0.73 ps               +0.76 ps               +0.73 ps
clock insertion at SS, skew, with SRAM pins     315.3, 35.8 ps         330.8, 39.4, 42.9 ps   323.6, 35.7, 45.8 ps
register clock slew at TT (sign-off)            51.4 ps                53.5 ps                48.5 ps
power at TT with the workload                   48.62 mW               60.86 mW               59.66 mW
of it the SRAMs (fixed figures and views)       23.22 mW               34.99 mW               34.99 mW
standard-cell area with spares                  8,035.7 um2            8,241.5 um2            8,193.8 um2
placed cells, spares beside                     51,467 + 968           52,447 + 1,328         52,127 + 1,328
SLVT share of placed cells                      5.28%                  3.82%                  2.02%
hold buffers                                    430                    402                    454
static IR drop, VDD and VSS                     1.02%, 0.63%           0.75%, 0.60%           1.06%, 0.63%
routed wire length                              544,653 um             576,322 um             577,855 um
spare reach                                     16.99 um               15.43 um               15.40 um
arcs, worst error at SS, TT, FF                 1.14, 0.60, 0.56 ps    1.11, 0.66, 0.63 ps    0.89, 0.48, 0.56 ps
abutted pair, views: setup SS, hold FF          +230.3, +141.6 ps      +212.1, +139.0 ps      +251.6, +82.1 ps
abutted pair, flat                              +210.7, +129.2 ps      +192.5, +127.2 ps      +230.3, +68.1 ps
flow timer against OpenSTA, setup and hold      +0.88, +0.35 ps        +0.30, +0.49 ps        +0.24, +0.24 ps
==============================================  =====================  =====================  =====================

Where a figure of the derivative is worse than release 2.2's:

- Skew with the SRAM pins at SS is 45.8 ps against 42.9 ps (80 ps allowed; registers alone 35.7 ps,
  39.4 ps before). The key macros' gates now sit in clear channels off a light north-west tap, and the
  earliest macro clock (277.8 ps) lies further below the latest register (322.1 ps) than before.
- Hold through the abutted pair at FF is +82.1 ps from the views and +68.1 ps flat, against +139.0 and
  +127.2 ps. The east chain's output registers now stand beside their pins (x = 245 to 254 um, in the
  east strip) instead of at x = 89 um, so the wire from register to pin is short; the specification asks
  for each output register near its pin. Setup through the pair rose to +251.6 ps from the views and
  +230.3 ps flat (+212.1 and +192.5 ps).
- Hold at FF is +0.732 ps against +0.763 ps, now on the install data's path from the middle stage into a
  key SRAM's write pins (``middle_install_data[9]`` to word 2's low half), which runs up a cleared key
  channel; hold buffers are 454 against 402.
- Static IR drop on VDD is 1.06% against 0.75%, at the north-west tap in the first key channel
  (29.3, 76.95 um), where release 2.2's worst node also lay. It leaves a chip 1.44% of the supply.
- Routed wire is 0.3% longer (577,855 um).

The own checks on the derivative all pass: floorplan and scan targets, scan shift on the routed netlist,
four-state check, placed cells, spare reach (15.40 um, 55 of 55 clusters free and complete), the clock
check at every corner and mode, the Liberty arcs (0.89, 0.48 and 0.56 ps at SS, TT and FF), the hand-off
SDC check in both modes, the abutted pair from the views and flat, and the flow's timer against OpenSTA
(at most +0.24 ps optimistic in setup and in hold, within the ECO margins of 1.5 and 0.5 ps).

What was not run
----------------

No release run passed for the narrow part or the derivative on this build, and ``make handoff`` was not
run. A metal-only ECO trial on this layout (``make k256-eco ECO=trial``, in the working tree) built its
layout and proved its three equivalences, and its sign-off passed structure, frozen, equiv, LVS, slack
and clocks but failed the routing check on the same three markers, which the base layout carried (the
ECO's own route had reported them as two). With the reroute rounds of run 069 in the ECO stage, a second
ECO layout had no marker left after two rounds; that trial was stopped before its sign-off, because the
base layout changes with run 069. The ECO trial on the mended layout is run 070.
