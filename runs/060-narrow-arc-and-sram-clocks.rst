Release 2.1's open figures: the narrow arc, the narrow SRAM clocks and the two +52.0 ps
=====================================================================================

Run 060 traces three figures of release 2.1 on run 056's build, read only; every trial ran on copies.
The figures rest on the abstract SRAM models and are estimates.

The hold arc of ``wr_ready`` falling on the narrow part
-------------------------------------------------------

The narrow part's arc check reads 3.39 ps at SS, 3.78 ps at TT and 3.34 ps at FF on this one arc, against
about 1 ps at 2.5:1. The cause is the router's timing-model writer, exposed by the narrow layout. The
writer times one path through a full adder (``_077254_``, FAx1, input B to CON to SN) 3.3 to 4.3 ps later
than OpenSTA does, and than its own path reports do; on every other path it agrees within 0.04 ps. On the
narrow layout the worst hold end of ``wr_ready`` falling is ``u_drain.in_flight[1]``, whose path runs
through that adder. On the 2.5:1 layout the same end is 2.2 ps wrong too, but ``u_drain.line_done`` is
11.2 ps worse there and sets the arc. On the narrow layout ``line_done`` sits at (34.48, 118.67) um behind
a repair buffer, and its data path grew from 96.35 to 139.39 ps.

==========================================================  =========  =========  ========
hold requirement at SS                                      netlist    view       error
==========================================================  =========  =========  ========
narrow, the arc as checked (``in_flight[1]`` worst)         164.43 ps  161.04 ps  -3.39 ps
narrow, the adder's CON to SN arcs off in both timers       159.55 ps  159.51 ps  -0.04 ps
2.5:1, the arc as checked (``line_done`` worst)             176.69 ps  176.75 ps  +0.06 ps
2.5:1, ``in_flight[1]`` alone                               165.53 ps  163.32 ps  -2.21 ps
narrow, ``in_flight[1]`` alone, TT and FF                   130.27,    126.00,    -4.27,
                                                            109.30 ps  105.96 ps  -3.34 ps
==========================================================  =========  =========  ========

The view sessions were cleared: each loads one corner, sets no driving cell and removes the derate, the
gate-input timing hook does not change the figure, and the views' SPEF files equal sign-off's and the
flow's at every corner on both outlines but for their date lines. A view session on a copy gives release
2.1's file byte for byte. Taking the adder's arcs out of the writer's timing makes the error worse (-4.9
ps), and OpenSTA's own model writer, which gets this arc right, failed the arc check on 5,038 arcs (+161.94
ps on the early output arc of ``wr_valid``), as it did in run 042. There is therefore no fault in the view
scripts to fix, and the views of release 2.1 stand. The error makes the view 3.4 ps optimistic for the
chip's hold on ``wr_ready`` on the narrow part, inside the 10 ps limit; the arc check of every part reports
it. How the writer treats the adder's conditional arcs is inferred from its results, since its source is
not readable. Other full-adder paths were searched only through the arc check, where every other arc is
within 1.03 ps.

The narrow part's SRAM clocks
-----------------------------

Each SRAM's clock gate hangs straight off its region's tap, one cell below it, while the registers sit two
to four cells below. An SRAM therefore leads its tap's registers by about the leaf tree's delay less the
gate's, and the tap balance, which delays early taps, delays the SRAMs on those taps too. On the 2.5:1
layout the data SRAMs' tap got a delay cell and the key store's tap a weaker cell, so the SRAMs land from
18.3 ps before to 8.8 ps after the registers' mean. On the narrow layout all nine SRAMs hang from two taps,
of which the latest tap got nothing and the other only a weaker cell, and their leaf trees are one level
deeper, so the SRAMs lead by 28.0 to 37.9 ps. The gates' distances to their taps and macro pins and the
cell counts from the port are the same on both layouts.

====================================  ====================================  ============================
SRAM clock pin at SS                  2.5:1                                 1.6:1
====================================  ====================================  ============================
key words 0 to 4                      289.3, 286.2, 291.6, 289.3, 286.1 ps  259.4, 254.9, 256.6, 259.2,
                                                                            256.9 ps
data high and low                     306.5, 306.3 ps                       261.7, 261.9 ps
MAC high and low                      281.1, 279.4 ps                       264.8, 264.0 ps
registers, mean, min, max             297.7, 282.9, 315.2 ps                292.8, 276.1, 306.9 ps
====================================  ====================================  ============================

A fix was tried on a copy of the narrow layout: after the tap balance, a delay cell between the tap and
each SRAM gate while that SRAM leads the registers' mean by more than a set lead plus half a cell, with no
lead set by default. Unset, the tree stage's outputs equal release 2.1's on both outlines, and a rebuild of
the narrow stages from placement reproduced ``final.odb``, ``final.def``, ``final.v`` and ``final.spef``.
With a lead of 10 ps on the narrow layout it added nine cells:

