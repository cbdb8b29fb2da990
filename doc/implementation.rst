Implementation
==============

Mignonette-PZU is hardened in ASAP7 as an arrayable macro with three line engines. One 2.5:1 layout
serves two parts, 1.25 GHz and 1.125 GHz, and a 1.6:1 layout of the same netlist serves a third part at
1.25 GHz (Narrow outline); the 256-key derivative has its own (256-key derivative). The layouts of
record are release 2.3's, run 072: ``make signoff`` from a clean checkout, from synthesis of the RTL to
GDS through an ECO round for every outline, then the sign-off command at each part and the project's own
checks. Figures below that name an earlier run describe the layout of that run. Release 2.0 keeps release 1.2's RTL, outline, pins, spares and
ECO stage, and closes the layout at 0.8 ns (Timing closure). Release 1.2 had added 40 clusters of spare
cells and a version field on tie cells for metal-only ECOs (Spare cells, Metal-only ECO stage), and
release 1.1 had taken the workload's power from 72.2 to 43.8 mW, cell area from 8,446 to 7,884 um2 and
placed cells from 58,106 to 51,568 (Power and area, below). Every timing, clock and IR figure in this
note rests on the abstract, typical-only SRAM models and is an estimate. Areas, counts and router
markers are not.

The views that the chip receives, and the make target that builds each, are listed in the integration
notes.

Floorplan
---------

The die is 240.948 x 96.390 um (2.5:1, long axis east-west), with a 1.08 um margin around a
238.788 x 94.230 um core. The outline was fixed at RTL freeze and is a setting of the flow, so a later
netlist keeps it and its pins. The netlist after synthesis and the polarity step has 6,740.5 um2 of cells
and 5,093.5 um2 of macros, a utilization of 52.57% against the 53% target, spares aside (floorplan check, run 045). Global placement
aims at a density of 0.52.

=======================  ===================  ===========  ========  =========================
instance                 macro                orientation  x (um)    y (um), lower left
=======================  ===================  ===========  ========  =========================
line buffer data low     fakeram7_64x256      MY           109.824   48.480
line buffer data high    fakeram7_64x256      R0           164.688   48.480
line buffer MAC low      fakeram7_64x28       MY           128.448   41.520
line buffer MAC high     fakeram7_64x28       R0           164.688   41.520
key store words 0 to 2   3 x fakeram7_128x64  MY           9.696     73.680, 51.120, 28.560
key store words 3 and 4  2 x fakeram7_128x64  R0           39.360    73.680, 51.120
=======================  ===================  ===========  ========  =========================

- The data SRAMs hang from the north edge on either side of a 21.6 um drain channel at 64% of the
  core width, with their pin edges facing it. The MAC SRAMs sit under them, 0.96 um apart, because
  pins at a shared edge cannot be reached past the neighbour's M4 obstruction (run 016).
- The key store stands in two columns in the west third, with pin edges facing a 12.96 um channel.
- Macros are never rotated. Each has a 1.08 um halo, and a soft placement blockage 6.48 um deep
  under the MAC SRAMs keeps room for the engines' write data at the channel's mouth (runs 006 to 011).
- No cell is placed in the top 1.62 um of the drain channel. The write port's pins spread over both
  data SRAMs, so most of its wires leave the channel there and turn along the macros' top edges, and
  with the port buffers in those rows the router did not converge (run 039).

=====  ===========================  =====  ====  =====================================
edge   ports                        layer  pins  position (um)
=====  ===========================  =====  ====  =====================================
west   ``kiw_*``, ``krw_*``         M6     84    y = 41.23 to 54.74
east   ``kie_*``, ``kre_*``         M6     84    same y as the matching west pin
north  ``req_*``, ``lk_*``          M5     98    x = 77.87 to 88.04
north  ``wr_*``                     M5     616   x = 121.93 to 185.92, over the line buffer
south  clocks and resets            M5     4     x = 1.12 to 1.69
south  ``s_axi_*``                  M5     106   x = 26.32 to 42.68
south  ``scan_en``, ``scan_in``,    M5     33    each chain's pair under its flops,
       ``scan_out``                                 ``scan_en`` at the centre
=====  ===========================  =====  ====  =====================================

Pins lie on tracks that no strap covers, so their wires leave straight. The write port fits on M5,
so M7 carries no pins.

