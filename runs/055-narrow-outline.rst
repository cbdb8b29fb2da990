The narrow part: the 1.25 GHz layout in a 1.6:1 outline
========================================================

Run 055 is the first build of the 1.6:1 outline (``OUTLINE=narrow``) in the working tree, from commit
cb587cd onwards (the flow's outline parameter), beside a new build of the 2.5:1 outline from the same
scripts. Synthesis is run 051's file for file. The specification's floorplan section derives the outline
(192.240 x 120.150 um, 52.90% starting utilization) and the review of that plan gave R28 to R35; the
build ran beside the review to check that the scripts accept the outline, and no setting was changed for
it. Every timing, clock, power and IR figure rests on the abstract SRAM models and is an estimate.

The 2.5:1 outline
-----------------

Built from the parameterized scripts, and again after the global router's verbose final report was
added, the 2.5:1 layout is run 051's file for file:

.. code-block:: text

   build/flow/final.def  b07f66c8d0308aca77ad488765adc8b1646001a238e55363fdbc5044be31b2d1  EQUAL
   build/flow/final.v    acc35623ea237a4575c0b7e3e359a0bcc6ca1432f96cfa602316359e416467c0  EQUAL
   build/flow/final.odb  4c017ea1bdc374630d0febbb2853e9c3e6f506e4a3e152b650eef3a8de5ed723  EQUAL

``mapped.v``, ``placed.def``, ``polarity.txt`` and ``chains_final.txt`` compare equal too. The M9 pitch
that ``flow/config.tcl`` now derives from the die width (240.948 / 12 = 20.079 um, with 8.439 um between
a strap pair) is the figure that release 2.0 had typed in.

Placement and global route
--------------------------

The narrow floorplan was judged at placement and after global routing before detailed routing. The
router draws no picture, and OpenROAD's congestion heat map stayed empty in batch mode (tried on the
placed DEF), so the congestion map below is the router's own: the crowded area it reports and the gcell
edges that still overflowed after each extra iteration (``-congestion_report_iter_step 1`` on a copy of
the stage's database).

=================================================  ===========================  ===========================
figure (flow)                                      2.5:1 (run 051)              1.6:1 (run 055)
=================================================  ===========================  ===========================
placement, worst setup and hold (flow SDC)         +40.5, +11.1 ps              +37.2, +11.0 ps
placement, crowded places (routability check)      none                         none
first global routes, overflow                      20,494 tracks, 9,397 edges   13,120 tracks, 4,118 edges
extra iterations to no overflow                    6                            4
overflow of the routes saved, and after repair     0, 0                         0, 0
tightest area after repair                         129% at (165.3, 50.2) um     117% at (115.1, 83.2) um
share of the die over 100%                         7.6%                         3.3%
global route wire length                           677,267 um                   634,983 um
after repair, worst setup and hold (flow SDC)      -9.5, -16.3 ps               +7.7, -9.5 ps
ends within 30 ps at 1.25 GHz, OpenSTA on          54, 2 failing                15, none failing
global routes (make flow-paths)                    (worst -27.5 ps)             (worst +4.7 ps)
=================================================  ===========================  ===========================

The last overflowing edges of the narrow routes all lie at x = 132.8 to 133.9 um, on M6 along the east
data SRAM's pin edge facing the drain channel, the last one at (132.8, 118.0) um under the north edge
where the write port's wires turn; the 2.5:1 routes overflowed last at the other pin edge of the channel
(142.5, 49.0) um. In both, the read data nets leave the SRAM pins into the channel and turn back over the
macro on M6, the only free horizontal layer there.

.. code-block:: text

   narrow 8_grt: 15 ends, 0 failing, worst 4.7 ps, TNS 0.0 ps
   key expansion: 6 ends, 0 failing, worst 4.7 ps
        6    0     4.7  g_engine[].u_engine.pair_kind[]$_DFFE_PP_ -> g_engine[].u_engine.u_key_expand.substituted_q[]$_DFF_P_
   GF(2^64) hash: 9 ends, 0 failing, worst 14.5 ps
   wide 8_grt: 54 ends, 2 failing, worst -27.5 ps, TNS -31.2 ps
   GF(2^64) hash: 35 ends, 2 failing, worst -27.5 ps
        5    1   -27.5  g_engine[].u_engine.lo_valid$_DFF_P_ -> g_engine[].u_engine.u_hash.word_q[]$_DFFE_PP_

With no overflow, no crowded place and no failing end on global routes, the narrow layout went on to
detailed routing unchanged.

The routed narrow layout
------------------------

``make signoff-run-narrow`` (``signoff/pzu_narrow.toml``) gave SIGNOFF PASS, 28 passed. Against the
2.5:1 part at the same grade:

=========================================  ===========================  ===========================
figure                                     2.5:1, 1.25 GHz (run 051)    1.6:1 (run 055)
=========================================  ===========================  ===========================
setup at SS, functional                    +52.0 ps (``req_page``)      +52.0 ps (key expansion)
hold at FF, both modes                     +0.73 ps                     +1.15 ps
hold at SS and TT                          +13.8, +6.3 ps               +14.2, +6.6 ps
power, workload at TT (goal 55.5 mW)       48.62 mW                     47.93 mW
leakage at TT                              1.26 mW                      1.25 mW
IR drop, VDD and VSS                       1.02%, 0.63%                 1.04%, 0.75%
standard-cell area, spares in              8,035.72 um2                 8,001.7 um2
routed wire length                         544,621 um                   508,786 um
register clock slew                        51.4 ps                      46.9 ps
sign-off's clock latency and skew          292.6, 30.6 ps               279.7, 26.7 ps
insertion, skew at SS (clock check)        315.3, 32.4 ps               306.9, 30.9 ps
skew with the gated SRAM pins at SS        35.8 ps                      52.1 ps
placed cells (spares beside)               51,467                       51,229
SLVT, cells and area                       5.28%, 5.16%                 2.29%, 2.60%
hold buffers                               430                          390
abutted pair, views (setup, hold)          +230.3, +141.6 ps            +240.1, +149.2 ps
abutted pair, flat (setup, hold)           +210.7, +129.2 ps            +221.3, +136.8 ps
flow timer against OpenSTA                 +0.88 setup, +0.35 hold      +0.31 setup, +0.23 hold
spare reach                                16.99 um                     16.81 um
=========================================  ===========================  ===========================

What the outline changed:

- Wire. The narrow core is 48.7 um shorter, so the engines, the page table and the line buffer sit
  closer: routed wire fell 6.6% and the first global routes overflowed on less than half as many edges.
  Setup repair needed fewer SLVT cells (1,175 against about 2,700), and fewer hold buffers followed.
- Clock. The trunk from the south-west corner and the H are 7% shorter (154 and 77 um against 166 and
  83 um), so insertion fell by 8.4 ps at SS, near the plan's estimate of 303 ps. The SRAMs arrive earlier
  than the registers, 254.9 to 264.8 ps at SS against 276.1 to 306.9 ps, so skew with the SRAM pins rose
  to 52.1 ps, within the 80 ps limit. Why the gated SRAM branches come out shorter here was not traced.
- IR. VDD's worst node moved to tap 01 itself (28.1, 89.4) um, beside the left key column, where the
  north-west tap was legalized off the macro (R28); the drop is that of the 2.5:1 part within 0.02 points.
- Chains. The chain band (y = 54.8 to 65.4 um) lies beside key word 2, as at 2.5:1 beside words 1 and 2,
  and the abutted pair gained 8 to 11 ps on each side.

The worst setup end moved from the ``req_page`` input (limited by its port budget) to the key expansion's
``pair_kind`` to ``substituted_q`` path of engine 1; both read +52.0 ps.

Own checks
----------

On the narrow layout: floorplan and scan targets (outline 1.6000, utilization 52.90%, pins, M9 pitch
19.224 um repeating at the die width, chains), clock check at SS, TT and FF in both modes, scan shift on
the routed netlist, hand-off SDC check, abutted pair, placed-cell count and spare reach pass. The arc
check passes at 3.39 ps at SS, 3.78 ps at TT and 3.34 ps at FF (1.14, 0.60 and 0.56 ps at 2.5:1), the
worst being the hold arc of ``wr_ready`` falling at every corner; the cause of the larger error was not
traced. The flow's
timer reads at most 0.31 ps optimistic for setup and 0.23 ps for hold, within the ECO margins of 1.5 and
0.5 ps that ``flow/config.tcl`` names.

Global routing overflow in runs 050 and 051
-------------------------------------------

``runs.csv`` gave run 050 one track of overflow at the start of detailed routing. That figure was the
count after the fifth extra iteration of global routing, one track on one horizontal gcell edge at
(142.5, 49.0) um, on M6 at the drain channel's pin edge of the low data SRAM. The sixth iteration cleared
it: the router's final congestion report reads 0 on every layer, no congestion report file was written,
and the incremental route after repair (re-run with its report) also ended with none. Each "Overflow"
line of the router counts the state after the iteration announced above it. Detailed routing then ended
with 0 violations. The flow now prints the final report of the routes it saves, and run 050's row reads 0.
Run 049's 2 was read the same way and is left as recorded, since its build is gone.
