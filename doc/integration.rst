Integration notes
=================

Mignonette-PZU is placed once beside each of the 32 cache slices. The instances abut east to west,
so the key install chain and the retire query chain pass through every instance on matched pins.
These notes list what the chip must do for the macro to work as the interface specification
describes.

Array rules
-----------

- The core resets of all instances are asserted and released together. The chains cannot survive a
  reset of one instance alone, because an install or a query inside that instance would be lost
  while its neighbours go on.
- The key manager sends nothing on ``kiw_`` or ``krw_`` until every instance has left reset. An
  instance leaves reset two ``core_clk`` cycles after the first cycle in which ``core_rst_n`` is
  sampled high.
- A core reset abandons every page in the instance's table. The slice must request those pages
  again.
- The key manager installs a new key for a key ID only after a retire query for that ID has left the
  east end of the array with ``kre_busy`` low. An install to a key with pending pages is written
  anyway and is flagged in the ERROR register.
- After a core reset the key manager installs every key again, because the installed bits are
  cleared, and sends again every retire query that had not come back from the east end.
- Before it retires a key ID, the key manager waits until the slices have stopped requesting pages
  under that ID and every such request has been accepted. A retire query sees only accepted pages,
  never one still waiting at ``req_valid``.
- The chain ports of the first instance are driven by the key manager and those of the last are
  read by it. Each instance adds exactly three ``core_clk`` cycles, so a transfer crosses the array
  in 96 cycles.

Clocks and resets
-----------------

- ``core_clk`` (1.125 GHz, or 1.25 GHz in the faster part) and ``axi_clk`` (half of it) enter at the
  south-west corner, where the chip's clock spine drops. ``axi_clk`` must be made from ``core_clk`` by a divider outside the macro
  and be phase-aligned with it, because the paths between the two domains are timed as synchronous.
- At each instance's pins, ``axi_clk`` may rise at most 30 ps before or after ``core_clk``, at every
  corner and in every mode. The constraints of every mode, and so the hand-off SDC, add that range to the
  clock uncertainty of every path between the two clocks, for setup and for hold, and sign-off holds the
  block to it. The timing views have no arc between the two clock pins, so timing the chip from the views
  does not check it: the chip's tree must bring the two pins of every instance within the range.
- Both resets are active low and synchronous to their own clock at the port. ``core_rst_n`` must stay
  low for at least 8 ``core_clk`` cycles and ``axi_rst_n`` for at least 4 ``axi_clk`` cycles.
- Insertion delay inside the macro is at most 350 ps and skew at most 80 ps, so that a neighbour's
  chain registers see nearly the same clock. The chip's tree must deliver the clock to every
  instance's corner pin with its own skew budget on top.

Parts
-----

One RTL makes four parts. The 128-key netlist in its 2.5:1 layout, with one set of Liberty, LEF and SPEF
views, serves the 1.125 GHz and the 1.25 GHz parts, which differ only in their clocks. The same netlist in
a 1.6:1 layout serves a die with a shorter slice pitch at 1.25 GHz and has views of its own. The 256-key
derivative (top and cell ``pzu_k256``, 8-bit key IDs) has its own netlist, 2.5:1 layout and views, at
1.25 GHz. The chip picks the layout, views, constraints and power figure of the part it builds.

