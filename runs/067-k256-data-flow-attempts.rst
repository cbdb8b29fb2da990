The 256-key derivative on a data-flow floorplan: attempts
=========================================================

Run 067 lays the derivative (``OUTLINE=k256``) out again on the floorplan that the specification's
section on the derivative now gives ("Placement by data flow"), reviewed before its first build (design
review R49 to R62). Each attempt was built in a folder of its own (``build/k256_aN``, ``FLOW_OUT`` given
to make) from the same netlist and floorplan as run 059, judged at placement, at the tree stage and on
the global routes (``make k256-flow-paths`` at 1.25 GHz, grouped by engine), and routed only once the
global routes had no overflow and no failing end. Settings that an attempt changed were passed through the
environment while it ran; the kept ones are now in the outline table of ``flow/config.tcl``. Every
timing, clock and congestion figure rests on the abstract SRAM models and is an estimate.

Before the plan was written, the region mechanics were tried once on run 059's database: the members of
a region stay inside it and other cells stay out, whatever the region's type.

What changed between attempts
-----------------------------

========  ==============================================================================================
attempt   placement
========  ==============================================================================================
run 059   no regions, key channels open; 50 ps setup margin, BUFx16f taps (release 2.2)
a1        three engine regions of equal free area (each one rectangle; engine 2 the core's full height
          east of the line buffer, a 7.56 um strip left along the east edge), key channels blocked, one
          global placement; 10 ps margin, BUFx12f taps
