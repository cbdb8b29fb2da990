The 256-key derivative: first builds
=====================================

Run 059 is the first build of the 256-key derivative (``OUTLINE=k256``, top ``pzu_k256``) in the working
tree, from commit cefdc9a onwards, after the plan's review (R36 to R48). The derivative has its own
synthesis, and the released layouts were rebuilt beside it from the same scripts to check that they did
not move. Every timing, clock, power and IR figure rests on the abstract SRAM models and is an estimate.

The 128-key parts
-----------------

Synthesis of the 128-key RTL, with ``KEY_ID_BITS`` at its default and the new files in
``design.json``, gives release 2.1's netlist byte for byte, and the polarity step's netlist is run 056's
(``mapped.v`` sha256 aa4bce19). Both released layouts, built to the end in a copy of the working tree
with the derivative's scripts (outline table, key columns, pins by query, per-outline margins and tap
cell), compare equal to run 056's:

.. code-block:: text

   build/flow/final.def         b07f66c8d0308aca  EQUAL
   build/flow/final.v           acc35623ea237a45  EQUAL
   build/flow/final.odb         4c017ea1bdc37463  EQUAL
   build/flow_narrow/final.def  17bc1f0453aaf4cc  EQUAL
   build/flow_narrow/final.v    9f575a901b715d47  EQUAL
   build/flow_narrow/final.odb  e50c9c74859ee71f  EQUAL

Netlist and outline
-------------------

=====================================  ====================  ====================
figure                                 128 keys (run 056)    256 keys (run 059)
=====================================  ====================  ====================
cells after synthesis                  49,604                50,041
flops                                  8,989                 9,157
clock gates                            79                    84
cell area after synthesis              6,842.9 um2           6,928.6 um2
cells after the polarity step          6,770.2 um2           6,854.7 um2
macros, from their outlines            5,093.5 um2           6,799.0 um2
=====================================  ====================  ====================

The 168 new flops and 437 cells are the plan's (128 installed bits and the widened key registers), and
the cell area rose by 84.5 um2 against the plan's 100. The die follows the rule of the plan: among the
sizes within 0.1% of 2.5:1 and of 53%, with a width that 13 M9 pitches divide with the half pitch on
the 1 nm grid, n = 374 rows and m = 4,731 sites give 257.634 x 103.140 um (26,572.4 um2, ratio 2.4979,
52.93% starting utilization, 13 pitches of 19.818 um). It is the plan's estimate.

Attempts
--------

The first build kept the 1.25 GHz part's settings. Placement met the flow's constraints (+19.3 ps after
repair at the placement estimate), but on the global routes the worst setup fell to -69.8 ps, with 31
failing ends within 30 ps of a miss at 1.25 GHz (``make k256-flow-paths``):

.. code-block:: text

   k256 8_grt: 163 ends, 31 failing, worst -69.6 ps, TNS -418.1 ps
   GF(2^64) hash: 78 ends, 15 failing, worst -69.6 ps, TNS -268.7 ps
       u_pzu.g_engine[].u_engine.u_hash.word_index[] -> ...u_hash.word_q[]   depth 12, wires 44.1 ps, fan-out 38
   key expansion: 57 ends, 16 failing, worst -23.4 ps, TNS -149.3 ps
       u_pzu.g_engine[].u_engine.pair_kind[] -> ...u_key_expand.substituted_q[]   depth 21, wires 78.0 ps

The paths lost 89 ps from the placement estimate to the global routes, against 41 ps on the 2.5:1
layout. With the key store down to 17 um above the south edge, the engines fill only the core east of
it, and the placer split two of them: the hashes of engines 0 and 1 sit at x = 110 to 174 um, 60 to 100 um
west of their rounds and key expansions at x = 214 to 247 um (in the 2.5:1 layout each engine's hash lies
beside its round). Their control registers then reach the key expansion over 78 ps of wire, and the
hash's word select fans out across a 60 um wide hash.

The second build repaired setup at placement with a 50 ps margin in place of 10, 40 ps for the extra
loss. The global routes then kept +26.3 ps (flow) and +10.8 ps at 1.25 GHz, with no failing end and no
overflow, and the layout was routed: +37.7 ps setup at SS and +0.6 ps hold at FF on the flow's timer.
The clock check failed it: the tree's latest register sees the clock at 350.2 ps at SS, over the
350 ps limit, with 40.6 ps of skew (74.2 ps with the SRAM pins).

The tree stage balances every tap to the latest one. The latest was the north-west tap (344.3 ps), whose
847 registers lie in the key store's channels and the strip beside it, and a 27 ps delay buffer on two
taps that were 21.6 and 21.9 ps earlier took them past it to 350.1 ps. Trials of the tree stage alone on
the same placement:

==============================================  =====================  =========================
tree stage                                      latest tap at first    latest after balance
==============================================  =====================  =========================
BUFx12f taps, trunk buffer every 90 um (built)  344.3 ps               350.1 ps
trunk buffer every 60 um                        --                     363.5 ps
BUFx16f taps                                    327.2 ps               333.9 ps
==============================================  =====================  =========================

The third build starts the derivative's taps from BUFx16f (``tap_cell`` in the outline table; the
128-key outlines keep BUFx12f), and was routed with the 50 ps setup margin. That is the layout below.