.. list-table::
   :header-rows: 1

   * - item
     - 1.125 GHz, 2.5:1
     - 1.25 GHz, 2.5:1
     - 1.25 GHz, 1.6:1
     - 256 keys, 1.25 GHz
   * - cell name
     - ``pzu``
     - ``pzu``
     - ``pzu``
     - ``pzu_k256``
   * - key IDs
     - 7 bits
     - 7 bits
     - 7 bits
     - 8 bits
   * - die
     - 240.948 x 96.390 um
     - 240.948 x 96.390 um
     - 192.240 x 120.150 um
     - 257.634 x 103.140 um
   * - views (``make handoff``)
     - ``build/views``
     - ``build/views``
     - ``build/views_narrow``
     - ``build/views_k256``
   * - ``core_clk``, ``axi_clk``
     - 888.889, 1777.778 ps
     - 800, 1600 ps
     - 800, 1600 ps
     - 800, 1600 ps
   * - functional constraints
     - ``pzu_func.sdc``
     - ``pzu_1g25_func.sdc``
     - ``pzu_1g25_func.sdc``
     - ``pzu_1g25_func.sdc``
   * - shift constraints
     - ``pzu_shift.sdc``
     - ``pzu_1g25_shift.sdc``
     - ``pzu_1g25_shift.sdc``
     - ``pzu_1g25_shift.sdc``
   * - delivered SDC
     - ``pzu_func.sdc``, ``pzu_shift.sdc``
     - ``pzu_1g25_func.sdc``, ``pzu_1g25_shift.sdc``
     - ``pzu_1g25_func.sdc``, ``pzu_1g25_shift.sdc``
     - ``pzu_k256_func.sdc``, ``pzu_k256_shift.sdc``
   * - sign-off configuration
     - ``signoff/pzu.toml``
     - ``signoff/pzu_1g25.toml``
     - ``signoff/pzu_narrow.toml``
     - ``signoff/pzu_k256.toml``
   * - workload power at TT
     - 43.93 mW (goal 50.0, run 072)
     - 48.65 mW (goal 55.5, run 072)
     - 48.53 mW (goal 55.5, run 072)
     - 59.46 mW (goal 66.6, run 072)
   * - SRAM power for IR
     - 2.0, 3.5, 0.8 mW (128x64, 64x256, 64x28)
     - 2.222, 3.889, 0.889 mW
     - 2.222, 3.889, 0.889 mW
     - 2.222 (256x32), 3.889, 0.889 mW
   * - ID register
     - 0x505A0103
     - 0x505A0103
     - 0x505A0103
     - 0x505A0113

The shift constraints are the same in every part (200 MHz), and the three 1.25 GHz parts read the same
constraint files, each against its own netlist and SPEF. The derivative's hand-off SDC carries its own
name because its views do, and holds the 1.25 GHz constraints. Pins keep their edges, layers and order
in every layout, but not their positions, and the derivative has one more pin on the north edge and two
more on each chain edge (the eighth key ID bits).

The derivative's layout follows its data flow (the implementation note's section on the derivative).
For the chip nothing changes at the block's edge against release 2.2: the die, every pin's layer, width
and position, the M9 grid, the macros and the views' cell name stay release 2.2's (run 073 compares the
LEF).

Power budget
~~~~~~~~~~~~

The power figures are sign-off's, at TT with the testbench's sustained workload, and rest on the abstract
SRAM models, so they are estimates. Each is the Liberty views' power with the workload's activity (cells
and SRAM views) plus every SRAM's fixed figure for IR analysis at one access per cycle. The fixed share is
taken from the specification's SRAM figures, and the chip's budget replaces it once the real macros'
figures are known.

.. list-table::
   :header-rows: 1

   * - part (run 072)
     - workload power
     - of it fixed SRAM figures
     - cells and SRAM views
     - goal
     - 32 instances
   * - 1.125 GHz, 2.5:1
     - 43.93 mW
     - 18.60 mW (42%)
     - 25.33 mW
     - 50.0 mW
     - 1.406 W
   * - 1.25 GHz, 2.5:1
     - 48.65 mW
     - 20.67 mW (42%)
     - 27.98 mW
     - 55.5 mW
     - 1.557 W
   * - 1.25 GHz, 1.6:1
     - 48.53 mW
     - 20.67 mW (43%)
     - 27.86 mW
     - 55.5 mW
     - 1.553 W
   * - 256 keys, 1.25 GHz
     - 59.46 mW
     - 31.78 mW (53%)
     - 27.68 mW
     - 66.6 mW
     - 1.903 W

The fixed figures are five 128x64 (ten 256x32 in the derivative), two 64x256 and two 64x28 macros at 2.0,
3.5 and 0.8 mW each in the 1.125 GHz part and at 2.222, 3.889 and 0.889 mW in the 1.25 GHz parts (2.222
mW for the 256x32). The derivative's goal counts its own fixed figures beside the 1.25 GHz part's 34.8 mW
for cells and SRAM views, as the specification derives it. The chip grid must carry the 32 instances'
current, and each instance's static drop inside the block comes on top of the chip's.