a2        a1, then the regions removed and an incremental global placement from those places
a3        a2 with the key channels still blocked during the incremental pass
a4        a3 with the incremental pass at the regions' fill (density 0.60) in place of the core's 0.52
a7        a3 with a 4 x 4 tap grid (placement equal to a3's)
a8        a3 with the middle region a fifth larger (weights 1 : 1.2 : 1)
a10       a3 with weights 1 : 1.3 : 1
a11       a8 with a 20 ps setup margin (placement equal to a8's until repair)
a12       a8 with a 30 ps setup margin
========  ==============================================================================================

A first form of a1 gave engine 2 an L of four boxes with a pocket beside the east chain pins; global
placement stopped on the new member check, since 15 of engine 2's cells (command key registers among
them) stood up to 22.8 um outside its boxes, inside engine 1's part of its bounding box. The placer holds
a region to its bounding box, so every region became one rectangle. Two trials of the placer's option to
leave registers unspread (in the first and the incremental pass) gave a placement byte-equal to a3's and
are not counted.

Placement and global routes
---------------------------

Setup on the global routes is ``make k256-flow-paths`` at 1.25 GHz (ends within 30 ps of a miss), by the
engine of the end. Hash to round is the distance between the centroids of each engine's hash and round
registers (x plus y).

=========  ==========  ================  ==================  ===============  ===================================
attempt    placement   first overflow,   tightest area,      global route     setup on global routes at 1.25 GHz
           setup/hold  extra iterations  die over 100%       wire (um)        worst (failing ends); by engine 0/1/2
=========  ==========  ================  ==================  ===============  ===================================
run 059    +68.2/+11.0 14,633; 5         120%, 7.0%          714,172          +10.8 (0)
a1         +35.5/+11.1 14,016; 12        145%, 12.1%         737,942          -77.8 (26); +15.3/-77.8/+4.3
a3         +35.3/+10.7 12,248; 7         121%, 6.3%          708,289          -9.4 (3); +14.2/-9.4/+17.0
a4         +38.3/+11.0 13,968; 7         120%, 7.8%          673,377          -27.6 (8); +12.2/-27.6/+21.8
a7         +35.3/+10.7 12,296; 7         124%, 6.1%          708,368          -32.1 (6); +9.6/-32.1/+17.6
a8         +36.2/+10.1 9,796; 7          120%, 6.5%          709,666          -1.8 (2); +25.3/-1.8/+21.4
a10        +38.7/+11.0 10,337; 8         120%, 7.8%          713,608          -19.5 (10); +4.6/-19.5/+12.0
a11        +47.7/+10.1 9,603; 8          122%, 6.9%          710,982          +3.4 (0); +19.6/+3.4/+29.9
a12        +50.6/+10.1 9,358; 7          121%, 6.6%          708,958          +8.8 (0); +24.9/+8.8/-
=========  ==========  ================  ==================  ===============  ===================================

Placement setup and hold are the flow's own figures after repair at placement (flow SDC). Every attempt
ended its global routing with no overflow (the final congestion report of the saved routes). a2 read
-21.7 ps on the global routes, three ends, and its incremental pass let the installed vector and the
pending copy back into the second key channel, which a3 mended.

================  =============  ===========================  ===========================================
attempt           hash to round  tree at SS, before and       sinks a tap (north-west tap; heaviest)
                  0/1/2 (um)     after balance (tree stage)
================  =============  ===========================  ===========================================
run 059           118/90/70      293 to 327, 334 (BUFx16f)    847; 2,031
a1                35/32/54       292 to 315, 321              168; 1,976
a3                54/40/45       309 to 337, 339              199; 1,858
a4                42/36/41       289 to 335, 337              164; 2,133
a7 (4 x 4 taps)   54/40/45       265 to 321, 328              83; 1,211
a8                51/28/48       299 to 318, 326              184; 1,763
a10               55/28/47       300 to 330, 336              190; 1,806
a11               51/28/48       298 to 320, 328              184; 1,763
a12               51/28/48       298 to 325, 331              184; 1,763
================  =============  ===========================  ===========================================

What the attempts show
----------------------

- The regions remove the split. Every engine keeps its hash within 28 to 55 um of its round (70 to
  118 um in run 059), the command key registers stand inside their engine, and the key-select path's
  wire fell from 78 ps (run 059's first build) to 23 to 52 ps.
- With no register in the key channels the north-west tap serves 83 to 199 registers (847 in run 059),
  and every BUFx12f tap stays under 340 ps at SS before balance (latest 315 to 337 ps). The 4 x 4 grid
  (a7) lowered the taps but moved repair enough to cost the middle engine 23 ps, and is not kept.
- Regions alone (a1) pack each engine at 60%, and the middle region, under the channel mouth, took 2,501
  of the placement's 4,610 crowded-area violations against 313 and 292 in the other two: the mouth's
  write traffic from all three engines and the line buffer's input logic (153 of its cells stood on that
  region's edge) crowd it. The incremental pass without regions evens the density and keeps the engines
  together (a3); blocking the key channels through it keeps the north-west tap light.
- The middle engine is the limit in every placement. At the 10 ps margin its key select
  (``pair_kind`` or ``loading`` to ``substituted_q``) or hash word select (``lo_valid``/``hi_valid`` to
  ``word_q``) missed by 1.8 to 78 ps, while engines 0 and 2 held +4 to +25 ps. A fifth more room for it
  (a8) gave the best 10 ps placement, 2 ends at -1.8 ps, both cell-bound (666 ps of cells, 23 ps of wire);
  more room (a10) did not help further. The figures of one placement move by 10 to 20 ps with the tree
  and repair (a3 against a7), so the 10 ps margin leaves no room on this floorplan.
- With a 20 ps margin (a11) the global routes hold +3.4 ps at 1.25 GHz with no failing end and the tree
  ends at 328 ps; 30 ps (a12) gives +8.8 ps with the tree at 331 ps. a11 is routed (run 068).

The derivative therefore keeps BUFx12f taps, as the 128-key outlines do, and a 20 ps setup margin at
placement in place of release 2.2's 50 ps (10 ps at 128 keys), listed in the release notes with its
best figure at 10 ps (a8, -1.8 ps on two ends) and what limits it (the middle engine under the channel
mouth).