=====================================  ===================  ===================
figure (narrow, flow reports)          release 2.1          lead 10 ps
=====================================  ===================  ===================
SRAM clock pins at SS                  254.9 to 264.8 ps    282.7 to 293.7 ps
skew with the SRAM pins, SS, TT, FF    52.1, 40.3, 34.8 ps  35.1, 25.2, 21.6 ps
register skew at SS                    30.9 ps              35.1 ps
insertion at SS                        306.9 ps             308.1 ps
worst setup at SS                      +52.02 ps            +42.42 ps
worst hold at FF                       +1.15 ps             +0.88 ps
hold buffers at repair                 703                  743
=====================================  ===================  ===================

The cause lies in the narrow layout's tree, and the narrow part keeps release 2.1's layout, so the fix
waits for a release that lays that part out again and stays listed. The derivative does not need it: its
SRAM clock pins arrive at 288.0 to 305.9 ps at SS among registers at 291.4 to 330.8 ps (skew 42.9 ps with
the SRAM pins, 39.4 ps without; run 059), so with a 10 ps lead no SRAM would get a cell. The fix was
therefore not committed. The lead-10 layout had no sign-off run, shift-mode clock check, IR, power, DRC or
LVS, and hanging the gates lower in the leaf tree was not tried.

The two +52.0 ps setup figures
------------------------------

Both released layouts read +52.0 ps of setup at 1.25 GHz at SS. Their ten worst functional ends, from
``scripts/grade_paths.tcl`` on each routed DEF with sign-off's SS parasitics and
``constraints/pzu_1g25_func.sdc`` (equal to sign-off's own endpoint table to 0.01 ps):

=========  ==========================================================  ======================
slack      2.5:1 end (start ``req_page[1]`` unless named)              group
=========  ==========================================================  ======================
52.04 ps   ``u_page_table.g_entry[15].page_q[1]``                      page table and lookup
52.49 ps   ``g_entry[2].page_q[1]``                                    page table and lookup
53.10 ps   ``g_entry[12].page_q[1]``                                   page table and lookup
53.74 ps   ``g_entry[3].page_q[1]``                                    page table and lookup
53.86 ps   ``g_entry[1].page_q[1]``                                    page table and lookup
55.16 ps   ``g_entry[4].page_q[1]``                                    page table and lookup
55.91 ps   ``g_entry[14].page_q[1]``                                   page table and lookup
56.05 ps   ``g_entry[5].page_q[1]``                                    page table and lookup
56.71 ps   ``g_engine[2].u_hash.digit[1]`` to ``acc_q[27]``            GF(2^64) hash
58.41 ps   ``g_engine[1].pair_kind[0]`` to ``substituted_q[19]``       key expansion
=========  ==========================================================  ======================

=========  ==========================================================  ======================
slack      1.6:1 end (inside ``g_engine[n].u_engine`` unless named)    group
=========  ==========================================================  ======================
52.02 ps   ``[1] pair_kind[1]`` to ``substituted_q[16]``               key expansion
58.93 ps   ``[1] pair_kind[0]`` to ``substituted_q[2]``                key expansion
61.55 ps   ``[1] pair_kind[1]`` to ``substituted_q[19]``               key expansion
63.01 ps   ``req_valid`` to ``u_page_table.ready_q``                   page table and lookup
64.17 ps   ``[1] pair_kind[0]`` to ``substituted_q[6]``                key expansion
64.60 ps   ``[0] loading`` to ``substituted_q[26]``                    key expansion
65.06 ps   ``[1] pair_kind[0]`` to ``substituted_q[5]``                key expansion
66.74 ps   ``scan_in[11]`` to ``u_drain.capture_data[401]`` (SI)       drain
68.28 ps   ``[0] u_hash.key_q[59]`` to ``acc_q[5]``                    GF(2^64) hash
68.61 ps   ``[2] pair_kind[1]`` to ``substituted_q[11]``               key expansion
=========  ==========================================================  ======================

The two figures meet by chance. The 2.5:1 worst end is an input path of 295.7 ps, 255.6 ps of it hold
buffering, whose slack is what the 45% input budget leaves (it reads +100.92 ps at 1.125 GHz, 52.04 ps
plus 55% of the 88.9 ps longer period); the narrow worst end is a 15-level key expansion path with 618.3
ps of cells. Each layout's counterpart is far off: the narrow ``req_page[1]`` end reads +175.10 ps, and the
2.5:1 key expansion ends start at +58.41 ps. No margin binds either: setup repair left +31.2 ps (2.5:1)
and +3.5 ps (narrow) on the placement estimate, both layouts read +52.0 ps at the routed ECO round's start
before any repair, and the next ends lie 0.45 ps and 6.9 ps behind. Why hold repair padded ``req_page[1]``
so heavily on the 2.5:1 layout was not traced; its hold slack at FF is now at least 27.8 ps.
