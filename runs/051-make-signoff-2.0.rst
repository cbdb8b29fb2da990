Release 2.0: make signoff at 1.25 GHz and 1.125 GHz from one layout
===================================================================

Run 051 is ``make signoff`` in a fresh clone of commit acd16d6, as one command. Against release 1.2
(run 045, commit 9b5dd62) the RTL is unchanged. Synthesis aims at 800 ps, setup repair may take cells
to SLVT (RVT serves hold alone) with 10 ps of margin before routing, hold buffer pairs merge only where
they drive one pin, and the layout's constraints leave the setup of ``scan_en`` paths to the sign-off
modes (run 048). The sign-off command then ran for the 1.25 GHz part (``signoff/pzu_1g25.toml``) and
for the 1.125 GHz part (``signoff/pzu.toml``), each with ``--record``. The routed layout equals run
050's rehearsal file for file (``final.def``, ``final.v`` and ``final.odb`` compare equal), which
shows that 4 and 8 threads give the same layout. Every timing, clock, power and IR figure rests on the
abstract SRAM models and is an estimate.

.. code-block:: text

   PASS   flow                       864 s
   PASS   signoff-run-1g25          1398 s
   PASS   power-report-1g25            6 s
   PASS   grade-checks-1g25         1167 s
   PASS   signoff-run-1g125         2164 s
   PASS   power-report-1g125           8 s
   PASS   grade-checks-1g125        1130 s
   PASS   own-checks                1175 s
   PASS   timer-correlation-1g25     181 s
   PASS   timer-correlation-1g125    213 s
   10 passed, 0 failed

Sign-off
--------

Both runs pass the same 28 checks, and neither finds a frozen, antenna, rebuilt, levels, faults or
record item to judge (``record`` writes the figures of each part under its own name in
``runs/signoff.csv``).

.. code-block:: text

   SIGNOFF PASS pzu_1g25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pzu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     rtl, both parts: not a full proof: 1608 of 26839 compare points rest on 20000 random cycles

===========================================  ===================  ===================  ===================
figure (sign-off)                            2.0, 1.25 GHz        2.0, 1.125 GHz       1.2 (run 045)
===========================================  ===================  ===================  ===================
setup at SS, functional                      +52.0 ps             +100.9 ps            +11.3 ps
setup at SS, shift                           +2,582 ps            +2,582 ps            +2,500 ps
hold at FF, both modes                       +0.73 ps             +0.73 ps             +0.6 ps
hold at SS and TT, functional                +13.8, +6.3 ps       +13.8, +6.3 ps
power, workload at TT                        48.62 mW (<= 55.5)   43.91 mW (<= 50.0)   43.70 mW (<= 50.0)
leakage at TT                                1.26 mW              1.26 mW              1.24 mW
IR drop, VDD and VSS                         1.02%, 0.63%         0.92%, 0.57%         0.57%, 0.57%
standard-cell area, spares in                8,035.72 um2         8,035.72 um2         8,025.60 um2
register clock slew                          51.4 ps              51.4 ps              47.8 ps
sign-off's clock latency and skew            292.6, 30.6 ps       292.6, 30.6 ps       280.2, 25.9 ps
coverage, lines and branches                 100%, 100%           100%, 100%           100%, 100%
mutants, all and control                     28 of 30, 20 of 20   28 of 30, 20 of 20   28 of 30, 20 of 20
synthesized cells                            47,930               47,930               47,701
===========================================  ===================  ===================  ===================

The worst VDD node of both parts is a leaf clock buffer of tap 01 (``clkbuf_leaf_2_clock_tap_01_net``)
on the short rows beside the key store, at (27.9, 71.6) um; release 1.2's was that tap itself, 2.4 um
east. The drop stays under half the 2.5% limit.

Own checks
----------

=========================================  =============================================  ==========================
own check                                  2.0 (run 051)                                  1.2 (run 045)
=========================================  =============================================  ==========================
four-state, control outputs after reset    12 known after 1,412 core and 705 AXI cycles   pass
floorplan and scan targets                 utilization 52.73%, 16 chains, 8,989 flops     52.57%
clock insertion / skew at SS, SRAM pins    315.3 / 35.8 ps (limits 350 / 80)              308.4 / 29.5 ps
scan shift, routed netlist, stored values  16 chains, 8,989 flops, every bit               the same
arcs, worst at SS / TT / FF                +1.14 / +0.60 / +0.56 ps (limit 10 ps or 3%)   +1.17 / +0.60 / +0.65 ps
placed cells                               51,467 (limit 53,000), 968 spares beside       51,622 (limit 52,000)
spare clusters' reach                      16.99 um (limit 20)                            16.96 um
hand-off SDC, both modes                   pass at 1.25 GHz and at 1.125 GHz              pass (1.125 GHz)
abutted pair, 1.25 GHz, setup SS           +230.31 ps views, +210.68 ps flat              (at 1.125 GHz only)
abutted pair, 1.125 GHz, setup SS          +319.20 ps views, +299.57 ps flat              +231.66, +213.73 ps
abutted pair, hold FF, both parts          +141.58 ps views, +129.16 ps flat              +157.48, +145.47 ps
=========================================  =============================================  ==========================

The routed design's own timing reports (``flow-report``) give the same worst slacks as sign-off at
each part: +52.7 and +101.6 ps of setup at SS and +0.7 ps of hold at FF, in the router's timer.

Flow timer against OpenSTA
--------------------------

``make timer-correlation`` timed every register data pin (18,943) of the routed layout in the flow's
timer and in OpenSTA, from the same DEF and SPEF, under each part's constraints.

.. code-block:: text

   1g25 setup SS: flow more optimistic by at most +0.88 (u_page_table.g_entry[15].page_q[29]$_DFF_P_/D)
                  worst slack flow 52.72, OpenSTA 52.04
   1g25 hold FF:  flow more optimistic by at most +0.35 (u_page_table.g_entry[3].page_q[28]$_DFF_P_/D)
                  worst slack flow 0.73, OpenSTA 0.73
   1g125 setup SS: flow more optimistic by at most +0.88, worst slack flow 101.61, OpenSTA 100.93
   1g125 hold FF:  flow more optimistic by at most +0.35, worst slack flow 0.73, OpenSTA 0.73

The differences do not depend on the period. The ECO round's margins, 1.5 ps of setup and 0.5 ps of hold,
cover them (release 1.2: +1.16 and +0.32 ps). The worst setup difference is again on a page table
register behind an input port, whose budget counts from a register at the mean clock arrival that the
two timers pick a few ps apart.

Cells
-----

The cell report (``make cell-report``) of the routed layout, against release 1.2's:

========================================  ============  ============
figure                                    1.2 (045)     2.0 (051)
========================================  ============  ============
placed cells, spares beside               51,622        51,467
spare cells                               968           968
combinational logic                       33,645        33,758
flops                                     8,989         8,989
INVx1                                     7,974         7,586
clock tree buffers                        279           288
clock gates                               399           416
hold buffers and delay cells              336           430
  in front of register D pins             215           232
  in front of SRAM pins                   39            61
  in front of logic gates                 7             38
  in front of other hold buffers          55            78
  in front of scan inputs                 20            21
SLVT, by count and by area                1.05%, 1.75%  5.28%, 5.16%
RVT, by count and by area                 1.57%, 1.06%  1.46%, 0.86%
========================================  ============  ============

Faster data paths at FF through SLVT cells needed more hold buffers in front of the SRAM inputs and the
logic behind input ports. The ECO round added 15 hold buffers and resized no cell for setup.
