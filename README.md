# Mignonette-PZU

Mignonette-PZU is the encrypted-memory page zeroing unit of one system cache slice. It writes the
XTS ciphertext and the 56-bit integrity MAC of every zero line of a newly allocated 4 KB page under
the page's key, so that a confidential VM never fetches a page from DRAM only to clear it. It is
hardened once as an arrayable ASAP7 macro at 1.125 GHz and placed beside each of the 32 cache
slices. Three AES-128 line engines, a 16-entry in-flight page table, a key store of five SRAMs and a
one-page line buffer of four SRAMs sit behind a page request port, a hazard lookup port, a line
write port, two west-to-east key chains and an AXI4-Lite control port.

![Routed layout, run 045 (release 1.2)](doc/layout.png)

**Release 1.2** is signed off on commit 9b5dd62: `make signoff` from a clean checkout (run 045,
SIGNOFF PASS and every own check), then `signoff run signoff/pzu.toml --release` on the same build
(run 046, **SIGNOFF PASS**, each of the 9 planted faults caught) and `make handoff`
(`runs/046-release-1.2.rst`, with the checksum of every handed-over view). The pending list is empty.
It keeps release 1.1's function, outline, pins, clocks, constraints and sign-off bars, and gets the
base layers ready for metal-only ECOs: 40 clusters of spare cells (968 cells, 148.5 um2) fixed at the
floorplan, and the ID register's version field (0x01) driven by eight tie cells, each beside a spare
tie of the other value. Every layout stage now times gate inputs as sign-off's timer does. The
metal-only ECO stage (`make eco`) was tried on the released database with version 0x02 and a small
logic fix, recorded and not released (run 047).

**Release 1.1** is signed off on commit c9849b5 (runs 042 and 043, `runs/043-release-1.1.rst`), and
**release 1.0** on commit 3c290af, the layout of run 035 built from commit 91976d8
(`runs/036-release-1.0.rst`). Each rebuilds from its own commit: `git checkout c9849b5 && make signoff`
(or `3c290af`; `make handoff` for the views alone).

## Targets and results

The installed `signoff` command gives **SIGNOFF PASS** on commit 9b5dd62 from one `make signoff` in a
clean checkout (run 045, `runs/045-make-signoff-1.2.rst`), every own check passes there, and the
release run passes on the same build (run 046). Later commits change only documents and run records.
Figures marked (est.) rest on the abstract SRAM models (typical-only timing, the specification's SRAM
powers).