Narrow outline
--------------

The 1.6:1 part is the same netlist in a 192.240 x 120.150 um die (190.080 x 117.990 um core, 52.90%
starting utilization), derived in the specification's floorplan section. ``flow/config.tcl`` holds both
outlines' die sizes and the number of M9 pitches across each; every floorplan, macro, pin, grid, spare and
clock script takes its places from the core and die it finds, so the 1.6:1 layout comes from the same
scripts and settings (``OUTLINE=narrow``, built in ``build/flow_narrow``), and the 2.5:1 layout from them
is release 2.0's file for file (run 055).

=======================  ===================  ===========  ========  =========================
instance (1.6:1)         macro                orientation  x (um)    y (um), lower left
=======================  ===================  ===========  ========  =========================
line buffer data low     fakeram7_64x256      MY           78.672    72.240
line buffer data high    fakeram7_64x256      R0           133.488   72.240
line buffer MAC low      fakeram7_64x28       MY           97.296    65.280
line buffer MAC high     fakeram7_64x28       R0           133.488   65.280
key store words 0 to 2   3 x fakeram7_128x64  MY           9.696     97.440, 74.880, 52.320
key store words 3 and 4  2 x fakeram7_128x64  R0           39.360    97.440, 74.880
=======================  ===================  ===========  ========  =========================

=====  ===========================  =====  ====  =====================================
edge   ports (1.6:1)                layer  pins  position (um)
=====  ===========================  =====  ====  =====================================
west   ``kiw_*``, ``krw_*``         M6     84    y = 54.80 to 65.42
east   ``kie_*``, ``kre_*``         M6     84    same y as the matching west pin
north  ``req_*``, ``lk_*``          M5     98    x = 62.56 to 72.54
north  ``wr_*``                     M5     616   x = 90.64 to 154.86, over the line buffer
south  clocks and resets            M5     4     x = 1.12 to 1.69
south  ``s_axi_*``                  M5     106   x = 19.45 to 35.92
south  ``scan_*``                   M5     33    x = 6.92 to 185.29
=====  ===========================  =====  ====  =====================================

The grid keeps every width, pitch and offset but M9's, which is 19.224 um (a tenth of the die width),
and the spare clusters stand on an 8 x 5 grid. The clock tree's quadrant ends and two taps fall on
macros and are legalized beside them (R28), and the tap balance evens out the arms.

The first narrow build closed without a setting of its own (run 055). Global routing ended without
overflow after four extra iterations, against six at 2.5:1, with 3.3% of the die over 100% of what
detailed routing fills (7.6%), and no end under 0 ps at 1.25 GHz on the global routes. Routed, it gives
+52.0 ps of setup at SS and +1.15 ps of hold at FF, 306.9 ps of insertion at SS, 6.6% less wire, 390
hold buffers and 2.29% SLVT cells (5.28% at 2.5:1), at 47.93 mW. On the shorter wires setup repair
took fewer cells to SLVT.

256-key derivative
------------------

The derivative is the same RTL with ``KEY_ID_BITS`` = 8 under its own top, ``pzu_k256``, which puts every
cell under ``u_pzu``. Its key store holds each 64-bit key word in two ``fakeram7_256x32`` macros at one
address (the key ID), low half first, each behind its own wrapper and clock gate. An install writes both
halves in one cycle, and a prefetch reads both, so a word is never half written or half read. The key
store chooses its macros by the bounds of two generate loops, so the 128-key netlist keeps every instance
name and synthesis gives release 2.1's netlist byte for byte (run 059).

The die, 257.634 x 103.140 um (255.474 x 100.980 um core, 52.93% starting utilization of the derivative's
netlist after the polarity step), is derived in the specification and set in the outline table of
``flow/config.tcl`` with its top, key SRAM, setup margin and first tap cell. The key store's columns come
from an arrangement by SRAM type in the same file, and every position from the core and macro sizes:

=========================  ====================  ===========  ========================  ============
instance (256 keys)        macro                 orientation  x (um)                    y (um)
=========================  ====================  ===========  ========================  ============
line buffer data low       fakeram7_64x256       MY           120.528                   55.248
line buffer data high      fakeram7_64x256       R0           175.344                   55.248
line buffer MAC low        fakeram7_64x28        MY           139.152                   48.288
line buffer MAC high       fakeram7_64x28        R0           175.344                   48.288
K1 and K2 low halves       4 x fakeram7_256x32   MY           9.696, 41.520             60.048, 17.088
K1 and K2 high halves      4 x fakeram7_256x32   R0           31.008, 62.880            60.048, 17.088
H low and high halves      2 x fakeram7_256x32   MY           73.392                    60.048, 17.088
=========================  ====================  ===========  ========================  ============

Words 0 and 1 face each other across the first key channel (x = 18.1 to 31.0 um), words 2 and 3 across
the second (49.9 to 62.9 um), and H's column faces east to the logic. The pins follow the 1.25 GHz
part's rules, with widths taken from the netlist:

=====  ===========================  =====  ====  =====================================
edge   ports (256 keys)             layer  pins  position (um)
=====  ===========================  =====  ====  =====================================
west   ``kiw_*``, ``krw_*``         M6     86    y = 46.16 to 57.04
east   ``kie_*``, ``kre_*``         M6     86    same y as the matching west pin
north  ``req_*``, ``lk_*``          M5     99    x = 96.01 to 106.28
north  ``wr_*``                     M5     616   x = 132.73 to 196.72, over the line buffer
south  clocks and resets            M5     4     x = 1.12 to 1.69
south  ``s_axi_*``                  M5     106   x = 28.62 to 45.04
south  ``scan_*``                   M5     33    x = 8.99 to 248.65
=====  ===========================  =====  ====  =====================================

M9 takes 13 pitches of 19.818 um, and the spare clusters an 11 x 5 grid (55 clusters, 15.43 um of
largest reach).

Release 2.2 laid the derivative out with the placer left free, and it split two engines from their
hashes (60 to 100 um) and spread each engine's command key registers between the key buffers and the key
expansion; the north-west clock tap served 847 registers in the key channels. That layout needed a 50 ps
setup margin at placement and BUFx16f first taps (run 059). Release 2.3 places the derivative by its data
flow, as the specification's section on the derivative gives it ("Placement by data flow"), reviewed
before it was built (design review R49 to R62), from the same netlist, macros, pins and grid:

- During global placement each engine is held to a rectangle of its own: two in the band under the line
  buffer east of the key store and one east of the line buffer for the core's full height, the middle
  one a fifth larger because the channel mouth's traffic crosses it. An engine's cells are its registers
  by name and every combinational cell whose outputs reach only its registers (about 12,700 cells and
  1,810 um2 each). The script stops if an engine cell ends outside its region.
- The two key channels take a soft blockage for the same pass, so that no register settles between the
  key macros; the installed vector and the pending copy go to the column beside the fifth key column,
  and the key buffers under the key store.
- The regions are then removed and an incremental global placement, with the channels still blocked,
  evens the density. Everything after global placement is as for the 128-key outlines.

``flow/regions.tcl`` does this where the outline table sets ``engine_regions``, ``clear_key_channels`` and
``engine_weights``; the 128-key outlines set none of them (their layouts were release 2.2's file for
file until release 2.3 mended the constraints). Eight attempts (run 067) led there. Regions alone removed the split but packed each engine at 60%,
and the middle region drew half of the placement's crowded-area violations; the incremental pass evened
that, and the weights gave the middle engine its room. Every attempt held BUFx12f taps under 340 ps at SS
before balance, so the derivative's taps start at BUFx12f as at 128 keys. The 10 ps setup margin did not
hold: the middle engine's key select or hash word select missed by 1.8 to 78 ps on the global routes in
six placements while the other engines kept +4 to +25 ps. The derivative keeps a 20 ps margin (50 ps in
release 2.2), with which the global routes hold +3.4 ps at 1.25 GHz and no failing end; the 10 ps margin
is listed in the release notes.

Against release 2.2, the data-flow layout as ``make signoff`` built it from a clean checkout under
release 2.2's constraints (run 068) and as released in release 2.3 under the mended constraints, with
the netlist that they give (run 072); estimates on the abstract SRAMs. Sign-off failed run 068's layout
on three end-of-line markers on M6 beside the high data SRAM, which the router had reported at every
stage and the flow had let through; the flow now routes the nets that markers name again and stops on
any marker left (run 069).