Software tells the parts apart by the ID register. Bits 7:4 hold ``KEY_ID_BITS`` less 7, so the key count
is 128 shifted left by that field: 0 in the 128-key parts (128 keys) and 1 in the derivative (256 keys).
Bits 3:0 hold the engine count and bits 15:8 the version. Every earlier release reads the field as 0.

Pins and abutment
-----------------

- Chain pins are on M6, on the west edge for ``kiw_`` and ``krw_`` and on the east edge for ``kie_``
  and ``kre_``, each output at the same y as its matching input. Abutted instances therefore meet
  pin to pin with no routing between them.
- Request, lookup and write-port pins are on the north edge, facing the data banks. AXI4-Lite, scan,
  clocks and resets are on the south edge, with the clocks and resets at the south-west corner.
- Signal routing uses M1 to M7 only. M8 and M9 carry the block's supply pins, which the chip grid
  joins (see Supply).

Supply
------

The block's grid ends in M8 straps running east to west and M9 straps running north to south, both
drawn to the die edge so that abutted instances continue each other's straps. The chip grid joins
them from above. Offsets are strap centres from the die's south-west corner.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - VSS centres (um)
     - VDD centres (um)
   * - M9
     - vertical
     - 1.600
     - 20.079
     - x = 6.480 + 20.079 k, k = 0 to 11
     - x = 16.519 + 20.079 k, k = 0 to 11
   * - M8
     - horizontal
     - 1.600
     - 21.600
     - y = 6.480 + 21.600 k, k = 0 to 4
     - y = 17.280 + 21.600 k, k = 0 to 3

The 1.6:1 outline's grid keeps the widths and the M8 pitch, and its M9 pitch follows its die width:

.. list-table::
   :header-rows: 1

   * - layer (1.6:1)
     - direction
     - width (um)
     - pitch (um)
     - VSS centres (um)
     - VDD centres (um)
   * - M9
     - vertical
     - 1.600
     - 19.224
     - x = 6.480 + 19.224 k, k = 0 to 9
     - x = 16.092 + 19.224 k, k = 0 to 9
   * - M8
     - horizontal
     - 1.600
     - 21.600
     - y = 6.480 + 21.600 k, k = 0 to 5
     - y = 17.280 + 21.600 k, k = 0 to 4

The derivative's grid keeps the widths and the M8 pitch and heights, and its M9 pitch follows its die
width, 13 pitches of 19.818 um, with the half pitch on the 1 nm grid:

.. list-table::
   :header-rows: 1

   * - layer (256 keys)
     - direction
     - width (um)
     - pitch (um)
     - VSS centres (um)
     - VDD centres (um)
   * - M9
     - vertical
     - 1.600
     - 19.818
     - x = 6.480 + 19.818 k, k = 0 to 12
     - x = 16.389 + 19.818 k, k = 0 to 12
   * - M8
     - horizontal
     - 1.600
     - 21.600
     - y = 6.480 + 21.600 k, k = 0 to 4
     - y = 17.280 + 21.600 k, k = 0 to 3

A die that arrays the derivative must build its chip grid's M9 at 19.818 um. A die that arrays the 1.6:1 part must build its chip grid's M9 at 19.224 um, since no 1.6:1 width within
the area limit is a whole number of 20.079 um pitches (design review R30).

The 2.5:1 die is 240.948 um wide, exactly 12 M9 pitches, so across the 32 abutted instances the M9 straps
of each net lie on one 20.079 um pitch from the west edge of the first instance to the east edge of
the last. The gap from a VSS strap to the next VDD strap is 10.039 um inside a pitch and 10.040 um
across it, because the 1 nm grid allows no exact half pitch. The M8 straps are at the same height in
every instance. The chip's M9 straps should lie on this pitch and offset, or cross the block's M8
straps, so that every block strap is joined. The floorplan check (``make floorplan-check``) fails
when a chip-joined layer does not repeat at the die width. M5 and M7 straps (5.4 um pitch) and the
M6 straps end inside the core and are not seen by the chip.

