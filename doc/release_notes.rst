Release notes
=============

Every release of Mignonette-PZU is a layout built by ``make signoff`` from a clean checkout of one
commit, then released by ``signoff run --release`` on the same build and handed over with ``make
handoff``. The run records named below hold the sign-off lines, the own checks and the checksums of
the handed-over views. Figures marked (est.) rest on the abstract SRAM models (typical-only timing, the
specification's SRAM powers) and are estimates.

Open items
----------

The items below stand open or weak on the current commit (release 2.3 is the last signed off), each
with the run or design review entry that shows it. The first list concerns a chip that arrays the macro.

For integration:

- ``axi_clk`` must reach each instance's pins within 30 ps of ``core_clk``, early or late (integration
  notes, Clocks and resets). Sign-off holds the block to that range, but the views have no arc between
  the two clock pins, so the chip's timing from the views does not check it.
- The views carry setup and hold arcs for ``scan_en`` (written with it free), and the functional
  constraints hold it at 0, so the chip times the scan enable in its own shift and capture modes.
- A die that arrays the narrow part must build its chip grid's M9 at 19.224 um, a tenth of the narrow
  die width (design review R30).
- Hold at FF is +0.92 ps at both 2.5:1 parts, +1.49 ps at 1.6:1 and +0.76 ps at 256 keys, and the ECO
  round keeps only its margins, so a later metal ECO has little hold to spend near the worst ends. The
  Liberty views' own session, which times the ports without a driver, prints -0.7 ps (2.5:1), +0.4 ps
  (1.6:1) and -0.0 ps (256 keys) of hold at FF, where sign-off with the specification's drivers reads
  the positive figures (run 072).
- Static IR drop on VDD is 0.68% at 1.25 GHz on the 2.5:1 layout, at the first clock trunk cell by the
  clock pins, 1.08% on the 1.6:1 layout and 0.93% at 256 keys, each at the clock tap ``clock_tap_01`` in
  the west of the die (run 072). This leaves the chip at least 1.42% of the supply.
- The Liberty views carry no derate, so the chains read up to 23 ps more setup slack (256 keys) and 14 ps
  more hold slack from the views than flat (run 072).
- The timer warns that ``axi_clk`` has no path from ``core_clk`` (STA-1062) whenever the delivered SDC
  is timed, because the divider is outside the block.
- The scan chains are unbalanced (one ``axi_clk`` chain of 68 flops, fifteen ``core_clk`` chains of up
  to 595), and a pattern generator must read each flop's stored polarity from the chain listing. The
  spare flops are in no chain, so a used spare flop is not scanned.
- The narrow part's SRAM clock gates hang off two taps that the tree's balance did not delay, so skew
  with the SRAM pins is 54.5 ps at SS against 80 ps allowed (52.1 ps in release 2.2). A fix was tried
  and not released (run 060).
- The derivative repairs setup at placement with a 20 ps margin (10 ps at 128 keys; 50 ps in release
  2.2), and its taps start at BUFx12f as at 128 keys. The best placement at 10 ps left two ends of the
  middle engine's key select at -1.8 ps on the global routes, and six placements at 10 ps missed by 1.8
  to 78 ps there while the other two engines held +4 to +25 ps (run 067). What limits it is the middle
  engine's place under the channel mouth, whose write traffic it shares with the line buffer's input
  logic.
- Clock insertion is 315.3 ps at SS at 2.5:1, 309.8 ps at 1.6:1 and 329.7 ps at 256 keys, above the
  300 ps plan and inside the 350 ps limit.

For the flow and its checks:

- The flow's timer reads up to 2.33 ps of setup (2.5:1, on an input whose budget counts from another
  register) and up to 1.24 ps of hold (256 keys; 0.81 ps at 1.6:1) more optimistically than OpenSTA,
  above the ECO round's margins of 1.5 and 0.5 ps (run 072). Sign-off's slack is positive at every part,
  and the margins were not changed.
- The metal-only ECO trial ran on release 2.3's 2.5:1 layout (run 072, in the working tree on a layout
  equal to the release build's). On release 2.3's narrow and derivative layouts it was not run; the
  derivative's last trial is run 070, on its data-flow layout under release 2.2's constraints.
- The sign-off configurations' lists of registers that store their complement (``[[retimed]]``) are
  kept by hand against the polarity step's listing. A netlist change that turns other flops fails
  sign-off's rtl check only at sign-off, as the first ``make signoff`` of release 2.3 did (run 072).