Placement and global route
--------------------------

=================================================  ===========================  ===========================
figure (flow)                                      2.5:1, 128 keys (run 051)    256 keys (run 059)
=================================================  ===========================  ===========================
placement, worst setup and hold (flow SDC)         +40.5, +11.1 ps              +68.2, +11.0 ps
first global routes, overflow                      20,494 tracks, 9,397 edges   14,633 tracks, 7,646 edges
extra iterations to no overflow                    6                            5 (277, 62, 13, 2, 0)
tightest area after repair                         129% at (165.3, 50.2) um     120% at (78.7, 20.5) um
share of the die over 100%                         7.6%                         7.0%
global route wire length                           677,267 um                   714,172 um
after repair, worst setup (flow SDC)               -9.5 ps                      +21.0 ps
ends within 30 ps at 1.25 GHz on global routes     54, 2 failing                5, none failing
(make flow-paths)                                  (worst -27.5 ps)             (worst +10.8 ps)
=================================================  ===========================  ===========================

The tightest area lies at the east side of the key store, beside the fifth column's pins, where the key
words leave for the sequencer's key buffers.

Routed layout
-------------

The figures come from the flow's reports and own checks on the routed layout and from
``signoff run signoff/pzu_k256.toml --only logic,timing,layout,decks`` (21 checks passed, the rest not
run there), against the 1.25 GHz part of release 2.1 (runs 056 and 057).

==========================================  =====================  =========================
figure                                      1.25 GHz, 128 keys     256 keys
==========================================  =====================  =========================
die                                         240.948 x 96.390 um    257.634 x 103.140 um
setup, func SS (sign-off)                   +52.0 ps               +37.8 ps
hold, func FF (sign-off)                    +0.73 ps               +0.76 ps
routed wire length (sign-off)               544,653 um             576,320 um
insertion at SS, skew, with SRAM pins       315.3, 35.8 ps         330.8, 39.4, 42.9 ps
insertion and skew at FF                    --                     211.8, 26.7 ps
static IR, VDD and VSS                      1.02%, 0.63%           0.75%, 0.60%
power at TT with the workload (sign-off)    48.62 mW               60.86 mW (goal 55.5)
of it Liberty, SRAMs (one access a cycle)   27.95, 20.67 mW        29.08, 31.78 mW
standard-cell area with spares              8,035.72 um2           8,241.5 um2 (goal 8,300)
placed cells, spares beside                 51,467 + 968           52,447 + 1,328
SLVT, of cells and of area                  5.28%, 5.16%           3.82%, 3.70%
hold buffers                                430                    402
spare clusters, largest distance            40, 16.99 um           55, 15.43 um
arcs, worst error at SS, TT, FF             1.14, 0.60, 0.56 ps    1.11, 0.66, 0.63 ps
abutted pair, setup SS and hold FF (views)  +230.3, +141.6 ps      +212.1, +139.0 ps
abutted pair, flat                          +210.7, +129.2 ps      +192.5, +127.2 ps
flow timer against OpenSTA, setup and hold  +0.88, +0.35 ps        +0.30, +0.49 ps
==========================================  =====================  =========================

The own checks on the derivative all pass: floorplan and scan targets (14 macros, 86 chain pins at one
height, 52.93%, M9 at 19.818 um, 16 chains), scan shift on the routed netlist (9,157 flops), four-state
check, placed cells, spare reach, the clock check at every corner and mode, the Liberty arcs, the hand-off
SDC check and the abutted pair from the views and flat. The ECO margins (1.5 ps setup, 0.5 ps hold)
cover this layout's timer differences, the hold one by 0.01 ps.

Power
-----

The power goal is missed and stands in ``tb/pending``. Sign-off adds each SRAM's power for IR
analysis (one access per cycle) to the cells' power with the workload. The limits give the 256x32 the
128x64's 2.222 mW, so ten key SRAMs count 22.22 mW against 11.11 mW for five, and the SRAMs come to
31.78 mW against 20.67 mW. The Liberty views give 29.08 mW with the workload, 1.13 mW more than the 1.25
GHz part's (the clock leaves 0.34 mW and the key store 0.68 mW of it); 25.8 mW of it is cells and 3.2 mW
the SRAM views' own power (25.4 and 2.6 mW in the 1.25 GHz part, run 061's power reports). The 55.5 mW
goal is the 1.25 GHz part's, which allowed 34.8 mW beside 20.67 mW of fixed SRAM power; beside 31.78 mW
it leaves 23.7 mW, 18% less than the same logic and SRAM views draw. No change to the flow reaches that, and the SRAM figure is the specification's.

What was not run
----------------

- The full sign-off command on this layout in one run (goals and record included) is left to make
  signoff in a clean clone. Its checks were run in two parts: ``--only logic,timing,layout,decks`` (21
  passed) and ``--only lock,design,bench,coverage,mutants,gatesim,goals`` (lock, design, bench 16 of 16,
  coverage 6 of 6, mutants, gatesim 24 of 24 passed; goals could not judge die area, power and cell area,
  which that run does not measure). Mutants: three control survivors at 256 keys (104, 105, 108), all in
  the engine's stall freeze, which the coverage exclusion already records as never needed; the bars pass.
- No ECO trial on the derivative.