=============================================  =====================  =====================  =====================
figure                                         release 2.2 (run 063)  data-flow (run 068)    release 2.3 (run 072)
=============================================  =====================  =====================  =====================
engines' hash to round (centroids, x plus y)   118, 90, 70 um         51, 28, 48 um          not measured
north-west tap's registers                     847                    184                    not measured
setup margin at placement, first tap cell      50 ps, BUFx16f         20 ps, BUFx12f         20 ps, BUFx12f
setup at SS, hold at FF (sign-off)             +37.8, +0.76 ps        +43.8, +0.73 ps        +29.2, +0.76 ps
clock insertion at SS, skew with SRAM pins     330.8, 42.9 ps         323.6, 45.8 ps         329.7, 35.6 ps
placed cells, spares beside                    52,447 + 1,328         52,127 + 1,328         52,050 + 1,328
standard-cell area with spares                 8,241.5 um2            8,193.8 um2            8,178.8 um2
SLVT share of placed cells                     3.82%                  2.02%                  2.04%
hold buffers                                   402                    454                    454
workload power at TT                           60.86 mW               59.66 mW               59.46 mW
static IR drop, VDD and VSS                    0.75%, 0.60%           1.06%, 0.63%           0.93%, 0.64%
routed wire length                             576,322 um             577,855 um             576,682 um
=============================================  =====================  =====================  =====================

In run 068, hold at FF fell by 0.03 ps, to the install data's path into a key SRAM's write pins, which
run up the cleared channels from the middle stage under the key store; the VDD drop rose to 1.06% at
the north-west tap in the first key channel, and skew with the SRAM pins to 45.8 ps, since the key
macros' gates hang off a light north-west tap. In release 2.3 the worst setup end is the core reset's
capture in the AXI domain under the arrival range of ``axi_clk``, and the worst hold end an AXI read data
crossing (``s_axi_rdata[31]``); the VDD drop is 0.93% at the same tap.

Power grid
----------

=============================  ==============================  ===========  ===========  ============
layer                          use                             width (um)   pitch (um)   offset (um)
=============================  ==============================  ===========  ===========  ============
M1, M2                         rails along the rows            0.018        row height
M5                             core straps                     0.120        5.400        1.620
M6                             core straps                     0.288        4.320        1.504
M7                             core straps                     0.544        5.400        2.700
M8                             supply pins, to the die edge    1.600        21.600       5.400
M9                             supply pins, to the die edge    1.600        20.079       5.400
M5 over every SRAM             across their M4 supply pins     0.120        2.160        0.300
M6 over the 64x28 SRAMs        fed from the core M7            0.288        2.160        0.480
=============================  ==============================  ===========  ===========  ============

Offsets run from the core edge to the first strap's centre, and each net's straps repeat at the
pitch, with VDD and VSS alternating. The M8 and M9 straps are the block's supply pins, which abutted
instances continue and the chip grid joins. The M9 pitch is exactly a twelfth of the die width, so the
vertical straps keep one pitch across the array. The 6 um MAC SRAMs get M6 straps of their own,
because a single core M6 strap of one net crossed them and carried their whole current (run 027).

Static IR drop, from ideal supplies on the M9 pins at the specification's SRAM powers, is 0.57% on VDD
and 0.57% on VSS (sign-off, run 045).

Clocks
------

Both clock pins sit at the south-west corner. A trunk of BUFx16f buffers, one every 90 um at most,
runs east along the south edge and north to the core's centre, where a BUFx24 root drives an H. Its
four BUFx16f ends sit at the quadrant centres, and each drives two taps, one at the centre of each
region of a 4 x 2 grid. The trunk and H route on M6 and M7 under a non-default rule that doubles the
spacing only, because the kit's M6 and M7 width table (0.032, 0.16, 0.288 um and up) has no double
width and the router writes such a wire at least width without the rule (run 021).

- Every clock gate is copied until each copy drives at most 36 registers within 48 um (width plus
  height). The copies stand where leaf buffers would, so gated and free registers sit at one depth
  (399 gates and copies in run 045, against 834 with 24 registers within 24 um at release 1.0). The
  tree builder then grows a leaf tree under each tap. Copies of 64 registers put 3,237 register clock
  pins over sign-off's 60 ps slew limit at TT, and of 40 registers 18 (run 039).
