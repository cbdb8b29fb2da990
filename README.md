# Mignonette-PZU

Mignonette-PZU is the encrypted-memory page zeroing unit of one system cache slice. It writes the
XTS ciphertext and the 56-bit integrity MAC of every zero line of a newly allocated 4 KB page under
the page's key, so that a confidential VM never fetches a page from DRAM only to clear it. It is
hardened once as an arrayable ASAP7 macro at 1.125 GHz and placed beside each of the 32 cache
slices. Three AES-128 line engines, a 16-entry in-flight page table, a key store of five SRAMs and a
one-page line buffer of four SRAMs sit behind a page request port, a hazard lookup port, a line
write port, two west-to-east key chains and an AXI4-Lite control port.

![Routed layout, run 040 (the layout of runs 042 and 043)](doc/layout.png)

**Release 1.1** is signed off on commit c9849b5: `make signoff` from a clean checkout (run 042,
SIGNOFF PASS and every own check), then `signoff run signoff/pzu.toml --release` on the same build
(run 043, **SIGNOFF PASS**, 30 passed, each of the 8 planted faults caught) and `make handoff`
(`runs/043-release-1.1.rst`, with the checksum of every handed-over view). The pending list is empty.
It keeps release 1.0's function, outline, pins, clocks, constraints and sign-off bars, and takes the
workload's power from 72.2 to 43.8 mW, cell area from 8,446 to 7,884 um2 and placed cells from
58,106 to 51,568. Its layout is that of run 040 (commit 734f648), file for file; run 041, the first
release run, failed on the arc check, whose cause run 042 found and removed in the view sessions.

**Release 1.0** is the layout of run 035, built by `make signoff` from a clean checkout of commit
91976d8 and released on commit 3c290af (`runs/036-release-1.0.rst`). It rebuilds from its own
commit: `git checkout 3c290af && make signoff` (or `make handoff` for the views alone).

## Targets and results