- ``make mutant-proofs`` runs outside CI, and it had stopped working when the key ID width became a
  parameter until run 065 repaired it. Its longest proof took up to 156 s against the 300 s limit of
  SBY on a loaded machine (run 065).
- Seventeen chain pin heights on every outline lie in line with a core M6 strap (within a track of it);
  the pin script lists them and keeps them, since the chain heights are the array's interface. The M6
  straps start 2.64 um (VSS) and 5.34 um (VDD) inside the west edge and end 2.0 to 4.7 um before the
  east edge, and every released layout routes its chain pins clean (design review R32).
- There is no congestion picture. The router draws none, and the heat map of OpenROAD stayed empty in
  batch mode, so congestion is judged from the router's crowded-area figures and overflowing edges
  (run 055).
- In release 2.2's netlist about 6,100 AND-OR cells from synthesis carried one net on two inputs of
  one group (7,293 with a shared net in all); the cell report lists them for each layout. The library's simpler cells for the same function are larger, so none was replaced, and
  the cell report counts them.
- The rtl check pairs registers by value, so what the 28 turned registers (30 at 256 keys) feed rests on
  its random runs (1,625 of 26,878 compare points at 128 keys, run 072). The full proof is the chain of
  equivalence jobs in CI.
- The ECO's bench runs only in the patched copy (``make eco-bench``), because the locked bench expects
  version 0x01 and counts every stall cycle.
- Mutant 18 survives, and mutant 7 counts as a survivor although it was proved invisible under the
  minimum reset (run 033). The bars are met.
- The control port bench's runs from a random start state use a simulator option marked as a trial in
  its release, and its four-state runs stand beside them.

Release 2.3
-----------

Release 2.3 is signed off on commit c00c397 at the four parts of release 2.2. Run 072 is ``make signoff``
in a clean clone of that commit (85 minutes), with SIGNOFF PASS at every part and every own check. Run
073 is the release run of each part on the same build, with every planted fault caught, followed by
``make handoff`` with each layout's views and their checksums.

The release mends the mode constraints (run 071). The shift mode held ``scan_en`` at 1, so no path from
the port was timed in any sign-off mode, and the clock gates, with their test enable constant, passed no
rising edge: 8,280 of 9,158 register clock pins went unclocked in that mode. It now leaves ``scan_en``
free and times shift and capture at 5 ns, and the views, written with it free, carry its setup and hold
arcs, which the arc check now requires. The paths between the two clocks took ``axi_clk`` as arriving
with ``core_clk`` at the pins; every mode and the flow now add a 30 ps arrival range, early or late, to
the uncertainty of each such path, and the integration notes give the chip that range. Under it,
release 2.2's layouts failed hold at FF on 39 to 41 of the 81 crossing ends, so all four layouts were
built again. Synthesis reads the flow's constraints, so the netlist is new too (47,855 cells at 128 keys,
48,370 at 256), and the sign-off configurations list the registers that its polarity step turns. The
derivative is laid out on its data-flow floorplan (runs 067 to 070, the specification's section on the
derivative): each engine keeps its hash beside its round, and its taps start at BUFx12f. The die, pins,
macros and grid of every part are release 2.2's.

======================================  ======================  ======================  ======================
figure (run 072)                        1.25 GHz, 2.5:1         1.25 GHz, 1.6:1         256 keys, 2.5:1
======================================  ======================  ======================  ======================
setup at SS, functional                 +22.9 ps (est.)         +12.1 ps (est.)         +29.2 ps (est.)
hold at FF, both modes                  +0.92 ps (est.)         +1.49 ps (est.)         +0.76 ps (est.)
shift setup at SS                       +2.08 ns                +1.91 ns                +2.08 ns
power, workload at TT                   48.65 mW (est.)         48.53 mW (est.)         59.46 mW (est.)
static IR drop, VDD and VSS             0.68%, 0.62% (est.)     1.08%, 0.52% (est.)     0.93%, 0.64% (est.)
clock insertion and skew at SS          315.3, 37.2 ps (est.)   309.8, 54.5 ps (est.)   329.7, 35.6 ps (est.)
standard-cell area, spares in           8,028.3 um2             8,028.4 um2             8,178.8 um2
placed cells, spares beside             51,504 + 968            51,264 + 968            52,050 + 1,328
SLVT, by count                          2.69%                   2.59%                   2.04%
======================================  ======================  ======================  ======================

