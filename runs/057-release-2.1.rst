Release 2.1, signed off at three parts on two outlines
======================================================

Release 2.1 is the pair of layouts of run 056, built by ``make signoff`` in a clean clone of commit
d21032e (SIGNOFF PASS at every part, every own check passed on both outlines). In the same clone, on the
same commit, ``signoff run signoff/pzu_1g25.toml --release -j 8``, ``signoff run signoff/pzu.toml
--release -j 8`` and ``signoff run signoff/pzu_narrow.toml --release -j 8`` ran one after the other
(38, 36 and 37 minutes), and then ``make handoff``. The pending list is empty. Later commits change
documents, run records and the README picture's make rule only. Every timing, clock, power and IR figure
rests on the abstract SRAM models and is an estimate.

Release runs
------------

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  faults       9 of 9 items passed, 557 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pzu_1g25: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  lock         3 of 3 items passed
   PASS  faults       9 of 9 items passed, 539 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pzu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  lock         3 of 3 items passed
   PASS  faults       9 of 9 items passed, 523 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pzu_narrow: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 2.1 is signed off at all three parts. Each own check failed on its planted bad input at each
part, and passes without it. The narrow part's faults damage the narrow layout and views and run the
checks on them (``make OUTLINE=narrow ...``); the abutted pair's fault runs at the part's own period:

.. code-block:: text

   fault                          own check                      printed
   xcheck_bvalid_reset            four-state check               XCHECK FAIL
   floorplan_rotated_sram         floorplan and scan targets     FAIL macros
   clock_weak_root                clock insertion and skew       clock func SS FAIL
   scan_swapped_chain_order       scan shift                     SCAN SHIFT FAIL
   scan_flipped_polarity          scan shift, stored polarity    SCAN SHIFT FAIL
   arc_shifted_clock_to_output    arc tolerance                  arc_check SS FAIL
   abut_late_chain_setup          abutted instances              abut_check 1g25 model SS setup FAIL
                                                                 (1g125 for signoff/pzu.toml)
   cell_count_over_limit          placed-cell count              cell_count FAIL
   spare_cluster_incomplete       spare clusters' reach          spare_reach FAIL

The weakened clock root on the narrow layout reads 412.0 ps of insertion at SS (checked once by hand in
the working tree before the release). The record check held each part's figures to its own rows of
``runs/signoff.csv``, which runs 051 and 055 wrote and run 056 wrote again unchanged.

Figures against release 2.0
---------------------------

Every sign-off and own-check figure of release 2.1 (runs 056 and 057) against runs 051 and 052 of
release 2.0. The 2.5:1 layout is the same file, so its figures repeat release 2.0's.

