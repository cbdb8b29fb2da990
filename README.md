# Mignonette-PZU

Mignonette-PZU is the encrypted-memory page zeroing unit of one system cache slice. It writes the XTS
ciphertext and the 56-bit integrity MAC of every zero line of a newly allocated 4 KB page under the
page's key, so that a confidential VM never fetches a page from DRAM only to clear it. The ASAP7 macro,
placed beside each of the 32 cache slices, holds three AES-128 line engines, a 16-entry in-flight page
table, a key store of five SRAMs and a one-page line buffer of four SRAMs. One 2.5:1 layout of it serves
a 1.25 GHz and a 1.125 GHz part, and a 1.6:1 layout of the same netlist serves a 1.25 GHz part for a die
with a shorter slice pitch. A 256-key derivative (`pzu_k256`, 8-bit key IDs, its key store in ten 256x32
SRAMs) is built from the same RTL and scripts in a 2.5:1 outline of its own, at 1.25 GHz.

![Routed layouts of release 2.3 (the flow's pictures from run 072): the 128-key 2.5:1 and 1.6:1 layouts and the 256-key derivative, left to right, at one scale](doc/layout.png)

## Targets and results

Release 2.3 gives **SIGNOFF PASS** at all four parts on commit c00c397. The figures come from `make
signoff` in a clean checkout (run 072), and `signoff run --release` passed for each part on the same
build, with every planted fault of the own checks caught (run 073). Figures marked (est.) rest on the
abstract SRAM models (typical-only timing, the specification's SRAM powers).

| target | 1.25 GHz, 2.5:1 | 1.125 GHz, 2.5:1 | 1.25 GHz, 1.6:1 | 256 keys, 1.25 GHz |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, both clocks, >= 0 | +22.9 ps (est.) | +69.9 ps (est.) | +12.1 ps (est.) | +29.2 ps (est.) |
| Hold at FF, both modes, >= 0 | +0.92 ps (est.) | +0.92 ps (est.) | +1.49 ps (est.) | +0.76 ps (est.) |
| Scan shift and capture at 200 MHz, `scan_en` and every gated register timed, setup at SS and hold at FF, >= 0 | +2.08 ns, +0.92 ps | +2.08 ns, +0.92 ps | +1.91 ns, +1.49 ps | +2.08 ns, +0.76 ps |
| Paths between the clocks with `axi_clk` 30 ps early or late, hold at FF (in the line above; run 071) | +1.9 ps (est.) | the same layout | +1.5 ps (est.) | +0.8 ps (est.) |
| Clock insertion at SS, <= 350 ps at every corner (own check) | 315.3 ps (est.) | 315.3 ps (est.) | 309.8 ps (est.) | 329.7 ps (est.) |
| Clock skew at SS with the gated SRAM pins, <= 80 ps at every corner (own check) | 37.2 ps (est.) | 37.2 ps (est.) | 54.5 ps (est.) | 35.6 ps (est.) |
| Register clock slew at TT, <= 60 ps (sign-off) | 54.6 ps (est.) | 54.6 ps (est.) | 55.2 ps (est.) | 51.3 ps (est.) |
| SLVT share of placed cells and of their area, <= 28% (own count) | 2.69%, 2.81% | 2.69%, 2.81% | 2.59%, 2.89% | 2.04%, 2.39% |
| Utilization after the polarity step, spares aside (53% at RTL freeze) | 52.70% | 52.70% | 52.87% | 52.91% |
| Die 2.5:1 (1.6:1 narrow), long axis east-west, <= 23,230 um2 | 240.948 x 96.390 um, 23,225 um2 | 240.948 x 96.390 um, 23,225 um2 | 192.240 x 120.150 um, 23,098 um2 | 257.634 x 103.140 um, 26,572 um2 (limit 27,000) |
| Static IR drop of the block, VDD and VSS, <= 2.5% | 0.68%, 0.62% (est.) | 0.61%, 0.57% (est.) | 1.08%, 0.52% (est.) | 0.93%, 0.64% (est.) |
| Power, workload at TT, spares in, <= goal of the part | 48.65 mW (est.), goal 55.5 | 43.93 mW (est.), goal 50.0 | 48.53 mW (est.), goal 55.5 | 59.46 mW (est.), goal 66.6 |
| Standard-cell area, spares in, <= 8,300 um2 (goal) | 8,028.3 um2 (spares 148.48) | 8,028.3 um2 | 8,028.4 um2 (spares 148.48) | 8,178.8 um2 (spares 204.03) |
| Placed cells, <= 53,000 (own count), and spares beside | 51,504 + 968 | 51,504 + 968 | 51,264 + 968 | 52,050 + 1,328 |
| Every cell within 20 um of a cluster whose spares are all free (own check) | 16.92 um | 16.92 um | 16.95 um | 15.41 um |
| Liberty arcs against the extracted netlist at SS, TT, FF, 10 ps or 3%; `scan_en` has setup and hold arcs (own check) | 1.11, 0.62, 0.62 ps (est.) | the same views | 0.99, 0.51, 0.65 ps (est.) | 1.03, 0.77, 0.55 ps (est.) |
| Abutted pair through the chains, setup at SS and hold at FF, views then flat, >= 0 (own check) | +193.2, +152.5 ps, flat +174.8, +139.9 ps (est.) | +282.1, +152.5 ps, flat +263.7, +139.9 ps (est.) | +250.2, +144.7 ps, flat +230.7, +132.6 ps (est.) | +221.6, +79.2 ps, flat +198.7, +65.6 ps (est.) |
| Flow timer optimism against OpenSTA at register pins, setup at SS and hold at FF (own report; ECO margins 1.5 and 0.5 ps) | +2.33, +0.26 ps | +2.33, +0.26 ps | +0.63, +0.81 ps | +0.26, +1.24 ps |
| Mutants, 26 of 30 and 14 of 20 in control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | 30 of 30, 17 of 20 (the three survivors proved invisible, run 065) |

The four parts agree on the rest (run 072). A line takes 20 cycles (21.3 allowed), and lookup and
chain latency are 3 cycles pin to pin (3 allowed). DRC shows no marker beyond a stock block's, LVS and
routing pass, and the hand-off SDC check (own check) passes in both modes with no warning. Coverage is
100% of lines and branches (99.8% of branches at 256 keys) against 90%.

## Release and open items

Release 2.3 is signed off on commit c00c397 (`make signoff` in run 072, `signoff run --release` in run
073), and `make handoff` wrote each layout's views with checksums (run 073). The commits after c00c397 hold
run records and documents only. The pending list is empty.
Release 2.3 mends the mode constraints. The shift mode leaves `scan_en` free, so it times the scan enable
tree to every flop's and clock gate's SE pin and clocks every gated register, and the views carry
setup and hold arcs for `scan_en`. Every mode, and the flow, holds the paths between the two clocks to
an arrival of `axi_clk` up to 30 ps before or after `core_clk` at the pins. All four layouts were built
again under these constraints (release 2.2's failed hold at FF on 39 to 41 crossing ends under the range,
run 071), and the derivative is laid out on its data-flow floorplan (runs 067 to 070). What this and the
earlier releases closed is described in the release notes.

Open items for integration:

- `axi_clk` must reach each instance's pins within 30 ps of `core_clk`, early or late; the views have
  no arc between the two clock pins, so timing the chip from the views does not check it.
- A die that arrays the narrow part must build its M9 grid at 19.224 um, a tenth of the narrow die
  width (design review R30).
- Hold at FF is +0.92 ps at 2.5:1, +1.49 ps at 1.6:1 and +0.76 ps at 256 keys, so a later metal ECO has
  little hold to spend near the worst ends.
- Static IR drop on VDD is at most 1.08% (1.6:1), which leaves the chip 1.42% of the supply.
- The Liberty views carry no derate, so the chains read up to 23 ps more setup and 14 ps more hold slack
  from the views than flat.
- Timing the delivered SDC gives warning STA-1062 (`axi_clk` has no path from `core_clk`), because the
  divider is outside the block.
- The scan chains are unbalanced, each flop's stored polarity must be read from the chain listing, and
  the spare flops are in no chain.
- The narrow part's skew with the SRAM pins is 54.5 ps at SS (80 ps allowed), traced in run 060.
- The derivative repairs setup at placement with a 20 ps margin (10 ps at 128 keys), since the middle
  engine under the channel mouth missed at 10 ps (run 067).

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
[doc/release_notes.rst](doc/release_notes.rst). Release 2.3 was signed off on commit c00c397, release 2.2
on 23f6443, release 2.1
on d21032e, release 2.0 on acd16d6, release 1.2 on 9b5dd62, release 1.1 on c9849b5 and release 1.0 on
3c290af.