Against release 2.2, setup at SS is lower at the 128-key parts (+52.0 ps at both 1.25 GHz parts): the
crossings carry the range and their hold padding, and the new netlist's worst hash path at 2.5:1 reads
+22.9 ps. The 1.125 GHz part gives +69.9 ps. The narrow part's arc error of releases 2.1 and 2.2 (3.4 to
3.8 ps, run 060) is gone with the new netlist (0.99 ps). The derivative reads less power and area than
in release 2.2 (60.86 mW, 8,241.5 um2), 329.7 ps of insertion (330.8 ps) and 35.6 ps of skew with the
SRAM pins (42.9 ps), and its abutted pair's hold falls to +79.2 ps from the views (+139.0 ps), because
its east chain's output registers now stand beside their pins.

Also in release 2.3: the interface specification closes ten points that a reader verifying from the
ports had to guess (register bits that read 0, the cycles of requests that meet an install, AXI response
timing and readies, dropped chain transfers, overlapping resets, what follows shift, the window of a read
or a clearing write); the router's markers are routed again and stop the final stage if any is left (run
069); the pin script reads every strap layer of the grid plan (design review R32); the spare reach
check counts only free spare cells; and the README was shortened.

Rebuild with ``git checkout c00c397 && make signoff``.

Release 2.2
-----------

Release 2.2 is signed off on commit 23f6443 at four parts: the three 128-key parts of release 2.1, whose
layouts are unchanged file for file, and the 256-key derivative, ``pzu_k256``, whose layout is that of run
059. Run 063 is ``make signoff`` in a clean clone of that commit (128 minutes), with SIGNOFF PASS at every
part and every own check. Run 066 is the release run of each part on the same build, SIGNOFF PASS with 9
of 9 planted faults caught at each, followed by ``make handoff`` with each layout's views and their
checksums in a folder of its own (``build/views``, ``build/views_narrow``, ``build/views_k256``).

The derivative is the same RTL with 8-bit key IDs (``KEY_ID_BITS`` = 8) under its own top, its key store
in ten ``fakeram7_256x32`` SRAMs, in a 2.5:1 outline of 257.634 x 103.140 um sized for its own netlist, at
1.25 GHz (``signoff/pzu_k256.toml``, limits in ``signoff/pzu_k256.limits.toml``). Its plan was reviewed
before any RTL change (design review R36 to R48). The 128-key RTL synthesizes to release 2.1's netlist
byte for byte, and the ID register tells the parts apart (0x505A0103 and 0x505A0113). The derivative's
first builds are run 059: it repairs setup at placement with a 50 ps margin, because the placer splits
two engines' hashes from their rounds, and starts its clock taps at BUFx16f. Its power goal is 66.6 mW,
the 1.25 GHz part's allowance for cells and SRAM views beside the derivative's own fixed SRAM figures,
as the specification derives it. The 55.5 mW first set for it was the 1.25 GHz part's, which counted
20.67 mW of SRAM figures where the derivative counts 31.78 mW.

======================================  ======================  ======================
figure (runs 063 and 066)               1.25 GHz, 2.5:1         256 keys, 2.5:1
======================================  ======================  ======================
setup at SS, functional                 +52.0 ps (est.)         +37.8 ps (est.)
hold at FF, both modes                  +0.73 ps (est.)         +0.76 ps (est.)
power, workload at TT                   48.62 mW (est.)         60.86 mW (est.)
of it, fixed SRAM figures               20.67 mW                31.78 mW
static IR drop, VDD and VSS             1.02%, 0.63% (est.)     0.75%, 0.60% (est.)
clock insertion and skew at SS          315.3, 35.8 ps (est.)   330.8, 42.9 ps (est.)
standard-cell area, spares in           8,035.72 um2            8,241.5 um2
placed cells, spares beside             51,467 + 968            52,447 + 1,328
SLVT, by count                          5.28%                   3.82%
die                                     23,225 um2              26,572 um2
======================================  ======================  ======================

