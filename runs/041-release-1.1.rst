Release 1.1
===========

Release 1.1 is the layout of run 040, built by ``make signoff`` in a clean clone of commit 734f648
(SIGNOFF PASS; every own check passed but the arc check at SS). The same clone was then moved forward to
commit 8373335, which adds the run's ``runs/signoff.csv`` and the pending list ``tb/pending``, and
there ``signoff run signoff/pzu.toml --release -j 8`` ran in 38 minutes, followed by ``make handoff``.
Later commits change documents and run records only.

Release run
-----------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        6 of 6 items passed
   ERROR faults       7 of 8 items passed, 493 s
           error arc_shifted_clock_to_output: the command fails without the fault: 40.0 hold req_valid
           core_clk rise: netlist 161.29 view 172.99 error +11.70 limit 10.00 ps [open: ...]
   PASS  record       17 of 17 items passed
   SIGNOFF FAIL pzu (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna,
   rebuilt, levels

Release 1.1 is therefore not signed off. Every sign-off check of the layout passes, and so do the three
targets of the release. What fails is one own check, the arc tolerance at SS (run 040), and with it the
planted fault of that check, which can only be caught once the check passes on the clean layout. Both
stand in ``tb/pending``, and a release run allows nothing open.

The other seven planted faults were each caught:

.. code-block:: text

   fault                        own check                      printed
   xcheck_bvalid_reset          four-state check               XCHECK FAIL
   floorplan_rotated_sram       floorplan and scan targets     FAIL macros
   clock_weak_root              clock insertion and skew       clock func SS FAIL
   scan_swapped_chain_order     scan shift                     SCAN SHIFT FAIL
   scan_flipped_polarity        scan shift, stored polarity    SCAN SHIFT FAIL
   abut_late_chain_setup        abutted instances              abut_check model SS setup FAIL
   cell_count_over_limit        placed-cell count              cell_count FAIL

Figures against release 1.0
---------------------------

.. code-block:: text

   figure                          release 1.1 (runs 040, 041)        release 1.0 (runs 035, 036)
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
   arcs, worst SS / TT / FF        11.70 / 9.79 / 8.17 ps             9.68 / 7.29 / 5.89 ps
   abutted, views setup / hold     +257.5 / +156.9 ps                 +287.8 / +147.4 ps
   abutted, flat setup / hold      +239.2 / +144.1 ps                 +270.1 / +134.5 ps
   mutants                         28 of 30, 20 of 20                 28 of 30, 20 of 20
   throughput, latencies           20 cycles a line, 3, 3             the same

The power and cell reports of both releases stand side by side in run 040's record.

Handed-over views
-----------------

``make handoff`` built every view into ``build/views`` (nothing of it is committed). SHA-256 of each,
and of the routed chain listing that the integration notes add to the views:

.. code-block:: text

   3b56b22609bac8a4b2178e6d48d520ebc33c9a26784da679ebc9ae80baab0606  pzu.gds
   18808057e2549c72a7263971ebb67a9f412f5f731d38a9c6c1c8abdf9586ff85  pzu.lef
   bfe29dd0eb666850bafa52865436fee393a8b14c7b216fca509be447b5370765  pzu_SS.lib
   26e27353d99593ca76552240589e1fc24dfbd326acac4443cc34797156c9ed83  pzu_TT.lib
   136cdc2f6ed56c123c1ffbd252361bd9b4da582ad9e77d9cd7b7e8fd8f6df1e3  pzu_FF.lib
   2dc200314ad821782142e1a043e862194326dba52479849e5efdd3f8b14b8027  pzu.v
   f4a33d8d4f0dd2e1cfbb7fe425cc27f27fcecb48a198f76f60ca31bc39f5878f  pzu_SS.spef
   6d9da95d86e963d126ba9b06330233e6501f9cf6ccb20e12e203fd68b689d9a5  pzu_TT.spef
   8393cb456960622867e4b38c3f656117286d01d24fca817764b205145966a023  pzu_FF.spef
   3d659e650a7687ed9e055f75e147edbb6dda7b2718624a27d30ed28773932d3d  pzu_func.sdc
   cf5d12934966d89e5445fbd7023f9388428a521a43f41c7b68cd06b235fe21cb  pzu_shift.sdc
   70146b18034f9a4faaa724d2be18742b1e04e523d94da2504db06c7be20beb98  chains_final.txt (build/flow)

The SRAMs are empty in the GDS, since the kit has no layout for them, and every timing, power and IR
figure rests on their abstract, typical-only views, so it is an estimate.

What comes next
---------------

The one open item is the SS hold arc of ``req_valid`` rising. Finding why the view writer gives the rising
arc nearly the falling arc's figure, and changing the layout or the view so that it lies within 10 ps,
is the next work; the release run is then repeated.
