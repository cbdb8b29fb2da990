Release 1.2: make signoff with spares, version ties and the flow timed as sign-off
==================================================================================

Run 045 is ``make signoff`` in a fresh clone of commit 9b5dd62, as one command. Against release 1.1
(run 042, commit c9849b5) the RTL takes the ID register's version field from eight tie cells, the
floorplan stage fixes 40 spare clusters and the version ties before placement, every layout stage times
each input of a gate on its own, the ECO round keeps 0.5 ps of hold and 1.5 ps of setup, and the scan
stitch keeps the ``axi_clk`` chain on pair 1. The routed layout equals run 044's rehearsal file for file
(``final.def``, ``final.v`` and ``final.odb`` compare equal). Every timing, clock, power and IR figure
rests on the abstract SRAM models and is an estimate.

Sign-off
--------

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 2475 of 26548 compare points rest on 20000 random cycles
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS pzu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

No check reads the spares as a fault: their open outputs, tied inputs and unclocked flops pass
structure, constrained, clocks and equivalence without an entry.

Own checks
----------

.. code-block:: text

   XCHECK PASS: 12 control outputs known in 1412 core and 705 AXI cycles after reset
   ok   utilization_pct                    52.57  target 53 +/- 1
   ok   scan_flops_on_chains               8989 of 8989
   ok   spare_flops_off_chains             160 of 160
   ok   axi_clk_chain                      1  scan pair 1
   clock func  SS core+sram insertion    308.4 ps  limit 350  ok
   clock func  SS core+sram skew          29.5 ps  limit 80  ok
   SCAN SHIFT PASS: 16 chains, 8989 flops, 8330 cycles, 124307 scan_out bits and 116857 flop states checked
   arc_check SS PASS: 3948 arcs at input slews of 0, 40 ps, worst +1.17 ps (output_late kie_data[32] fall at 40 ps)
   arc_check TT PASS: 3948 arcs at input slews of 0, 40 ps, worst +0.60 ps (output_late kie_data[11] fall at 0 ps)
   arc_check FF PASS: 3948 arcs at input slews of 0, 40 ps, worst +0.65 ps (output_late kie_data[24] rise at 0 ps)
   abut_check model SS setup PASS: 84 chain bits, worst slack 231.66 ps (u_east/kiw_data[50])
   abut_check model FF hold PASS: 84 chain bits, worst slack 157.48 ps (u_east/kiw_data[12])
   abut_check netlist SS setup PASS: 84 chain bits, worst slack 213.73 ps (u_east/kiw_data[50])
   abut_check netlist FF hold PASS: 84 chain bits, worst slack 145.47 ps (u_east/kiw_data[12])
   cell_count PASS: 51622 placed cells, limit 52000; 968 spare cells beside, 148.48 um2
   spare_reach PASS: largest distance 16.96 um, limit 20.0 um, 40 of 40 clusters complete

Flow timer against OpenSTA (``make timer-correlation``):

.. code-block:: text

   setup SS: 18943 register data pins, flow minus OpenSTA slack in ps
     flow more optimistic by at most +1.16 (u_page_table.g_entry[12].page_q[10]$_DFF_P_/D)
     flow more pessimistic by at most -0.43 (g_engine[0].u_engine.k1_q[13]$_DFF_P_/D)
     worst slack flow 12.30, OpenSTA 11.29
   hold FF: 18943 register data pins, flow minus OpenSTA slack in ps
     flow more optimistic by at most +0.32 (u_page_table.g_entry[14].key_id_q[2]$_DFF_P_/D)
     flow more pessimistic by at most -0.76 (u_line_buffer.u_mac_hi.u_macro/addr_in[3])
     worst slack flow 0.60, OpenSTA 0.60

Against release 1.1
-------------------

==========================================  ====================  ====================
figure                                      release 1.1 (042)     release 1.2 (045)
==========================================  ====================  ====================
setup at SS (sign-off)                      +12.2 ps              +11.3 ps
hold at FF (sign-off)                       +1.5 ps               +0.6 ps
power, workload at TT                       43.85 mW              43.70 mW
standard-cell area                          7,883.95 um2          8,025.60 um2 (148.48 spares)
placed cells (own count)                    51,568                51,622, 968 spares beside
synthesized cells (sign-off)                47,739                47,701
flops stored complemented                   986                   1,028
hold buffers and delay cells                359                   336
clock insertion / skew at SS                317.2 / 40.2 ps       308.4 / 29.5 ps
register clock slew at TT                   50.8 ps               47.8 ps
IR drop VDD / VSS                           0.58 / 0.57%          0.57 / 0.57%
worst arc SS / TT / FF                      1.22 / 0.71 / 0.68    1.17 / 0.60 / 0.65 ps
abutted pair, views (setup SS, hold FF)     +257.5 / +156.9 ps    +231.7 / +157.5 ps
abutted pair, flat                          +239.2 / +144.1 ps    +213.7 / +145.5 ps
router markers, DRC beyond a stock block    0, 0                  0, 0
mutants, coverage                           28/30, 20/20, 100%    28/30, 20/20, 100%
==========================================  ====================  ====================

Hold ends at +0.6 ps, against the ECO round's 0.5 ps margin, with 336 hold buffers and delay cells
(359 at release 1.1). Setup was above its margin when the ECO round started (+11.2 ps in the flow), so
the round repaired hold only. The spares cost 148.48 um2 and 0.0013 mW. The cell and power reports of both
releases stand side by side in the implementation note (Power and area).

``runs/signoff.csv`` was written by this run.
