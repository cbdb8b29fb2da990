# Mignonette-PZU

Mignonette-PZU is the encrypted-memory page zeroing unit of one system cache slice. It writes the XTS
ciphertext and the 56-bit integrity MAC of every zero line of a newly allocated 4 KB page under the
page's key, so that a confidential VM never fetches a page from DRAM only to clear it. The ASAP7 macro,
placed beside each of the 32 cache slices, holds three AES-128 line engines, a 16-entry in-flight page
table, a key store of five SRAMs and a one-page line buffer of four SRAMs. One 2.5:1 layout of it serves
a 1.25 GHz and a 1.125 GHz part, and a 1.6:1 layout of the same netlist serves a 1.25 GHz part for a die
with a shorter slice pitch. A 256-key derivative (`pzu_k256`, 8-bit key IDs, its key store in ten 256x32
SRAMs) is built from the same RTL and scripts in a 2.5:1 outline of its own, at 1.25 GHz.

![Routed layouts of release 2.2 (the flow's pictures from runs 061 and 063 are the same files): the 128-key 2.5:1 and 1.6:1 layouts and the 256-key derivative, left to right, at one scale](doc/layout.png)

## Targets and results

Release 2.2 gives **SIGNOFF PASS** at all four parts on commit 23f6443: `make signoff` in a clean
checkout builds the three layouts and passes every sign-off and own check (run 063), and `signoff run
--release` passes for each part on the same build, with every planted fault of the own checks caught
(run 066). The 128-key layouts are release 2.1's file for file, and the derivative's is run 059's. The
pending list is empty. Figures marked (est.) rest on the abstract SRAM models (typical-only timing, the
specification's SRAM powers).

| target | 1.25 GHz, 2.5:1 (run 063) | 1.125 GHz, 2.5:1 (run 063) | 1.25 GHz, 1.6:1 (run 063) | 256 keys, 1.25 GHz, 2.5:1 (run 063) |
|---|---|---|---|---|
| Setup slack at SS 0.63 V 100 C, `core_clk` and `axi_clk` of the part, >= 0 | +52.0 ps at 0.8 and 1.6 ns (est.) | +100.9 ps at 0.889 and 1.78 ns (est.) | +52.0 ps at 0.8 and 1.6 ns (est.) | +37.8 ps at 0.8 and 1.6 ns (est.) |
| Hold slack at FF, both modes, >= 0 | +0.73 ps (est.) | +0.73 ps (est.) | +1.15 ps (est.) | +0.76 ps (est.) |
| Scan shift at 200 MHz, slack >= 0 | setup +2.58 ns at SS, hold +0.73 ps at FF | setup +2.58 ns at SS, hold +0.73 ps at FF | setup +2.60 ns at SS, hold +1.15 ps at FF | passes (sign-off slack check) |
| Clock insertion, every corner, <= 350 ps (own check) | 315.3 ps at SS (est.) | 315.3 ps at SS (est.) | 306.9 ps at SS (est.) | 330.8 ps at SS (est.) |
| Clock skew, every corner, flops with the gated SRAM pins, <= 80 ps (own check) | 35.8 ps at SS (est.) | 35.8 ps at SS (est.) | 52.1 ps at SS (est.) | 42.9 ps at SS (est.) |
| Register clock slew, <= 60 ps (sign-off) | 51.4 ps at TT (est.) | 51.4 ps at TT (est.) | 46.9 ps at TT (est.) | passes (sign-off) |
| SLVT share of placed cells, <= 28% (own count) | 5.28% of 51,467 cells, 5.16% of their area | 5.28% of 51,467 cells, 5.16% of their area | 2.29% of 51,229 cells, 2.60% of their area | 3.82% of 52,447 cells, 3.70% of their area |
| Starting utilization 53%, fixed at RTL freeze | 52.73% (after the polarity step, spares aside) | 52.73% | 52.90% | 52.93% |
| Outline, long axis east-west, 2.5:1 (1.6:1 for the narrow part), die area <= 23,230 um2 | die 240.948 x 96.390 um (23,225 um2) | die 240.948 x 96.390 um (23,225 um2) | die 192.240 x 120.150 um (23,098 um2) | die 257.634 x 103.140 um (26,572 um2, limit 27,000 um2) |
| Static IR drop per rail, block alone, <= 2.5% | 1.02% (VDD), 0.63% (VSS) (est.) | 0.92% (VDD), 0.57% (VSS) (est.) | 1.04% (VDD), 0.75% (VSS) (est.) | 0.75% (VDD), 0.60% (VSS) (est.) |
| Throughput, one line every 64/N = 21.3 cycles | 20 cycles a line | 20 cycles a line | 20 cycles a line | 20 cycles a line |
| Lookup latency, pin to pin, <= 3 cycles | 3 | 3 | 3 | 3 |
| Chain latency, pin to pin, <= 3 cycles | 3 | 3 | 3 | 3 |
| Power, workload at TT, <= 55.5 mW at 1.25 GHz, <= 50.0 mW at 1.125 GHz and <= 66.6 mW for the derivative (goals of the part) | 48.62 mW, spares in (est.) | 43.91 mW (est.) | 47.93 mW, spares in (est.) | 60.86 mW, spares in (est.; 31.78 mW of it the SRAMs' fixed figures) |
| Standard-cell area, spares in, <= 8,300 um2 (goal) | 8,035.72 um2, 148.48 of it spares | 8,035.72 um2 | 8,001.7 um2, 148.48 of it spares | 8,241.5 um2, 204.03 of it spares |
| Placed cells, <= 53,000 (own count) | 51,467, and 968 spares beside | 51,467, and 968 spares beside | 51,229, and 968 spares beside | 52,447, and 1,328 spares beside |
| Every cell within 20 um of a complete spare cluster (own check) | 16.99 um | 16.99 um | 16.81 um | 15.43 um |
| DRC, LVS, routing clean | 0 markers beyond a stock block's, LVS and routing pass | 0 markers beyond a stock block's, LVS and routing pass | 0 markers beyond a stock block's, LVS and routing pass | 0 markers beyond a stock block's, LVS and routing pass |
| Liberty arcs against the extracted netlist, 10 ps or 3% (own check) | 1.14 ps at SS, 0.60 at TT, 0.56 at FF (est.) | the same views | 3.39 ps at SS, 3.78 at TT, 3.34 at FF (est.) | 1.11 ps at SS, 0.66 at TT, 0.63 at FF (est.) |
| Two abutted instances through the chains, setup at SS and hold at FF >= 0 (own check) | +230.3 ps, +141.6 ps from the views, +210.7, +129.2 ps flat (est.) | +319.2, +141.6 ps from the views, +299.6, +129.2 ps flat (est.) | +240.1, +149.2 ps from the views, +221.3, +136.8 ps flat (est.) | +212.1, +139.0 ps from the views, +192.5, +127.2 ps flat (est.) |
| Hand-off SDC check, no warning, constraints as committed (own check) | pass, both modes | pass, both modes | pass, both modes | pass, both modes |
| Flow timer against OpenSTA at every register pin, within the ECO margins of 1.5 ps setup and 0.5 ps hold (own check) | at most +0.88 ps setup, +0.35 ps hold optimistic | at most +0.88 ps setup, +0.35 ps hold optimistic | at most +0.31 ps setup, +0.23 ps hold optimistic | at most +0.30 ps setup, +0.49 ps hold optimistic |
| Coverage, 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 99.8% |
| Mutants, 26 of 30 and 14 of 20 in control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 30 of 30, 17 of 20 (the three survivors proved invisible, run 065) |

## Closed and open

Closed, with the run that shows it:

- Release 2.2 is signed off at all four parts on commit 23f6443. `signoff run --release` gives SIGNOFF
  PASS for `signoff/pzu_1g25.toml`, `signoff/pzu.toml`, `signoff/pzu_narrow.toml` and
  `signoff/pzu_k256.toml`, with 9 of 9 planted faults caught at each (run 066), after `make signoff` from
  a clean checkout (run 063, 128 minutes). `make handoff` wrote each layout's views with checksums (run
  066). The pending list is empty.
- The 256-key derivative was planned in the specification and reviewed before any RTL change (design
  review R36 to R48). The key ID width is a parameter of the one RTL, synthesis of the 128-key part gives
  release 2.1's netlist byte for byte, and the 128-key layouts are release 2.1's file for file (runs 059
  and 063). Its power goal counts its own SRAM figures (66.6 mW, the specification's section on the
  derivative), and it draws 60.86 mW (run 063).
- The testbench passes at 128 and 256 keys (12 runs each), with coverage and mutants over the bars at
  both key counts. The three control mutants that survive at 256 keys, all in the engine's stall freeze,
  are proved invisible at the pins at both key counts, and the freeze is proved never to rise in any
  engine (`make mutant-proofs`, run 065).
- The metal-only ECO stage passes on the derivative's database under `signoff/pzu_k256_eco.toml` (run
  064, not released), as on the narrow part's (run 058) and release 2.0's (run 053). The edit now takes
  its spares from the clusters nearest the changed register, since cluster 0 lies beyond reach on the
  derivative.
- The narrow part's arc error and early SRAM clocks were traced (run 060, below).

What the earlier releases closed is listed in the release notes.

Open or weak:

- The derivative repairs setup at placement with a 50 ps margin (10 ps for the 128-key outlines) and starts
  its clock taps at BUFx16f (BUFx12f), each after a failed build (run 059). The margin pays for a
  placement that splits two engines' hashes from their rounds; the implementation note gives its cost and
  what a later layout would try at the cause.
- The narrow part's arc check reads 3.4 to 3.8 ps on one arc (10 ps allowed), where the router's model
  writer times one full-adder path 3.3 to 4.3 ps late; the views stand (run 060, release notes).
- The narrow part's SRAM clock gates hang off two taps that the tree's balance did not delay, so skew with
  the SRAM pins is 52.1 ps at SS against 80 ps allowed; a fix was tried and not released (run 060).
- The spare reach check counts a cluster's cells, not whether they are still free, so after an ECO it
  still counts the clusters whose cells the edit took as complete (run 064).
- `make mutant-proofs` runs outside CI, and it had stopped working when the key ID width became a
  parameter until run 065 repaired it. Its longest proof took up to 156 s against SBY's 300 s limit on
  a loaded machine (run 065).
- A die that arrays the narrow part must build its chip grid's M9 at 19.224 um, the narrow die width's
  tenth (design review R30).
- The pin script reads the strap plan four words at a time, so it checks only the M5 straps; the M6 chain
  pins are placed by track alone, which is harmless because the core's M6 straps end 1.08 um inside the
  die (design review R32). It is left as is, so that the 2.5:1 layout stays release 2.0's.
- No congestion picture: the router draws none, and OpenROAD's heat map stayed empty in batch mode, so
  congestion is judged from the router's crowded-area figures and overflowing edges (run 055).
- Hold at FF is +0.73 ps at both 2.5:1 parts and +1.15 ps at 1.6:1, and the ECO round keeps only the
  measured margins, so a later metal ECO has little hold to spend near the worst ends. The Liberty views'
  own session, which times the ports without a driver, prints -1.9 ps (2.5:1) and -0.7 ps (1.6:1) of
  hold at FF, where sign-off with the specification's drivers reads the positive figures.
- Static IR drop on VDD is 1.02% at 1.25 GHz on the 2.5:1 layout (0.57% at release 1.2), at a leaf clock
  buffer on the short rows beside the key store, and 1.04% on the 1.6:1 layout, at the tap beside the left
  key column, which leaves the chip 1.48% and 1.46% of the supply.
- The layout's own constraints leave the setup of `scan_en` paths to the sign-off modes (functional with
  `scan_en` at 0, shift at 5 ns), so the flow does not time the scan enable at core speed.
- About 6,100 AND-OR cells from synthesis carry one net on two inputs of one group (7,293 with a shared
  net in all). The library's simpler cells for the same function are larger, so none was replaced, and
  the cell report counts them.
- The rtl check pairs registers by value, so what the 30 turned registers feed rests on its random runs
  (1,608 of 26,839 compare points). The full proof is the chain of equivalence jobs in CI.
- The ECO's bench runs only in the patched copy (`make eco-bench`), because the locked bench expects
  version 0x01 and counts every stall cycle.
- Mutant 18 survives, and mutant 7 counts as a survivor although it was proved invisible under the
  minimum reset (run 033). The bars are met.
- The Liberty views carry no derate, so the chains read up to 20 ps more setup slack and 12 ps more hold
  slack from the views than flat.
- Clock insertion is 315.3 ps at SS at 2.5:1 and 306.9 ps at 1.6:1, above the 300 ps plan and inside the
  350 ps limit.
- The scan chains are unbalanced (one `axi_clk` chain of 68 flops, fifteen `core_clk` chains of up to
  595), and a pattern generator must read each flop's stored polarity from the chain listing. The spare
  flops are in no chain, so a used spare flop is not scanned.
- The timer warns that `axi_clk` has no path from `core_clk` (STA-1062) whenever the delivered SDC is
  timed, because the divider is outside the block.
- The control port bench's runs from a random start state use a simulator option marked as a trial in
  its release, and its four-state runs stand beside them.

## Building

The project needs the installed tools named in [tools/README.rst](tools/README.rst) and the installed
`signoff` command, which is the project's sign-off: only SIGNOFF PASS is signed off. A part is picked
with make variables where one is needed. `GRADE=1g25` (1.25 GHz, the default) or `GRADE=1g125` (1.125
GHz) selects the speed grade, and `OUTLINE=wide` (2.5:1, the default), `OUTLINE=narrow` (1.6:1) or
`OUTLINE=k256` (the 256-key derivative, its own netlist and top) the layout. `make narrow-TARGET` and
`make k256-TARGET` run a target on those layouts.

| part | make variables | sign-off configuration | layout build |
|---|---|---|---|
| 1.25 GHz, 2.5:1 | `GRADE=1g25 OUTLINE=wide` | `signoff/pzu_1g25.toml` | `build/flow` |
| 1.125 GHz, 2.5:1 | `GRADE=1g125 OUTLINE=wide` | `signoff/pzu.toml` | `build/flow` |
| 1.25 GHz, 1.6:1 | `GRADE=1g25 OUTLINE=narrow` | `signoff/pzu_narrow.toml` | `build/flow_narrow` |
| 256 keys, 1.25 GHz, 2.5:1 | `OUTLINE=k256` | `signoff/pzu_k256.toml` | `build/flow_k256` |

| command | what it does |
|---|---|
| `bash .ci/run` (`make ci`) | landing checks: the design descriptions agree with `design.json`, model tests, sign-off's lock, design, bench, coverage and mutant checks at 1.25 GHz and the bench at 256 keys, the four-state check and the control port's unit bench for both key counts, synthesis of both tops, the three layouts placed side by side, equivalence from the RTL to synthesis, to the polarity step's netlist and to each layout's placed netlist, and for each layout early sign-off, floorplan and scan targets, spare reach on the placed layout and scan shift |
| `make signoff` | everything from a clean checkout to GDS through the ECO round for the three layouts side by side, then two lanes side by side: for each of the four parts the whole sign-off run with `--record` and its power report, one run at a time; and the own checks (for each part the timing reports, the hand-off SDC check and the abutted pair, on each layout the period-free checks, and the flow's timer against OpenSTA for each part) |
| `make handoff` | the layouts if missing, then for each layout GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner, one SDC a mode for each of its parts and the spare-cell listing, under `build/views/` (2.5:1), `build/views_narrow/` (1.6:1) and `build/views_k256/` (the derivative, files named `pzu_k256`), with the SDC checks |
| `make eco ECO=NAME`, `make narrow-eco ECO=NAME`, `make k256-eco ECO=NAME` | the metal-only ECO in `eco/NAME` on a layout's routed database, with its own sign-off and bench, in `build/eco/NAME`, `build/eco/narrow_NAME` or `build/eco/k256_NAME` |
| `make spare-reach`, `make timer-correlation` | the spare clusters' reach on the routed layout, and the flow's slack against OpenSTA's at every register pin |
| `make power-report-1g25`, `make power-report-1g125`, `make power-report-narrow`, `make power-report-k256`, `make cell-report` | power by group from a part's last sign-off run, and cells by group, threshold voltage and hold load |
| `make ctrl-bench`, `make k256-ctrl-bench` | the control port's unit bench, at 128 and 256 keys |
| `make model` | the Murphi models of the ordering protocol (outside CI) |
| `make mutant-proofs` | the proofs for the surviving mutants (outside CI) |

## Release history

Each release is described, with its run records, headline figures and rebuild commands, in
[doc/release_notes.rst](doc/release_notes.rst). Release 2.2 was signed off on commit 23f6443, release 2.1
on d21032e, release 2.0 on acd16d6, release 1.2 on 9b5dd62, release 1.1 on c9849b5 and release 1.0 on
3c290af.
