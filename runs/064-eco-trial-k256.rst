Release 2.2: metal-only ECO trial on the derivative's database
===============================================================

Run 064 ran ``make k256-eco`` (``ECO=trial``) step by step on the 256-key derivative's routed database,
release 2.2's derivative layout, which is equal to run 059's. It was judged by the ECO's own
configuration for the derivative, ``signoff/pzu_k256_eco.toml``: the derivative's limits and modes,
``[frozen]`` from its ``final.def`` with ``base_layers``, ``pins``, ``pin_order`` and ``outline``, its
goals (66.6 mW, 8,300 um2), the patched copy of ``design_k256.json``, and the patched RTL's netlist with
the release's flop polarity as ``files.synth``. The routed build of run 061 was copied into a clone of
commit 23f6443 whose files were dated before that build, since a fresh checkout is newer than any copied
build and make would have started the layout again. Make then rebuilt no layout stage. The start,
``build/flow_k256/final.odb``, has sha256
e90b662ac2ec4dfbe641dbef47c22355714bfbaa5eecec5595fb332e72fee731. The trial is recorded and not released.
Every timing figure rests on the abstract SRAM models and is an estimate.

The change is release 1.2's (run 047): version 0x02, and a register ``stall_seen`` so that STALL_CYCLES
counts a waiting cycle of the write port only when the port also waited in the cycle before. The
derivative's ID register reads 0x505A0213 after the change, against 0x505A0113 in the release.

What the derivative needed
--------------------------

The edit of runs 053 and 058 did not serve the derivative, for two reasons:

- It named its cells as the 128-key netlist does. Under the top ``pzu_k256`` every cell name begins with
  ``u_pzu.``, so the edit stopped at its first line (``edit: no pin
  u_ctrl.u_regs.g_version\[0\].u_tie.g_high.u_cell/H``). The ECO stage now finds a cell by its name or
  under one wrapper instance (``eco_find``).
- It took its spares from clusters 0 and 1 by number, the two clusters nearest the strobe register on
  the 128-key layouts. The derivative's spare grid is 11 x 5 on a taller core, and its strobe register
  is placed higher (y = 26.6 um against 18.5 um at 2.5:1), so cluster 12 is the nearest and cluster 0 lies
  20.3 um away, beyond the 20 um reach. The edit now ranks the clusters by their distance from the strobe
  register (``eco_clusters_near``) and takes the flop and its buffer from the nearest, the inverter and
  the NOR2 from the next.

==================  ===========================  ===========================  ===========================
layout              nearest cluster              next cluster                 cluster 0
==================  ===========================  ===========================  ===========================
2.5:1 (run 056)     0, 9.1 um                    1, 17.6 um                   9.1 um
1.6:1 (run 056)     0, 12.0 um                   1, 13.5 um                   12.0 um
256 keys (run 059)  12, 5.0 um                   1, 18.3 um                   20.3 um
==================  ===========================  ===========================  ===========================

On both 128-key layouts the new edit takes the same cells as before, and the ECO stage writes the same
``final.def``, ``final.v`` and ``final.odb``, byte for byte, from the scripts before and after the
change. The version ties serve the derivative as they stand: they are in the same row as at 2.5:1 (x =
18.04 to 20.47 um, y = 4.86 um), each with its spare tie of the other value on its east side, and the
loads of bits 0 and 1 are 4.2 and 4.6 um from their ties.

The ECO targets now follow the outline, as the layout flow does. The patched copy goes to
``build/eco/k256_trial``, with ``design_k256.json`` as its design description, the synthesis netlist is
the top's own (``synth/pzu_k256.v``), and sign-off writes to ``build/signoff/pzu-k256-eco-trial`` and
``-bench``. The SRAM, scan, coverage, polarity and structure entries of the derivative's sign-off
configuration moved to ``signoff/pzu_k256.common.toml``, which both configurations include. The bench
patch no longer applied to the bench of release 2.2, which takes the ID from one function and reads the
256-key ID as a literal; it now raises the version byte in both places. ``make -n eco`` and ``make -n
narrow-eco`` print the same commands as before the change.

