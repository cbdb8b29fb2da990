Release 1.2, signed off
=======================

Release 1.2 is the layout of run 045, built by ``make signoff`` in a clean clone of commit 9b5dd62
(SIGNOFF PASS, every own check passed). In the same clone, on the same commit,
``signoff run signoff/pzu.toml --release -j 8`` ran in 34 minutes, beside the ECO trial (run 047),
followed by ``make handoff``. The pending list is empty. Later commits change documents and run
records only.

Release run
-----------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        6 of 6 items passed
   PASS  faults       9 of 9 items passed, 532 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pzu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 1.2 is signed off. Each own check failed on its planted bad input, and passes without it:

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
   spare_cluster_incomplete       spare clusters' reach          spare_reach FAIL

The new fault takes the XOR2 spare out of clusters 12 and 13; by hand on run 044's placed layout the
check then read 26.12 um from ``g_engine[1].u_engine.k2_q[87]`` to the nearest complete cluster, with
both clusters listed as incomplete.

Figures against release 1.1
---------------------------

Every sign-off and own-check figure, release 1.2 (runs 045 and 046) against run 042 of release 1.1:

.. code-block:: text

   figure                                     release 1.1 (042)      release 1.2 (045, 046)
   sign-off                                   SIGNOFF PASS, 28       SIGNOFF PASS, 28; release 30
   setup at SS, functional                    +12.2 ps               +11.3 ps
   hold at FF, both modes                     +1.5 ps                +0.6 ps
   scan shift setup at SS                     +2.50 ns               +2.50 ns
   power, workload at TT                      43.85 mW               43.70 mW
   standard-cell area                         7,883.95 um2           8,025.60 um2 (148.48 spares)
   synthesized cells                          47,739                 47,701
   timed endpoints                            40,188                 40,198
   wire length                                541,018 um             541,532 um
   IR drop VDD / VSS                          0.58 / 0.57%           0.57 / 0.57%
   register clock slew at TT                  50.8 ps                47.8 ps
   DRC, router, LVS                           0, 0, pass             0, 0, pass
   mutants, coverage                          28/30, 20/20, 100%     28/30, 20/20, 100%
   own: four-state check                      PASS                   PASS
   own: utilization (spares aside)            52.59%                 52.57%
   own: clock insertion / skew at SS          317.2 / 40.2 ps        308.4 / 29.5 ps
   own: scan shift                            PASS, 8,989 flops      PASS, 8,989 flops
   own: arcs SS / TT / FF                     1.22 / 0.71 / 0.68 ps  1.17 / 0.60 / 0.65 ps
   own: abutted pair, views setup / hold      +257.5 / +156.9 ps     +231.7 / +157.5 ps
   own: abutted pair, flat setup / hold       +239.2 / +144.1 ps     +213.7 / +145.5 ps
   own: placed cells                          51,568                 51,622, 968 spares beside
   own: spare reach                           -                      16.96 um (limit 20)
   flow timer against OpenSTA (045)           -                      setup +1.16 ps, hold +0.32 ps at most

