Release 1.1: one make signoff from a clean checkout
===================================================

Run 040 is ``make signoff`` in a fresh clone of commit 734f648, as one command (about 80 minutes). It
synthesized the RTL, ran the polarity step and every layout stage with the ECO round to GDS, ran
``signoff run signoff/pzu.toml -j 8 --record``, the power report and then the own checks. Its layout
is the same as the last one of run 039, file for file (the final DEFs compare equal), so the flow
figures there are this layout's. Every timing, clock, power and IR figure rests on the abstract SRAM
models and is an estimate.

Sign-off
--------

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 1960 of 26887 compare points rest on 20000 random cycles
   PASS  goals        6 of 6 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pzu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` is the file that this run wrote. The rtl check's random runs stand for the 30
registers that the polarity step turned, which it pairs by value; the project's equivalence jobs prove
the chain from the RTL (CI, commit 734f648). Mutants: 28 of 30 and 20 of 20 in control logic, with the
same two survivors as release 1.0.

.. code-block:: text

   item                         release 1.1 (run 040)               release 1.0 (run 035)
   setup, func, SS              +12.2 ps  req_page[35] to page_q    +23.3 ps
   hold, func and shift, FF     +1.5 ps   middle_install_data[59]   +13.5 ps
                                          to a key SRAM's wd_in
   register clock slew, TT      50.8 ps (limit 60)                  -
   IR drop, VDD / VSS           0.58% / 0.57%                       1.57% / 1.74%
   power, workload at TT        43.85 mW (goal 50.0)                72.17 mW
   cell area                    7,883.95 um2 (goal 8,100)           8,445.95 um2
   synthesized cells            47,739 (after the polarity step)    49,434

Setup and hold margins are thinner than release 1.0's by design: the ECO round repairs setup to 10 ps
and hold to 1.5 ps, and run 038 gives the hold margin's basis. The worst setup path is a request input
whose hold cells (HB3) are slow at SS.

Own checks
----------

.. code-block:: text

   XCHECK PASS: 12 control outputs known in 1412 core and 705 AXI cycles after reset
   ok   utilization_pct                    52.59  target 53 +/- 1
   ok   axi_clk_chain                      1  scan pair 1
   ok   chip_straps_repeat_M9              pitch 20.079 um
   clock func  SS core_clk  insertion    317.2 ps  limit 350  ok
   clock func  SS core_clk  skew          34.3 ps  limit 80  ok
   clock func  SS core+sram skew          40.2 ps  limit 80  ok
   SCAN SHIFT PASS: 16 chains, 8989 flops, 8330 cycles, 124307 scan_out bits and 116857 flop states checked
   sdc_check func PASS: 2 clocks, 3102 lines of constraints, the same as the committed files give
   sdc_check shift PASS: 2 clocks, 3102 lines of constraints, the same as the committed files give
   arc_check SS FAIL: 3948 arcs at input slews of 0, 40 ps, worst +11.70 ps (hold req_valid rise at 40 ps),
     median 0.26 ps; 2 over the limit
       40.0 hold req_valid core_clk rise: netlist 161.29 view 172.99 error +11.70 limit 10.00 ps
   arc_check TT PASS: 3948 arcs at input slews of 0, 40 ps, worst +9.79 ps (hold req_valid rise at 0 ps)
   arc_check FF PASS: 3948 arcs at input slews of 0, 40 ps, worst +8.17 ps (hold req_valid rise at 0 ps)
   abut_check model SS setup PASS: 84 chain bits, worst slack 257.48 ps (u_east/kiw_data[42])
   abut_check model FF hold PASS: 84 chain bits, worst slack 156.88 ps (u_east/kiw_data[1])
   abut_check netlist SS setup PASS: 84 chain bits, worst slack 239.15 ps (u_east/kiw_data[42])
   abut_check netlist FF hold PASS: 84 chain bits, worst slack 144.14 ps (u_east/kiw_data[1])
   cell_count PASS: 51568 placed cells, limit 52000
   5 passed, 1 failed

The views check stopped at the SS arc check within ``make signoff``; the TT and FF arc checks and the
abutted pair were then run on the same build with ``make -k views-check`` (the lines above). So
``make signoff`` ended with one failed step, and the miss stands in the pending list.

The failing arc is the hold of ``req_valid`` rising at SS: the view asks 11.70 ps more hold than the
netlist needs, against a limit of 10 ps (release 1.0 read 0.10 ps on this arc and 9.68 ps on its worst,
``s_axi_awvalid``). In the netlist the rising input needs 161.29 ps and the falling one 177.05 ps, and
the view gives the rising arc 172.99 ps, close to the falling one's figure. One possible cause, not
checked, is that the polarity step complemented cells on some paths from ``req_valid``, so that its two
edges reach the registers differently than at release 1.0; the cause inside the view writer was not
found in this run.

Power and cells, release 1.0 and 1.1
------------------------------------

``make power-report`` and ``make cell-report`` on run 040's sign-off run and layout, beside run 037's
figures of release 1.0 (the same scripts on run 035's files). Power is the workload at TT, mode func.

.. code-block:: text

   group                                        1.0 cells   1.0 mW    1.1 cells   1.1 mW
   SRAM macros, Liberty                                 9     28.5            9      2.4
   SRAM macros, specification powers (fixed)            9     18.6            9     18.6
   combinational logic                             34,280     11.6       33,565     11.5
   flops                                            8,989      6.1        8,989      6.2
   clock tree buffers                                 424      3.8          295      2.4
   INVx1                                            9,980      2.0        7,966      1.8
   clock gates                                        834      1.4          394      0.9
   hold buffers                                     3,599      0.2          359      0.0
   total                                                      72.2                  43.8

   cells by kind                                1.0 cells  1.0 um2    1.1 cells  1.1 um2
   placed cells                                    58,106  8,445.95      51,568  7,883.95
   inverters on a flop's QN                         4,552                 3,094
   hold buffers driving a scan input                1,914                    17
   taps                                             3,336     97.28       3,336     97.28

The SRAM clock gates removed 26.1 mW of the macros' Liberty power, nearly all of it the clock pins'
internal power. Hold buffers and delay cells fell from 3,599 to 359, gate copies from 834 to 394 and
inverters on a QN from 4,552 to 3,094.