.. code-block:: text

   spares_taken 6
     spare_c01_inv_0 INVx2_ASAP7_75t_L, spare_c01_nor2_0 NOR2x1_ASAP7_75t_L,
     spare_c12_buf_0 BUFx4_ASAP7_75t_L, spare_c12_sdfh_0 SDFHx1_ASAP7_75t_L,
     spare_version_0 TIELOx1_ASAP7_75t_L, spare_version_1 TIEHIx1_ASAP7_75t_L
   cells_reconnected 3
     _080261_ AO221x1_ASAP7_75t_L, _080262_ AO332x1_ASAP7_75t_L (the loads of version bits 0 and 1)
     u_pzu.u_ctrl.u_regs.count_strobe\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L
   nets_touched 12 (the new flop's clock on clknet_leaf_20_clock_tap_00_net), wires_kept 1,
   router_violations 0, antenna_violations 0

Sign-off of the trial
---------------------

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  frozen       4 of 4 items passed   (base_layers, pins, pin_order, outline: 0 changes)
   PASS  equiv        6 of 6 items passed   (9172 of 9172 registers' next states)
   PASS  lvs          7 of 7 items passed
   PASS  routing      5 of 5 items passed   (0 of 55307 nets open, 0 shorts, 0 violations)
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 1828 of 27215 compare points rest on 20000 random cycles
   SIGNOFF PARTIAL pzu-k256-eco-trial (not signed off): 9 passed

``make k256-eco-equiv`` proves the patched RTL equal to its netlist, that netlist equal to the one with
the release's polarity, and that one equal to the ECO's layout netlist (three verdicts EQUIVALENT, exit
0). The last job, given the release's netlist after the polarity step in place of the patched one, ends
without a proof (INCONCLUSIVE, exit 2), which fails. ``make k256-eco-bench`` runs the patched bench at
256 keys in the patched copy at 0.8 ns: bench 16 of 16 on the patched RTL, and gate-level simulation on
the ECO's netlist 24 of 24. The same patched bench on the release's RTL fails every run (``ID reads
505a0113``), and at 128 keys it passes 16 of 16 on the patched RTL of the 2.5:1 copy.

======================================  ==================  ==================
figure, 256 keys (sign-off)             run 059/061         ECO trial (064)
======================================  ==================  ==================
setup at SS, functional                 +37.84 ps           +37.84 ps
hold at FF, both modes                  +0.76 ps            +0.76 ps
hold at SS and TT                       +13.8, +8.0 ps      +13.8, +8.0 ps
clock latency / skew (sign-off)         303.8 / 38.0 ps     303.8 / 38.0 ps
clock insertion / skew at SS (flow)     330.8 / 39.4 ps     330.8 / 39.4 ps
registers on core_clk (flow)            9,089               9,090
routed wire                             576,322 um          576,404 um
cells added, removed, resized, moved    (frozen)            2, 0, 0, 0
nets routed again                                           12
======================================  ==================  ==================

The frozen check counts as added the two version spare ties, which have no connection at the start. The
worst setup and hold ends did not move.

Synthesis of the patched RTL gave 50,400 cells and 9,158 flops (the release's synthesis 50,041 and
9,157), and the polarity step turned 1,005 flops as the release's listing gives. It is compared, never
placed.

Run times, beside a full ``make signoff`` in another clone: the patched copy under a second, synthesis
and the polarity step 41 s, the ECO stage 10 s, GDS, parasitics, reports, the clock check and views 22
minutes, the three equivalence jobs 3 minutes, the ECO's sign-off 27 minutes (four jobs), the patched
bench and gate-level simulation 9.5 minutes.

The spare reach check (``scripts/spare_reach.py``, run by hand) passes on the ECO's layout as on the
release's, with 55 of 55 clusters complete and every cell within 15.43 um of one. It counts the cells of
a cluster, not whether they are still free, so clusters 1 and 12 count as complete although four of
their cells are now taken.

Not run on the trial: coverage, mutants, power, IR and the goals, the arc check and the abutted pair, as
in runs 047, 053 and 058. The whole ECO of the 128-key layouts was not run again; only their ECO stage
was compared, as above, and the patched bench at 128 keys ran on the RTL alone.
