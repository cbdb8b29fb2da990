make signoff of release 2.3
===========================

Run 072 is ``make signoff`` in a clean clone of commit c00c397 (the mended mode constraints of run 071,
the registers that store their complement listed for the new netlist, and the interface specification's
ten points), with the lock beside it. Every timing, clock, power and IR figure rests on the abstract SRAM
models and is an estimate.

A first ``make signoff`` in a clean clone of 13a62e4 was stopped after its first part: pzu_1g25 gave
SIGNOFF FAIL on the rtl check alone (27 passed; 1,243 of 8,401 registers' next states differing and 596
registers without a partner), because synthesis, which reads the flow's constraints, gave a new netlist
under the arrival range and the polarity step then turned other flops than the ``[[retimed]]`` lists
named. c00c397 lists them anew (``signoff run --only rtl`` passed at 128 and 256 keys in the working
tree first).

Run
---

``make signoff`` (85 min, exit 0): synthesis of both tops and the three layouts side by side (636 s),
then the sign-off runs with ``--record`` and the power reports in one lane and the own checks in the
other.

.. code-block:: text

   SIGNOFF PASS pzu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pzu_1g25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pzu_k256: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pzu_narrow: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff-run-1g25 1063 s, signoff-run-1g125 1028 s, signoff-run-narrow 1048 s, signoff-run-k256 1325 s
   own checks: 11 passed, 0 failed (grade checks of the four parts, own checks of the three outlines,
   timer correlation of the four parts)

The layouts equal those of the working tree in run 071 file for file: ``final.def`` 4e3e0d43f4cfd97b
(2.5:1), 15e8e9e00ad8c4c8 (1.6:1), 62c4e674796a9325 (256 keys); ``final.v`` ca61d8069ae6fdf1,
f11bd33b0c91a814, 48bd9cf034e1eb79; ``final.odb`` d42b90b610e2ea7f, f5919d9926aea517,
92ad1781db73d7e8. They are not release 2.2's: synthesis gives 47,855 cells at 128 keys and 48,370 at
256 keys from the same RTL, and every layout stage repairs the crossings to the range. The
``runs/signoff.csv`` rows of the four parts are this run's.

Figures
-------

Sign-off's figures and the own checks' reports of this build, against release 2.2 (runs 063 and 066; the
derivative's release 2.2 layout is run 059's, not the data-flow layout of runs 067 to 070):

