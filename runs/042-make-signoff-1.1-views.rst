Release 1.1: make signoff with the views timed as sign-off's timer reads the netlist
====================================================================================

Run 042 is ``make signoff`` in a fresh clone of commit c9849b5, as one command (about 85 minutes,
45 of them the sign-off run). Against run 040 (commit 734f648) only
the Liberty view sessions changed: the router's timer is now told to time each input of a gate on its
own, as sign-off's timer (OpenSTA) does, before it writes a view; ``tools/README.rst`` gives the setting
by name. The routed layout is the same as run 040's, file for file (``final.def`` and ``final.v``
compare equal), and the run wrote the same ``runs/signoff.csv``, so every layout and sign-off figure of
run 040 stands. Every timing, clock, power and IR figure rests on the abstract SRAM models and is an
estimate.

Cause of run 040's arc miss
---------------------------

The SS hold arc of ``req_valid`` rising read 172.99 ps in the view and 161.29 ps in the netlist (run
040). Timing the same routed database in the router's timer and in OpenROAD's, with the same SPEF and
constraints, showed the difference in two cells of ``u_page_table``. The polarity step left one net on
two inputs of each: ``_065271_`` (OA332x1, A2 and A3) and ``_066170_`` (AO332x1, A2 and A3). The router's
timer times inputs of one gate that carry the same signal as switching together by default, which is
faster: the rising A2 to Y of ``_065271_`` took 16.77 ps there and 29.19 ps in OpenSTA, and B3 to Y of
``_066170_`` 24.29 against 30.29 ps. The min paths through them to ``tail[2]`` and ``tail[1]`` were
therefore 12.8 and 6.8 ps shorter in the router's timer, and ``tail[2]`` became the worst hold end of
``req_valid`` rising in the view, while in OpenSTA it is ``accept_valid``. The other hold arcs that read
5 to 9.7 ps high in run 040 (the AXI valid inputs) came down to 0.12 ps or less with the same change.

Two ways were tried on run 040's database before the change, in scratch folders outside the
repository: OpenROAD's own model writer gave hold and setup arcs within 3.9 ps but one clock-to-output
figure for both early and late arcs (191 ps off on ``req_ready``), so it cannot stand in; the router's
writer with inputs timed one by one gave the figures below, on all three corners.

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

Setup +12.2 ps at SS, hold +1.5 ps at FF, power 43.85 mW, cell area 7,883.95 um2, as in run 040.

Own checks
----------

.. code-block:: text

   XCHECK PASS: 12 control outputs known in 1412 core and 705 AXI cycles after reset
   clock func  SS core_clk  insertion    317.2 ps  limit 350  ok
   clock func  SS core_clk  skew          34.3 ps  limit 80  ok
   clock func  SS core+sram skew          40.2 ps  limit 80  ok
   SCAN SHIFT PASS: 16 chains, 8989 flops, 8330 cycles, 124307 scan_out bits and 116857 flop states checked
   sdc_check func PASS: 2 clocks, 3102 lines of constraints, the same as the committed files give
   sdc_check shift PASS: 2 clocks, 3102 lines of constraints, the same as the committed files give
   arc_check SS PASS: 3948 arcs at input slews of 0, 40 ps, worst +1.22 ps (output_late kie_data[22] fall at 40 ps), median 0.25 ps
   arc_check TT PASS: 3948 arcs at input slews of 0, 40 ps, worst +0.71 ps (output_late kie_data[6] fall at 0 ps), median 0.12 ps
   arc_check FF PASS: 3948 arcs at input slews of 0, 40 ps, worst +0.68 ps (output_late kie_data[24] rise at 0 ps), median 0.14 ps
   abut_check model SS setup PASS: 84 chain bits, worst slack 257.48 ps (u_east/kiw_data[42])
   abut_check model FF hold PASS: 84 chain bits, worst slack 156.88 ps (u_east/kiw_data[1])
   abut_check netlist SS setup PASS: 84 chain bits, worst slack 239.15 ps (u_east/kiw_data[42])
   abut_check netlist FF hold PASS: 84 chain bits, worst slack 144.14 ps (u_east/kiw_data[1])
   cell_count PASS: 51568 placed cells, limit 52000
   3 passed, 0 failed

``make signoff`` ended with every step passed (sign-off run, power report, own checks). By kind, the
worst arcs at SS are now: hold 0.12 ps, setup 0.26, clock-to-output early 0.52 and late 1.22,
insertion 0.09 (run 040: hold 11.70, setup 0.43). The abutted pair reads as in run 040, since its
chain arcs did not pass through the two cells. The arc check's limit (10 ps or 3%) now has more than
8.7 ps of room at every corner, against 0.3 ps at release 1.0.

The power report (``make power-report``) is run 040's, group for group (43.8 mW).