Static IR drop inside the block, from ideal supplies on its own M9 straps, is 0.68% on VDD and 0.62% on
VSS in the 1.25 GHz part, and 0.61% and 0.57% in the 1.125 GHz part, at the SRAM powers of each part
(estimates, run 072). The worst VDD node is the first clock trunk cell by the clock pins (2.1, 1.9 um).
The specification's 2.5% per rail covers the chip's grid and the block together, because their drops
add, so the chip's own drop at the block's M9 straps must stay under 1.82% of the supply in the faster
part and 1.89% in the slower one. The 1.6:1 part drops 1.08% on VDD and 0.52% on VSS, worst at tap 01
(28.1, 89.4 um), so its chip may drop 1.42% at the block. The derivative drops 0.93% on VDD and 0.64% on
VSS with its ten key SRAMs at 2.222 mW, worst at its tap 01 (29.3, 77.0 um), so its chip may drop 1.57%
at the block (run 072).

Scan
----

The macro has 16 scan chains (``scan_in[15:0]`` to ``scan_out[15:0]``), enabled by ``scan_en``. In
shift mode both clocks run at 200 MHz. No chain mixes ``core_clk`` and ``axi_clk`` registers, so the
chains are not balanced:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
   * - 1
     - ``axi_clk``
     - 68
   * - 0, 2 to 14
     - ``core_clk``
     - 595 each
   * - 15
     - ``core_clk``
     - 591

A pattern needs 595 shift cycles. The scan flops have QN only, so every hop inverts the shifted bit.
In addition, 1,028 flops store the complement of their RTL value, so that their QN gives the true value
without an inverter. The routed chain listing (``build/flow/chains_final.txt``, written by the layout
flow) gives for each chain and position the flop, its clock, its leaf clock driver and what it stores
(``true`` or ``complement``), and the pattern generator must take both inversions from it. The scan
shift check fails when the listing disagrees with the netlist or with the polarity step. The 160
spare flops are in no chain, so a flop that a metal-only ECO takes from the spares is not scanned.

The SRAM macros are in no chain. Each is clocked through a clock gate that opens only in a cycle that
accesses the macro, and its test enable is tied low, so in shift the macros see the accesses that the
shifted values make, as in release 1.0, with fewer clock edges.

Timing views
------------

The Liberty views at SS, TT and FF carry no derate in any arc. Setup, hold, clock-to-output and clock
insertion are the nominal figures of their corner, and the chip derates each instance once with its own
figures, as it does any cell. The chip's own on-chip variation settings thus govern the block too, with
no exception for its instances. Note that a delay derate does not reach inside the
setup and hold arcs, which therefore lack the block's own variation between data and capture clock, about
5% of the internal insertion. Timed from the views, the chains between two abutted instances show up to
18 ps more setup slack at SS and 13 ps more hold slack at FF than flat timing (run 072), so the chip must
keep that margin at the block's inputs or time those paths flat. Every arc of the views lies within
1.11 ps of the routed netlist timed with its SPEF, and the views time each input of a gate on its own,
as OpenSTA does (implementation note, Timing views). The views are written with ``scan_en`` free, so
they carry its setup and hold arcs to both clocks, and the arc check fails without them. One set of
views serves both 2.5:1 parts; only the SDC differs (Parts). The 1.6:1 part's views show 20 ps more
setup slack and 12 ps more hold slack than flat timing through the chains of two abutted instances, and
the derivative's 23 ps and 14 ps (run 072).

Metal-only changes
------------------

Every instance is the same macro, so a fix after tape-out changes the macro once and all 32 instances
with it. Release 1.2 is ready for such fixes in metal alone. Its base layers hold 40 clusters of spare
cells and a version field made of tie cells (specification, Spare cells and metal-only changes), and
the chip keeps the macro's pins, pin order and outline through any such change.

A metal-only ECO is ordered as follows.

1. The chip team gives the failing case and the wanted behaviour. The block team writes the RTL change
   and the bench's new expectations as patches, and the gate-level edit that builds the change from
   spares and version ties, into ``eco/NAME``. The version field goes up by one.
