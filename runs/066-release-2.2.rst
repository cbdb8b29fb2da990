Release 2.2, signed off at four parts
=====================================

Release 2.2 is the three layouts of run 063, built by ``make signoff`` in a clean clone of commit 23f6443
(SIGNOFF PASS at every part, every own check passed). Its 128-key layouts are run 056's and its
derivative's layout is run 059's, file for file (``final.def``, ``final.v``, ``final.odb``; checksums in
run 063). In the same clone, on the same commit, ``signoff run --release -j 6`` ran for
``signoff/pzu_1g25.toml`` (2,681 s), ``signoff/pzu_narrow.toml`` (2,643 s), ``signoff/pzu.toml`` (2,779
s) and ``signoff/pzu_k256.toml`` (3,358 s), two side by side, and then ``make handoff``. The pending list
is empty. Later commits add the derivative's ECO trial (run 064: the ECO targets, the ECO stage's scripts
and ``signoff/pzu_k256_eco.toml``, with the derivative's shared sign-off entries moved into
``signoff/pzu_k256.common.toml``, whose merged content equals the released file's), the mutant proofs of
run 065, documents and run records. None of them changes a layout. Every timing, clock, power and IR
figure rests on the abstract SRAM models and is an estimate.

Release runs
------------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  faults       9 of 9 items passed, 570 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pzu_1g25: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  lock         2 of 2 items passed
   PASS  faults       9 of 9 items passed, 566 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pzu_narrow: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  lock         2 of 2 items passed
   PASS  faults       9 of 9 items passed, 680 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pzu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  lock         2 of 2 items passed
   PASS  faults       9 of 9 items passed, 683 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pzu_k256: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 2.2 is signed off at all four parts. Each own check failed on its planted bad input at each part,