.. code-block:: text

                                 1.25 GHz 2.5:1     1.125 GHz 2.5:1    1.25 GHz 1.6:1     256 keys
   setup at SS, functional        +22.9 (+52.0)      +69.9 (+100.9)     +12.1 (+52.0)      +29.2 (+37.8)
   hold at FF                      +0.92 (+0.73)      +0.92 (+0.73)      +1.49 (+1.15)      +0.76 (+0.76)
   shift setup SS, ns             +2.08 (+2.58)      +2.08 (+2.58)      +1.91 (+2.60)      +2.08
   shift hold FF                   +0.92 (+0.73)      +0.92 (+0.73)      +1.49 (+1.15)      +0.76
   insertion at SS (clock check)  315.3 (315.3)      315.3              309.8 (306.9)      329.7 (330.8)
   skew with SRAM pins at SS       37.2 (35.8)        37.2               54.5 (52.1)        35.6 (42.9)
   register clock slew at TT       54.6 (51.4)        54.6               55.2 (46.9)        51.3
   IR drop VDD, VSS (%)           0.68, 0.62         0.61, 0.57         1.08, 0.52         0.93, 0.64
                                  (1.02, 0.63)       (0.92, 0.57)       (1.04, 0.75)       (0.75, 0.60)
   power at TT, mW                48.65 (48.62)      43.93 (43.91)      48.53 (47.93)      59.46 (60.86)
   cell area, spares in, um2      8,028.3 (8,035.7)  8,028.3            8,028.4 (8,001.7)  8,178.8 (8,241.5)
   placed cells + spares          51,504 + 968       51,504 + 968       51,264 + 968       52,050 + 1,328
                                  (51,467)                              (51,229)           (52,447)
   SLVT share of cells            2.69% (5.28%)      2.69%              2.59% (2.29%)      2.04% (3.82%)
   utilization after polarity     52.70% (52.73%)    52.70%             52.87% (52.90%)    52.91% (52.93%)
   hold buffers (cell report)     457 (430)          457                421 (390)          454 (402)
   spare reach                    16.92 (16.99) um   16.92 um           16.95 (16.81) um   15.41 (15.43) um
   wire, um                       548,275            548,275            523,946            576,682 (576,322)
   arcs SS, TT, FF, worst ps      1.11, 0.62, 0.62   the same views     0.99, 0.51, 0.65   1.03, 0.77, 0.55
                                  (1.14, 0.60, 0.56)                    (3.39, 3.78, 3.34) (1.11, 0.66, 0.63)
   abutted pair setup SS, views   +193.2 (+230.3)    +282.1 (+319.2)    +250.2 (+240.1)    +221.6 (+212.1)
   abutted pair hold FF, views    +152.5 (+141.6)    +152.5 (+141.6)    +144.7 (+149.2)    +79.2 (+139.0)
   abutted pair setup SS, flat    +174.8 (+210.7)    +263.7 (+299.6)    +230.7 (+221.3)    +198.7 (+192.5)
   abutted pair hold FF, flat     +139.9 (+129.2)    +139.9 (+129.2)    +132.6 (+136.8)    +65.6 (+127.2)
   flow timer optimism, setup SS   +2.33 (+0.88)      +2.33              +0.63 (+0.31)      +0.26 (+0.30)
   flow timer optimism, hold FF    +0.26 (+0.35)      +0.26              +0.81 (+0.23)      +1.24 (+0.49)
   mutants, control mutants        28/30, 20/20       28/30, 20/20       28/30, 20/20       30/30, 17/20

(ps unless named; release 2.2's figure in brackets where it differs or was given.) Every own check
passed: the floorplan and scan targets, spare reach, scan shift of the routed netlist with the stored
polarity, the four-state check, clocks at SS, TT and FF in both modes, arcs at three corners with
``scan_en``'s setup and hold arcs required, the abutted pair at each part, the hand-off SDC in both
modes of each part, the cell report, and the flow timer against OpenSTA.

What changed, and why:

- Setup at SS fell at the 128-key parts. At 2.5:1 and 1.25 GHz the worst end is an engine's hash
  (``g_engine[1]`` word_index to word_q, +22.9 ps): synthesis mapped the netlist anew under the changed
  constraints. The other worst ends are crossings into the AXI domain from a port budgeted on
  ``core_clk``: ``core_rst_n`` into ``core_held`` (1.125 GHz, +69.9 ps; 256 keys, +29.2 ps) and
  ``scan_in[1]`` into the scan input of ``write_address[6]`` (1.6:1, +12.1 ps). These carry the 30 ps
  range, and their hold padding under it lengthens them.
- The derivative's abutted-pair hold falls to +79.2 ps (views): the data-flow floorplan puts the east
  chain's output registers beside their pins (run 068 read +82.1 ps on that floorplan).
- The narrow arc error of release 2.1 and 2.2 (3.4 to 3.8 ps on ``wr_ready``, run 060) is gone with the
  new netlist: 0.99 ps at worst.
- The flow's timer reads up to 2.33 ps of setup (2.5:1, an input budget from another register) and up to
  1.24 ps of hold (256 keys, a scan input) more optimistically than OpenSTA, above the ECO round's 1.5 ps
  and 0.5 ps margins. Sign-off's own hold is positive at every part (worst +0.76 ps); the margins were
  not changed here and stand as an open item.

What was not run
----------------

The release runs are run 073. The metal-only ECO trial ran on the working tree's 2.5:1 layout, which
equals this build's file for file (``make eco ECO=trial``: frozen, equiv, rtl, structure, routing, DRC,
LVS, slack +22.9/+0.92 ps and clocks pass, bench 16 of 16, gate-level 24 of 24, three equivalence proofs
EQUIVALENT; 6 spares taken, 12 nets routed again). The narrow and derivative ECO trials, the mutant
proofs and the Murphi models were not run.
