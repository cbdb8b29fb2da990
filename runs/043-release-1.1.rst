Release 1.1, signed off
=======================

Release 1.1 is the layout of run 042, built by ``make signoff`` in a clean clone of commit c9849b5
(SIGNOFF PASS, every own check passed). In the same clone, on the same commit,
``signoff run signoff/pzu.toml --release -j 8`` ran in 43 minutes, followed by ``make handoff``. The
layout is run 040's, file for file; what changed against run 041 are the Liberty views, which now time
each input of a gate on its own, as sign-off's timer does (run 042), and the pending list, which is
empty. Later commits change documents and run records only.

Release run
-----------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        6 of 6 items passed
   PASS  faults       8 of 8 items passed, 578 s
   PASS  record       17 of 17 items passed
   SIGNOFF PASS pzu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 1.1 is signed off. Each own check failed on its planted bad input, and passes without it:

.. code-block:: text

   fault                          own check                      printed
   xcheck_bvalid_reset            four-state check               XCHECK FAIL
   floorplan_rotated_sram         floorplan and scan targets     FAIL macros
   clock_weak_root                clock insertion and skew       clock func SS FAIL
   scan_swapped_chain_order       scan shift                     SCAN SHIFT FAIL
   scan_flipped_polarity          scan shift, stored polarity    SCAN SHIFT FAIL
   arc_shifted_clock_to_output    arc tolerance                  arc_check SS FAIL
   abut_late_chain_setup          abutted instances              abut_check model SS setup FAIL
   cell_count_over_limit          placed-cell count              cell_count FAIL

The arc fault (the clock-to-output of ``kie_valid`` 25 ps late in the SS view) was also run by hand on
run 040's layout with the new views before run 042: ``arc_check SS FAIL``, worst +25.99 ps.

Figures against release 1.0
---------------------------

.. code-block:: text

   figure                          release 1.1 (runs 042, 043)        release 1.0 (runs 035, 036)
   setup, SS                       +12.2 ps                           +23.3 ps
   hold, FF                        +1.5 ps                            +13.5 ps
   clock insertion / skew, SS      317.2 / 34.3 ps                    327.7 / 42.7 ps
   with the gated SRAM pins        317.2 / 40.2 ps                    -
   register clock slew, TT         50.8 ps (limit 60)                 passed
   IR drop, VDD / VSS              0.58% / 0.57%                      1.57% / 1.74%
   power, workload at TT           43.85 mW                           72.17 mW
   cell area                       7,883.95 um2                       8,445.95 um2
   placed cells                    51,568                             58,106
   SLVT share                      1.13%                              1.81%
   arcs, worst SS / TT / FF        1.22 / 0.71 / 0.68 ps              9.68 / 7.29 / 5.89 ps
   abutted, views setup / hold     +257.5 / +156.9 ps                 +287.8 / +147.4 ps
   abutted, flat setup / hold      +239.2 / +144.1 ps                 +270.1 / +134.5 ps
   mutants                         28 of 30, 20 of 20                 28 of 30, 20 of 20
   throughput, latencies           20 cycles a line, 3, 3             the same

Register clock slew, IR drop and the SLVT share are run 040's figures, on the same layout. The power
and cell reports of both releases stand side by side in run 040's record; run 042's power report is
the same, group for group.

Handed-over views
-----------------

``make handoff`` built every view into ``build/views`` (nothing of it is committed). SHA-256 of each,
and of the routed chain listing that the integration notes add to the views:

.. code-block:: text

   f412033543a264651cd997bca0464d63cbb82649fc9d8438724e6ae5b028ea8e  pzu.gds
   18808057e2549c72a7263971ebb67a9f412f5f731d38a9c6c1c8abdf9586ff85  pzu.lef
   1ebeb3bc56923dfd29c2de23baa48c95161d31d192dafdc890ac3e61afabe0f5  pzu_SS.lib
   f997ceb6f1130a966e04a72f671494eda46f246c4b50e26c9623f08ea35780eb  pzu_TT.lib
   3f3132dce0a1169a29cbeb67f081b8349c2af246d18770ad0682a360a824fbd5  pzu_FF.lib
   2dc200314ad821782142e1a043e862194326dba52479849e5efdd3f8b14b8027  pzu.v
   863bda76ecb18dc89af7bb2999a8bf3a5b2d49bbf4975b7d09badc3c84a0e2b2  pzu_SS.spef
   57e237c975ee3e2d6a5d9abb8952e1c72a08aef0788ea2bce14047b7a8891410  pzu_TT.spef
   99f54de4851a3e4fbd39d18ad31eb5702ba7d02802f6f3181da5a0c8ecd280e4  pzu_FF.spef
   3d659e650a7687ed9e055f75e147edbb6dda7b2718624a27d30ed28773932d3d  pzu_func.sdc
   cf5d12934966d89e5445fbd7023f9388428a521a43f41c7b68cd06b235fe21cb  pzu_shift.sdc
   70146b18034f9a4faaa724d2be18742b1e04e523d94da2504db06c7be20beb98  chains_final.txt (build/flow)

The LEF, netlist, SDC files and chain listing equal run 041's. The three Liberty views are new. The GDS
and SPEF files differ from run 041's only in the dates written into them (each SPEF's ``*DATE`` line;
the GDS library and structure dates, 175 records, every other record equal), so their checksums change
with every build.

The SRAMs are empty in the GDS, since the kit has no layout for them, and every timing, power and IR
figure rests on their abstract, typical-only views, so it is an estimate.