- Each SRAM clock passes a clock gate (ICGx4) that opens only in a cycle that accesses the macro. The
  gate hangs straight off its region's tap, 2 um beside and 3 um below the macro's clock pin, so the
  macro is clocked a stage ahead of the registers around it, because its inputs need about 50 ps of
  hold. The gate's test enable is tied low: no chain runs through a macro, so shift needs no edge
  there. The enable's worst setup at SS is +70.6 ps, on the MAC SRAMs, and +346 ps or more on the key store (run 040).
- A tap whose registers see the clock early gets a BUFx4 ahead of it or a weaker cell, until every
  tap lies within a few ps of the latest.
- ``axi_clk`` runs through its own chain of trunk cells (five trunk cells and six delay cells in run 034) to one tap by the AXI
  registers, which delays it to the insertion of ``core_clk``, since the two clocks exchange
  single-cycle paths.

=======  ==============  ==========  ===============  ==========  ==============  ==============
corner   core_clk        core_clk    axi_clk          exchange    core_clk and    core_clk and
         insertion (ps)  skew (ps)   insertion (ps)   skew (ps)   SRAMs, insert.  SRAMs, skew
=======  ==============  ==========  ===============  ==========  ==============  ==============
SS       308.4           29.5        299.3            12.4        308.4           29.5
TT       234.3           20.9        222.5            3.8         234.3           22.7
FF       193.1           16.8        177.9            5.2         193.1           21.6
=======  ==============  ==========  ===============  ==========  ==============  ==============

These are the clock check's figures on run 045 (OpenROAD, from the DEF and the flow's SPEF, functional
mode; shift mode reads the same), against limits of 350 ps and 80 ps. The last two columns hold the
gated SRAM clock pins and the flops together. The insertion at SS is over the 300 ps planned, because
the die is longer than planned and lengthens the trunk and the H.

Scan
----

