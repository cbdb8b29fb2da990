# Mignonette-PZU

Mignonette-PZU is the encrypted-memory page zeroing unit of one system cache slice. It writes the
XTS ciphertext and the 56-bit integrity MAC of every zero line of a newly allocated 4 KB page under
the page's key, so that a confidential VM never fetches a page from DRAM only to clear it. It is
hardened once as an arrayable ASAP7 macro and placed beside each of the 32 cache slices. One layout
serves two parts: the 1.25 GHz part of the faster cache slices and the 1.125 GHz part of the releases
before. Three AES-128 line engines, a 16-entry in-flight page table, a key store of five SRAMs and a
one-page line buffer of four SRAMs sit behind a page request port, a hazard lookup port, a line write
port, two west-to-east key chains and an AXI4-Lite control port.

![Routed layout, run 051 (release 2.0)](doc/layout.png)

**Release 2.0** is signed off on commit acd16d6 at 1.25 GHz and at 1.125 GHz, from one layout:
`make signoff` from a clean checkout (run 051, SIGNOFF PASS at both parts and every own check at
both), then `signoff run signoff/pzu_1g25.toml --release` and `signoff run signoff/pzu.toml --release`
on the same build (run 052, **SIGNOFF PASS** at both, each of the 9 planted faults caught at each part)
and `make handoff` (`runs/052-release-2.0.rst`, with the checksum of every handed-over view). The pending
list is empty. Release 2.0 keeps release 1.2's function, RTL, outline, pins, spares and ECO stage. The
layout closes at 0.8 ns: synthesis aims at 800 ps and setup repair may use SLVT (5.28% of cells). The
metal-only ECO trial passes on the released database, judged as the 1.25 GHz part (run 053, not
released).

**Release 1.2** is signed off on commit 9b5dd62 (runs 045 and 046), **release 1.1** on commit c9849b5
(runs 042 and 043), and **release 1.0** on commit 3c290af, the layout of run 035 built from commit
91976d8. Each rebuilds from its own commit: `git checkout 9b5dd62 && make signoff` (or `c9849b5`,
`3c290af`; `make handoff` for the views alone). The locked limits now include the 1.25 GHz part's file,
which those commits lack, so their sign-off's lock check passes only once it is copied in from main
(`git show main:signoff/pzu_1g25.limits.toml > signoff/pzu_1g25.limits.toml`; tried on 9b5dd62).

## Targets and results