Run 060 traced two figures of the narrow part. Its arc check error (3.4 to 3.8 ps on the hold arc of
``wr_ready`` falling, against about 1 ps at 2.5:1) comes from the router's model writer, which times one
full-adder path (FAx1 B to CON to SN) 3.3 to 4.3 ps late, and which the narrow layout exposes because
``in_flight[1]`` becomes the worst end there. The view sessions load one corner each, so the views stand.
Its SRAM clocks arrive early (52.1 ps of skew with the SRAM pins at SS) because the SRAM clock gates hang
off two taps that the tree's balance did not delay. A setting that delays them was tried on a copy (skew
35.1 ps) and not released, so that the narrow layout stays release 2.1's. The two parts' equal +52.0 ps
of setup meet by chance at different ends.

Run 064 applied the metal-only ECO trial to the derivative's database, judged by
``signoff/pzu_k256_eco.toml``. The ECO targets now follow the layout (``make k256-eco``), the edit finds
its cells under the derivative's wrapper, and it takes its spares from the clusters nearest the changed
register, since cluster 0 lies 20.3 um from it on the derivative. The 128-key ECO stages write the same
files as before. The testbench passes at 128 and 256 keys (12 runs each), with coverage and mutants over
the bars at both key counts. Run 065 proved the three control mutants that survive at 256 keys, all in the
engine's stall freeze, invisible at the pins at both key counts, and proved that the freeze never rises in
any engine (``make mutant-proofs``).

Rebuild with ``git checkout 23f6443 && make signoff``.

Release 2.1
-----------

Release 2.1 is signed off on commit d21032e at three parts: the 1.25 GHz and 1.125 GHz parts of the
2.5:1 layout, and the 1.25 GHz part of a 1.6:1 layout for a die that places its cache slices at a shorter
pitch. Run 056 is ``make signoff`` in a clean clone of that commit, with SIGNOFF PASS at every part and
every own check on both outlines. Run 057 is the release run of each part on the same build
(``signoff/pzu_1g25.toml``, ``signoff/pzu.toml`` and ``signoff/pzu_narrow.toml``), followed by ``make
handoff`` with each outline's views in a folder of its own.

The RTL, netlist, SRAMs, bench, spares, version ties and ECO stage are those of release 2.0. The outline
is now a parameter of the flow (``OUTLINE=wide`` or ``OUTLINE=narrow``): ``flow/config.tcl`` holds both
die sizes and derives the M9 pitch from the die width, and every floorplan, macro, pin, grid, spare and
clock script finds its places from the die and core. The 2.5:1 layout built from these scripts is release
2.0's file for file (``final.def``, ``final.v``, ``final.odb``; runs 055 and 056).

The narrow die is 192.240 x 120.150 um (exactly 1.6:1, 52.90% starting utilization, ten M9 pitches of
19.224 um), planned in the specification's floorplan section and reviewed before it was laid out (design
review R28 to R35). Its first build closed with no setting of its own (run 055): no overflow after four
extra iterations of global routing, setup +52.0 ps at SS, hold +1.15 ps at FF, 47.93 mW, IR 1.04% and
0.75%, insertion 306.9 ps, 6.6% less wire and 2.29% SLVT cells (est.). Run 058 applied the metal-only
ECO trial to the narrow database, judged by ``signoff/pzu_narrow_eco.toml``.

``make signoff`` now builds both outlines side by side and runs the sign-off command and the own checks
as two lanes (95 minutes for three parts). Run 055 also found that run 050's one track of overflow was
the count after the fifth extra iteration of global routing; the routes ended without overflow.

Rebuild with ``git checkout d21032e && make signoff``.

Release 2.0
-----------

Release 2.0 is signed off on commit acd16d6 at 1.25 GHz and at 1.125 GHz, from one 2.5:1 layout. Run
051 is ``make signoff`` in a clean clone of that commit, with SIGNOFF PASS and every own check at both
parts. Run 052 is the release run of each part on the same build (``signoff/pzu_1g25.toml`` and
``signoff/pzu.toml``), SIGNOFF PASS with 30 passed and 9 of 9 planted faults caught at each, followed by
``make handoff`` with one SDC a mode for each part. Runs 048 to 050 closed the faster part.

The release keeps release 1.2's function, RTL, outline, pins, spares and ECO stage. Timed at 0.8 ns,
release 1.2's layout missed setup by 58.1 ps on 80 ends (run 048). Three causes stood behind the misses:

- The event counters' increment was a ripple of OR gates built for 889 ps.
- Every ``req_page`` bit reached the page table entries through merged HB3 hold cells, each driving up
  to 16 flops.