2. ``make eco ECO=NAME`` applies the patches to a copy of the sources, synthesises it, runs the edit on
   the routed database of the release, routes again only the nets that the edit touched, and writes a
   new database, GDS, SPEF, Liberty views and reports into ``build/eco/NAME``. No cell is added,
   removed, moved or resized. ``make narrow-eco`` and ``make k256-eco`` do the same on the narrow and
   the derivative's layouts, into ``build/eco/narrow_NAME`` and ``build/eco/k256_NAME``.
3. The ECO's own sign-off configuration (``signoff/pzu_eco.toml``, ``signoff/pzu_narrow_eco.toml`` or
   ``signoff/pzu_k256_eco.toml``, with the locked limits) holds the new layout to the release's base
   layers, pins, pin order and outline, and checks equivalence with the patched RTL, routing, DRC, LVS,
   slack in both modes and the clocks. The patched bench runs on the patched RTL and on the new netlist.
4. The chip replaces the macro's layout and views with the new ones. Only the metal and via layers of
   the macro differ (M2 to M7 and their vias; M1 only inside cells), so the chip's base masks stay.

What the spares allow:

- In reach of every cell, within 20 um: 4 flops, 1 clock gate, 17 gates (2 INV, 2 BUF, 3 NAND2, 3 NOR2,
  2 AOI22, 1 OAI22, 2 AO22, 1 XOR2, 1 XNOR2) and a tie of each value; 160 flops and 680 gates in all.
- Any new value of the version field, by moving each changed bit to the spare tie beside it.
- A new flop is clocked from a leaf net near it. The leaf's other sinks then arrive a few ps later
  (2.3 ps at SS in the ECO trial), so a fix is easiest away from the paths with the least slack (setup
  at SS is within 50 ps of its limit on about 30 register pins, and hold at FF within 1 ps on five).
  Ports, SRAM connections and the scan chains cannot change.

Views
-----

``make handoff`` builds every view of the 2.5:1 layout into ``build/views`` and of the 1.6:1 layout into
``build/views_narrow``, from the routed layouts, and builds a layout first if it is missing. The narrow
folder holds only the 1.25 GHz constraints. ``make signoff`` builds the same files and checks them. Nothing of these is
committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - layout
     - ``pzu.gds``
     - the routed DEF merged with the kit's cell layouts; the SRAMs are empty, since the kit has no
       layout for them
   * - abstract
     - ``pzu.lef``
     - pins, obstructions by layer, and the M8 and M9 supply straps as pins
   * - timing
     - ``pzu_SS.lib``, ``pzu_TT.lib``, ``pzu_FF.lib``
     - one corner a session, functional mode with ``scan_en`` free, so that it has setup and hold arcs,
       no derate in any arc (see Timing views)
   * - netlist
     - ``pzu.v``
     - the routed netlist without fillers and taps
   * - parasitics
     - ``pzu_SS.spef``, ``pzu_TT.spef``, ``pzu_FF.spef``
     - OpenROAD's extraction with the kit's rules, as sign-off reads it; the kit has one set of rules,
       so the three files hold the same figures
   * - constraints
     - ``pzu_func.sdc``, ``pzu_shift.sdc`` (1.125 GHz); ``pzu_1g25_func.sdc``, ``pzu_1g25_shift.sdc``
       (1.25 GHz)
     - one self-contained file a mode and part, as sign-off read it; ``make sdc-check`` reads each
       against the netlist and the SPEF and fails on any warning
   * - spare cells
     - ``spares.txt``
     - every spare cell with its cell, place and orientation, then each version bit's tie, its value and
       place, and the spare tie of the other value beside it (see Metal-only changes)
   * - scan chains
     - ``chains_final.txt``, in ``build/flow`` (``build/flow_narrow``)
     - written by the layout flow's clock tree stage: chain, position, flop, clock, leaf clock driver and
       what each flop stores (see Scan)

The abutment check (``make abut-check``) times two instances through both chains, from the views and
flat from the two routed netlists with their SPEF.
