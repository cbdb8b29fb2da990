Implementation
==============

Mignonette-PZU is hardened once in ASAP7 as an arrayable macro with three line engines
(``NUM_ENGINES`` = 3), and the chip abuts 32 instances east to west along the cache slices. The layout
of record is run 035: ``make signoff`` from a clean checkout, from synthesis of the RTL to GDS through
an ECO stage, then the sign-off command and the project's own checks. Every timing, clock and IR
figure in this note rests on the abstract, typical-only SRAM models and is an estimate. Areas, counts
and router markers are not.

The views that the chip receives, and the make target that builds each, are listed in the integration
notes.

Floorplan
---------

The die is 240.948 x 96.390 um (2.5:1, long axis east-west), with a 1.08 um margin around a
238.788 x 94.230 um core. The outline was fixed at RTL freeze and is a setting of the flow, so a later
netlist keeps it and its pins. The synthesized netlist has 6,812.2 um2 of cells and 5,093.5 um2 of
macros, a utilization of 52.91% against the 53% target (floorplan check, run 035). Global placement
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

Static IR drop, from ideal supplies on the M9 pins at the specification's SRAM powers, is 1.57% on VDD
and 1.74% on VSS (sign-off, run 035).

Clocks
------

Both clock pins sit at the south-west corner. A trunk of BUFx16f buffers, one every 90 um at most,
runs east along the south edge and north to the core's centre, where a BUFx24 root drives an H. Its
four BUFx16f ends sit at the quadrant centres, and each drives two taps, one at the centre of each
region of a 4 x 2 grid. The trunk and H route on M6 and M7 under a non-default rule that doubles the
spacing only, because the kit's M6 and M7 width table (0.032, 0.16, 0.288 um and up) has no double
width and the router writes such a wire at least width without the rule (run 021).

- Every clock gate is copied until each copy drives at most 24 registers within 24 um (width plus
  height). The copies stand where leaf buffers would, so gated and free registers sit at one depth
  (70 gates and 764 copies in run 034). The tree builder then grows a leaf tree under each tap.
- Each SRAM clock pin hangs on its region's tap through one BUFx6f, a stage ahead of the registers
  around it, because the macros' inputs need about 50 ps of hold.
- A tap whose registers see the clock early gets a BUFx4 ahead of it or a weaker cell, until every
  tap lies within a few ps of the latest.
- ``axi_clk`` runs through its own chain of trunk cells (five trunk cells and six delay cells in run 034) to one tap by the AXI
  registers, which delays it to the insertion of ``core_clk``, since the two clocks exchange
  single-cycle paths.

=======  ==============  ============  ===============  ==============
corner   core_clk        core_clk      axi_clk          exchange
         insertion (ps)  skew (ps)     insertion (ps)   skew (ps)
=======  ==============  ============  ===============  ==============
SS       327.7           42.7          313.0            13.2
TT       252.0           35.9          232.3            4.6
FF       208.8           31.6          185.4            4.9
=======  ==============  ============  ===============  ==============

These are the clock check's figures on run 035 (OpenROAD, from the DEF and the flow's SPEF, functional
mode; shift mode reads the same), against limits of 350 ps and 80 ps. The insertion at SS is 28 ps over
the 300 ps planned, because the die is longer than planned and lengthens the trunk and the H.

Scan
----

Every flop is a scan flop. The 16 chains run from ``scan_in[n]`` to ``scan_out[n]``, numbered west to
east. Chain 1 holds the 68 ``axi_clk`` registers, and the other 15 hold the ``core_clk`` registers,
595 each and 591 in chain 15 (run 035). Within a chain the flops follow their clock-gate group and
then a column walk by location. The ASAP7 scan flops have QN only, so every hop inverts, which the
pattern generator takes from the netlist. ``scan_en`` drives a BUFx8 for each chain and a BUFx4 for
every 24 flops (394 buffers in run 035).