Every flop of the design is a scan flop; the spare flops are in no chain. The 16 chains run from
``scan_in[n]`` to ``scan_out[n]``, numbered west to east, except that chain 1 always holds the 68
``axi_clk`` registers wherever they sit (review R26). The other 15 hold the ``core_clk`` registers, 595
each and 591 in chain 15 (run 045); the floorplan check holds the ``axi_clk`` chain on pair 1.
The chains are stitched after global placement and stitched again once the tree is built, keeping
each chain's flops: a chain then takes the flops of one leaf clock driver (a gate copy or a leaf
buffer) at a time, so that a link joins two flops whose clock paths split only at the last stage.
At release 1.0, 1,940 of the 1,974 links with hold buffers joined flops on different drivers. Driver
changes along the chains fell from 3,212 to 969, and hold buffers on scan inputs from 1,914 to 41
(run 039). The ASAP7 scan flops have QN only, so every hop inverts. ``scan_en`` drives a BUFx8 for
each chain and a BUFx6f for every 48 flops (213 buffers, with repair's buffers behind them).

The routed chain listing gives each flop's stored polarity, and the scan shift simulation
(``make scan-shift-final``) shifts a pattern through all 16 chains of the routed netlist, checks every
``scan_out`` bit and every flop's state, and fails where the listing's polarity disagrees with the
polarity step (run 045).

Flop polarity
-------------

Synthesis keeps each register's polarity, and every scan flop has only QN, so at release 1.0 4,552
inverters sat directly on a QN. Before the floorplan, a step of the layout flow turns a flop so that it
stores the complement of its RTL value where the inversion can go into the cell before D: its QN then
gives the true value. A flop whose QN feeds only an inverter is turned where D comes from a cell that
nothing else reads and that has a complement of the same pins (an inverter goes, any other cell becomes
its complement), and the inverter after QN goes. A flop whose QN also feeds cells directly is turned
where D comes from such an inverter alone, and the loads of QN and of its inverter change nets. The step
turns 1,028 flops and removes 1,716 cells (run 045; 986 and 1,674 at release 1.1); the flops keep
their names, and ``build/flow/polarity.txt`` lists them. About 3,070 inverters remain on a QN, on flops
whose value the logic reads in both polarities.

Sign-off's equivalence check compares the final netlist with the netlist after this step, so the two
pair register by register. Its rtl check pairs registers with the RTL by value, so the turned registers
are listed to it and what they feed rests on its random runs (2,475 of 26,548 compare points, run
045).
The project's own proofs close the chain from the RTL: ``make equiv`` (synthesis against the RTL),
``make equiv-mapped`` (this step's netlist against synthesis's) and ``make equiv-placed`` (the placed
netlist against this step's), each with registers free.

Timing closure
--------------

Release 2.0 closes the layout at 0.8 ns, the 1.25 GHz part's period, and signs the same layout off at
1.125 GHz too. Timed at 0.8 ns, release 1.2's routed layout missed setup at SS by 58.1 ps on 80 ends in
four groups (run 048): the event counters' increment (a ripple of 17 OR gates), the ``req_page`` bits
behind merged hold delay cells, and the deepest key expansion and hash paths, all LVT. No path needed
more than 60 ps, and SLVT stood at 1% of cells against the 28% cap, so nothing went into the RTL.
Synthesis now aims at 800 ps (49,604 cells and 6,842.9 um2, against 49,417 and 6,810.4 um2 at 889 ps),
and the flow's setup repair may take a cell to SLVT.

After the tree is built the clocks are propagated and the SDC is read again, so the port budgets count
from the registers' mean arrival. Repair then runs design, setup, and hold with a 2 ps margin, with SS
and FF loaded together. Setup repair chooses between LVT and SLVT only and keeps 10 ps of margin, both at
placement and after the tree, and it gives slack beyond that target back for area and power. RVT serves
hold repair alone. With RVT open to setup repair, the first layout at 0.8 ns (run 049) gave its slack
beyond the target to 44,306 RVT cells at placement and missed by 65 ps on the global routes. The layout's
own constraints leave ``scan_en`` free, so that the shift paths get hold repair, but leave the setup of
paths from it to the sign-off modes, which hold it at 0 (functional) or time it at 5 ns (shift); at 0.8
ns the scan enable tree had been 302 of the 330 failing ends after the tree in run 049. The shift mode
leaves ``scan_en`` free: with it held at 1, the clock gates passed no rising edge, and 8,280 of 9,158
register clock pins went unclocked in that mode (run 071).

The paths between the two clocks carry the chip's arrival range of ``axi_clk`` against ``core_clk``
(30 ps early or late, integration notes) as inter-clock uncertainty on top of each clock's own, in
every mode and in the flow. A source latency range on ``axi_clk`` would give the same checks in OpenSTA,
but it also moves the AXI port budgets, which count from an ``axi_clk`` register, and the router's timer
does not remove that common range as OpenSTA does: its reports put the AXI inputs 55 ps under hold at FF,
and the flow would have padded them all. On release 2.2's layouts the range failed hold at FF on 39 to 41
of the 81 crossing ends (worst -15.6 ps); built with it, the flow pads them, and the hold buffers on the
core reset's path into the AXI domain (``core_held``) make that path one of the worst setup ends, the
worst at 1.125 GHz and at 256 keys (runs 071 and 072).

Where setup repair leaves two inverters in a row, the first driving only the second, the pair becomes
one buffer. Where hold repair leaves two buffers in a row (BUFx2 or BUFx4, hold buffers or an input's
port buffer), the first driving only the second and the second driving one pin, the pair becomes one
HB3 delay cell, which is slower than the pair at every corner, so no end loses hold. Release 1.2 also
merged pairs that drive many pins, and at 0.8 ns one such HB3 took 180 ps at SS to drive the 12 to 16
page table entries behind a ``req_page`` bit. On the global routes only slew, capacitance and fanout
are repaired.

After detailed routing, OpenROAD extracts the routed DEF as sign-off does, and an ECO round repairs
the routed database from that file at SS and FF, to 1.5 ps of setup and 0.5 ps of hold, with an
incremental global and detailed route of the nets that changed. No hold repair pads an end that
already meets its margin. Every stage times each input of a gate on its own, as sign-off's timer does,
and ``make timer-correlation`` compares the flow's slack with OpenSTA's at every register data pin of
the routed design, from the same DEF and SPEF, at each part's period. At 0.8 ns the flow was at most
0.35 ps more optimistic than OpenSTA for hold at FF, and at most 0.88 ps for setup at SS, on an
input port whose budget counts from another register at the mean clock arrival (run 051). The margins
cover these figures (release 1.2 measured 0.32 and 1.16 ps). A metal ECO costs slack of its own: in run
044 the trial's spare flop, one more sink on a leaf clock, took 1.05 ps from the worst setup end. Before
routing, the 2 ps of hold rests on run 038: the routed hold slack falls below the placement estimate by
1.1 ps at the 5th percentile.

=================================  ==================  ==================  ==================
figure                             2.0, 1.25 GHz       2.0, 1.125 GHz      1.2 (run 045)
=================================  ==================  ==================  ==================
setup at SS, functional            +52.0 ps            +100.9 ps           +11.3 ps
hold at FF, both modes             +0.73 ps            +0.73 ps            +0.6 ps
total negative slack               0                   0                   0
router markers                     0                   0                   0
hold buffers and delay cells       430                 430                 336
SLVT share of placed cells         5.28% (5.16% of     5.28%               1.05% (1.75% of
                                   their area)                             their area)
=================================  ==================  ==================  ==================

The figures are sign-off's (run 051) and the cell report's. Hold buffers grew by 94, most of them in
front of SRAM inputs (61, from 39), logic gates (38, from 7) and other hold buffers (78, from 55), where
SLVT made the data paths faster at FF. Those on register D pins went from 215 to 232.

Power and area
--------------

Power is sign-off's figure for the sustained workload at TT, with the activity of its gate-level
simulation and the specification's SRAM powers added (``make power-report``). Cells are the routed
layout's standard cells, without taps, fillers and SRAMs (``make cell-report``).

===========================================  =========  =======  =========  ===============  =============
group                                        1.2 cells  1.2 mW   2.0 cells  2.0 mW, 1.125    2.0 mW, 1.25
===========================================  =========  =======  =========  ===============  =============
SRAM macros, Liberty                         9          2.4      9          2.4              2.6
SRAM macros, specification powers (fixed)    9          18.6     9          18.6             20.7
combinational logic                          33,645     11.3     33,758     11.4             12.7
flops                                        8,989      6.2      8,989      6.2              6.9
clock tree buffers                           279        2.4      288        2.4              2.7
INVx1                                        7,974      1.8      7,586      1.9              2.1
clock gates                                  399        0.9      416        1.0              1.1
hold buffers and delay cells                 336        0.0      430        0.0              0.0
spare cells                                  968        0.0      968        0.0              0.0
total                                                   43.7                43.9             48.6
===========================================  =========  =======  =========  ===============  =============

Release 1.2's columns are run 045, and release 2.0's run 051, at each part's clock. The 1.25 GHz part
draws 48.62 mW against its goal of 55.5 mW (44.4 pJ a cycle), and the 1.125 GHz part 43.91 mW against
50.0 mW. Leakage is 1.26 mW at TT (1.24 mW at release 1.2), with SLVT on 5.28% of the cells. Cell area is 8,035.72 um2 against
the goal of 8,300 um2, of which the spares are 148.48 um2 and the design's own cells 7,887.24 um2
(release 1.2: 8,025.60 um2), and 51,467 cells are placed against 53,000, spares beside. Releases 1.0
and 1.1 drew 72.2 and 43.8 mW, with 8,445.95 and 7,883.95 um2 of cells (runs 035 and 040).

Release 1.1's SRAM clock gates took the macros' Liberty power from 28.5 to 2.4 mW, the saving nearly
all in the clock pins' internal power, since ``ce_in`` is active in 0.1% of cycles on the key store and
9.9% on the line buffer. Fewer gate copies and tree buffers took the clock from 5.2 to 3.3 mW. The cells
went down by 6,538 there: 3,240 hold buffers, 440 gate copies, 181 scan enable buffers, 129 clock tree
buffers, and 2,548 in logic and repair, where the polarity step had taken 1,674 cells out of
synthesis's netlist. Run 039 gives each step with its figures. Release 1.2 has 54 more placed cells of
the design than 1.1, within the repair noise seen between layouts (run 039).

Chain ports
-----------

The interface specification says that no logic stands between a chain pin and its register, and the
layout keeps this only in part. The chain registers are scan flops with QN only, so an east register
that stores its true value drives its pin through an inverter, and placement buffers every port, which
sign-off's electrical check asks for (run 019). The polarity step turned the registers of
``kie_valid``, ``kre_valid``, ``kre_busy`` and ``kre_key_id``, which need no such inverter. Repair adds
buffers and inverter pairs of its own, hold buffers among them. None of these cells has a logic
function, and the abutted check times the chain paths through them, but the east pins'
clock-to-output and the west pins' hold depend on them.

Timing views
------------

The Liberty views carry no derate in any arc, and the chip derates each instance with its own figures
(integration notes, Timing views). Each corner's view is written in a session of its own, because with
several corners loaded the fast view takes the slow clock-to-output, and each view session times every
input of a gate on its own, as sign-off's timer does (below). The view sessions leave ``scan_en`` free,
which the functional mode holds at 0, so the views carry its setup and hold arcs. The arc check times
every port arc of each view against the routed netlist with its SPEF, at input slews of 0 and 40 ps, with
a limit of the larger of 10 ps and 3%, and fails where ``scan_en`` lacks a setup or a hold arc on either
side (run 071).

=======  ================  =================  ===============================================
corner   worst arc (ps)    median arc (ps)    two abutted instances, worst chain slack (ps)
=======  ================  =================  ===============================================
SS       +1.14             0.21               setup at 1.25 GHz 230.31 from the views, 210.68
                                              flat; at 1.125 GHz 319.20 and 299.57
TT       +0.60             0.10
FF       +0.56             0.12               hold 141.58 from the views, 129.16 flat (both
                                              parts)
=======  ================  =================  ===============================================

These are run 051's figures. One set of views serves both parts, since no arc depends on the period;
the views are written under the 1.25 GHz part's constraints, and the abutted pair is timed with each
part's. The worst arcs are clock-to-output (late). In run 040 the SS hold arc of ``req_valid`` rising
read 11.70 ps over the netlist and failed the check. One net drove two inputs of an OA332x1 and an
AO332x1 cell on its paths, and the router's timer, which wrote the views, times such inputs as switching
together by default; that made the two cells 6 to 12 ps faster than sign-off's timer reads them.
Synthesis leaves one net on two inputs of about 6,000 AND-OR cells (runs 044 and 051). The view sessions
time each input on its own since run 042, and every layout stage since release 1.2 (``tools/README.rst``
for the setting). From the views the chains read 20 ps more setup slack and 12 ps more hold slack than
flat timing, because the views carry no derate.

What was run
------------

Run 056 ran ``make signoff`` from a clean checkout of release 2.1: synthesis at 800 ps, then both
outlines side by side through the polarity step, every layout stage with the spares and the ECO round,
the GDS merge, the timing reports, the clock check and the picture. Two lanes followed side by side: the
sign-off command with ``--record`` and the power report for each part, one run at a time; and the own
checks, namely for each part the routed design's timing reports, the hand-off SDC check and the abutted
pair, on each outline the four-state check, the floorplan and scan targets, clock insertion and skew,
scan shift on the routed netlist with the stored polarity, the arc check at three corners, the
placed-cell count and the spare clusters' reach, and the flow's timer against OpenSTA for each part. The
release runs (``signoff run --release`` for each part, run 057) also plant one bad input for each own
check. Run 058 ran ``make narrow-eco`` for the trial on the narrow database, and run 053 ``make eco`` on
release 2.0's. The Murphi models (``make model``), the mutant proofs (``make mutant-proofs``) and the
equivalence jobs (``make equiv``, ``make equiv-mapped``, ``make equiv-placed`` for each outline, which CI
runs) run outside ``make signoff``.

Run 061 ran ``make signoff`` from a clean checkout of 3685613 with the derivative as a fourth part: its
own synthesis and layout beside the two 128-key outlines, its sign-off run and power report in the first
lane, and its own checks (timing reports, hand-off SDC, abutted pair, four-state check, floorplan and scan
targets, clocks, scan shift, arcs, placed cells, spare reach, timer correlation) in the second. The
release runs of release 2.2 were not run.

Not run: timing of the real SRAMs (the kit has only abstract views), any power or IR figure from
activity other than the sustained workload, flat timing of more than two instances, a chip-level check
of a metal-only ECO across the array, and an abutted pair of one 2.5:1 and one 1.6:1 instance, which no
array holds.
