Release 2.0, signed off at 1.25 GHz and 1.125 GHz
=================================================

Release 2.0 is the layout of run 051, built by ``make signoff`` in a clean clone of commit acd16d6
(SIGNOFF PASS at both parts, every own check passed at both). In the same clone, on the same commit,
``signoff run signoff/pzu_1g25.toml --release -j 8`` ran in 38 minutes, beside the last own checks
of run 051, and then ``signoff run signoff/pzu.toml --release -j 8`` in 37 minutes, beside ``make
handoff``. The pending list is empty. Later commits change documents and run records only.

Release runs
------------

.. code-block:: text

   PASS  faults       9 of 9 items passed, 508 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pzu_1g25: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  faults       9 of 9 items passed, 517 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pzu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 2.0 is signed off at both parts. Each own check failed on its planted bad input at each part,
and passes without it. The abutted pair's fault runs at the part's own period:

.. code-block:: text

   fault                          own check                      printed
   xcheck_bvalid_reset            four-state check               XCHECK FAIL
   floorplan_rotated_sram         floorplan and scan targets     FAIL macros
   clock_weak_root                clock insertion and skew       clock func SS FAIL
   scan_swapped_chain_order       scan shift                     SCAN SHIFT FAIL
   scan_flipped_polarity          scan shift, stored polarity    SCAN SHIFT FAIL
   arc_shifted_clock_to_output    arc tolerance                  arc_check SS FAIL
   abut_late_chain_setup          abutted instances              abut_check 1g25 model SS setup FAIL
                                                                 abut_check 1g125 model SS setup FAIL
   cell_count_over_limit          placed-cell count              cell_count FAIL
   spare_cluster_incomplete       spare clusters' reach          spare_reach FAIL

The record check held each part's figures to its own rows of ``runs/signoff.csv``, which run 051 wrote.

Figures against release 1.2
---------------------------

Every sign-off and own-check figure of release 2.0 (runs 051 and 052) against run 045 of release 1.2:

.. code-block:: text

   figure                                     release 1.2 (045)      2.0, 1.25 GHz          2.0, 1.125 GHz
   sign-off                                   PASS, 28; release 30   PASS, 28; release 30   PASS, 28; release 30
   setup at SS, functional                    +11.3 ps               +52.0 ps               +100.9 ps
   hold at FF, both modes                     +0.6 ps                +0.73 ps               +0.73 ps
   scan shift setup at SS                     +2.50 ns               +2.58 ns               +2.58 ns
   power, workload at TT                      43.70 mW (goal 50)     48.62 mW (goal 55.5)   43.91 mW (goal 50)
   standard-cell area (goal 8,300)            8,025.60 um2           8,035.72 um2           the same
   synthesized cells                          47,701                 47,930                 the same
   timed endpoints                            40,198                 40,232                 the same
   wire length                                541,532 um             544,650 um             the same
   IR drop VDD / VSS                          0.57 / 0.57%           1.02 / 0.63%           0.92 / 0.57%
   register clock slew at TT                  47.8 ps                51.4 ps                the same
   DRC, router, LVS                           0, 0, pass             0, 0, pass             the same
   mutants, coverage                          28/30, 20/20, 100%     28/30, 20/20, 100%     the same
   own: four-state check                      PASS                   PASS                   the same
   own: utilization (spares aside)            52.57%                 52.73%                 the same
   own: clock insertion / skew at SS          308.4 / 29.5 ps        315.3 / 35.8 ps        the same
   own: scan shift                            PASS, 8,989 flops      PASS, 8,989 flops      the same
   own: arcs SS / TT / FF                     1.17 / 0.60 / 0.65 ps  1.14 / 0.60 / 0.56 ps  the same views
   own: hand-off SDC, func and shift          PASS                   PASS                   PASS
   own: abutted pair, views setup / hold      +231.7 / +157.5 ps     +230.3 / +141.6 ps     +319.2 / +141.6 ps
   own: abutted pair, flat setup / hold       +213.7 / +145.5 ps     +210.7 / +129.2 ps     +299.6 / +129.2 ps
   own: placed cells                          51,622 (limit 52,000)  51,467 (limit 53,000)  the same
   own: spare reach                           16.96 um               16.99 um               the same
   flow timer against OpenSTA, at most        +1.16 / +0.32 ps       +0.88 / +0.35 ps       +0.88 / +0.35 ps
   SLVT, by count and by area                 1.05% / 1.75%          5.28% / 5.16%          the same
   hold buffers and delay cells               336                    430                    the same

The SS view's minimum period of ``core_clk`` is 694.1 ps, under both parts' periods. Run 048 gives the
failing ends of release 1.2 at 0.8 ns and what each fix gained, run 051 the cell report side by side,
and the implementation note the power report of both releases.

Handed-over views
-----------------

``make handoff`` built every view into ``build/views`` (nothing of it is committed): one GDS, LEF,
netlist, SPEF a corner and Liberty view a corner for both parts, and one SDC a mode for each part.
SHA-256 of each, of the spare listing and of the routed chain listing:

.. code-block:: text

   d89cbc55d0380e45f18b8d9df567cbee1b901f187cfdaf6932abeaf5217feaff  pzu.gds
   22edd16f345d050ca27db5cc7a2493ca6b1185ffd8ad2c17bca73247ad14065f  pzu.lef
   0792e273e0621d3e34c52f6c2abcac1afefa7158d8d1242c915f0790a2790897  pzu_SS.lib
   47fb813687c47555dc7d7b88a544d9275c8f0b60281cb03ed552aec499e8aae1  pzu_TT.lib
   ee4a6ef3cbe16cba403ac068852b92752d303672792828e2c8ad95089843a088  pzu_FF.lib
   acc35623ea237a4575c0b7e3e359a0bcc6ca1432f96cfa602316359e416467c0  pzu.v
   94cf884a8a092baed57bb4bbee9ccf882128b164a1686c7364bb2d43e5dc11b9  pzu_SS.spef
   625bdb09c29d3d896b2e3978c3fd5b087f159ba8e3dcb8f4f1c193f86e6c33ff  pzu_TT.spef
   9ea40bbba198f9c224ed82d262c2bd2e1340cf9fbf17bb41acef817f1cd050d2  pzu_FF.spef
   78e162e3cff6ae9a4e3f5aa162095478b98eef5c1b4f5053ad00198cbf641c23  pzu_func.sdc (1.125 GHz)
   982935599a776342c54dc0e894b0f2fd58e8a3616f32b7d7d71ed4f5e2a41d18  pzu_shift.sdc (1.125 GHz)
   dab3907c4a5296b6e987a5b70dc1c99f8cf3f5f7ae4dab8ea22ff144949efa8d  pzu_1g25_func.sdc
   75719306b39fa0b024a4047ede29e89b5d03a4d129cbc2f153587a9cdeadc381  pzu_1g25_shift.sdc
   52dca9e992198b5a2427c46a513ed7912a2a57508e914025321df6459c0631cd  spares.txt
   21948692effe356e65fd0aec412ee65cc9caaace54ec94a972f8ea7f1af217b4  chains_final.txt (build/flow)

The two shift SDC files hold the same constraints and differ in the line that names their source. The
spare listing equals release 1.2's, since the spares and version ties stand where they stood.

ECO trial
---------

The metal-only ECO trial on this database is run 053 (``runs/053-eco-trial-2.0.rst``), judged with the
1.25 GHz limits: version 0x02 and a new stall register from one spare flop and three spare gates of
clusters 0 and 1, 12 nets routed again, and sign-off's frozen, equiv, rtl, structure, routing, DRC,
LVS, slack and clocks checks pass. It is not part of the release.