The scan shift simulation (``make scan-shift-final``) shifts a pattern through all 16 chains of the
routed netlist and checks every ``scan_out`` bit and every flop's state (run 035).

Timing closure
--------------

Placement repairs by sizing, buffering and cloning, and keeps the threshold voltage of synthesis
(run 005). After the tree is built the clocks are propagated and the SDC is read again, so the port
budgets count from the registers' mean arrival. Repair then runs design, setup without threshold
swaps and hold with a 5 ps margin, with SS and FF loaded together, and once more on the global
routes.

After detailed routing, OpenROAD extracts the routed DEF as sign-off does, and an ECO stage repairs
the routed database from that file at SS and FF, to 10 ps of setup and 12 ps of hold, with an
incremental global and detailed route of the nets that changed. The hold margin is kept because flat
timing across abutted instances can read hold inside a block a few ps worse than the block alone. In
run 035 the round found no setup end under its margin and 265 hold ends under 12 ps, and inserted
1,313 hold buffers (3,599 hold buffers in all). The router's own extraction read the worst setup path
19 ps slower than sign-off (run 031), so the flow no longer uses it.

==============================  ===============================
figure (run 035)                value
==============================  ===============================
setup at SS, functional         +23.3 ps (+22.8 in the flow's report)
hold at FF, both modes          +13.5 ps (+13.3 in the flow's report)
total negative slack            0
router markers                  0
SLVT share                      1.81% of 58,106 cells (limit 28%)
==============================  ===============================

Chain ports
-----------

The interface specification says that no logic stands between a chain pin and its register, and the
layout keeps this only in part. The chain registers are scan flops with QN only, so synthesis puts
an inverter after each east register, and placement buffers every port, which sign-off's electrical
check asks for (run 019). Repair adds buffers of its own. In the routed netlists the chain pins sit behind
or ahead of several buffers each, hold buffers among them (counted at 2 to 5 on run 025, not counted
again since). None of these cells has a logic function, and the abutted check
times the chain paths through them, but the east pins' clock-to-output and the west pins' hold
depend on them. A register that holds the inverted value would remove the inverter, which has not
been tried.

Timing views
------------

The Liberty views carry no derate in any arc, and the chip derates each instance with its own figures
(integration notes, Timing views). Each corner's view is written in a session of its own, because with
several corners loaded the fast view takes the slow clock-to-output. The arc check times every port
arc of each view against the routed netlist with its SPEF, at input slews of 0 and 40 ps, with a limit
of the larger of 10 ps and 3%.

=======  ================  =================  ==========================================
corner   worst arc (ps)    median arc (ps)    two abutted instances, worst chain slack (ps)
=======  ================  =================  ==========================================
SS       +9.68             0.27               setup 287.84 from the views, 270.06 flat
TT       +7.29             0.07
FF       +5.89             0.19               hold 147.43 from the views, 134.50 flat
=======  ================  =================  ==========================================

These are run 035's figures, 3,948 arcs a corner. The worst arcs at every corner are the hold figures
of ``s_axi_awvalid`` and ``s_axi_wvalid``, where the view asks for up to 9.7 ps more hold than the
netlist needs. Setup, clock-to-output and insertion agree within 1.3 ps. From the views the chains read
up to 18 ps more setup slack and 13 ps more hold slack than flat timing, because the views carry no
derate.

What was run
------------

Run 035 ran ``make signoff`` from a clean checkout: synthesis, every layout stage with the ECO round,
the GDS merge, the sign-off command with ``--record``, and the own checks (four-state, floorplan and
scan targets, clock insertion and skew, scan shift on the routed netlist, the hand-off SDC check, the
arc check at three corners and the abutted pair). The release run (``signoff run --release``, run 036) also
planted one bad input for each own check, and each check failed on it. The Murphi models (``make model``) and the mutant proofs
(``make mutant-proofs``) run outside ``make signoff``.

Not run: timing of the real SRAMs (the kit has only abstract views), any power or IR figure from
activity other than the sustained workload, and flat timing of more than two instances.