.. code-block:: text

   figure                                     2.0, 1.25 GHz (051)    2.1, 1.25 GHz 2.5:1    2.1, 1.125 GHz 2.5:1   2.1, 1.25 GHz 1.6:1
   sign-off                                   PASS 28; release 30    PASS 27+lock; 30       PASS 27+lock; 30       PASS 27+lock; 30
   setup at SS, functional                    +52.0 ps               +52.0 ps               +100.9 ps              +52.0 ps
   hold at FF, both modes                     +0.73 ps               +0.73 ps               +0.73 ps               +1.15 ps
   scan shift setup at SS                     +2.58 ns               +2.58 ns               +2.58 ns               +2.60 ns
   power, workload at TT                      48.62 mW (goal 55.5)   48.62 mW (goal 55.5)   43.91 mW (goal 50)     47.93 mW (goal 55.5)
   standard-cell area (goal 8,300)            8,035.72 um2           8,035.72 um2           8,035.72 um2           8,001.68 um2
   die area (limit 23,230)                    23,225 um2             23,225 um2             23,225 um2             23,098 um2
   synthesized cells                          47,930                 47,930                 47,930                 47,930
   timed endpoints                            40,232                 40,232                 40,232                 40,210
   wire length                                544,653 um             544,653 um             544,653 um             508,786 um
   IR drop VDD / VSS                          1.02 / 0.63%           1.02 / 0.63%           0.92 / 0.57%           1.04 / 0.75%
   register clock slew at TT                  51.4 ps                51.4 ps                51.4 ps                46.9 ps
   DRC, router, LVS                           0, 0, pass             0, 0, pass             0, 0, pass             0, 0, pass
   mutants, coverage                          28/30, 20/20, 100%     28/30, 20/20, 100%     28/30, 20/20, 100%     28/30, 20/20, 100%
   own: four-state check                      PASS                   PASS                   PASS                   PASS
   own: utilization (spares aside)            52.73%                 52.73%                 52.73%                 52.90%
   own: clock insertion / skew at SS          315.3 / 35.8 ps        315.3 / 35.8 ps        315.3 / 35.8 ps        306.9 / 52.1 ps
   own: scan shift                            PASS, 8,989 flops      PASS, 8,989 flops      PASS, 8,989 flops      PASS, 8,989 flops
   own: arcs SS / TT / FF                     1.14 / 0.60 / 0.56 ps  1.14 / 0.60 / 0.56 ps  the same views         3.39 / 3.78 / 3.34 ps
   own: hand-off SDC, func and shift          PASS                   PASS                   PASS                   PASS
   own: abutted pair, views setup / hold      +230.3 / +141.6 ps     +230.3 / +141.6 ps     +319.2 / +141.6 ps     +240.1 / +149.2 ps
   own: abutted pair, flat setup / hold       +210.7 / +129.2 ps     +210.7 / +129.2 ps     +299.6 / +129.2 ps     +221.3 / +136.8 ps
   own: placed cells (limit 53,000)           51,467                 51,467                 51,467                 51,229
   own: spare reach                           16.99 um               16.99 um               16.99 um               16.81 um
   flow timer against OpenSTA, at most        +0.88 / +0.35 ps       +0.88 / +0.35 ps       +0.88 / +0.35 ps       +0.31 / +0.23 ps
   SLVT, by count and by area                 5.28% / 5.16%          5.28% / 5.16%          5.28% / 5.16%          2.29% / 2.60%
   hold buffers and delay cells               430                    430                    430                    390

Run 055 compares the outlines stage by stage (placement, global route with its overflow and crowded
area, worst paths by group, the routed figures) and says what the outline changed.

Handed-over views
-----------------

``make handoff`` built every view of the 2.5:1 layout into ``build/views`` and of the 1.6:1 layout into
``build/views_narrow`` (nothing of it is committed): one GDS, LEF, netlist, SPEF a corner and Liberty view
a corner for each outline, and one SDC a mode for each part. SHA-256 of each, of the spare listings and of
the routed chain listings:

.. code-block:: text

   705ceb4841efdb7b14012ea2dd4f02614cc7fd88a8035027154d6edee358a026  build/views/pzu.gds
   22edd16f345d050ca27db5cc7a2493ca6b1185ffd8ad2c17bca73247ad14065f  build/views/pzu.lef
   0792e273e0621d3e34c52f6c2abcac1afefa7158d8d1242c915f0790a2790897  build/views/pzu_SS.lib
   47fb813687c47555dc7d7b88a544d9275c8f0b60281cb03ed552aec499e8aae1  build/views/pzu_TT.lib
   ee4a6ef3cbe16cba403ac068852b92752d303672792828e2c8ad95089843a088  build/views/pzu_FF.lib
   acc35623ea237a4575c0b7e3e359a0bcc6ca1432f96cfa602316359e416467c0  build/views/pzu.v
   c5be6e0b65faa6567fd6c228810a211d30eacf6588d8e2970aa5d8db44d31bcb  build/views/pzu_SS.spef
   85394bf064e7dc8c4377b82b8869e56393cc66d56fa4c3710e9e63b7001f2a15  build/views/pzu_TT.spef
   d377b98759b9d25a483c84dc6f224aa6592f26655d0e9095001702aab1758dd6  build/views/pzu_FF.spef
   78e162e3cff6ae9a4e3f5aa162095478b98eef5c1b4f5053ad00198cbf641c23  build/views/pzu_func.sdc (1.125 GHz)
   982935599a776342c54dc0e894b0f2fd58e8a3616f32b7d7d71ed4f5e2a41d18  build/views/pzu_shift.sdc (1.125 GHz)
   dab3907c4a5296b6e987a5b70dc1c99f8cf3f5f7ae4dab8ea22ff144949efa8d  build/views/pzu_1g25_func.sdc
   75719306b39fa0b024a4047ede29e89b5d03a4d129cbc2f153587a9cdeadc381  build/views/pzu_1g25_shift.sdc
   52dca9e992198b5a2427c46a513ed7912a2a57508e914025321df6459c0631cd  build/views/spares.txt
   21948692effe356e65fd0aec412ee65cc9caaace54ec94a972f8ea7f1af217b4  build/flow/chains_final.txt
   e6698a7f8f659b4839415c2f3006bdbf291007968462a6d6589bee8107fb0135  build/views_narrow/pzu.gds
   3b48600edc71af12b85f9cbf7114462ea4918878482630a5e06cd4048b28916a  build/views_narrow/pzu.lef
   78cdb7b5bcffc97916a58c9557bbf06a2507252b0759af679ed0458abb568f56  build/views_narrow/pzu_SS.lib
   ddae69941c7f63a82b7d227ca7dfc914a3de13ecdcf5ea5538e95055a06a0c77  build/views_narrow/pzu_TT.lib
   8ca4d6f88530c3148cfec899a7c101d1ffd25a55f6acb7474d929bdd15475c29  build/views_narrow/pzu_FF.lib
   9f575a901b715d475f96aba2f7cfbc409fef7e8ff999204fc12e2e0d268cece8  build/views_narrow/pzu.v
   14c68fad2c81ebaf6a5033664fbbea3ab4ca92dfb6e217ab677d91b53fb68972  build/views_narrow/pzu_SS.spef
   f4792b7073e8061e1d8178433d167ef79eb843b77565db04186a807d697909bf  build/views_narrow/pzu_TT.spef
   e0b831408716d35674fe01339e1d3fcc2beb36e6ad2fde76e9309d06a98df3c3  build/views_narrow/pzu_FF.spef
   0091cb56f7946843bd1615e006ece2f5bf0d769f03b508066bdde3204320df04  build/views_narrow/pzu_1g25_func.sdc
   7447d4f9c89fe6ba8cc0ff52202f6b1aae1c958e9e3d3b7fc2cb20af62222aaf  build/views_narrow/pzu_1g25_shift.sdc
   8a059139756b3615b740ced7b5ad06de829ea5eca472609967784e98efb2185b  build/views_narrow/spares.txt
   96d58beed9dbc3c65fa2b27295604af51bcec4f9aad68bb1743350d578f4bbde  build/flow_narrow/chains_final.txt

The 2.5:1 views are release 2.0's (run 052) file for file, except the GDS and the three SPEF files,
which differ only in their written dates: the SPEF files compare equal without their DATE line, and the
GDS compares equal with the dates of its 216 library and structure records cleared. The 1.25 GHz SDC
files of the two outlines differ only in the two registers that the port budgets count from, each chosen
at its own layout's mean clock arrival, and each file is checked against its own outline's netlist and
SPEF.

ECO trial
---------

The metal-only ECO trial on the narrow database is run 058, judged by ``signoff/pzu_narrow_eco.toml``
with the narrow limits: version 0x02 and a new stall register from one spare flop and three spare gates
of clusters 0 and 1, 12 nets routed again, and sign-off's frozen, equiv, rtl, structure, routing, DRC,
LVS, slack and clocks checks pass, with the patched bench and gate-level simulation. The 2.5:1 database
is release 2.0's, whose trial is run 053. Neither trial is part of the release.
