# Mignonette-PZU

Mignonette-PZU is the encrypted-memory page zeroing unit of one system cache slice. It writes the
XTS ciphertext and the 56-bit integrity MAC of every zero line of a newly allocated 4 KB page under
the page's key, so that a confidential VM never fetches a page from DRAM only to clear it. It is
hardened once as an arrayable ASAP7 macro at 1.125 GHz and placed beside each of the 32 cache
slices. Three AES-128 line engines, a 16-entry in-flight page table, a key store of five SRAMs and a
one-page line buffer of four SRAMs sit behind a page request port, a hazard lookup port, a line
write port, two west-to-east key chains and an AXI4-Lite control port.

![Routed layout, run 035](doc/layout.png)

**Release 1.0** is the layout of run 035, built by `make signoff` from a clean checkout of commit
91976d8, and released by `signoff run --release` (SIGNOFF PASS, nothing open, every own check failing
on its planted fault) on commit 3c290af of the same build (`runs/036-release-1.0.rst`, with the
checksum of every handed-over view). The macro is signed off.

## Targets and results

The installed `signoff` command gives **SIGNOFF PASS** on commit 91976d8 from one `make signoff` in a
clean checkout (run 035, `runs/035-make-signoff.rst`), and every own check of that run passes. Later
commits change only documents, run records and the landing checks' equivalence job, none of which
`make signoff` builds from. Figures marked (est.) rest on the abstract SRAM models
(typical-only timing, the specification's SRAM powers).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup, `core_clk` 888.9 ps and `axi_clk` 1.78 ns, SS 0.63 V 100 C | slack >= 0 | +23.3 ps (est.) | 035 sign-off |
| Hold, FF, both modes | slack >= 0 | +13.5 ps (est.) | 035 sign-off |
| Scan shift at 200 MHz | slack >= 0 | setup +2.53 ns at SS, hold +13.5 ps at FF | 035 sign-off |
| Clock insertion, every corner | <= 350 ps | 327.7 ps at SS (est.) | 035 own check |
| Clock skew, every corner | <= 80 ps | 42.7 ps at SS (est.) | 035 own check |
| SLVT share of cells | <= 28% | 1.81% | 035 own script |
| Starting utilization, fixed at RTL freeze | 53% | 52.91% (6,812.2 um2 cells + 5,093.5 um2 macros) | 035 floorplan check |
| Outline, long axis east-west | 2.5:1, die area <= 23,230 um2 | die 240.948 x 96.390 um (2.4997:1, 23,225 um2) | 035 |
| Static IR drop per rail, block alone | <= 2.5% | 1.74% (VSS), 1.57% (VDD) (est.) | 035 sign-off |
| Throughput | one line every 64/N = 21.3 cycles | 20 cycles a line | 035 bench workload |
| Lookup latency, pin to pin | <= 3 cycles | 3 | 035 bench workload |
| Chain latency, pin to pin | <= 3 cycles | 3 | 035 bench workload |
| Placed cells | about 52,000 | 58,106 (49,434 after synthesis) | 035 |
| DRC, LVS, routing | clean | 0 markers beyond a stock block's; LVS and routing pass | 035 sign-off |
| Liberty arcs against the extracted netlist | 10 ps or 3% | worst 9.68 ps at SS, 7.29 at TT, 5.89 at FF (est.) | 035 own check |
| Two abutted instances through the chains | setup SS, hold FF >= 0 | +287.8 ps, +147.4 ps from the views; +270.1, +134.5 flat (est.) | 035 own check |
| Coverage | 90% lines and branches | 100% and 100% | 035 sign-off |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | 035 sign-off |

RTL freeze was declared at commit 1588b0f: synthesized standard-cell area 6,807.8 um2, macro area
5,093.5 um2, and at 53% starting utilization and 2.5:1 an outline of 238.788 x 94.230 um of core
(240.948 x 96.390 um of die). The outline is fixed since. One RTL change followed, for a review finding
(the AXI readies held low while the core domain is in reset, review R16), and two assertions that add
no logic.

## Closed and open

Closed, with the run that shows it:

- One `make signoff` from a clean checkout reaches GDS through a scripted ECO stage and gives SIGNOFF
  PASS at the locked limits, with every own check passing (run 035).
- Release 1.0: `signoff run --release` passes with nothing open, and each own check fails on its
  planted fault (run 036). `make handoff` builds all seven kinds of view.
- The flow's last timing report reads sign-off's parasitics and agrees with sign-off within 0.5 ps
  (runs 031 and 032).
- The M9 supply straps repeat exactly at the die width (12 x 20.079 um), and the floorplan check fails
  when they do not (run 032).
- The second design review of the three-engine design: R14 to R16 in `doc/design_review.rst`, each
  with its assertion or test.
- The Murphi pipeline model describes the 16-entry pending copy, and every check of both models is
  seen to fail on a seeded fault (`make model`, 26 runs, about 4 minutes).
- Hand-off views from `make handoff`, with one derate rule (none in any arc) and an SDC a mode.

Open or weak, as found by runs, probes and reading:

- Mutant 18 survives (the pending copy's reset stuck inactive). A proof shows that it changes only
  `kre_busy` while `kre_valid` is low, which the interface specification leaves undefined, and nothing
  else (run 033). Mutant 7 is proved invisible under the minimum reset length but still counts as a
  survivor in sign-off's draw. The bars are met (28 of 30, 20 of 20).
- The worst Liberty arc at SS is a hold figure of `s_axi_awvalid`, 9.68 ps pessimistic against the
  10 ps limit, after the ECO round's hold buffers lengthened the AXI input paths (run 035).
- The Liberty views carry no derate, so timed from the views the chains read up to 18 ps more setup
  slack and 14 ps more hold slack than flat timing. The integration notes ask the chip to keep that
  margin or time those paths flat.
- Clock insertion is 327.7 ps at SS, inside the 350 ps limit but above the 300 ps plan. The clock
  trunk's non-default rule doubles spacing only, because the kit has no double width on M6 and M7.
- The block's own IR drop leaves the chip's grid 0.76% of the supply at the block's straps, out of the
  specification's 2.5% for both levels together.
- Each chain pin reaches its register through a port buffer, hold buffers and, on outputs, the
  inverter that restores the polarity of the QN-only scan flop. There is no logic, but there are
  cells.
- The scan chains are unbalanced (one `axi_clk` chain of 68 flops, fifteen `core_clk` chains of up
  to 595), because balancing would mix the two clocks.
- The timer warns that `axi_clk` has no path from `core_clk` (STA-1062) whenever the delivered SDC is
  timed, because the divider is outside the block. Sign-off shows the same warning.
- Placed cells are 58,106, 12% above the specification's estimate of 52,000, most of the difference
  being hold buffers (3,599).
- The engine's freeze on a held write never triggers in any run, and its branch is excluded from
  coverage with its reason.

## Building

The project needs the installed tools named in [tools/README.rst](tools/README.rst) and the
installed `signoff` command, which is the project's sign-off: only SIGNOFF PASS is signed off.

| command | what it does |
|---|---|
| `bash .ci/run` (`make ci`) | landing checks: model tests; sign-off's lock, design, bench, coverage and mutant checks; the four-state check; synthesis; layout through placement; equivalence of the placed netlist; early sign-off; floorplan and scan targets; scan shift |
| `make signoff` | everything from a clean checkout to GDS through the ECO stage, the whole sign-off run with `--record`, then the project's own checks (four-state, floorplan and scan targets, clock insertion and skew, scan shift on the routed netlist, hand-off SDC, arc tolerance, abutted instances); about 80 minutes |
| `make handoff` | the layout if it is missing, then GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner and one SDC a mode under `build/views/`, with the SDC check |
| `make model` | the Murphi models of the ordering protocol (outside CI) |
| `make mutant-proofs` | the proofs for the surviving mutants (outside CI) |

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome wherever requests meet
- [doc/integration.rst](doc/integration.rst): rules for the chip that arrays the macro
- [doc/implementation.rst](doc/implementation.rst): the implementation note handed over with the views
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests and runs that cover them
- [runs/](runs/): the run table and a record of each run that decided something