| Target (specification, and goals since release 1.1) | Limit | Release 1.2 (runs 045, 046) | Release 1.1 (runs 040, 042) |
|---|---|---|---|
| Setup, `core_clk` 888.9 ps and `axi_clk` 1.78 ns, SS 0.63 V 100 C | slack >= 0 | +11.3 ps (est.) | +12.2 ps (est.) |
| Hold, FF, both modes | slack >= 0 | +0.6 ps (est.) | +1.5 ps (est.) |
| Scan shift at 200 MHz | slack >= 0 | setup +2.50 ns at SS, hold +0.6 ps at FF | setup +2.50 ns, hold +1.5 ps |
| Clock insertion, every corner | <= 350 ps | 308.4 ps at SS (est.) | 317.2 ps (est.) |
| Clock skew, every corner, flops with the gated SRAM pins | <= 80 ps | 29.5 ps at SS, with the SRAM pins (est.) | 34.3 ps, 40.2 ps with the SRAM pins (est.) |
| Register clock slew (sign-off) | <= 60 ps | 47.8 ps at TT (est.) | 50.8 ps (est.) |
| SLVT share of cells | <= 28% | 1.03% of 52,590 cells, spares included | 1.13% |
| Starting utilization, fixed at RTL freeze | 53% | 52.57% (after the polarity step, spares aside) | 52.59% |
| Outline, long axis east-west | 2.5:1, die area <= 23,230 um2 | die 240.948 x 96.390 um (23,225 um2), unchanged | the same |
| Static IR drop per rail, block alone | <= 2.5% | 0.57% (VDD), 0.57% (VSS) (est.) | 0.58%, 0.57% (est.) |
| Throughput | one line every 64/N = 21.3 cycles | 20 cycles a line | 20 |
| Lookup latency, pin to pin | <= 3 cycles | 3 | 3 |
| Chain latency, pin to pin | <= 3 cycles | 3 | 3 |
| Power, workload at TT (goal since 1.1) | <= 50.0 mW | 43.70 mW, spares in (est.) | 43.85 mW (est.) |
| Standard-cell area (goal since 1.1) | <= 8,100 um2 | 8,025.60 um2, 148.48 of it spares | 7,883.95 um2 |
| Placed cells, own count (the specification's estimate) | <= 52,000 | 51,622, and 968 spares beside | 51,568 |
| Spare clusters' reach, own check (release 1.2) | every cell within 20 um of a complete cluster | 16.96 um | none |
| DRC, LVS, routing | clean | 0 markers beyond a stock block's; LVS and routing pass | the same |
| Liberty arcs against the extracted netlist | 10 ps or 3% | 1.17 ps at SS, 0.60 at TT, 0.65 at FF (est.) | 1.22, 0.71, 0.68 ps (est.) |
| Two abutted instances through the chains | setup SS, hold FF >= 0 | +231.7 ps, +157.5 ps from the views; +213.7, +145.5 flat (est.) | +257.5, +156.9; +239.2, +144.1 |
| Coverage | 90% lines and branches | 100% and 100% | 100% and 100% |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 |

RTL freeze was declared at commit 1588b0f, and the outline (240.948 x 96.390 um die, 53% starting
utilization, 2.5:1) is fixed since. Three RTL changes followed: the AXI readies held low while the core
domain is in reset (review R16, release 1.0), a clock gate in front of each SRAM (review R17, release
1.1) and the version field from tie cells (review R25, release 1.2), besides two assertions that add
no logic.

## Metal-only ECO trial

Run 047 applied `eco/trial` to release 1.2's routed database with `make eco`: the version goes to
0x02, and STALL_CYCLES counts a waiting cycle only when the write port also waited in the cycle
before, through a new register. The edit takes one spare flop and three spare gates of different
kinds (BUF, INV, NOR2) from clusters 0 and 1, and two version spare ties; 12 nets are routed again and
no other net moves. The ECO's own sign-off configuration (`signoff/pzu_eco.toml`) passes frozen (base
layers, pins, pin order and outline unchanged), equivalence with the patched RTL (equiv and rtl),
structure, routing, DRC, LVS, slack in both modes and the clocks. The trial is not released
(`runs/047-eco-trial.rst`).

## Closed and open

Closed, with the run that shows it:

- Release 1.2 signed off: `signoff run --release` gives SIGNOFF PASS with every planted fault caught
  (run 046, commit 9b5dd62), after `make signoff` from a clean checkout with every own check (run 045).
- Spare cells: 40 clusters of 24 cells (INV, BUF, NAND2, NOR2, AOI22, OAI22, AO22 as a multiplexer,
  XOR2, XNOR2, four scan flops, a clock gate, a tie of each value), 1.9% of the standard-cell area,
  fixed before placement and untouched by every stage; every design cell within 16.96 um of a complete
  cluster (own check, with a planted fault); placed cells counted without them.
- The version field from tie cells, each beside a spare tie of the other value; the bench, gate-level
  simulation, equivalence and the scan shift check show release 1.2 behaves as 1.1 (review R25).
- The metal-only ECO stage and its trial on the released database (run 047).
- Every layout stage times each gate input on its own, as sign-off does; the flow reads no register
  pin more than 0.32 ps more optimistic than OpenSTA for hold and 1.16 ps for setup, and the ECO
  round keeps 0.5 and 1.5 ps from those figures (review R24, runs 044 and 045).
- The `axi_clk` chain keeps scan pair 1 by construction (review R26).
- From release 1.1: the power and area goals, the SRAM clock gates, the polarity step, the chain order
  after the tree, the Liberty views timed as sign-off reads them. From release 1.0: one `make signoff`
  to GDS through an ECO round, the flow's timing on sign-off's parasitics, the M9 straps repeating at
  the die width, the Murphi models, hand-off views with one derate rule.

Open or weak, as found by runs, reviews and reading:

- Hold at FF is +0.6 ps and setup at SS +11.3 ps. The ECO round keeps only the measured margins (0.5
  ps hold, 1.5 ps setup), so a later metal ECO has little hold to spend near the worst ends; the trial
  left the worst ends unchanged.
- About 6,200 AND-OR cells from synthesis carry one net on two inputs of one group (AO32x1 with A2
  and A3 joined, mostly). The library's simpler cells that do the same are larger (AO22x1 by 0.0146
  um2), so none was replaced; the cell report counts them.
- The rtl check pairs registers by value, so what the 32 turned registers feed rests on its random
  runs; the full proof is the chain of the project's equivalence jobs in CI. For the ECO trial it is
  2,475 of 26,551 compare points.
- The ECO's bench runs in the patched copy only (`make eco-bench`); the locked bench expects version
  0x01 and counts every stall cycle.
- `tests/ctrl`, an early unit bench of the control port that neither CI nor `make signoff` runs,
  fails on releases 1.1 and 1.2 alike (transfers time out): it predates the AXI readies held low
  during a core reset (R16). The top-level bench's `+test=regs` and `+test=reset_access` cover that
  port.
- Placed cells are 378 under the estimate; about 3,000 inverters remain on a QN, where the logic
  reads both polarities.
- Mutant 18 survives, and mutant 7 counts as a survivor though proved invisible under the minimum
  reset (run 033). The bars are met (28 of 30, 20 of 20).
- The Liberty views carry no derate, so the chains read up to 18 ps more setup slack and 12 ps more
  hold slack from the views than flat.
- Clock insertion is 308.4 ps at SS, above the 300 ps plan, inside the 350 ps limit.
- The scan chains are unbalanced (one `axi_clk` chain of 68 flops, fifteen `core_clk` chains of up
  to 595), and a pattern generator must read each flop's stored polarity from the chain listing. The
  spare flops are in no chain, so a used spare flop is not scanned.
- The timer warns that `axi_clk` has no path from `core_clk` (STA-1062) whenever the delivered SDC is
  timed, because the divider is outside the block.
- The flow times `scan_en` at its port budget, and repair adds about 450 buffers behind the
  hand-built scan enable tree.

## Building

The project needs the installed tools named in [tools/README.rst](tools/README.rst) and the
installed `signoff` command, which is the project's sign-off: only SIGNOFF PASS is signed off.

| command | what it does |
|---|---|
| `bash .ci/run` (`make ci`) | landing checks: model tests; sign-off's lock, design, bench, coverage and mutant checks; the four-state check; synthesis; layout through placement; equivalence from the RTL to synthesis, to the polarity step's netlist and to the placed netlist; early sign-off; floorplan and scan targets; spare reach on the placed layout; scan shift |
| `make signoff` | everything from a clean checkout to GDS through the ECO round, the whole sign-off run with `--record`, the power report, the project's own checks (four-state, floorplan and scan targets, clock insertion and skew, scan shift on the routed netlist, hand-off SDC, arc tolerance, abutted instances, placed-cell count, spare reach), then the flow's timer against OpenSTA |
| `make handoff` | the layout if it is missing, then GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner, one SDC a mode and the spare-cell listing under `build/views/`, with the SDC check |
| `make eco ECO=NAME` | the metal-only ECO in `eco/NAME` on the routed database: patched sources and netlist, the edit, GDS, reports, views, equivalence, the ECO's sign-off and its bench, all in `build/eco/NAME` |
| `make spare-reach`, `make timer-correlation` | the spare clusters' reach on the routed layout; the flow's slack against OpenSTA's at every register pin |
| `make power-report`, `make cell-report` | power and cells by group, from the last sign-off run and the routed layout |
| `make model` | the Murphi models of the ordering protocol (outside CI) |
| `make mutant-proofs` | the proofs for the surviving mutants (outside CI) |

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome wherever requests meet
- [doc/integration.rst](doc/integration.rst): rules for the chip that arrays the macro
- [doc/implementation.rst](doc/implementation.rst): the implementation note handed over with the views
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests and runs that cover them
- [runs/](runs/): the run table and a record of each run that decided something