The installed `signoff` command gives **SIGNOFF PASS** for both parts on commit acd16d6 from one `make
signoff` in a clean checkout (run 051, `runs/051-make-signoff-2.0.rst`), every own check passes there
at both parts, and the release runs pass on the same build (run 052). Later commits change only
documents and run records. Figures marked (est.) rest on the abstract SRAM models (typical-only timing,
the specification's SRAM powers).

| Target (specification, goals of the part) | Limit | 1.25 GHz part (runs 051, 052) | 1.125 GHz part (runs 051, 052) | Release 1.2, 1.125 GHz (run 045) |
|---|---|---|---|---|
| Setup, SS 0.63 V 100 C: `core_clk` and `axi_clk` of the part | slack >= 0 | +52.0 ps at 0.8 and 1.6 ns (est.) | +100.9 ps at 0.889 and 1.78 ns (est.) | +11.3 ps at 0.889 ns (est.) |
| Hold, FF, both modes | slack >= 0 | +0.73 ps (est.) | +0.73 ps (est.) | +0.6 ps (est.) |
| Scan shift at 200 MHz | slack >= 0 | setup +2.58 ns at SS, hold +0.73 ps at FF | the same | +2.50 ns, +0.6 ps |
| Clock insertion, every corner (own check) | <= 350 ps | 315.3 ps at SS (est.) | the same | 308.4 ps (est.) |
| Clock skew, every corner, flops with the gated SRAM pins (own check) | <= 80 ps | 35.8 ps at SS (est.) | the same | 29.5 ps (est.) |
| Register clock slew (sign-off) | <= 60 ps | 51.4 ps at TT (est.) | the same | 47.8 ps (est.) |
| SLVT share of placed cells (own count) | <= 28% | 5.28% of 51,467 cells, 5.16% of their area | the same | 1.05%, 1.75% of area |
| Starting utilization, fixed at RTL freeze | 53% | 52.73% (after the polarity step, spares aside) | the same | 52.57% |
| Outline, long axis east-west | 2.5:1, die area <= 23,230 um2 | die 240.948 x 96.390 um (23,225 um2), unchanged | the same | the same |
| Static IR drop per rail, block alone | <= 2.5% | 1.02% (VDD), 0.63% (VSS) (est.) | 0.92%, 0.57% (est.) | 0.57%, 0.57% (est.) |
| Throughput | one line every 64/N = 21.3 cycles | 20 cycles a line | 20 | 20 |
| Lookup latency, pin to pin | <= 3 cycles | 3 | 3 | 3 |
| Chain latency, pin to pin | <= 3 cycles | 3 | 3 | 3 |
| Power, workload at TT (goal of the part) | <= 55.5 mW (1.25 GHz), <= 50.0 mW (1.125 GHz) | 48.62 mW, spares in (est.) | 43.91 mW (est.) | 43.70 mW (est.) |
| Standard-cell area, spares in (goal) | <= 8,300 um2 | 8,035.72 um2, 148.48 of it spares | the same | 8,025.60 um2 (goal 8,100) |
| Placed cells, own count (the specification's estimate) | <= 53,000 | 51,467, and 968 spares beside | the same | 51,622 (limit 52,000) |
| Spare clusters' reach (own check) | every cell within 20 um of a complete cluster | 16.99 um | the same | 16.96 um |
| DRC, LVS, routing | clean | 0 markers beyond a stock block's; LVS and routing pass | the same | the same |
| Liberty arcs against the extracted netlist (own check) | 10 ps or 3% | 1.14 ps at SS, 0.60 at TT, 0.56 at FF (est.) | the same views | 1.17, 0.60, 0.65 ps (est.) |
| Two abutted instances through the chains (own check) | setup SS, hold FF >= 0 | +230.3 ps, +141.6 ps from the views; +210.7, +129.2 flat (est.) | +319.2, +141.6; +299.6, +129.2 (est.) | +231.7, +157.5; +213.7, +145.5 |
| Hand-off SDC check (own check) | no warning, constraints as committed | pass, both modes | pass, both modes | pass |
| Flow timer against OpenSTA, every register pin (own check) | within the ECO margins (1.5 ps setup, 0.5 ps hold) | setup +0.88 ps, hold +0.35 ps optimistic at most | the same (+0.88, +0.35 ps) | +1.16 ps, +0.32 ps |
| Coverage | 90% lines and branches | 100% and 100% | 100% and 100% | 100% and 100% |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 |

RTL freeze was declared at commit 1588b0f, and the outline (240.948 x 96.390 um die, 53% starting
utilization, 2.5:1) is fixed since. Three RTL changes followed: the AXI readies held low while the core
domain is in reset (review R16, release 1.0), a clock gate in front of each SRAM (review R17, release
1.1) and the version field from tie cells (review R25, release 1.2), besides two assertions that add
no logic. Release 2.0 changed no RTL.

## How the faster part was closed

Timed at 0.8 ns, release 1.2's layout missed setup by 58.1 ps on 80 ends: the event counters'
increment, the page request bits behind merged hold delay cells, and the deepest key expansion and hash
paths, all LVT (run 048). Synthesis now aims at 800 ps, setup repair may take a cell to SLVT (RVT serves
hold alone), and hold buffer pairs merge into one delay cell only where they drive one pin. The layout's
own constraints leave the setup of `scan_en` paths to the two sign-off modes, which hold it at 0 or time
it at 5 ns. The second layout at 0.8 ns met every target (run 050), and `make signoff` rebuilt it file for
file (run 051). The implementation note describes the closure.

## Metal-only ECO trial

Run 053 applied `eco/trial` to release 2.0's routed database with `make eco`: the version goes to 0x02,
and STALL_CYCLES counts a waiting cycle only when the write port also waited in the cycle before,
through a new register. The edit takes one spare flop and three spare gates (BUF, INV, NOR2) from
clusters 0 and 1, and two version spare ties; 12 nets are routed again and no other net moves. The
ECO's own sign-off configuration (`signoff/pzu_eco.toml`, with the 1.25 GHz limits) passes frozen (base layers, pins, pin order and outline unchanged), equivalence with the patched RTL (equiv and rtl), structure, routing, DRC, LVS, slack in both modes (+52.1 ps setup, +0.76 ps hold) and the clocks, and the patched bench and gate-level runs pass in the patched copy. The
trial is not released (`runs/053-eco-trial-2.0.rst`).

## Closed and open

Closed, with the run that shows it:

- Release 2.0 signed off at both parts: `signoff run --release` gives SIGNOFF PASS for `signoff/pzu_1g25.toml`
  and `signoff/pzu.toml`, each with every planted fault caught (run 052, commit acd16d6), after `make
  signoff` from a clean checkout with every own check at both parts (run 051).
- The 1.25 GHz part closed on release 1.2's outline, pins, edges and RTL: the failing ends of release
  1.2 at 0.8 ns by unit and path kind, the plan drawn from them and the two layouts that followed (runs
  048 to 050); the area, placed-cell and power goals of both parts met, SLVT at 5.28% of cells.
- The flow's timer against OpenSTA at both periods; the ECO round's margins (0.5 ps hold, 1.5 ps setup)
  cover the measured figures (run 051).
- The metal-only ECO stage on release 2.0's database, judged with the 1.25 GHz limits (run 053).
- The control port's unit bench runs in CI: its stimulus drives the input that R16 added and its
  first-access check follows the interface specification (review R27, run 054).
- The specification and the run records speak in the project's own voice.
- From release 1.2: spare cells, the version field on tie cells, gate inputs timed as sign-off does,
  the `axi_clk` chain on scan pair 1. From release 1.1: the SRAM clock gates, the polarity step, the
  chain order after the tree, Liberty views timed as sign-off reads them. From release 1.0: one `make
  signoff` to GDS through an ECO round, the M9 straps repeating at the die width, the Murphi models.

Open or weak, as found by runs, reviews and reading:

- Hold at FF is +0.73 ps at both parts. The ECO round keeps only the measured margins, so a later
  metal ECO has little hold to spend near the worst ends. The Liberty views' own session, which times
  the ports without a driver, prints -1.9 ps of hold at FF; sign-off, with the specification's drivers,
  reads +0.73 ps.
- Static IR drop on VDD rose to 1.02% at 1.25 GHz (0.57% at release 1.2), at a leaf clock buffer on the
  short rows beside the key store, which leaves the chip 1.48% of the supply.
- The layout's own constraints leave the setup of `scan_en` paths to the sign-off modes (functional,
  with `scan_en` held at 0, and shift at 5 ns), so the flow does not time the scan enable at core speed.
- About 6,100 AND-OR cells from synthesis carry one net on two inputs of one group (7,293 with a shared net in all). The library's
  simpler cells that do the same are larger, so none was replaced; the cell report counts them.
- The rtl check pairs registers by value, so what the 30 turned registers feed rests on its random runs
  (1,608 of 26,839 compare points); the full proof is the chain of the project's equivalence jobs in CI.
- The ECO's bench runs in the patched copy only (`make eco-bench`); the locked bench expects version
  0x01 and counts every stall cycle.
- Mutant 18 survives, and mutant 7 counts as a survivor though proved invisible under the minimum reset
  (run 033). The bars are met (28 of 30, 20 of 20).
- The Liberty views carry no derate, so the chains read up to 20 ps more setup slack and 12 ps more hold
  slack from the views than flat.
- Clock insertion is 315.3 ps at SS, above the 300 ps plan, inside the 350 ps limit.
- The scan chains are unbalanced (one `axi_clk` chain of 68 flops, fifteen `core_clk` chains of up to
  595), and a pattern generator must read each flop's stored polarity from the chain listing. The spare
  flops are in no chain, so a used spare flop is not scanned.
- The timer warns that `axi_clk` has no path from `core_clk` (STA-1062) whenever the delivered SDC is
  timed, because the divider is outside the block.
- The control port bench's runs from a random start state use a simulator option marked as a trial in
  its release; its four-state runs stand beside them.

## Building

The project needs the installed tools named in [tools/README.rst](tools/README.rst) and the
installed `signoff` command, which is the project's sign-off: only SIGNOFF PASS is signed off. A part
is picked with `GRADE=1g25` (1.25 GHz, the default) or `GRADE=1g125` (1.125 GHz) where one is needed.

| command | what it does |
|---|---|
| `bash .ci/run` (`make ci`) | landing checks: the design descriptions of both parts agree; model tests; sign-off's lock, design, bench, coverage and mutant checks at 1.25 GHz; the four-state check; the control port's unit bench; synthesis; layout through placement; equivalence from the RTL to synthesis, to the polarity step's netlist and to the placed netlist; early sign-off at 1.25 GHz; floorplan and scan targets; spare reach on the placed layout; scan shift |
| `make signoff` | everything from a clean checkout to GDS through the ECO round, then at each part the whole sign-off run with `--record`, the power report, the timing reports, the hand-off SDC check and the abutted pair, then the part-free own checks (four-state, floorplan and scan targets, clock insertion and skew, scan shift on the routed netlist, arc tolerance, placed-cell count, spare reach) and the flow's timer against OpenSTA at both periods |
| `make handoff` | the layout if it is missing, then GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner, one SDC a mode for each part and the spare-cell listing under `build/views/`, with the SDC checks |
| `make eco ECO=NAME` | the metal-only ECO in `eco/NAME` on the routed database: patched sources and netlist, the edit, GDS, reports, views, equivalence, the ECO's sign-off and its bench, all in `build/eco/NAME` |
| `make spare-reach`, `make timer-correlation` | the spare clusters' reach on the routed layout; the flow's slack against OpenSTA's at every register pin, at both periods |
| `make power-report-1g25`, `make power-report-1g125`, `make cell-report` | power by group from a part's last sign-off run, and cells by group, threshold voltage and hold load from the routed layout |
| `make ctrl-bench` | the control port's unit bench |
| `make model` | the Murphi models of the ordering protocol (outside CI) |
| `make mutant-proofs` | the proofs for the surviving mutants (outside CI) |

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the floorplan, clocking and speed grades
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome wherever requests meet
- [doc/integration.rst](doc/integration.rst): rules for the chip that arrays the macro, with each part's constraints and power
- [doc/implementation.rst](doc/implementation.rst): the implementation note handed over with the views
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests and runs that cover them
- [runs/](runs/): the run table and a record of each run that decided something
