Release 1.2: metal-only ECO trial on the released database
==========================================================

Run 047 ran ``make eco`` (``ECO=trial``) in the clean clone of commit 9b5dd62 of run 045, on that
run's routed database, the routed database of release 1.2. It ran beside run 045's own checks and the
release run (046). The same trial in the working tree, on a byte-equal ``final.odb``, gave the same
``final.def``. The trial is recorded and not released. Every timing figure rests on the abstract SRAM
models and is an estimate.

The change
----------

``eco/trial`` holds three files:

- ``rtl.patch``: the version goes to 0x02, and STALL_CYCLES counts a waiting cycle of the write port
  only when the port also waited in the cycle before, through a new register ``stall_seen`` in
  ``pzu_regs``, of the kind that a late bug fix brings (the first cycle of every wait is the data
  banks' arbitration).
- ``bench.patch``: the bench's expected ID (0x505A02NN) and its count of stall cycles, for the scratch
  copy only.
- ``edit.tcl``: the gate-level edit on the routed database.

.. code-block:: text

   spares_taken 6
     spare_c00_buf_0 BUFx4_ASAP7_75t_L       stall_seen's D from the strobe's D net
     spare_c00_sdfh_0 SDFHx1_ASAP7_75t_L     stall_seen, on the strobes' leaf clock
     spare_c01_inv_0 INVx2_ASAP7_75t_L       the event inverted
     spare_c01_nor2_0 NOR2x1_ASAP7_75t_L     the strobe's new D: event AND stall_seen
     spare_version_0 TIELOx1_ASAP7_75t_L     version bit 0 to 0
     spare_version_1 TIEHIx1_ASAP7_75t_L     version bit 1 to 1
   cells_reconnected 3
     _072515_ AO32x1_ASAP7_75t_L, _072568_ AO221x1_ASAP7_75t_L (the loads of version bits 0 and 1)
     u_ctrl.u_regs.count_strobe\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L
   nets_touched 12, wires_kept 1 (the leaf clock net), router_violations 0, antenna_violations 0

One spare flop and three spare gates of different kinds (BUF, INV, NOR2) come from clusters 0 and 1,
the two nearest the strobe register, 14 and 16 um away.

Sign-off of the trial
---------------------

``make eco-signoff`` runs ``signoff/pzu_eco.toml`` (the locked limits, ``[frozen]`` from release 1.2's
``final.def`` with ``base_layers``, ``pins``, ``pin_order`` and ``outline``, the patched copy's design
description, and the patched RTL's netlist with the release's flop polarity as ``files.synth``):

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  frozen       4 of 4 items passed   (base_layers, pins, pin_order, outline: 0 changes)
   PASS  equiv        6 of 6 items passed   (8999 of 8999 registers' next states)
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      5 of 5 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 2475 of 26551 compare points rest on 20000 random cycles
   SIGNOFF PARTIAL pzu-eco-trial (not signed off): 9 passed

``make eco-bench`` runs the patched bench in the patched copy, on the patched RTL and on the ECO's
netlist: bench 16 of 16 and gatesim 24 of 24 pass. ``make eco-equiv`` proves the patched RTL equal to
its netlist, that netlist equal to the one with the release's polarity, and that one equal to the
ECO's layout netlist (three verdicts EQUIVALENT). The scan shift check on the ECO's netlist with
the release's chain listing and the four-state check on the patched RTL pass (run by hand in the same
clone, ``make scan-shift`` and ``make xcheck`` with the ECO's files).

Figures against release 1.2
---------------------------

======================================  ==================  ==================
figure                                  release 1.2 (045)   ECO trial (047)
======================================  ==================  ==================
setup at SS, functional (sign-off)      +11.3 ps            +12.7 ps
hold at FF, both modes (sign-off)       +0.6 ps             +0.6 ps
clock insertion / skew at SS            308.4 / 29.5 ps     308.4 / 29.5 ps
cells added, removed, resized, moved    (frozen)            2, 0, 0, 0
nets routed again (frozen)                                  12
======================================  ==================  ==================

The frozen check counts 2 cells as added: the two version spare ties, which had no connection and
were therefore absent from the start's netlist; ``base_layers``, which compares the cells and their
places, finds no change. The 12 nets routed again are exactly the 12 that the edit touched (sign-off's
``nets_rerouted`` and a net-by-net comparison of the DEF's routing agree), so the router moved no other
net.

The new flop made its leaf clock 2.3 ps later at SS (``count_strobe[0]`` from 286.55 to 288.88 ps),
from one more pin and a 14 um branch. Paths launched from that leaf lost up to 3.8 ps of setup
(``counter[95]``, 30.8 to 27.0 ps), and hold at FF fell by at most 0.68 ps among the 50 ends with the
least hold slack; the worst ends of both did not move, and the worst setup end improved from 11.29 to
12.74 ps by OpenSTA on the same files.

Run time, with run 045's own checks and the release run beside it: synthesis of the patched RTL 23 s,
the release's polarity 11 s, the ECO stage 6 s (edit, incremental global route, detailed route of the
touched nets, the router's checks), GDS 14 s; reports and the clock check 8 minutes, views 7.5
minutes; the three equivalence jobs 8.5 minutes; the ECO's sign-off 22 minutes, most of it the rtl
check and DRC; the patched bench and gate-level simulation 6.5 minutes. ``make eco`` took 54 minutes
in all.

Not run for the trial: the locked bench (it expects version 0x01 and counts every stall cycle), the
release run and its planted faults, coverage and mutants of the patched RTL, crossings, power and IR,
the arc and abutment checks on the ECO's views (written, not checked), and the spare reach check,
which now finds clusters 0 and 1 incomplete by design.