on that part's own layout and views, and passes without it. The record check held each part's figures to
its own rows of ``runs/signoff.csv``, which run 063 wrote unchanged. The derivative's power goal passes at
60.86 mW against 66.6 mW (the specification's section on the derivative), where run 061's release run of
the derivative failed against the 55.5 mW first set for it.

Figures against release 2.1
---------------------------

Every figure of the three 128-key parts equals release 2.1's (runs 056 and 057) to the last digit, since
the layouts are the same files and the own checks' reports are byte-equal (run 063). The derivative
against the 128-key 2.5:1 part at the same clock:

.. code-block:: text

   figure                                     2.1/2.2, 1.25 GHz 2.5:1   2.2, 256 keys 2.5:1
   sign-off                                   PASS 28; release 30       PASS 28; release 30
   setup at SS, functional                    +52.0 ps                  +37.8 ps
   hold at FF, both modes                     +0.73 ps                  +0.76 ps
   power, workload at TT                      48.62 mW (goal 55.5)      60.86 mW (goal 66.6)
   of it fixed SRAM figures                   20.67 mW                  31.78 mW
   of it cells and SRAM views                 27.95 mW                  29.08 mW
   standard-cell area (goal 8,300)            8,035.72 um2              8,241.5 um2
   die area (limit)                           23,225 um2 (23,230)       26,572 um2 (27,000)
   synthesized cells (sign-off's count)       47,930                    48,348
   timed endpoints                            40,232                    41,196
   wire length                                544,653 um                576,322 um
   IR drop VDD / VSS                          1.02 / 0.63%              0.75 / 0.60%
   mutants, coverage                          28/30, 20/20, 100%        30/30, 17/20, 100% / 99.8%
   own: clock insertion / skew at SS          315.3 / 35.8 ps           330.8 / 39.4 ps (42.9 with SRAMs)
   own: scan shift                            PASS, 8,989 flops         PASS, 9,157 flops
   own: arcs SS / TT / FF                     1.14 / 0.60 / 0.56 ps     1.11 / 0.66 / 0.63 ps
   own: abutted pair, views setup / hold      +230.3 / +141.6 ps        +212.1 / +139.0 ps
   own: abutted pair, flat setup / hold       +210.7 / +129.2 ps        +192.5 / +127.2 ps
   own: placed cells (limit 53,000)           51,467 + 968 spares       52,447 + 1,328 spares
   own: spare reach                           16.99 um                  15.43 um
   flow timer against OpenSTA, at most        +0.88 / +0.35 ps          +0.30 / +0.49 ps
   SLVT, by count and by area                 5.28% / 5.16%             3.82% / 3.70%
   hold buffers                               430                       402

The derivative has 14.2 ps less setup slack. Its worst paths on the global routes ran from two engines'
hashes, which the placer set apart from their rounds, and its 50 ps repair margin pays for them (run 059
and the implementation note). The routed worst ends were not traced again here. Its power rises by 12.2
mW, of which 11.1 mW are the fixed figures of the five extra key SRAMs.

Handed-over views
-----------------

``make handoff`` (38 s, exit 0) found every layout built and every view written by run 063's own checks,
copied each layout's GDS into its views folder and wrote the spare listings, with the SDC checks up to
date. The views are in ``build/views`` (2.5:1), ``build/views_narrow`` (1.6:1) and ``build/views_k256``
(the derivative, files named after its cell ``pzu_k256``), and nothing of them is committed: one GDS, LEF,
netlist, SPEF a corner and Liberty view a corner for each layout, and one SDC a mode for each part.
SHA-256 of each, of the spare listings and of the routed chain listings:

.. code-block:: text

   0a6117f654172f22576ac7c689c32b8775844c68b0099533b465a66aa835f10f  build/views/pzu.gds
   22edd16f345d050ca27db5cc7a2493ca6b1185ffd8ad2c17bca73247ad14065f  build/views/pzu.lef
   0792e273e0621d3e34c52f6c2abcac1afefa7158d8d1242c915f0790a2790897  build/views/pzu_SS.lib
   47fb813687c47555dc7d7b88a544d9275c8f0b60281cb03ed552aec499e8aae1  build/views/pzu_TT.lib
   ee4a6ef3cbe16cba403ac068852b92752d303672792828e2c8ad95089843a088  build/views/pzu_FF.lib
   acc35623ea237a4575c0b7e3e359a0bcc6ca1432f96cfa602316359e416467c0  build/views/pzu.v
   5826eaa59dbe1cc3ac0b3e3024888dbc538ac0870b113377df757a7f18253382  build/views/pzu_SS.spef
   faa555ba816f7ff3b84658449ad05ebd1b588f3bd6fb32a1df4e16790b95c350  build/views/pzu_TT.spef
   5a556105d2ccdb315b345cb302a39065741480cdc38b660e535b8e12a64d0b57  build/views/pzu_FF.spef
   78e162e3cff6ae9a4e3f5aa162095478b98eef5c1b4f5053ad00198cbf641c23  build/views/pzu_func.sdc (1.125 GHz)
   982935599a776342c54dc0e894b0f2fd58e8a3616f32b7d7d71ed4f5e2a41d18  build/views/pzu_shift.sdc (1.125 GHz)
   dab3907c4a5296b6e987a5b70dc1c99f8cf3f5f7ae4dab8ea22ff144949efa8d  build/views/pzu_1g25_func.sdc
   75719306b39fa0b024a4047ede29e89b5d03a4d129cbc2f153587a9cdeadc381  build/views/pzu_1g25_shift.sdc
   52dca9e992198b5a2427c46a513ed7912a2a57508e914025321df6459c0631cd  build/views/spares.txt
   21948692effe356e65fd0aec412ee65cc9caaace54ec94a972f8ea7f1af217b4  build/flow/chains_final.txt
   8a94fb1650dc49ae96bb02e4717e3bcb096632a18423019993a5bae59815d6dd  build/views_narrow/pzu.gds
   3b48600edc71af12b85f9cbf7114462ea4918878482630a5e06cd4048b28916a  build/views_narrow/pzu.lef
   78cdb7b5bcffc97916a58c9557bbf06a2507252b0759af679ed0458abb568f56  build/views_narrow/pzu_SS.lib
   ddae69941c7f63a82b7d227ca7dfc914a3de13ecdcf5ea5538e95055a06a0c77  build/views_narrow/pzu_TT.lib
   8ca4d6f88530c3148cfec899a7c101d1ffd25a55f6acb7474d929bdd15475c29  build/views_narrow/pzu_FF.lib
   9f575a901b715d475f96aba2f7cfbc409fef7e8ff999204fc12e2e0d268cece8  build/views_narrow/pzu.v
   7c55d33758771bb96719b49a94ea115e8e5b6aae0fcee3871bb3a7a3aac3b299  build/views_narrow/pzu_SS.spef
   00e53bbde1b78272da8cd7cbb2644e75593772bfdba4de5812d2e0cad92d81e1  build/views_narrow/pzu_TT.spef
   828707119d0a7a499ffeef5e26c3918f12aa3eb90d75a0898406e477a50f2b31  build/views_narrow/pzu_FF.spef
   0091cb56f7946843bd1615e006ece2f5bf0d769f03b508066bdde3204320df04  build/views_narrow/pzu_1g25_func.sdc
   7447d4f9c89fe6ba8cc0ff52202f6b1aae1c958e9e3d3b7fc2cb20af62222aaf  build/views_narrow/pzu_1g25_shift.sdc
   8a059139756b3615b740ced7b5ad06de829ea5eca472609967784e98efb2185b  build/views_narrow/spares.txt
   96d58beed9dbc3c65fa2b27295604af51bcec4f9aad68bb1743350d578f4bbde  build/flow_narrow/chains_final.txt
   d6d877882f1106d17323599244e6ecb29df9c9d020940a451dfd359e64e91263  build/views_k256/pzu_k256.gds
   46d6ddd907df3fe16372cbc0d4f7b6a2e33ad293aec4311bd92e91aed391e06f  build/views_k256/pzu_k256.lef
   9f1b5f616125e1bc501df123f6b3fb26be45ed8de5a4413a1fe9dc4ad816cceb  build/views_k256/pzu_k256_SS.lib
   640e1dadbbd773343fe1c18e7c20fef4a6e6b62888f51216e732ee3687120d91  build/views_k256/pzu_k256_TT.lib
   912e3d2b4c9c30bae72a80eb3c97b835f9e221e1604593e79bd6af122382d381  build/views_k256/pzu_k256_FF.lib
   6324798f4dc5e75b598407ce897676bca8fc179be9fb95bb9fbe69ea94d83474  build/views_k256/pzu_k256.v
   231085c9110e669ff3000e19c58358b7852e2d89e93aac6958a92e24b19ef252  build/views_k256/pzu_k256_SS.spef
   762660816b5924009284020ceb8b241dc824e1d0bcb1064c1e441032dda2996c  build/views_k256/pzu_k256_TT.spef
   c9a2331ae2f356b72ca3f70e3afc2fe7889f3d2afc72b8c5ab1a22bfe7491e92  build/views_k256/pzu_k256_FF.spef
   5ec371282101a8bba9da35c595dc890508883b008fee3d6ad446424512a10a93  build/views_k256/pzu_k256_func.sdc
   e9d66e0003db55eec6c2809ed490c6568fd56daedc0db072561be90e564e13c8  build/views_k256/pzu_k256_shift.sdc
   f1351e8c8826dfcd4ebb93d58a0f8e04672cbdd3e25c2fb6296b9b98949b4a9f  build/views_k256/spares.txt
   e3f8d8c60e1dc5ab3283ae6abe1bd3f7f672e1076633b10fefaaa29cce37ca9a  build/flow_k256/chains_final.txt

The 128-key views are release 2.1's (run 057) file for file, except the GDS and the three SPEF files of
each outline, which differ only in their written dates: the SPEF files compare equal without their DATE
line, and the GDS files compare equal with the dates of their library and structure records cleared (216
records at 2.5:1, 190 at 1.6:1). The derivative's Liberty views, netlist and SDC files are those that run
061's own checks wrote, and its SPEF files equal run 061's without their DATE line; run 061 wrote no GDS
or LEF for it.

The GDS comparison cleared the date fields of the BGNLIB and BGNSTR records with a few lines of Python
run by hand, and the SPEF comparison dropped the ``*DATE`` line; neither is a project check.

ECO trial and mutant proofs
---------------------------

The metal-only ECO trial on the derivative's database is run 064, judged by ``signoff/pzu_k256_eco.toml``,
and is not part of the release. Run 065 proves the derivative's three surviving control mutants invisible
at the pins; the sign-off mutant check still lists them as survivors, and its bars are met.

What was not run
----------------

``make signoff`` and the release runs were not repeated on the commits after 23f6443, which change no
layout (above). CI (``.ci/run``) passed 28 of 28 steps in a fresh clone of d80cc5c (1,477 s).