The installed `signoff` command gives **SIGNOFF PASS** on commit c9849b5 from one `make signoff` in a
clean checkout (run 042, `runs/042-make-signoff-1.1-views.rst`), every own check passes there, and the
release run passes on the same build (run 043). The new goals (power, cell area) pass in both. The
layout is run 040's file for file, so the figures below come from runs 040 and 042 alike; later
commits change only documents and run records. Figures marked (est.) rest on the abstract SRAM models (typical-only timing, the
specification's SRAM powers).

| Target (specification, and release 1.1) | Limit | Release 1.1 (runs 040, 042, 043) | Release 1.0 (run 035) |
|---|---|---|---|
| Setup, `core_clk` 888.9 ps and `axi_clk` 1.78 ns, SS 0.63 V 100 C | slack >= 0 | +12.2 ps (est.) | +23.3 ps (est.) |
| Hold, FF, both modes | slack >= 0 | +1.5 ps (est.) | +13.5 ps (est.) |
| Scan shift at 200 MHz | slack >= 0 | setup +2.50 ns at SS, hold +1.5 ps at FF | setup +2.53 ns, hold +13.5 ps |
| Clock insertion, every corner | <= 350 ps | 317.2 ps at SS (est.) | 327.7 ps (est.) |
| Clock skew, every corner, flops with the gated SRAM pins | <= 80 ps | 34.3 ps, 40.2 ps with the SRAM pins, at SS (est.) | 42.7 ps (est.) |
| Register clock slew (sign-off) | <= 60 ps | 50.8 ps at TT (est.) | passed |
| SLVT share of cells | <= 28% | 1.13% | 1.81% |
| Starting utilization, fixed at RTL freeze | 53% | 52.59% (after the polarity step) | 52.91% |
| Outline, long axis east-west | 2.5:1, die area <= 23,230 um2 | die 240.948 x 96.390 um (23,225 um2), unchanged | the same |
| Static IR drop per rail, block alone | <= 2.5% | 0.58% (VDD), 0.57% (VSS) (est.) | 1.74% (VSS), 1.57% (VDD) (est.) |
| Throughput | one line every 64/N = 21.3 cycles | 20 cycles a line | 20 |
| Lookup latency, pin to pin | <= 3 cycles | 3 | 3 |
| Chain latency, pin to pin | <= 3 cycles | 3 | 3 |
| Power, workload at TT (release 1.1) | <= 50.0 mW | 43.85 mW (est.) | 72.17 mW (est.) |
| Standard-cell area (release 1.1) | <= 8,100 um2 | 7,883.95 um2 | 8,445.95 um2 |
| Placed cells, own count (release 1.1, the specification's estimate) | <= 52,000 | 51,568 | 58,106 |
| DRC, LVS, routing | clean | 0 markers beyond a stock block's; LVS and routing pass | the same |
| Liberty arcs against the extracted netlist | 10 ps or 3% | 1.22 ps at SS, 0.71 at TT, 0.68 at FF (run 042, est.) | 9.68, 7.29, 5.89 ps (est.) |
| Two abutted instances through the chains | setup SS, hold FF >= 0 | +257.5 ps, +156.9 ps from the views; +239.2, +144.1 flat (est.) | +287.8, +147.4; +270.1, +134.5 |
| Coverage | 90% lines and branches | 100% and 100% | 100% and 100% |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 |

RTL freeze was declared at commit 1588b0f, and the outline (240.948 x 96.390 um die, 53% starting
utilization, 2.5:1) is fixed since. Two RTL changes followed: the AXI readies held low while the core
domain is in reset (review R16, release 1.0) and a clock gate in front of each SRAM (review R17,
release 1.1), besides two assertions that add no logic.

## Closed and open

Closed, with the run that shows it:

- Release 1.1 signed off: `signoff run --release` gives SIGNOFF PASS with every planted fault caught
  (run 043, commit c9849b5), after `make signoff` from a clean checkout with every own check (run 042).
- Release 1.1's three targets: the workload's power 43.85 mW (goal 50.0), cell area 7,883.95 um2
  (goal 8,100) and 51,568 placed cells (at most 52,000), with SIGNOFF PASS at the locked limits and the
  same function (the locked bench on the RTL and both netlists, equivalence, scan shift) (runs 040, 042).
- The arc tolerance: run 040's SS hold arc of `req_valid` (11.70 ps over) came from the view writer
  timing two inputs of one gate on one net as switching together, which sign-off's timer does not; the
  view sessions now time each input on its own, and every arc lies within 1.22 ps (run 042).
- A clock gate in front of each SRAM, enabled by its access, with its test enable low in shift and its
  enable timed at SS (+70.6 ps); the gated SRAM pins and the flops meet 350 ps and 80 ps together
  (review R17, run 040).
- The flops' polarity step: 986 flops store the complement where the inversion goes into the cell
  before D, proved equal to synthesis's netlist; the routed chain listing gives each flop's stored
  polarity, and the scan shift check reads it (R18, R20).
- Chains ordered by leaf clock driver after the tree, and hold margins from measured figures (run 038):
  hold buffers and delay cells 3,599 to 359, 17 of them on scan inputs (runs 039 and 040).
- Power and cell reports by group for release 1.0 and 1.1 side by side (runs 037 and 040); the
  placed-cell count is an own check with a planted fault.
- A design review of the changes of release 1.1 gave R18 to R22 (`doc/design_review.rst`), each
  fixed or answered.
- From release 1.0: one `make signoff` to GDS through an ECO stage, the flow's timing on sign-off's
  parasitics, the M9 straps repeating at the die width, the Murphi models, hand-off views with one
  derate rule.

Open or weak, as found by runs, reviews and reading:

- Hold at FF is +1.5 ps and setup at SS +12.2 ps, thinner than release 1.0's, because the ECO round
  keeps only the measured margins (1.5 ps hold, 10 ps setup) and setup is no longer repaired on
  global routes.
- The rtl check pairs registers by value, so what the 30 turned registers feed (1,960 of 26,887
  compare points) rests on its random runs; the full proof is the chain of the project's equivalence
  jobs in CI.
- Placed cells are 432 under the estimate; a few hundred cells of repair noise between layouts were
  seen in run 039. About 3,100 inverters remain on a QN, where the logic reads both polarities.
- Mutant 18 survives, and mutant 7 counts as a survivor though proved invisible under the minimum
  reset (run 033). The bars are met (28 of 30, 20 of 20).
- The Liberty views carry no derate, so the chains read up to 18 ps more setup slack and 13 ps more
  hold slack from the views than flat.
- The layout stages still time inputs of one gate on one net as switching together (only the view
  sessions were changed), so the flow's own hold figures on such gates read shorter paths than
  sign-off does; sign-off's figures, not the flow's, are the ones reported. The integration notes ask the chip to keep that margin.
- Clock insertion is 317.2 ps at SS, above the 300 ps plan, inside the 350 ps limit.
- The scan chains are unbalanced (one `axi_clk` chain of 68 flops, fifteen `core_clk` chains of up
  to 595), and a pattern generator must read each flop's stored polarity from the chain listing.
- The timer warns that `axi_clk` has no path from `core_clk` (STA-1062) whenever the delivered SDC is
  timed, because the divider is outside the block.
- The flow times `scan_en` at its port budget, and repair adds about 450 buffers behind the
  hand-built scan enable tree.

## Building

The project needs the installed tools named in [tools/README.rst](tools/README.rst) and the
installed `signoff` command, which is the project's sign-off: only SIGNOFF PASS is signed off.

| command | what it does |
|---|---|
| `bash .ci/run` (`make ci`) | landing checks: model tests; sign-off's lock, design, bench, coverage and mutant checks; the four-state check; synthesis; layout through placement; equivalence from the RTL to synthesis, to the polarity step's netlist and to the placed netlist; early sign-off; floorplan and scan targets; scan shift |
| `make signoff` | everything from a clean checkout to GDS through the ECO stage, the whole sign-off run with `--record`, the power report, then the project's own checks (four-state, floorplan and scan targets, clock insertion and skew, scan shift on the routed netlist, hand-off SDC, arc tolerance, abutted instances, placed-cell count); about 80 minutes |
| `make handoff` | the layout if it is missing, then GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner and one SDC a mode under `build/views/`, with the SDC check |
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