Cell and power reports, ``make cell-report`` and ``make power-report`` (release 1.1 from run 042's
layout, which is run 040's):

.. code-block:: text

   group                                       1.1 cells  1.1 um2  1.1 mW   1.2 cells  1.2 um2  1.2 mW
   SRAM macros, Liberty                                9             2.4          9             2.4
   SRAM macros, specification powers (fixed)           9            18.6          9            18.6
   combinational logic                            33,565  4,039.37  11.5     33,645  4,039.32  11.3
   flops                                           8,989  3,293.23   6.2      8,989  3,287.89   6.2
   clock tree buffers                                295     47.24   2.4        279     46.55   2.4
   INVx1                                           7,966    348.43   1.8      7,974    348.78   1.8
   clock gates                                       394    124.88   0.9        399    125.74   0.9
   hold buffers and delay cells                      359     30.79   0.0        336     28.84   0.0
   spare cells                                         0      0.00   -          968    148.48   0.0
   placed cells, spares aside                     51,568  7,883.95            51,622  7,877.12
   total power                                                      43.8                      43.7

   inverters on a flop's QN                        3,094                       3,074
   hold buffers driving a scan input                  17                          20
   AND-OR cells with one net on two inputs         7,155                       7,382
     of them in one group                          5,959                       6,180

Spare cells by kind and cluster
-------------------------------

Every one of the 40 clusters (``spare_c00`` to ``spare_c39``) holds the same 24 cells; the grid and
each cluster's centre are in ``build/reports/spares.rpt`` and every cell's place in
``build/views/spares.txt``.

.. code-block:: text

   cell              a cluster   all clusters   area um2
   INVx2                 2            80          4.67
   BUFx4                 2            80          8.16
   NAND2x1               3           120         10.50
   NOR2x1                3           120         10.50
   AOI22x1               2            80         11.66
   OAI22x1               1            40          5.83
   AO22x1                2            80         10.50
   XOR2x1                1            40          7.00
   XNOR2x1               1            40          7.00
   SDFHx1                4           160         58.32
   ICGx1                 1            40         10.50
   TIEHIx1               1            40          1.75
   TIELOx1 (tie)         1            40          1.75
   version spare ties                  8          0.35   (7 TIEHIx1 beside bits 1 to 7, 1 TIELOx1 beside bit 0)
   total                24           968        148.48

Version ties (``build/views/spares.txt``): bit 0 is a TIEHIx1 at x = 18.036 um, bits 1 to 7 TIELOx1
at x = 18.360 to 20.304 um, all at y = 4.860 um, each followed by its spare tie 0.162 um to the east.

Handed-over views
-----------------

``make handoff`` built every view into ``build/views`` (nothing of it is committed). SHA-256 of each,
of the spare listing and of the routed chain listing that the integration notes add to the views:

.. code-block:: text

   c44e565193e4be0135f00cb5414e958ef0daf817b31342f44d9e13823a6e5f4e  pzu.gds
   132a2b061223d357c887cde6b9064b14a5f87811c8e3c86efa39b318e3b5fe26  pzu.lef
   0aa1e01dfde0645b3bf04b5b2a806973a2637b43ee8696e431b9e2011a9aa4de  pzu_SS.lib
   77ffc7b1cc22269741d60fc4a13d37ed47d2ba1c288d2566efe1f75903ea1f1c  pzu_TT.lib
   f474fee77bc6ba4dff537ebbafc0ee85585a9f8a229a44b01b2b7d2675e99497  pzu_FF.lib
   1760f675d7874ea17fb6f2f99a9795d5958d8add9fc7e72c53f639256beb20f5  pzu.v
   f08bb74d36eb41742470d3917db1c81bf5714c8dfc69a8ed147bc0684c31c347  pzu_SS.spef
   d8f9db4f2fb7c692b3d5a213244c76531eb6be01010b9574c78187fb29d1e0c2  pzu_TT.spef
   3315a2ce14d60ae96da42f4850089aa6f7c7374289efaa91e70747bd2f896eef  pzu_FF.spef
   c28591c5402d55b3caad9e6c509bbda65a20e62a4570a7f890297c4f814939ee  pzu_func.sdc
   de18a021e5aba5dc3e5c6ffb321c8ab30f1e2cdd4b14afd24063f048873fcd7b  pzu_shift.sdc
   52dca9e992198b5a2427c46a513ed7912a2a57508e914025321df6459c0631cd  spares.txt
   aa09b8ce1060c7bf01106669e08c5253ede1b753b7f5993eb31affcd70aea650  chains_final.txt (build/flow)

Every view differs from release 1.1's, since the layout did.

ECO trial
---------

The metal-only ECO trial on this database is run 047 (``runs/047-eco-trial.rst``): version 0x02 and
a new stall register from one spare flop and three spare gates of clusters 0 and 1, 12 nets routed
again, and sign-off's frozen, equiv, rtl, structure, routing, DRC, LVS, slack and clocks checks pass.
It is not part of the release.