- The key expansion and hash paths were deep LVT logic, because setup repair could not change a cell's
  threshold voltage.

Synthesis now aims at 800 ps, setup repair may take a cell to SLVT (RVT serves hold alone), and hold
buffer pairs merge into one delay cell only where they drive one pin. The layout's own constraints
leave the setup of ``scan_en`` paths to the two sign-off modes; until release 2.3 neither timed it, since
the shift mode held it at 1 (run 071).
The first layout at 0.8 ns failed on global routes (run 049, -69.7 ps), and the second met every target
(run 050). Run 051 rebuilt the second file for file. The three changes went into one run, so their
gains were not separated.

Run 053 applied the metal-only ECO trial (``eco/trial``) to the released database, judged with the
1.25 GHz limits in ``signoff/pzu_eco.toml``. The version goes to 0x02, and STALL_CYCLES counts a
waiting cycle only when the write port also waited in the cycle before, through a new register. The
edit takes one spare flop and three spare gates from clusters 0 and 1 and two version spare ties, and
12 nets are routed again. The frozen, equivalence, structure, routing, DRC, LVS, slack and clock checks
pass, with +52.1 ps of setup and +0.76 ps of hold. The trial is not released. Run 054 corrected the
control port's unit bench and made it a CI step (review R27), with no change to the RTL.

=====================================  ==========================  ====================
figure (runs 051 and 052)              1.25 GHz                    1.125 GHz
=====================================  ==========================  ====================
setup at SS, functional                +52.0 ps (est.)             +100.9 ps (est.)
hold at FF, both modes                 +0.73 ps (est.)             +0.73 ps (est.)
power, workload at TT                  48.62 mW (est.)             43.91 mW (est.)
static IR drop, VDD and VSS            1.02%, 0.63% (est.)         0.92%, 0.57% (est.)
standard-cell area, spares in          8,035.72 um2                8,035.72 um2
placed cells, spares beside            51,467                      51,467
SLVT, by count                         5.28%                       5.28%
arcs, worst at SS, TT and FF           1.14, 0.60, 0.56 ps (est.)  the same views
=====================================  ==========================  ====================

To rebuild:

.. code-block:: sh

   git checkout acd16d6 && make signoff      # make handoff for the views alone

The commit lacks the narrow part's locked limits (see Lock check on older commits).

Release 1.2
-----------

Release 1.2 is signed off on commit 9b5dd62 at 1.125 GHz. Run 045 is ``make signoff`` in a clean clone,
with SIGNOFF PASS and every own check, and its layout equals that of run 044, the rehearsal in the
working tree. Run 046 is the release run, SIGNOFF PASS with 30 passed and 9 of 9 planted faults caught,
followed by ``make handoff`` with the spare-cell listing.

The release keeps release 1.1's function, outline, pins, clocks, constraints and sign-off bars, and
makes the base layers ready for metal-only ECOs:

- 40 clusters of spare cells (968 cells, 148.5 um2) are fixed at the floorplan, kept out of the chains
  and off the tree.
