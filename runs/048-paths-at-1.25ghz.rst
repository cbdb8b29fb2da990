Release 1.2 timed at 1.25 GHz, and the first layouts at 0.8 ns
==============================================================

Run 048 timed release 1.2's routed layout (run 045, commit 9b5dd62, ``final.def`` and ``final.spef``)
under the 1.25 GHz constraints of both modes, at SS for setup and FF for hold, in OpenSTA
(``scripts/grade_paths.tcl``), and grouped the ends by unit and path kind (``scripts/grade_paths.py``).
Runs 049 and 050 then built the first two layouts at 0.8 ns in the working tree, from synthesis at 800 ps.
Every timing figure rests on the abstract SRAM models and is an estimate.

Release 1.2 at 0.8 ns
---------------------

==============  ======  ============  ==============  ===========
mode, corner    check   worst (ps)    failing ends    TNS (ps)
==============  ======  ============  ==============  ===========
func, SS        setup   -58.1         80              -1,278.7
func, FF        hold    +0.60         0               0
shift, SS       setup   +2,492.5      0               0
shift, FF       hold    +0.83         0               0
==============  ======  ============  ==============  ===========

Hold does not depend on the period, and shift runs at 200 MHz in both parts, so only functional setup
fails. The failing ends, and the worst slack of the groups that did not fail:

=====================  ======  ==========  ====================================================  =====================================================
group                  ends    worst (ps)  path kind of the worst end                            worst end: logic depth, logic and wire delay, fan-out
=====================  ======  ==========  ====================================================  =====================================================
control registers      6       -58.1       ``u_regs.counter`` to itself                          17 OR3/OR2, 720.0 and 3.8 ps, 6, all LVT
page table and lookup  28      -37.6       ``req_page`` to ``g_entry[].page_q``                  4 hold delay cells, 382.3 and 4.7 ps, 13, all RVT
key expansion          36      -29.1       ``pair_kind`` to ``u_key_expand.substituted_q``       18, 659.4 and 48.9 ps, 11, 17 LVT and 1 SLVT
GF(2^64) hash          10      -24.4       ``u_hash.word_index`` to ``u_hash.word_q``            14, 615.4 and 41.0 ps, 46, 11 LVT, 1 RVT, 2 SLVT
AES round stages       0       +11.7       ``u_round.state_q`` to ``u_round.substituted_q``      14, 608.5 and 8.9 ps, 13, all LVT
drain                  0       +13.2       ``mac_valid`` to a line buffer MAC clock gate         9, 453.9 and 87.1 ps, 25
engine control         0       +22.2       ``u_sequencer.issue_entry`` to ``line_q``             9, 525.6 and 64.5 ps, 36
SRAM pins              0       +44.8       ``mac_valid`` to the MAC SRAMs' inputs                9, 481.2 and 102.4 ps, 47
key chain              0       +57.6       ``u_key_chain.kie_data`` to the ``kie_data`` pins     4, 282.3 and 43.8 ps, 2
AXI port               0       +167.9      ``core_rst_n`` to ``u_axi.core_held``                 3, 120.4 and 2.9 ps, 2
=====================  ======  ==========  ====================================================  =====================================================

The drain's registers to the north edge (``u_drain.wr_data`` to ``wr_data``) kept +191.2 ps, and no
path that starts at a line buffer SRAM came within 300 ps. Three causes stand behind the misses:

- The event counters' increment is a ripple of OR gates, which synthesis built for 889 ps.
- Every ``req_page`` bit reaches the 16 page table entries through a string of hold delay cells that
  the flow added at FF and then merged into HB3 cells. One weak HB3 drives 12 to 16 flops, and takes
  180 ps at SS for it.
- The key expansion and hash paths are deep LVT logic with no lower threshold voltage on them, because
  setup repair was not allowed to change a cell's threshold voltage (SLVT was 1.05% of cells).

Plan
----

None of the misses needs more than 60 ps, and SLVT was at 1% against a cap of 28%, so the plan put
nothing into the RTL. Synthesis was to aim at 800 ps, and the flow's setup repair was to be allowed
to change threshold voltage. The hold strings were to stop feeding many loads from one weak cell.

Run 049: first layout
---------------------

Synthesis at 800 ps gave 49,604 cells and 6,842.9 um2 (49,417 and 6,810.4 um2 at 889 ps), with its
estimate meeting the clock by 1 ps. The flow's setup repair could change threshold voltage in either
direction. It gave the slack beyond its target back for power, as the flow asks it to, and so took
44,306 cells to RVT at placement. Every path then stood near its target, and the layout lost it once the
tree was built and the wires were routed globally:

==================  ===========  ==========  ===========  =========
stage               setup (ps)   TNS (ps)    hold (ps)    area um2
==================  ===========  ==========  ===========  =========
placement           +15.3        0           +15.1        13,082
repair after tree   -83.4        -3,492.1    +2.4         13,308
global routes       -69.7        -6,019.4    -24.8        13,308
==================  ===========  ==========  ===========  =========

At the repair stage 302 of the 330 failing ends started at ``scan_en``. The flow's constraints leave
``scan_en`` free so that the shift paths get hold repair, and at 0.8 ns the scan enable tree (400 ps of
port budget, then about 250 ps of buffers to 59 ps of SE setup) missed by up to 29 ps. Neither sign-off
mode has that path at core speed: the functional mode holds ``scan_en`` at 0, and the shift mode times
it at 5 ns. The worst end (-83.3 ps) was again a ``req_page`` bit behind two HB3 cells. On global routes
the AES round, the hash and the key expansion failed by up to 65 ps, on paths of RVT cells (an RVT scan
flop took 161 ps from clock to QN).

Run 050: second layout
----------------------

Three changes, each from a cause above:

- Setup repair chooses between LVT and SLVT only. RVT stays open to hold repair, and setup repair keeps
  a margin of 10 ps at placement and after the tree.
- The flow's constraints leave the setup of paths from ``scan_en`` to the two sign-off modes, and still
  repair their hold.
- A pair of hold buffers becomes one HB3 cell only where the pair drives one pin.

==================  ===========  ==========  ===========  =========
stage               setup (ps)   TNS (ps)    hold (ps)    area um2
==================  ===========  ==========  ===========  =========
placement           +40.5        0           +11.1        13,016
repair after tree   +31.2        0           +2.4         13,222
global routes       -9.5         -12.9       -16.3        13,222
routed, ECO start   +52.0        0           -4.7         13,222
routed, final       +52.0        0           +0.73        13,227
==================  ===========  ==========  ===========  =========

The three changes went into one run, so their gains are not separated. Together they took setup after
the tree from -83.4 to +31.2 ps and on global routes from -69.7 to -9.5 ps, and the scan enable paths,
302 of run 049's failing ends after the tree, no longer count against setup in the flow.

The final figures are OpenSTA's from the routed DEF and its extraction (``scripts/grade_paths.tcl``).
At 1.25 GHz setup at SS is +52.0 ps and hold at FF +0.73 ps in the functional mode, and hold at FF
+1.08 ps in the shift mode. The same layout under the 1.125 GHz constraints has +100.9 ps of setup.
Global routing ended with no overflow (run 055 corrects the one track first read here, which was the count after the fifth extra iteration), and the router left 0 markers. The cell report gave 51,467
placed cells (968 spares beside), 7,887.2 um2 of placed cells, SLVT at 5.28% of cells and 5.16% of
their area, and 430 hold buffers (336 in release 1.2). Run 050 is the first layout of release 2.0, and
the plan needed no RTL change.
