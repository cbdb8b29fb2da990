Release notes
=============

Every release of Mignonette-PZU is a layout built by ``make signoff`` from a clean checkout of one
commit, then released by ``signoff run --release`` on the same build and handed over with ``make
handoff``. The run records named below hold the sign-off lines, the own checks and the checksums of
the handed-over views. Figures marked (est.) rest on the abstract SRAM models (typical-only timing, the
specification's SRAM powers) and are estimates.

Open items
----------

The items below stand open or weak on the current commit (release 2.2 is the last signed off), each
with the run or design review entry that shows it. The first list concerns a chip that arrays the macro.

For integration:

- A die that arrays the narrow part must build its chip grid's M9 at 19.224 um, a tenth of the narrow
  die width (design review R30).
- Hold at FF is +0.73 ps at both 2.5:1 parts and +1.15 ps at 1.6:1, and the ECO round keeps only the
  measured margins, so a later metal ECO has little hold to spend near the worst ends. The Liberty views'
  own session, which times the ports without a driver, prints -1.9 ps (2.5:1) and -0.7 ps (1.6:1) of
  hold at FF, where sign-off with the specification's drivers reads the positive figures.
- Static IR drop on VDD is 1.02% at 1.25 GHz on the 2.5:1 layout (0.57% at release 1.2), at a leaf clock
  buffer on the short rows beside the key store, and 1.04% on the 1.6:1 layout, at the tap beside the
  left key column. This leaves the chip 1.48% and 1.46% of the supply.
- The Liberty views carry no derate, so the chains read up to 20 ps more setup slack and 12 ps more hold
  slack from the views than flat.
- The timer warns that ``axi_clk`` has no path from ``core_clk`` (STA-1062) whenever the delivered SDC
  is timed, because the divider is outside the block.
- The scan chains are unbalanced (one ``axi_clk`` chain of 68 flops, fifteen ``core_clk`` chains of up
  to 595), and a pattern generator must read each flop's stored polarity from the chain listing. The
  spare flops are in no chain, so a used spare flop is not scanned.
- The layout's own constraints leave the setup of ``scan_en`` paths to the sign-off modes (functional
  with ``scan_en`` at 0, shift at 5 ns), so the flow does not time the scan enable at core speed.
- The narrow part's arc check reads 3.4 to 3.8 ps on one arc (10 ps allowed), where the router's model
  writer times one full-adder path 3.3 to 4.3 ps late. The views stand (run 060, see Release 2.2).
- The narrow part's SRAM clock gates hang off two taps that the tree's balance did not delay, so skew
  with the SRAM pins is 52.1 ps at SS against 80 ps allowed. A fix was tried and not released (run 060).
- Release 2.2's derivative repairs setup at placement with a 50 ps margin and starts its clock taps at
  BUFx16f (10 ps and BUFx12f at 128 keys), each after a failed build (run 059). Its data-flow layout
  keeps BUFx12f and a 20 ps margin: the best placement at 10 ps left two ends of the middle engine's key
  select at -1.8 ps on the global routes, and six placements at 10 ps missed by 1.8 to 78 ps there while
  the other two engines held +4 to +25 ps (run 067). What limits it is the middle engine's place under
  the channel mouth, whose write traffic it shares with the line buffer's input logic.
- The data-flow layout of the derivative is not yet signed off (release 2.3 in progress, runs 068 and
  069). The metal-only ECO trial passes on its mended form (run 070: the ECO's nine checks, bench 16 of
  16, gate-level 24 of 24, three equivalence proofs), in the working tree and not from a clean checkout.
- Clock insertion is 315.3 ps at SS at 2.5:1 and 306.9 ps at 1.6:1, above the 300 ps plan and inside
  the 350 ps limit.

For the flow and its checks:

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
- About 6,100 AND-OR cells from synthesis carry one net on two inputs of one group (7,293 with a shared
  net in all). The library's simpler cells for the same function are larger, so none was replaced, and
  the cell report counts them.
- The rtl check pairs registers by value, so what the 30 turned registers feed rests on its random runs
  (1,608 of 26,839 compare points). The full proof is the chain of equivalence jobs in CI.
- The ECO's bench runs only in the patched copy (``make eco-bench``), because the locked bench expects
  version 0x01 and counts every stall cycle.
- Mutant 18 survives, and mutant 7 counts as a survivor although it was proved invisible under the
  minimum reset (run 033). The bars are met.
- The control port bench's runs from a random start state use a simulator option marked as a trial in
  its release, and its four-state runs stand beside them.

Release 2.3 (in progress)
-------------------------

Release 2.3 is to be the four parts of release 2.2 with the 256-key derivative laid out again on a
floorplan that follows its data flow, from the same netlist, die, pins, macros and grid; the 128-key
layouts stay release 2.2's file for file. It is not yet signed off, and release 2.2 stands.

The derivative's floorplan, in the specification's section on the derivative ("Placement by data flow"),
was reviewed before its first build (design review R49 to R62). Each engine is held to a rectangle of its
own during global placement, the middle one a fifth larger because the line buffer's channel mouth lies
over it, and the key channels are kept free of cells; an incremental pass without the regions then evens
the density (``flow/regions.tcl``, set by the outline table). Eight attempts were judged at placement and
on the global routes before any was routed (run 067). The engines keep their hashes within 28 to 51 um of
their rounds (70 to 118 um in release 2.2), the north-west clock tap serves 184 registers (847), and the
derivative's taps start at BUFx12f as at 128 keys (BUFx16f in release 2.2). Setup repair at placement
keeps 20 ps (50 ps in release 2.2, 10 ps at 128 keys): at 10 ps the middle engine missed on the global
routes in every placement tried, by 1.8 ps at best, and that setting is listed under Open items.

``make signoff`` of commit 9773f0b (run 068) gave SIGNOFF PASS 28 at pzu_1g25, pzu and pzu_narrow, with
layouts equal to run 056's, and every own check passed at all four parts. It failed pzu_k256 on
sign-off's routing check only: three end-of-line markers on M6 between two nets beside the high data
SRAM's pins, which the router had reported as two markers at the route, ECO round and final stages and
the flow had let through. On that layout the derivative reads +43.8 ps of setup, +0.73 ps of hold,
323.6 ps of insertion, 59.66 mW and 8,193.8 um2 against release 2.2's +37.8 ps, +0.76 ps, 330.8 ps,
60.86 mW and 8,241.5 um2 (the implementation note's section on the derivative). The flow now routes the
nets that markers name again and stops on any marker left, which clears the derivative's in one round
and leaves the 128-key layouts as they were (run 069); the mended layout passes sign-off's routing, DRC,
slack, clocks, power and IR checks, keeps release 2.2's LEF outline and pins, and takes the metal-only
ECO trial (run 070). Release 2.3 then needs ``make signoff`` and the four release runs from a clean
checkout of the commit that holds that change, and ``make handoff``.

Also done for release 2.3: the pin script reads every strap layer of the grid plan and lists the 17 chain
pin heights that lie in line with an M6 strap (design review R32; every floorplan byte-equal to release
2.2's); the spare reach check counts only free spare cells, so that a database whose ECO has used the
nearest clusters fails (25.07 um after the derivative's ECO trial of run 064); and the README was
shortened, its long list of open items moved to this file.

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
leave the setup of ``scan_en`` paths to the two sign-off modes, which hold it at 0 or time it at 5 ns.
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
