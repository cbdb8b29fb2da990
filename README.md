# Mignonette-PZU

Mignonette-PZU is the encrypted-memory page zeroing unit of one system cache slice. It writes the XTS
ciphertext and the 56-bit integrity MAC of every zero line of a newly allocated 4 KB page under the
page's key, so that a confidential VM never fetches a page from DRAM only to clear it. The ASAP7 macro,
placed beside each of the 32 cache slices, holds three AES-128 line engines, a 16-entry in-flight page
table, a key store of five SRAMs and a one-page line buffer of four SRAMs. One 2.5:1 layout of it serves
a 1.25 GHz and a 1.125 GHz part, and a 1.6:1 layout of the same netlist serves a 1.25 GHz part for a die
with a shorter slice pitch. A 256-key derivative (`pzu_k256`, 8-bit key IDs, its key store in ten 256x32
SRAMs) is built from the same RTL and scripts in a 2.5:1 outline of its own, at 1.25 GHz.

![Routed layouts of release 2.2 (the flow's pictures from run 063): the 128-key 2.5:1 and 1.6:1 layouts and the 256-key derivative, left to right, at one scale](doc/layout.png)

## Targets and results

Release 2.2 gives **SIGNOFF PASS** at all four parts on commit 23f6443. The figures come from `make
signoff` in a clean checkout (run 063), and `signoff run --release` passed for each part on the same
build, with every planted fault of the own checks caught (run 066). Figures marked (est.) rest on the
abstract SRAM models (typical-only timing, the specification's SRAM powers). The derivative's next
layout, on a floorplan that follows its data flow, is not yet signed off (below).

| target | 1.25 GHz, 2.5:1 (run 063) | 1.125 GHz, 2.5:1 (run 063) | 1.25 GHz, 1.6:1 (run 063) | 256 keys, 1.25 GHz (run 063) |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, both clocks, >= 0 | +52.0 ps (est.) | +100.9 ps (est.) | +52.0 ps (est.) | +37.8 ps (est.) |
| Hold at FF, both modes, >= 0 | +0.73 ps (est.) | +0.73 ps (est.) | +1.15 ps (est.) | +0.76 ps (est.) |
| Scan shift at 200 MHz, setup at SS and hold at FF, >= 0 | +2.58 ns, +0.73 ps | +2.58 ns, +0.73 ps | +2.60 ns, +1.15 ps | passes (sign-off) |
| Clock insertion at SS, <= 350 ps at every corner (own check) | 315.3 ps (est.) | 315.3 ps (est.) | 306.9 ps (est.) | 330.8 ps (est.) |
| Clock skew at SS with the gated SRAM pins, <= 80 ps at every corner (own check) | 35.8 ps (est.) | 35.8 ps (est.) | 52.1 ps (est.) | 42.9 ps (est.) |
| Register clock slew at TT, <= 60 ps (sign-off) | 51.4 ps (est.) | 51.4 ps (est.) | 46.9 ps (est.) | passes |
| SLVT share of placed cells and of their area, <= 28% (own count) | 5.28%, 5.16% | 5.28%, 5.16% | 2.29%, 2.60% | 3.82%, 3.70% |
| Utilization after the polarity step, spares aside (53% at RTL freeze) | 52.73% | 52.73% | 52.90% | 52.93% |
| Die 2.5:1 (1.6:1 narrow), long axis east-west, <= 23,230 um2 | 240.948 x 96.390 um, 23,225 um2 | 240.948 x 96.390 um, 23,225 um2 | 192.240 x 120.150 um, 23,098 um2 | 257.634 x 103.140 um, 26,572 um2 (limit 27,000) |
| Static IR drop of the block, VDD and VSS, <= 2.5% | 1.02%, 0.63% (est.) | 0.92%, 0.57% (est.) | 1.04%, 0.75% (est.) | 0.75%, 0.60% (est.) |
| Power, workload at TT, spares in, <= goal of the part | 48.62 mW (est.), goal 55.5 | 43.91 mW (est.), goal 50.0 | 47.93 mW (est.), goal 55.5 | 60.86 mW (est.), goal 66.6 |
| Standard-cell area, spares in, <= 8,300 um2 (goal) | 8,035.72 um2 (spares 148.48) | 8,035.72 um2 | 8,001.7 um2 (spares 148.48) | 8,241.5 um2 (spares 204.03) |
| Placed cells, <= 53,000 (own count), and spares beside | 51,467 + 968 | 51,467 + 968 | 51,229 + 968 | 52,447 + 1,328 |
| Every cell within 20 um of a complete spare cluster (own check) | 16.99 um | 16.99 um | 16.81 um | 15.43 um |
| Liberty arcs against the extracted netlist at SS, TT, FF, 10 ps or 3% (own check) | 1.14, 0.60, 0.56 ps (est.) | the same views | 3.39, 3.78, 3.34 ps (est.) | 1.11, 0.66, 0.63 ps (est.) |
| Abutted pair through the chains, setup at SS and hold at FF, views then flat, >= 0 (own check) | +230.3, +141.6 ps, flat +210.7, +129.2 ps (est.) | +319.2, +141.6 ps, flat +299.6, +129.2 ps (est.) | +240.1, +149.2 ps, flat +221.3, +136.8 ps (est.) | +212.1, +139.0 ps, flat +192.5, +127.2 ps (est.) |
| Flow timer optimism against OpenSTA at register pins, within the ECO margins of 1.5 ps setup and 0.5 ps hold (own check) | +0.88, +0.35 ps | +0.88, +0.35 ps | +0.31, +0.23 ps | +0.30, +0.49 ps |
| Mutants, 26 of 30 and 14 of 20 in control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 30 of 30, 17 of 20 (the three survivors proved invisible, run 065) |

The four parts agree on the rest (run 063). A line takes 20 cycles (21.3 allowed), and lookup and
chain latency are 3 cycles pin to pin (3 allowed). DRC shows no marker beyond a stock block's, LVS and
routing pass, and the hand-off SDC check (own check) passes in both modes with no warning. Coverage is
100% of lines and branches (99.8% of branches at 256 keys) against 90%.

## Release and open items

Release 2.2 is signed off on commit 23f6443 (`make signoff` in run 063, `signoff run --release` in run
066), and `make handoff` wrote each layout's views with checksums (run 066). The pending list is empty.
What this and the earlier releases closed is described in the release notes.

Release 2.3 is in progress. The derivative has a new floorplan that follows its data flow, reviewed
before it was built (the specification's section on the derivative, design review R49 to R62): each
engine keeps its hash beside its round, and its taps start at BUFx12f as at 128 keys, with a 20 ps setup
margin (run 067). `make signoff` of commit 9773f0b (run 068) passed the three 128-key parts, whose
layouts are unchanged, but not the derivative: sign-off's routing check found three end-of-line markers
on M6 that the router had reported and the flow had let through. The flow now routes such nets again
and stops on any marker left; the mended layout passes sign-off's routing, DRC, slack, clocks, power and
IR checks, keeps release 2.2's LEF outline and pins, and takes the metal-only ECO trial (runs 069 and
070). It must be built and signed off again from a clean checkout before release 2.3.

Open items for integration:

- A die that arrays the narrow part must build its M9 grid at 19.224 um, a tenth of the narrow die
  width (design review R30).
- Hold at FF is +0.73 ps at 2.5:1 and +1.15 ps at 1.6:1, so a later metal ECO has little hold to spend
  near the worst ends.
- Static IR drop on VDD is 1.02% (2.5:1, 1.25 GHz) and 1.04% (1.6:1), which leaves the chip 1.48% and
  1.46% of the supply.
- The Liberty views carry no derate, so the chains read up to 20 ps more setup and 12 ps more hold slack
  from the views than flat.
- Timing the delivered SDC gives warning STA-1062 (`axi_clk` has no path from `core_clk`), because the
  divider is outside the block.
- The scan chains are unbalanced, each flop's stored polarity must be read from the chain listing, and
  the spare flops are in no chain.
- The layout's constraints leave `scan_en` setup to the sign-off modes, so the flow does not time it at
  core speed.
- The narrow part reads 3.4 to 3.8 ps of error on one arc (10 ps allowed) and 52.1 ps of skew with the
  SRAM pins at SS (80 ps allowed), both traced in run 060.
- The released derivative (2.2) repairs setup at placement with a 50 ps margin and starts its clock
  taps at BUFx16f (10 ps and BUFx12f at 128 keys); its next layout keeps BUFx12f and 20 ps (run 067).

Further open and weak items, with their runs, are listed in the release notes
([doc/release_notes.rst](doc/release_notes.rst), section Open items).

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
| `bash .ci/run` (`make ci`) | landing checks: benches, synthesis, the three layouts placed, equivalence, early sign-off and the floorplan, scan and spare checks |
| `make signoff` | the three layouts from a clean checkout to GDS through the ECO round, then each part's sign-off run with `--record` and its power report, and the own checks |
| `make handoff` | each layout's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC and spare listing, in `build/views/`, `build/views_narrow/` and `build/views_k256/` |
| `make eco ECO=NAME`, `make narrow-eco ECO=NAME`, `make k256-eco ECO=NAME` | the metal-only ECO in `eco/NAME` on a layout's routed database, with its own sign-off and bench, under `build/eco/` |
| `make spare-reach`, `make timer-correlation` | the spare clusters' reach on the routed layout, and the flow's slack against OpenSTA's at every register pin |
| `make power-report-PART` (`1g25`, `1g125`, `narrow`, `k256`), `make cell-report` | power by group from a part's last sign-off run, and cells by group, threshold voltage and hold load |
| `make ctrl-bench`, `make k256-ctrl-bench` | the control port's unit bench, at 128 and 256 keys |
| `make model` | the Murphi models of the ordering protocol (outside CI) |
| `make mutant-proofs` | the proofs for the surviving mutants (outside CI) |

## Release history

Each release is described, with its run records, headline figures and rebuild commands, in
[doc/release_notes.rst](doc/release_notes.rst). Release 2.2 was signed off on commit 23f6443, release 2.1
on d21032e, release 2.0 on acd16d6, release 1.2 on 9b5dd62, release 1.1 on c9849b5 and release 1.0 on
3c290af.
