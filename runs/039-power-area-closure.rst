Power and area closure for release 1.1
======================================

Release 1.1 keeps the function, outline, pins, clocks, constraints and every sign-off bar of release
1.0, and aims at three new targets: the workload's power at TT at most 50.0 mW (72.17 at 1.0), cell
area at most 8,100 um2 (8,445.95) and at most 52,000 placed cells (58,106). Run 037 gave the
breakdown that the work started from. Each row below is one whole layout run in a build folder of its
own, from the netlist to GDS, read from the flow's own reports (timing from OpenROAD's extraction of
the routed DEF, cells and area from ``make cell-report``). None of these is a sign-off figure, and the
power of each was not measured until run 040.

What each run changed
---------------------

Every change answers a figure of the run before it.

1. A clock gate in front of each SRAM, enabled by the macro's access (the power case of R17 in the
   design review), and the flops' polarity step ahead of the floorplan. Hold buffers rose from 3,599
   to 3,830, because the polarity step took the inverter out of short flop-to-flop paths.
2. Each chain ordered by leaf clock driver after the tree. At 1.0, 1,940 of the 1,974 chain links with
   hold buffers joined flops on different clock drivers, against 34 of 5,613 links within one driver.
   Driver changes along the chains fell from 3,212 to 969, and hold buffers on scan inputs from 1,914 to
   41. With it, the measured margins of run 038 (2 ps before routing, no hold repair on global routes)
   took the ECO round from 1,392 hold buffers to 147.
3. The router did not converge (3 violations that grew to 64 over 28 iterations) where the write port's
   wires turn over the data SRAMs' top edge to pins above both macros, once the port buffers filled the
   channel's top rows. No cell is placed in the top 1.62 um of the channel now.
4. Clock gate copies of up to 32 registers within 32 um instead of 24, and setup repair that gives slack
   beyond its target back for area.
5. The polarity step also turns a flop whose QN feeds cells directly when its D comes from an inverter
   (986 flops instead of 695), scan enable leaves of 48 flops on BUFx6f instead of 24 on BUFx4, and gate
   copies of 40 registers.
6. Gate copies of 64 registers within 48 um, an ECO hold margin of 1.5 ps, and hold repair that pads no
   end already meeting its margin.
7. Setup repair's inverter pairs (one inverter driving only another) made single buffers: 173 at the
   tree stage and 86 on global routes.
8. Hold buffer pairs made HB3 delay cells (172 pairs), with hold repair run once more after it.

A whole sign-off of change 8 (``make signoff`` in a clean clone, interrupted after the sign-off run)
failed one group:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 88.534 ps (at most 60), g_engine[2].u_engine.hi_low_q[29]$_DFF_P_/CLK;
              3237 of 8989 pins over

Every gate copy that drove 49 to 64 registers was over 60 ps at TT, although each was already the
strongest clock gate the flow may use (ICGx5). Copies of up to 36 registers peaked at 54.7 ps. The
tree builder's slew target never applies to the copies, and the project's clock check measures only
insertion and skew, so only sign-off saw it. Every other group that ran passed (slack, electrical,
equiv, rtl, lvs, bench and coverage among them). The next changes:

9. Gate copies of at most 36 registers, and the scan stitch removes the 16 tied ``scan_out`` drivers
   that it had left without a load. Register clock pins peak at 51.7 ps at TT.
10. Hold pairs that include a BUFx4 or an input's port buffer made HB3 cells too (424 pairs at the
    tree stage). HB3 is slower than two BUFx2 at every corner, so the second hold repair of change 8
    was dropped; the pair merges also run on global routes.
11. No setup repair on global routes. After its repair there the worst setup had read 28 to 42 ps
    below the routed figure (changes 8 to 10), and in change 10 that repair bought 516 buffers. The
    ECO round repairs setup from the routed extraction, to its 10 ps margin.

Three more tries went back: scan enable leaves of 64 flops on BUFx8 (52,392 cells), and gate copies of
40 or 38 registers, which put 18 register clock pins over 60 ps at TT (62.6 and 64.5 ps) although they
gave 51,629 and 51,835 cells.

Results
-------

.. code-block:: text

   changes                     placed cells  area um2  hold bufs  setup SS  hold FF
   1.0 (run 035)                     58,106  8,445.95      3,599    +22.8    +13.3
   1  SRAM gates, polarity           56,978  8,385.82      3,830        -        -
   2+3 chain order, margins, top     54,149  8,183.59      1,221    +61.6     +5.5
   4  gate copies 32, slack          53,490  8,051.95      1,002    +37.7     +6.7
   5  polarity 986, scan enable      52,711  7,975.46        907    +40.2     +3.5
   6  gate copies 64, margins        52,375  7,918.30        701    +45.6     +1.8
      gate copies 96 (back)          52,637  7,931.83      1,067    +47.1     +1.4
      no placement setup (back)      52,523  7,919.19        761    +46.0     +2.1
   7  inverter pairs                 52,190  7,904.55        727    +46.0     +1.7
   8  hold pairs as HB3              51,990  7,900.68        527    +45.4     +1.6
   9  gate copies 36, scan_out       52,177  7,931.72        588    +46.9     +1.7
      scan enable 64 (back)          52,392  7,968.32        686    +49.9     +1.7
   10 more hold pairs                52,027  7,938.98        371    +31.8     +1.8
      gate copies 40 (back)          51,629  7,890.04        380    +37.4     +1.8
      gate copies 38 (back)          51,835  7,909.64        400    +50.3     +1.7
   11 no setup repair on groutes     51,568  7,883.95        359    +12.3     +1.6

Timing is the flow's report on its own extraction, worst setup in the functional mode at SS and worst
hold at FF, in ps; the first run's report was not kept. Change 3 was made while the run of change 2
stood at detailed routing, so that row has both. Change 10's row includes the pair merges on global
routes (52,052 cells without them). The last row is the layout that run 040 rebuilt from a clean checkout.

What limits the count
---------------------

Of the 51,568 cells, 8,989 are scan flops, 985 port buffers (sign-off's electrical check wants one on
every port, run 019) and about 390 clock gate copies, whose size the clock slew limit sets. About
3,100 inverters remain on a QN, on flops whose value the logic reads in both polarities, where turning
the flop would only move the inverter. The scan enable tree is 213 hand-placed buffers and some 450
that repair adds behind them, because the flow times ``scan_en`` at its port budget. Setup slack at SS
fell from +45 to +12 ps with the last change, which the ECO round's 10 ps margin still covers.