- The ID register's version field (0x01) comes from eight tie cells, each beside a spare tie of the
  other value (review R25, the release's only RTL change).
- Every layout stage times each input of a gate on its own, as sign-off's timer does, and the ECO
  round keeps 0.5 ps of hold and 1.5 ps of setup, the measured difference to OpenSTA.
- The ``axi_clk`` chain stays on scan pair 1.
- ``make eco`` runs a metal-only ECO on the routed database. Run 047 tried it on the released database
  with version 0x02 and a new stall register, and the trial is recorded and not released.

===================================  ======================
figure (runs 045 and 046)            1.125 GHz
===================================  ======================
setup at SS, functional              +11.3 ps (est.)
hold at FF, both modes               +0.6 ps (est.)
power, workload at TT                43.70 mW (est.)
static IR drop, VDD and VSS          0.57%, 0.57% (est.)
standard-cell area, spares in        8,025.60 um2
placed cells, spares beside          51,622
arcs, worst at SS, TT and FF         1.17, 0.60, 0.65 ps (est.)
===================================  ======================

To rebuild:

.. code-block:: sh

   git checkout 9b5dd62 && make signoff      # make handoff for the views alone

The commit lacks the locked limits of the 1.25 GHz part and of the narrow part (see Lock check on
older commits).

Release 1.1
-----------

Release 1.1 is signed off on commit c9849b5 at 1.125 GHz. Run 042 is ``make signoff`` in a clean clone,
with SIGNOFF PASS and every own check, and run 043 is the release run, SIGNOFF PASS with 30 passed and 8
of 8 planted faults caught, followed by ``make handoff``. The layout is that of run 040 (commit
734f648), file for file. The first release run (run 041) failed on the arc check, because the router's
timer timed the inputs of a gate that carry one net as switching together and read the SS hold arc of
``req_valid`` 11.70 ps pessimistic. Run 042 found the cause and removed it in the view sessions.

The release keeps release 1.0's function, outline, pins, clocks, constraints and sign-off bars, and
lowers power and area (run 039):

- Each SRAM's clock passes a clock gate enabled by that macro's access (review R17, the release's only
  RTL change).
- A polarity step ahead of the floorplan lets a flop store the complement where that saves an inverter.
- The scan chains are ordered by leaf clock driver once the tree is built.
- The Liberty views time the netlist as sign-off's timer reads it.

=====================================  ======================
figure (runs 040, 042 and 043)         1.125 GHz
=====================================  ======================
setup at SS, functional                +12.2 ps (est.)
hold at FF, both modes                 +1.5 ps (est.)
power, workload at TT                  43.85 mW (est.)
static IR drop, VDD and VSS            0.58%, 0.57% (est.)
standard-cell area                     7,883.95 um2
placed cells                           51,568
arcs, worst at SS, TT and FF           1.22, 0.71, 0.68 ps (est.)
=====================================  ======================

Against release 1.0 the workload's power fell from 72.2 to 43.85 mW, the cell area from 8,446 to
7,884 um2 and the placed cells from 58,106 to 51,568.

To rebuild:

.. code-block:: sh

   git checkout c9849b5 && make signoff      # make handoff for the views alone

The commit lacks the locked limits of the 1.25 GHz part and of the narrow part (see Lock check on
older commits).

Release 1.0
-----------

Release 1.0 is the layout of run 035, built by ``make signoff`` in a clean clone of commit 91976d8 with
SIGNOFF PASS and every own check. The same clone was then moved to commit 3c290af, which adds the run's
sign-off figures and changes only the landing checks' equivalence job, and the release run passed
there with 30 passed and 6 of 6 planted faults caught, followed by ``make handoff`` (run 036). Run 037
reports the power and cells of the same build by group.

RTL freeze was declared at commit 1588b0f, and the outline (240.948 x 96.390 um die, 2.5:1, 53%
starting utilization) has been fixed since. The release reaches GDS through a scripted ECO round in one
``make signoff``, with M9 straps that repeat at the die width and the Murphi models of the ordering
protocol. Its one RTL change after freeze holds the AXI readies low while the core domain is in reset
(review R16).

=====================================  ======================
figure (runs 035 and 036)              1.125 GHz
=====================================  ======================
setup at SS, functional                +23.3 ps (est.)
hold at FF, both modes                 +13.5 ps (est.)
power, workload at TT                  72.17 mW (est.)
static IR drop, VDD and VSS            1.57%, 1.74% (est.)
standard-cell area                     8,445.95 um2
placed cells                           58,106
arcs, worst at SS, TT and FF           9.68, 7.29, 5.89 ps (est.)
=====================================  ======================

To rebuild:

.. code-block:: sh

   git checkout 3c290af && make signoff      # make handoff for the views alone

The commit lacks the locked limits of the 1.25 GHz part and of the narrow part (see Lock check on
older commits).

Lock check on older commits
---------------------------

The locked limits now include the 1.25 GHz part's file (``signoff/pzu_1g25.limits.toml``), which the
commits of releases 1.0 to 1.2 lack, the narrow part's (``signoff/pzu_narrow.limits.toml``), which the
commits of releases 1.0 to 2.0 lack, and the derivative's (``signoff/pzu_k256.limits.toml``), which every
commit up to release 2.1 lacks. The lock check of a rebuilt release passes only once the missing files are
copied in from main:

.. code-block:: sh

   git show main:signoff/pzu_1g25.limits.toml > signoff/pzu_1g25.limits.toml
   git show main:signoff/pzu_narrow.limits.toml > signoff/pzu_narrow.limits.toml
   git show main:signoff/pzu_k256.limits.toml > signoff/pzu_k256.limits.toml

The first copy was tried on 9b5dd62. The other two were not tried on an older commit.
